`timescale 1ns/1ps

module rdec (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk_en,
  input  logic         axi_aresetn,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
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
  output logic         xfm_coef_valid,
  input  logic         xfm_coef_ready,
  output logic [255:0] xfm_coef_data,
  output logic [23:0]  xfm_coef_info,
  input  logic         xfm_res_valid,
  output logic         xfm_res_ready,
  input  logic [255:0] xfm_res_data,
  input  logic [23:0]  xfm_res_info,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [255:0] rec_data,
  output logic [23:0]  rec_info,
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

  string fault = "none";
  initial
    void'($value$plusargs("fault=%s", fault));

  // DESIGN SIDE
  logic core_coef_valid;
  logic core_coef_ready;
  logic [255:0] core_coef_data;
  logic [23:0] core_coef_info;
  logic core_res_ready;
  logic core_rec_valid;
  logic core_rec_ready;
  logic [255:0] core_rec_data;
  logic [23:0] core_rec_info;
  logic [71:0] core_axi;
  logic core_irq;

  rdec_design wrapped (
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
    .prs_ret_range  (prs_ret_range),
    .prs_ret_offset (prs_ret_offset),
    .prs_ret_bitpos (prs_ret_bitpos),
    .prs_ret_flags  (prs_ret_flags),
    .xfm_coef_valid (core_coef_valid),
    .xfm_coef_ready (core_coef_ready),
    .xfm_coef_data  (core_coef_data),
    .xfm_coef_info  (core_coef_info),
    .xfm_res_valid  (xfm_res_valid),
    .xfm_res_ready  (core_res_ready),
    .xfm_res_data   (xfm_res_data),
    .xfm_res_info   (xfm_res_info),
    .rec_valid      (core_rec_valid),
    .rec_ready      (core_rec_ready),
    .rec_data       (core_rec_data),
    .rec_info       (core_rec_info),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (core_axi[0]),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (core_axi[1]),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (core_axi[2]),
    .axi_bready     (axi_bready),
    .axi_bresp      (core_axi[4:3]),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (core_axi[5]),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (core_axi[6]),
    .axi_rready     (axi_rready),
    .axi_rdata      (core_axi[38:7]),
    .axi_rresp      (core_axi[40:39]),
    .axi_irq        (core_irq)
  );

  assign core_axi[71:41] = '0;

  // FAULT STATE
  int rec_transfers = 0;
  int coef_transfers = 0;
  logic ready_copy = 1'b0;
  logic [71:0] axi_late = '0;
  logic irq_late = 1'b0;
  logic pending = 1'b0;       // the design's reconstruction word waited in the last cycle
  logic struck = 1'b0;        // a one-time fault has been applied
  logic strike;
  logic applied;

  always @(posedge clk) begin
    if (rec_valid && rec_ready)
      rec_transfers++;
    if (xfm_coef_valid && xfm_coef_ready)
      coef_transfers++;
    if (applied)
      struck <= 1'b1;
    ready_copy <= rec_ready;
    pending <= core_rec_valid && !rec_ready;
    axi_late <= core_axi;
    irq_late <= core_irq;
  end

  assign strike = !struck && rec_transfers >= 50;

  // Words delayed by two more stages on the coefficient port.
  logic [279:0] slow [$];
  int slow_age [$];

  always @(posedge clk) begin
    if (fault == "coef_latency") begin
      if (xfm_coef_valid && xfm_coef_ready) begin
        void'(slow.pop_front());
        void'(slow_age.pop_front());
      end
      foreach (slow_age[i])
        slow_age[i]++;
      if (core_coef_valid && core_coef_ready) begin
        slow.push_back({core_coef_info, core_coef_data});
        slow_age.push_back(0);
      end
    end
  end

  // FAULTS
  always_comb begin
    xfm_coef_valid = core_coef_valid;
    core_coef_ready = xfm_coef_ready;
    xfm_coef_data = core_coef_data;
    xfm_coef_info = core_coef_info;
    xfm_res_ready = core_res_ready;
    rec_valid = core_rec_valid;
    core_rec_ready = rec_ready;
    rec_data = core_rec_data;
    rec_info = core_rec_info;
    {axi_rresp, axi_rdata, axi_rvalid, axi_arready, axi_bresp, axi_bvalid, axi_wready, axi_awready} = core_axi[40:0];
    axi_irq = core_irq;
    applied = 1'b0;

    case (fault)
      "async_reset": begin
        xfm_coef_valid = core_coef_valid && rst_n;
        xfm_res_ready = core_res_ready && rst_n;
      end
      "axi_late": begin
        {axi_rresp, axi_rdata, axi_rvalid, axi_arready, axi_bresp, axi_bvalid, axi_wready, axi_awready} = axi_late[40:0];
        axi_irq = irq_late;
      end
      "lost_word":
        if (strike && core_rec_valid) begin
          rec_valid = 1'b0;
          core_rec_ready = 1'b1;
          applied = 1'b1;
        end
      "registered_ready":
        core_rec_ready = ready_copy;
      "withdrawn":
        if (strike && pending) begin
          rec_valid = 1'b0;
          applied = 1'b1;
        end
      "data_change":
        if (strike && pending) begin
          rec_data[0] = !core_rec_data[0];
          applied = 1'b1;
        end
      "info_order":
        if (coef_transfers == 20)
          xfm_coef_info[2] = !core_coef_info[2];
      "coef_latency": begin
        xfm_coef_valid = slow.size() > 0 && slow_age[0] >= 2;
        {xfm_coef_info, xfm_coef_data} = slow.size() > 0 ? slow[0] : '0;
        core_coef_ready = slow.size() < 4;
      end
      "irq_low":
        axi_irq = 1'b0;
      default: ;
    endcase
  end

endmodule
