Boulder-RDEC verification
=========================

The top-level testbench drives ``rdec`` through its four interfaces as the SoC would and checks every word that leaves against the reference model's vectors.
It is written from the interface document and the specification, and it looks at nothing inside the block except the read probe that the coefficient buffer's macro models keep.
Verilator (``--binary --timing``) builds it, and it runs once for each entry of the run list, from the project's root.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - Module
     - Role
   * - ``rdec_tb``
     - clocks, resets, the SoC's AXI phase, the runs, timing and reset checks, figures
   * - ``rdec_tb_parser``
     - parser: descriptors, decoder state and bitstream words of each unit, returned state taken
   * - ``rdec_tb_transform``
     - transform stand-in: identity, a queue of 16 words, 8 cycles of latency, or whole units
   * - ``rdec_tb_axi``
     - AXI4-Lite master on the SoC's AXI edges
   * - ``rdec_tb_scoreboard``
     - compares every transfer of one port with its vector file, in order
   * - ``rdec_tb_channel``
     - handshake rules of one output channel
   * - ``rdec_tb_info_check``
     - word information and unit order on the transform and reconstruction ports
   * - ``rdec_tb_pkg``
     - error count and the bench's own random generator

The clock runs at ``+period_ns`` (1.111 ns).
The SoC's AXI clock is modelled as ``clk`` divided by two, and ``axi_clk_en`` is high in the ``clk`` cycle that ends with each of its rising edges.
Every input is driven 0.2 ns after the edge that it follows, so a path from an input to an output shows as an output change between edges.
The bench uses its own xorshift generator, seeded from ``+seed``, so a run repeats exactly on every simulator and netlist.
The AXI master takes the time of each ``clk`` rise and the period from the clock generator, and a request made in the time step of an edge waits for the 0.2 ns skew.
It used to note the edge time in a process of its own, which can run after a request made at that edge.
In a zero-delay simulation of the synthesized netlist the AXI inputs then changed at the sampling edge, and in four runs the block took one read twice and returned the previous register's data.
Both resets are held for the first 16 cycles, and no output is judged before the twelfth edge, when the AXI side has taken its reset too.

Stimulus
--------

The parser model sends each case's descriptors in order.
It offers a unit's decoder state once the descriptor has been taken, the previous unit has returned and no word of the previous unit is still waiting.
After the state transfer it streams the unit's words from ``bs.hex``, and past them it keeps offering random words until the unit returns, as a parser streaming on through the slice would.
The block must discard every word past the unit's end, so a word that waits at the end of a unit is exercised in every run.
Each run prints how many words past the units were taken.

