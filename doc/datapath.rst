Boulder-RDEC datapath
=====================

The datapath takes the entropy decoder's subblock and unit-end beats, dequantizes them, holds a unit's coefficients in a ping-pong buffer, sends them to the inverse transform, takes the residuals back in unit order and hands them to reconstruction through a FIFO.
The register block and the clock and reset logic of the top level are described here too.
Ports, descriptors, word formats and registers are in the interface document, and the internal ``dq_*`` channel is in the specification.

Every port register of the transform, reconstruction and AXI interfaces sits at its pin.
An output register holds or advances on the incoming ready pin itself, and the logic behind it only sees a registered copy of that ready.
Inputs are registered at the pin with a skid buffer, and their ready comes from a register.
Valid and ready outputs are ANDed with their domain's synchronized reset after the port register.

Dequantization
--------------

``rdec_dequant`` takes one beat into an input register and runs it through ``LANES`` copies of ``rdec_dequant_lane``.
The level scale and the net shift are decoded from the beat's ``dq_qp``, sizes and flags before the input register, which holds them with the levels.
With 16 lanes a subblock takes one cycle.
With fewer lanes (8 to 15) the input register holds the beat for two passes, and the first pass's results wait in a holding register until the second pass completes the word.
Unit-end beats take one pass and leave in order with the subblocks.

The scaling follows H.266 section 8.7.3 with the flat matrix entry m = 16:

* ``rectNonTsFlag`` is set for an odd size sum when the block is not transform-skipped.
* ``bdShift = 5 + rectNonTsFlag + ((log2W + log2H) >> 1) + dep_quant`` for a transformed block, and ``bdShift = 10`` for a transform-skipped block, with no size term and no dependent-quantization term.
* ``qP`` is incremented by one when dependent quantization applies, which is never in a transform-skipped block, and the level scale is {40, 45, 51, 57, 64, 72} or {57, 64, 72, 80, 90, 102}.
* The result is rounded with ``bdOffset`` and clipped to -32768 to 32767.

A lane has four registered stages: the seven partial products of the level reduced by full adders to a sum and a carry word, their sum as the 23-bit product (carry select at bit 12), the product aligned by the net shift ``bdShift - 4 - qP / 6`` (from 9 right to 9 left) with one fraction bit kept, and the rounded and clipped result.
From the input register to the output word there are four cycles.
The aligned value saturates at 18 bits, which leaves the final clip unchanged and keeps the last stage short.
The whole pipeline stalls together when its output word is not taken.
Each stage bank is clocked through its own clock gate, enabled by the stage advancing with a valid beat.

Coefficient buffer
------------------

``rdec_coef_buffer`` has two halves, each four ``rdec_sram_256x64`` macros on one address.
Slice k holds coefficients 4k to 4k+3 of every word, which is row k of the subblock.

.. list-table::
   :header-rows: 1

   * - Words in a half
     - Contents
   * - 0 to 127
     - luma; unit p of a group starts at 32p, and an ordinary unit uses 0 to 63
   * - 128 to 191
     - Cb
   * - 192 to 255
     - Cr

Inside a block the word is ``ys * (coded width / 4) + xs``, where the coded region is at most 32 x 32, so the address is formed by OR without an adder.
The luma offset comes from the number of units already written into the half, not from the descriptor's ``part``.
The sizes of a beat (``dq_log2w`` and ``dq_log2h``) are those of its own block, so a chroma beat carries the chroma size, one less than the luma size.

Write side
~~~~~~~~~~

Subblock beats are written into the write half, and a bitmap of 256 bits per half records which words were written.
A unit-end beat stores the unit record and lists the unit's blocks in unit order (luma when the unit has one, then Cb and Cr, or only the coded chroma block of a joint unit).
Blocks that go to the transform and transform-skipped blocks are listed apart, each list up to eight blocks for the half, and a unit with at least one block also goes on the half's list of units.
Units with the error flag add no block.
When the beat carries ``group_end``, the half is handed to the read side and the write side moves to the other half.
The buffer's ready is low while the write half is still held by the read side, so ``dq_ready`` falls when no half is free.

