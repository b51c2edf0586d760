// One dequantization lane: scale, align, round and clip one coefficient.
module rdec_dequant_lane (
  input  logic        level_clk,
  input  logic        product_clk,
  input  logic        align_clk,
  input  logic        result_clk,
  input  logic [15:0] level,       // TransCoeffLevel
  input  logic [6:0]  scale,       // levelScale, at the level stage
  input  logic [4:0]  shift_code,  // net right shift plus 9, at the product stage
  output logic [15:0] coefficient
);

  logic signed [15:0] level_q;
  logic signed [22:0] product_q;
  logic signed [17:0] aligned_q;
  logic signed [15:0] result_q;

  // LEVEL
  always_ff @(posedge level_clk) begin
    level_q <= level;
  end

  // PRODUCT
  always_ff @(posedge product_clk) begin
    product_q <= 23'(level_q * $signed({1'b0, scale}));
  end

  // ALIGN
  // The aligned value keeps one fraction bit for the rounding step and saturates at 18 bits, which
  // leaves the final clip unchanged.
  logic signed [32:0] widened;
  logic signed [32:0] shifted;
  logic               above;
  logic               below;

  assign widened = {product_q, 10'b0};
  assign shifted = widened >>> shift_code;
  assign above = !shifted[32] && (shifted[31:17] != '0);
  assign below = shifted[32] && (shifted[31:17] != '1);

  always_ff @(posedge align_clk) begin
    if (above) begin
      aligned_q <= 18'sh1FFFF;
    end else if (below) begin
      aligned_q <= -18'sh20000;
    end else begin
      aligned_q <= shifted[17:0];
    end
  end

  // ROUND AND CLIP
  logic signed [18:0] rounded;
  logic signed [17:0] halved;

  assign rounded = aligned_q + 19'sd1;
  assign halved = rounded[18:1];

  always_ff @(posedge result_clk) begin
    if (halved > 18'sd32767) begin
      result_q <= 16'sh7FFF;
    end else if (halved < -18'sd32768) begin
      result_q <= -16'sh8000;
    end else begin
      result_q <= halved[15:0];
    end
  end

  assign coefficient = result_q;

endmodule
