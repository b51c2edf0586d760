Entropy decoder
===============

The entropy decoder takes descriptors, bitstream words and the arithmetic decoder state from the parser, decodes the residual syntax of each unit and hands one beat of 16 ``TransCoeffLevel`` values per coded subblock to dequantization.
It decodes one context-coded bin a cycle, or up to four bypass bins.
The context states of the residual syntax live in two ``rdec_regfile_64x64`` macros, and the wavefront copy in one ``rdec_sram_128x64``.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``rdec_entropy``
     - parser ports, command sequence, return register, events
   * - ``rdec_entropy_skid``
     - two-entry skid buffer of the descriptor port
   * - ``rdec_bitstream``
     - two-word window on ``prs_bs``, aligned 32-bit chunks, discard between units
   * - ``rdec_arith_decoder``
     - bit ring, context-coded bin, bypass bins, state update
   * - ``rdec_context_store``
     - both regfiles, candidate select, forwarding, initialization, snapshot
   * - ``rdec_context_table``
     - initialization values and window sizes of H.266 clause 9.3.2.2, generated from the reference model's tables
   * - ``rdec_context_select``
     - context map and the same-regfile check of the two candidates
   * - ``rdec_residual_control``
     - residual syntax run one bin ahead, bypass items, signs, subblock order
   * - ``rdec_template``
     - template levels of the neighbouring subblocks
   * - ``rdec_level_assembly``
     - levels, signs and quantizer states of the subblock, TransCoeffLevel, the beat register

Ports and handshakes
--------------------

The ``prs_`` ports are those of the interface document and the ``dq_`` channel is the one of the specification.
Every ``prs_`` output leaves from a register, and every ready and valid output is ANDed with the inverse of ``rst`` after its register.

.. list-table::
   :header-rows: 1

   * - Port
     - Pin register
   * - ``prs_tu``
     - two-entry skid buffer, ready is a register
   * - ``prs_bs``
     - the two words of the window form the skid buffer, ready is a register
   * - ``prs_ad``
     - one holding register; ready is set when a unit waits for its state and falls on the edge that takes it
   * - ``prs_ret``
     - valid and data hold or advance on the ``prs_ret_ready`` pin; a new return is loaded only into an empty register, and the data fields are reset to zero
   * - ``dq_``
     - beat register in ``rdec_level_assembly``, advancing on ``dq_ready``; the pin reaches only the beat register and the step register
   * - ``evt_``, ``busy``
     - registers; ``evt_bin`` and ``evt_bubble`` are one cycle after the bin

From an input pin only a 2:1 select stands before the data registers.

Commands
--------

Descriptors are executed in order, one at a time, and a command waits until the previous unit has returned.

.. list-table::
   :header-rows: 1

   * - Command
     - Cycles
     - Operation
   * - initialization
     - 65
     - four states a cycle, one word of each regfile, from the table values registered one step earlier
   * - snapshot save
     - 129
     - word k of the regfiles is read in step k and written to the SRAM in step k + 1
   * - snapshot restore
     - 129
     - SRAM word k is read in step k and written to its regfile in step k + 1
   * - reserved (codes 4 to 7, and an initialization of type 3)
     - 1
     - consumed, ``evt_opcode``

Unit sequence
-------------

A unit descriptor is checked for the malformed cases of the interface document when it is taken.
The block then raises ``prs_ad_ready`` and takes the state.
A malformed unit returns its range and offset unchanged with the bit position it was given, flags 0x80 and ``evt_bad_unit``, and sends no beat.
A well-formed unit starts the arithmetic decoder and the residual control, and returns when the unit-end beat has been sent and the return register is free.
Its ``prs_ret_bitpos`` is the chunk count since bit 127 of the unit's first word, times 32, less the bits still held in the ring.
In release 1.2, a unit that ends before its first chunk is taken returns its start position, ``prs_ad_bitpos``, since it has read no bit; release 1.1 returns the start of that chunk then.
The unit sequence number counts well-formed units from reset, modulo 8.

Bit window
----------

``rdec_bitstream`` keeps two 128-bit words.
The first is the window that chunks are taken from, 32 bits at a time and aligned to the word, starting at chunk ``prs_ad_bitpos[6:5]``.
A word is taken from the pin only after the unit's ``prs_ad`` transfer; a word offered on the same edge as that transfer is still discarded.
From the return of a unit until the next ``prs_ad`` transfer, ready stays high and every word is dropped.

The arithmetic decoder keeps the chunks in a 64-bit ring at their stream position modulo 64, so bits are read at a pointer and never shifted.
A chunk is taken while at most 32 bits are unread, into the half whose bits have all been read.
The six bits at the pointer sit in a register that is refreshed every cycle from a 12-bit look-ahead, selected by the bits the current cycle consumes.
A bin is decoded only when those six bits are valid, which costs one or two cycles at the start of a unit and nothing in steady state.

Arithmetic decoder
------------------

The engine follows clause 9.3.4.3 of ITU-T H.266 with the 9-bit range and offset and the two-rate estimate.
The LPS range ``((qRangeIdx * q) >> 1) + 4`` is formed for all 32 values of the stored index ``q`` from the range at the start of the cycle, together with its renormalized value and shift.
Two comparisons are also made for every index while the regfiles read: whether the offset reaches the MPS range (the LPS case) and whether the MPS range drops below 256.
The stored index then only selects, so the bin is known five mux levels after the state arrives.
The offset difference of the LPS case still needs an adder, but it runs in parallel with the decision.

