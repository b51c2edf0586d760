Run 38: the reworked tree and the ECO's hold buffers, from a clean checkout
=========================================================================

Run 38 is ``make signoff NUM_CORES=14`` in a fresh clone of commit ab223f1, with an empty build folder, started at 11:21:17 UTC on 2026-12-25, beside a CI run of the same commit at the lowest scheduling priority (11:21 to 12:04).
Three earlier clean builds of this session, of 0c1b481, 83d3669 and 2620d25, were stopped in placement or the tree when run 37's trials showed faults in them; none is recorded apart.

Its synthesis and placement equal run 36's byte for byte (``1_synth.odb``, ``4_place.odb``), and its tree equals run 37's trial D.

.. list-table::
   :header-rows: 1

   * - Stage (database written, UTC)
     - Run 38
     - Run 36
   * - Placement (12:05, ``place_summary.txt``)
     - +22.4 ps, hold +12.4 ps; 83,908 cells, 11,189.7 um2, 54.67%
     - the same
   * - Tree, after its repair (12:12, ``cts_summary.txt``)
     - +11.4 ps, hold +1.3 ps; 87,935 cells, 2,010 clock buffers; 97 branch buffers moved to their children, 175 of 181 late leaves moved up a level; no net repeated
     - +10.6 ps, hold -9.6 ps; 88,784 cells; one net repeated
   * - Global route (12:49, ``grt_summary.txt``)
     - -43 ps setup, -57 ps hold before repair; +3.7 ps and hold +5.0 ps after
     - -0.8 ps, hold +5.0 ps
   * - Detailed route (13:12)
     - 0 violations; no marker round
     - 0 after the 7th iteration
   * - ECO at SS on the extracted wires (``eco_summary.txt``)
     - -137.6 ps, -19.1 ns total before; -10.4 ps, -39 ps total after 1 macro clock, 36 leaf, 723 path and 171 hold-buffer swaps
     - -16.1 ps before, +0.2 ps after
   * - ECO hold at FF
     - 123 swaps undone in ``func``; -8.4 ps in both modes, 17 misses that no flavour step could take
     - -6.0 ps in both modes
   * - Slew and hold buffers, routing on the guides (13:39, ``eco_slew.txt``, ``eco_hold_buffers.txt``)
     - 21 pins over 288 ps on 2 nets, each buffered; 118 endpoints under 8 ps, 113 buffered and 5 kept for their setup; 94,660 nets routed again: 32,599, 5,060, 3,423, 85, 12, 12, 1 and 0 violations; no stop without pin access, no marker round
     - 3 nets buffered; only the changed nets routed again, 53 markers left
   * - Last setup stage (13:40)
     - -29.7 ps before, -22.6 ps after 24 swaps at SS; hold +3.3 ps at FF in both modes
     - a crash

