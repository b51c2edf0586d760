`timescale 1ns/1ps

module rdec_scan_shift;

  import rdec_scan_chains_pkg::*;

  localparam realtime PERIOD = 10.0;  // scan_clk of the shift mode
  localparam int CYCLES = 2 * MAX_LENGTH + 64;

  // INPUTS
  logic         clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  rdec dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .axi_clk_en     (1'b0),
    .axi_aresetn    (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .prs_tu_valid   (1'b0),
    .prs_tu_ready   (),
    .prs_tu_data    (64'd0),
    .prs_bs_valid   (1'b0),
    .prs_bs_ready   (),
    .prs_bs_data    (128'd0),
    .prs_ad_valid   (1'b0),
    .prs_ad_ready   (),
    .prs_ad_range   (9'd0),
    .prs_ad_offset  (9'd0),
    .prs_ad_bitpos  (7'd0),
    .prs_ret_valid  (),
    .prs_ret_ready  (1'b0),
    .prs_ret_range  (),
    .prs_ret_offset (),
    .prs_ret_bitpos (),
    .prs_ret_flags  (),
    .xfm_coef_valid (),
    .xfm_coef_ready (1'b0),
    .xfm_coef_data  (),
    .xfm_coef_info  (),
    .xfm_res_valid  (1'b0),
    .xfm_res_ready  (),
    .xfm_res_data   (256'd0),
    .xfm_res_info   (24'd0),
    .rec_valid      (),
    .rec_ready      (1'b0),
    .rec_data       (),
    .rec_info       (),
    .axi_awvalid    (1'b0),
    .axi_awready    (),
    .axi_awaddr     (12'd0),
    .axi_wvalid     (1'b0),
    .axi_wready     (),
    .axi_wdata      (32'd0),
    .axi_wstrb      (4'd0),
    .axi_bvalid     (),
    .axi_bready     (1'b0),
    .axi_bresp      (),
    .axi_arvalid    (1'b0),
    .axi_arready    (),
    .axi_araddr     (12'd0),
    .axi_rvalid     (),
    .axi_rready     (1'b0),
    .axi_rdata      (),
    .axi_rresp      (),
    .axi_irq        ()
  );

  // PATTERN
  // One xorshift generator a chain, so that no two chains carry the same bits.
  bit [31:0] state [CHAINS];
  bit        history [CHAINS][CYCLES];

  function automatic bit [31:0] xorshift(bit [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // SHIFT AND COMPARE
  // The pattern bit driven after edge e is taken at edge e + 1 and reaches scan_out after
  // LENGTH edges, inverted when the chain has an odd number of QN stages.
  int mismatches [CHAINS];
  int checked [CHAINS];

  // POSITIONS
  // After the last edge E, the flip-flop at position p holds the bit driven before edge E - p,
  // inverted p times, so its QN shows it inverted p + 1 times. A chain list with two flip-flops
  // of a chain swapped passes the scan_out comparison but not this one.
  int misplaced [CHAINS];
  int placed_checked [CHAINS];

  task automatic check_position(int chain, int position, logic value);
    placed_checked[chain]++;
    if (value !== (history[chain][CYCLES - 1 - position] ^ bit'((position + 1) % 2))) begin
      if (misplaced[chain] == 0) begin
        $display("SCAN: chain %0d position %0d holds another bit than its place in the list gives", chain, position);
      end
      misplaced[chain]++;
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
      mismatches[chain] = 0;
      checked[chain] = 0;
      misplaced[chain] = 0;
      placed_checked[chain] = 0;
    end

    for (int edge_count = 0; edge_count < CYCLES; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (history[chain][edge_count - LENGTH[chain]] ^ INVERTED[chain])) begin
            if (mismatches[chain] == 0) begin
              $display("SCAN: chain %0d differs first after %0d edges", chain, edge_count);
            end
            mismatches[chain]++;
          end
        end
        state[chain] = xorshift(state[chain]);
        history[chain][edge_count] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #(PERIOD / 2);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end
    #(PERIOD / 4);
`include "rdec_scan_positions.svh"
    $finish;
  end

  final begin
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN: chain %0d, %0d flops, %0d bits compared, %0d differ, %0d positions checked, %0d misplaced",
               chain, LENGTH[chain], checked[chain], mismatches[chain], placed_checked[chain], misplaced[chain]);
      if ((mismatches[chain] != 0) || (checked[chain] == 0) || (misplaced[chain] != 0) || (placed_checked[chain] != LENGTH[chain])) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
  end

endmodule
