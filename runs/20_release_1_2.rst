Run 20: release 1.2, the return-position ECO on release 1.1's layout
====================================================================

Run 20 is ``make signoff NUM_CORES=8`` in run 19's build after checking out commit c6a9921, started at 21:02 UTC on 2026-12-22.
Run 19 had built the frozen design from a clean checkout of tag v1.1, whose ``rtl/``, ``tb/``, ``flow/``, ``constraints/`` and ``scripts/`` the main line equals, so every base stage was kept by its content hash: no flow stage of the base ran again, and the ECO's copies, synthesis, sessions, fill and stream ran from an empty ``build/eco``.
Three steps were repeated at later commits, each after a fault below that was fixed in its own commit: the base's sign-off run at b771b85, and ``make eco-signoff`` twice, the last time at f595d7e.
Commits after f595d7e change only documents, records, ``runs/signoff.csv`` and ``runs/final.png``.

Faults on the way
-----------------

.. list-table::
   :header-rows: 1

   * - Step
     - The tool's line
     - Cause and fix
   * - base ``signoff-run`` at c6a9921
     - ``fail pending/*: nothing fails under the pending row rdec:slack: remove the row``
     - run 18's row was still in ``signoff/pending``; it left at b771b85, and the base's sign-off run was repeated there
   * - ``eco-gds``
     - ``make[25]: *** [eco/eco.mk:108: .../build/eco/flow/6_final.gds] Error 2``
     - the sub-make that runs the flow's ``gds`` rule on ``build/eco/flow`` read eco.mk too, whose rule for the same file called itself; such sub-makes now set ``ECO_SUBMAKE`` (bcf17d8)
   * - ``eco-gds``
     - ``tee: .../build/eco/flow/orfs/logs/asap7/rdec/base/6_1_merge.log: No such file or directory``
     - no ORFS step had made the log folder in the ECO's folder; the rule makes it (f595d7e)

The ECO
-------

The patched RTL's synthesis names the new register ``entropy.chunk_taken$_SDFFE_PP0P_`` on ``clk``.
The ECO put it on ``clknet_leaf_261_clk_regs``, which reaches ``clk`` through buffers only, at position 101 of scan chain 0 after ``entropy.return_valid``, and placed the 32 cells with every start cell locked:

.. code-block:: text

   entropy.chunk_taken$_SDFFE_PP0P_   SDFHx1_ASAP7_75t_L      4.212  108.540
   return_eco_taken_next              AOI221x1_ASAP7_75t_R    3.834  109.620
   return_eco_take_n                  XOR2x1_ASAP7_75t_R      8.532   58.320
   return_eco_select_low              NAND3x1_ASAP7_75t_R     8.748   62.640
   return_eco_select_high             NAND3x1_ASAP7_75t_R     1.944  134.730
   return_eco_start_0 .. _6           NOR2x1_ASAP7_75t_R      6.3 to 10.4, 59.9 to 68.3
   return_eco_bit_0 .. _6             AO21x1_ASAP7_75t_R      6.6 to 10.5, 58.1 to 66.2
   return_eco_bit_7 .. _19            AND2x2_ASAP7_75t_R      1.2 to 4.3, 126.1 to 139.9

Places are in um from the die's lower left corner; ``build/eco/flow/eco_cells.txt`` has each cell.
Hold on the new endpoints at FF on placement parasitics was 28.7 ps at least (``chunk_taken``'s D in ``func``; 30.1 ps in ``shift``), over the margin of 20 ps, so no hold buffer was added.
The route session routed 69 nets again, with 25, 22 and then 0 violations in the detailed router's passes (7 min 52 s).
On extracted wires at SS the worst setup was +0.086 ps before and after, and every touched net kept 247 ps or more (``touched_nets: PASS``).
The cells and their places are those of run 19's trial.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-base: (own checks) xcheck, final-scan-shift, final-check-slvt, final-check-floorplan,
                 final-keepout-wires, final-withdrawn-macro passed

   PASS  frozen       5 of 5 items passed, 176 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS rdec-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS scan_chains: 16 chains traced, 9729 flops, lengths 608 609
   eco-bench-erratum: release 1.1's RTL, 19 errors, 19 returns wrong in the bit position alone
   eco-signoff: 11 passed, 0 failed

``signoff run signoff/rdec_eco.toml --release`` then ran on the same build, with its own ``--out``:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rdec-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 20's base)
     - Release 1.2 (run 20's ECO)
   * - Setup at SS / TT / FF (ps)
     - +0.086 / +67.0 / +91.3
     - +0.086 / +66.7 / +91.1
   * - Hold at FF, both modes (ps)
     - +5.9
     - +5.9
   * - Cells placed
     - 94,372
     - 94,404
   * - Cells added, removed, resized, moved; nets rerouted
     - the start
     - 32, 0, 0, 0; 77
   * - Cell area (um2)
     - 11,806.9
     - 11,810.3
   * - Wire length (um)
     - 632,847
     - 633,394
   * - Router violations, DRC
     - 0, 0
     - 0, 0
   * - Power at TT (mW), an estimate
     - 132.24
     - 132.24
   * - Drop VDD / VSS, an estimate
     - 9.73 / 11.2 mV (1.39% / 1.60%)
     - 9.73 / 11.2 mV (1.39% / 1.60%)
   * - Clock-pin slew at TT (ps)
     - 33.1
     - 33.1
   * - Lines, branches covered; mutants caught (all, control)
     - 99.3%, 98.9%; 27 of 30, 19 of 20
     - 99.3%, 98.9%; 27 of 30, 19 of 20
   * - Bench runs on RTL and both netlists
     - 12 of 12
     - 12 of 12 (the release 1.2 list)

Sign-off's ``synth_cells`` and ``logic_cells`` count the configuration's synthesized netlist, so for release 1.2 they are the patched RTL's synthesis (80,977 and 72,722, against 80,864 and 72,461), which serves the equivalence proof; the layout holds release 1.1's cells and the 32 new ones.
Not run here: a clean checkout of the release 1.2 commit through ``make signoff`` in one piece; the base's stages came from run 19's clean build of the same files.
Run 21 then did that, with the same figures (its record).
