Run 10: useful skew, gated registers in shift, a setup guard for hold repair, and a guarded swap ECO
====================================================================================================

Run 10 is ``make signoff NUM_CORES=8`` at commit 9897a59 in run 09's build folder, started at 13:07:00 UTC on 2026-12-21 and ended at 14:54:49 (1 h 48 min).
Synthesis, the floorplan, the supply grid, placement and the clock tree kept their content hashes, so their databases are those of run 09's clean build of 278ae18 (RTL of 1c49101); every stage from the new leaf-delay session on, the stream, the views, the whole sign-off run with ``--record`` and the own checks ran again.
Two earlier starts of the same build stopped in the global-route stage and are not counted: ``insert_buffer`` stopped the session with a floating-point exception in the detailed placer, and buffers made by odb inside that session then left its parasitics inconsistent (EST-0104); commits ce4392c and 9897a59 moved the leaf delays to a session of their own.
During the first of them ``make signoff`` went on to a sign-off run on run 09's database, which was stopped; commit 80add8f makes the target stop after a failed flow.

.. code-block:: text

   gds: passed
   views: passed
   views-check: passed
   signoff-run: passed
   xcheck: passed
   final-scan-shift: passed
   final-check-slvt: passed
   final-check-floorplan: passed
   final-keepout-wires: passed
   final-withdrawn-macro: passed
   signoff: 10 passed, 0 failed

