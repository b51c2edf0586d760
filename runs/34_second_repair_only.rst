Run 34: the second setup repair alone, stopped after the tree
============================================================

Run 34 is ``make signoff NUM_CORES=7`` in a fresh clone of commit 4b35b24, with an empty build folder, started at 01:10:41 UTC on 2026-12-25 beside run 33.
Commit 4b35b24 is commit 8f553ef (run 33) with the placer's default net weighting: placement repairs setup a second time after legalization, but weights a tenth of the nets by slack, as in run 32.
It was stopped at 02:09 UTC after the useful-skew session, once its tree figures were read.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 34 (default weighting)
     - Run 33 (a quarter of the nets weighted)
   * - Placement, before setup repair
     - -146 ps, -168.3 ns total
     - -99 ps, -82.1 ns total
   * - Placement, after the first legalization
     - -86 ps, -2.4 ns total
     - 0 ps
   * - Placement, after the second repair and legalization
     - +20.6 ps, hold +12.0 ps
     - +22.4 ps, hold +12.4 ps
   * - Tree, after its repair (``cts_summary.txt``)
     - -71.8 ps, -63.2 ns total, hold -4.2 ps
     - +10.6 ps, hold -9.6 ps
   * - Context regfile ``bank[1]``, setup in / out after the tree (``cts_macros.txt``)
     - +6.9 / -67.1 ps
     - +17.0 / -45.9 ps

Run 34 reproduced placement trial 3 of run 32 to the picosecond.
The second repair alone mends the figure after placement with ideal clocks, but leaves the bin loop stretched as the default weighting draws it, and the tree then takes back 92 ps.
With the weighting of run 33 the loop is drawn short before any repair, and the tree takes back 12 ps, as in run 29 (+21.8 to +12.4 ps).
Commit 4b35b24 is not on the main line.