Bypass bins are decoded two at a time against one, two and three times the range, which does not change over bypass bins.
A step asks for one to four bins; a remainder prefix stops after its first zero bin.

The state update forms both outcomes while the bin resolves.
The new estimates, the MPS and the LPS table index come from one multi-operand sum, so the stored word is complete in the cycle of its bin and the next bin needs no adder in front of its table.

Context store
-------------

Each state takes half of a regfile word and is written with the mask.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - ``pStateIdx0``
   * - 23:10
     - ``pStateIdx1``
   * - 24
     - MPS
   * - 29:25
     - LPS table index ``q``
   * - 31:30
     - zero

The window sizes (``shiftIdx``) of both candidates are looked up in ``rdec_context_table`` and registered next to the slots.
The decided bin then picks one of two registered sizes, as it picks the source of the state, and the table is off the bin loop.
The residual control hands the store both raw candidates of the context map, the selects of the same-regfile check and the held slots of a bubble or a waiting step.
The window sizes and the forward matches are formed for all four slots at once, and only the selects come after the check, so the table and the slot comparisons do not wait for it.
The read address of each regfile is taken from the raw candidates without the word comparison.
Where both fall in one regfile, the first candidate is read unless the second is context-coded and either the first is not or the MPS predicts it.
If the two share a word, either address reads it, and if they do not, this is the candidate of the conflict rule below.
A state is written one cycle after its bin from the update register.
The next bin of the same context takes it from the update register, and the bin after that from the write register, because a read on the edge of the write returns the old word.
The source of the state (four regfile halves and the two registers) is decided on the edge that presents the addresses and kept one-hot in registers, so the regfile data meets a single AND-OR.

Context map
~~~~~~~~~~~

A slot is ``{regfile, word[5:0], half}``.
Increments are those of the reference model's flat tables.

.. list-table::
   :header-rows: 1

   * - Slots
     - Contexts
   * - 0 to 62
     - ``sig_coeff_flag`` 0 to 62
   * - 64 to 86
     - ``last_sig_coeff_x_prefix`` 0 to 22
   * - 88 to 119
     - ``abs_level_gtx_flag`` 32 to 63 (greater than 3)
   * - 120
     - ``abs_level_gtx_flag`` 68 (transform skip, greater than 3)
   * - 121 to 123
     - ``abs_level_gtx_flag`` 64 to 66 (transform skip, greater than 1)
   * - 124, 125
     - ``transform_skip_flag``
   * - 128 to 159
     - ``abs_level_gtx_flag`` 0 to 31 (greater than 1)
   * - 160 to 192
     - ``par_level_flag``
   * - 193 to 199
     - ``sb_coded_flag``
   * - 200 to 222
     - ``last_sig_coeff_y_prefix`` 0 to 22
   * - 223 to 225
     - ``coeff_sign_flag``
   * - 226 to 228
     - ``abs_level_gtx_flag`` 69 to 71

That is 124 states in the first regfile and 101 in the second, out of 128 each.
``scripts/gen_context_table.py`` holds the same map and refuses a slot outside the regfiles or taken twice.

The significance contexts stay together in the first regfile, and the greater-than-1 and parity contexts that can follow a significance flag are in the second.
The plan fixed the pair behind DR8 by splitting the significance contexts over both regfiles by the parity of their increment.
We did not do that, because it would put half of the significance candidates in the regfile of the greater-than-1 or parity candidate met at the same bin, a bubble at about every second coefficient of a dense block.
Instead the two significance contexts of a pair share one 64-bit word when their increments are 0 and 1 or 2 and 3 of a class.
The pair with increments 1 and 2 still falls in two words, and it is the first bubble case below.

Read-ahead and bubbles
~~~~~~~~~~~~~~~~~~~~~~

``rdec_residual_control`` runs the syntax one bin ahead.
In the cycle of a bin it forms the next step for a bin of 0 and for a bin of 1, and ``rdec_context_select`` maps both to their slots and presents them, one to each regfile.
The decided bin picks the step and the state at the start of the next cycle.
The scan position of a last-prefix candidate, and whether a transform-skip candidate stays at the current position, are taken from the current step rather than from the next state.
The next state's select over all steps also holds the last position, which waits for the suffix bins of the step before.

The template sums that the next significance and greater-than contexts need come from registers in the step state.
While position ``n`` decodes, the template of ``n - 2`` is gathered from the subblock's levels and the neighbour entries and loaded with the step that leaves ``n``.
Position ``n`` itself is still undecoded at that time, so its value is added on the way in when it is a neighbour of ``n - 2`` (scan positions 2, 3, 4, 13, 14 and 15), and again in the candidate when it is a neighbour of ``n - 1`` (scan positions 1 and 15).
The value added is the one of the branch being formed, so it does not wait for the bin.
A new subblock loads the template of position 14 in its ``sb_coded_flag`` cycle, and the last subblock of a block starts from zero because nothing around it is decoded.
The template of position 15, which the first significance context of a subblock needs, is registered in the step that leaves for the subblock (``SB_END`` or a skipped ``sb_coded_flag``).
It is formed from the entries of the next subblock, and the template write of that same step is taken in directly where it changes what the next subblock reads (its row entry, its column entry or the corner below its row).
It is loaded only when the step advances, so a step that waits for bits keeps the template of its own subblock.

