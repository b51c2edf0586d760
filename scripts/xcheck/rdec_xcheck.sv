`timescale 1ns/1ps

module rdec_xcheck;

  localparam realtime PERIOD = 1.111;
  localparam realtime DRIVE_DELAY = 0.2;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM = 8;  // both synchronizers have taken the reset by then
  localparam int CYCLES = 200;

  // INPUTS, ALL IDLE
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_clk_en = 1'b0;
  logic         axi_aresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         prs_tu_valid = 1'b0;
  logic [63:0]  prs_tu_data = '0;
  logic         prs_bs_valid = 1'b0;
  logic [127:0] prs_bs_data = '0;
  logic         prs_ad_valid = 1'b0;
  logic [8:0]   prs_ad_range = '0;
  logic [8:0]   prs_ad_offset = '0;
  logic [6:0]   prs_ad_bitpos = '0;
  logic         prs_ret_ready = 1'b0;
  logic         xfm_coef_ready = 1'b0;
  logic         xfm_res_valid = 1'b0;
  logic [255:0] xfm_res_data = '0;
  logic [23:0]  xfm_res_info = '0;
  logic         rec_ready = 1'b0;
  logic         axi_awvalid = 1'b0;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bready = 1'b0;
  logic         axi_arvalid = 1'b0;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rready = 1'b0;

  // CONTROL OUTPUTS
  logic [15:0]  scan_out;
  logic         prs_tu_ready;
  logic         prs_bs_ready;
  logic         prs_ad_ready;
  logic         prs_ret_valid;
  logic [7:0]   prs_ret_flags;
  logic         xfm_coef_valid;
  logic         xfm_res_ready;
  logic         rec_valid;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [1:0]   axi_rresp;
  logic         axi_irq;

  rdec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk_en     (axi_clk_en),
    .axi_aresetn    (axi_aresetn),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .prs_tu_valid   (prs_tu_valid),
    .prs_tu_ready   (prs_tu_ready),
    .prs_tu_data    (prs_tu_data),
    .prs_bs_valid   (prs_bs_valid),
    .prs_bs_ready   (prs_bs_ready),
    .prs_bs_data    (prs_bs_data),
    .prs_ad_valid   (prs_ad_valid),
    .prs_ad_ready   (prs_ad_ready),
    .prs_ad_range   (prs_ad_range),
    .prs_ad_offset  (prs_ad_offset),
    .prs_ad_bitpos  (prs_ad_bitpos),
    .prs_ret_valid  (prs_ret_valid),
    .prs_ret_ready  (prs_ret_ready),
    .prs_ret_range  (),
    .prs_ret_offset (),
    .prs_ret_bitpos (),
    .prs_ret_flags  (prs_ret_flags),
    .xfm_coef_valid (xfm_coef_valid),
    .xfm_coef_ready (xfm_coef_ready),
    .xfm_coef_data  (),
    .xfm_coef_info  (),
    .xfm_res_valid  (xfm_res_valid),
    .xfm_res_ready  (xfm_res_ready),
    .xfm_res_data   (xfm_res_data),
    .xfm_res_info   (xfm_res_info),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (),
    .rec_info       (),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (),
    .axi_rresp      (axi_rresp),
    .axi_irq        (axi_irq)
  );

  // CLOCK AND AXI PHASE
  // The SoC's AXI clock is clk divided by two, so its phase flag toggles every cycle.
  int cycle = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    axi_clk_en <= #(DRIVE_DELAY) ~axi_clk_en;
  end

  // RESET
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
  end

  // UNKNOWN VALUES ON CONTROL OUTPUTS
  int unknown_count = 0;
  bit [16:0] reported = '0;

  task automatic check(input int index, input string name, input int width, input logic [15:0] value);
    string bits;
    if ($isunknown(value)) begin
      unknown_count++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        bits = $sformatf("%b", value);
        bits = bits.substr(16 - width, 15);
        if (cycle < RESET_CYCLES) begin
          $display("XCHECK: %s is %s at cycle %0d, in reset", name, bits, cycle);
        end else begin
          $display("XCHECK: %s is %s at cycle %0d, after the release", name, bits, cycle);
        end
      end
    end
  endtask

  // Sampled at the falling edge, away from both clocks' rising edges
  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      check(0, "prs_tu_ready", 1, {15'd0, prs_tu_ready});
      check(1, "prs_bs_ready", 1, {15'd0, prs_bs_ready});
      check(2, "prs_ad_ready", 1, {15'd0, prs_ad_ready});
      check(3, "prs_ret_valid", 1, {15'd0, prs_ret_valid});
      check(4, "prs_ret_flags", 8, {8'd0, prs_ret_flags});
      check(5, "xfm_coef_valid", 1, {15'd0, xfm_coef_valid});
      check(6, "xfm_res_ready", 1, {15'd0, xfm_res_ready});
      check(7, "rec_valid", 1, {15'd0, rec_valid});
      check(8, "axi_awready", 1, {15'd0, axi_awready});
      check(9, "axi_wready", 1, {15'd0, axi_wready});
      check(10, "axi_bvalid", 1, {15'd0, axi_bvalid});
      check(11, "axi_bresp", 2, {14'd0, axi_bresp});
      check(12, "axi_arready", 1, {15'd0, axi_arready});
      check(13, "axi_rvalid", 1, {15'd0, axi_rvalid});
      check(14, "axi_rresp", 2, {14'd0, axi_rresp});
      check(15, "axi_irq", 1, {15'd0, axi_irq});
      check(16, "scan_out", 16, scan_out);
    end
  end

  // END
  initial begin
    repeat (CYCLES) @(posedge clk);
    $display("XCHECK: %0d cycles, reset released at cycle %0d, %0d unknown samples", CYCLES, RESET_CYCLES, unknown_count);
    if (unknown_count != 0) begin
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
