Run 39: a final netlist for the joint-block reset pass
=====================================================

Run 39 is ``make final NUM_CORES=14`` in the main checkout at commit dc76df0, started at 10:48:28 UTC on 2026-12-26 with an empty build folder (synthesis had been made there at 10:14 by ``make synth NUM_CORES=4``), and ended at 12:49:13 (2 h 0 min 38 s).
Its RTL, flow, constraints and sign-off configuration are those of ab223f1, run 38's commit; the commits between change the bench, its vectors, ``signoff/pending`` and documents.
It was made so that the sign-off's gate-level check could run the bench's new ``joint_small`` reset pass on a final netlist.
No sign-off run was made beyond ``gatesim``, and no GDS, view or own step.

Each stage's summary gives run 38's figures (``place_summary.txt``, ``cts_summary.txt``, ``grt_summary.txt``, ``eco_summary.txt`` and the last setup stage's log were read):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 39, as run 38
   * - Placement
     - +22.4 ps, hold +12.4 ps; 83,908 cells, 11,189.7 um2, 54.67%
   * - Tree
     - +11.4 ps, hold +1.3 ps; 87,935 cells, 2,010 clock buffers
   * - Global route
     - +3.7 ps, hold +5.0 ps
   * - ECO at SS
     - -137.6 ps and -19.1 ns total before; -10.4 ps after 1 macro clock, 36 leaf, 723 path and 171 hold-buffer swaps; 123 swaps undone in ``func`` at FF, hold -8.4 ps in both modes; 113 pins buffered and 5 kept
   * - Last setup stage
     - -29.7 ps before and -22.6 ps after 24 swaps at SS; hold +3.3 ps at FF in ``func``

The databases were not compared with run 38's byte for byte, since run 38's build was not kept on this machine.

``signoff run signoff/rdec.toml -j 12 --only gatesim --out build/signoff-gatesim`` then gave PASS, 24 of 24 items in 181 s: the twelve runs of ``design.json`` on the synthesized and on the final netlist, the two ``core_reset`` runs with the ``joint_small`` pass among them.
The verdict line reads SIGNOFF PARTIAL, since every other check was left out.
