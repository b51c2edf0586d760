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
     - ``rdec_coef_buffer``, two ``rdec_coef_walk``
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

Data flow
---------

Data flows from the parser on the west edge through the entropy decoder and dequantization to the coefficient buffer on the east edge, out to the transform, back in from the transform on the east edge, and down to the reconstruction port on the south edge.
A unit is one transform unit, a luma block and two 4:2:0 chroma blocks.
A 64x64 unit codes at most its low-frequency 32x32 luma region and two 32x32 chroma blocks, 192 subblocks, and leaves as 384 words of 16 samples because the read side zero-fills the rest of the 64x64 luma block.

The entropy decoder fills one coefficient buffer half while the read side empties the other.
The 384-cycle rate is therefore reached when each unit's bins decode within 384 cycles.
A dense unit is bounded by its context-coded bins instead, up to 1,792 for a 32x32 region.
The sustained workload on which the rate is measured, and the rate on a dense unit, are defined in the residual coding document.

The detailed behaviour of each unit is specified in its own document:

* Residual coding: syntax, context tables, dequantization formulas, the sustained workload and the vector format.
* Entropy decoder: bit window, arithmetic decoder, context map and read-ahead, bubbles, snapshot.
* Datapath: dequantization, coefficient buffer, residual return, reconstruction FIFO, registers, clocks and resets.
* Physical design: floorplan, power grid, constraints and flow.
* Verification: the bench runs and what each checks.

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Output rate
     - 4,096 + 2 x 1,024 samples of a 64x64 unit at 16 a cycle
     - 384 cycles
   * - Context capacity
     - 2 regfiles x 64 words x 2 states, against about 230 residual contexts
     - 256 states
   * - Buffer half
     - 4 macros x 256 words x 64 bits, one 4x4 subblock a 256-bit word
     - 256 subblocks
   * - Subpartition group
     - 4 x 32 luma subblocks, then 2 x 64 chroma subblocks
     - 256 subblocks
   * - Reconstruction FIFO
     - 6 macros x 256 words x 4 samples
     - 6,144 samples, one 64x64 unit
   * - Macro area
     - 14 x 16.72 x 42 + 2 x 8.36 x 28 + 16.72 x 21.6 um2
     - 10,660 um2
   * - Planned core
     - (8,500 + 10,660) um2 / 0.53 at 1.2:1
     - 208 x 174 um
   * - Macro power
     - 14 x 4 mW + 3 x 3 mW
     - 65 mW

Timing budget
-------------

The period is 1,111 ps.
After 33 ps of setup uncertainty and 5% OCV a register-to-register path has about 1,020 ps.
Every ``prs_``, ``xfm_`` and ``rec_`` signal is registered at its pin, and ready inputs feed only their pin register's hold and a registered copy.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside delay
     - Left inside the block
   * - Parser
     - 440 ps
     - 638 ps
   * - Transform
     - 560 ps
     - 518 ps
   * - Reconstruction
     - 500 ps
     - 578 ps
   * - AXI4-Lite on ``axi_clk``
     - 890 ps
     - 1,299 ps
   * - ``axi_clk_en`` on ``clk``
     - 890 ps
     - 188 ps

The bin loop has about 240 ps for the regfile read (218 ps plus the 10% derate of a typical-only view), then candidate and forward select, the LPS range table on the stored index, the compare, renormalization and the bit window.
No adder stands before the table, because the index is stored, and no port or other macro is on the loop.

The coefficient word takes one cycle from the macro to the slice register and one to cross about 90 um east into the port register.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``clk``
     - port ``clk``
     - 1.111 ns
     - ``func``
   * - ``axi_clk``
     - output of the clock gate that ``axi_clk_en`` enables, generated from ``clk`` with edges 1, 2 and 5
     - 2.222 ns
     - ``func``
   * - ``scan_clk``
     - port ``clk``
     - 10 ns
     - ``shift``

The SoC's clock controller gives the phase of the divided clock on ``axi_clk_en``, which is high in the core cycle that ends with each rising edge of the SoC's AXI clock.
The enable passes two registers without reset, the first at the pin, before the gate's latch.
One register would open the gate one core cycle late, so ``axi_clk`` would rise half an AXI period after the SoC's edge while the SDC timed it as aligned.
With two the delay is one whole AXI period and the gated clock rises on the SoC's own edges.
The first rising edge after ``axi_clk_en`` starts toggling is skipped.
``axi_clk_en`` may stop and start again in ``func``, and events wait in the core domain until ``axi_clk`` runs.
Neither register has a reset, so a core reset never stops ``axi_clk``.
``axi_clk`` and ``clk`` share one tree, so paths between them are timed as synchronous and no synchronizer stands between them.