The next subblock and the transform-skip neighbours of the current one are not formed from the subblock position in the cycle that needs them.
These registers are loaded on every advance:

.. list-table::
   :header-rows: 1

   * - Registers
     - Contents
   * - ``next_x``, ``next_y``, ``next_last``, ``next_right_edge``, ``next_bottom_edge``
     - the next subblock in coding order, whether it is the last one, and whether it lies on the right or bottom edge of the coded region
   * - ``at_end``
     - the current subblock is the last one of transform-skip coding
   * - ``row_nonzero``, ``row_negative``, ``column_nonzero``, ``column_negative``
     - transform-skip left and above neighbours of the subblock (nonzero and sign of the four entries)

``SB_END`` is never entered with a new position, so the next-subblock and neighbour registers there follow the current subblock.
``SB_FLAG`` always is, so a step that leaves ``SB_END`` or ``SB_FLAG`` loads them from the registered next subblock instead, with the template write of the step taken in as for the template of position 15.

Where both candidates fall in different words of one regfile, the candidate of the current context's MPS is read.
A bubble cycle (``evt_bubble``) follows only when the bin is the LPS, and then the other candidate is read.

.. list-table::
   :header-rows: 1

   * - Current bin
     - Candidates
     - Bubble
   * - ``abs_level_gtx_flag`` greater than 3 at scan position 1 or 15
     - two ``sig_coeff_flag`` contexts of the next position, increments ``c`` and ``c + 1``
     - when ``c`` is odd (increments 1 and 2 sit in different words), the bin is the LPS and pass 1 goes on at the next position
   * - ``sig_coeff_flag`` at scan position 1 of a subblock whose DC is still inferable
     - greater-than-1 contexts of position 1 and of the inferred DC
     - when the two offsets sit in different words and the bin is the LPS
   * - transform-skip ``sig_coeff_flag`` at scan position 14 with position 15 inferable
     - sign contexts of positions 14 and 15
     - when context 0 meets context 1 or 2 and the bin is the LPS
   * - every other bin
     - different regfiles, one word, or not both context-coded
     - never

The second and third rows were found by going through every pair of next steps.
The reference model counts the pairs of all three rows, and two cases aim at the second and third (see the verification document).
Neither row can cost a bubble, because its two candidates always name one context:

* With the DC inferable, positions 2 to 15 of the subblock are zero, and position 1 is zero on the branch that infers the DC, so the templates of position 1 and of the DC hold no level. Such a subblock never sits at the block's origin, so its DC lies on diagonal 4, 8 or beyond and position 1 on the next diagonal, in the same class of the greater-than-1 context.
* With position 15 inferable, positions 0 to 13 are zero, so the sign context of position 14 is 0. The neighbours of position 15 are positions 13 and 14, and position 14 is zero on the branch that infers position 15, so its sign context is 0 as well.

In ``inferred_dc`` the model meets the second row 501 times, 205 of them with the LPS, and in ``inferred_ts_last`` the third row 454 times, 215 with the LPS, with both candidates in one word every time.
The ``tools`` run of the top-level testbench and the unit bench both count the model's bubbles on these cases, 57 and 1, all from the first row.

A step that does not decode a context-coded bin (bypass bins, subblock bookkeeping) presents the context of the step after it, so no cycle is lost between them.
A step that waits for the beat register decodes no bin and presents the same candidates in every cycle.
A context-coded step that waits for bits reads the slots it presented again, so the held slots keep the candidate of the decided bin and, after a conflict, the word that was read.
The read addresses, the decoder enables and the bin event therefore follow every advance condition except the beat stall, and ``dq_ready`` only holds the step.

Residual syntax
---------------

The control follows clauses 7.3.11.11 and 7.3.11.12 of ITU-T H.266 and, where they differ, the reference model.
Regular coding walks the subblocks backwards in diagonal order, transform-skip coding forwards.

.. list-table::
   :header-rows: 1

   * - Step
     - Kind
     - Job
   * - block
     - internal
     - next coded block of the unit (Y, Cb, Cr; Cb only or Cr only in a joint unit), clears the template and levels
   * - ``transform_skip_flag``
     - context
     - when the descriptor marks it present
   * - last prefixes and suffixes
     - context, bypass
     - suffix bins folded one cycle later
   * - last position
     - internal
     - last subblock and position, LFNST and MTS conditions
   * - ``sb_coded_flag``
     - context
     - a skipped subblock writes zeros to the template in the same cycle
   * - pass 1
     - context
     - significance, greater-than-1, parity and greater-than-3 flags, quantizer state, the 1.75-bin budget
   * - items
     - bypass
     - ``abs_remainder`` and ``dec_abs_level``, one item at a time, prefix and suffix
   * - signs
     - bypass
     - four signs a cycle after the sign-hiding decision
   * - subblock end
     - internal
     - TransCoeffLevel, beat, template update, next subblock
   * - transform-skip passes
     - context, bypass
     - significance, sign, greater-than-1, parity, greater-than-3 to 9, then remainder, bypass sign and level mapping
   * - unit end
     - internal
     - unit-end beat with the unit record, return

