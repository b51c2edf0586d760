Run 37: trials on run 36's databases, for the ECO's hold and routing and the tree
================================================================================

Run 37 builds nothing from a clean checkout. It is four trials on copies of run 36's build folder (commit a876a4e, 14 threads), each at 14 threads, made on 2026-12-25 between 08:30 and 11:20 UTC, beside one another and beside the clean builds of the commits they led to.
They found three faults of the main line that no earlier run had reached, each mended in the commit named below, and a fourth, the port registers' clock spread, that the last commit improves without a run that shows it mended.

Synthesis of the RTL with ``rdec_coef_walk`` in a file of its own (6aee250, ``make synth`` alone) gave a ``1_synth.odb`` byte for byte equal to run 36's, so run 36's databases stand for that RTL up to the tree.

Trial A: hold buffers in the ECO, and sign-off of the result
-----------------------------------------------------------

A worktree of bb38b87 with the ECO files of 0c1b481 (endpoints under 5 ps listed, chains sized for 8 ps, only the changed nets routed again), run with ``make signoff NUM_CORES=14`` in a copy of run 36's build, which redid the ECO and everything after it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ECO at SS and hold at FF
     - as in run 36: +0.2 ps at SS; -6.0 ps at FF in both modes, 14 misses left by the flavour steps
   * - Hold at FF, before the buffers (``flow/eco_hold.tcl`` at FF with the ECO's wires, read by hand)
     - the 13 endpoints under zero are all in the residual return (``out_info``, ``out_last_block``, ``skid_data[33]``, ``pin_data[19]``); the worst, ``residual_return.out_last_block`` at -6.05 ps, is launched at 228.8 ps and captured at 299.3 ps, behind two hold buffers in RVT; their setup at SS is 837 ps or more
   * - Hold buffers (``eco_hold_buffers.txt``)
     - 36 pins listed in each mode, 41 buffers
   * - Routing of the changed nets (``logs/eco_slew.log``)
     - the router stopped on pins without access points (DRT-1231) in its first two attempts, on 5 nets it had not been given (scan enable and scan input pins 18 to 66 um from the nearest listed endpoint, where the new buffers stand); the third attempt ended its 12 iterations with 79 markers (40 shorts, 21 end-of-line keep-outs, 12 spacing), 32 of them on ``net8339``, the 102-load net beside its new slew buffer. Run 36's own slew session had ended with 53 markers there, and no stage read them
   * - Last setup stage
     - one swap, -1.3 ps to +4.2 ps at SS; hold +5.1 ps at FF in both modes
   * - Sign-off run
     - SIGNOFF FAIL: ``lock`` (the worktree's design description predates the one that names ``rtl/rdec_coef_walk.sv``) and ``clocks``: ``port_skew`` in ``func`` at SS, TT and FF, 87.4, 74.3 and 65.9 ps against 55.6 ps, with 141, 127 and 128 of 1,624 port registers over, the worst ``residual_return.pin_data[37]`` behind the repeater of ``clknet_5_29_0_clk_regs``, whose path took 95.7 ps at SS. Every other check passed, ``drc`` and ``routing`` among them (router violations 0 as sign-off reads the database, 0 deck violations): setup +4.221 ps at SS, hold +5.069 ps at FF, 93,401 placed cells, 12,164.6 um2 of cells, 679,602 um of wire, 132.8 mW and 1.60% drop (estimates: typical-only SRAM views)
   * - Own steps
     - 10 of 13 passed. ``signoff-run`` failed as above; ``xcheck`` failed, since Icarus would not elaborate ``bypass_entry[e]`` with ``e`` a genvar declared in the loop header (mended at fa75e16: XCHECK PASS, 0 unknown samples); ``final-hold-buffers`` failed with 6,631 hold buffers against 5,000 and 1,495 feeding only scan inputs against 1,000

Trial B: every net routed again after the buffers
-------------------------------------------------

The ECO of 2620d25 (endpoints under 8 ps listed, chains sized for 12 ps, every net routed again on its guide), run stage by stage on a copy of run 36's routed database, without ``make``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Hold buffers
     - 71 pins listed, 70 buffered; ``axi_phase_pin``'s D (6.72 ps of hold, 4.10 ps of setup) kept as it was. Before 2620d25 that pin stopped the session
   * - Routing (09:51 to 10:39 UTC, beside other runs)
     - wires of 94,939 nets destroyed; violations 35,869, 6,629, 4,490, 246, 1 and 0 over the first six iterations (run 36's routing stage: 35,723, 6,583, 4,260, 282, 33, 5, 5, 0); no stop without pin access, no marker round
   * - Last setup stage
     - no swap, +4.4 ps at SS; hold +5.7 ps at FF in both modes

Trials C and D: the tree stage on run 36's placement
----------------------------------------------------

``flow/cts.tcl``, ``flow/cts_repeaters.tcl`` and ``flow/cts_repair.tcl`` on run 36's ``4_place.odb``. The port registers' spread is read with the tree's wire estimate at SS in ``func``, on the registers that timing paths join to the data ports (1,608 on ``clk``), by a script outside the repository; on run 36's own ``5_cts.odb`` the same reading gave 344 registers more than 55.6 ps from their mean, the worst 124.2 ps, where sign-off on the routed layout of trial A read 141 and 87.4 ps.

.. list-table::
   :header-rows: 1

   * - Tree
     - After its repair (``cts_summary.txt``)
     - Port registers on ``clk``, tree estimate
   * - Run 36 (a876a4e)
     - +10.6 ps setup, -9.6 ps hold; 88,784 cells; one net repeated
     - 344 over 55.6 ps; worst 124.2 ps
   * - C: a late leaf moves up only to a driver within 50 um (19cf77f)
     - +3.0 ps setup, -9.6 ps hold; 88,816 cells; 8 of 120 late leaves moved; no net repeated
     - 285 over; worst 158.7 ps (``residual_return.pin_data[26]``, behind ``clkbuf_leaf_542_clk_regs``, 207 ps, whose driver ``clkbuf_6_58__f_clk_regs`` stood 128 um from its 14 leaves)
   * - D: C and branch buffers moved to their children (ab223f1)
     - +11.4 ps setup, +1.3 ps hold; 87,935 cells, 2,010 clock buffers; 97 branch buffers moved, 175 of 181 late leaves moved; no net repeated
     - 89 over; worst 123.2 ps (``coef_buffer.xfm_coef_data[201]``, behind ``clkbuf_5_22_0_clk_regs``, 122.7 ps, driven by ``clkbuf_3_5_0_clk_regs`` with 10 loads)

Trial D's spread is still over the limit with the tree's estimate; how far the routed layout's will be is for the clean build of ab223f1 (run 38) to show.