.. code-block:: text

   OPEN  slack        33 of 36 items passed, 238 s
         fail setup/func/SS: -0.025592 ns (at least 0), entropy.contexts.bank[1].regfile.macro/rdata_out[57]
              to entropy.control.levels.level[143]$_SDFFE_PP0P_/D; 208 of 20864 endpoints miss, by 1.447 ns in all
         fail hold/func/FF: -0.001353 ns (at least 0), dequant.lane[15].dequant_lane.coefficient[2]$_SDFF_PN1_/QN
              to coef_buffer.half0_slice3.macro/wd_in[50]; 1 of 20862 endpoints miss, by 0.001353 ns in all
         fail hold/shift/FF: -0.001353 ns (at least 0), the same path; 1 of 20862 endpoints miss
   SIGNOFF OPEN rdec (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt,
         levels, faults, record

Causes found in run 09's databases
----------------------------------

Read on run 09's routed database with its extracted wires, and on its global-route database, before this run:

* Of run 09's 731 failing endpoints at SS, one path carried hold buffers: ``axi_clk_en`` into ``axi_phase_pin``, with six ``BUFx2`` in RVT (172 ps at SS), two from each hold session, and 42.6 ps of hold left at FF in both modes.
  With all six in SLVT, setup read -17.1 ps and hold 25.0 ps.
  The FF sessions had guarded setup on FF delays only.
* The other 730 were the entropy decoder's: 685 from the context regfiles' read data into the control (worst -33.8 ps), 28 from the control into the contexts and 16 inside the control.
  The second regfile had -2.7 ps on its inputs and -33.8 ps on its outputs; with its clock buffer in SLVT, -14.4 and -20.5 ps.
* The failing endpoints sat on 170 leaves of the tree, and on most of them the paths that their registers start had 150 to 250 ps to spare.
  One leaf from LVT to RVT moved its registers 11 ps later at SS and 4 ps later at FF, and their setup 9 ps better.
* In the flow's shift session the registers behind the 13 clock gates were untimed, because OpenSTA passes no edge through a gate whose test enable is held at 1; the AXI address inputs read no hold path there.
  With the flip-flops' scan enables held at 1 in place of the port, they read -5 ps, where sign-off had found them short.
* Every session read its SDC before its wires, so the port budgets' reference register was chosen on other arrivals than at sign-off: one AXI input's hold in shift read -10.9 ps against sign-off's -1.5 ps, and the ECO's worst setup read 14 ps better than sign-off's.
* The resizer's post-route setup repair, tried again on the routed database with an incremental global route, stopped at its first buffer removal with GRT-0013 (no segmentation fault this time); without buffer removal it ran 786 iterations in about 25 minutes and left -58.5 ps from -86.2 ps, so it is still not used.

What changed
------------

Commits 69e3730 to 9897a59 (described in the physical design document, Routing):

* ``flow/grt_skew.tcl``: one ``BUFx12`` delay buffer ahead of each leaf whose registers end paths more than 10 ps short, where the paths they start keep 40 ps and their inputs have 30 ps of hold at SS.
* ``flow/mode_timing.tcl``: the SDC read after the wires in every session from global routing on; the shift session timing the gated registers; the FF hold repair guarding setup on data paths derated by the measured SS-to-FF ratio, with 25 ps of margin, and the shift repair leaving the inputs within 40 ps of that setup to the functional one; the shift margin down from 25 to 20 ps.
* ``flow/eco.tcl`` and ``flow/eco_hold.tcl``: faster macro clock buffers, slower leaves and SLVT path cells, hold buffers among them, with a session at FF for each mode that undoes any swap leaving less than 5 ps of hold.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 09
     - Run 10
   * - Synthesis to the tree
     - as run 09
     - the same databases (content hashes unchanged)
   * - Leaf delays
     - none
     - 120 of 241 short leaves delayed; with wires from placement, total -44.5 to -32.0 ns at SS, worst -56.6 to -58.0 ps
   * - Global route
     - no overflow (22.68%), 748,847 um; after repair -55.3 ps, -52.1 ns, 644 hold buffers at SS
     - no overflow (23.00%), 761,522 um; after routing -101 ps, after repair -59.1 ps, -40.4 ns, 557 hold buffers at SS
   * - Hold at FF, func
     - -29 ps before, 9,032 buffers, +14.3 ps after
     - SS-to-FF ratio 1.63 over 501 paths (derated worst setup 96.5 to -49.2 ps); -29 ps before, 9,639 buffers for 8,178 endpoints, +19.0 ps after
   * - Hold at FF, shift
     - +5 ps before (gated registers untimed), 2,804 cells, +24.8 ps after
     - 1,833 inputs left to the functional repair; -2 ps before, 105 buffers for 83 endpoints, +20.0 ps after
   * - Detailed route
     - 0 violations after 8 iterations
     - 0 violations after 6 iterations, no antenna violation
   * - ECO
     - -86.2 ps, -19.4 ns extracted (SDC read before the wires); -70.5 ps, -7.94 ns after 2,088 swaps
     - -47.1 ps, -9.36 ns extracted; 180 leaves slower: -45.3 ps, -4.45 ns; 1,036 path cells and 5 hold buffers to SLVT: -25.6 ps, -1.45 ns; no macro clock swapped; FF sessions undid nothing, hold -1.4 ps in both modes
   * - Final
     - 98,166 placed cells, 10.4% SLVT, 12,098 um2 of cells, 634,449 um of wire
     - 96,119 placed cells, 9.4% SLVT, 11,968 um2 of cells, 632,278 um of wire

The ECO's view agreed with sign-off to 0.01 ps in setup (-25.6 ps, -1.447 ns both), now that it reads the SDC after the wires.

Setup
-----

Sign-off reads -25.6 ps at SS over 208 endpoints (-1.45 ns), all in the entropy decoder, against -84.3 ps over 731 endpoints (-7.96 ns) in run 09:

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst (ps)
     - Total (ns)
   * - context regfiles' read data, level registers
     - 129
     - -25.6
     - -1.09
   * - context regfiles' read data, neighbour registers
     - 68
     - -17.2
     - -0.30
   * - control's ``bypass_used_q[1]``, contexts
     - 7
     - -14.3
     - -0.05
   * - control's ``bypass_used_q[1]``, control's presented registers
     - 4
     - -2.9
     - -0.01

``axi_clk_en``'s path no longer fails: its hold buffers went to SLVT in the ECO, and the setup guard kept the hold repair off it.
The worst paths leave the second context regfile, whose clock arrives at 408.2 ps at SS; on the final database its inputs had +8.5 ps and its outputs -25.6 ps.
When the ECO's macro clock step ran, before the other swaps, the two sides read -25.3 and -34.3 ps, so no faster clock buffer helped; commit 8646055 runs the step again after the swaps, and on this run's routed database that took the worst setup to -14.3 ps and the total to -0.25 ns (flow figures; run 11 is the sign-off run of it).
The level registers' leaf (``clkbuf_leaf_405``) was not delayed, because the paths that those registers start had 5.1 ps of room at the leaf-delay session (``grt_skew.txt``: -45.8 ps in, +5.1 ps out): the read data, the level registers and the regfile's read address close a loop, and a clock move only shifts its deficit between the loop's stages.

Hold
----

One endpoint misses hold at FF by 1.35 ps in both modes: a coefficient buffer macro's write data from a dequantization lane, where the FF sessions at global route had left no endpoint under 19.0 ps.
The shift-mode misses of run 09 on the AXI address inputs are gone: the shift session now times those registers, and its repair added 105 buffers against 2,804.
Commit dd8d5ba mends such a miss in the ECO by slowing one data cell on the path; on this run's routed database it slowed one cell and left 2.2 ps of hold at FF in both modes, with setup at -25.6 ps and -1.375 ns (flow figures, not a sign-off run).

Other results
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - Setup WNS / TNS at SS
     - -84.3 ps / -7.96 ns
     - -25.6 ps / -1.45 ns
   * - Hold, func / shift, at FF
     - +6.5 / -1.5 ps
     - -1.35 / -1.35 ps
   * - Port skew at SS
     - 30 ps
     - 36.8 ps
   * - Clock-pin slew (sign-off figure)
     - 42.5 ps
     - 53.5 ps
   * - Static drop VDD / VSS (estimate)
     - 1.39% / 1.60%
     - 1.39% / 1.61%
   * - Power at TT, workload (estimate)
     - 131.8 mW
     - 132.4 mW
   * - Placed cells, SLVT
     - 98,166, 10.4%
     - 96,119, 9.4%

The views passed ``check_views.py`` and ``make views-check`` at every corner (1,240 ports compared at each, none outside the bound or without an arc).
The own checks passed on the final database: the scan shift through 16 chains of 607 and 608 flip-flops with no bit differing, the four-state check, SLVT at 9.4% of 96,119 cells, the floorplan, the keep-out wires and the withdrawn macro.
Bench, gate-level runs, equivalence, coverage and mutants passed as in run 09 (the RTL is unchanged).
