Run 27: release 1.3 in one clean build, the base and its ECO
============================================================

Run 27 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 59de5ec (tag ``v1.3``) with an empty build folder, started at 15:18 UTC on 2026-12-23 and ended at 18:32 UTC (3 h 13 min, with run 28 beside it at the lowest scheduling priority), followed by ``signoff run signoff/rdec_eco.toml --release --out build/signoff-eco-release`` from 18:39 to 18:53 UTC.
Its flow, ECO scripts and configurations are those of commit a64e95e: the commits between change only documents, records, ``runs/final.png`` and ``runs/signoff.csv``.
It is the release build that runs 25 and 26 did not give in one piece: run 25 built the base cleanly but its ECO missed setup, and run 26 built the corrected ECO in run 25's build.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-base: 13 passed, 0 failed
   SIGNOFF PASS rdec-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed, 276 s
   PASS  goals        7 of 7 items passed, 0 s
   touched_nets: PASS, no touched net carries a path within 10 ps of the release's margin
   SCAN: chain 0, 609 flops, 673 bits compared, 0 differ, 609 positions checked, 0 misplaced
   check_slvt: 8684 SLVT of 87596 standard cells, 9.9% (limit 32%, without macros, taps and fill)
   hold_buffers 4456
   hold_buffers_scan_only 627
   eco-bench-erratum: release 1.1's RTL, 19 errors, 19 returns wrong in the bit position alone
   eco-bench-erratum: PASS, the gap runs fail on release 1.1's RTL and pass on the patched copy
   eco-signoff: 12 passed, 0 failed

``--release`` on the ECO's configuration:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=11321 wire_length_um=6.2602e+05 power_mw=132.2 period_ns=1.111 setup_slack_ns=0.000724 hold_slack_ns=0.00061 ...
   SIGNOFF PASS rdec-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both sign-off runs of ``make signoff`` wrote ``runs/signoff.csv`` with ``--record``; the file came out equal to the one committed from run 26, so ``--release`` compared the build with run 26's recorded figures and found them equal.

Against runs 25 and 26
----------------------

Every figure that sign-off and the own checks print is the same as in runs 25 (base) and 26 (ECO):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Runs 25 and 26
   * - Placed cells, cell area, base
     - 87,564; 11,317 um2
     - the same (run 25)
   * - Placed cells, cell area, with the ECO
     - 87,596; 11,321 um2
     - the same (run 26)
   * - Hold buffers, of which feeding only scan inputs
     - 4,456; 627
     - the same
   * - Setup at SS, hold at FF (both modes)
     - +0.724 ps, +0.61 ps, base and ECO
     - the same
   * - ECO stage of the base flow (``eco.log``)
     - -42.5 ps before; 17 leaves and delay buffers slower, 23 path cells to SLVT; +0.7 ps after; the FF sessions undid no swap (hold 1.0 ps in both modes by the flow's timing); no full timing update was needed
     - the same (run 25)
   * - Return-position ECO: cells added, moved; nets rerouted
     - 32, 0; 72
     - the same (run 26)
   * - Return bits' nets on the flow's extraction (``eco_timing_eco.txt``)
     - 81.1 ps or more
     - the same (run 26)
   * - ECO's detailed routing, violations by pass
     - 292, 12, 11, 1, 1, 0; no retry
     - the same (run 26)
   * - Routed wire with the ECO (sign-off)
     - 626,023 um (``runs/signoff.csv``)
     - the same
   * - Power at TT, workload run (estimate)
     - 132.2 mW, leakage 2.354 mW
     - the same

Databases compared byte for byte with run 25's build, which also holds run 26's ECO (``cmp``):

- base: ``1_synth`` to ``4_place``, ``5_cts_tree``, ``5_grt_skew``, ``5_scan``, ``5_route``, the ECO stages' databases and ``6_final.odb`` are identical; ``5_cts``, ``5_grt_fast``, ``5_grt_slow`` and ``5_grt`` differ in their bytes, though every database after them is identical; what differs in them was not looked into;
- ECO: ``5_eco_edit``, ``5_eco_func`` and ``5_eco_shift`` are identical; the routed ``5_eco.odb`` and ``6_final.odb`` differ in their bytes (same size), but the DEF written from each ``5_eco.odb`` is identical line for line, so the layout is the same; ``eco_timing_eco.txt`` holds the same lines, two of equal slack in the other order; ``build/eco/flow/final.png`` is byte for byte run 26's, so ``runs/final.png`` stands.

Not run here: ``make views-check-cases`` on the ECO'd views; CI on 59de5ec (the last CI run is on a64e95e, whose non-document files are the same).