A unit can name one of its words for the parser to hold back (``ad.hex`` bits 31 to 25, counted from the unit's first word, 0 for none).
That word is offered 256 cycles after the transfer of the word before it.
The generator places such a unit in the stream so that the last bin the earlier words cover ends six bits before the word boundary.
The decoder then has fewer than six bits in its window after that bin, and the next step waits for bits with its read slots held until the word arrives.

The transform stand-in returns each coefficient word as the residual word with the same info, in order, 8 cycles after taking it.
It takes no word while 16 are queued.
In its whole-unit mode it keeps ``xfm_coef_ready`` high and returns a unit's words only after it has taken the unit's word with info bit 18.
It then holds up to a whole 64x64 unit, 384 words.

The reconstruction sink has six modes.
The workload measurement keeps ``rec_ready`` high.
The back-pressure run gives random ready.
Every other pass holds ``rec_ready`` low until no residual has been taken for 48 cycles, then drains the FIFO, so words go through the FIFO macros.
The ``registers`` run also takes every word of a case at once except the last, which waits at the port until the bench lets it go.
The short-reset passes of ``core_reset`` on ``small`` keep ``rec_ready`` low throughout, and the one on ``joint_small`` keeps it high until the first word of a joint Cb-Cr block is offered and low from then on.

Checks
------

Every run checks these on every cycle once the reset has acted:

* Each transfer on ``xfm_coef``, ``rec`` and ``prs_ret`` equals the next word of ``coef.hex``, ``rec.hex`` and ``ret.hex`` (data and info, or range, offset, bit position and flags), and no word is missing or extra at the end of the case.
* A valid output is not withdrawn before its transfer, and its data does not change while it waits. This covers ``prs_ret``, ``xfm_coef``, ``rec`` and the AXI ``B`` and ``R`` channels.
* No ready, valid, response or ``axi_irq`` output is unknown.
* The info fields on both output ports keep the order of the interface document. Components come in order within a unit, subblocks in raster order, the first-word, last-word and unit-last flags sit in their places, and the fields are constant within a block. On the reconstruction port the units are numbered 0, 1, 2 and on from the core reset, and on the transform port no number repeats.
* A core output changes only at a ``clk`` edge, and an AXI output only at a rising edge of the SoC's AXI clock or in the ``clk`` cycle after it.
* ``awready`` and ``wready`` are equal whenever a write is offered.
* The read latency of every coefficient word is at most 4.
* At the end of each case, ``ERROR``, ``EVENT``, ``UNIT_COUNT``, ``COEF_STALL``, ``REC_STALL`` and ``STATUS`` read what the traffic gives. ``ERROR`` has ``opcode`` set when the case holds a reserved command, ``unit`` when a return carries the error flag with the decoder state unchanged, and ``decode`` when it carries the flag with a state that has moved. The stall counts are the bench's own count of cycles with valid high and ready low.
* While a case runs, some core port must transfer a word at least once in 20,000 cycles. Otherwise the run fails with a hang message that gives the case's progress, and ends there.

A short ``rst_n`` pulse closes the ports only after it has ended, because the synchronizer delays it by two edges.
The handshake rules of the output ports are therefore not applied from the first edge that sees ``rst_n`` low until two edges after the first edge that sees it high again.

Runs
----

Every run but ``backpressure`` ends with a rewrite pass: a core reset, then the ``workload`` case under the FIFO-filling sink.
Its 16 units write both coefficient halves eight times, and its 6,144 reconstruction words wrap the 1,536 FIFO words more than once.

.. list-table::
   :header-rows: 1

   * - Run
     - Case and stimulus
     - Checks beyond the common ones
     - Figures
   * - ``workload``
     - ``workload``, no back-pressure; then ``ts_rate`` with a transform of 1 and of 16 cycles, each after a core reset
     - unit cycles at most 384
     - ``unit_cycles``, ``workload_end_ns``, ``ts_unit_cycles_latency1``, ``ts_unit_cycles_latency16``, ``read_latency``
   * - ``sizes``
     - ``sizes``
     -
     - ``read_latency``
   * - ``tools``
     - ``tools``, then ``held``, ``inferred_dc`` and ``inferred_ts_last``, each after a core reset
     - ``BUBBLE_COUNT`` after ``inferred_dc`` and ``inferred_ts_last`` (see below)
     - ``read_latency``
   * - ``wavefront``
     - ``wavefront``
     -
     - ``read_latency``
   * - ``dense``
     - ``dense``
     - ``BIN_COUNT`` is 3,742 (two units of 1,871 context-coded bins)
     - ``dense_cycles``, ``read_latency``
   * - ``isp``
     - ``isp``; the transform takes no word of a group before the group's last unit has returned. Then, each after a core reset, ``ts_chroma`` with the whole-unit transform and with the default 16-word transform
     - both cases complete
     - ``read_latency``
   * - ``malformed``
     - ``malformed``
     - ``ERROR`` bits
     - ``read_latency``
   * - ``backpressure``
     - ``workload``, then ``tools`` and ``ts_chroma``, each after a core reset; random ready on ``xfm_coef``, ``rec`` and ``prs_ret``, random valid gaps on every input, random transform latency, random ``bready`` and ``rready``
     - scoreboards catch a lost or repeated word
     - ``read_latency``
   * - ``core_reset``
     - ``sizes`` cut by ``rst_n`` alone, then ``small``; then twice ``small`` and once ``joint_small`` cut by a short ``rst_n`` pulse with words waiting
     - see below
     - ``read_latency``
   * - ``axi_reset``
     - ``workload`` with ``axi_aresetn`` alone asserted in mid-traffic
     - see below
     - ``read_latency``
   * - ``registers``
     - register accesses, ``malformed``, ``wavefront`` and ``small``
     - see below
     - ``read_latency``
   * - ``backpressure`` seed 2
     - as ``backpressure`` with another seed
     - as ``backpressure``
     - ``read_latency``

``ts_chroma`` has twelve units with both chroma blocks, nine of 8x8 to 32x32 and one each of 64x64, 64x32 and 32x64, in which Cb is transform-skipped and luma and Cr are not.
Under the whole-unit transform the luma residuals come back only after the last Cr word has been taken, so the block must send Cr to the transform without waiting for luma's return.
Under the 16-word transform Cr's residuals come back word by word while a 16x32 or 32x32 Cr block is still being sent, and they can only be taken after Cb's bypass words, so the block must send Cb's words while Cr's wait.
Every reconstruction word is checked in unit order as in any other case.

Measurements
------------

Unit cycles are measured at the reconstruction port in the first pass of the workload run.
We take the time of the last word of each unit and divide the span from the first unit to the last by the number of units less one, in ``clk`` periods, rounded up.
The first unit carries the pipeline fill and is left out.
``FIGURE workload_end_ns`` marks the end of that pass and can bound the power window.

Read latency is measured on every coefficient word whose slice-0 data (bits 63 to 0) is not zero.
The macro models record each read of the coefficient buffer's slice-0 macros with its time, which is the edge at which the macro takes the address.
When a word first appears at ``xfm_coef_data`` with valid high, the bench finds the newest recorded read of the same 64 bits among the reads made before that edge.
This is ``last_coef_read`` of the probe, limited to reads before the word appeared, because a later read of equal data would otherwise match.
The latency is the time from that read to the edge that launched the word, in periods, plus one for the edge that launched the read address.
A latency above 4 is an error, and the run prints the maximum.
Note that two words with equal slice-0 data read close together can still match the later read, which gives a shorter latency than the true one.

``FIGURE dense_cycles`` is the longest time from a dense unit's decoder state transfer to its return, in periods.

``ts_rate`` has eight 64x64 units whose chroma blocks are both transform-skipped.
The ``workload`` run plays it with a transform latency of 1 cycle and of 16 cycles, with the stand-in's queue deepened to 32 words so that it does not limit the rate.
Each pass is measured as ``unit_cycles`` is and gives ``ts_unit_cycles_latency1`` or ``ts_unit_cycles_latency16``.
The run also prints the mean time at the port from a unit's first word to its last, and the mean decode time.
On the present vectors each unit decodes in about 517 cycles, so both figures (522) are set by the decoder and do not show what a transform-skipped block costs the read side.
The time from a unit's first word to its last is 384 cycles at both latencies.

``ts_sparse`` has twelve 64x64 units with one level in each block, whose luma is transformed and whose Cb, Cr or both chroma blocks are transform-skipped (three, five and four units), two pairs of them with Cr skipped in a row.
Each decodes in 177 to 322 cycles, so the read side sets the rate.
The ``workload`` run plays it at a transform latency of 16 with a 32-word queue and measures from the second unit's last word to the twelfth's, since the first two units fill the pipeline differently, as ``ts_sparse_unit_cycles``.
The run fails when it is above 384.

Resets
------

In the ``core_reset`` run, ``rst_n`` falls 0.6 ns after an edge while units are being decoded and words move on both transform ports.
The parser model and the transform stand-in keep a word offered on every input during the reset, and the register side keeps running.

* The core outputs must not change between the assertion and the next edge.
* From the first edge after the assertion until the release, every ready and valid output of the core must be low.
* ``ID`` reads its value, ``STATUS`` reads 1, and ``UNIT_COUNT``, ``BIN_COUNT``, ``BUBBLE_COUNT``, ``COEF_STALL`` and ``REC_STALL`` read 0 during the reset.
* ``SCRATCH``, ``CONTROL``, ``EVENT`` and ``ERROR`` keep the values written or set before the reset, and ``axi_irq`` stays high for the unit interrupt enabled before it.
* ``rst_n`` is released 0.6 ns after an edge, with the next case's first descriptor and a stale bitstream word already offered. Both must be taken on the fourth edge after the release.
* The ``small`` case then runs in full, and ``STATUS`` bit 0 reads 0.

The ``core_reset`` run then plays ``small`` twice more, each from a core reset, with the transform taking only the first unit's words and ``rec_ready`` held low:

* Once every unit has returned, a word waits at ``xfm_coef`` and another at ``rec``, and the bench has counted stalls on both.
* ``rst_n`` falls 0.6 ns after an edge and rises 0.6 ns after the next edge in the first pass, so it is low across exactly one rising edge, and after the second edge in the second pass.
* Nothing is offered afterwards and no port may transfer. ``COEF_STALL`` and ``REC_STALL`` must read 0 sixteen cycles after the release.

A third such pass plays ``joint_small`` with a one-edge pulse.
Its first unit is 16x8 with a joint Cb-Cr block (``jcc_mode`` 2) of two words in each chroma component, followed by an 8x8 unit with chroma and a 4x4 luma unit.
The sink keeps ``rec_ready`` high until the block's first Cb word is offered and low from then on.
The block returns the Cb and Cr words of a joint block side by side, so the first Cr word is then inside the block, waiting behind the Cb words.
The bench checks that the word waiting at ``rec`` before the reset is that first Cb word, and then applies the three checks above: no transfer and no valid after the release, and both stall counters at 0.

In the ``axi_reset`` run, ``axi_aresetn`` falls 0.6 ns after an edge while a read is in flight and the workload runs.

* Requests wait on every AXI channel during the reset. From the third AXI edge after the assertion none may be taken, and no response or ``axi_irq`` may be offered.
* The reset lasts until two more units have returned, so the core is seen to carry on.
* After the release a read of ``ID`` is offered at once and must be taken on the third AXI edge.
* ``CONTROL``, ``SCRATCH`` and ``ERROR`` then read 0 and ``axi_irq`` is low, while ``UNIT_COUNT`` and the stall counters hold the whole case.

The edge counts are set by ``+reset_edges`` (default 2) and ``+release_edges`` (default 3, and 4 in the ``core_reset`` run), as the specification gives them.

Registers
---------

The ``registers`` run checks:

* the reset value of every register, and 0 with ``OKAY`` from unmapped addresses (``0x02C``, ``0x030``, ``0x0FC``, ``0x100``, ``0x428``, ``0x804``, ``0xFFC``), whose writes change nothing,
* writes to every read-only register, which change nothing,
* byte strobes on ``SCRATCH`` and ``CONTROL``,
* a read and a write of ``SCRATCH``, then of ``CONTROL``, in the same cycle, where the read returns the old value,
* ``axi_irq`` for each enable in ``CONTROL``, and write-one-to-clear of each ``ERROR`` bit and of ``EVENT``, with writes of zeros and without strobes changing nothing,
* the AXI clock stopped for ten cycles and started again, with a read offered on the SoC's first edge and taken on the second, the first edge of the block's ``axi_clk``,
* ``STATUS`` polled through ``wavefront`` under the FIFO-filling sink, where bits 1 to 4 must each be seen set and bit 0 never,
* ``STATUS`` bit 4 while the last word of ``small`` waits at the port with ``rec_ready`` low. The FIFO then holds data only in its output register, with the store, the spare and the hold register empty. Bit 4 must read 0 again once the word has left,
* the counters after ``malformed`` with random stalls and after ``small``.

Read-ahead bubbles
------------------

The reference model counts the read-ahead pairs of the three rows of the bubble table (entropy decoder document, read-ahead and bubbles).
At each step of a row it forms the candidate of the next step for a bin of 0 and for a bin of 1, maps both to their regfile slots, and counts a bubble when they sit in different words of one regfile and the bin is the LPS.
Its slot map is compared with the one the context table is generated from.
For every case of the unit bench's case table the model's count equals the bubble column.
A copy of this testbench that read ``BUBBLE_COUNT`` after every case found the model's count for each of the eleven cases. That copy ran with the context tables before their correction to H.266 clause 9.3.2.2 and has not been run since. Its read after ``wavefront`` in the ``registers`` run overlapped that run's ``STATUS`` polling on the AXI port and is left out.

Two cases aim at the second and third rows:

* ``inferred_dc`` has 16 units from 8x8 to 32x32 with both chroma blocks, half of them under dependent quantization. Most subblocks between the last and the first hold levels only at the DC or at scan position 1, so ``sig_coeff_flag`` of position 1 is decoded with the DC inferable.
* ``inferred_ts_last`` has 16 transform-skip units, half of them with the chroma blocks transform-skipped as well. Most subblocks hold levels only at scan positions 14 and 15, so the transform-skip ``sig_coeff_flag`` of position 14 is decoded with position 15 inferable.

The step and bubble counts come from the model, and the last column from the ``tools`` run:

.. list-table::
   :header-rows: 1

   * - Case
     - Steps of the aimed row
     - With the LPS
     - Candidates in two words
     - Bubbles (model)
     - ``BUBBLE_COUNT`` (run ``tools``)
   * - ``inferred_dc``
     - 501
     - 205
     - 0
     - 57, all of the first row
     - 57
   * - ``inferred_ts_last``
     - 454
     - 215
     - 0
     - 0
     - 0

Neither row ever places its candidates in two words, for the reasons given in the entropy decoder document, so the two cases check that the block takes no bubble at these steps, and ``inferred_dc`` that it still takes those of the first row.
The model tests assert that each case reaches its row with the LPS at least 150 times, and that the candidates share a word every time.
The ``tools`` run reads ``BUBBLE_COUNT`` after each of the two cases and fails unless it equals the count in the case's ``bubbles.hex``, which the generator writes from the model.
A missing ``bubbles.hex``, or one without a count, fails the run as well.

With the two cases the sign-off coverage (``--only coverage,mutants``) reaches 99.3% of lines and 98.9% of branches, against the 99.1% and 98.5% recorded before them.
Six points that no case reached before are now covered, among them the transform-skip inference of position 15 and of the last subblock.
The mutants of the same run are unchanged, 27 of 30 and 19 of 20 in control logic, with the four survivors listed below.

Checking the bench
------------------

``make bench-faults`` builds the bench around a fault shim (``tb/faults/rdec.sv``) that wraps the design and breaks one behaviour chosen by ``+fault``.
Each fault must make its run fail.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First error seen
   * - ``async_reset``: ``xfm_coef_valid`` and ``xfm_res_ready`` gated by ``rst_n`` directly
     - ``core_reset``
     - core output changed 0.600 ns after the clk edge
   * - ``axi_late``: AXI outputs one ``clk`` cycle late
     - ``registers``
     - AXI output changed 1.111 ns after the SoC's AXI edge
   * - ``lost_word``: one reconstruction word hidden from the sink
     - ``sizes``
     - ``rec`` word 50 differs
   * - ``registered_ready``: the design sees ``rec_ready`` one cycle late
     - ``backpressure``
     - ``rec`` word 1 repeats word 0
   * - ``withdrawn``: ``rec_valid`` dropped once while waiting
     - ``sizes``
     - ``rec`` valid withdrawn before its transfer
   * - ``data_change``: a waiting ``rec_data`` bit flipped
     - ``sizes``
     - ``rec`` data changed while valid and not ready
   * - ``info_order``: a subblock column bit flipped on one coefficient word
     - ``sizes``
     - ``xfm_coef`` word 20 differs
   * - ``coef_latency``: two more register stages on the coefficient port
     - ``sizes``
     - read latency 6 cycles
   * - ``irq_low``: ``axi_irq`` held low
     - ``registers``
     - ``axi_irq`` is 0, expected 1

The unit-cycle bound, the reset checks, the scoreboards and the watchdog were also seen to fail on the design as it stood during development.

``make bench-bad-cases`` runs ``tools`` on two copies of the cases and passes only if each copy fails on both counted cases.
In the first copy ``tests/cases/bubble_miscount.sed`` flips bit 0 of each count, and in the second both ``bubbles.hex`` files are removed.
The first errors of each copy:

.. list-table::
   :header-rows: 1

   * - Copy
     - ``inferred_dc``
     - ``inferred_ts_last``
   * - counts off by one
     - ``BUBBLE_COUNT`` reads 57, the model gives 56
     - ``BUBBLE_COUNT`` reads 1, the model gives 0
   * - no ``bubbles.hex``
     - no ``.../inferred_dc/bubbles.hex``
     - no ``.../inferred_ts_last/bubbles.hex``

The model's check that a case reaches a row fails on ``small``, which reaches neither step, and a model test expects that failure.

Two checks were seen to fail on altered copies of an RTL file, built into the bench in place of the original:

* The ``STATUS`` bit 4 read of the ``registers`` run read 0 when the FIFO's ``nonempty`` looked only at the count of stored words.
* The last six units of ``tools`` made ``tools`` and both ``backpressure`` runs fail at return 25 when bit 0 of the shift index of ``sig_coeff_flag`` ctxInc 28 was inverted on the first candidate's read port of the context table.

Three newer checks were seen to fail on RTL that behaves as follows, with vectors written by a model of the same behaviour:

* With a transform-skipped block launched only once every word sent to the transform has come back, the hang check ends ``isp`` in the whole-unit pass of the nine-unit ``ts_chroma`` after 4 of its 315 transform words and none of its reconstruction words.
* With Cb listed after Cr in a fixed order, the hang check ends ``isp`` in the 16-word pass of ``ts_chroma`` after 589 of its 955 transform words and 634 of its 1,146 reconstruction words, while the whole-unit pass passes.
* With the stall counters fed from registered copies of the port handshakes, which have no reset, ``COEF_STALL`` and ``REC_STALL`` both read 1 after the one-edge pulse of ``core_reset``. After the two-edge pulse they read 0.

The ``joint_small`` pass of ``core_reset`` was seen to fail on a copy of ``rtl/rdec_recon_fifo.sv`` whose reset branch does not clear the hold register's valid flag (the line ``hold_valid <= 1'b0;`` replaced by an empty statement), built into the bench in place of the original.
Both ``core_reset`` runs then fail: after the release the block offers the joint block's first Cr word at ``rec`` (info ``114c02``), so the bench reports traffic after the reset and ``REC_STALL`` reads 21 where 0 is due.
The bench without that pass (commit 748827d) passes all 17 runs of ``make bench`` with the same copy: its other resets cut ``sizes`` and ``small``, which hold no joint block, or come between cases.
The unchanged file passes all 17 runs with the new pass, and the sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks pass on it, with the draw's figures unchanged (28 of 30 mutants, 19 of 20 in control logic, 99.5% of lines and 98.9% of branches).
The sign-off's ``gatesim`` passes all twelve runs, the new pass among them, on the synthesized and on the final netlist of run 39, a ``make final`` of ab223f1's RTL and flow (24 of 24 items).

