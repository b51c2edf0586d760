Run 25: release 1.3's base from a clean checkout in one make signoff
====================================================================

Run 25 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 34f7e40 with an empty ``build/``, started at 10:29 UTC on 2026-12-23 and ended at 13:14 UTC, in one piece.
It built the base (release 1.1's RTL with the chain order on the clock tree) from the platform copy to the stream, signed it off with its own checks, then built the return-position ECO on its routed database and signed that off.
The base passed; the ECO missed setup at SS by 6.2 ps and so was not signed off in this run.
Run 26 built the ECO again in this run's build after a change to the ECO alone (``runs/26_release_1_3_eco.rst``).
For most of the run the trials of run 24 used 4 to 8 threads beside it, so its stage times are not those of a quiet machine.

Sign-off of the base
--------------------

.. code-block:: text

   SIGNOFF PASS rdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  goals        6 of 6 items passed        placed_cells 87564 (at most 88500), cell_area_um2 11317 (at most 11450)
   hold_buffers 4456
   hold_buffers_scan_only 627
   hold_buffers: PASS                           (make final-hold-buffers: at most 5000 and 1000)
   PASS scan_chains: 16 chains traced, 9728 flops, lengths 608
   signoff-base: 13 passed, 0 failed

Every own step of the base passed: the stream, the views and their check, the sign-off run, the four-state check, the scan shift through the chain view (compared first with the flow's ``scan_order.txt``, every flip-flop's position checked), the SLVT share, the floorplan and keep-out checks, the withdrawn macro, the hold buffer bounds with their three broken cases, and the scan view's broken case.

Before and after
----------------

Release 1.2's base is run 21's (figures from its sign-off and ``runs/signoff.csv``, and from run 22's reading of its final netlist); release 1.3's is run 25's.
Cells by kind come from each final netlist (``6_final.v``): buffers are ``BUF*`` and ``HB*`` cells, hold buffers those named ``hold*``, counted by ``scripts/hold_buffers.py``.

.. list-table::
   :header-rows: 1

   * - Figure, base
     - Release 1.2 (run 21)
     - Release 1.3 (run 25)
   * - Placed cells (sign-off ``placed_cells``)
     - 94,372
     - 87,564
   * - Cell area (``cell_area_um2``)
     - 11,807 um2
     - 11,317 um2
   * - Buffers of every kind
     - 21,909
     - 15,102
   * - Inverters, flip-flops, clock gates, other logic
     - not recorded
     - 5,741; 9,732; 13; 56,975
   * - Hold buffers
     - 11,319
     - 4,456
   * - of those feeding scan inputs only
     - 6,973
     - 627
   * - feeding scan inputs and logic
     - 1,352
     - 0
   * - feeding logic only
     - 2,994
     - 3,829
   * - Scan inputs reached through cells, of 9,728
     - 6,069
     - 515
   * - Scan chain wire, Manhattan at placement (``scan_order_report.txt``)
     - 28,691 um
     - 25,959 um
   * - Routed wire length (sign-off ``routing``)
     - 632,847 um
     - 625,465 um
   * - Global routing overflow, first route (``logs/grt.log``)
     - 0 (22.89% of capacity used, run 24's trial of placement's order)
     - 0 (22.82%)
   * - Setup at SS (sign-off)
     - +0.086 ps
     - +0.724 ps
   * - Setup at TT and FF
     - +66.7 and +91.1 ps
     - +69.2 and +92.5 ps
   * - Hold at FF, both modes
     - +5.9 ps
     - +0.61 ps, on a scan hop (``dequant.lane[3].dequant_lane.coefficient[14]`` to ``coef_buffer.macro_position[0]`` SI)
   * - Hold at SS and TT
     - not recorded
     - +12.7 and +4.85 ps, on the same hop
   * - Power at TT on the workload run, total
     - 132.2 mW
     - 132.2 mW
   * - of which clock, sequential, combinational
     - 8.85, 8.17, 1.99 mW
     - 8.85, 8.17, 1.95 mW
   * - Leakage at TT
     - not recorded
     - 2.35 mW
   * - SLVT share
     - 9.0% (run 21, ``make eco-check-slvt``)
     - 9.9%, 8,668 of 87,564 (``make final-check-slvt``)

Power, drop and the macros' paths rest on the typical-only SRAM views and are estimates.
The leakage of release 1.2 was not kept in its records and was not measured here.

The flow
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure (run 25)
   * - ``5_grt_skew.odb``
     - made by the useful-skew session as released; not compared byte for byte with run 21's on this machine (run 21's build is gone), though run 23 found it identical on the machine that built run 21
   * - Chain order
     - as run 24 (the same database and script): 25,959 um, 6,647 hops within a leaf, 732 over 8 ps of hold skew at FF
   * - Restitching
     - 7,854 scan inputs and outputs joined anew, 555 dead buffers removed
   * - Global route
     - setup -51.5 ps before repair; two passes without cloning to -26.2 and -20.3 ps; -21.3 ps (total -0.60 ns) and hold +5.1 ps after the hold repair at SS
   * - Hold repair cells, data and scan inputs
     - SS 248 and 84; FF functional 3,092 and 530; FF shift 95 and 4
   * - Detailed routing
     - 0 violations
   * - ECO stage
     - -42.5 ps before; 17 leaves and delay buffers slower, 23 path cells to SLVT; +0.7 ps after; FF sessions undid no swap and slowed no cell (hold 1.0 ps in both modes by the flow's timing); no full timing update was needed
   * - Slew session
     - 5 nets buffered (106 pins over 288 ps), routed without a stop

Stage times (UTC): synthesis to 10:34, placement to 10:57, tree to 11:02, useful-skew session, order and restitching to 11:04, global routing with the hold sessions to 11:22, detailed routing to 11:45, ECO and slew session to 11:58, stream to 11:59; the base's views, sign-off run and own checks and the ECO's build, views and sign-off to 13:14.

The ECO in this run
-------------------

The return-position ECO placed its 32 cells, ``entropy.chunk_taken`` at position 101 of chain 0 after ``entropy.return_valid``, added no hold buffer, and routed its nets with 4, 4 and then 0 violations.
Its own timing on the flow's extraction read +0.54 ps at SS; sign-off read -6.2 ps on ``entropy.prs_ret_bitpos[2]`` (7 endpoints of bits 0 to 6, -27.3 ps in all), on the path from ``entropy.control.select`` through the logic into ``return_valid``'s D and the ECO's ``NAND3x1`` select gate, which drove 14 pins at 235 ps of slew (164 ps of delay).
Every other check of the ECO's configuration passed (28 of 29, ``frozen`` among them), and so did its own steps but the sign-off run (11 of 12).
