Placement after the first RTL cuts
==================================

This run is ``make place NUM_CORES=8`` on commit 8a4262b, which holds the datapath's pipeline cuts and the entropy decoder's first cut (commit bc5604f).
The checkout had further entropy decoder edits in progress, which were not used.
The flow is that of run 01, with ``global_connect`` added before the drop analysis.
Run 01's database had 18,821 cells without supply connections (the buffers and resized cells of the placer's timing passes and of the repairs), so its drop figures leave their current out, and this run's do not.

Synthesis gave 77,640 cells with 9,626 flip-flops (11.1% SLVT), 3,900 fewer than before.
The die shrank to 220.21 x 183.87 um at 52.89% utilization.

Timing
------

.. code-block:: text

   place: before setup repair -572 ps worst, -369816 ps total
   [INFO RSZ-0099] Repairing 2417 out of 2417 (100.00%) violating endpoints...
   [INFO RSZ-0051] Resized 1716 instances: 263 up, 1 up match, 0 down, 1452 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   place: after setup repair -416 ps worst, -189702 ps total

``dequant`` and ``axi_regs`` now pass.
The worst path of each unit that still fails:

* ``entropy`` (-417 ps): the bin loop, from the read data of context regfile 1 (240 ps of access) through 35 levels back to its read address.
  A ``BUFx5`` driving 53 loads takes 105 ps of it.
* ``recon_fifo`` (-196 ps): ``run_head`` into ``rec_info``, 26 levels, most of them still RVT.
* flip-flops that synthesis left unnamed (-129 ps): from the same regfile read data.
* ``residual_return`` (-98 ps): ``walk_log2w`` into ``input_data``, 24 levels.
* ``coef_buffer`` (-93 ps): ``recon_fifo.run_head`` into the outstanding count, 26 levels.

The repair stopped (RSZ-0062) with RVT cells left on the ``recon_fifo`` and ``coef_buffer`` paths, so some of their 100 to 200 ps may still come from threshold swaps.
The bin loop needs a change in the RTL.

Drop
----

The worst drop of both rails is again in the arithmetic decoder, 23.7 mV (VDD) at x = 54 um, y = 80 um, where the default activity runs away (see run 01).
The next worst area is the 8 um band below the FIFO banks, 17.7 mV on VDD.
The nearest VDD M8 strap lies over the banks, so the band draws its VDD current along the lowest M6 strap from the west.

We tried both nets' M8 straps side by side in every other M6 gap (0.4 um apart, same pitch), which puts both over that band.
VDD fell to 15.0 mV (2.14%), but pdngen then left only 20 to 26 stacks on each VSS M8 strap and VSS rose to 16.6%.
We did not find the cause in the time available and kept the alternating straps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - Cells after synthesis
     - 81,564
     - 77,640
   * - Placed cells (taps and macros aside)
     - 93,235
     - 82,118
   * - SLVT share, placed
     - 5.4%
     - 6.3%
   * - Cell area
     - 11,388 um2
     - 10,626 um2
   * - Outline
     - 221.18 x 184.68 um
     - 220.21 x 183.87 um
   * - Utilization, floorplan / placed
     - 52.84% / 55.65%
     - 52.89% / 54.22%
   * - Worst setup slack, SS, ideal clocks
     - -1,043 ps
     - -417 ps
   * - Total negative slack
     - -2,041 ns
     - -188 ns
   * - Worst hold slack, ideal clocks
     - +12.9 ps
     - +11.8 ps
   * - Drop, VDD
     - 31.9 mV (4.56%)
     - 23.7 mV (3.39%)
   * - Drop, VSS
     - 28.9 mV (4.1% of 0.70 V)
     - 20.3 mV (2.9% of 0.70 V, 3.23% as printed)
   * - Drop at the floorplan, macros only
     - 1.31% / 1.47%
     - 1.33% / 1.47%
   * - Global route of the placed design
     - no overflow, 24.8% of the resources, -1,124 ps worst
     - no overflow, 22.6% of the resources, -455 ps worst, -265 ns total

Failing endpoints by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack (ps)
   * - ``entropy``
     - 1,663
     - -417
   * - ``recon_fifo``
     - 201
     - -196
   * - flip-flops that synthesis left unnamed
     - 9
     - -129
   * - ``residual_return``
     - 245
     - -98
   * - ``coef_buffer``
     - 31
     - -93

Checks
------

* The floorplan check passed every rule on this placement (16 chains of 601 and 602, 9,622 flip-flops).
* The early sign-off run passed lock, placement (taps), exceptions, constrained and sdc (SIGNOFF PARTIAL).

Not done: the broken-copy cases of the floorplan check on this database, the drop with the workload's activity, and any timing with a clock tree.