Mutation check
--------------

The sign-off draws 30 mutants over all modules and needs 26 caught.
Where a survivor showed a gap in the stimulus, we added traffic for it:

* The FIFO's ``nonempty`` is tested through ``STATUS`` bit 4 with the last word held at the port (``registers``).
* The ``sig_coeff_flag`` contexts of ``QState`` 3 (ctxInc 24 to 35 for luma) are used only a few times in the other cases. The last six units of ``tools`` are luma blocks of 8x8 to 16x16 under dependent quantization, each with two odd levels on diagonals 7 and above and at most a DC level below. The two odd levels take ``QState`` to 3 and the zeros keep it there, so the empty low-frequency region decodes 43 ``sig_coeff_flag`` bins of ctxInc 28 in the six units, against 2 in the rest of the case.

* The held slots of a step that waits for bits were reached by no case, because the parser never let the decoder run dry inside a unit. The ``held`` case (run ``tools``) has 36 luma 4x4 units under dependent quantization, 15 of them with a held word, and each held word stops the decoder on a context-coded step that follows a decided bin of 1:

  * Odd levels of at least 4 at scan positions 15 and 14 take ``QState`` to 3, so the greater-than-3 flag of position 14 is followed by ``sig_coeff_flag`` ctxInc 27 (an odd slot) at position 13. Only every other unit of this kind has a held word (8 of 16), so the unit after a held one reads ctxInc 27 from a fresh candidate and decodes with whatever the held step left in it.
  * A last level with pass-1 value 4 at scan position 15 makes its greater-than-3 flag the first bubble case (ctxInc 1 against 2). Every unit of the case trains that context towards 1, and from the 28th unit on, where it predicts 1, a decided 1 reads ctxInc 2 without a bubble, and the step waits there in 3 units.
  * The last 4 units wait on a greater-than-1 flag after a ``sig_coeff_flag`` of 1. The greater-than-1 context is in the second regfile and the significance context of the other candidate in the first, so the two regfiles read different words while the step waits. In the other two kinds both held slots name the same word.