The first cycle of the bypass items loads the item mask and decodes nothing.
From then on the pending item and whether it takes a remainder sit in registers, so no priority encoder stands in front of the bypass count.
A remainder prefix is decoded four bins at a time.
The Rice parameter is registered from the item's template, and it is only used once the item has spent a cycle in its prefix, because the level of the item before it is written in the item's first cycle.
When the prefix ends in its first group, which is the usual case, the item waits one cycle for the Rice parameter before its suffix.
The level of an item is formed in two stages after its last bin: the remainder from prefix, suffix and Rice parameter, then the level with the dependent-quantization zero position or the transform-skip mapping.
The first stage also registers the item's pass-1 level and the larger of its left and above levels.
Completed items are at least two cycles apart, so the level written by the second stage of one item is visible to the first stage of the next.
The next item starts two cycles after the last bin of the one before.
A regular remainder item therefore costs four cycles plus one for every four suffix bins, a transform-skip item three, and a transform-skip item beyond pass 1 two more for its sign.
Steps that may take bypass bins wait for a valid bit window whether or not they take one, which keeps the item logic out of the stall condition.

``rdec_template`` keeps, for each subblock row and column of a 32x32 region, the levels of the last subblock decoded in it: the left two columns and the top two rows (6 bits each) in regular coding, the right column and bottom row with their signs (17 bits each) in transform-skip coding, and position 0 of the previous subblock of each row.
That is 1,148 flip-flops.
The entries are packed vectors, written by a loop, because as arrays synthesis made them memories whose read ports absorbed the subblock position register (see the timing notes below).

``rdec_level_assembly`` holds the 16 levels, signs and quantizer states of the current subblock and forms TransCoeffLevel in the cycle of the beat: ``2 * AbsLevel - (QState > 1)`` under dependent quantization, the sign-hiding parity otherwise.
A decode error is raised exactly when a TransCoeffLevel, after its sign, sign hiding and dependent quantization, falls outside -32768 to 32767, in every coding mode.
The unit still decodes to its end and returns with flag bit 7 and ``evt_decode``.

The level, quantizer-state and template writes of a step are formed for a bin of 0 and for a bin of 1, enables and values alike, and the decided bin picks them in the storage after the position decode.
The transform-skip greater-than level adds 2 before that select.
A ``sb_coded_flag`` step clears the levels whatever its bin, so the bin stays off the clear of about 300 registers.
The levels are zero at that step anyway, because only the subblock end and a skipped ``sb_coded_flag`` lead to it, both clear them, and no level is written in between.
A beat is sent for every subblock whose ``sb_coded_flag`` is 1, decoded or inferred, then one unit-end beat per well-formed unit.

Verification
------------

The unit bench (``tests/unit/rdec_entropy_tb.sv``, run by ``tests/unit/run_entropy.sh``) feeds the descriptors, states and words of each case in ``tests/cases`` into ``rdec_entropy`` and compares every return with ``ret.hex`` and every beat with the reference model, whose expected beats ``tests/unit/entropy_vectors.py`` writes.
``STALL`` sets the percentage of cycles in which ``prs_ret_ready`` and ``dq_ready`` are low.
``SIMULATOR=icarus`` runs the same bench four-state in Icarus, where it also fails on an unknown handshake, event, returned field, or beat field while ``dq_valid`` is high.
That check was seen to fail (119 errors on the ``small`` case) with the reset of the return register taken out.

The ``narrow`` case comes from ``tests/unit/entropy_cases.py``, not from the model's case list.
It holds blocks one subblock high or wide with uniform levels, where the subblock just finished is the neighbour of the next one and its template entries must be taken in the cycle they are written.
None of the other cases reaches that bypass: with any one of its three terms (row, column, corner) taken out, the other eight cases still passed and ``narrow`` failed (first mismatch at beats 1, 47 and 131).

.. list-table::
   :header-rows: 1

   * - Case
     - Units
     - Beats
     - Context bins
     - Bubbles
     - Busy cycles
   * - dense
     - 2
     - 130
     - 3,742
     - 1
     - 15,414
   * - isp
     - 5
     - 18
     - 207
     - 0
     - 342
   * - malformed
     - 18
     - 49
     - 508
     - 0
     - 845
   * - sizes
     - 42
     - 108
     - 1,171
     - 2
     - 1,983
   * - narrow
     - 20
     - 164
     - 4,333
     - 1
     - 8,273
   * - small
     - 3
     - 9
     - 67
     - 0
     - 123
   * - tools
     - 34
     - 550
     - 14,605
     - 5
     - 25,611
   * - wavefront
     - 13
     - 61
     - 737
     - 1
     - 1,166
   * - workload
     - 16
     - 126
     - 2,492
     - 3
     - 3,421
   * - held
     - 36
     - 72
     - 1,136
     - 3
     - 2,766
   * - inferred_dc
     - 16
     - 676
     - 12,788
     - 57
     - 16,443
   * - inferred_ts_last
     - 16
     - 624
     - 12,422
     - 0
     - 15,837

