Release build: make signoff from a clean checkout
=================================================

Run 09 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 278ae18 with an empty ``build/``, started at 07:27:59 UTC on 2026-12-21.
It ran the flow from synthesis to the GDS, the views and their check, the whole sign-off run with ``--record``, and the own checks, in one piece, in 2 h 22 min 39 s (peak memory 16.2 GB, in detailed routing).
Nothing but the RTL of 1c49101 and the committed scripts went in.

.. code-block:: text

   gds: passed
   views: passed
   views-check: passed
   signoff-run: FAILED
   xcheck: passed
   final-scan-shift: passed
   final-check-slvt: passed
   final-check-floorplan: passed
   final-keepout-wires: passed
   final-withdrawn-macro: passed
   signoff: 9 passed, 1 failed

The sign-off run ended SIGNOFF FAIL: 25 checks passed, ``drc`` and ``lvs`` failed on one database shape missing from the stream, and ``slack`` stayed open.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
         fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 13.111 183.717 um
   OPEN  slack        34 of 36 items passed
         fail setup/func/SS: -0.084257 ns (at least 0), axi_clk_en to axi_phase_pin$_DFF_P_/D; 731 of 20864
              endpoints miss, by 7.956 ns in all
         fail hold/shift/FF: -0.001533 ns (at least 0), axi_araddr[7] to axi_regs.read_address[7]$_DFFE_PP_/D;
              15 of 20862 endpoints miss, by 0.01574 ns in all
   PASS  clocks       13 of 13 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF FAIL rdec (not signed off): 25 passed; failed: drc, lvs; open: slack

The missing shape is a wire of its own that the router wrote as ``( 13110 183717 ) ( 13113 * 0 )``, 3 nm long with no end extension, which the DEF reader of the stream dropped.
Commit c79c2da writes such a wire into the stream's DEF as the rectangle that the database holds.
Streamed so, run 09's database passed sign-off's ``lvs`` (7 of 7 items, run on the same database in a separate checkout).
The fix and the slack row's new figures (commit 39329bc) were then pulled into the same build, and ``make signoff`` was run again.
A first try of that second pass ran on the unchanged commit, because the pull named the wrong branch; it was stopped during its sign-off run, whose process, left behind, held the sign-off folder until it was stopped too, so the pass was started once more.
Only the stream and the steps after it ran again, since every stage of the flow kept its content hash; the database, the netlist and every figure of the flow are those of the clean build.

.. code-block:: text

   (second pass, commit 39329bc, started 09:53:05 UTC)
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   OPEN  slack        34 of 36 items passed
   SIGNOFF OPEN rdec (not signed off): 27 passed; open: slack; not applicable: frozen, antenna,
         rebuilt, levels, faults, record
   signoff: 10 passed, 0 failed      (23 min 3 s)

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 81,611 cells, 17 macros, 9,731 flip-flops, 13.7% SLVT
   * - Floorplan
     - 222.156 x 185.490 um die, 52.91% utilization
   * - Placement
     - WNS -40.4 ps, TNS -3.73 ns at SS; 81,973 cells, 53.39%, 7.7% SLVT
   * - Tree
     - ungated registers 382.6 to 446.9 ps at SS before repair (369.4 to 469.3 ps as the builder left them); after repair -56.6 ps, -44.5 ns, hold +3.5 ps; 84,881 cells, 1,544 clock buffers
   * - Global route
     - no overflow (22.68%), 748,847 um; after repair -55.3 ps, -52.1 ns, 644 hold buffers at SS
   * - Hold at FF
     - func -29 ps before repair, +14.3 ps after; shift +5 ps before, +24.8 ps after, 2,804 cells added
   * - Detailed route
     - 0 violations after 8 iterations, no antenna violation
   * - ECO
     - -86.2 ps and -19.4 ns extracted, -70.5 ps and -7.94 ns after 2,088 cells were swapped to SLVT (10.4% SLVT)
   * - Final
     - 98,166 placed cells, 12,098 um2 of cells, 56.9% utilization, 634,449 um of wire

Setup
-----

Sign-off reads -84.3 ps at SS on one path and -33.8 ps or better on the rest (731 endpoints, -7.96 ns).
The worst path runs from ``axi_clk_en`` into its first register, ``axi_phase_pin``, which sits at the pin.
The port's budget is 890 ps of the 1,111 ps period, so 221 ps are left inside the block.
The hold repair of both modes had put six hold buffers on this path, 168 ps in all, where run 08 had three:

.. code-block:: text

   890.0000 1261.2997 v input external delay
     2.8051 1264.1049 v axi_clk_en (in)
    28.7755 1292.8804 v hold27345/Y (BUFx2_ASAP7_75t_R)
    28.5951 1321.4755 v hold20036/Y (BUFx2_ASAP7_75t_R)
    28.4316 1349.9071 v hold27346/Y (BUFx2_ASAP7_75t_R)
    28.2030 1378.1101 v hold15696/Y (BUFx2_ASAP7_75t_R)
    28.4207 1406.5308 v hold20037/Y (BUFx2_ASAP7_75t_R)
    25.1120 1431.6428 v input14003/Y (BUFx4_ASAP7_75t_SL)
    30.5452 1462.1880 v hold15697/Y (BUFx2_ASAP7_75t_R)
          1462.3772 v axi_phase_pin$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The wider hold margins that run 08 called for (15 ps at SS, 20 ps at FF in func and 25 ps in shift) closed hold in every functional corner and left 1.5 ps in shift, but the FF sessions guard only FF setup, and the shift session does not see functional setup at all.
This is the cost that a shift hold buffer must not have, and the cause of the worst miss.
The other 730 failing endpoints are the entropy decoder's, led by a context regfile's read data into the neighbour columns (-33.8 ps, 395 endpoints) and the level registers (-31.9 ps, 184), 11 ps worse than run 08's worst; after repair the tree stage read 29 ps worse than in run 08, and 2,088 swaps, against 875, did not win it back.

Three well-founded attempts have missed setup at SS:

* the designed macro arrival, leaf and region steps of the tree (run 07's -93.8 ps to -38.1 ps before the ECO in run 08);
* repair after global routing and the threshold-swap ECO on the extracted wires (to -22.9 ps in run 08);
* the resizer's own repair on the routed database with extracted parasitics, which stopped with a segmentation fault in four tries on run 07's database.

The target stays open in ``signoff/pending`` with the figure of this build.
What limits it: the entropy decoder's next-step loop through the context regfiles has a deficit that clock skew can only spread across its three stages (-23 ps, +1 ps and -13 ps in run 08), and the hold repair has no view of SS setup on short input paths.
Not tried: a functional setup guard for the hold sessions (hold repair with SS loaded, or a dont-touch on paths with less than a set SS margin), and an RTL change to the next-step logic, which the freeze would allow with a report.

Other results
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
     - Run 09
   * - Setup WNS / TNS at SS
     - -93.8 ps / -93.7 ns
     - -22.9 ps / -0.61 ns
     - -84.3 ps / -7.96 ns
   * - Hold, func / shift
     - -11.0 / -23.8 ps
     - -4.0 / -13.1 ps
     - +6.5 / -1.5 ps
   * - Port skew at SS
     - 48 ps
     - 62 ps
     - 30 ps
   * - Clock-pin slew at TT
     - 90 ps
     - within 60 ps
     - 42.5 ps
   * - Slew over the limit at SS
     - 3,393 pins
     - 6 pins
     - none
   * - Detailed-route violations
     - 2,022
     - 0
     - 0
   * - Deck classes beyond a stock block's
     - four
     - none
     - none (88 of 437 windows)
   * - Static drop VDD / VSS (estimate)
     - 1.41% / 1.59%
     - 1.39% / 1.60%
     - 1.39% / 1.60%
   * - Power at TT, workload (estimate)
     - 131.1 mW
     - 131.9 mW
     - 131.8 mW

The views passed ``check_views.py`` (1,261 pins, longest clock-to-output 653.4 ps at FF, 842.3 ps at TT and 1,176.8 ps at SS, 20 ports without an arc and without a flat path) and ``make views-check`` at every corner.
The own checks passed on the final database: the scan shift through 16 chains (607 and 608 flip-flops, no bit differing), the four-state check, SLVT at 10.4% of 98,166 cells, the floorplan, the keep-out wires and the withdrawn macro.
Bench, gate-level runs, equivalence, coverage (99.3% of lines, 98.9% of branches) and mutants (27 of 30, 19 of 20) passed.