With ``held`` the ``shift_held_one`` mutant (bit 1 of the window size of ctxInc 27) is caught by ``tools``.
Bit 0 of ``slot_one`` stuck at 0 in the context select makes every held ctxInc 27 step read and update ctxInc 26 instead. When all ctxInc 27 steps were held, the two contexts only swapped names and the mutant survived. With the unheld units in between, a copy of the RTL with this mutant built into the bench fails ``tools`` at return 6 of ``held``, the second unheld unit of that kind.

``bubble`` stuck at 1 in the select of the first held slot cannot be caught.
Outside a bubble it makes the first held slot the raw slot of the decided candidate, while the second is unchanged.
A held step takes its state, window size and update slot from the decided candidate's side, and that side's regfile reads the same word in both cases.
After a decided 1 the presented first slot is either in the other regfile or in the word of candidate 1, because a conflict with a predicted 1 presents candidate 1 on both sides and a conflict with a predicted 0 is a bubble.
After a decided 0 the raw slot and the presented slot differ only after a conflict with a predicted 1, which is a bubble that loads the raw slot into both.
The mutant therefore changes only the read address of the regfile whose data the step does not use.
We ran a copy of the RTL with the mutant and a probe on ``tools``.
The three held steps on ctxInc 2 present ctxInc 2 on both sides, so the mutant reads the same slot there (a model run that read ctxInc 0 in their place did not match the RTL).
In the four held steps on a greater-than-1 flag the first regfile reads another word for about 245 cycles each, and the run still passes.