Every case passes in Verilator with no stalls, with ``STALL=30`` and with ``STALL=70`` (seed 7), and in Icarus with no stalls.
The last three cases were run later in the same four ways, alone (``CASES="held inferred_dc inferred_ts_last"``), with the bubble counts above in each.
That bench offers every word of a unit without holding one back, so ``held`` does not reach the held slots there.

``GAP`` sets the percentage of cycles in which the parser of the bench leaves a gap before its next word.
Every run also checks that the bit window is valid whenever a remainder item waits for its Rice parameter (``RICE WAIT WITHOUT BITS``), since the control would otherwise lose the parameter and never end the item.
The default run meets 2,395 such waits over the twelve cases.
The check was seen to fail (``dense`` with ``GAP=99``) on a copy of the RTL whose wait consumes four bypass bins.

With ``GAP=50`` every case passes.
Up to commit d6f5627, ``sizes`` failed with ``GAP=80`` and above on the returned bit position of units that have no coded block (four at ``GAP=80`` and ``GAP=90``, seven at ``GAP=95`` and ``GAP=99``), in the RTL of the freeze as well as the later one.
Such a unit decodes no bin, and when it ended before its first chunk was taken the position came back at the start of that chunk, without the bits of the chunk that precede the unit (39 came back as 32).
The fix (commit 6f4b320, reason this failing run) keeps a flag, cleared by the ``prs_ad`` transfer and set by the first chunk taken, and returns the start position itself while it is clear.
Release 1.1 does not have it. Release 1.2 adds it to release 1.1's layout by ECO, with the RTL change kept as ``eco/rtl.patch`` (return-position ECO document).
With it every case passes with ``GAP=0``, ``80`` and ``99``, with ``GAP=99`` and ``STALL=30`` or ``70`` (seed 7), and in Icarus with ``GAP=90``, and the default run keeps every cycle, busy and bubble count.

The cases above are those of the default run.
``tests/unit/entropy_cases.py`` also writes two cases in ``tests/cases/precondition``, which break a rule of the interface document (section Descriptors) and fail in the unit bench with a time-out.
``CASES_DIR=tests/cases/precondition`` runs them.

Bin rate
~~~~~~~~

On the model's dense case (run ``dense`` of the unit bench, no stalls) pass 1 runs at one context-coded bin a cycle: 3,742 bins with one bubble.
The two dense units together take 15,414 busy cycles, of which 5,988 decode bypass bins (18,523 bins, 3.1 a cycle).
Before the Rice parameter and the pending item were registered they took 14,195, so the item changes cost 1,219 cycles (8.6%) and no context-coded bin.
A dense unit is bound by its remainders and their item overhead, about 7,700 cycles each, far above the 384 cycles of an ordinary unit.
The workload case takes 3,423 busy cycles for 16 units (214 a unit) against 3,348 before.

Timing
------

The unit timing runs are ``make -C flow/unit entropy`` and ``make -C flow/unit binloop``, with their settings in ``flow/unit/config.mk`` and the constraints next to it.
Each run copies the kit to ``build/entropy/platform`` with the project's platform script, then runs ORFS synthesis, floorplan, global placement and resizing (up to stage 3_4) on ASAP7 at the slow corner (``CORNER=WC``) with LVT, RVT and SLVT cells, and reports with OpenSTA and placement parasitics into ``build/entropy/orfs/<unit>_timing.rpt``.
Synthesis runs with ``SYNTH_ARGS = -noabc`` and no adder map, the settings of the top-level flow, so the unit figures predict the top-level run.
Earlier unit runs used the ORFS default (ABC inside ``synth``), and their figures are marked below.
``RTL=<folder>`` runs the same flow on a copy of the sources and ``TAG=<name>`` keeps its results apart.
The clock is 1,111 ps with 33 ps setup uncertainty, 5% derates, and 10% on the macros for their typical-only view.
The parser ports take 440 ps outside, the ``dq_`` and event ports 300 ps.

Bin loop
~~~~~~~~

``rdec_binloop`` puts ``rdec_arith_decoder`` and ``rdec_context_store`` between registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells after synthesis
     - Worst slack
     - Worst path
   * - window size looked up behind the candidate select (ABC in synthesis)
     - 7,340
     - +0.8 ps
     - registered select through the slot select and the window-size table into ``update_value[25]``
   * - window sizes registered with the candidates (top-level settings)
     - 7,888
     - +30.9 ps
     - registered select through the state source and the decision into ``buffered_bits[6]``; ``update_value`` at +60.1 ps

The regfile read itself is 239.8 ps with the derate.

Whole decoder
~~~~~~~~~~~~~

