Design review
=============

The plan was reviewed against the requirements before design work, by readings that took concrete cases through it step by step.
Area, outline, pin counts, port remainders, context capacity, FIFO capacity and ping-pong bandwidth were recomputed and held.
A second reading of the plan added R1 to R5.
Each row names the bench run or the flow run that covers it, by the run names of the verification plan.
A row whose covering run has not passed yet says so in its last column.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The pin register of ``xfm_coef``, ``rec`` or ``prs_ret`` advances on a registered copy of ready. Ready low for one cycle then loses or repeats a word, and the only safe policy halves the rate to 768 cycles a unit.
     - high
     - Data and valid leave from pin registers that hold or advance on the ready pin itself. The registered copy of ready only stalls the logic behind them.
     - ``backpressure`` run, random ready on every output at once, scoreboards for lost and repeated words
   * - DR2
     - ``axi_clk_en`` registered once and latched by the gate opens the gate one core cycle late, so ``axi_clk`` rises half an AXI period after the SoC's edge while the SDC times it as aligned (1,299 ps timed, 188 ps real).
     - high
     - Two registers without reset before the gate, so the gate opens one AXI period later, on the SoC's own edges. The first edge after the enable starts is skipped.
     - ``registers`` run, AXI outputs change only after the SoC's AXI edges, and an access in the first ``axi_clk`` cycle
   * - DR3
     - The scan flip-flops have no reset pin. ``rst_n`` falling 300 ps after an edge with ``prs_bs_valid`` and ``prs_bs_ready`` high leaves ready high until the next edge, and the parser counts a word that the block drops.
     - high
     - Synchronous reset from each domain's synchronizer, and every ready and valid output ANDed with the synchronizer output after its pin register. R4 changes the synchronizer itself.
     - ``core_reset`` and ``axi_reset`` runs, each reset alone mid-cycle in mid-traffic, an access in the first cycle after each reset ends
   * - DR4
     - With entropy coding sync, row 1 must start from the states saved after the first CTU of row 0. The 128x64 macro held template edges instead, so row 1 started from the states at the end of row 0.
     - high
     - The macro holds the wavefront copy of both context macros, 128 words, saved and restored in 128 cycles each. Template edges are kept in flip-flops.
     - ``wavefront`` run, three CTU rows against the model's returned range, offset and bit position
   * - DR5
     - In a 16x16 unit with transform skip allowed, the chroma ``transform_skip_flag`` sits between residual blocks, so a parser-side decode read it as a last-position bin. The parser also needs the LFNST and MTS flags that only residual coding derives.
     - high
     - The block decodes the transform skip flag of each coded block from presence bits in the descriptor and returns the four LFNST and MTS flags with the arithmetic decoder state.
     - ``tools`` run, every returned field against the model
   * - DR6
     - A 64x64 joint Cb-Cr unit that writes every chroma word twice needs 8 accesses a cycle on 6 single-port macros, 512 cycles at the south port against 384.
     - high
     - The first component cuts through while the second is written once and read out afterwards, 256 + 64 + 64 = 384 cycles.
     - ``workload`` run, a quarter of its units joint, ``unit_cycles`` at most 384
   * - DR7
     - The coefficient path had four register stages after the address, so a word that waited in a skid buffer during a two-cycle stall reached the port 5 or 6 cycles after its read.
     - medium
     - Three stages and no skid buffer. On a stall the port register holds on the ready pin and the read sequencer rewinds and reads again.
     - ``read_latency`` printed by every run that reads the buffer, ``backpressure`` included, goal at most 4
   * - DR8
     - After a greater-than-3 flag both candidates for the next significance flag are significance contexts. With the whole flag in one single-port macro the engine decodes with the wrong probability, and two bins in a row on one context read a state that is still being written.
     - high
     - Every significance context sits in one regfile, with increments 0 and 1, and 2 and 3, sharing one 64-bit word, so one read brings both candidates. The plan's split by parity was not taken, because it paired a significance candidate with a greater-than-1 or parity candidate in one regfile at almost every coefficient. The one remaining significance pair in two words (increments 1 and 2 after a greater-than-3 flag) reads the candidate of the current bin's MPS and costs one bubble when the bin is the LPS. A forward path covers the two following bins of a context.
     - ``dense`` run and the ``held`` case (run ``tools``) for the first bubble case of the entropy decoder document, and the ``inferred_dc`` and ``inferred_ts_last`` cases (run ``tools``) for the second and third, where ``BUBBLE_COUNT`` must equal the reference model's count; the model shows that the second and third cases never place their candidates in two words
   * - DR9
     - 65 mW of macros over 0.036 mm2 is 1.8 W/mm2, about 4 W/mm2 over the macro groups, which scales to 3% drop or more before any cell power.
     - high
     - Bumps modelled over their 20 um pads, M7 straps allowed over the macro groups, M8 and M9 given their resistances, and the drop analysed from the floorplan on.
     - IR analysis at the grid and placement stages (runs 01 to 06; run 06 is the first under 3% on both rails, 2.84% on VDD and 2.96% on VSS with the flow's default activity, an estimate on typical-only SRAM views), then the sign-off ``ir`` check, which passes in run 07 with the workload's activity (1.41% on VDD, 1.59% on VSS, an estimate) and in the release build, run 09, with the grid's M7 straps (1.39% and 1.60%, an estimate)
   * - DR10
     - At the slow corner a 10-bit adder in front of the LPS table left about 810 ps of logic after the 240 ps regfile read, against about 780 ps.
     - medium
     - The write-back stores the LPS table index and the most probable symbol with each state, and window sizes come from the table.
     - the bin loop placed alone at the slow corner (``flow/unit``, +31 ps), then placed top-level timing within 5% of the period (-41 ps in run 05 and -23 ps in run 06, ideal clocks); after routing setup missed by 93.8 ps at SS in run 07, by 84.3 ps in the release build, run 09, where the worst path is the ``axi_clk_en`` input and the bin loop's paths miss by up to 33.8 ps, by 14.3 ps in run 11 over 48 endpoints, all on the bin loop's next-step paths, and, after the next-step change of 47b01fe, by 7.9 ps in run 13 over 7 endpoints (the harness at +44.2 ps on the present ports), and met by 0.086 ps in run 14, the release build of 1.1, after the sign picks' end from the population count (d6f5627) and the ECO's flip-flop swaps; closed for release 1.1, while the main line's builds with the return-position fix missed by 16.0 ps after the ECO (run 15) and, with the macro clocks on ``BUFx16f`` and the scan-input skew rule, by 3.1 ps at sign-off (run 18); release 1.1 was built again in one piece with the same figures (run 16)
   * - DR11
     - The stock power grid draws M1 and M2 rails and M5 straps across the north-east keep-out, where nothing below M6 may be routed.
     - medium
     - The grid script cuts every shape below M6 out of the keep-out.
     - the floorplan check on the placed design (passes); on the final designs of run 07 and run 09 the floorplan check and ``scripts/check_keepout_wires.py`` find no cell, pin, supply shape or signal wire below M6 in the keep-out
   * - DR12
     - The kit's ``fakeram_256x64`` model ORs a write into the old word, so a rewritten buffer or FIFO word reads back wrong, and the 128x64 and regfile models are unusable.
     - medium
     - The project's own model of each macro.
     - every bench run, which rewrites both buffer halves and FIFO words
   * - R1
     - An intra subpartition coding unit has four units, and ``lfnst_idx`` follows the fourth. A transform that holds ``xfm_coef_ready`` low until it has the index lets units 1 and 2 fill both halves, unit 3 never returns its state, the parser never reaches the index, and everything stops.
     - high
     - The units of one coding unit share one half (luma words at 32 per subpartition, chroma with the last), marked by ``part`` and ``group_end`` in the descriptor, and the half goes to the transform after the group's last unit. Other multi-unit coding units carry no index that the transform must wait for.
     - ``isp`` run, with the transform stand-in holding ready low until the group has returned
   * - R2
     - Prefetched bitstream words had no defined boundary between units. A word the parser holds valid at a unit's end was either taken as the next unit's first word or the next unit's first word was dropped.
     - medium
     - From a unit's end until the next ``prs_ad`` transfer the block accepts and discards every word, and the parser sends a unit's words only after its ``prs_ad`` transfer.
     - every case run, whose parser sends at least two words past each unit's end
   * - R3
     - A CTU without residual has no unit to mark. A row whose first CTU is empty needs restore then save on one descriptor, and a row with units only in its first CTU needs save then restore, so either fixed order decodes a row wrongly.
     - high
     - Initialization, save and restore are commands of their own in the descriptor stream, executed in order.
     - ``wavefront`` run, which includes both rows
   * - R4
     - An asynchronously asserted reset pulls ``xfm_res_ready`` and ``xfm_coef_valid`` low mid-cycle through the AND gates, inside the transform's setup window, with no timing arc to show it.
     - high
     - The synchronizer takes assertion as well as release through two flip-flops without asynchronous clear, and its output gates the ports and resets the logic on clock edges.
     - ``core_reset`` run, which asserts the reset 600 ps after an edge and checks the outputs hold until the next edge; port timing from the synchronizer in sign-off, whose ``clocks`` check passes the port registers in run 07 (within 48 ps of the mean arrival at SS) and run 09 (within 30 ps)
   * - R5
     - Back-pressure on ``rec_ready`` during a joint Cb-Cr block queued later Cb words behind stored Cr words, so Cr words left before the block's last Cb words.
     - medium
     - A joint word is taken only when the earlier FIFO contents have drained and its Cb word can cut through, else ``xfm_res_ready`` stays low. Cr is read out after the last Cb word.
     - ``backpressure`` run, which stalls ``rec_ready`` inside joint blocks

Next-step change
----------------

The change to the entropy decoder's next-step loop (commit 47b01fe, entropy decoder document, section Timing) was read by one reviewer who had no part in it, given only the specification, the entropy decoder document and the change.
The reviewer worked seven kinds of case through the old and the new logic cycle by cycle: a context used on two bins in a row, a bypass run at a subblock edge, a stall with bits short after a decided bin and on a last-prefix step, sign hiding, the 1.75-bin budget running out (regular and transform skip), units with every block transform-skipped, and last prefixes of both axes, luma and chroma.
Each was backed by a random simulation of ``rdec_residual_control`` old against new (90 runs of a million cycles, every output, step, candidate, slot and storage write compared) and of the whole decoder (24 runs, 18.6 million context bins), with no mismatch, and by a sequential equivalence check of the two.
The change showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - In ``rdec_residual_control`` alone, a remainder item whose prefix ends in its first group waits one cycle for its Rice parameter (``ITEM_RICE``). If the bit window is invalid in that cycle, ``rice_ready`` is reloaded to 0 and the item never ends. Present before the change as well.
     - low
     - None in the RTL. In the whole decoder the cycle before that wait consumes no bits, so the window stays valid there. The fix suggested for the control alone (keep ``rice_ready`` while the item waits) was not applied, since no input of the block reaches the case.
     - unit bench check ``RICE WAIT WITHOUT BITS`` in every run of ``tests/unit/run_entropy.sh``, including ``GAP=99`` (word gaps on 99% of cycles); it fails on a copy of the RTL whose wait consumes bits

Split walks
-----------

The change that lists transformed and transform-skipped blocks apart, walks them apart and queues bypass words (datapath document, sections Read side and Transform-skipped blocks) was read by one reviewer who had no part in it, given only the requirements, the plan of the change, the specification, the interface and datapath documents and the change.
The reviewer worked hangs, word and unit order, half release across rewinds, the bypass queue's credit, core resets in mid-traffic and the 64x64 rate through it, with a probe simulation of ``rdec_coef_buffer`` and ``rdec_residual_return`` outside the repository that checks every word on both ports and at the return's output, against a transform that holds a unit's residuals until its last word and one with a queue of 4 or 16 words at latencies of 1, 16 and 40.
The probe was seen to fail on a copy of the RTL with one more credit.
Its 135 runs pass on the RTL as changed by W1.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - 64x64 units with a transformed luma and both chroma blocks transform-skipped, whose unit-end beat comes 250 to 300 cycles after their words, left every 387 to 427 cycles at transform latencies of 1 to 40. The bypass walk took every launch cycle while the return took bypass words, and the half was released only at the end of that window, so the next unit's luma could not run ahead.
     - medium
     - Each walk has its own launch and macro registers, so both launch in one cycle when they read different halves. Such units then leave every 384 cycles up to a tail of 340 cycles at latencies of 1 and 16, and of 300 at 40.
     - the probe's rate runs; ``ts_sparse_unit_cycles`` in the ``workload`` run
   * - W2
     - With the tail longer than that (360 cycles at a latency of 16, 340 at 40) such units leave every 387 to 398 cycles.
     - low
     - None. The rate of the specification (Data flow) is for units whose bins decode within 384 cycles, and the probe did not show that its units did.
     - open
   * - W3
     - Up to 14 units can have words inside the transform at once, more than the eight that the 3-bit sequence number of the word info tells apart.
     - low
     - None. The interface gives the transform the unit-last bit to find a unit's end, and no rule lets it tell units apart by the sequence number.
     - the probe's runs

Return-position patch
---------------------

The RTL patch of release 1.2 (``eco/rtl.patch``) was read against the specification, the interface and the entropy decoder document alone, with each case below worked cycle by cycle, before the ECO script was written.
No case showed a fault. The rows keep the cases, the points where the documents were silent, and the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Case
     - Severity
     - Outcome or fix
     - Covered by
   * - E1
     - A unit without a coded block ends before its first chunk is taken, after a gap before its first word: release 1.1 returns the chunk's start (32 for 39).
     - medium
     - The patch returns ``prs_ad_bitpos`` while no chunk has been taken.
     - bench run ``sizes`` with ``first_word_gap=24`` (7 such units, all returned before their first word), which fails on release 1.1's RTL and passes on the patched copy (``make eco-bench-erratum``)
   * - E2
     - The ``prs_ad`` transfer and a chunk taken on the same edge. The clear wins, so a unit with a coded block whose first chunk came on that edge would return its start if it ended before its second chunk.
     - none shown
     - The bit window takes a unit's first chunk two edges after the transfer at the earliest, since a word offered on the transfer's edge is discarded (interface document, section Ordering where requests meet). A stale chunk on that edge belongs to the unit before, and losing it to the clear is correct.
     - every bench run without a gap (first word one edge after the transfer), and ``sizes`` with ``tail_words=1``, where 41 leftover words are offered on a transfer's edge
   * - E3
     - Back-to-back units with and without coded blocks, in both orders, with a gap before each first word.
     - none shown
     - The flag is cleared by each transfer, so each unit returns from its own state.
     - ``sizes`` with ``first_word_gap=24`` (units 3 to 5 and 38 to 40 alternate)
   * - E4
     - A unit that ends with no bit taken while the return before it is stalled, and a chunk that arrives while it waits.
     - none shown
     - Both forms of the position equal ``prs_ad_bitpos`` once the first chunk is taken, so the value loaded does not depend on when the chunk arrives.
     - ``sizes`` with ``first_word_gap=24`` and ``return_stall=40``
   * - E5
     - A core reset in mid-unit, then a ``prs_ad`` transfer as early as the block allows.
     - none shown
     - Reset clears the flag, and the first transfer clears it again.
     - ``core_reset`` with ``release_edges=4``, ``first_word_gap=24`` and the ``quiet_start`` case, whose first unit after the reset reads no bit; the state is taken on the first edge with ``prs_ad_ready`` high
   * - E6
     - Scan shift through the new register, and functional use after scan.
     - none shown
     - The register is a scan flip-flop in chain 0. After scan, reset or the next transfer clears it, as every other state of the decoder needs.
     - ``make eco-scan-shift`` through every chain of the ECO'd netlist
   * - E7
     - The entropy decoder document gave only the chunk-count form of ``prs_ret_bitpos``.
     - low
     - The document now states the start-position case and which release has it.
     - documents
   * - E8
     - The new register is a second register behind the ``prs_ad_valid`` pin, inside the parser's 440 ps budget.
     - low
     - It reads the pin after the input buffer that the other registers behind the pin share.
     - sign-off ``slack`` and ``sdc`` on the ECO's configuration
   * - E9
     - ``ad_bitpos`` has no reset, so the start-position form is unknown until the first transfer.
     - none shown
     - The return register loads only after a transfer, so the unknown never reaches ``prs_ret_bitpos``.
     - ``make eco-xcheck`` (four-state simulation of the patched RTL from reset)

Scan chain order
----------------

The plan for release 1.3's chain order (physical design document, section Scan chain order on the clock tree) was read by one reviewer who had no part in it, given the specification, the physical design and integration documents and the plan, before the order was first run (run 23).
The reviewer worked five cases through it: a chain that crosses from an ungated leaf into a gated branch and back; an ``axi_clk`` register between two ``clk`` registers in ``func`` timing; the two ends of a chain at the north edge; the return-position ECO's new register, inserted after ``return_valid`` in whatever chain holds it; and a delay buffer added ahead of a leaf after the order was fixed.
The rows give each finding with the case that shows it, the fix, and the run or check that covers it.
A row whose covering run has not passed yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Case
     - Severity
     - Outcome or fix
     - Covered by
   * - S1
     - Ungated leaf into a gated branch and back: the plan judged a hop by the difference of the earliest arrivals, but the hold check takes the capture clock late and the launch clock early (derates 1.05 and 0.95) less the common path's credit, so two hops of equal raw skew, one between sibling leaves and one between far branches, have different hold.
     - medium
     - ``flow/scan_order.py`` charges the hold skew as the timer takes it: late capture less early launch less the common part of both clock paths, from the cells of each leaf's path and their early and late arrivals written by ``flow/scan_clocks.tcl``.
     - ``build/flow/scan_order_report.txt`` of run 25 (732 hops over 8 ps of hold skew at FF, against 2,245 in placement's order); ``make scan-order-cases``
   * - S2
     - An ``axi_clk`` register between two ``clk`` registers in ``func``: ``axi_clk`` is generated from ``clk`` at the AXI gate's output, so at the edges both share the hop is a ``clk`` hop with the gate in one clock path, and at the others it has a full period more.
     - none shown
     - No lock-up latch is needed; the order treats the register like one on any gated branch.
     - sign-off ``slack`` in ``func`` at FF (hold)
   * - S3
     - The two ends at the north edge: the scan ports lie between x = 152 and 196 um, so the western chains' first and last hops run up to about 150 um, and the plan did not list them.
     - low
     - The order holds the ports at both ends and leaves the port hops out of the skew charge (their budgets count from the mean clock arrival); the integration notes give each chain's first and last flip-flop through the scan view.
     - sign-off ``sdc`` and ``slack`` on the scan ports; ``rdec_scan_chains.txt``
   * - S4
     - Integration: the Scan section said the chains were stitched by location and gave no view, and release 1.2's patterns, built for placement's order, no longer apply.
     - medium
     - The Scan section names the view (``rdec_scan_chains.txt``, ``rdec_scan.def`` with ``START``, ``STOP`` and ``+ ORDERED`` lists) as the order to generate patterns from, and says that release 1.2's order does not hold for release 1.3.
     - integration notes
   * - S5
     - The ECO's new register: placed after ``return_valid``, it must keep any hold buffers that stood on the hop to ``return_valid``'s old successor on the hop that now leaves the new register.
     - medium
     - ``eco/return_position.tcl`` hands the old hop, buffers and all, to the new register's QN, and joins the new register's scan input before them.
     - ``make eco-scan-shift``, ECO sign-off
   * - S6
     - The ECO document gave one margin for its hold session and assumed chain 0; ``return_valid`` may end its chain, where the new register must drive the ``scan_out`` port's buffer.
     - low
     - The ECO document gives both margins (10 ps on scan inputs, 20 ps elsewhere) and the case of a chain's last stage, which the script handles.
     - ECO document; ``make eco-scan-shift``
   * - S7
     - The chain list that the ECO writes and the chains in its database could differ without any check noticing.
     - medium
     - ``make eco-scan-shift`` and ``make final-scan-shift`` compare the list with the view traced in the database before simulating.
     - both checks in runs 25 and 26
   * - S8
     - A delay buffer added ahead of a leaf after the order was fixed moves that leaf later, and a scan hop into it without any cell may then miss hold after routing with no data cell to slow.
     - high
     - The ECO's hold sessions may slow the launching flip-flop of a scan hop by one threshold step, where neither its QN nor its D has less than 60 ps of setup (``flow/eco_hold.tcl``).
     - not exercised: in runs 25 and 26 the ECO's hold sessions found no miss to mend and slowed no cell; sign-off ``slack`` passes at FF in both modes (+0.61 ps, on a scan hop)
   * - S9
     - Swaps of the setup ECO undone for hold on scan inputs were not reported apart.
     - low
     - Not changed: ``eco_undone_func.txt`` and ``eco_undone_shift.txt`` list each undone swap with its cell, flavour, kind and hold slack, but not the endpoint that undid it, so a swap undone for a scan input is not told apart from one undone for data.
     - open
   * - S10
     - The Routing section still read the useful-skew session's hold refusals as caused by scan hops of the final order.
     - low
     - The section says that the refusals rest on placement's order, which the session still reads.
     - physical design document
   * - S11
     - The plan gave the estimate's error on scan hops as a range that left out its tail (-36.9 ps on hops whose capture branch moved after global routing).
     - high
     - The plan gives the tail and what covers it (S8).
     - physical design document; sign-off ``slack``
   * - S12
     - The trials' figures were not recorded.
     - low
     - Run 23 records them, as far as they were read before the machine was replaced.
     - run 23
   * - S13
     - The own checks' list, the flow table and the step list did not name the new stage and checks.
     - low
     - The own checks document and the flow table name them.
     - documents
   * - S14
     - A scan input joined straight to QN undoes the isolation buffers that placement's setup repair put on some scan inputs.
     - medium
     - The restitch joins each scan input at the net that fed the old successor, back through hold buffers only, so those buffers stay.
     - sign-off ``slack`` at SS in runs 25 and 26 (+0.72 ps)