In the present draw (``--only bench,mutants``, default seed) 27 of the 30 mutants are caught, and 19 of the 20 in control logic.
The four survivors cannot be caught by any stimulus:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - upper half of the ``BIN_COUNT`` counter
     - shows only after 65,536 context-coded bins, far beyond a run
   * - test enable of a clock gate in the dequantizer
     - acts only with ``scan_en`` high
   * - bit 15 of the sign vector in the left-neighbour select of the transform-skip neighbours (current position)
     - the select index is 15 only for column 0, where the left neighbour comes from the row entry and the selected bit is dropped
   * - ``bubble`` stuck at 1 in the select of the first held slot of the residual control
     - changes only the read address of the regfile that the held step does not use (see above)

The phase-0 arm of the FIFO head's first macro (``head_offset``) survived an earlier draw and is not in the present one.
The head's macro rows are used only by a read issued in a rewind cycle.
A rewind follows an offer that the output stage refused, which leaves the spare full and ``ready_q`` low, and a read needs one of them clear.
A k-induction run on the FIFO alone, with its macro outputs free, found no state with both.

Design-review coverage
----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Covered by
   * - DR1, random ready on every output with a scoreboard
     - ``backpressure`` (two seeds), scoreboards on all three output ports
   * - DR2, ``axi_clk`` phase and an access in the first ``axi_clk`` cycle
     - AXI output timing check in every run; ``registers`` restarts the AXI clock and reads in its first cycle
   * - DR3, each reset alone mid-cycle in mid-traffic
     - ``core_reset``, ``axi_reset``
   * - DR4, wavefront over three CTU rows
     - ``wavefront`` (four rows)
   * - DR5, transform skip on all components, LFNST and MTS flags
     - ``tools``; the flags are part of every ``prs_ret`` comparison
   * - DR6, joint Cb-Cr units in the workload at 384 cycles
     - ``workload``
   * - DR7, read latency in every run that reads the buffer
     - every run, ``backpressure`` included
   * - DR8, dense unit and every same-macro transition
     - ``dense``, with ``FIGURE dense_cycles`` and ``BIN_COUNT``; ``held``, ``inferred_dc`` and ``inferred_ts_last`` in ``tools``, with ``BUBBLE_COUNT`` against the model after the last two
   * - DR12, both buffer halves and every FIFO word rewritten
     - the rewrite pass of every run, and the random sink of ``backpressure``
   * - Second review 1, transform waiting for the group's last return
     - ``isp``
   * - Second review 2, a word waiting on ``prs_bs`` at a unit's end
     - every run, through the words offered past each unit
   * - Second review 3, snapshot commands with a row whose first CTU has no units
     - ``wavefront``, whose second row has a restore followed at once by a save
   * - Second review 4, core reset 600 ps after an edge
     - ``core_reset``, with the core output timing check
   * - Second review 5, back-pressure on ``rec_ready`` in a joint Cb-Cr block
     - ``backpressure``, whose workload has four joint units

