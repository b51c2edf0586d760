Run 16: release 1.1 built again in one piece
============================================

Run 16 is ``make signoff NUM_CORES=8`` in a fresh clone of the tag v1.1 (commit 6a8ea84) with an empty ``build/``, started at 05:06:41 UTC on 2026-12-22 and left alone to its end at 07:08:11 UTC (2 h 2 min).
Every stage ran once, from the platform copy and synthesis to the stream, the views and the sign-off run, with no change to the clone and no stage kept from another build.
Run 14, the release build, had reached the same commit's flow in three restarts (its record); this run shows that the tagged commit gives the signed-off design by itself.
It ran beside runs 17 and 18 on the same machine.

.. code-block:: text

   gds: passed
   views: passed
   views-check: passed
   signoff-run: passed
   xcheck: passed
   final-scan-shift: passed
   final-check-slvt: passed
   final-check-floorplan: passed
   final-keepout-wires: passed
   final-withdrawn-macro: passed
   signoff: 10 passed, 0 failed

.. code-block:: text

   SIGNOFF PASS rdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/rdec.toml --release`` on the same build then gave:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against run 14
--------------

The databases were compared by checksum with run 14's.

.. list-table::
   :header-rows: 1

   * - File
     - Same as run 14
   * - ``1_synth.odb``, ``4_place.odb``, ``5_cts.odb``
     - yes
   * - ``5_grt.odb``
     - no; the routed database made from it is the same
   * - ``5_route.odb``, ``5_eco.odb``, ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``eco_swaps.txt``
     - yes
   * - ``6_final.gds``
     - no (the stream carries its own date)

Every sign-off figure is run 14's: setup at SS +0.086 ps (``entropy.contexts.bank[1].regfile.macro/rdata_out[25]`` into ``entropy.control.neighbours.rows[10]``), hold +5.9 ps at FF in both modes, power 132.2 mW at TT (an estimate, typical-only SRAM views), drop 1.39% and 1.60% (an estimate).
The ECO ended at +0.1 ps with the same swaps (1 macro clock buffer, 33 leaves and delay buffers, 188 path cells, 4 hold buffers) and the slew session buffered the same nets.

Stage times with 8 threads, while other builds ran beside it: synthesis 4 min, placement 17 min, tree 5 min, global routing with the hold sessions 21 min, detailed routing 24 min, ECO 17 min (14 of them the slew session's routing), views and sign-off 31 min.