``make -C flow/unit entropy`` synthesizes and places ``rdec_entropy`` alone under the same constraints.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells after synthesis
     - Worst slack after placement
     - Worst paths
   * - first RTL, ABC in synthesis
     - 30,397
     - -1,089.7 ps
     - syntax state through the shared template gather and the next steps of both bins into the candidate addresses; Rice parameter into the bypass count
   * - previous RTL, ABC in synthesis
     - 30,443
     - -324.7 ps
     - ``dq_ready`` into the read addresses (-324.7 ps); regfile data into ``pick_zero`` (-311.7 ps) and into the read address (-302.4 ps); level registers (-271 ps)
   * - previous RTL, top-level settings
     - 30,651
     - -367.8 ps
     - step register ``s.ys`` through the template gather and the same merged logic into the read addresses and the forward matches
   * - previous RTL, top-level settings, template of position 15 registered
     - 31,990
     - -253.4 ps
     - step register ``s.xs`` through the next step and the context map into the window-size registers (-253.4 ps), ``pick_zero`` (-248.6 ps) and the read addresses (-244.4 ps)
   * - next subblock registered
     - 31,989
     - -294.8 ps
     - ``s.ys`` and ``s.xs`` through the template entries of the current subblock and the transform-skip neighbours into the window-size registers, ``pick_zero`` and the read addresses
   * - transform-skip neighbour flags registered as well
     - 32,737
     - -134.7 ps
     - level register ``level[6]`` into the read address (-134.7 ps); block index ``s.block`` into the window-size registers (-134.5 ps); ``s.xs`` into the step register (-121.6 ps)
   * - block size and level nonzero flags registered as well (not kept)
     - 32,845
     - -158.0 ps
     - scan position ``s.n`` into the window-size registers, ``pick_zero`` and the read addresses
   * - RTL at -134.7 ps with the candidate lookups before the same-regfile check
     - 33,300
     - -147.3 ps
     - level registers through the item mask, the priority encoder and the level select into ``item_remainder_q`` (-147.3 ps); block index into the window-size registers (-109.6 ps)
   * - present RTL: remainder condition formed at every position as well
     - 33,562
     - -94.5 ps
     - regfile data through the pass-1 decision into the level registers (-94.5 ps); block index ``s.block`` into the window-size registers (-89.7 ps) and ``pick_zero`` (-87.7 ps)

The regfile-to-address and ``dq_ready`` paths of the runs at -324.7 ps and -367.8 ps were traced in their netlists.
Both entered the candidate logic itself, long before the final read-address select, for two reasons:

* The template entries of ``rdec_template`` were arrays. Synthesis inferred memories from them and merged the subblock position register (``s.xs``, ``s.ys``) into their read ports, which made the reads transparent to the template write of the same cycle. The write enable (the advance and the decided bin) and the next position after the decision then stood in front of every template read, so ``dq_ready`` and the regfile data reached the candidate addresses. The entries are now packed vectors and stay flip-flops.
* Resource sharing merged seven ``16'd1 << n`` shifters of different steps (pending item, sign picks, greater-than-3 flags, sign hiding, sign writes) into one, with the step, the decided bin, the advance and ``item_complete`` selecting its input. The merged shifter fed the next step of both candidates. The position masks are now built from comparisons, and a yosys run of the present RTL with the same options shares no cell.

A cone check on the gate netlist of that yosys run finds no combinational path from ``dq_ready`` to the regfile read addresses.
The other changes of the run at -253.4 ps:

* The read addresses, ``context_go``, ``bypass_go`` and the bin event use the advance condition without the beat stall (``go_step``), see the read-ahead above.
* The window sizes of both candidates are registered with them (bin loop above).
* The template of position 15 of the next subblock is registered (read-ahead above), so the first significance context of a subblock no longer needs the gather behind the step register.
* The first value stage registers the item's pass-1 level and its larger neighbour, which took the level multiplexers and one comparison out of the transform-skip mapping.

The worst endpoints of each group after placement:

.. list-table::
   :header-rows: 1

   * - Paths
     - Previous RTL (ABC)
     - Previous RTL (top-level settings)
     - RTL at -134.7 ps
   * - ``dq_ready`` to any register
     - -324.7 ps
     - +143.3 ps
     - +144.2 ps
   * - regfile data to the read addresses
     - -302.4 ps
     - +238.1 ps
     - +290.0 ps
   * - regfile data to the forward matches
     - -311.7 ps
     - +229.6 ps
     - +312.1 ps
   * - step register to the window-size registers, forward matches and read addresses
     - not reported
     - -253.4 ps
     - -134.5 ps
   * - level registers to the read addresses
     - not reported
     - -170.8 ps
     - -134.7 ps
   * - step register to ``entry_template``
     - none
     - -165.4 ps
     - -78.4 ps
   * - step register to the step register
     - not reported
     - -145.4 ps
     - -121.6 ps
   * - ``range`` to the level registers (pass-1 decision)
     - -271 ps (from a control register)
     - -109.6 ps
     - -83.1 ps
   * - any register to ``offset`` (bin loop)
     - not reported
     - -90.5 ps
     - -83.1 ps (from ``bypass_used_q``)
   * - regfile data or ``select`` to ``update_value``
     - not reported
     - -44.0 ps
     - -23.8 ps

The previous run was limited by the subblock order.
``s.xs`` and ``s.ys`` formed the next subblock (forward or reverse diagonal, clipped to the coded region), which then chose the step after ``SB_END``, indexed the coded flags of the template and gave the ``sb_coded_flag`` context, all ahead of the context map.
Registering the next subblock (first row of the changes below) removed that chain but left a second one at the same depth, so that run alone came out worse (-294.8 ps).
Its worst path, traced through the fan-in of each gate, read the template entries of the current subblock at ``s.xs`` and ``s.ys``, reduced them to the nonzero flags of the transform-skip neighbours and went on through the sign or significance context into the context map.
With those flags registered as well the worst slack is -134.7 ps.
The changes of the RTL at -134.7 ps:

