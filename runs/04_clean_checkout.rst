Clean-checkout run of the CI steps
==================================

This run is ``bash .ci/run`` with ``CI=true`` and an empty ``HOME``, in a fresh clone of commit 77acfda, which adds the datapath's second cut (the FIFO's head run register, the removal of its dead rewind read) and the entropy decoder's third cut (next subblock and neighbour flags registered) to run 03's RTL.
Its flow files are those of commit 77acfda, so the supply grid and bumps are still the ones of run 01, before the M8 regrid of run 03's commit.
It took 53 minutes.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 197 s
   place: before setup repair -264 ps worst, -311146 ps total
   place: after setup repair -137 ps worst, -85302 ps total
   shift: check_place: unconstrained endpoints: Warning: There are 6640 unconstrained endpoints.
   ci: 5 passed, 1 failed

The datapath now meets timing but for 14 endpoints: ``coef_buffer`` at -58 ps (13 endpoints) and ``residual_return`` at -2 ps (1).
The 9 unnamed flip-flops at -43 ps start at the context regfiles and belong to the entropy decoder, which holds the worst path at -141 ps.

The placement gate failed in shift mode.
With ``scan_en`` held at 1, the flow's timer passes no clock edge through a clock gate whose test enable is 1, so the 6,640 registers behind the gates have no clock there.
This is the timer's known behaviour, not a missing constraint: sign-off's early run, which times those registers, passed ``constrained`` in both modes in the same CI run.
The gate now tests unconstrained endpoints in functional mode only (commit a4f55f8), and passed both modes on this database afterwards.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - Cells after synthesis
     - 78,483
     - 80,122
   * - Placed cells (taps and macros aside)
     - 81,782
     - 82,117
   * - SLVT share, placed
     - 6.7%
     - 7.0%
   * - Utilization, floorplan / placed
     - 52.93% / 54.07%
     - 52.83% / 53.65%
   * - Die
     - 220.54 x 184.14 um
     - 221.51 x 184.95 um
   * - WNS / TNS at SS, placed
     - -304 ps / -275 ns
     - -141 ps / -85 ns
   * - Worst hold
     - +12.9 ps
     - +9.9 ps
   * - Drop VDD / VSS
     - 25.7 / 25.8 mV
     - 50.0 / 39.2 mV (run 01's grid and bumps)

Not run here: global route, and the drop on run 03's grid, which the next run has.