Not covered
-----------

* Scan shift and ``scan_out`` are not exercised. ``scan_en`` is held at 0.
* The sign-off's gate-level check runs the same bench, without delays, on the synthesized and the final netlist (last in run 39), and every run passes from each start. No simulation with delays has been run.
* The bench is two-state under Verilator, so the unknown-value checks act only in a four-state simulation.
* ``BIN_COUNT`` is checked against a known value only in the ``dense`` run, and ``BUBBLE_COUNT`` against the model only after ``inferred_dc`` and ``inferred_ts_last``.
* ``STATUS`` bits 1 to 3 are checked as seen set during traffic and clear when idle, not cycle by cycle. Bit 4 is checked in the same way and once more with only the FIFO's output register holding data.
* In ``isp`` the design returns a group's last unit before its first coefficient word leaves, so the transform's wait never stalls the port. The deadlock case is therefore not reached with the present design.
* The reconstruction FIFO's cut-through path and its macros are not told apart from outside, so the rewrite of every FIFO word rests on the traffic volume and not on an observation.

Parser options
--------------

Four parser options aim at the return of a unit's bit position:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Effect
   * - ``first_word_gap=N``
     - the parser waits N cycles after each ``prs_ad`` transfer before it offers the unit's first word, and checks that every unit that reads no bit returns before its first word is taken
   * - ``tail_words=1``
     - while it offers ``prs_ad``, the parser also offers a leftover word of the unit before, which the block must discard
   * - ``return_stall=N``
     - each return waits N cycles with ``prs_ret_ready`` low
   * - ``reset_case=NAME``
     - the case that the ``core_reset`` run starts after the reset (``small`` by default); the bench also checks that ``prs_ad_ready`` stays low until ``release_edges`` and that the first state is taken on the first edge it is high

