Boulder-RDEC interface
======================

The block has four interfaces, one on each edge, plus clock, reset and scan pins on the north edge.
Every data port is a valid/ready channel. A transfer happens on a rising edge of its clock when valid and ready are both high.
Valid must not fall before its transfer, and data must not change while valid is high and ready is low.
The block never makes its own valid depend on the other side's ready within a cycle.

Clock, reset and scan
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz; also the scan shift clock (100 MHz) in shift mode
   * - ``rst_n``
     - in
     - 1
     - core-domain reset, active low, asynchronous to ``clk``; must stay low for at least one ``clk`` period (1.111 ns) plus the first synchronizer stage's setup and hold, and a shorter pulse may be ignored
   * - ``axi_clk_en``
     - in
     - 1
     - phase of the SoC's AXI clock: high in the ``clk`` cycle that ends with each rising edge of it
   * - ``axi_aresetn``
     - in
     - 1
     - register-domain reset, active low, asynchronous; must stay low for at least one ``axi_clk`` period (2.222 ns, with ``axi_clk_en`` toggling) plus the first synchronizer stage's setup and hold, and a shorter pulse may be ignored
   * - ``scan_en``
     - in
     - 1
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

Parser interface (west)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``prs_tu_valid`` / ``prs_tu_ready``
     - in / out
     - 1
     - descriptor channel
   * - ``prs_tu_data``
     - in
     - 64
     - descriptor (layouts below)
   * - ``prs_bs_valid`` / ``prs_bs_ready``
     - in / out
     - 1
     - slice bitstream channel
   * - ``prs_bs_data``
     - in
     - 128
     - bitstream word; bit 127 is the first bit in bitstream order
   * - ``prs_ad_valid`` / ``prs_ad_ready``
     - in / out
     - 1
     - arithmetic decoder state at the start of a unit
   * - ``prs_ad_range``
     - in
     - 9
     - ``ivlCurrRange``
   * - ``prs_ad_offset``
     - in
     - 9
     - ``ivlOffset``
   * - ``prs_ad_bitpos``
     - in
     - 7
     - position of the next unread bit in the first word sent after this transfer (0 is bit 127)
   * - ``prs_ret_valid`` / ``prs_ret_ready``
     - out / in
     - 1
     - state returned at the end of a unit
   * - ``prs_ret_range``
     - out
     - 9
     - ``ivlCurrRange`` after the unit
   * - ``prs_ret_offset``
     - out
     - 9
     - ``ivlOffset`` after the unit
   * - ``prs_ret_bitpos``
     - out
     - 20
     - next unread bit, counted from bit 127 of the first word sent for the unit
   * - ``prs_ret_flags``
     - out
     - 8
     - unit flags (below)

Descriptors
~~~~~~~~~~~

Bits 2:0 of every descriptor give its command. Commands are executed in the order received.

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Fields
   * - 0
     - residual unit
     - the unit layout below
   * - 1
     - context initialization
     - bits 8:3 ``SliceQpY`` (0 to 63), bits 10:9 initialization type (0 to 2; 3 is consumed and ignored, and sets ``ERROR.opcode``)
   * - 2
     - snapshot save
     - none; copies both context macros into the snapshot
   * - 3
     - snapshot restore
     - none; copies the snapshot into both context macros
   * - 4 to 7
     - reserved
     - consumed and ignored; ``ERROR.opcode`` is set