In ``func`` mode ``scan_en`` is 0.
In ``shift`` mode ``scan_en`` is 1, both resets are held inactive, and every clock gate passes the clock through its test enable.
Scan is full: every flip-flop except the two of each reset synchronizer is a scan flip-flop, on 16 chains stitched by location on ``scan_in[15:0]`` and ``scan_out[15:0]``.

Resets
------

``rst_n`` resets the core domain and ``axi_aresetn`` the register domain.
ASAP7 has no scan flip-flop with an asynchronous reset, so every functional flip-flop that needs a reset takes it synchronously from its domain's ``rdec_reset_sync``.
The synchronizer takes both assertion and release through two flip-flops without asynchronous clear.
An asynchronous assertion would reach the neighbours' ready and valid inputs mid-cycle through the port gating, inside their setup window and with no timing arc to show it.
Every ready and valid output of a domain is ANDed with its synchronizer output after the pin register, so from the clock edge that takes the reset until the release no port of that domain accepts or offers a transfer.

When a reset input falls between two edges of its domain's clock, transfers can still complete on the next two edges, taken by logic that is still running.
From the third edge on the ports are closed, and the logic is reset on that edge.
After the reset input rises, the core ports take their first transfer on the fourth ``clk`` edge (the synchronizer's two stages and the pin registers' first load), and the AXI ports on the fourth ``axi_clk`` edge (the synchronizer's two stages and the handshake registers' first load).
What the other domain sees during and after a reset of one domain alone is given in the datapath document.

In ``shift`` mode the tester holds both ``rst_n`` and ``axi_aresetn`` at 1.
The four synchronizer flip-flops are not on the chains and keep 1 through shift, so neither domain is reset by shifting and the port gating stays open.
A reset input driven low during shift is outside the mode: its synchronizer takes it two clock edges later, the domain's ports close, and the next capture resets the domain's registers.
The shift constraints therefore time both reset inputs for setup within the shift budget and carry no hold check from them, since an input that does not move has no hold window.
In ``func`` mode each reset input keeps its setup check to the synchronizer's first stage, ``rst_n`` within one ``clk`` period and ``axi_aresetn`` within the AXI port budget, and neither has a hold check: the first stage may sample either in any phase.

RTL freeze
----------

The RTL was frozen at commit 1c49101.
The one failure found in simulation after it, in the zero-delay simulation of the synthesized netlist, was a race in the testbench's AXI agent, which was fixed in the testbench.
From the freeze on, an RTL change needs a reason from a report, a review or a failing test, named in its commit.

One change followed, at commit 47b01fe, for the setup misses of run 11 (48 endpoints, all on the entropy decoder's next-step loop).
It shortens the logic behind the decided bin and the bypass results and keeps every register and cycle (entropy decoder document, section Timing).
A second followed for the setup misses of run 13 (7 endpoints at SS, the worst read-ahead paths at global routing through the four sign picks): the signs step ends from the population count of the sign mask rather than from the mask left after the picks, with the same result in every cycle (entropy decoder document, section Timing).
A third, at commit 6f4b320 on the main line after release 1.1, returns the start position from a unit that ends before its first bitstream chunk is taken (reason: the unit bench's failing ``sizes`` case with word gaps, entropy decoder document, section Verification).
No build of it closed setup, so the RTL went back to release 1.1's, and the change is now the patch ``eco/rtl.patch``, which release 1.2 adds to release 1.1's layout by ECO (return-position ECO document).
The outline below stays as it was fixed at the freeze, and the flow sets it directly rather than from the netlist. The scan netlist of the changed RTL has 10,397 um2 of standard cells, 52.70% of the core with taps and macros.

The outline follows from the frozen netlist after scan replacement (run 06), at 53% utilization and 1.2:1:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard-cell area at the floorplan
     - 10,480 um2
   * - Tap cells
     - 199 um2
   * - Macros
     - 10,661 um2
   * - Core
     - 220.00 x 183.33 um, 40,332 um2
   * - Die
     - 222.16 x 185.49 um, 41,208 um2
   * - Utilization at the floorplan
     - 52.91%
