Placement of the frozen RTL
===========================

This run is ``make place NUM_CORES=8`` at commit a3d010d, whose RTL is that of commit 1c49101 (the reserved initialization type dropped as a reserved command).
No RTL has changed since, so this placement is the start of the clock tree and routing runs that follow.
Nothing in the flow changed from run 05.

.. code-block:: text

   place: before setup repair -176 ps worst, -195823 ps total
   place: after setup repair -24 ps worst, -16239 ps total
   place: worst slack max -23.33

The worst slack is 18 ps better than in run 05, but 1,280 endpoints fail against 215 there, all but five in the entropy decoder.
The RTL change between the runs touched only the command decode, so we take the difference as the spread between two placements of nearly the same netlist, not as a gain.
Both rails drop under 3% with the flow's default activity for the first time.
The drop rests on the typical-only SRAM views and the macro power of the specification, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Cells after synthesis (SLVT)
     - 80,708 (11.7%)
     - 81,611 (13.7%)
   * - Placed cells (taps and macros aside)
     - 82,341
     - 81,976
   * - SLVT share, placed
     - 7.4%
     - 7.0%
   * - Utilization, floorplan / placed
     - 52.82% / 53.62%
     - 52.91% / 53.38%
   * - Die
     - 221.83 x 185.22 um
     - 222.16 x 185.49 um
   * - WNS / TNS at SS, placed
     - -41 ps / -2.6 ns
     - -23 ps / -14.7 ns
   * - Worst hold
     - +13.1 ps
     - +12.9 ps
   * - Drop VDD / VSS
     - 25.7 / 22.0 mV (3.7% / 3.1%)
     - 19.9 / 18.7 mV (2.84% / 2.96%)

The sign-off configuration's bump points were written again from this run's grid, since they follow the outline.
