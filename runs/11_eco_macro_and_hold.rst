Run 11: the macro clock balanced after the swaps, and hold mended in the ECO
===========================================================================

Run 11 is ``make signoff NUM_CORES=8`` at commit 8646055 in the same build as run 10, started at 15:02:01 UTC on 2026-12-21 and ended at 15:56:48 (55 min).
Only the ECO stage and the steps after it ran again, since every stage before it kept its content hash: the databases up to detailed routing are run 10's, and through it run 09's up to the tree.
A first start at dd8d5ba was stopped during its ECO stage to take in commit 8646055, and is not counted.

Two changes to the ECO went in, both tried first on run 10's routed database (see ``runs/10_skew_and_guards.rst``):

* dd8d5ba: each FF session slows one data cell by a flavour step on each path under 0.5 ps of hold, never a cell with less than 60 ps of functional setup at the derated delays; the leaf step also tries the delay buffer ahead of each leaf.
* 8646055: the macro clock step runs again after the other swaps.

.. code-block:: text

   signoff: 10 passed, 0 failed      (gds, views, views-check, signoff-run, xcheck, final-scan-shift,
                                      final-check-slvt, final-check-floorplan, final-keepout-wires,
                                      final-withdrawn-macro)

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.014347 ns (at least 0), entropy.control.bypass_used_q[1]$_SDFFE_PN0P_/QN to
              entropy.contexts.slot_one[1]$_DFF_P_/D; 48 of 20864 endpoints miss, by 0.2458 ns in all
         hold/func/FF pass 0.002236 ns, dequant.lane[15].dequant_lane.coefficient[2]$_SDFF_PN1_/QN to
              coef_buffer.half0_slice3.macro/wd_in[50]
         hold/shift/FF pass 0.002236 ns, the same path
   SIGNOFF OPEN rdec (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt,
         levels, faults, record

ECO
---

.. code-block:: text

   eco: before -47.1 ps setup, -9360 ps total
   eco: 209 leaves and delay buffers slower, of 191 leaves, -45.3 ps setup, -4142 ps total
   eco: round 1 swapped 728 cells, -25.6 ps setup, -1672 ps total
   ...
   eco: round 10 swapped 4 cells, -25.6 ps setup, -1375 ps total
   eco: after the last macro clock step -14.3 ps setup, -246 ps total
   eco_hold: func, 1182 swaps in place, worst hold -1.4 ps
   eco_hold: hold round 1 slowed 1 cells for 1 misses, worst hold 2.2 ps
   eco_hold: func, 0 swaps undone, worst hold 2.2 ps
   eco_hold: shift, 1182 swaps in place, worst hold 2.2 ps
   eco_hold: shift, 0 swaps undone, worst hold 2.2 ps

The second context regfile's clock buffer went from LVT to SLVT in the last macro clock step: its inputs from +8.5 to -3.2 ps and its outputs from -25.6 to -12.2 ps.
The hold step slowed ``place11980`` (``BUFx2`` from LVT to RVT), the last buffer before the coefficient buffer macro's ``wd_in[50]``.
The ECO's figures and sign-off's agree: -14.3 ps and -0.246 ns at SS, +2.2 ps at FF in both modes.

Setup
-----

Sign-off reads -14.3 ps at SS over 48 endpoints (-0.246 ns), all in the entropy decoder, read by family from the final database with sign-off's extracted wires:

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst (ps)
     - Total (ns)
   * - control's ``bypass_used_q[1]``, the contexts' slot, pick and shift registers, the second regfile's inputs and the presented registers
     - 13
     - -14.3
     - -0.06
   * - second context regfile's read data, level registers
     - 21
     - -12.2
     - -0.12
   * - arithmetic decoder, level registers
     - 7
     - -11.3
     - -0.03
   * - arithmetic decoder, neighbour registers
     - 2
     - -7.1
     - -0.01
   * - second context regfile's read data, neighbour registers
     - 5
     - -3.9
     - -0.02

Every family lies on the decoder's next-step loop: the bypass flag selects the contexts' slots and the regfile's read address, the read data and the arithmetic decoder decide the bin, and the bin sets the level and neighbour registers and the next bypass flag.
Its stages are short on both sides of each register and macro on it (the second regfile: -3.2 ps in, -12.2 ps out), so no clock move closes it, and its cells already run on SLVT.
What is left is a change to the next-step logic in the RTL, which the freeze allows with a report, followed by the bench, equivalence and mutants; it was not started in this session.

Other results
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
     - Run 11
   * - Setup WNS / TNS at SS
     - -84.3 ps / -7.96 ns
     - -25.6 ps / -1.45 ns
     - -14.3 ps / -0.25 ns
   * - Hold at FF, func / shift
     - +6.5 / -1.5 ps
     - -1.35 / -1.35 ps
     - +2.2 / +2.2 ps
   * - Port skew at SS
     - 30 ps
     - 36.8 ps
     - 37.0 ps
   * - Clock-pin slew (sign-off figure)
     - 42.5 ps
     - 53.5 ps
     - 53.5 ps
   * - Static drop VDD / VSS (estimate)
     - 1.39% / 1.60%
     - 1.39% / 1.61%
     - 1.39% / 1.61%
   * - Power at TT, workload (estimate)
     - 131.8 mW
     - 132.4 mW
     - 132.4 mW
   * - Placed cells, SLVT
     - 98,166, 10.4%
     - 96,119, 9.4%
     - 96,119, 9.3%

The views passed ``check_views.py`` (1,261 pins; longest clock-to-output 684.2 ps at FF, 876.4 ps at TT and 1,214.1 ps at SS; 20 pins without an arc and without a flat path) and ``make views-check`` at every corner (1,240 ports compared at each).
The own checks passed on the final database: the scan shift through 16 chains of 607 and 608 flip-flops with no bit differing, the four-state check, SLVT at 9.3% of 96,119 cells, the floorplan, the keep-out wires and the withdrawn macro.
Bench, gate-level runs, equivalence, coverage and mutants passed as before (the RTL is unchanged).
``runs/final.png`` is this run's layout and ``runs/signoff.csv`` its recorded figures.

Hold at FF has 2.2 ps in both modes, a thin margin for the SoC's flat timing, which was not run here.