Every endpoint that the last setup stage read under 1 ps is a transform port register, ``coef_buffer.xfm_coef_data``, on a path from the input ``xfm_coef_ready``.
On the ECO's extracted wires the worst of them (``xfm_coef_data[40]``, -137.6 ps) took the port's 560 ps budget from the clock's mean arrival (445.4 ps at its reference register), then a hold buffer in RVT driving 20 fF (107.5 ps), a 74-load ``BUFx10`` and a ``NAND2x1`` in RVT driving 11.8 fF with 214 ps of slew (217.6 ps), while the register's clock arrived at 426.6 ps, behind ``clkbuf_3_5_0_clk_regs`` (10 loads) and ``clkbuf_5_21_0_clk_regs`` (27 loads) (read by hand on copies of the ECO's input database and extracted wires, outside the build).
Global routing had read +3.7 ps, so the estimate missed these paths by about 140 ps; why was not looked into.

Sign-off
--------

The flow ended at 13:42 with ``6_final.odb``; ``signoff-base`` ran from 13:42 to 14:34 UTC, so the run took 3 h 13 min.

.. code-block:: text

   SIGNOFF FAIL rdec (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS fail -0.022577 ns (at least 0), xfm_coef_ready to coef_buffer.xfm_coef_data[127]$_DFFE_PP_/D; 49 of 23432 endpoints miss, by 0.3313 ns in all
   hold/func/SS fail -0.009368 ns (at least 0), coef_buffer.bypass_walk.block_log2w[2]$_DFFE_PP_/QN to coef_buffer.bypass_slot[0].word[259]$_DFF_P_/SI; 2 of 23430 endpoints miss, by 0.01563 ns in all
   hold/shift/SS fail (the same two endpoints)
   port_skew/func/SS/clk fail 0.086448 ns (at most 0.05555), coef_buffer.xfm_coef_data[239]$_DFFE_PP_/CLK at 0.5051, mean 0.4187; 28 of 1624 port registers over
   port_skew/func/TT/clk fail 0.073612 ns, 28 of 1624 over; port_skew/func/FF/clk fail 0.066077 ns, 20 of 1624 over
   signoff-base: 11 passed, 2 failed (signoff-run, final-hold-buffers)

.. list-table::
   :header-rows: 1

   * - Figure (``build/signoff/report.json``, own steps' output)
     - Run 38
     - Run 37, trial A (run 36's layout with 41 hold buffers)
   * - Setup at SS, TT, FF (``func``)
     - -22.6, +63.2, +90.7 ps
     - +4.2, +63.3, +90.7 ps
   * - Hold at FF; worst hold at any corner
     - +3.3 ps in both modes; -9.4 ps at SS in both modes, on a scan hop
     - +5.1 ps
   * - Port registers of ``clk`` from their mean at SS
     - 86.4 ps, 28 of 1,624 over 55.6 ps
     - 87.4 ps, 141 over
   * - Clock-pin slew at TT; clock skew; mean latency
     - 50.6 ps; 122.7 ps; 430.3 ps
     - 44.9 ps; 130.7 ps; 412.0 ps
   * - Placed cells, cell area, utilization
     - 93,262; 12,172.8 um2; 57.11%
     - 93,401; 12,164.6 um2; 57.09%
   * - Wire, router and deck violations
     - 665,938 um; 0; 0
     - 679,602 um; 0 as sign-off reads it (79 in the router's report); 0
   * - Power and leakage at TT; static drop (estimates: typical-only SRAM views)
     - 133.6 mW, 2.354 mW; 1.68%
     - 132.8 mW, 2.342 mW; 1.60%
   * - Hold buffers (``make final-hold-buffers``)
     - 6,376 (bound 5,000), 1,379 feeding only scan inputs (bound 1,000)
     - 6,631, 1,495
   * - SLVT share; scan chains
     - 9.3% (8,689 of 93,262); 16 chains of 688, 11,008 flip-flops, traced and shifted
     - 8.5%; passed
   * - Other checks
     - bench 15 of 15, gatesim 24 of 24, equiv, rtl, lvs, drc, routing, ir, power, electrical, corners, sdc, goals passed; coverage 99.5% of lines and 98.9% of branches; mutants 93.3%, 95.0% in control; ``xcheck`` passed
     - the same but ``lock`` and ``xcheck``

The tree's rework took the port registers over the limit from 141 to 28, but not the worst one: ``coef_buffer.xfm_coef_data[239]`` is 86.4 ps late, behind the same ``clkbuf_3_5_0_clk_regs`` with 10 loads that run 37's trial D read at 122.7 ps on its way down.
The same port's registers now miss setup on the paths from ``xfm_coef_ready``, which global routing's estimate had passed.
The two hold misses at SS are on one scan hop that the flow's hold sessions, which run at FF only, do not time at SS.
The flow's figures of ``runs/signoff.csv`` were written by this run's ``--record`` in its clone, and are not copied, since the run is not signed off.
