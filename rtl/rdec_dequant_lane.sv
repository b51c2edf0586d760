// One dequantization lane: scale, align, round and clip one coefficient.
module rdec_dequant_lane (
  input  logic        level_clk,
  input  logic        product_clk,
  input  logic        align_clk,
  input  logic        result_clk,
  input  logic [15:0] level,       // TransCoeffLevel
  input  logic [6:0]  scale,       // levelScale, with the level
  input  logic [4:0]  shift_code,  // net right shift plus 9, at the product stage
  output logic [15:0] coefficient
);

  logic [22:0]        sum_q;
  logic [22:0]        carry_q;
  logic signed [22:0] product_q;
  logic signed [17:0] aligned_q;
  logic signed [15:0] result_q;

  // PARTIAL PRODUCTS
  // The seven rows are reduced to a sum and a carry word by four levels of full adders written out
  // bit by bit. No carry runs along the word in this stage, so synthesis cannot map it as a ripple
  // chain. The sum is exact modulo 2^23, which holds every product.
  function automatic logic [45:0] full_add(logic [22:0] a, logic [22:0] b, logic [22:0] c);
    logic [22:0] sum;
    logic [22:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {sum, carry[21:0], 1'b0};
  endfunction

  logic [22:0] row [7];
  logic [22:0] sum1;
  logic [22:0] carry1;
  logic [22:0] sum2;
  logic [22:0] carry2;
  logic [22:0] sum3;
  logic [22:0] carry3;
  logic [22:0] sum4;
  logic [22:0] carry4;
  logic [22:0] sum5;
  logic [22:0] carry5;

  for (genvar i = 0; i < 7; i++) begin : partial
    assign row[i] = scale[i] ? 23'(23'($signed(level)) << i) : 23'd0;
  end

  assign {sum1, carry1} = full_add(row[0], row[1], row[2]);
  assign {sum2, carry2} = full_add(row[3], row[4], row[5]);
  assign {sum3, carry3} = full_add(sum1, carry1, sum2);
  assign {sum4, carry4} = full_add(sum3, carry3, carry2);
  assign {sum5, carry5} = full_add(sum4, carry4, row[6]);

  always_ff @(posedge level_clk) begin
    sum_q <= sum5;
    carry_q <= carry5;
  end

  // PRODUCT
  // Carry select at bit 12 keeps the final adder to two short halves.
  logic [12:0] product_low;
  logic [10:0] product_high;
  logic [10:0] product_high_carry;

  assign product_low = {1'b0, sum_q[11:0]} + {1'b0, carry_q[11:0]};
  assign product_high = sum_q[22:12] + carry_q[22:12];
  assign product_high_carry = sum_q[22:12] + carry_q[22:12] + 11'd1;

  always_ff @(posedge product_clk) begin
    product_q <= {product_low[12] ? product_high_carry : product_high, product_low[11:0]};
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
