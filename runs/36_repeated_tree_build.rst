Run 36: the clock repeaters, stopped in the last setup stage
===========================================================

Run 36 is ``make signoff NUM_CORES=14`` in a fresh clone of commit a876a4e, with an empty build folder, started at 04:55:21 UTC on 2026-12-25 and run alone but for a CI run of 5e267c9 at the lowest scheduling priority (04:58 to 05:38).
It ran 14 threads, not the 8 of the earlier runs, to end sooner; its placement and tree figures are run 33's.
The flow stopped at 07:00 UTC in the last setup stage (``flow/eco_last.tcl``), which crashed, so no sign-off check ran.

.. list-table::
   :header-rows: 1

   * - Stage (database written, UTC)
     - Run 36
     - Run 33
   * - Synthesis (05:01)
     - 84,207 cells
     - the same
   * - Placement (05:37, ``place_summary.txt``)
     - +22.4 ps, hold +12.4 ps; 83,908 cells, 11,189.7 um2, 54.67%
     - the same
   * - Repeaters after the tree (``logs/cts_repeaters.log``)
     - ``clknet_5_29_0_clk_regs`` repeated at (213.2, 96.7) um for 25 of its 26 loads; the repair session then read no clock pin over 250 ps
     - none; 300 ps on that net
   * - Tree, after its repair (05:45, ``cts_summary.txt``)
     - +10.6 ps, hold -9.6 ps; 88,784 cells, 1,876 clock buffers
     - +10.6 ps, hold -9.6 ps; 88,916 cells
   * - Global route (06:13, ``grt_summary.txt``)
     - -48 ps setup, -76 ps hold before repair; -0.8 ps (-1.3 ps total) and hold +5.0 ps after
     - +0.5 ps, hold +5.0 ps
   * - Detailed route (06:37)
     - 0 markers after the 7th iteration; no marker round
     - 8 markers after the 12th
   * - ECO at SS (``eco_summary.txt``)
     - -16.1 ps, -36 ps total before; +0.2 ps after 3 leaf and 12 path swaps
     - -63.0 ps before, 0.0 ps after
   * - ECO hold at FF
     - -6.0 ps in both modes, 14 misses left after two rounds in ``func``
     - -7.0 ps in both modes
   * - Slew session (06:57, ``eco_slew.txt``)
     - 27 pins over 288 ps on 3 signal nets, each buffered; 5 more nets routed again after stops without pin access
     - stopped on ``clknet_5_29_0_clk_regs``

The last setup stage printed its first endpoint (``coef_buffer.xfm_coef_data[178]$_DFFE_PP_/D`` at 11.0 ps) and then stopped with an assertion in ``sta::Properties::getProperty``: its loop read path ends found before a swap, which the swap had freed.
Run 29 had needed that stage on one endpoint, so the loop had never reached a second.
Commit a106484 lists the endpoints first and finds each one's path afresh; on run 36's ``5_eco_last_input.odb`` and its extracted wires the mended stage swapped one cell (``hold17587``, ``BUFx2`` RVT to SLVT) and took setup from -1.3 ps to +4.2 ps at SS (a trial outside the build).

The ECO's hold sessions left -6.0 ps at FF in both modes, and the stage after the last setup stage stops on any hold under zero at FF, so run 36's layout would have stopped there even without the crash: on the trial's database that session (``flow/eco_last_hold.tcl``) read -6.1 ps at FF in ``func`` and stopped. Why the hold sessions left 14 misses was not looked into.