* The next subblock, its last-subblock and edge flags, and ``at_end`` are registered (see the read-ahead above).
* The transform-skip neighbour flags of the subblock (nonzero and sign of the row and column entries) are registered in the same way.
* ``entry_template`` is loaded only when the step advances. Before, a ``sb_coded_flag`` step that waited for bits reloaded it with the template of the subblock after the next one. None of the cases stalls there, so no test showed this.

A third run also registered the block size and coding (``luma``, ``ts_coding``, the sizes and subblock counts, loaded for the block of the next state) and the nonzero flags of the levels.
It came out at -158.0 ps with a total negative slack of -105.7 ns against -81.4 ns and was not kept.
Its worst path starts at the scan position ``s.n``, meets the block sizes in its first gates (the last-prefix comparisons) and then the last position and the bypass bins, so it runs through the select of the next step over all steps.
In the run kept, no path from ``s.n`` was among the 40 worst endpoints (all below -94 ps). Each variant was run once, so we cannot tell how much of the difference comes from the change and how much from synthesis and placement.

Candidate lookups and remainder condition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run at -134.7 ps ended in the read addresses, the window-size registers and the ``pick_`` registers, all behind the slot select of the same-regfile check.
The check compares the words of both candidates, and the select, the table lookup (or the forward match) and the regfile select of the address then came in series after it.
We moved the lookups and matches in front of the select and formed the regfile addresses from the raw candidates (see the context store above).
The slot registers and ``presented_*`` still take the selected slot, but they are not read in the same cycle.
That run came out at -147.3 ps, but the read-address, window-size and ``pick_`` groups had all moved by 19 to 31 ps, and the step register group by 42 ps.
Its new worst path was the first cycle of the bypass items, where the level nonzero flags form the item mask, the priority encoder picks the first item, and the level at that position is selected and compared against 2 or 10.
The same endpoint was at -105.6 ps before, so most of that loss is placement noise on a path that was already long.
The remainder condition is now formed for every position in parallel and only picked by the first item, which takes the level select and the comparisons off the encoder.

Worst slack of each group after placement, reported from the placed databases by ``flow/unit/groups.tcl`` (run with the settings of ``timing.tcl``):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - RTL at -134.7 ps
     - Candidate lookups
     - Present RTL
   * - regfile read addresses
     - -134.7 ps
     - -103.3 ps
     - -71.7 ps
   * - window-size registers
     - -134.5 ps
     - -109.6 ps
     - -89.7 ps
   * - ``pick_`` registers
     - -126.8 ps
     - -108.5 ps
     - -87.7 ps
   * - step register
     - -121.6 ps
     - -79.5 ps
     - -64.8 ps
   * - ``item_remainder_q``
     - -105.6 ps
     - -147.3 ps
     - -47.9 ps
   * - ``rice_q``
     - -85.2 ps
     - -102.2 ps
     - -74.0 ps
   * - level registers
     - -94.3 ps
     - -74.7 ps
     - -94.5 ps
   * - ``offset``
     - -83.1 ps
     - -70.4 ps
     - -80.1 ps
   * - ``entry_template``
     - -78.4 ps
     - -46.7 ps
     - -35.4 ps
   * - ``update_value``
     - -23.8 ps
     - -28.4 ps
     - -50.2 ps
   * - total negative slack
     - -81.4 ns
     - -68.4 ns
     - -64.1 ns

Each run was made once.
The groups the changes aimed at (read addresses, window sizes, ``pick_``, ``item_remainder_q``) improved in both steps, while the level registers, ``offset`` and ``update_value`` moved by up to 26 ps with no change to their logic.
The bin rate and the bubble counts of every case are unchanged.

The goal of -56 ps is not met, and the present RTL misses it by 38.5 ps.
The worst paths now start at the regfile data (pass-1 decision into the level registers and ``offset``) and at the block index ``s.block`` (window sizes, forward matches, read addresses).
The next cuts we see, none of them tried:

* Register the block size and coding again, and split the next-step select so that the steps of pass 1 do not share their gates with the last-prefix and last-position steps. The block index is now the start of the worst read-ahead paths.
* The bin loop is slower inside the whole decoder (-80.1 ps at ``offset``, -94.5 ps at the level registers) than in its harness (+30.9 ps), so its placement needs a look as well.

Next-step loop in the whole block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 11 ended with setup at SS 14.3 ps short over 48 endpoints, every one on the next-step loop.
We read its worst path into each family cell by cell in the final database, with the sign-off wires:

* From ``bypass_used_q`` through about 25 gates into the context slots, window sizes, forward matches, presented slots and the second regfile's read address. The suffix bins of the step before formed the last position, the last position formed the scan position of the next state, and the read-ahead took the scan position of a last-prefix candidate and the same-position test of the transform-skip candidates from that next state.
* From the regfile data and the arithmetic decoder into the level and template registers. The bin was decided about 650 ps after the clock, and about 380 ps of logic followed it: the buffering of the bin to its loads, the choice of the write and of the clear of some 300 registers, and the adder of the transform-skip greater-than level.