Residual unit descriptor:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - command
     - 0
   * - 5:3
     - ``log2_width``
     - luma block width, 2 to 6
   * - 8:6
     - ``log2_height``
     - luma block height, 2 to 6
   * - 9
     - ``cbf_y``
     - ``tu_y_coded_flag``
   * - 10
     - ``cbf_cb``
     - ``tu_cb_coded_flag``
   * - 11
     - ``cbf_cr``
     - ``tu_cr_coded_flag``
   * - 12
     - ``ts_y``
     - ``transform_skip_flag`` is present for luma
   * - 13
     - ``ts_cb``
     - ``transform_skip_flag`` is present for Cb
   * - 14
     - ``ts_cr``
     - ``transform_skip_flag`` is present for Cr
   * - 15
     - ``joint``
     - ``tu_joint_cbcr_residual_flag``
   * - 17:16
     - ``jcc_mode``
     - ``TuCResMode``, 1 to 3 when ``joint`` is set
   * - 18
     - ``jcc_sign``
     - ``ph_joint_cbcr_sign_flag``
   * - 19
     - ``dep_quant``
     - ``sh_dep_quant_used_flag``
   * - 20
     - ``sign_hiding``
     - ``sh_sign_data_hiding_used_flag``
   * - 21
     - ``ts_rc_off``
     - ``sh_ts_residual_coding_disabled_flag``; the parser never sets it together with ``dep_quant`` or ``sign_hiding``, since H.266 clause 7.3.7 sends it only when both flags are 0
   * - 28:22
     - ``qp_y``
     - ``Qp'Y``, 0 to 75
   * - 35:29
     - ``qp_cb``
     - ``Qp'Cb``; in a joint unit the coded block's qP: ``Qp'Cb`` for ``jcc_mode`` 1, ``Qp'CbCr`` for 2, ``Qp'Cr`` for 3
   * - 42:36
     - ``qp_cr``
     - ``Qp'Cr``; not read in a joint unit
   * - 48:43
     - ``qp_ts_min``
     - ``QpPrimeTsMin``
   * - 49
     - ``luma``
     - the unit has a luma block
   * - 50
     - ``chroma``
     - the unit has two chroma blocks, each half the luma size in both directions
   * - 52:51
     - ``part``
     - subpartition index within the coding unit, 0 for an ordinary unit
   * - 53
     - ``group_end``
     - last unit of the coding unit; 1 for an ordinary unit
   * - 63:54
     - reserved
     - ignored

A unit descriptor is malformed when a size is outside 2 to 6, ``chroma`` is set with a luma size below 8, a chroma coded flag is set without ``chroma``, ``cbf_y`` is set without ``luma``, ``joint`` is set with ``jcc_mode`` 0, or ``part`` is not 0 on a unit that opens a group.
The block then takes the unit's ``prs_ad`` transfer, returns its range, offset and ``bitpos`` unchanged with the error flag, sends nothing to the transform or reconstruction, and sets ``ERROR.unit``.

Transform skip is limited to blocks of at most 32 in each direction, as in VVC, where the largest transform-skip size is at most 32.
The parser must leave ``ts_y`` at 0 in a unit whose ``log2_width`` or ``log2_height`` is 6.
``ts_cb`` and ``ts_cr`` need no such rule, because a chroma block is half the luma size and so at most 32.
The block does not check the rule.
``bad_descriptor`` in ``rdec_entropy`` accepts the descriptor, and no ``ERROR`` bit is set.

Two cases in ``tests/cases/precondition`` break the rule with a ``transform_skip_flag`` of 1 and ``ts_rc_off`` 0, ``oversized_skip`` on a 64x64 luma block and ``oversized_skip_tall`` on one 32 wide and 64 tall.
A normal unit comes before and after each.
Both were run on the RTL of commit 2704827, in the entropy decoder's unit bench and in a copy of the top-level testbench that runs the case, resets the core and then runs ``workload``.
They gave the same result:

* The unit did not end. No state was returned for it within 1,000,000 cycles, and its subblock position kept wrapping within the first eight subblock rows and columns without reaching the block's last subblock.
* The block kept taking the filler words that the testbench's parser sends after a unit's own (4,000 and 4,199 words). The unit bench sends no filler, and there the decoder stayed busy until the bench's time-out.
* Nothing of the unit left on ``xfm_coef`` or ``rec``, and the next unit's ``prs_ad`` was not taken. The unit before it returned and left correctly.
* Read about 100,000 cycles into the unit, ``STATUS`` showed a unit being decoded, ``UNIT_COUNT`` counted only the unit before, and ``ERROR`` was 0.
* After a core reset the block decoded ``workload`` in full with no mismatch.

A 64-sized block whose flag decodes as 0, a block 64 wide and at most 32 tall, and a unit with ``ts_rc_off`` set were not run.
The default runs skip these cases.
``CASES_DIR=tests/cases/precondition tests/unit/run_entropy.sh`` runs them in the unit bench, which reports both as failed.

In a joint Cb-Cr unit ``jcc_mode`` alone selects the coded chroma block, Cb for modes 1 and 2 and Cr for mode 3, and ``cbf_cb`` and ``cbf_cr`` are not read.
``joint`` without ``chroma`` is ignored when ``jcc_mode`` is 1 to 3.
A unit with neither ``luma`` nor ``chroma`` is well formed: it reads no bits, sends no words and counts in the unit sequence number.

