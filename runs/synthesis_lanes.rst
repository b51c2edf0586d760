First synthesis and the lane count
==================================

The first full synthesis of the RTL at commit 009bdc4 (ORFS synthesis at the WC corner, LVT, RVT and SLVT allowed, ``SYNTH_ARGS = -noabc``, ``DFFHQx4`` barred) was run twice on one snapshot of the RTL, once for each end of the accepted ``LANES`` range.
Both runs are the flow's ``synth`` stage with ``LANES`` set on the command line, counted by ``flow/cell_count.py``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flip-flops
     - SLVT share
     - Rate at the reconstruction port
   * - 16
     - 81,564
     - 9,160
     - 10.0%
     - 384 cycles per 64x64 unit (``workload`` bench run)
   * - 8
     - 73,664
     - 8,709
     - 10.7%
     - 384 cycles per 64x64 unit (derived below)

The count points towards 8 lanes, but halving the lanes removes only 7,900 cells, about a tenth of the block, and leaves it 47% above the plan's estimate of 50,000.
The rest of the surplus is elsewhere: the entropy decoder alone is about 30,000 cells, and synthesis leaves about 6,600 ``BUFx2`` cells.
Only dequantization is laned, and it sees the coded subblocks alone, two cycles each at 8 lanes.
A 64x64 unit codes at most 192 subblocks, so the 8-lane build keeps the workload's 64x64 units at 384 cycles, as at 16 lanes.
We keep ``LANES`` = 16.
Both counts are under the specification's ceiling of 100,000 cells.

Not checked here: the placed area of the 8-lane variant, which was not placed, and its rate, which was not measured in this run.