The change (commit 47b01fe) takes the candidates' scan position and same-position test from the current step, forms the level, quantizer-state and template writes for both values of the bin so that the bin picks them last, moves the adder ahead of the select, and keeps the bin out of the clear (see the storage above).
Every register and cycle stays as it was.
Two other candidates were not taken. Forming the slot selects and read addresses for both values of the bypass flag was not needed, because the worst read-ahead paths no longer start at the flag once the scan position comes from the current step. Writing the levels a cycle after their bin would need forwarding into the template gather, which reads the level of the position decoded in the cycle before.

The flow synthesizes with ABC's delay script, and small changes move its mapping a long way.
In the decoder placed alone (``make -C flow/unit entropy``) the old RTL came out at -18.4 ps and three forms of the change at -86.0, -92.1 and -125.7 ps, with groups that the change does not touch (``offset``, ``rice_q``, ``entry_template``) moving as much as those it does.
The whole block after placement, in two clean builds with 8 threads, reads as follows, from the flow's placed database with placement wires and ideal clocks:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Commit 2704827 (old RTL)
     - Commit 47b01fe
   * - regfile read addresses
     - -22.9 ps (``bypass_used_q``)
     - +5.3 ps (step register)
   * - window-size registers
     - -40.4 ps (``bypass_used_q``)
     - +1.8 ps (step register)
   * - ``pick_`` registers
     - -34.0 ps (``bypass_used_q``)
     - +6.1 ps (step register)
   * - context slots
     - -35.5 ps (``bypass_used_q``)
     - +11.8 ps (step register)
   * - presented slots
     - -38.6 ps (``bypass_used_q``)
     - +10.9 ps (step register)
   * - level registers
     - -8.0 ps (regfile data)
     - +4.6 ps (``range``)
   * - template entries
     - -21.8 ps (``range``)
     - +17.0 ps (``range``)
   * - step register
     - -4.6 ps
     - +14.2 ps
   * - ``offset``
     - -7.8 ps
     - +8.3 ps
   * - ``update_value``
     - -6.4 ps
     - -4.2 ps
   * - worst slack, total
     - -40.4 ps, -3.73 ns
     - -4.2 ps, -0.006 ns

The bin loop harness (``make -C flow/unit binloop``), whose modules the change does not touch, was run again on the present context store ports: +44.2 ps, worst from ``range`` into ``offset``, with ``update_value`` at +59.9 ps.

Run 13, the clean build of this change, ended 7.9 ps short at SS after routing and the ECO, and at global routing its worst read-ahead paths started at ``sign_mask`` and ran through the four sign picks into the step register's select: the signs step ended when the mask was empty after the picks.
A second change (commit d6f5627, reason run 13) ends the signs step from the saturated population count that already gives the bypass bin count: the mask is empty after four picks exactly when it holds four bits or fewer.
The picks still form the mask of the next cycle, which no step select reads.
A sequential equivalence check (yosys ``equiv_make``, ``equiv_simple -seq 4``, ``equiv_induct -seq 4`` on ``rdec_residual_control`` with its level, template and context-select modules) proved it equal to the RTL of 47b01fe, and the same check failed on a copy that ends the step at three bits or fewer.

Open items
----------

* ``rdec_entropy`` placed alone misses the period by 18.4 ps on the frozen RTL and by 86.0 to 125.7 ps on three forms of the next-step change, as ABC's mapping moves (see the timing above), so the goal of -56 ps is met only by the frozen RTL there. In the whole block after routing and the ECO the change took setup at SS from -14.3 ps (run 11) to -7.9 ps over 7 endpoints (run 13). With the sign picks' end from the population count (d6f5627) and the ECO's flip-flop swaps, run 14 met it by 0.086 ps; run 15, the same RTL with the return-position fix, missed by 16.0 ps after its ECO, as ABC's mapping moved again (-53.3 ps at global routing against -15.1 ps in run 14). With the macros' clock buffers on ``BUFx16f`` (the second regfile's reads were late under a ``BUFx8``) and the scan-input skew rule, run 18 on the same netlist missed by 3.1 ps at sign-off, on reads of the second regfile into level registers.
* The dense bin rate is bound by the bypass items, which now cost one cycle more each (see the bin rate above).
* The second and third rows of the bubble table never cost a bubble in any stream (see the read-ahead above), so every bubble comes from the first row. The ``inferred_dc`` and ``inferred_ts_last`` cases aim at the steps of the other two, and the top-level testbench checks ``BUBBLE_COUNT`` after each against the model.
* The held slots (a step waiting for bits after a decided bin, or after a conflict that read the predicted candidate) are reached only by the ``held`` case of the top-level testbench, whose parser holds back one word of a unit. The unit bench never lets the decoder run dry inside a unit.
* Outside a bubble, the first held slot could equally be the raw slot of the decided candidate. The two differ only in the read address of the regfile that the held step does not use, so no test can tell them apart.
* The template store covers a 32x32 region, and a transform-skipped luma block 64 samples wide or tall does not end its unit. The interface document, section Descriptors, makes it a rule that the parser does not send one. The block does not check the rule.
* The ``dq_`` data fields are not reset. They are qualified by ``dq_valid``, and the Icarus run of the unit bench checks that they are known whenever it is high.
