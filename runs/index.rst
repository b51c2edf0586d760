Runs of the top-level flow
==========================

Each row is one run of the whole block with 8 threads, ``make place`` up to run 06, ``make gds`` for run 07, stage by stage for run 08, ``make signoff`` from a clean checkout for run 09, ``make signoff`` in run 09's build from global routing on for run 10, from the ECO on for run 11, ``make signoff`` from a clean checkout for runs 12 to 16, and ``make signoff`` in run 15's build from the useful-skew stage on for run 17 and from the tree on for run 18. Run 19 is ``make final`` from a clean checkout of tag v1.1 followed by ``make signoff`` in its build, and run 20 is ``make signoff`` in run 19's build at the commit of release 1.2, with the base's stages kept by their content hash. Run 21 is ``make signoff`` in one piece from a clean checkout of release 1.2's commit, the base and its ECO. Run 22 reads run 21's databases and builds nothing; run 23 holds two trials of the chain order to global routing; run 24 is ``make signoff`` from a clean checkout that stopped in the ECO stage, with trials on its databases at 4 threads; run 25 is ``make signoff`` in one piece from a clean checkout of release 1.3's flow, run 26 ``make signoff`` in run 25's build at the commit that changed only the ECO, and run 27 ``make signoff`` in one piece from a clean checkout of the commit tagged ``v1.3``. Run 28 is ``make final`` from a clean checkout of tag ``v1.2``, built again for its leakage alone. Run 29 is ``make final`` of the main line's mended RTL in a copy of the working tree, followed by ``make signoff`` in its build at two later commits, the second with a last setup stage. Run 30 is ``make signoff`` from a clean checkout, at 9e04d3e up to the ECO stage and at 15e2c64 from the last setup stage on. Run 31 is ``make final`` of the split walks in a worktree, stopped in placement, and runs 32 to 36 are ``make signoff`` from clean checkouts of the split walks that stopped before sign-off, with placement trials on run 32's databases; run 36 ran 14 threads. Run 37 is four trials on copies of run 36's build at 14 threads: the ECO with hold buffers followed by ``make signoff`` in a worktree (its figures below), the ECO with every net routed again, and the tree stage twice. Run 38 is ``make signoff`` from a clean checkout of ab223f1 at 14 threads. Run 39 is ``make final`` at dc76df0 (run 38's RTL and flow) at 14 threads, followed by the sign-off's ``gatesim`` check alone.
The flow changes of runs 17 and 18 (the scan-input skew rule and the ``BUFx16f`` macro clock buffers) are not in the flow: the main line went back to release 1.1's flow at commit baea18c.
Up to run 06, slack is at SS with ideal clocks after placement, overflow comes from ``make congestion``, and the drop is the worst static drop at TT with the timer's default activity, in mV and as a share of 0.70 V.
From run 07 on, the slack, the hold and the drop are the sign-off run's, with extracted wires and the workload's activity, and the DRC column is the detailed router's count.
Run 00 is the last run before these records, with the figures kept in the physical design notes.
``runs/place.png`` is the placement picture of run 05 and ``runs/final.png`` the routed layout of run 38, both scaled down by ``flow/shrink_picture.py``.
``runs/signoff.csv`` holds the figures of run 29's recorded sign-off run under ``rdec``, and those of release 1.3's ECO under ``rdec-eco`` from run 27.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
     - Drop VDD / VSS
   * - 00
     - not recorded
     - placement, no setup repair
     - -1,268
     - -2,338
     - not reported
     - not run
     - not routed
     - not reported
     - 52.84% at the floorplan
     - 33.6 / 48.4 mV (4.8% / 6.9%)
   * - 01, Placement with setup repair, and the supply mesh
     - 4661166
     - placement with setup repair
     - -1,043
     - -2,041
     - +12.9
     - 0
     - not routed
     - 11,388
     - 55.65%
     - 31.9 / 28.9 mV (4.6% / 4.1%)
   * - 02, Placement after the first RTL cuts
     - 8a4262b
     - placement with setup repair
     - -417
     - -188
     - +11.8
     - 0
     - not routed
     - 10,626
     - 54.22%
     - 23.7 / 20.3 mV (3.4% / 2.9%)
   * - 03, Placement after the entropy decoder's second cut
     - 1bc7500
     - placement with setup repair
     - -304
     - -275
     - +12.9
     - not run
     - not routed
     - 10,627
     - 54.07%
     - 25.7 / 25.8 mV (3.7% / 3.7%)
   * - :doc:`04 <04_clean_checkout>`
     - 77acfda
     - placement with setup repair, in a clean checkout through .ci/run
     - -141
     - -85
     - +9.9
     - not run
     - not routed
     - 10,651
     - 53.65%
     - 50.0 / 39.2 mV (7.1% / 5.6%), run 01's grid
   * - :doc:`05 <05_entropy_four_slot>`
     - 08dd9bc (RTL of c41152b)
     - placement with setup repair
     - -41
     - -2.6
     - +13.1
     - not run
     - not routed
     - 10,701
     - 53.62%
     - 25.7 / 22.0 mV (3.7% / 3.1%)
   * - :doc:`06 <06_placement_frozen_rtl>`
     - a3d010d (RTL of 1c49101)
     - placement with setup repair
     - -23
     - -14.7
     - +12.9
     - not run
     - not routed
     - 10,669
     - 53.38%
     - 19.9 / 18.7 mV (2.84% / 2.96%)
   * - :doc:`07 <07_first_route>`
     - 4525e42 (RTL of 1c49101, placement of run 06)
     - routed, filled and streamed; whole sign-off run
     - -93.8
     - -93.7
     - -11.0 (FF)
     - 0
     - 2,022
     - 11,445
     - 53.38% placed
     - 9.85 / 11.1 mV (1.41% / 1.59%)
   * - :doc:`08 <08_closure_trial>`
     - a01f5ce to 90bb6b9, stage by stage (RTL of 1c49101)
     - routed, ECO, filled and streamed; sign-off run in two parts
     - -22.9
     - -0.61
     - -13.1 (FF, shift)
     - 0
     - 0
     - 11,346
     - 53.39% placed
     - 9.73 / 11.2 mV (1.39% / 1.60%)
   * - :doc:`09 <09_release_build>`
     - 278ae18 (RTL of 1c49101), clean checkout
     - ``make signoff``: routed, ECO, filled, streamed, views, whole sign-off run, own checks
     - -84.3
     - -7.96
     - -1.5 (FF, shift)
     - 0
     - 0
     - 12,098
     - 53.39% placed
     - 9.73 / 11.2 mV (1.39% / 1.60%)
   * - :doc:`10 <10_skew_and_guards>`
     - 9897a59 (RTL of 1c49101), run 09's build up to the tree
     - ``make signoff``: leaf delays, routed, guarded ECO, filled, streamed, views, whole sign-off run, own checks
     - -25.6
     - -1.45
     - -1.35 (FF, both modes)
     - 0
     - 0
     - 11,968
     - 53.39% placed
     - 9.75 / 11.2 mV (1.39% / 1.61%)
   * - :doc:`11 <11_eco_macro_and_hold>`
     - 8646055 (RTL of 1c49101), run 10's build up to detailed routing
     - ``make signoff``: ECO with the second macro clock step and hold mending, filled, streamed, views, whole sign-off run, own checks
     - -14.3
     - -0.25
     - +2.2 (FF, both modes)
     - 0
     - 0
     - 11,968
     - 53.39% placed
     - 9.75 / 11.2 mV (1.39% / 1.61%)
   * - :doc:`12 <12_next_step_first_build>`
     - 47b01fe, clean checkout
     - ``make signoff``, stopped in global routing because the outline came out under the specification's
     - -30.7 (flow, global routing)
     - -2.52
     - +14.8 (flow, SS)
     - 0
     - not routed
     - 10,646 placed
     - 53.48% placed
     - 22.1 / 28.8 mV (3.16% / 4.57%), placement, default activity
   * - :doc:`13 <13_next_step_clean_build>`
     - a2b1b24 (RTL of 47b01fe), clean checkout; ECO and later from 3593d6f
     - ``make signoff``: routed, ECO, filled, streamed, views, whole sign-off run, own checks
     - -7.9
     - -0.03
     - +4.8 (FF, both modes)
     - 0
     - 0
     - 11,913
     - 53.34% placed
     - 9.72 / 11.2 mV (1.39% / 1.60%)
   * - :doc:`14 <14_release_build>`
     - d6f5627, clean checkout; tree from 5f5fa06, ECO and later from b156531
     - ``make signoff``: routed, ECO with the slew session, filled, streamed, views, whole sign-off run (SIGNOFF PASS), own checks
     - +0.086
     - 0
     - +5.9 (FF, both modes)
     - 0
     - 0
     - 11,807
     - 53.04% placed
     - 9.73 / 11.2 mV (1.39% / 1.60%)
   * - :doc:`15 <15_return_fix_build>`
     - 764a414 (RTL of 6f4b320), clean checkout; ECO from 3592fba, tree from dfc011e
     - ``make signoff``, stopped after the ECO: setup missed, no sign-off run
     - -16.0 (flow, ECO)
     - -0.60
     - +6.5 (flow, FF)
     - 0
     - 0
     - 10,628 placed
     - 53.28% placed
     - not analysed
   * - :doc:`16 <16_release_rebuild>`
     - 6a8ea84 (tag v1.1), clean checkout, no restart
     - ``make signoff`` in one piece and ``--release`` (SIGNOFF PASS): the same databases as run 14
     - +0.086
     - 0
     - +5.9 (FF, both modes)
     - 0
     - 0
     - 11,807
     - 53.04% placed
     - 9.73 / 11.2 mV (1.39% / 1.60%)
   * - :doc:`17 <17_scan_input_skew>`
     - 012a15b (RTL of 6f4b320), run 15's build from the skew stage on
     - global routing, stopped in the hold sessions
     - -54.5 (flow, global routing)
     - -29.5
     - +14.3 (flow, SS)
     - 0
     - not routed
     - not reported
     - 53.28% placed
     - not analysed
   * - :doc:`18 <18_macro_clock_buffers>`
     - 279dc4c (RTL of 6f4b320), run 15's build from the tree on
     - ``make signoff``: routed, ECO, filled, streamed, views, whole sign-off run (SIGNOFF OPEN: slack), own checks
     - -3.1
     - -0.014
     - +7.9 (FF, both modes)
     - 0
     - 0
     - 11,949
     - 53.28% placed
     - 9.73 / 11.2 mV (1.39% / 1.60%)
   * - :doc:`19 <19_frozen_rebuild_eco_trial>`
     - 6a8ea84 (tag v1.1), clean checkout; ECO trials of c6a9921 beside it
     - ``make final``, then ``make signoff`` (SIGNOFF PASS); the ECO tried up to its frozen, equivalence, coverage and mutants checks
     - +0.086
     - 0
     - +5.9 (FF, both modes)
     - 0
     - 0
     - 11,807
     - 53.04% placed
     - 9.73 / 11.2 mV (1.39% / 1.60%)
   * - :doc:`20 <20_release_1_2>`
     - c6a9921 to f595d7e (release 1.1's RTL with ``eco/rtl.patch``), run 19's build
     - ``make signoff``: the base's sign-off and the return-position ECO to its stream, views and sign-off run (SIGNOFF PASS for both configurations), ``--release`` on the ECO's
     - +0.086
     - 0
     - +5.9 (FF, both modes)
     - 0
     - 0
     - 11,810
     - 53.04% placed
     - 9.73 / 11.2 mV (1.39% / 1.60%)
   * - :doc:`21 <21_release_1_2_clean_build>`
     - d450d60 (tag v1.2: release 1.1's RTL with ``eco/rtl.patch``), clean checkout
     - ``make signoff`` in one piece: the base to its stream, views, sign-off run and own checks, then the ECO to its stream, views, sign-off run and own checks (SIGNOFF PASS for both configurations), ``--release`` on the ECO's
     - +0.086
     - 0
     - +5.9 (FF, both modes)
     - 0
     - 0
     - 11,810
     - 53.04% placed
     - 9.73 / 11.2 mV (1.39% / 1.60%)
   * - :doc:`22 <22_scan_diagnosis>`
     - 659ae9d, run 21's databases read, nothing built
     - the hold buffers of release 1.2's base by what they feed and by the session that made them, and every scan hop's skew, leaves, gates and hold at FF in both modes
     - (run 21's)
     - (run 21's)
     - (run 21's)
     - (run 21's)
     - (run 21's)
     - 11,807 (base)
     - (run 21's)
     - (run 21's)
   * - :doc:`23 <23_scan_order_trials>`
     - 659ae9d with the uncommitted order, in a copy of run 21's build
     - two trials of the chain order to global routing (not routed; the machine was replaced and the builds are lost)
     - -22.1 and -40.2 at global routing
     - (not kept)
     - (not kept)
     - 0
     - not routed
     - not reported
     - (run 21's)
     - not run
   * - :doc:`24 <24_new_order_first_build>`
     - fbd85d0, clean checkout, and trials on its databases
     - ``make signoff``, stopped in the ECO's slew session (DRT-1231); trials of the setup repair at global routing, one of them routed and taken through the ECO
     - -40.2 at global routing, -41.0 routed; trial +0.7 after the ECO
     - -8.32 at global routing
     - +5.1 at global routing (SS)
     - 0
     - 0 (base's detailed route)
     - not reported
     - not reported
     - not run
   * - :doc:`25 <25_release_1_3_clean_build>`
     - 34f7e40 (release 1.1's RTL, release 1.3's flow), clean checkout
     - ``make signoff`` in one piece: the base signed off (SIGNOFF PASS, 13 own steps), the ECO missed setup by 6.2 ps
     - +0.724
     - 0
     - +0.61 (FF, both modes)
     - 0
     - 0
     - 11,317
     - 54.99% placed
     - 9.73 / 11.2 mV (1.39% / 1.60%)
   * - :doc:`26 <26_release_1_3_eco>`
     - a64e95e, in run 25's build
     - ``make signoff`` with the base kept by content hash, the ECO built again, both signed off (SIGNOFF PASS), ``--release`` on the ECO's
     - +0.724
     - 0
     - +0.61 (FF, both modes)
     - 0
     - 0
     - 11,321
     - 54.99% placed (base)
     - 9.73 / 11.2 mV (1.39% / 1.60%)
   * - :doc:`27 <27_release_1_3_clean_build>`
     - 59de5ec (tag ``v1.3``; a64e95e's flow), clean checkout
     - ``make signoff`` in one piece: the base and its ECO signed off (SIGNOFF PASS, 13 and 12 own steps), ``--release`` on the ECO's
     - +0.724
     - 0
     - +0.61 (FF, both modes)
     - 0
     - 0
     - 11,321 (base 11,317)
     - 54.99% placed (base)
     - 9.73 / 11.2 mV (1.39% / 1.60%)
   * - :doc:`28 <28_release_1_2_leakage>`
     - 659ae9d (tag ``v1.2``), clean checkout
     - ``make final`` of the base only, for its leakage; sign-off's ``power``, ``size`` and ``placement`` alone
     - not run
     - not run
     - not run
     - not run
     - not run
     - 11,807
     - 56.20% placed
     - not run
   * - :doc:`29 <29_mended_block>`
     - 01a56b6 (the mends; flow of 9e04d3e, then 15e2c64)
     - ``make final`` in a copy of the working tree; ``make signoff`` in its build at 9e04d3e (one setup miss, -2.5 ps), then at 15e2c64 with the last setup stage: SIGNOFF PASS, 13 own steps
     - +2.61
     - 0
     - +0.785 (FF, both modes)
     - 0 (22.69% of capacity used)
     - 0
     - 11,093
     - 52.24% at the floorplan
     - 9.72 / 11.2 mV (1.39% / 1.60%)
   * - :doc:`30 <30_main_line_clean_build>`
     - 01a56b6 (flow of 9e04d3e, then 15e2c64), clean checkout
     - ``make signoff`` in a fresh clone, moved from 9e04d3e to 15e2c64 after the ECO stage: SIGNOFF PASS, 13 own steps, run 29's DEF and figures
     - +2.61
     - 0
     - +0.785 (FF, both modes)
     - 0
     - 0
     - 11,093
     - 52.24% at the floorplan
     - 9.72 / 11.2 mV (1.39% / 1.60%)
   * - :doc:`31 <31_split_walks_trial>`
     - fa7dca1 with the split walks' RTL, worktree
     - ``make final``, stopped in placement; synthesis and floorplan figures only
     - not read
     - not read
     - not read
     - not read
     - not read
     - 11,045.5 at the floorplan
     - 54.31% at the floorplan
     - not read
   * - :doc:`32 <32_split_walks_clean_build>`
     - 019a03b, clean checkout
     - ``make signoff``, stopped after the tree (-77.1 ps at SS with estimated wires); four placement trials on its power-grid database
     - not read
     - not read
     - not read
     - not read
     - not read
     - 11,045.5 at the floorplan
     - 54.31% at the floorplan
     - not read
   * - :doc:`33 <33_weighted_placement_build>`
     - 8f553ef, clean checkout
     - ``make signoff``, stopped in the ECO's slew session on a clock net at 343 ps; +0.5 ps at global route, 0.0 ps after the ECO at SS with extracted wires
     - not read
     - not read
     - not read
     - not read
     - 8 (router)
     - 11,189.7 after placement
     - 54.67% after placement
     - not read
   * - :doc:`34 <34_second_repair_only>`
     - 4b35b24, clean checkout
     - ``make signoff``, stopped after the tree (-71.8 ps at SS with estimated wires)
     - not read
     - not read
     - not read
     - not read
     - not read
     - 11,221.8 after placement
     - 54.75% after placement
     - not read
   * - :doc:`35 <35_marker_rounds_build>`
     - 99badd0, clean checkout
     - ``make signoff``, stopped in placement
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - :doc:`36 <36_repeated_tree_build>`
     - a876a4e, clean checkout
     - ``make signoff`` with 14 threads, stopped in the last setup stage (a crash); +0.2 ps after the ECO at SS, hold -6.0 ps at FF
     - not read
     - not read
     - not read
     - not read
     - 0 (router)
     - 11,189.7 after placement
     - 54.67% after placement
     - not read
   * - :doc:`37 <37_hold_and_tree_trials>`
     - RTL of a876a4e; ECO of 0c1b481 in a worktree of bb38b87
     - ``make signoff`` from the ECO on, in a copy of run 36's build; SIGNOFF FAIL on ``lock`` and ``port_skew``, 10 of 13 own steps
     - +4.2
     - 0
     - +5.1
     - not read
     - 79 (router), 0 (sign-off)
     - 12,164.6
     - 57.09%
     - 1.60% at worst (estimate)
   * - :doc:`38 <38_reworked_tree_clean_build>`
     - ab223f1, clean checkout
     - ``make signoff`` with 14 threads, SIGNOFF FAIL on ``slack`` (setup at SS, hold at SS on one scan hop) and ``port_skew``; 11 of 13 own steps
     - -22.6
     - -0.33
     - -9.4 (SS); +3.3 (FF)
     - not read
     - 0
     - 12,172.8
     - 57.11%
     - 1.68% at worst (estimate)
   * - :doc:`39 <39_final_netlist_gatesim>`
     - dc76df0 (RTL and flow of ab223f1) in the main checkout
     - ``make final`` with 14 threads, then ``signoff run --only gatesim``: 24 of 24 items; no other check
     - -22.6 (last setup stage's log)
     - not read
     - +3.3 (FF, ``func``, last setup stage's log)
     - not read
     - not read
     - 11,189.7 after placement
     - 54.67% after placement
     - not run