Read side
~~~~~~~~~

The read side has two walks (``rdec_coef_walk``), one for the blocks that go to the transform and one for the transform-skipped blocks.
Each walks every word of its own list of a full half in raster order of subblocks, and goes on to the other half's list when it is full.
Each walk has its own launch and macro registers, so both launch in one cycle when they read different halves, and on one half the bypass walk goes first.
A word passes these stages, each one cycle:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - position
     - next word of the walk, its address and whether it lies outside the coded region
   * - launch
     - the address register that drives the macros; a word is zero-filled when it is outside the coded region or its bitmap bit is clear, and it then reads no macro
   * - macro
     - the macros take the address at this edge
   * - slice
     - the half select and the zero fill, into the slice register, or into the bypass queue for a transform-skipped word, which ends there
   * - port
     - the transform port register on the east edge

From the edge that launches an address to the edge that launches the word at ``xfm_coef_data`` there are 3 cycles (the limit is 4).
A word sampled at the port at edge t was therefore read by the macro at edge t - 3.

Every word launched to the transform carries a 4-bit serial number, and the port takes only the word whose number is the next expected one.
When the transform stalls, the port holds its word on ``xfm_coef_ready`` and the slice word is lost.
One cycle later the transform walk is rewound to the first word not yet taken, its descriptor is reloaded, and the walk is launched again.
Words launched before the rewind carry stale serial numbers and are dropped.
Reading again is harmless because the half being read is never written, and no 256-bit skid buffer is needed.
A stall costs up to five cycles after ``xfm_coef_ready`` returns: the next word reaches the port seven cycles after the first stalled edge, and the walk is relaunched every six cycles while the stall lasts.
This holds for every transformed block, also next to a transform-skipped one, except that a bypass word launched from the same half in the meantime takes that cycle first.
Every word at the port was read exactly 3 cycles before.

A half is released to the write side when the transform has taken its last transformed word, its last transform-skipped word has been read and all its units have been announced.
A walk may move on to the other half before that, and a half that a walk has launched to its end is not walked again by it until it is released.
A rewind discards every later launch, so it clears the transform walk's marks.
The transform walk passes a half with no transformed block only once every word it launched is taken, because a rewind could otherwise walk back across that half and then skip a group.

Transform-skipped blocks
~~~~~~~~~~~~~~~~~~~~~~~~

A transform-skipped word goes from the macro stage into a bypass queue of four words, which feeds the residual return, instead of to the transform port.
The return takes words in unit order, so a bypass word waits in the queue until the return has taken the residuals of the blocks before it in the unit.
The bypass walk launches a word only while the queue has room for it, counting the words in flight, so a bypass word is never refused and never read twice.
Four words cover the four cycles from a take to the arrival of the word launched for it, so the queue sends one word a cycle.
The transform walk does not wait for bypass words, so it runs ahead into the next unit while they wait, and the transform stays fed.
Neither a transform that holds a unit's residuals until it has taken the unit's last transformed word nor one that returns word by word with a small queue can hang the block, because each walk follows the return's order within its own list and the bypass walk is stopped only by its own queue.
A 64x64 unit with transform-skipped chroma blocks leaves every 384 cycles when it decodes within 384 cycles and the transform can hold its latency plus 7 words whose residuals the block has not taken (23 at a latency of 16).
In the ``ts_sparse`` case of the ``workload`` run, with Cb, Cr or both skipped over twelve units, ``ts_sparse_unit_cycles`` is 384 at a transform latency of 16.
The units of ``ts_rate`` decode in about 517 cycles and leave every 522 (``ts_unit_cycles_latency1`` and ``ts_unit_cycles_latency16``).

Units are announced to the residual return in order, with their unit records, as soon as their group is complete and the return's unit queue has room for eight more units.
The return cannot take a word before it knows the word's unit, and words launched before the announcement wait at the transform or in the bypass queue.

Residual return
---------------

