// Dequantization of one 16-coefficient subblock a cycle with flat scaling.
module rdec_dequant #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         dq_valid,
  output logic         dq_ready,
  input  logic         dq_unit_end,
  input  logic [255:0] dq_level,
  input  logic [1:0]   dq_comp,
  input  logic [3:0]   dq_xs,
  input  logic [3:0]   dq_ys,
  input  logic [2:0]   dq_log2w,
  input  logic [2:0]   dq_log2h,
  input  logic [6:0]   dq_qp,
  input  logic         dq_ts,
  input  logic         dq_dep_quant,
  input  logic [23:0]  dq_unit,

  output logic         coef_valid,
  input  logic         coef_ready,
  output logic         coef_unit_end,
  output logic [255:0] coef_data,
  output logic [1:0]   coef_comp,
  output logic [3:0]   coef_xs,
  output logic [3:0]   coef_ys,
  output logic [2:0]   coef_log2w,
  output logic [23:0]  coef_unit
);

  localparam int PASSES = (16 + LANES - 1) / LANES;

  // PIPELINE CONTROL
  // Every stage moves together, so a stalled output word holds the whole pipeline.
  logic advance;
  logic [4:1] stage_valid;
  logic [4:1] stage_last;
  logic [4:1] stage_end;
  logic [4:1] stage_pass;
  logic       input_valid;
  logic       input_last;
  logic       pass_index;
  logic       dq_unit_end_q;

  assign coef_valid = stage_valid[4] & stage_last[4];
  assign advance = coef_ready | ~coef_valid;
  assign input_last = dq_unit_end_q | (32'(pass_index) == PASSES - 1);
  assign dq_ready = advance & (~input_valid | input_last);

  // SCALING PARAMETERS
  logic [6:0] qp_effective;
  logic [3:0] qp_div6;
  logic [2:0] qp_mod6;
  logic [3:0] size_sum;
  logic       rect_non_ts;
  logic [3:0] bd_shift;
  logic [6:0] level_scale;
  logic [4:0] shift_code;

  logic       dependent;

  assign dependent = dq_dep_quant & ~dq_ts;
  assign qp_effective = dq_qp + 7'(dependent);

  always_comb begin
    qp_div6 = 4'd0;
    for (int i = 1; i <= 12; i++) begin
      if (qp_effective >= 7'(6 * i)) begin
        qp_div6 = 4'(i);
      end
    end
  end

  assign qp_mod6 = 3'(qp_effective - 7'(6 * qp_div6));
  assign size_sum = {1'b0, dq_log2w} + {1'b0, dq_log2h};
  assign rect_non_ts = ~dq_ts & size_sum[0];
  assign bd_shift = dq_ts ? 4'd10 : 4'd5 + 4'(rect_non_ts) + 4'(size_sum[3:1]) + 4'(dependent);

  always_comb begin
    case ({rect_non_ts, qp_mod6})
      4'b0_000: level_scale = 7'd40;
      4'b0_001: level_scale = 7'd45;
      4'b0_010: level_scale = 7'd51;
      4'b0_011: level_scale = 7'd57;
      4'b0_100: level_scale = 7'd64;
      4'b0_101: level_scale = 7'd72;
      4'b1_000: level_scale = 7'd57;
      4'b1_001: level_scale = 7'd64;
      4'b1_010: level_scale = 7'd72;
      4'b1_011: level_scale = 7'd80;
      4'b1_100: level_scale = 7'd90;
      default:  level_scale = 7'd102;
    endcase
  end

  // The flat matrix entry 16 is folded into the shift, which runs from 9 left to 9 right.
  assign shift_code = 5'(5'd9 + 5'(bd_shift) - 5'd4 - 5'(qp_div6));

  // INPUT STAGE
  // The level scale and the shift are decoded from the beat before the input register, so the first
  // lane stage can start the product.
  logic [255:0] level_q;
  logic [6:0]   scale_q;
  logic [4:0]   code_q;
  logic [23:0]  tag_q;
  logic         input_clk;
  logic         take;

  assign take = dq_valid & dq_ready;

  rdec_clock_gate input_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    dq_unit_end_q <= dq_unit_end;
    level_q <= dq_level;
    scale_q <= level_scale;
    code_q <= shift_code;
    tag_q <= dq_unit_end ? dq_unit : {8'd0, dq_log2h, dq_log2w, dq_ys, dq_xs, dq_comp};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      pass_index <= 1'b0;
    end else if (advance) begin
      if (take) begin
        input_valid <= 1'b1;
        pass_index <= 1'b0;
      end else if (input_valid && !input_last) begin
        pass_index <= pass_index + 1'b1;
      end else begin
        input_valid <= 1'b0;
      end
    end
  end

  // LANE STAGES
  logic [4:1] stage_clk;
  logic [4:0] code_level_q;
  logic [4:0] code_product_q;
  logic [23:0] stage_tag [4:1];

  for (genvar s = 1; s <= 4; s++) begin : gate
    logic stage_enable;
    if (s == 1) begin : first
      assign stage_enable = advance & input_valid;
    end else begin : later
      assign stage_enable = advance & stage_valid[s - 1];
    end
    rdec_clock_gate stage_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[3:1], input_valid};
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    code_level_q <= code_q;
  end

  always_ff @(posedge stage_clk[2]) begin
    code_product_q <= code_level_q;
  end

  // Side information moves with the lanes on the free-running clock
  always_ff @(posedge clk) begin
    if (advance && input_valid) begin
      stage_tag[1] <= tag_q;
      stage_last[1] <= input_last;
      stage_end[1] <= dq_unit_end_q;
      stage_pass[1] <= pass_index;
    end
    for (int s = 2; s <= 4; s++) begin
      if (advance && stage_valid[s - 1]) begin
        stage_tag[s] <= stage_tag[s - 1];
        stage_last[s] <= stage_last[s - 1];
        stage_end[s] <= stage_end[s - 1];
        stage_pass[s] <= stage_pass[s - 1];
      end
    end
  end

  logic [15:0] lane_result [LANES];

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [15:0] level;
    if (PASSES == 1) begin : single
      assign level = level_q[16 * l +: 16];
    end else if (l + LANES < 16) begin : double
      assign level = pass_index ? level_q[16 * (l + LANES) +: 16] : level_q[16 * l +: 16];
    end else begin : partial
      assign level = pass_index ? 16'd0 : level_q[16 * l +: 16];
    end
    rdec_dequant_lane dequant_lane (
      .level_clk   (stage_clk[1]),
      .product_clk (stage_clk[2]),
      .align_clk   (stage_clk[3]),
      .result_clk  (stage_clk[4]),
      .level       (level),
      .scale       (scale_q),
      .shift_code  (code_product_q),
      .coefficient (lane_result[l])
    );
  end

  // OUTPUT WORD
  for (genvar i = 0; i < 16; i++) begin : word
    if (i / LANES == PASSES - 1) begin : direct
      assign coef_data[16 * i +: 16] = lane_result[i % LANES];
    end else begin : held
      logic [15:0] first_pass; // no reset
      always_ff @(posedge stage_clk[4]) begin
        if (!stage_pass[4]) begin
          first_pass <= lane_result[i % LANES];
        end
      end
      assign coef_data[16 * i +: 16] = first_pass;
    end
  end

  assign coef_unit_end = stage_end[4];
  assign coef_unit = stage_tag[4];
  assign coef_comp = stage_tag[4][1:0];
  assign coef_xs = stage_tag[4][5:2];
  assign coef_ys = stage_tag[4][9:6];
  assign coef_log2w = stage_tag[4][12:10];

endmodule
