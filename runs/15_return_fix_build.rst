Run 15: the return-position fix in a clean build, stopped after the ECO
=======================================================================

Run 15 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 764a414 with an empty ``build/``, started at 23:40:00 UTC on 2026-12-21, beside run 14 on the same machine.
Its RTL is that of run 14 (the sign picks' end from the population count, commit d6f5627) with the return-position fix of commit 6f4b320, which adds one flag register and a select on ``prs_ret_bitpos``.
The clone took commit 3592fba (the ECO's flip-flop swaps) before its ECO ran, and commit dfc011e (the tree's register moves only towards a nearer leaf) at 00:38, from which the build went on at the tree with placement kept by its content hash.
It was stopped at 02:27, after its ECO, since the ECO ended 16.0 ps short of setup at SS and the sign-off run would have slowed run 14's.
No sign-off run was made on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (flow)
     - Hold
     - Notes
   * - Placement, ideal clocks
     - -9.6 ps, -0.26 ns
     - +14.6 ps
     - 81,242 cells, 8.3% SLVT, 53.28% utilization
   * - Tree, after its setup repair
     - -58.3 ps, -28.3 ns
     - +3.3 ps
     - 83,736 cells with 1,540 clock buffers; 3 registers moved from branch nets to leaves
   * - Global routing, after its setup repair
     - -53.3 ps, -25.3 ns
     - +14.3 ps
     - no overflow, 23.00% of the resources
   * - Detailed routing
     - -56.9 ps, -14.9 ns (ECO's extraction)
     -
     -
   * - ECO
     - -16.0 ps, -0.600 ns
     - +6.5 ps (func), +7.9 ps (shift) at FF
     - 2 macro clock buffers, 212 leaves and delay buffers, 762 path cells and 7 hold buffers swapped, 9.0% SLVT

Run 14, the same flow on the RTL without the fix, read +18.4 ps after placement and -15.1 ps at global routing.
The fix does not touch the next-step loop, yet the worst slack at global routing came out 38.2 ps lower than run 14's: the neighbour registers lead in both runs, and run 15 adds the arithmetic decoder's ``offset``, the level registers and ``update_value``.
As in runs 12 and 13 (entropy decoder document, section Timing), ABC's mapping of the whole decoder moves with small changes to its RTL, and this one moved against the loop.
The fix stays in the RTL; a build of it that closes setup is still to be made.
