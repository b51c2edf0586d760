Return-position ECO (release 1.2)
=================================

Release 1.2 is release 1.1's routed layout with one functional fix added by ECO.
Release 1.1 returns the wrong bit position from a transform unit that ends before its first 32-bit bitstream chunk is taken.
Such a unit decodes no bin, so it ends as soon as its descriptor is taken, and when the parser offers its first word some cycles after the ``prs_ad`` transfer, ``prs_ret_bitpos`` gives the start of that chunk instead of ``prs_ad_bitpos`` (32 for 39).
Release 1.2 returns ``prs_ad_bitpos`` in that case, as the interface document specifies (section Ordering where requests meet).

The frozen design is release 1.1's RTL, bench, constraints and flow, which ``make`` rebuilds checksum for checksum (run 16).
The fix lives in ``eco/``:

* ``eco/rtl.patch``, the RTL change (commit 6f4b320 of the earlier main line);
* ``eco/bench.patch``, the top-level bench's gap runs;
* ``eco/eco.mk``, which applies both patches to copies in ``build/eco/src``, synthesizes the patched RTL with the flow's own synthesis rule, and runs the ECO, fill, stream, views and sign-off on ``build/eco``;
* ``eco/return_*.tcl``, the ECO sessions, and ``eco/touched_nets.py``, the check that keeps the ECO off the paths that set release 1.1's margin.

The sign-off configuration is ``signoff/rdec_eco.toml``, which includes the same limits and common settings as ``signoff/rdec.toml`` and adds a ``[frozen]`` table and the ECO's bounds.

The RTL change
--------------

A flag, ``chunk_taken``, is cleared by reset and by the ``prs_ad`` transfer, and set by the first chunk taken.
While it is clear, the return register loads ``{13'd0, ad_bitpos}`` instead of ``{chunk_count, 5'b0} - buffered_bits``.
Every other register and cycle stays as it was.

The ECO logic
-------------

No tool computes the patch from the RTL, so the logic is written by hand from nets that the netlist of release 1.1 already has, and the equivalence check proves it against the patched RTL's synthesis.
Two facts make it small:

* ``return_valid``'s next state is high with ``return_valid`` low exactly when the return register loads out of reset, so ``!return_valid & D(return_valid)`` is ``return_load & !rst``;
* ``chunk[0]`` of the bit window toggles on each chunk taken, so with neither reset nor a ``prs_ad`` transfer, its D differs from its Q exactly on ``chunk_take``.

Every flip-flop is a scan flip-flop with QN only, so the logic reads QN where the RTL reads Q.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Function
   * - ``SDFHx1`` (the new register, named as in the patched synthesis)
     - 1
     - ``chunk_taken``
   * - ``XOR2x1``
     - 1
     - ``D(chunk[0]) ^ QN(chunk[0])``, which is ``!chunk_take``
   * - ``AOI221x1``
     - 1
     - next state: ``!(prs_ad_valid & ready | !chunk_taken & !chunk_take | rst)``
   * - ``NAND3x2`` (SLVT; ``NAND3x1`` RVT in release 1.2)
     - 2
     - ``!sel``, one for bits 0 to 6 and one for bits 7 to 19, with ``sel = !chunk_taken & !return_valid & D(return_valid)``
   * - ``NOR2x1`` and ``AO21x1`` (SLVT; RVT in release 1.2)
     - 7 each
     - bits 0 to 6: ``sel ? ad_bitpos : D``
   * - ``AND2x2``
     - 13
     - bits 7 to 19: ``sel ? 0 : D``

That is 32 cells.
The ``prs_ad_valid`` term is read after the port's input buffer, and ``ready`` ahead of ``prs_ad_ready``'s output buffer, where it is ``ad_ready & !rst``; the reset term in the same gate makes the two forms equal.
The reset is read from the nearest buffer of the synchronizer's tree.

The ECO routes again the nets whose pins change: the 32 new nets, the 20 old D nets of the return register, and the nets that the new cells read or that the new register joins (its clock leaf, its scan enable leaf, its scan input and the inputs listed above).

Placement, clock and scan
-------------------------