Units of one coding unit that share a coefficient buffer half (the subpartitions of an intra subpartition coding unit) carry ``group_end`` 0 on all but the last.
Their coefficients are held until the last unit of the group is decoded, so the transform can wait for ``lfnst_idx`` without stopping the decoder.
A group holds at most four units, with at most 32 coded luma subblocks each and chroma only in the last.
The parser must keep within these limits, and the block's output for a group beyond them is not specified.

Bitstream handover
~~~~~~~~~~~~~~~~~~

For each unit the parser sends the descriptor, then the ``prs_ad`` state, then the bitstream words from the one that holds the next unread bit.
Decoding starts when the descriptor and the state have both been taken.
The block takes ``prs_ad`` only when it is ready to start a unit, and takes no word of a unit before that unit's ``prs_ad`` transfer.

From the end of a unit until the next ``prs_ad`` transfer, the block accepts and discards every word offered.
The parser must therefore send no word of the next unit before that unit's ``prs_ad`` transfer.
Prefetched words that the unit did not consume are dropped, and the parser resumes from the returned ``bitpos``.

Returned flags:

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
   * - 0
     - ``LfnstDcOnly`` of the unit (1 when no coded block cleared it)
   * - 1
     - ``LfnstZeroOutSigCoeffFlag``
   * - 2
     - ``MtsDcOnly``
   * - 3
     - ``MtsZeroOutSigCoeffFlag``
   * - 4
     - ``transform_skip_flag`` of luma
   * - 5
     - ``transform_skip_flag`` of Cb
   * - 6
     - ``transform_skip_flag`` of Cr
   * - 7
     - error: malformed descriptor or a decode error in the unit

The parser combines the four LFNST and MTS flags over the units of a coding unit by AND.

Transform interface (east)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``xfm_coef_valid`` / ``xfm_coef_ready``
     - out / in
     - 1
     - coefficient channel
   * - ``xfm_coef_data``
     - out
     - 256
     - 16 coefficients of one 4x4 subblock, 16 bits each, two's complement
   * - ``xfm_coef_info``
     - out
     - 24
     - word information (below)
   * - ``xfm_res_valid`` / ``xfm_res_ready``
     - in / out
     - 1
     - residual channel
   * - ``xfm_res_data``
     - in
     - 256
     - 16 residual samples of one 4x4 subblock, 16 bits each
   * - ``xfm_res_info``
     - in
     - 24
     - word information, as sent with the coefficients

Sample k of a word (bits 16k+15 to 16k) is the sample at column k mod 4 and row k / 4 of the subblock.

Every block of a unit that is not transform-skipped is sent in full, coded or not, as words in raster order of its subblocks, luma first, then Cb, then Cr.
Subblocks outside the coded region (beyond 32 in a 64-wide or 64-high luma block) and uncoded subblocks are sent as zeros.
In a joint Cb-Cr unit only the coded chroma block is sent, Cb for ``jcc_mode`` 1 and 2 and Cr for mode 3, with the joint bit set.
A unit whose blocks are all transform-skipped sends no coefficient word.
A transform-skipped block goes round the transform straight to the residual return.

The transform returns one residual word for each coefficient word, in the order received, with the same info.

Word information, on ``xfm_coef_info``, ``xfm_res_info`` and ``rec_info``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - component: 0 luma, 1 Cb, 2 Cr
   * - 5:2
     - subblock column
   * - 9:6
     - subblock row
   * - 12:10
     - log2 block width
   * - 15:13
     - log2 block height
   * - 16
     - first word of the block
   * - 17
     - last word of the block
   * - 18
     - last word of the unit
   * - 19
     - block is transform-skipped (``rec_info`` only, 0 elsewhere)
   * - 20
     - joint Cb-Cr block
   * - 23:21
     - unit sequence number, modulo 8, counted from reset

Reconstruction interface (south)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rec_valid`` / ``rec_ready``
     - out / in
     - 1
     - reconstruction channel
   * - ``rec_data``
     - out
     - 256
     - 16 residual samples of one 4x4 subblock
   * - ``rec_info``
     - out
     - 24
     - word information

