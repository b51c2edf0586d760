Boulder-RDEC specification
==========================

Boulder-RDEC is the VVC residual decoder of the 8K TV decoder SoC.
The CU parser hands it transform-unit descriptors, slice bitstream words and the arithmetic decoder's state.
It decodes the residual syntax, dequantizes, buffers the coefficients for the inverse transform, takes the residuals back and writes them to the reconstruction FIFOs.
The block is closed flat on ASAP7 at 900 MHz, as one level named ``rdec``.
The ports, descriptors and registers are in the interface document.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Job
   * - Entropy decoder
     - ``rdec_entropy``, ``rdec_bitstream``, ``rdec_arith_decoder``, ``rdec_residual_control``, ``rdec_context_select``, ``rdec_template``, ``rdec_level_assembly``, ``rdec_context_store``, ``rdec_context_table``
     - parser ports, bit window, one context-coded bin or up to four bypass bins a cycle, residual syntax, context states and wavefront snapshot
   * - Dequantization
     - ``rdec_dequant``, ``LANES`` x ``rdec_dequant_lane``
     - one 16-coefficient subblock a cycle, flat scaling (m = 16), clipped to 16 bits
   * - Coefficient buffer
     - ``rdec_coef_buffer``
     - ping-pong halves of four 256x64 macros, zero fill, 256-bit words to the transform, transform-skip bypass
   * - Residual return
     - ``rdec_residual_return``
     - residuals from the transform, transform-skip residuals, joint Cb-Cr expansion, unit order
   * - Reconstruction FIFO
     - ``rdec_recon_fifo``
     - six 256x64 macros, one 64x64 unit deep, cut-through path
   * - Registers
     - ``rdec_axi_regs``
     - AXI4-Lite slave on ``axi_clk``

Library cells and macros sit behind wrappers: ``rdec_sram_256x64``, ``rdec_regfile_64x64``, ``rdec_sram_128x64``, ``rdec_clock_gate`` and ``rdec_reset_sync``.

Internal interfaces
-------------------

Entropy decoder to dequantization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One valid/ready channel carries two kinds of beat in decoding order.
A subblock beat carries the 16 ``TransCoeffLevel`` values of one coded subblock.
A unit-end beat follows the last subblock of every unit, including units with no coded block.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``dq_valid`` / ``dq_ready``
     - 1
     - handshake; ready is low while no coefficient buffer half is free
   * - ``dq_unit_end``
     - 1
     - 1 for a unit-end beat
   * - ``dq_level``
     - 16 x 16
     - ``TransCoeffLevel`` of samples 0 to 15, raster order in the subblock, two's complement
   * - ``dq_comp``
     - 2
     - component of the block
   * - ``dq_xs``, ``dq_ys``
     - 4 each
     - subblock column and row in the block
   * - ``dq_log2w``, ``dq_log2h``
     - 3 each
     - block size
   * - ``dq_qp``
     - 7
     - ``qP`` for the scaling process, after the transform-skip minimum
   * - ``dq_ts``
     - 1
     - the block is transform-skipped
   * - ``dq_dep_quant``
     - 1
     - dependent quantization applies to the block
   * - ``dq_unit``
     - 24
     - unit-end beats only: the unit record below

Unit record: bits 2:0 ``log2_width``, 5:3 ``log2_height``, 6 ``luma``, 7 ``chroma``, 10:8 decoded ``transform_skip_flag`` of Y, Cb and Cr, 11 ``joint``, 13:12 ``jcc_mode``, 14 ``jcc_sign``, 16:15 ``part``, 17 ``group_end``, 18 error, 21:19 unit sequence number, 23:22 zero.

Events to the registers
~~~~~~~~~~~~~~~~~~~~~~~

Each is a one-cycle pulse on ``clk``: ``evt_unit`` (a return transfer), ``evt_opcode``, ``evt_bad_unit``, ``evt_decode``, ``evt_bin`` (a context-coded bin), ``evt_bubble``, ``evt_order``.
Levels: ``busy`` (a unit is being decoded), ``half_full[1:0]``, ``fifo_nonempty``.
