Run 33: weighted placement and a second setup repair, stopped in the slew session
================================================================================

Run 33 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 8f553ef, with an empty build folder, started at 01:10:41 UTC on 2026-12-25, beside run 34.
Commit 8f553ef weights a quarter of the nets by slack in global placement, at most three times, and repairs setup a second time after legalization.
The flow stopped at 04:13 UTC in the ECO's slew session (``flow/eco_slew.tcl``) on a clock net over its margin, so no sign-off check ran.

.. list-table::
   :header-rows: 1

   * - Stage (database written, UTC)
     - Run 33
     - Run 29 (commit 15e2c64)
   * - Synthesis (01:18)
     - 84,207 cells
     - 78,808
   * - Placement, before setup repair (01:56)
     - -99 ps, -82.1 ns total
     - -93 ps, -93.1 ns total
   * - Placement, after the first repair and legalization
     - 0 ps
     - +21.8 ps (one repair)
   * - Placement, after the second repair and legalization (``place_summary.txt``)
     - +22.4 ps, hold +12.4 ps; 83,908 cells, 11,189.7 um2, 54.67%, SLVT 7.9%
     - +21.8 ps
   * - Tree, after its repair (02:06, ``cts_summary.txt``)
     - +10.6 ps, hold -9.6 ps; 88,916 cells, 1,876 clock buffers
     - +12.4 ps, hold +1.7 ps
   * - Useful-skew session (``grt_skew.txt``)
     - +6.0 ps before, no leaf delayed
     -
   * - Global route (02:47, ``grt_summary.txt``)
     - -47 ps setup and -94 ps hold before repair; +0.5 ps and hold +5.0 ps after
     - +3.3 ps
   * - Detailed route (04:01)
     - 8 markers after the 12th and last iteration (89, 88, 88, 27, 13, 13, 8 over the 6th to 12th); no antenna violation
     - 0 markers
   * - ECO at SS (04:09, ``eco_summary.txt``)
     - -63.0 ps, -0.467 ns total before; 0.0 ps after 11 leaf and 66 path swaps
     - -4.4 ps before, +2.6 ps after
   * - ECO hold (04:12)
     - 147 swaps; -7.0 ps in both modes, 21 setup swaps undone in ``func``
     -

Two faults stopped the layout from signing off:

* The ECO's slew session found ``clknet_5_29_0_clk_regs`` over 90% of the 320 ps limit at ``clkbuf_leaf_542_clk_regs/A`` (343 ps at SS extracted) and stopped, since it does not repair the tree.
  The tree stage had fed 23 late leaves under ``clkbuf_6_59__f_clk_regs`` from one level higher, onto that net, whose ``BUFx12`` stands at (142, 162) um and the leaves at x 205 to 220 um, y 84 to 108 um.
  Read again from the tree's database, the net reached them with 300 ps at SS with the tree's wire estimate; the global route's wires gave 339 ps (``grt_timing.txt``).
  The next highest clock nets read 217 ps (``clknet_5_31_0_clk_regs``) and 192 ps.
* The detailed router stopped at its 12th iteration with 8 markers, M3 shorts and spacing between signal wires and the supply vias at x 215 to 218 um, y 109 to 117 um, which sign-off's routing check does not allow and no later stage mended.

Commit a876a4e mends both: a session after the tree gives each clock net over 250 ps a repeater at the centre of its far loads, the repair session stops on any clock pin still over 250 ps, and the router runs up to 20 iterations before up to three rounds that route the marked nets again.
On run 33's tree database the repeater session repeated ``clknet_5_29_0_clk_regs`` for 25 of its 26 loads at (213.2, 96.7) um, and the repair session then read no clock pin over 250 ps (a trial outside the build).

A trial of the marker rounds on run 33's routed database (``flow/route_markers.tcl`` from commit 99badd0, 4 threads) freed the 7 signal nets of the 8 markers; the router then stopped with DRT-1231, a pin without an access point, on scan-enable pins of nets that the round had not touched, in each of its first three attempts (about ten minutes each), and the retry freed one or two more scan-enable leaf nets each time; the fourth and last attempt was stopped unfinished at 04:58 to free the machine for run 36, so the rounds were not seen to clear a marker.