``rdec_residual_return`` registers ``xfm_res_*`` at the pin and keeps a second word in a skid register, so ``xfm_res_ready`` is a register.
A queue of 16 unit records tells it which word comes next.
From the head unit it derives the expected info of every word and whether the word comes from the transform or from the coefficient buffer's bypass, then takes that word into its input register behind a 2:1 source mux.
A bypass word reaches that mux unchanged, because the residual of a transform-skipped block is its dequantized coefficient (r = d, H.266 clause 8.7.2).
A returned info that differs from the expected one raises ``evt_order``, and the expected info is used from then on.

The output stage forms the joint Cb-Cr residual.
The other component is ``(CSign * c) >> 1`` in modes 1 and 3 and ``CSign * c`` in mode 2, with ``CSign = 1 - 2 * jcc_sign``, clipped to 16 bits, and the FIFO gets Cb as the first word and Cr as the second.
The input and output stages stall together on the FIFO's ready.
``rec_info`` bit 19 is set for transform-skipped blocks, and bit 18 of a joint unit moves to the last Cr word.

Reconstruction FIFO
-------------------

``rdec_recon_fifo`` has six ``rdec_sram_256x64`` macros that hold 1,536 words of 64 bits, one 64 x 64 unit.
The 64-bit part p of the stream sits in macro p mod 6 at row p / 6, so the four parts of a residual word use four different macros.
A word cannot be written and another read in the same cycle (eight accesses on six macros), so the FIFO has a cut-through path.

The south port is a two-entry buffer: the port register and a spare.
Both move on ``rec_ready`` itself.
The FIFO offers at most one word a cycle to this buffer, chosen in this order:

#. the held first Cr word of a joint block (below);
#. the word read from the macros at the last edge, if it is the next one to leave;
#. the residual return's output word, cut through, while the macros are empty and the spare is free.

A word from the macros that finds the buffer full is read again, as in the coefficient buffer.
A cut-through word never finds it full, because it is only offered while the spare is free.

The read pointer moves back to the head in the cycle after such a refusal (a rewind), and the word is read again from there in a later cycle.
A read is never issued in the rewind cycle itself.
The refusal leaves the spare full and ``ready_q`` low, while a read needs one of them clear.
This was proved by k-induction on the FIFO alone.
The read address therefore always comes from the read pointer, and the FIFO has no address path from the head to the macros.

Words go into the macros only while the spare is full, that is while reconstruction holds back.
Reads have priority, and the return stalls (and ``xfm_res_ready`` falls) in any cycle in which a word can neither cut through nor be written.
Once reconstruction takes words again the macros drain and cut-through resumes.
Writing whenever no read is pending would leave the FIFO alternating reads and writes at half rate for the rest of the stream.

The FIFO's control runs on flags rather than on the count after the current commit.
The count register is decoded for empty, one word and full, and the head is kept together with its successor.
The read pointer and the read index are compared with both the head and its successor, and the late commit only selects between the two results.
Each bank's row and part are decoded from the read pointer and the tail in parallel, and the late read decision only selects between them.

The macros carry no word info.
A queue of up to eight runs keeps the info of the next word of each stored stretch of one block, and stepping that info in raster order gives the info of the following words.
The head run is held in its own register, which steps in place, so the end-of-block flag of the head needs no 8-to-1 mux and the queue entries are written only when a run is opened.

Joint Cb-Cr rule
~~~~~~~~~~~~~~~~

A joint word is accepted only when the earlier contents have drained and its Cb word can cut through.
Otherwise the return is held and ``xfm_res_ready`` stays low.
The first Cr word is kept in a hold register and the others are written to the macros once.
Reading starts at the edge after the block's last word is accepted: the hold register leaves first, while the macros read the second Cr word.
Without the hold register the first read would collide with the last write and cost a cycle per joint unit.
A 64 x 64 joint unit therefore leaves in 256 + 64 + 64 = 384 cycles, with the input held during the last 64, and the next unit cuts through on the cycle after the last Cr word.

Registers
---------

