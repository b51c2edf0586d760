Placement with setup repair, and the supply mesh
================================================

This run is ``make place NUM_CORES=8`` on the RTL of commit 4661166.
The checkout held half-edited entropy decoder files at the time, which did not elaborate, so the flow synthesized the commit (``RTL_COMMIT``), and ``build/flow/run_info.txt`` lists the commit, the changed files and the hash of each file read.
Synthesis gave 81,564 cells, as in the previous run, which serves as the baseline below.

Setup repair
------------

The placement stage had only ``repair_design``.
We added ``repair_timing -setup -setup_margin 20 -repair_tns 100`` on the global placement, with LVT, RVT and SLVT free, followed by detailed placement.
The tool's own lines:

.. code-block:: text

   place: before setup repair -1247 ps worst, -2331372 ps total
   [INFO RSZ-0099] Repairing 4533 out of 4533 (100.00%) violating endpoints...
   [INFO RSZ-0051] Resized 2228 instances: 317 up, 0 up match, 0 down, 1911 VT
   [INFO RSZ-0045] Inserted 142 buffers, 2 to split loads.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   place: after setup repair -1043 ps worst, -2039966 ps total

Repair took about five minutes, added 0.1% of area and left every one of the 4,533 endpoints failing.
The worst path of each unit shows why:

* ``entropy``: the residual syntax state through the context selection into the context table's shift registers, 2,100 ps of logic.
* ``dequant``: a scale register into a lane product, 30 levels, 16 of them a ripple carry of ``MAJx2`` cells at 47 ps each.
* ``residual_return``: 33 levels from the input rounding register.
* ``recon_fifo``: ``ready_q`` through 28 levels of control into the write data of a FIFO bank.
* ``coef_buffer`` and ``axi_regs``: the same ``ready_q`` cone into their counters.

None of these is a wire or a placement problem, since sizing and threshold swaps already took what they could.
They need pipeline cuts in the RTL.

Supply mesh and bumps
---------------------

The previous run read 4.80% (VDD, 33.6 mV) and 7.68% (VSS, 48.4 mV) after placement.
Before changing any pitch we fed every M9 strap directly (``-source_type FULL``) on that placed design, to separate the grid from the bumps.
VDD still dropped 3.34% and VSS 4.70%, and the map showed bands about 30 um high, 20 mV deep, with a period near 67 um in y.
Counting the vias showed the cause: where an M8 strap crossed an M6 strap of the other net, pdngen had dropped the stack from M5 to M8, leaving about 20 stacks per M8 strap (those over the macros) instead of about 120.
The M8 pitch of 10 um beats with the M6 pitch of 5.4 um every 67.5 um.

We moved M8 to a pitch of 10.8 um with each strap in the gap between two M6 pairs, so every crossing of M8 with an M5 strap of its net now has its stack.
On the same placed design, with M9 fed everywhere, the drop fell to 2.23% (VDD) and 2.49% (VSS).

The old bump pattern offset VSS by 25 um in both directions, which left 12 VSS bumps against 20 for VDD.
Two patterns with equal shares were compared on the regridded design:

.. list-table::
   :header-rows: 1

   * - Bumps
     - Each rail
     - VDD
     - VSS
   * - VSS 25 um east of VDD
     - 4 x 4
     - 3.26%
     - 4.56%
   * - VSS 25 um north of VDD (chosen)
     - 5 x 3
     - 3.31%
     - 3.68%

With the stagger along x, the first VSS column stands 48 um from the west edge, under the entropy decoder, which draws the most.
With the stagger along y, both rails have a column 10.6 um from that edge.

Both rails still peak at one spot, x = 42 um, y = 71 um, below the context regfiles.
There the timer's default activity, propagated through the XOR chains of the arithmetic decoder, reaches 77 transitions per cycle on some nets, and 80 um2 of cells draw 9.2 mW.
With a uniform activity of 0.1 transitions per cycle on every net in place of the propagated one, the same placed design dropped 1.68% (VDD) and 1.56% (VSS).
We left the grid alone for that spot, because the figure is an artefact of the estimate and the sign-off run uses the workload's activity.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (previous run)
     - After (this run)
   * - Worst setup slack, SS, ideal clocks
     - -1,268 ps
     - -1,043 ps
   * - Total negative slack
     - -2,338 ns
     - -2,041 ns
   * - Worst hold slack, ideal clocks
     - not reported
     - +12.9 ps
   * - Placed cells (taps and macros aside)
     - 93,117
     - 93,235
   * - SLVT share
     - 3.4%
     - 5.4%
   * - Cell area
     - not reported
     - 11,388 um2
   * - Utilization, floorplan / placed
     - 52.84% / not reported
     - 52.84% / 55.65%
   * - Drop, VDD
     - 33.6 mV (4.80%)
     - 31.9 mV (4.56%)
   * - Drop, VSS
     - 48.4 mV (7.68% as printed)
     - 28.9 mV (4.59% as printed, 4.1% of 0.70 V)
   * - Drop at the floorplan, macros only
     - 1.45% / 1.43%
     - 1.31% / 1.47%
   * - Global route of the placed design
     - not run
     - no overflow, 24.8% of the resources, -1,124 ps worst

``analyze_power_grid`` prints the VSS percentage against 0.63 V, so its VSS figures read about 11% high.

Failing endpoints by unit after the run:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack (ps)
   * - ``entropy``
     - 2,331
     - -1,043
   * - flip-flops that synthesis left unnamed
     - 14
     - -614
   * - ``dequant``
     - 173
     - -554
   * - ``residual_return``
     - 847
     - -411
   * - ``recon_fifo``
     - 1,038
     - -293
   * - ``coef_buffer``
     - 16
     - -233
   * - ``axi_regs``
     - 17
     - -185

Checks
------

* ``make check-floorplan`` passed every rule on this placement, and ``make check-floorplan-cases`` saw the check fail each broken copy on its own rule.
* The early sign-off run on ``4_place.odb`` passed lock, placement (taps), exceptions, constrained and sdc (SIGNOFF PARTIAL).
* ``signoff validate`` accepted a copy of the sign-off configuration with ``build/flow/power_sources.toml`` appended.

Not done: the drop with the workload's activity, the sign-off drop with the new sources (it needs the final database), and any timing with a clock tree.
