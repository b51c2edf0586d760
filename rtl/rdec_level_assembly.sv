// Levels, signs and quantizer states of one subblock, and the TransCoeffLevel beat to dequantization.
module rdec_level_assembly (
  input  logic         clk,
  input  logic         rst,

  // SUBBLOCK STORAGE, RASTER ORDER
  // Writes and level value come for both values of the decided bin, which picks them last.
  input  logic         decided,
  input  logic         clear,
  input  logic [1:0]   level_write,
  input  logic [3:0]   level_position,
  input  logic [15:0]  level_value [2],
  input  logic [1:0]   state_write,
  input  logic [3:0]   state_position,
  input  logic [1:0]   state_value,
  input  logic [15:0]  sign_write,
  input  logic [15:0]  sign_value,
  output logic [15:0]  level [16],
  output logic [15:0]  sign,

  // BEATS
  input  logic         emit_subblock,
  input  logic         emit_unit,
  input  logic         dependent,           // dependent quantization applies to the block
  input  logic         hidden,              // a sign is hidden in this subblock
  input  logic [3:0]   hidden_position,
  input  logic [1:0]   comp,
  input  logic [3:0]   sb_x,
  input  logic [3:0]   sb_y,
  input  logic [2:0]   log2_width,
  input  logic [2:0]   log2_height,
  input  logic [6:0]   qp,
  input  logic         transform_skip,
  input  logic [23:0]  unit_record,
  output logic         beat_free,
  output logic         overflow,            // a TransCoeffLevel of the subblock is outside 16 bits

  // DEQUANTIZATION CHANNEL
  output logic         dq_valid,
  input  logic         dq_ready,
  output logic         dq_unit_end,
  output logic [255:0] dq_level,
  output logic [1:0]   dq_comp,
  output logic [3:0]   dq_xs,
  output logic [3:0]   dq_ys,
  output logic [2:0]   dq_log2w,
  output logic [2:0]   dq_log2h,
  output logic [6:0]   dq_qp,
  output logic         dq_ts,
  output logic         dq_dep_quant,
  output logic [23:0]  dq_unit
);

  logic [1:0] state [16];

  // LEVEL WRITES FOR EITHER BIN
  logic [15:0] level_enable [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 16; k++) begin
        level_enable[b][k] = level_write[b] && (level_position == 4'(k));
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (clear) begin
      for (int k = 0; k < 16; k++) begin
        level[k] <= 16'd0;
        state[k] <= 2'd0;
      end
      sign <= 16'd0;
    end else begin
      for (int k = 0; k < 16; k++) begin
        if (level_enable[decided][k]) level[k] <= level_value[decided];
      end
      if (state_write[decided]) state[state_position] <= state_value;
      sign <= (sign & ~sign_write) | (sign_value & sign_write);
    end
  end

  // TRANSCOEFFLEVEL
  logic        parity;
  logic [16:0] magnitude [16];
  logic [15:0] coefficient [16];
  logic [15:0] outside;

  always_comb begin
    parity = 1'b0;
    for (int k = 0; k < 16; k++) begin
      parity = parity ^ level[k][0];
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic negative;
      if (dependent) begin
        magnitude[k] = {level[k], 1'b0} - {16'd0, (state[k][1] && (level[k] != 16'd0))};
      end else begin
        magnitude[k] = {1'b0, level[k]};
      end
      negative = sign[k] ^ (hidden && parity && (hidden_position == k[3:0]));
      coefficient[k] = negative ? -magnitude[k][15:0] : magnitude[k][15:0];
      outside[k] = negative ? (magnitude[k] > 17'd32768) : (magnitude[k] > 17'd32767);
    end
  end

  assign overflow = |outside;

  // OUTPUT REGISTER
  assign beat_free = !dq_valid || dq_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      dq_valid <= 1'b0;
    end else if (beat_free) begin
      dq_valid <= emit_subblock || emit_unit;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_free && (emit_subblock || emit_unit)) begin
      dq_unit_end <= emit_unit;
      for (int k = 0; k < 16; k++) begin
        dq_level[16 * k +: 16] <= emit_unit ? 16'd0 : coefficient[k];
      end
      dq_comp <= emit_unit ? 2'd0 : comp;
      dq_xs <= emit_unit ? 4'd0 : sb_x;
      dq_ys <= emit_unit ? 4'd0 : sb_y;
      dq_log2w <= emit_unit ? 3'd0 : log2_width;
      dq_log2h <= emit_unit ? 3'd0 : log2_height;
      dq_qp <= emit_unit ? 7'd0 : qp;
      dq_ts <= emit_unit ? 1'b0 : transform_skip;
      dq_dep_quant <= emit_unit ? 1'b0 : dependent;
      dq_unit <= emit_unit ? unit_record : 24'd0;
    end
  end

endmodule
