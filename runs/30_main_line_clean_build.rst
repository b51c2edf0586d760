Run 30: the main line from a clean checkout
===========================================

Run 30 is the main line built in a fresh clone with an empty build folder, at 8 threads.
``make signoff NUM_CORES=8`` started at 18:42 UTC on 2026-12-24 at commit 9e04d3e, beside run 29's first sign-off run and at a lower scheduling priority.
Its global routing was stopped once at 19:24 by a kill meant for the whole run, and the same ``make`` started that stage again from the useful-skew session.
Once the ECO stage had written ``5_eco.odb`` the run was stopped (20:49, in the views step, after fill and the stream), the clone was checked out at 15e2c64, whose RTL, constraints and flow up to the ECO equal 9e04d3e's, and ``make signoff NUM_CORES=8`` ran again from 20:49 to 21:49 UTC.
That run kept every stage up to the ECO by its content hash and made the last setup stage, fill, the stream, the views, the sign-off run and the own checks.

.. code-block:: text

   eco_last: axi_phase_pin$_DFF_P_/D at 8.6 ps
   eco_last: 1 cells swapped, worst setup -2.5 ps before and 2.6 ps after
   eco_last_hold: func, worst hold 0.8 ps at FF
   eco_last_hold: shift, worst hold 0.8 ps at FF
   figures: ... synth_cells=78791 cell_area_um2=11093 wire_length_um=6.2002e+05 power_mw=131.86 period_ns=1.111 setup_slack_ns=0.002612 hold_slack_ns=0.000785 ...
   SIGNOFF PASS rdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_slvt: 7436 SLVT of 85404 standard cells, 8.7% (limit 32%, without macros, taps and fill)
   hold_buffers 4256
   hold_buffers_scan_only 640
   signoff-base: 13 passed, 0 failed

Against run 29:

* ``4_place.odb`` is byte for byte run 29's; ``5_route.odb``, ``5_eco.odb`` and ``6_final.odb`` differ in their bytes, while ``6_final.def`` is identical, and the ECO stage printed the same figures (-4.4 ps before, +2.6 ps after).
* ``runs/signoff.csv``, written again with ``--record``, came out equal to the one committed from run 29, and every figure above is run 29's.
* ``--release`` was not run on this build; it passed on run 29's.
