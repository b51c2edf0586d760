Run 32: the split walks from a clean checkout, stopped after the tree
=====================================================================

Run 32 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 019a03b, with an empty build folder, started at 23:47:50 UTC on 2026-12-24.
Synthesis and the floorplan gave run 31's figures (84,207 cells, 11,045.5 um2 at the floorplan).
The run was stopped at 00:32 UTC in the useful-skew session, because placement and the tree left setup far below what the later stages had ever recovered.

Setup
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 32
     - Run 29 (commit 15e2c64)
   * - Placement, before setup repair
     - -146 ps, -168.3 ns total
     - -93 ps, -93.1 ns total
   * - Placement, after setup repair
     - -6 ps, -0.29 ns total
     - +20 ps
   * - Placement, after detailed placement
     - -83.9 ps, 127 failing endpoints, all in the entropy decoder
     - +21.8 ps
   * - Tree, after its repair
     - -77.1 ps, -56.7 ns total, hold -6.4 ps
     - +12.4 ps, hold +1.7 ps

Run 29 lost 9 ps from the tree to global routing and closed with the ECO stages from there, so a start at -77 ps was not going to close.

Cause
-----

The failing paths are the entropy decoder's bin loop around the context regfile ``bank[1]``.
After the tree its paths in and out were both short (-7.4 ps in, -92.8 ps out, against +31.1 and -27.4 ps in run 29), so the macro's clock could only be moved by one step (``cts_macros.txt``).
The worst path after the tree leaves the regfile at (60, 79) um, runs down to logic at (18, 6) um, and climbs to ``entropy.control.levels.level[89]`` at (46, 153) um:

.. code-block:: text

   entropy.contexts.bank[1].regfile.macro/rdata_out[26]     60.4   78.8    692.3
   _092946_/A1                                              16.6    8.4    810.0
   _093708_/Y                                               17.9    7.8   1013.3
   place6894/A                                              13.2   66.2   1120.3
   _129323_/A                                               11.9  116.9   1239.9
   rebuffer14637/A                                          49.2  149.3   1374.1
   entropy.control.levels.level[89]$_SDFFE_PP0P_/D          46.1  152.6   1510.7
   slack -77.1 ps

The placer drew the level registers 10 um further north (mean y 144.8 um against 134.6) and the remainder registers from (57, 94) to (16, 136) um, while the bypass queue and the second walk, 1,249 more flip-flops near the coefficient buffer, moved the residual return's registers 19 um west and spread them (standard deviation 67 um in x against 46).
The bin loop had closed in run 29 only through the useful skew, with 0.086 ps to spare at sign-off, so a placement that stretches it by this much cannot be recovered by the later stages.

Placement trials
----------------

Four trials ran ``flow/place.tcl`` on run 32's ``3_pdn.odb`` with 5 threads each, in build folders of their own.
Global placement gave run 32's figures (-146 ps, -168.3 ns total before repair) with 5 threads as with 8.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the placement stage
     - Setup at SS, ideal clocks
   * - 1
     - ``-timing_driven_net_weight_max 5``
     - -83.87 ps after detailed placement: no gain
   * - 2
     - ``-timing_driven_nets_percentage 25 -timing_driven_net_weight_max 3``
     - -99 ps, -82.1 ns total before repair; +3 ps after repair; +2.12 ps after detailed placement
   * - 3
     - trial 1, and after detailed placement a second ``repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization 70`` and a second detailed placement
     - -86 ps after the first legalization; +20.56 ps after the second
   * - 4
     - trial 2's weighting with trial 3's second repair
     - not read: the machine stopped first

The tree stage was started on trials 2 and 3 and its figures were lost with the machine.
The flow takes trial 4's form: the weighting of trial 2, which shortens the bin loop before any repair, and the second repair of trial 3, which gives back what legalization takes.
