First clock tree, route and whole sign-off run
==============================================

This run takes run 06's placement (RTL of 1c49101) through ``make cts``, ``grt``, ``route``, ``final`` and ``gds`` with 8 threads, and then through ``signoff run signoff/rdec.toml --record``.
It is the first run to reach a GDS and the first whole sign-off run.

Clock tree
----------

The stock tree builder gave two surprises, and the stage now corrects both (Boulder-RDEC physical design, Clock tree).
It put 17 delay buffers in front of the AXI clock gate, which clocked the AXI registers at 750 ps against 413 ps for the core registers.
With SS and FF loaded in one session, ``axi_clk`` took the other corner's latency up to its gate, and hold repair chased 2,709 misses that neither corner has in a session of its own (-148 ps on ``clk`` to ``axi_clk`` paths at FF).
We stopped both tries and now load one corner a session.
With the AXI chain removed and delay buffers in front of the early gated branches, every register group arrives at 399 to 429 ps mean at SS (``build/flow/cts_arrivals.txt``).

.. code-block:: text

   sinks      behind                                      count      min     mean      max
   gates      clk                                            13    213.1    257.3    319.6
   macros     clk                                            19    418.9    448.2    474.5
   registers  axi_clock_gate.gate                           136    422.6    424.1    426.6
   registers  clk                                          6211    386.9    412.3    453.3
   registers  coef_buffer.macro_gate.gate                    47    415.2    429.3    447.6
   registers  dequant.gate\[2\].stage_gate.gate             373    388.9    398.7    403.9

The macros hang on the nearest leaf of ``clk`` and arrive 36 ps after the registers' mean.
The worst setup path of the run starts at such a pin: a context regfile's ``rclk`` at 451 ps, on a leaf with 57 fF and 103 ps of slew.

Routing
-------

Global routing had no overflow (22.6% of the resources on M2 to M7).
The detailed router fell to about 2,000 violations by its fifth iteration and then moved between 2,000 and 2,400 for the next 22, so we stopped it at iteration 27 and routed again with 12 iterations, which the stage now uses.
Nearly all that is left sits on the port pins, where the router leaves an L-shaped jog on the pin's layer:

.. code-block:: text

   2016 violation type: Rect Only
      6 violation type: Metal Spacing

The route stage also builds the scan enable tree by script, since ``repair_design`` spent over seven minutes on the one 9,727-pin net without a result.
The final stage renames the 259 nets that the tree named like their buffers, because Yosys cannot read a netlist with a net and a cell of one name; the first sign-off try stopped on that.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global routing
     - Sign-off (extracted)
   * - Setup WNS at SS, func
     - -89 ps
     - -91 ps
     - -93.8 ps
   * - Setup TNS at SS, func
     - -95.7 ns
     - -110.5 ns
     - -93.7 ns (1,768 endpoints)
   * - Worst hold
     - -23 ps at SS
     - +5.0 ps at SS, -1.9 ps at FF
     - -11.0 ps at FF (func), -23.8 ps at FF (shift)
   * - Cells (taps, fill and macros aside)
     - 84,904
     -
     -
   * - Clock buffers
     - 1,470
     -
     -

The whole sign-off run took 17 minutes with 12 threads.
Its verdict was SIGNOFF FAIL only because 18 rows of ``signoff/pending`` named checks that now pass (gatesim, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, lvs, corners, parasitics, sdc, constrained, exceptions, record).
We removed those rows, wrote the five open checks with their figures, and ran the whole command again with ``--record``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 41 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  coverage     3 of 3 items passed, 71 s
   PASS  bench        15 of 15 items passed, 76 s
   PASS  crossings    3 of 3 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 113 s
   PASS  macros       15 of 15 items passed, 192 s
   PASS  parasitics   3 of 3 items passed, 196 s
   OPEN  electrical   7 of 13 items passed, 197 s
   OPEN  slack        30 of 36 items passed, 200 s
   PASS  corners      11 of 11 items passed, 200 s
   PASS  lvs          7 of 7 items passed, 324 s
   PASS  power        3 of 3 items passed, 631 s
   PASS  exceptions   3 of 3 items passed, 675 s
   PASS  constrained  19 of 19 items passed, 676 s
   OPEN  clocks       11 of 13 items passed, 676 s
   PASS  sdc          20 of 20 items passed, 677 s
   PASS  gatesim      24 of 24 items passed, 688 s
   PASS  ir           2 of 2 items passed, 820 s
   OPEN  drc          3 of 7 items passed, 850 s
   PASS  mutants      2 of 2 items passed, 914 s
   PASS  rtl          6 of 6 items passed, 940 s
   OPEN  routing      5 of 9 items passed, 1003 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_unit_cycles=384 bench_workload_end_ns=7251 bench_read_latency=3
     bench_dense_cycles=7931 synth_cells=81594 die_area_um2=41208 core_area_um2=40332
     cell_area_um2=11445 wire_length_um=6.2808e+05 power_mw=131.1 period_ns=1.111
     setup_slack_ns=-0.093816 hold_slack_ns=-0.023771 timed_endpoints=43060 exceptions=4
     excepted_endpoints=2 max_delays_ns=1.111
   SIGNOFF OPEN rdec (not signed off): 23 passed; open: routing, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop and the power rest on the typical-only SRAM views and the macro power of the specification, so they are estimates: 131.1 mW at TT on the workload run, and a static drop of 1.41% on VDD and 1.59% on VSS at the bump points.

On the same database ``make views`` wrote every hand-off view, and the own checks of ``make signoff`` passed: scan shift through all 16 chains, SLVT at 7.8%, the floorplan check, the keep-out wire check and the withdrawn-macro check (Checks outside sign-off, On the final design).
``make signoff`` itself was not run in one piece; its steps were run one by one as above.
No timing ECO was run, and hold was not repaired in shift mode.
