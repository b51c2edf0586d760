Run 26: release 1.3's ECO built again and signed off, in run 25's build
=======================================================================

Run 26 is ``make signoff NUM_CORES=8`` in run 25's build after ``git pull`` of commit a64e95e, started at 13:15 UTC on 2026-12-23 and ended at 14:14 UTC, followed by ``signoff run signoff/rdec_eco.toml --release --out build/signoff-eco-release``.
Commit a64e95e changes only ``eco/return_position.tcl`` (and documents): the two select gates are ``NAND3x2`` in SLVT, and the low bits' ``NOR2x1`` and ``AO21x1`` are SLVT, where run 25 had ``NAND3x1``, ``NOR2x1`` and ``AO21x1`` in RVT.
No base stage was built again: their content hashes were unchanged, so the base's databases are run 25's. The base's views were kept by their hashes, and its sign-off run and own checks ran again with the same figures.
CI (``.ci/run`` with an empty HOME) ran in a clean clone of a64e95e beside it: 7 passed, 0 failed in 1,582 s.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-base: 13 passed, 0 failed
   SIGNOFF PASS rdec-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed        cells_added 32, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 72
   PASS  goals        7 of 7 items passed        cells_moved 0 (at most 0), cells_added 32 (at most 32), nets_rerouted 72 (at most 80)
   touched_nets: PASS, no touched net carries a path within 10 ps of the release's margin
   SCAN: chain 0, 609 flops, 673 bits compared, 0 differ, 609 positions checked, 0 misplaced
   check_slvt: 8684 SLVT of 87596 standard cells, 9.9% (limit 32%, without macros, taps and fill)
   hold_buffers 4456, hold_buffers_scan_only 627: PASS
   eco-bench-erratum: release 1.1's RTL, 19 errors, 19 returns wrong in the bit position alone
   eco-bench-erratum: PASS, the gap runs fail on release 1.1's RTL and pass on the patched copy
   eco-signoff: 12 passed, 0 failed

``--release`` on the ECO's configuration, from 14:28 to 14:40 UTC, after the ``make signoff`` run:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rdec-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults


Figures of the ECO'd design
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 26)
     - Release 1.2 (run 21)
   * - Placed cells, cell area
     - 87,596; 11,321 um2
     - 94,404; 11,810 um2
   * - Setup at SS, TT, FF
     - +0.724, +69.0, +92.9 ps
     - +0.086, +66.7, +91.1 ps
   * - Hold at FF, both modes
     - +0.61 ps
     - +5.9 ps
   * - Routed wire
     - 626,023 um
     - 633,394 um
   * - Power at TT, workload run (estimate); leakage
     - 132.2 mW; 2.35 mW
     - 132.2 mW; not recorded
   * - Static drop at TT (estimate)
     - 1.39% on VDD, 1.60% on VSS
     - 1.39%, 1.60%
   * - Scan chains
     - 16, chain 0 with 609 stages, 9,729 flip-flops
     - 16, chain 0 with 609 stages, 9,729 flip-flops

The ECO
-------

The ECO put ``entropy.chunk_taken`` at position 101 of chain 0, after ``entropy.return_valid`` and ahead of ``entropy.phase[2]``, as in run 25, added no hold buffer, and routed its nets again with 292, 12, 11, 1, 1 and then 0 violations in the detailed router's passes; the retry after a pin without an access point was not needed.
Its own timing on the flow's extraction read +0.724 ps at SS, the base's worst path, and the return bits' nets 81.1 ps or more (``eco_timing_eco.txt``), where run 25's slower cells had left +0.54 ps by the flow and -6.2 ps by sign-off.
Hold on the new endpoints at FF on placement parasitics was 36.9 ps or more on the return bits (``eco_hold_func.txt``), against 41.9 ps with run 25's cells.
The new cells' places (``build/eco/flow/eco_cells.txt``, x and y in um):

.. code-block:: text

   entropy.chunk_taken$_SDFFE_PP0P_         SDFHx1_ASAP7_75t_L          4.212  108.540
   return_eco_take_n                        XOR2x1_ASAP7_75t_R          8.532   58.320
   return_eco_taken_next                    AOI221x1_ASAP7_75t_R        3.834  109.620
   return_eco_select_low                    NAND3x2_ASAP7_75t_SL        8.856   62.370
   return_eco_select_high                   NAND3x2_ASAP7_75t_SL        1.944  134.730
   return_eco_start_0                       NOR2x1_ASAP7_75t_SL         6.318   68.310
   return_eco_bit_0                         AO21x1_ASAP7_75t_SL         6.642   66.150
   return_eco_start_1                       NOR2x1_ASAP7_75t_SL         7.614   59.940
   return_eco_bit_1                         AO21x1_ASAP7_75t_SL         7.614   58.050
   return_eco_start_2                       NOR2x1_ASAP7_75t_SL         8.100   64.260
   return_eco_bit_2                         AO21x1_ASAP7_75t_SL         7.884   62.100
   return_eco_start_3                       NOR2x1_ASAP7_75t_SL         9.504   62.910
   return_eco_bit_3                         AO21x1_ASAP7_75t_SL         9.288   61.020
   return_eco_start_4                       NOR2x1_ASAP7_75t_SL         9.882   63.720
   return_eco_bit_4                         AO21x1_ASAP7_75t_SL         9.882   61.560
   return_eco_start_5                       NOR2x1_ASAP7_75t_SL        10.422   62.370
   return_eco_bit_5                         AO21x1_ASAP7_75t_SL        10.044   60.480
   return_eco_start_6                       NOR2x1_ASAP7_75t_SL        10.368   63.990
   return_eco_bit_6                         AO21x1_ASAP7_75t_SL        10.476   62.100
   return_eco_bit_7                         AND2x2_ASAP7_75t_R          1.188  126.090
   return_eco_bit_8                         AND2x2_ASAP7_75t_R          1.188  129.330
   return_eco_bit_9                         AND2x2_ASAP7_75t_R          1.782  130.950
   return_eco_bit_10                        AND2x2_ASAP7_75t_R          1.188  136.080
   return_eco_bit_11                        AND2x2_ASAP7_75t_R          3.672  136.350
   return_eco_bit_12                        AND2x2_ASAP7_75t_R          1.188  133.380
   return_eco_bit_13                        AND2x2_ASAP7_75t_R          1.782  137.430
   return_eco_bit_14                        AND2x2_ASAP7_75t_R          2.106  137.700
   return_eco_bit_15                        AND2x2_ASAP7_75t_R          2.754  138.780
   return_eco_bit_16                        AND2x2_ASAP7_75t_R          3.024  139.050
   return_eco_bit_17                        AND2x2_ASAP7_75t_R          4.320  139.860
   return_eco_bit_18                        AND2x2_ASAP7_75t_R          2.430  139.320
   return_eco_bit_19                        AND2x2_ASAP7_75t_R          2.538  139.050

The picture ``runs/final.png`` is this run's ``build/eco/flow/final.png``, scaled down by ``flow/shrink_picture.py``.
``runs/signoff.csv`` holds this run's recorded figures for both configurations; the base's equal run 25's.

Not run here: a clean ``make signoff`` of a64e95e from an empty build folder; ``make views-check-cases`` on the ECO'd views.
