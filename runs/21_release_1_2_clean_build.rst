Run 21: release 1.2 from a clean checkout in one make signoff
=============================================================

Run 21 is ``make signoff NUM_CORES=8`` in a fresh clone of commit d450d60 (tag v1.2) with an empty ``build/``, started at 22:51 UTC on 2026-12-22 and ended at 01:25 UTC on 2026-12-23, in one piece and with nothing else running beside it.
It built release 1.1's design from the platform copy to the stream, signed it off with its own checks, then built the return-position ECO on its routed database from the patches in ``eco/`` to the ECO's stream and signed that off with its own checks.
``signoff run signoff/rdec_eco.toml --release --out build/signoff-eco-release`` then ran on the same build.
No step was repeated and no file was changed during the run.
Commits after d450d60 change only documents, records and ``runs/final.png``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-base: 10 passed, 0 failed

   PASS  frozen       5 of 5 items passed, 173 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS rdec-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS scan_chains: 16 chains traced, 9729 flops, lengths 608 609
   touched_nets: PASS, no touched net carries a path within 10 ps of the release's margin
   eco-bench-erratum: release 1.1's RTL, 19 errors, 19 returns wrong in the bit position alone
   eco-bench-erratum: PASS, the gap runs fail on release 1.1's RTL and pass on the patched copy
   eco-signoff: 11 passed, 0 failed

``--release`` on the ECO's configuration, 10 min 45 s:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=80977 ... cell_area_um2=11810 wire_length_um=6.3339e+05 power_mw=132.24
            period_ns=1.111 setup_slack_ns=8.6e-05 hold_slack_ns=0.005884 timed_endpoints=43068
   SIGNOFF PASS rdec-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``frozen`` figures: 32 cells added, 0 removed, 0 resized, 0 moved, 77 nets rerouted; ports, pins, pin order, outline and placement with 0 changes each.

Against runs 19 and 20
----------------------

Every figure in both sign-off reports equals run 20's, and each check's text differs only in the build folder's path, apart from the RTL simulation's time (1.61 s in both against run 20's 1.47 s for the ECO and 1.83 s for the base).
So the before-and-after table of run 20's record stands for this run too, and ``runs/signoff.csv`` came out unchanged.
The files were compared with run 19's build (base) and run 20's (ECO) by checksum:

.. list-table::
   :header-rows: 1

   * - File
     - Same as before
   * - ``1_synth.odb``, ``2_floorplan.odb``, ``3_pdn.odb``, ``4_place.odb``, ``5_cts_tree.odb``, ``5_grt_skew.odb``
     - yes
   * - ``5_cts.odb``
     - no: the detailed placer after the tree's repair mirrored 29,825 cells against 29,824 (DPL-0020), and the wire length read 523,535.9 um against 523,536.2
   * - ``5_grt_slow.odb``, ``5_grt_fast.odb``, ``5_grt.odb``
     - no, with the same figures in their logs
   * - ``5_route.odb``, and the ECO's ``5_eco_input.odb`` to ``5_eco_func.odb``
     - yes
   * - ``5_eco.odb``, ``6_final.odb`` of the base
     - no, byte for byte; the slew session's log is the same, and ``6_final.def``, ``6_final.v`` and ``eco_swaps.txt`` written from them are identical
   * - the ECO's ``5_eco.odb``, ``6_final.odb``
     - no, byte for byte; its ``eco_cells.txt``, ``6_final.def`` and ``6_final.v`` are identical, and so is every log of its sessions apart from paths and times
   * - both ``6_final.gds``
     - no (the stream carries its own date)

The ECO put the same 32 cells at the same places as run 20 (its record lists them), added no hold buffer, and routed 69 nets again with 272, 25, 22 and then 0 violations in the detailed router's passes (8 min 10 s).
``runs/final.png`` was made again from this run's ``build/eco/flow/final.png``, which is byte for byte run 20's.

Stage times
-----------

With 8 threads and nothing beside it (UTC): synthesis to 22:54, placement to 23:12, tree to 23:16, global routing with the hold sessions to 23:39, detailed routing to 00:04, ECO and slew session to 00:17, fill and stream to 00:18, so ``make final`` took 1 h 27 min.
Then the base's views, sign-off run (ended 00:44) and own checks ran beside the ECO's copies, synthesis, edit (00:26), hold, route (00:38) and stream (00:40).
The ECO's views, sign-off run (ended 01:17) and own checks followed, to 01:25: 2 h 34 min in all.

Not run here: CI on this commit (its last run is recorded in the README); ``make views-check-cases`` on the ECO'd views.