``rdec_axi_regs`` implements the register table of the interface document on ``axi_clk``.
``awready`` and ``wready`` are one register, which rises for one cycle when both valids are high and no write response is pending.
The write takes effect one cycle after its transfer, together with ``bvalid``.
``arready`` is a register, low from the read transfer until the read data has been taken.
``axi_rdata`` loads only when ``rvalid`` is low, so it needs no hold path, and ``axi_irq`` is registered.

Events are one-cycle pulses on ``clk``.
Each sets a pending bit in the core domain, and the pending bits are cleared at the ``clk`` edges that are also ``axi_clk`` edges, where the register domain takes them into ``ERROR`` and ``EVENT``.
The counters and the inputs of ``STATUS`` are registers on ``clk``.
Each counter (``rdec_axi_regs_counter``) has two 16-bit halves, and the upper half steps on a registered flag that marks a lower half of all ones, so the value is exact at every edge.
``COEF_STALL`` and ``REC_STALL`` count the cycles with valid high and ready low at the ports, taken into a register with reset, so they lag by one cycle and read 0 after every core reset.

Clocks and resets
-----------------

``axi_clk_en`` goes through two registers without reset, the first at the pin, into the enable of an ``rdec_clock_gate`` on ``clk``.
The gated clock is ``axi_clk`` and rises on the SoC's own AXI edges.
The first edge after the enable starts toggling is skipped.
The second register also tells the core domain which ``clk`` edge is an ``axi_clk`` edge.
Both clocks share one tree and are timed as synchronous, so no synchronizer stands between them.

``rst_n`` and ``axi_aresetn`` each pass through an ``rdec_reset_sync``, on ``clk`` and on ``axi_clk`` respectively.
Its two flip-flops have no asynchronous clear, so both assertion and release wait for clock edges, and the output is 0 two edges after the input goes low.
Every functional flip-flop that needs a reset is reset synchronously from its domain's synchronizer, and data-only flip-flops have none.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What the other domain sees
   * - core (``rst_n``)
     - ``STATUS`` bit 0 is 1 and its other bits are 0, the counters read 0, no events arrive; ``CONTROL``, ``ERROR``, ``EVENT`` and ``SCRATCH`` keep their values, and the AXI port keeps working
   * - register (``axi_aresetn``)
     - the AXI handshakes are low and the registers return to their reset values; the core runs on, its counters keep counting, and events in the meantime are lost

Clock gating and scan
---------------------

Functional ``rdec_clock_gate`` instances gate the wide banks: the dequantization input and the four lane stages, the coefficient buffer's launch, macro and slice stages, the residual return's input and output stages and the FIFO's hold register.
Each is enabled when its stage takes a valid word, and its test enable is ``scan_en``.
The port registers and skid registers use a hold mux instead, because they follow the ready pins.
``scan_in`` is unused and ``scan_out`` is tied to 0, since the chains are stitched in the physical flow.

Timing
------

The placed top level at the slow corner (ideal clocks, before ``repair_timing``) missed 900 MHz in every datapath unit.
Most adders and wide compares in the failing paths appear as ripple chains, which the mapper accepts because its own estimate, without wires and buffers, meets the period.
We therefore took the chains out of the late-arriving and deep cycles rather than rely on the mapper.

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack before
     - Cause
     - Change
   * - dequantization
     - -554 ps
     - the 16 x 7 bit product and its final adder in one stage, behind a scale register with a fanout of 256
     - the scale and shift are decoded before the input register, the level stage reduces the partial products to a sum and a carry word with no carry chain, and the product stage adds them with a carry-select adder
   * - residual return
     - -414 ps
     - the output stage held the transform-skip rounding adder, its clip, the joint Cb-Cr negation and a second clip in series
     - transform-skip scaling moved in front of the input register, on the bypass word only
   * - residual return
     - -201 ps
     - the unit count and ``unit_space`` added and compared after the late pop, and the skid load waited for the consume
     - both neighbours of the count and the room flag are formed from the register, and the skid loads whenever the pin register is full
   * - reconstruction FIFO
     - -321 ps
     - the count after the commit (a ripple decrement), the stepped head and the bank row adder all sat behind ``ready_q``, and the macro write data waited for the write decision
     - flags decoded from the count register, the head's successor kept in a register, rows and parts decoded for every pointer in parallel, write data selected by ``in_joint`` and the tail alone
   * - coefficient buffer
     - -237 ps
     - the outstanding count added the late ``res_taken`` through a 10-bit adder
     - the count steps to a precomputed neighbour
   * - registers
     - -173 ps
     - each 32-bit counter carried across the whole word in one cycle
     - two 16-bit halves with a registered carry flag

