Run 12: the next-step change in a clean build, below the outline
=================================================================

Run 12 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 47b01fe with an empty ``build/``, started at 18:18:28 UTC on 2026-12-21.
It is the first build of the next-step change (entropy decoder document, section Timing) and was stopped at 20:07 during the FF session of global routing, because its outline was wrong.

The floorplan still derived the core from the scan netlist at 53% utilization, and the change left fewer cells:

.. code-block:: text

   floorplan: cells 10397 um2, macros 10661 um2, die 221.83 x 185.22 um
   floorplan: utilization 52.86%

The die came to 41,088 um2, under the specification's outline of 41,200 to 41,215 um2, so the sign-off ``goals`` check would have failed, and the bump map of the drop analysis would have moved with it.
Commit a2b1b24 sets the core to the freeze's 4,074 sites by 679 rows, and run 13 is the build with it.

The run still read the change's effect on the whole block before routing.
Run 12's placement is compared below with that of a clean build of commit 2704827 (the RTL before the change) made the same afternoon and stopped after its clock tree, both with 8 threads.
The slack is the flow's, at SS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit 2704827
     - Run 12 (47b01fe)
   * - Placement, ideal clocks
     - -40.4 ps, -3.73 ns, 356 endpoints
     - -4.2 ps, -0.006 ns, 2 endpoints
   * - Tree, after its setup repair
     - -60.8 ps, 1,697 endpoints
     - -23.4 ps, 154 endpoints
   * - Global routing, after its setup repair
     - not reached
     - -30.7 ps, -2.52 ns, 316 endpoints

At global routing the failing endpoints started at the arithmetic decoder's ``offset`` (220, worst -26.4 ps into the level registers), at ``sign_mask`` (46, worst -30.7 ps into the second regfile's read address), at the regfile data (10, -20.6 ps into ``offset``), and at a few other registers (40).
The ``sign_mask`` paths run through the four sign picks of a ``coeff_sign_flag`` step into the next step and the read-ahead (35 cells, 941 ps from a register clocked 62 ps after the regfile).
The picks' only use on that path is whether more than four signs remain, which a population count of the mask gives in fewer levels.
That change was not made, because a build with it could not have finished in this session.

What was not checked: run 12 did not reach routing, so its route and ECO results are unknown.
