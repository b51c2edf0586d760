Run 29: the mended block on a new layout
========================================

Run 29 builds the main line's RTL from synthesis on with release 1.3's flow: release 1.2's return-position change is in ``rtl/``, and five faults of releases 1.0 to 1.3 are mended (the context initialization table, transform-skip scaling, the decode error on TransCoeffLevel, the launch order of a transform-skipped Cb, and the stall counters after a one-cycle reset).
``make final NUM_CORES=8`` ran from 16:38 to 18:26 UTC on 2026-12-24 in a copy of the working tree whose ``rtl/``, ``flow/`` and ``constraints/`` equal those of commit 9e04d3e, with an empty build folder.
The tree was then checked out at 9e04d3e and ``make signoff NUM_CORES=8`` ran in the same build from 18:41 to 19:27 UTC; every flow stage was kept by its content hash.
It failed on one endpoint, and after commit 15e2c64 (a last setup stage) ``make signoff NUM_CORES=8`` ran again in the same build from 19:52 to 20:50 UTC, redoing that stage, fill, the stream, the views and the sign-off.
CI ran beside the flow from 17:17 to 17:49 UTC on a clean clone of 9e04d3e.

Sign-off
--------

The first sign-off run (commit 9e04d3e) passed every check but ``slack``:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 205 s
         fail setup/func/SS: -0.002493 ns (at least 0), axi_clk_en to axi_phase_pin$_DFF_P_/D; 1 of 20928 endpoints miss, by 0.002493 ns in all
   SIGNOFF FAIL rdec (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-base: 12 passed, 1 failed

The path runs from the ``axi_clk_en`` input, with its 890 ps budget, through three RVT hold buffers (``hold15698``, ``hold13466``, ``hold13467``, 28 to 32 ps each at SS) and the input buffer into ``axi_phase_pin``, with 5.3 ps of hold at FF in both modes.
The flow's ECO had read every endpoint above +2.6 ps, but it times on wires extracted before its slew buffers and the routing after them.
A session on wires extracted from ``5_eco.odb`` read the same -2.49 ps as sign-off, so the miss comes from wires that no session of the flow read.
Commit 15e2c64 adds a last stage that extracts the ECO's result, swaps the cells of each path under 1 ps to SLVT from the endpoint back until it meets 1 ps, and fails if hold at FF falls under zero in either mode:

.. code-block:: text

   eco_last: axi_phase_pin$_DFF_P_/D at 8.6 ps
   eco_last: 1 cells swapped, worst setup -2.5 ps before and 2.6 ps after
   eco_last_hold: func, worst hold 0.8 ps at FF
   eco_last_hold: shift, worst hold 0.8 ps at FF

Its hold check was seen to fail on a bad input: with the three hold buffers of that path swapped to SLVT (``tests/cases/eco_last/hold_bad.tcl`` on a copy of ``5_eco_last_input.odb``), ``eco_last_hold.tcl`` in ``func`` mode read -3.5 ps and stopped with "hold under zero in func mode after the last swaps".

The second sign-off run (commit 15e2c64):

.. code-block:: text

   eco_last: 1 cells swapped, worst setup -2.5 ps before and 2.6 ps after
   PASS  slack        36 of 36 items passed
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... synth_cells=78791 cell_area_um2=11093 wire_length_um=6.2002e+05 power_mw=131.86 period_ns=1.111 setup_slack_ns=0.002612 hold_slack_ns=0.000785 ...
   SIGNOFF PASS rdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_slvt: 7436 SLVT of 85404 standard cells, 8.7% (limit 32%, without macros, taps and fill)
   hold_buffers 4256
   hold_buffers_scan_only 640
   signoff-base: 13 passed, 0 failed

The run wrote ``runs/signoff.csv`` with ``--record``.
``signoff run signoff/rdec.toml --release`` in the same build then ran from 20:56 to 21:22 UTC:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29
     - Release 1.3 (run 27, base)
   * - Placed cells, cell area
     - 85,404; 11,093 um2
     - 87,564; 11,317 um2
   * - Cells after synthesis
     - 78,791
     - 80,977 (the patched RTL's, in the ECO)
   * - Hold buffers, of which feeding only scan inputs
     - 4,256; 640
     - 4,456; 627
   * - SLVT share
     - 8.7% (7,436 of 85,404)
     - 9.9%
   * - Setup at SS, TT, FF
     - +2.61 ps (``entropy.control.levels.sign[7]`` to ``entropy.contexts.shift_zero[3]``), +69.4 ps, +98.4 ps
     - +0.724, +69.2, +92.5 ps
   * - Hold at FF, both modes
     - +0.785 ps, on a scan hop (``dequant.tag_q[6]`` to ``entropy.control.item_mask[2]`` SI)
     - +0.61 ps, on a scan hop
   * - Clock-pin slew at TT (limit 60 ps)
     - 57.7 ps at ``residual_return.out_second_data[215]``
     - 32.3 ps
   * - Port registers from the mean arrival at SS (limit 55.6 ps)
     - 25.0 ps
     - 34.2 ps
   * - Routed wire length
     - 620,024 um, 0 violations
     - 625,465 um
   * - Static drop VDD / VSS
     - 9.72 / 11.2 mV (1.39% / 1.60%)
     - 1.39% / 1.60%
   * - Power at TT on the workload run, leakage
     - 131.9 mW, 2.33 mW
     - 132.2 mW, 2.35 mW
   * - Coverage, lines and branches
     - 99.05%, 98.79%
     - 99.3%, 98.9%
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Scan chains
     - 16: chain 0 of 609 stages and 15 of 610, 9,759 flip-flops, shifted with 0 bits differing
     - 16 of 608, 9,729
   * - Bench
     - 12 runs on RTL, synthesized and final netlists; ``unit_cycles`` 384, ``ts_unit_cycles_latency1`` and ``latency16`` 522
     - 12 runs; 384

Power, drop and the macros' paths rest on the typical-only SRAM views and are estimates.

The flow
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure (run 29)
   * - Synthesis
     - 78,808 cells (78,791 read by sign-off), 9,763 flip-flops; the transform-skip scaling of the residual return is gone
   * - Placement
     - +21.8 ps setup, +12.7 ps hold at SS with estimated wires; 78,733 cells, 10,370 um2, 52.64% at the floorplan's outline
   * - Tree
     - +12.4 ps setup, +1.7 ps hold; 81,648 cells, 1,572 clock buffers
   * - Chain order
     - 694 hops over 8 ps of hold skew at FF (2,543 in placement's order), 215 over 35 ps at SS (1,155)
   * - Global route with the hold sessions
     - +3.3 ps setup, +4.9 ps hold
   * - Detailed routing
     - 0 violations
   * - ECO stage
     - -4.4 ps before, +2.6 ps after on the ECO's wires; 2 macro clocks and 3 leaves swapped; one swap undone at FF in ``func``; hold 0.8 ps in both modes
   * - Last setup stage (15e2c64)
     - -2.5 ps to +2.6 ps on the ECO's result, one hold buffer to SLVT

Stage times (UTC): synthesis to 16:44, placement to 17:09, tree to 17:14, useful-skew session, order and restitching to 17:17, global routing with the hold sessions to 17:35, detailed routing to about 18:05, the ECO stage and the slew session to 18:25, fill to 18:26.

A trial of an earlier state of the RTL (the scaling, decode-error and counter mends without the context table and the launch order) ran ``make grt NUM_CORES=6`` from 15:21 to 16:22 UTC, before this run, and read +2.8 ps setup and +5.1 ps hold after global routing, so the mends cost no timing at that stage; it was not routed.

Beside this run
---------------

* A clean build of 9e04d3e, started in a fresh clone beside the first sign-off run at 18:42 at a lower scheduling priority, ran on to its ECO stage; its placed database is byte for byte run 29's, and its routed and ECO databases differ in their bytes with the same ECO figures (-4.4 ps before, +2.6 ps after). Its global routing was stopped once at 19:24 by a kill meant for the whole run and was started again from the useful-skew session by the same ``make``. It was stopped at 20:49 in its views step, after fill and the stream, and the clone was moved to 15e2c64 to go on with ``make signoff`` (run 30, which signed off with this run's figures).