On a return mismatch the bench names the fields that differ.
The sign-off command runs the twelve runs of ``design.json``, among them ``sizes`` with ``first_word_gap=24`` and ``return_stall=40``, ``backpressure`` with ``tail_words=1`` and ``core_reset`` with ``release_edges=4``, ``first_word_gap=24`` and ``reset_case=quiet_start``.
``make bench`` runs those twelve and five more: ``sizes`` alone, with ``first_word_gap=24`` and with ``tail_words=1``, and ``backpressure`` alone and with ``seed=2``.
With a gap of 4 cycles or more the seven units of ``sizes`` that read no bit return their chunk's start on release 1.1's RTL, which lacks the return-position change; 24 leaves a wide margin.
``quiet_start`` opens with two units that read no bit ahead of any context initialization, so the first unit after a reset starts as early as the block allows, and all four such units start off a 32-bit boundary (13, 18, 67 and 89).

At tag ``v1.3``, ``make eco-bench-erratum`` runs the three gap runs with release 1.1's RTL and then with the patched copy, and fails unless the first fails only on returned bit positions (19 such errors) and the second passes.

Known gaps of these runs:

* A unit with neither luma nor chroma, which the specification allows, sends no words but counts in the unit sequence; the bench's ``rec_info`` check reports it as a unit out of order, so no case holds one.
* A unit with a decode error does the same, so the decode-error units of ``malformed`` are its last units.
* The bench sees only the ports, so "ended before its first chunk" is checked as "returned before its first word was taken", which needs a gap of 6 cycles where the erratum shows from 4.
* The gap and stall settings apply to each run's closing workload pass too.
