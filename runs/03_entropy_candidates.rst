Placement after the entropy decoder's second cut
================================================

This run is ``make place NUM_CORES=8`` on commit 1bc7500, which adds the entropy decoder's second cut (commit f986a54, the ready and the decided bin kept off the candidate logic) to run 02's RTL.
The flow is unchanged from run 02.
Synthesis gave 78,483 cells with 9,671 flip-flops (10.7% SLVT), and the die came out 220.54 x 184.14 um.

.. code-block:: text

   place: before setup repair -545 ps worst, -427629 ps total
   [INFO RSZ-0099] Repairing 2948 out of 2948 (100.00%) violating endpoints...
   [INFO RSZ-0051] Resized 2280 instances: 317 up, 0 up match, 0 down, 1963 VT
   place: after setup repair -304 ps worst, -268593 ps total

The worst endpoints are now the context shift registers (``entropy.contexts.shift_one[0]``, -304 ps), where run 02 had the regfile read address (-417 ps).
The total negative slack grew, because ``recon_fifo`` has 683 failing endpoints against 201 in run 02, with the same datapath RTL.
The placement of the FIFO's logic moved with the smaller entropy decoder, and we have not yet read those paths.

Both rails peak at x = 84 um, y = 100 um, on repair buffers (``place9777``), at 25.7 mV (VDD) and 25.8 mV (VSS).
That spot has not been analysed yet, so we do not know whether it is the default activity again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Cells after synthesis
     - 77,640
     - 78,483
   * - Placed cells (taps and macros aside)
     - 82,118
     - 81,782
   * - SLVT share, placed
     - 6.3%
     - 6.7%
   * - Cell area
     - 10,626 um2
     - 10,627 um2
   * - Utilization, floorplan / placed
     - 52.89% / 54.22%
     - 52.93% / 54.07%
   * - Worst setup slack, SS, ideal clocks
     - -417 ps
     - -304 ps
   * - Total negative slack
     - -188 ns
     - -275 ns
   * - Worst hold slack, ideal clocks
     - +11.8 ps
     - +12.9 ps
   * - Drop, VDD
     - 23.7 mV (3.39%)
     - 25.7 mV (3.67%)
   * - Drop, VSS
     - 20.3 mV (2.9% of 0.70 V)
     - 25.8 mV (3.7% of 0.70 V, 4.10% as printed)

Failing endpoints by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack (ps)
   * - ``entropy``
     - 1,786
     - -304
   * - ``recon_fifo``
     - 683
     - -184
   * - ``residual_return``
     - 229
     - -133
   * - flip-flops that synthesis left unnamed
     - 13
     - -125
   * - ``coef_buffer``
     - 20
     - -89

The floorplan check passed every rule on this placement (16 chains of 604 and 605, 9,667 flip-flops), and the early sign-off run passed lock, placement (taps), exceptions, constrained and sdc (SIGNOFF PARTIAL).

Not done: the global route of this placement, the broken-copy cases of the floorplan check, a reading of the ``recon_fifo`` paths and of the drop's peak.
Commits 6a866b0 (entropy decoder) and 77acfda (datapath) landed while this run was placing and have not been run at the top level.