Each new cell is put beside the cells it reads or drives, and every start cell is locked while the new ones are legalized, so none moves.
The new register takes ``return_valid``'s clock leaf, after a check that the leaf reaches the ``clk`` port through buffers and inverters only: the patched synthesis clocks ``chunk_taken`` from ``clk`` without a gate.
It follows ``return_valid`` in whichever chain holds it in the base's chain order (``build/flow/scan_order.txt``; chain 0 at position 101 in releases 1.2 and 1.3), its scan input joined ahead of any hold buffers that stood on ``return_valid``'s hop, and those buffers stay on the hop from the new register to the next stage, which shifts from its QN; where ``return_valid`` ends its chain, the new register drives the ``scan_out`` port's buffer instead. That chain is one stage longer.
The ECO writes the new chain list in ``build/eco/flow/scan_chains.txt``; ``make eco-scan-shift`` compares it with the chain view traced in the ECO'd database (``build/eco/views/rdec_scan_chains.txt``) and then shifts through every chain of the view, checking each flip-flop's position.

Timing
------

Hold on the new endpoints (the new register's D and SI, the next stage's SI and the 20 return bits) is checked at FF in each mode on placement parasitics, against the flow's margins at global routing: 10 ps on scan inputs and 20 ps on data inputs.
An endpoint short of it gets a buffer in front of its pin, up to three.

Setup at SS is read on extracted wires of the start and of the result.
Release 1.1 meets setup by 0.086 ps on the next-step loop, so no net that the ECO touches may carry a path within 10 ps of that at the start; ``eco/touched_nets.py`` lists every touched net with its slack before and after and fails the stage otherwise (seen to fail on ``tests/cases/eco/timing_close.txt``).

Bounds
------

The ECO's sign-off configuration bounds its figures by what the patch needs:

* ``cells_moved``: 0;
* ``cells_added``: 32, the cells above, with no hold buffer, since every new endpoint had 28.7 ps of hold or more at FF in both modes on placement parasitics (runs 19 and 20);
* ``nets_rerouted``: 80, for the 69 nets that the ECO routes again (32 new, 20 old D nets of the return register, and 17 that the new cells read or join) and the few neighbours whose wires the detailed router moves aside while it repairs (sign-off counted 77 nets rerouted in runs 19, 20 and 21);
* the outline and the bench goals of the base configuration.

Result
------

Run 21, one ``make signoff`` from a clean checkout of the release 1.2 commit, built release 1.1's design, signed it off, built the ECO on its routed database and signed that off (SIGNOFF PASS, 28 and 29 checks), with ``--release`` passing on the ECO's (30 checks).
Run 20 had done the same in run 19's clean build of the base, with the same figures and the same cells at the same places.
The ECO added the 32 cells and no hold buffer, routed 69 nets again with no router violation, and sign-off counted 77 nets rerouted and no cell moved, removed or resized.
Setup at SS stays at +0.086 ps and hold at FF at +5.9 ps, and the touched nets keep 247 ps of setup or more.
Figures resting on the macros' typical-only views (power, drop, macro paths) are estimates.

Release 1.3 puts the same ECO on a new base, whose chains are ordered on the clock tree (physical design document, section Scan chain order on the clock tree).
In run 25, a clean build, the ECO with release 1.2's cells missed setup at SS by 6.2 ps on the low return bits: the path into ``return_valid``'s D, which the select gate reads, has little slack on the new base, and the ``NAND3x1`` select gate drove 14 pins at 235 ps of slew.
With the select gates as ``NAND3x2`` and the low bits' cells in SLVT, run 26 built the ECO again in run 25's build and signed it off (SIGNOFF PASS, 29 checks, and ``--release``): 32 cells added, none moved, removed or resized, 72 nets rerouted, no hold buffer, the return bits' nets at 81.1 ps or more of setup by the flow's timing and their hold at FF at 36.9 ps or more on placement parasitics.
The new register stands at position 101 of chain 0, after ``return_valid``, as in release 1.2. Setup at SS is +0.724 ps and hold at FF +0.61 ps, both the base's.
The places of the 32 cells are listed in run 26's record.
Run 27, one ``make signoff`` from a clean checkout of the commit tagged ``v1.3``, built the base and this ECO in one piece with the same cells, places, routing (the same DEF) and figures, SIGNOFF PASS and ``--release``.
