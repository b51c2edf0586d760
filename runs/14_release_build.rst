Run 14: release build of 1.1
============================

Run 14 is ``make signoff NUM_CORES=8`` in a fresh clone of commit d6f5627 with an empty ``build/``, started at 23:31:10 UTC on 2026-12-21.
Its RTL is that of d6f5627: the next-step change of 47b01fe and the end of the signs step from the sign mask's population count (reason run 13).
Three flow changes reached the clone while it ran, each before the stage it changes, with every earlier stage kept by its content hash:

* at 00:02, commit 9bdacad (the ECO swaps flip-flops on failing paths, found from the timing pin; reason run 13), long before the ECO ran;
* at 00:38, commit 5f5fa06 (the tree moves a register off a branch net only onto a leaf nearer to it than the branch's buffer), from which the build went on at the tree; the first form of the step had moved a register onto a leaf 68.2 um away;
* at 02:51, commit b156531 (a last ECO session buffers the nets whose routed wires come near the slew limit), from which the build went on at the ECO.

Those three are the same changes as commits 3592fba, dfc011e and 97e3c4f on the main line, which also carries the return-position fix of 6f4b320; run 15 is the build of that RTL.
Before the last restart, the build's first sign-off run was stopped at 02:27 by a stop meant for run 15, which had been started from the same shell. It had by then failed ``electrical`` (below) and found nothing failing under the pending row of setup.
The build ended at 03:39:18 UTC on 2026-12-22, 4 h 8 min from the start with the stops and restarts.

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

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  electrical   13 of 13 items passed
   SIGNOFF PASS rdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The setup item reads ``8.6e-05 ns (at least 0), entropy.contexts.bank[1].regfile.macro/rdata_out[25] to entropy.control.neighbours.rows[10]$_SDFFE_PP0P_/D``: setup at SS is met with 0.086 ps to spare, which the flow's ECO had read as +0.1 ps.
Hold is +5.9 ps at FF in both modes (``dequant.lane[13].dequant_lane.coefficient[0]`` into a coefficient buffer macro's write data).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (flow)
     - Hold
     - Notes
   * - Floorplan
     -
     -
     - 222.16 x 185.49 um die, 52.76% utilization
   * - Placement, ideal clocks
     - +18.4 ps, no failing endpoint
     - +13.6 ps
     - 80,441 cells, 8.4% SLVT, 53.04% utilization
   * - Tree, after its setup repair
     - -36.4 ps, -10.9 ns
     - +0.8 ps
     - 83,075 cells with 1,567 clock buffers; 3 registers moved from branch nets to leaves, 1 left where its nearest leaf was farther
   * - Global routing, after its setup repair
     - -15.1 ps, -1.73 ns
     - +15.1 ps
     - no overflow, 22.89% of the resources
   * - Detailed routing
     - -45.8 ps, -2.22 ns (ECO's extraction)
     -
     - 0 violations after 4 optimization iterations
   * - ECO swaps and hold sessions
     - +0.1 ps, no failing endpoint
     - +5.9 ps at FF in both modes
     - 1 macro clock buffer, 33 leaves and delay buffers, 188 path cells and 4 hold buffers swapped, none undone, 9.0% SLVT
   * - ECO slew session
     -
     -
     - 84 pins over 288 ps on 3 nets, each buffered at the centre of its loads; 0 routing violations
   * - Sign-off
     - +0.086 ps (func, SS)
     - +5.9 ps (FF, both modes)
     - SIGNOFF PASS

Setup
-----

The aim of +20 ps of setup at global routing on the next-step loop's families was not reached: global routing read -15.1 ps, on the neighbour registers and ``shift_zero``, and detailed routing took the worst to -45.8 ps on the extracted wires.
The ECO then closed it. Its swaps took the worst from -45.8 ps to -37.5 ps with the slower leaves, and then to -4.2 and +0.1 ps in two rounds of path swaps, 185 of the 188 path cells in the first.
Without the flip-flop swaps of 9bdacad the ECO could not have reached them: on run 13's routed database the same stage ended at -7.9 ps without them and at -0.4 ps with them.
The margin at sign-off is 0.086 ps. Setup is met at every corner in both modes, but any change to the layout would need the whole ECO again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (RTL of 47b01fe)
     - Run 14 (RTL of d6f5627)
   * - Placement, flow
     - -10.4 ps / -0.047 ns
     - +18.4 ps / 0
   * - Global routing, flow
     - -31.2 ps / -5.64 ns
     - -15.1 ps / -1.73 ns
   * - Detailed routing, ECO's extraction
     - -30.5 ps / -0.97 ns
     - -45.8 ps / -2.22 ns
   * - Setup WNS / TNS at SS, sign-off
     - -7.9 ps / -0.026 ns, 7 endpoints
     - +0.086 ps / 0
   * - Hold at FF, func / shift
     - +4.8 / +4.8 ps
     - +5.9 / +5.9 ps
   * - Clock-pin slew at TT, worst
     - 84.1 ps, over the limit of 60
     - 33.1 ps (``coef_buffer.expected_position[12]``)

The slew at FF
--------------

The first sign-off run of this build, stopped at 02:27, had failed one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 179 s
         fail slew/func/FF: 24 pins over; worst _090971_/A 0.3362 ns (at most 0.32), _091006_/A1 0.3361 ns (at most 0.32)
         fail slew/shift/FF: 24 pins over; worst _090971_/A 0.3362 ns (at most 0.32), _091006_/A1 0.3361 ns (at most 0.32)

All 24 pins were loads of one net, ``net11682``: placement's repair had buffered ``entropy.arith.pointer[1]`` to the 92 selects of the bit ring through one ``BUFx10``, about 30 um from its loads.
The routed net had 16.4 fF and its segments 8.6 kOhm in all, and its far pins saw 336 ps at FF and 319 ps at SS, while the buffer's own output had 18 ps. Swapping the buffer to SLVT gained only 2.4 ps.
The paths through it had 88 ps of setup and 193 ps of hold, so a buffer on it costs nothing that is tight.
Commit b156531 adds the ECO's last session (physical design notes, ECO): it buffered that net and two more within 90% of the limit (108 and 54 loads), and sign-off then found no pin over at any corner.

Other results
-------------

From the sign-off run's figures and the own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - Cells after synthesis
     - 81,029
     - 80,864
   * - Placed cells at the end, logic cells
     - 96,285, 72,713
     - 94,372, 72,461
   * - Cell area, final
     - 11,913 um2
     - 11,807 um2
   * - Die
     - 222.16 x 185.49 um
     - 222.16 x 185.49 um
   * - Mean clock arrival at SS, ``clk``
     - 385.4 ps
     - 367.5 ps
   * - Port registers from the mean at SS
     - 32.8 ps
     - 48.2 ps (limit 55.6)
   * - Static drop VDD / VSS (estimate)
     - 1.39% / 1.60%
     - 1.39% / 1.60%
   * - Power at TT, workload (estimate)
     - 131.5 mW
     - 132.2 mW
   * - Wire length
     - 631,679 um
     - 632,847 um
   * - Detailed-route violations
     - 0
     - 0

Every other sign-off check passed, among them bench, gate-level runs, equivalence, coverage (99.3% of lines, 98.9% of branches) and mutants (90%, and 95% in control).
The views and ``make views-check`` passed at every corner, and so did the own checks: the scan shift through 16 chains of 608 flip-flops (9,728 in all), the four-state check, the SLVT share (9.0% of 94,372 standard cells), the floorplan, the keep-out wires and the withdrawn macro.
``runs/final.png`` is this run's layout and ``runs/signoff.csv`` its recorded figures.

Release
-------

``signoff run signoff/rdec.toml --release`` ran on commit f81290f, the records of this build, in the same build folder from 03:43 to 03:59 UTC:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is tagged ``v1.1`` on the commit that adds this section and the integration and rebank notes at run 14's figures.
