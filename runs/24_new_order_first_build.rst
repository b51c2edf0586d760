Run 24: the first clean build of the new chain order, and the trials that mended it
===================================================================================

Run 24 is ``make signoff NUM_CORES=8`` in a fresh clone of commit fbd85d0 with an empty ``build/``, started at 08:19 UTC on 2026-12-23, and the trials run beside it and after it on copies of its databases.
The build stopped in the base's ECO stage, so nothing of it was signed off.
Its stages up to ``5_grt_skew.odb`` are those of the flow as released; from there on it ran the chain order of ``flow/scan_order.py`` (the order of run 23's second trial).

The build
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Source
   * - Chain order
     - 25,959 um of chain wire against placement's 28,691 (scan ports included); 6,647 hops within a leaf against 4,071; 732 hops over 8 ps of hold skew at FF against 2,245; 216 over 35 ps at SS against 1,202; 11 of the 384 setup-tight launches on hops longer than placement's
     - ``build/flow/scan_order_report.txt``
   * - Restitching
     - 7,854 scan inputs and outputs joined anew, 555 buffers left driving nothing removed
     - ``logs/scan_restitch.log``
   * - Global route, before repair
     - setup -51.5 ps, hold -34 ps at SS
     - ``logs/grt.log``
   * - Setup repair at SS
     - -51.5 ps, then -87.7 ps after 695 iterations, 24 gates cloned, then -39.9 ps; -40.2 ps after the hold repair (total -8.32 ns)
     - ``logs/grt.log``, ``grt_summary.txt``
   * - Hold repair, data and scan inputs
     - SS 248 and 84 cells, FF functional 3,081 and 531, FF shift 95 and 4
     - the ``repair_hold_scan_apart`` lines of the three logs
   * - Hold buffers in ``5_grt.odb``
     - 4,446, of which 628 feed scan inputs only and 3,818 logic only; 517 scan inputs reached through cells
     - ``scripts/hold_buffers.py`` on a netlist written by ``scripts/scan_shift/write_netlist.tcl``
   * - Detailed routing
     - setup -41.0 ps at SS on the extracted wires
     - ``logs/eco.log``
   * - ECO, leaves
     - the timer read -1,432.4 ps after the leaves had been tried, and every later choice rested on that figure; the swaps ended at -1,373.9 ps by that reading and at -15.7 ps by a full update
     - ``logs/eco.log``; the full update in a session of its own on ``5_eco_setup.odb``
   * - ECO, slew session
     - four nets buffered; the detailed router stopped with DRT-1231 on ``entropy.control.hidden_raster[2]/SE``, a pin of a scan enable net that the session had not touched, and the build ended there
     - ``logs/eco_slew.log``

The reading of -1,432.4 ps is the arrival at ``axi_phase_pin``'s D pin, 1,432.4 ps, less a required time of zero: a session that ran the ECO's steps up to the end of the leaves on the same database read -1,432.39 ps there and -41.06 ps after ``sta::delays_invalid``, with the path from ``axi_clk_en`` to ``axi_phase_pin`` (four hold buffers and the input buffer) as the worst at -41.1 ps.
No single swap or undo moved the reading by 100 ps in that session, so the step that left the required time at zero was not found.

The trials
----------

Each trial ran ``make grt``'s sessions by hand on copies of the build's databases at 4 threads. At 4 threads the new order's first repair repeated the build's at 8 figure for figure (-51.532, -87.653 and -39.947 ps), and placement's order, run on the same ``5_grt_skew.odb``, started from the same setup (-52.0 ps).

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup repair at SS (start, worst mid-way, end)
     - ``grt_summary.txt`` (setup, total)
   * - placement's order (release 1.2's ``grt.tcl`` on ``5_grt_skew.odb``)
     - -52.0, -37.2 at iteration 701, -16.4 ps (22 clones)
     - -15.1 ps, -1.73 ns
   * - new order, one pass with cloning (the build)
     - -51.5, -87.7 at iteration 695, -39.9 ps (24 clones)
     - -40.2 ps, -8.32 ns
   * - new order, a second pass with cloning
     - second pass from -39.9 to -22.8 ps
     - -23.3 ps, -0.52 ns
   * - new order, one pass without cloning
     - -51.5, -31.5 at iteration 696, -26.2 ps
     - -23.7 ps, -2.99 ns
   * - new order, two passes without cloning
     - -26.2 ps after the first pass, -20.3 ps after the second
     - -21.3 ps, -0.60 ns

Cloning left the worst path of the build behind a cloned ``BUFx4`` fed by an ``OR3x1`` at 68 ps of slew, and the one pass with cloning was the only run whose worst slack fell by 36 ps mid-way.
The last trial was routed in detail (0 violations) and taken through the ECO's swaps with the full-update guard: -42.5 ps before the swaps, +0.7 ps after 17 leaves and 23 path cells, and hold at FF of 1.0 ps in both modes with no swap undone.
Its slew session buffered five nets and routed without a stop.

The retry on a stop without pin access (``flow/route_retry.tcl``) was tried on the build's ``5_eco_hold.odb``: the router stopped on the same pin, the script freed ``scan_en_leaf_143_net`` and ran the router again, which ended its 12 passes with 59 violations (metal spacing and shorts on the buffered nets near their new buffers), where the release needs none.
A second try that freed that net before the first pass was stopped by the machine's memory (three routers ran at once) and has no result.
So the retry keeps the flow from stopping, but on that database it did not give a clean route; the cause of the 59 violations was not found.

Hold on scan inputs at FF was not read in the trials.

These trials gave the flow of commit 34f7e40: two setup passes without cloning at global route, the full-update guard in the ECO, and the retry.
