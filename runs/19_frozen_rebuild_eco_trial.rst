Run 19: release 1.1 built again, and the first trials of the return-position ECO
================================================================================

Run 19 is ``make final NUM_CORES=8`` in a fresh clone of tag v1.1 (commit 6a8ea84) with an empty ``build/``, started at 18:17 UTC on 2026-12-22, followed by ``make signoff NUM_CORES=8 SIGNOFF_RUN_JOBS=6`` in the same build with the sign-off configuration split into ``signoff/rdec.toml`` and ``signoff/rdec.common.toml`` (commit e0bed2e's files, copied into the clone).
``rtl/``, ``tb/``, ``flow/``, ``constraints/`` and ``scripts/`` of the main line equal the tag's from commit baea18c on, so this is also the main line's frozen design.
The ECO sessions were tried on its routed database in a folder of their own, beside it.

Release 1.1 again
-----------------

Every stage ran once, from the platform copy to fill, and the sign-off run repeated run 14's figures:

.. code-block:: text

   SIGNOFF PASS rdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=80864 ... cell_area_um2=11807 ... power_mw=132.24 period_ns=1.111
            setup_slack_ns=8.6e-05 hold_slack_ns=0.005884 timed_endpoints=43064
   signoff: 10 passed, 0 failed

So the main line, back at release 1.1's design, is signed off again, and the ``rdec:slack`` row of run 18 left ``signoff/pending``.
``make final`` took 1 h 31 min (18:17 to 19:48 UTC) and the sign-off steps 41 minutes (19:51 to 20:32), with the ECO trials beside them.

ECO trials
----------

.. list-table::
   :header-rows: 1

   * - Trial
     - What happened
     - Cause
     - Fix
   * - 1, on ``5_cts.odb`` up to placement
     - ``eco: entropy.bitstream.dropping$_SDFFE_PP1P_ does not shift from entropy.return_valid$_SDFFE_PN0P_``
     - The chain list was read with Tcl's list parser, which drops the backslashes of ``phase\[2\]``, and the stage after ``return_valid`` was taken one place too far.
     - Lines are split by a regular expression, and the next stage is the one at the inserted position.
   * - 2, same
     - ``Signal 11`` in ``sta::ArrivalVisitor::enqueueRefPinInputDelays`` when the SDC was read after the edit in the same session
     - The timer does not follow cells made by odb in the session into an SDC read afterwards.
     - The edit session writes its database, and each hold session reads it afresh.
   * - 3, on ``5_eco.odb``
     - ``eco: the design has unrouted nets``, with 0 router violations
     - The incremental global route takes up only nets that change inside its window, so the 32 nets made in the edit session got no guides.
     - Each new net is made again inside the window under its own name, with the same pins (trial 5).
   * - 4
     - the same
     - Reconnecting a pin inside the window does not mark the net for the global router.
     - as in trial 3
   * - 5
     - 32 cells added, 69 nets routed again, 0 violations; setup at SS +0.086 ps before and after
     - none
     - none

Trial 5's own reports, in the ECO's timing sessions on extracted wires:

.. code-block:: text

   worst_setup_ps          0.086      0.086
   entropy.prs_ret_bitpos\[0\]$_SDFFE_PN0P_/D   486.6 ->  250.6 ps
   entropy.prs_ret_bitpos\[19\]$_SDFFE_PN0P_/D  277.3 ->  247.5 ps
   entropy.chunk_taken$_SDFFE_PP0P_/D           absent -> 359.2 ps
   touched_nets: PASS, no touched net carries a path within 10 ps of the release's margin

The first timing session extracted inside the session and read +45.2 ps on both databases; written to SPEF and read back, as the flow's own ECO does, the figure became sign-off's +0.086 ps.
Hold at FF on placement parasitics was 28.7 ps or more on every new endpoint in both modes, so no hold buffer was added.
After fill, ``signoff run signoff/rdec_eco.toml --only frozen,equiv,structure,size,rtl`` passed: 32 cells added, none removed, resized or moved, 77 nets rerouted, and ``equiv`` and ``rtl`` proved the ECO'd netlist against the patched RTL's synthesis and the patched RTL.
Coverage and mutants on the ECO's configuration passed too.
Not run in this trial: the ECO's stream, views and the rest of its sign-off run, which run 20 covers.
