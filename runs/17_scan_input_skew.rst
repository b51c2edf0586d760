Run 17: scan inputs left out of the skew stage's hold figure, stopped after global routing
=========================================================================================

Run 17 is ``make signoff NUM_CORES=8`` in run 15's build (the clone of 764a414 with its flow commits) after checking out commit 012a15b, started at 05:28 UTC on 2026-12-22.
Commit 012a15b changes only the useful-skew stage ahead of global routing (``flow/grt_skew.tcl``, ``hold_in_data`` in ``flow/mode_timing.tcl``), so synthesis, placement and the tree were kept by their content hash and the build went on from that stage.

Cause
-----

Run 15's ECO had ended 16.0 ps short of setup at SS on 75 endpoints: 51 neighbour registers, 21 level registers and 3 of ``entropy.contexts.update_value``, all from the second context regfile's read data.
On run 15's ECO database the neighbour registers started paths with 180 to 351 ps to spare, yet the skew stage had left their leaves without a delay.
Its table (``grt_skew.txt``) showed why: their leaves ended paths 15 to 32 ps short and started paths with 144 to 225 ps, and were refused on 18 to 29 ps of hold at SS.
Read pin by pin on the tree's database of run 15, that hold was on scan inputs every time (``entropy.control.neighbours.columns[289]/SI`` at 18.4 ps from ``columns[228]``), while the data inputs had about 100 ps (a register's own hold loop) or more.
A scan input's path runs from the chain's previous flip-flop with most of a period of setup, so a hold buffer there costs no setup, and the hold repairs at FF add them where needed.

Change
------

The stage's hold figure leaves out the scan inputs (``hold_in_data``); everything else is as before.
An earlier form of the change, which left out the paths between registers of the same leaf, was tried on run 15's tree in a session of its own and delayed the same 122 leaves: the short scan paths came from other leaves. It was dropped.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 15
     - Run 17
   * - Leaves delayed by the skew stage
     - 122 of 224
     - 162 of 224
   * - After the skew stage (placement wires)
     - -60.8 ps, -15.9 ns, hold +2.7 ps
     - -60.8 ps, -11.6 ns, hold -7.8 ps
   * - Global routing, after its setup repair
     - -53.3 ps, -25.3 ns, 1,427 failing endpoints
     - -54.5 ps, -29.5 ns, 1,526 failing endpoints

At global routing the level registers and ``entropy.arith.offset`` led, and the total was worse, so the change alone did not bring the loop nearer.
The build was stopped at 05:50, in the functional hold session, to leave the machine to run 18, which takes this change with the macro clock buffers and starts at the tree.