The 14 unnamed flip-flops at -769 ps are taken to be entropy-decoder registers that lost their names in synthesis.
Two of them share their D net with ``entropy.control.s[53]`` and ``s[57]``, and their worst path starts at ``entropy.control.skip_flags``.

The next placement (with ``repair_timing``) left the datapath with the chain behind the reconstruction FIFO's registered ready and a few paths at the ends of other stages:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack
     - Cause
     - Change
   * - reconstruction FIFO
     - -195.7 ps
     - ``run_head`` (fanout 181) selected the head run through an 8-to-1 mux, whose end-of-block flag entered ``run_pop`` and the info stepping, and from there ``in_ready`` and ``rec_info``
     - the head run is a register of its own, and ``run_head`` only selects the next run for a pop
   * - reconstruction FIFO
     - -91 ps
     - ``read_here`` and ``read_at_head`` compared the read index and the read pointer with a head chosen by the late commit, and ``read_here`` then selected 280 bits of candidate
     - both compares are made from registers and the commit selects one result, and the head's rewind arm of the read address went (above)
   * - residual return
     - -98.1 ps
     - the transform-skip shift and rounding constant were decoded from the block size in front of the 256-bit rounding adders
     - both decoded when the block was loaded and kept in registers
   * - residual return, coefficient buffer
     - -63 ps, -93.3 ps
     - the FIFO's ``in_ready`` reaches ``take``, the walk registers, the unit queue and, through ``res_taken``, the buffer's outstanding count, so the head mux above was part of these paths too
     - shortened by the FIFO changes
   * - coefficient buffer
     - -81.5 ps
     - the launch condition and ``slice_expected`` compared serial numbers with ``commit_serial + took``
     - each is compared with ``commit_serial`` and its successor from registers, and ``took`` selects the result

Eight of the nine unnamed flip-flops that fail (worst -128.8 ps) start at the entropy decoder's context register files and drive only ``entropy.control`` and ``entropy.contexts``.
The ninth (-18.4 ps) loads the residual return's walk registers and lies on the FIFO ready chain above.
In the later placements the datapath no longer limits timing.
Run 05 has no failing datapath endpoint, and all but five of the 1,280 failing endpoints of run 06 are in the entropy decoder.
The transform-skip scaling of both residual-return rows above is no longer in the block, because a bypass word passes unscaled (section Residual return).

The pipeline figures after these changes:

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - dequantization input register to output word
     - 4
   * - coefficient buffer read address to ``xfm_coef_data``
     - 3 (limit 4)
   * - residual return input register to output register
     - 1
   * - sustained 64 x 64 unit
     - 384

Latency probe
-------------

The coefficient buffer's macros are the instances ``half0_slice0`` to ``half1_slice3`` of ``rdec_coef_buffer`` (instance ``coef_buffer`` in ``rdec``), each containing the macro instance ``macro``.
The reconstruction FIFO's macros are ``bank[0].ram`` to ``bank[5].ram``.
The behavioural macro model reports every read to ``rdec_probe_pkg::note_coef_read``, which records the time only for paths that contain ``coef_buffer`` and ``half0_slice0`` or ``half1_slice0``.
``rdec_probe_pkg::last_coef_read(data)`` returns the time of the newest read of that slice-0 data, or -1.0.
The time is the edge at which the macro took the address, in the time unit of the package's compilation unit, so the bench should compile the package with its own time unit (``--timescale 1ns/1ps`` for Verilator).
The package must be compiled before the macro models, which import it.
A word first seen at the transform port at edge t gives t minus that time equal to 3 cycles.
Zero-filled words read no macro, and words whose slice 0 is zero may match an older read.

