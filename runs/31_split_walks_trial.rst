Run 31: synthesis and floorplan of the split walks
==================================================

Run 31 is ``make final NUM_CORES=7`` in a worktree of commit fa7dca1 with the split walks of the coefficient buffer copied into ``rtl/`` as a file of their own (``rdec_coef_walk.sv``, in ``rdec_coef_buffer.sv`` from commit e059636 on), with an empty build folder.
Synthesis started at 23:31:58 UTC on 2026-12-24.
The run was stopped during placement, once run 32, ``make signoff`` from a clean checkout of commit 019a03b, had reached the same stage with the same synthesis and floorplan figures.
Its figures set the area goals of the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31
     - Run 29 (commit 15e2c64)
   * - Cells after synthesis
     - 84,207
     - 78,808
   * - Flip-flops
     - 11,012
     - 9,763
   * - SLVT share after synthesis
     - 13.6%
     - 15.0%
   * - Cell area at the floorplan, without taps
     - 11,045.5 um2
     - 10,208.7 um2
   * - Utilization at the floorplan
     - 54.31%
     - 52.24%

The split walks add 1,249 flip-flops: the bypass queue holds four words of 280 bits, and the second walk, its launch and macro registers and the per-half lists make up the rest.
Their cells add 5,399 after synthesis and 836.8 um2 at the floorplan.
Grown as run 29 grew from there to its final database (85,404 placed cells against 78,791 read by sign-off after synthesis, 11,093 um2 against 10,208.7), they would give about 91,300 placed cells and 12,000 um2.
The sign-off goals of 94,350 cells and 12,350 um2 are release 1.3's goals (88,500 and 11,450) raised by the same additions, grown in the same way.

Nothing after the start of placement was read from this run.
