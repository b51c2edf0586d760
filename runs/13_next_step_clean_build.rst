Run 13: the next-step change in a clean build at the fixed outline
==================================================================

Run 13 is ``make signoff NUM_CORES=8`` in a fresh clone of commit a2b1b24 with an empty ``build/``, started at 19:28:23 UTC on 2026-12-21.
Every stage ran, from synthesis of the changed RTL (commit 47b01fe) on, at the outline fixed at the freeze.
The ECO stage stopped at 21:23 (below), and the same build went on at 21:33 from the ECO after commit 3593d6f, with every earlier stage kept by its content hash.
It ended at 22:18:30, 2 h 50 min from the start with the ten minutes between the stop and the restart.

.. code-block:: text

   gds: passed
   views: passed
   views-check: passed
   signoff-run: FAILED
   xcheck: passed
   final-scan-shift: passed
   final-check-slvt: passed
   final-check-floorplan: passed
   final-keepout-wires: passed
   final-withdrawn-macro: passed
   signoff: 9 passed, 1 failed

.. code-block:: text

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.007888 ns (at least 0), entropy.control.s[105]$_SDFFE_PP0P_/QN to
              entropy.contexts.bank[0].regfile.macro/raddr_in[5]; 7 of 20864 endpoints miss, by 0.02604 ns in all
   FAIL  clocks       11 of 13 items passed
         fail slew/func/TT: 84.059 ps (at most 60), dequant.lane[6].dequant_lane.coefficient[4]$_SDFF_PN1_/CLK;
              1 of 9731 pins over
         fail slew/shift/TT: the same pin
   SIGNOFF FAIL rdec (not signed off): 26 passed; failed: clocks; open: slack; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

The stopped ECO
---------------

The first ECO session stopped on the routed extraction:

.. code-block:: text

   [ERROR STA-1670] /work/rel_c/build/flow/eco_SS.spef line 188557, syntax error
   *188543 dequant_gate\_2\__stage_gate_gate_delay_016817

The clock tree puts delay buffers ahead of a clock gate whose registers are clocked early, and names them after the gate's name as the timer prints it.
For a gate inside a generate loop that name is escaped (``dequant.gate\[2\].stage_gate.gate``), so the buffer and its net kept backslashes, which the SPEF reader refuses.
Runs 09 to 11 never delayed such a gate, and run 13's tree delayed two of the dequantizer's.
Commit 3593d6f drops the backslashes from those buffer and net names in the ECO's extraction session, before it writes the database that the ECO, the final stage, the views and sign-off read (four names in run 13).
The tree's naming is left as it is, so that the stages before the ECO keep their content hashes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (flow)
     - Hold
     - Notes
   * - Floorplan
     - 
     - 
     - 222.16 x 185.49 um die, 52.70% utilization
   * - Placement, ideal clocks
     - -10.4 ps, -0.047 ns, 17 endpoints
     - +13.7 ps
     - 82,207 cells, 7.0% SLVT, 53.34% utilization
   * - Tree, after its setup repair
     - -8.8 ps, 130 endpoints
     - 
     - 85,218 cells with 1,532 clock buffers
   * - Leaf delays
     - -6.7 ps before, no short leaf
     - +5.0 ps
     - 
   * - Global routing, after its setup repair
     - -31.2 ps, -5.64 ns
     - +9.6 ps at FF (func), +20.0 ps (shift)
     - no overflow, 22.95% of the resources
   * - Detailed routing
     - -30.5 ps, -0.97 ns (ECO's extraction)
     - 
     - 0 violations, no antenna violation
   * - ECO
     - -7.9 ps, -0.026 ns
     - +4.8 ps at FF in both modes
     - 43 leaves and delay buffers and 105 path cells swapped, none undone, 7.8% SLVT

Setup
-----

Sign-off reads -7.9 ps at SS over 7 endpoints (-0.026 ns), as the ECO did.
The worst runs from the step register through the read-ahead into the first regfile's read address, and the others end in the presented, pick and window-size registers and in the state update (``update_value``).
The families that started at ``bypass_used_q`` in run 11 are gone, and the level and template registers no longer miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (RTL of 1c49101)
     - Run 13 (RTL of 47b01fe)
   * - Setup WNS / TNS at SS, sign-off
     - -14.3 ps / -0.246 ns, 48 endpoints
     - -7.9 ps / -0.026 ns, 7 endpoints
   * - Setup at global routing, flow
     - -59.1 ps / -40.4 ns (run 10)
     - -31.2 ps / -5.64 ns
   * - Hold at FF, func / shift
     - +2.2 / +2.2 ps
     - +4.8 / +4.8 ps

The aim of 20 ps on the loop's families at global routing was not reached: they read -31.2 ps there, and routing and the ECO took back 23 ps.
At global routing the worst read-ahead paths started at ``sign_mask`` and ran through the four sign picks of a ``coeff_sign_flag`` step into the next step (run 12 showed the same).
The picks serve that path only to tell whether more than four signs remain, which a population count of the mask answers in fewer levels.
That is the next change we see. It was not made in this session, since a clean build takes about three hours.

The clock-pin slew
------------------

One flip-flop of the dequantizer's fourth gated clock, ``dequant.lane[6].dequant_lane.coefficient[4]``, sees 84.1 ps of slew at TT against the limit of 60 ps.
Its driver, ``clkbuf_2_1_0`` of that branch (``BUFx12`` in LVT), sits 43 um to the west and 6 um north of it, and drives seven flip-flops.
The tree builder placed the branch's buffer, and the ECO, which only swaps threshold flavours, cannot move it or add one.
Run 11's tree had 53.5 ps at most. The item stands in ``signoff/pending`` until a build mends it, for example with a repair of the clock nets' long wires after the tree.

Other results
-------------

From the sign-off run's figures and the own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 13
   * - Cells after synthesis
     - 81,594
     - 81,029
   * - Placed cells at the end, logic cells
     - 96,119, 73,268
     - 96,285, 72,713
   * - Cell area, final
     - 11,968 um2
     - 11,913 um2
   * - Die
     - 222.16 x 185.49 um
     - 222.16 x 185.49 um
   * - Mean clock arrival at SS, ``clk``
     - 373.4 ps
     - 385.4 ps
   * - Port registers from the mean at SS
     - 37.0 ps
     - 32.8 ps
   * - Static drop VDD / VSS (estimate)
     - 1.39% / 1.61%
     - 1.39% / 1.60%
   * - Power at TT, workload (estimate)
     - 132.4 mW
     - 131.5 mW
   * - Wire length
     - 632,278 um
     - 631,679 um
   * - Detailed-route violations
     - 0
     - 0

Every other sign-off check passed, among them bench, gate-level runs, equivalence, coverage (99.3% of lines, 98.9% of branches) and mutants (90%, and 95% in control), on the changed RTL and its netlists.
The views and ``make views-check`` passed, and so did the own checks: the scan shift through 16 chains of 607 and 608 flip-flops, the four-state check, the SLVT share, the floorplan, the keep-out wires and the withdrawn macro.
``runs/final.png`` is this run's layout and ``runs/signoff.csv`` its recorded figures.

No release was cut from run 13: it is not signed off, and ``signoff run --release`` was not run, since setup and the clock slew are open.