Verification
------------

Unit benches run under Verilator 5.046 (``--binary --timing``).
One script in the unit test folder builds them at 16 and 8 lanes, runs every case and ends with a count of passed and failed runs.
The datapath bench connects dequantization, coefficient buffer, residual return and FIFO as the top level does, with an identity transform that returns words in order after a set delay.
It predicts every word at the south port from the same arithmetic as the reference model, and checks that neither output changes while it is stalled.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Result at 16 lanes
   * - dequantization
     - 4,000 beats from the reference model's ``dequantize`` (sizes 4 to 64, qP 0 to 75, transform skip, dependent quantization, extreme levels), 30 % back-pressure, unit-end beats in between
     - all match, also at 8 lanes
   * - plain
     - 300 random units and subpartition groups, error units, chroma-only and joint units, transform skip
     - 16,139 words match
   * - transform stalls
     - ``xfm_coef_ready`` and ``xfm_res_valid`` low 30 % of cycles
     - 14,097 words match
   * - reconstruction stalls
     - ``rec_ready`` low 30 % and 80 % of cycles
     - 15,386 and 16,090 words match, FIFO full at 384 words
   * - both and slow transform
     - 20 % and 40 % stalls with a 7-cycle transform, 60 % stalls with a 20-cycle transform
     - 13,974 and 15,406 words match
   * - one-word units
     - 2,000 units of 4 x 4 and 8 x 4, 40- and 60-cycle transform
     - all match, unit queue throttle reached
   * - sustained
     - 64 x 64 units back to back, a quarter joint, no back-pressure
     - 384.0 cycles per unit
   * - registers
     - ID, strobes, unmapped reads, event capture at half rate, counters, interrupt enables, write-one-to-clear, each reset alone
     - all match

Every word at the transform port was read exactly 3 cycles before, in every case.
Each check was seen to fail once: a corrupted returned info fails the datapath bench through ``evt_order``, an altered vector or a missing vector file fails the dequantization bench, and a register block that drops its pending events fails the register bench.

The integrated top level was linted with Verilator and elaborated by yosys with ``read_slang``, with the entropy decoder in place.
The whole block is simulated by the top-level testbench of the verification document.

Cell count
----------

The top level and each unit were mapped with yosys (``synth``, then ``abc`` to the ASAP7 RVT slow-corner cells), with no timing-driven sizing or buffering, so the placed design will be larger.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Flip-flops
   * - ``rdec`` with the entropy decoder, 16 lanes
     - 60,873
     - 9,107
   * - ``rdec_dequant``, 16 lanes
     - 15,148
     - 1,591
   * - ``rdec_dequant``, 8 lanes
     - 8,693
     - 1,139
   * - ``rdec_coef_buffer``
     - 6,699
     - 1,634
   * - ``rdec_residual_return``
     - 9,761
     - 1,758
   * - ``rdec_recon_fifo``
     - 6,140
     - 1,139
   * - ``rdec_axi_regs``
     - 1,198
     - 303

The table predates the changes in the Timing section and has not been measured again, and its ``rdec_residual_return`` row still holds the transform-skip scaling.
Dequantization alone at 16 lanes was mapped before and after them with the flow's adder map and ABC restricted to the RVT inverter, buffer and simple-gate libraries: the flip-flops went from 1,591 to 1,981, and the cells from 21,313 to 17,170, because the carry-save reduction maps smaller than the multiplier it replaces.
The reconstruction FIFO gained 19 flip-flops for the stepped head, the register block 5 for the counters' carry flags, and the residual return lost 7 from its input stage.

Each count includes the macros and clock gates as one cell each (17 macros and 13 clock gates in the top level).
The top level is above the planned 50,000 cells, mostly in dequantization, and 8 lanes would save about 6,500 cells.
The flow's synthesis of the frozen RTL gives 81,611 cells (run 06).