Every unit leaves in full (luma, Cb and Cr blocks in that order, each in raster order of its subblocks), except a unit with a decode error, which sends no word on either port and still takes its sequence number.
A joint Cb-Cr unit leaves both chroma blocks, expanded from the returned one, both with the joint bit set and the transform-skip bit of the coded block.
The unit sequence number starts at 0 after the core reset and counts well-formed units only.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A snapshot save or restore, or a context initialization, with a unit descriptor behind it
     - Commands run in descriptor order. The unit waits until the command has finished (about 130 cycles for a save or restore, 65 for an initialization), and its ``prs_ad`` transfer is not taken before.
   * - A command behind a unit that is still decoding
     - The command waits until the unit's state has been returned.
   * - A bitstream word offered on the same edge as a ``prs_ad`` transfer
     - The word is discarded as part of the previous unit's tail. The parser sends a unit's words only after its ``prs_ad`` transfer.
   * - A unit without a coded block whose first word is offered some cycles after its ``prs_ad`` transfer
     - The unit decodes no bin and can end before its first 32-bit chunk is taken. ``prs_ret_bitpos`` then gives ``prs_ad_bitpos``, since the unit has read no bit. Release 1.1 gives the start of that chunk instead (32 for 39), an erratum that release 1.2 corrects; a parser that offers a unit's first word in the cycle after its ``prs_ad`` transfer does not meet it.
   * - A residual word that could cut through while earlier words wait in the FIFO macros
     - The stored words leave first. A word cuts through only while the FIFO is empty and ``rec_ready`` is high, so the output keeps unit order.
   * - A joint Cb-Cr word while earlier FIFO contents have not drained
     - ``xfm_res_ready`` stays low until they have, so every Cb word of the block leaves before its first Cr word.
   * - An AXI read and write of one register in the same ``axi_clk`` cycle
     - Both are taken, and the read returns the value from before the write.
   * - An event from the core and a write-one-to-clear of its bit in the same ``axi_clk`` cycle
     - The event wins, and the bit reads 1 afterwards.
   * - A transfer offered on the first edge after a reset ends
     - Not taken. The core ports take their first transfer on the fourth ``clk`` edge after ``rst_n`` rises, and the AXI ports on the fourth ``axi_clk`` edge after ``axi_aresetn`` rises.
   * - A transfer offered while a reset input falls
     - Taken on the next two edges of that domain's clock if ready and valid are high, by logic that is still running; from the third edge no port of the domain takes or offers a transfer.


Register interface (north)
--------------------------

AXI4-Lite on ``axi_clk``, 12-bit addresses and 32-bit data.
Address bits 1:0 are ignored.
The ports are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]`` and ``axi_irq``.

Every write is answered with ``OKAY``, and every read of an unmapped address returns 0 with ``OKAY``.
``awready`` and ``wready`` rise together, in a cycle in which both ``awvalid`` and ``wvalid`` are high and no write response is waiting.
``arready`` is high when no read response is waiting.
A read and a write of the same register in one ``axi_clk`` cycle are both taken; the read returns the value from before the write.
``axi_wstrb`` is honoured byte by byte on the read-write and write-one-to-clear registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x52444543
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 enables the error interrupt, bit 1 the unit interrupt; bits 31:2 read 0
   * - 0x008
     - ``STATUS``
     - RO
     - see text
     - bit 0 core domain in reset, bit 1 a unit is being decoded, bit 2 coefficient half 0 full, bit 3 half 1 full, bit 4 reconstruction FIFO holds data
   * - 0x00C
     - ``ERROR``
     - RW1C
     - 0
     - bit 0 ``opcode`` (reserved command), bit 1 ``unit`` (malformed unit descriptor), bit 2 ``decode`` (decode error), bit 3 ``order`` (returned residual info differs from the expected)
   * - 0x010
     - ``EVENT``
     - RW1C
     - 0
     - bit 0 a unit's state was returned
   * - 0x014
     - ``UNIT_COUNT``
     - RO
     - 0
     - units returned since the core reset, wrapping
   * - 0x018
     - ``BIN_COUNT``
     - RO
     - 0
     - context-coded bins decoded since the core reset, wrapping
   * - 0x01C
     - ``BUBBLE_COUNT``
     - RO
     - 0
     - bin-loop bubble cycles since the core reset, wrapping
   * - 0x020
     - ``COEF_STALL``
     - RO
     - 0
     - cycles with ``xfm_coef_valid`` high and ``xfm_coef_ready`` low since the core reset, wrapping
   * - 0x024
     - ``REC_STALL``
     - RO
     - 0
     - cycles with ``rec_valid`` high and ``rec_ready`` low since the core reset, wrapping
   * - 0x028
     - ``SCRATCH``
     - RW
     - 0
     - no function

``axi_irq`` is high while (``ERROR`` is not 0 and ``CONTROL`` bit 0 is set) or (``EVENT`` bit 0 and ``CONTROL`` bit 1 are set).
