// Boulder-RDEC residual decoder, top level.
module rdec #(
  parameter int LANES = 16
) (
  // CLOCK, RESET AND SCAN
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk_en,
  input  logic         axi_aresetn,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // PARSER, WEST
  input  logic         prs_tu_valid,
  output logic         prs_tu_ready,
  input  logic [63:0]  prs_tu_data,
  input  logic         prs_bs_valid,
  output logic         prs_bs_ready,
  input  logic [127:0] prs_bs_data,
  input  logic         prs_ad_valid,
  output logic         prs_ad_ready,
  input  logic [8:0]   prs_ad_range,
  input  logic [8:0]   prs_ad_offset,
  input  logic [6:0]   prs_ad_bitpos,
  output logic         prs_ret_valid,
  input  logic         prs_ret_ready,
  output logic [8:0]   prs_ret_range,
  output logic [8:0]   prs_ret_offset,
  output logic [19:0]  prs_ret_bitpos,
  output logic [7:0]   prs_ret_flags,

  // TRANSFORM, EAST
  output logic         xfm_coef_valid,
  input  logic         xfm_coef_ready,
  output logic [255:0] xfm_coef_data,
  output logic [23:0]  xfm_coef_info,
  input  logic         xfm_res_valid,
  output logic         xfm_res_ready,
  input  logic [255:0] xfm_res_data,
  input  logic [23:0]  xfm_res_info,

  // RECONSTRUCTION, SOUTH
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [255:0] rec_data,
  output logic [23:0]  rec_info,

  // REGISTERS, NORTH
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_irq
);

  // CLOCKS AND RESETS
  logic axi_phase_pin; // no reset
  logic axi_phase;     // no reset, high in the clk cycle before an axi_clk edge
  logic axi_clk;
  logic core_reset_n;
  logic axi_reset_n;
  logic rst;

  always_ff @(posedge clk) begin
    axi_phase_pin <= axi_clk_en;
    axi_phase <= axi_phase_pin;
  end

  rdec_clock_gate axi_clock_gate (
    .clk         (clk),
    .enable      (axi_phase),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  rdec_reset_sync core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_n)
  );

  rdec_reset_sync axi_reset_sync (
    .clk         (axi_clk),
    .reset_n_in  (axi_aresetn),
    .reset_n_out (axi_reset_n)
  );

  assign rst = ~core_reset_n;

  // Chains are stitched in the physical flow
  assign scan_out = 16'h0000;

  // ENTROPY DECODER
  logic         dq_valid;
  logic         dq_ready;
  logic         dq_unit_end;
  logic [255:0] dq_level;
  logic [1:0]   dq_comp;
  logic [3:0]   dq_xs;
  logic [3:0]   dq_ys;
  logic [2:0]   dq_log2w;
  logic [2:0]   dq_log2h;
  logic [6:0]   dq_qp;
  logic         dq_ts;
  logic         dq_dep_quant;
  logic [23:0]  dq_unit;
  logic         evt_unit;
  logic         evt_opcode;
  logic         evt_bad_unit;
  logic         evt_decode;
  logic         evt_bin;
  logic         evt_bubble;
  logic         evt_order;
  logic         busy;
  logic         entropy_tu_ready;
  logic         entropy_bs_ready;
  logic         entropy_ad_ready;
  logic         entropy_ret_valid;

  rdec_entropy entropy (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .prs_tu_valid   (prs_tu_valid),
    .prs_tu_ready   (entropy_tu_ready),
    .prs_tu_data    (prs_tu_data),
    .prs_bs_valid   (prs_bs_valid),
    .prs_bs_ready   (entropy_bs_ready),
    .prs_bs_data    (prs_bs_data),
    .prs_ad_valid   (prs_ad_valid),
    .prs_ad_ready   (entropy_ad_ready),
    .prs_ad_range   (prs_ad_range),
    .prs_ad_offset  (prs_ad_offset),
    .prs_ad_bitpos  (prs_ad_bitpos),
    .prs_ret_valid  (entropy_ret_valid),
    .prs_ret_ready  (prs_ret_ready),
    .prs_ret_range  (prs_ret_range),
    .prs_ret_offset (prs_ret_offset),
    .prs_ret_bitpos (prs_ret_bitpos),
    .prs_ret_flags  (prs_ret_flags),
    .dq_valid       (dq_valid),
    .dq_ready       (dq_ready),
    .dq_unit_end    (dq_unit_end),
    .dq_level       (dq_level),
    .dq_comp        (dq_comp),
    .dq_xs          (dq_xs),
    .dq_ys          (dq_ys),
    .dq_log2w       (dq_log2w),
    .dq_log2h       (dq_log2h),
    .dq_qp          (dq_qp),
    .dq_ts          (dq_ts),
    .dq_dep_quant   (dq_dep_quant),
    .dq_unit        (dq_unit),
    .evt_unit       (evt_unit),
    .evt_opcode     (evt_opcode),
    .evt_bad_unit   (evt_bad_unit),
    .evt_decode     (evt_decode),
    .evt_bin        (evt_bin),
    .evt_bubble     (evt_bubble),
    .busy           (busy)
  );

  // Parser handshakes stay low while the core is in reset
  assign prs_tu_ready = entropy_tu_ready & core_reset_n;
  assign prs_bs_ready = entropy_bs_ready & core_reset_n;
  assign prs_ad_ready = entropy_ad_ready & core_reset_n;
  assign prs_ret_valid = entropy_ret_valid & core_reset_n;

  // DEQUANTIZATION
  logic         coef_valid;
  logic         coef_ready;
  logic         coef_unit_end;
  logic [255:0] coef_data;
  logic [1:0]   coef_comp;
  logic [3:0]   coef_xs;
  logic [3:0]   coef_ys;
  logic [2:0]   coef_log2w;
  logic [23:0]  coef_unit;

  rdec_dequant #(
    .LANES (LANES)
  ) dequant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .dq_valid      (dq_valid),
    .dq_ready      (dq_ready),
    .dq_unit_end   (dq_unit_end),
    .dq_level      (dq_level),
    .dq_comp       (dq_comp),
    .dq_xs         (dq_xs),
    .dq_ys         (dq_ys),
    .dq_log2w      (dq_log2w),
    .dq_log2h      (dq_log2h),
    .dq_qp         (dq_qp),
    .dq_ts         (dq_ts),
    .dq_dep_quant  (dq_dep_quant),
    .dq_unit       (dq_unit),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_unit_end (coef_unit_end),
    .coef_data     (coef_data),
    .coef_comp     (coef_comp),
    .coef_xs       (coef_xs),
    .coef_ys       (coef_ys),
    .coef_log2w    (coef_log2w),
    .coef_unit     (coef_unit)
  );

  // COEFFICIENT BUFFER
  logic         ts_valid;
  logic         ts_ready;
  logic [255:0] ts_data;
  logic [23:0]  ts_info;
  logic         unit_push;
  logic [23:0]  unit_record;
  logic         unit_space;
  logic [1:0]   half_full;
  logic         coef_stall;

  rdec_coef_buffer coef_buffer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (coef_valid),
    .in_ready       (coef_ready),
    .in_unit_end    (coef_unit_end),
    .in_data        (coef_data),
    .in_comp        (coef_comp),
    .in_xs          (coef_xs),
    .in_ys          (coef_ys),
    .in_log2w       (coef_log2w),
    .in_unit        (coef_unit),
    .xfm_coef_valid (xfm_coef_valid),
    .xfm_coef_ready (xfm_coef_ready),
    .xfm_coef_data  (xfm_coef_data),
    .xfm_coef_info  (xfm_coef_info),
    .ts_valid       (ts_valid),
    .ts_ready       (ts_ready),
    .ts_data        (ts_data),
    .ts_info        (ts_info),
    .unit_push      (unit_push),
    .unit_record    (unit_record),
    .unit_space     (unit_space),
    .half_full      (half_full),
    .coef_stall     (coef_stall)
  );

  // RESIDUAL RETURN
  logic         ret_valid;
  logic         ret_ready;
  logic [255:0] ret_data;
  logic [23:0]  ret_info;
  logic         ret_last_block;
  logic         ret_joint;
  logic [255:0] ret_second_data;
  logic [23:0]  ret_second_info;

  rdec_residual_return residual_return (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .xfm_res_valid    (xfm_res_valid),
    .xfm_res_ready    (xfm_res_ready),
    .xfm_res_data     (xfm_res_data),
    .xfm_res_info     (xfm_res_info),
    .ts_valid         (ts_valid),
    .ts_ready         (ts_ready),
    .ts_data          (ts_data),
    .ts_info          (ts_info),
    .unit_push        (unit_push),
    .unit_record      (unit_record),
    .unit_space       (unit_space),
    .out_valid        (ret_valid),
    .out_ready        (ret_ready),
    .out_data         (ret_data),
    .out_info         (ret_info),
    .out_last_block   (ret_last_block),
    .out_joint        (ret_joint),
    .out_second_data  (ret_second_data),
    .out_second_info  (ret_second_info),
    .evt_order        (evt_order)
  );

  // RECONSTRUCTION FIFO
  logic fifo_nonempty;
  logic rec_stall;

  rdec_recon_fifo recon_fifo (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (ret_valid),
    .in_ready       (ret_ready),
    .in_data        (ret_data),
    .in_info        (ret_info),
    .in_last_block  (ret_last_block),
    .in_joint       (ret_joint),
    .in_second_data (ret_second_data),
    .in_second_info (ret_second_info),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .rec_info       (rec_info),
    .nonempty       (fifo_nonempty),
    .rec_stall      (rec_stall)
  );

  // REGISTERS
  rdec_axi_regs axi_regs (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .core_reset_n  (core_reset_n),
    .axi_reset_n   (axi_reset_n),
    .axi_phase     (axi_phase),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_irq       (axi_irq),
    .evt_unit      (evt_unit),
    .evt_opcode    (evt_opcode),
    .evt_bad_unit  (evt_bad_unit),
    .evt_decode    (evt_decode),
    .evt_bin       (evt_bin),
    .evt_bubble    (evt_bubble),
    .evt_order     (evt_order),
    .busy          (busy),
    .half_full     (half_full),
    .fifo_nonempty (fifo_nonempty),
    .coef_stall    (coef_stall),
    .rec_stall     (rec_stall)
  );

endmodule
