Placement with the entropy decoder's four-slot lookup
=====================================================

This run is ``make place NUM_CORES=8`` at commit 08dd9bc, whose RTL is that of commit c41152b: the entropy decoder looks up window sizes and forward matches for all four candidate slots before the same-regfile check, and forms the remainder condition at every position.
It is also the first run on run 03's supply grid with the placement gate's ``global_connect`` and the datapath's second cut together.

.. code-block:: text

   place: before setup repair -145 ps worst, -169891 ps total
   place: after setup repair -39 ps worst, -2651 ps total
   place: worst slack max -41.25

Placed worst slack at SS is now within 5% of the period (-41 ps against -56 ps), with clocks still ideal.
Every failing endpoint (215) is in the entropy decoder; the datapath has none.
Both rails peak under 26 mV with the flow's default activity, which is still over 3% on VDD.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Cells after synthesis (SLVT)
     - 80,122 (10.3%)
     - 80,708 (11.7%)
   * - Placed cells (taps and macros aside)
     - 82,117
     - 82,341
   * - SLVT share, placed
     - 7.0%
     - 7.4%
   * - Utilization, floorplan / placed
     - 52.83% / 53.65%
     - 52.82% / 53.62%
   * - Die
     - 221.51 x 184.95 um
     - 221.83 x 185.22 um
   * - WNS / TNS at SS, placed
     - -141 ps / -85 ns
     - -41 ps / -2.6 ns
   * - Worst hold
     - +9.9 ps
     - +13.1 ps
   * - Drop VDD / VSS
     - 50.0 / 39.2 mV (run 01's grid)
     - 25.7 / 22.0 mV (3.7% / 3.1%)

Not run on this database: the placement gate, the floorplan check and ``signoff run --early``, which CI runs; global route.
