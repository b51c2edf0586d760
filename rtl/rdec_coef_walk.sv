// Block list walk of the coefficient buffer's read side.
module rdec_coef_walk (
  input  logic             clk,
  input  logic             rst,

  input  logic [1:0]       readable,
  input  logic [1:0][3:0]  count,
  output logic             lookup_half,
  output logic [2:0]       lookup_block,
  input  logic [4:0]       lookup_entry,  // unit last, unit, comp
  input  logic [23:0]      lookup_unit,

  input  logic             drained,
  input  logic             launch,
  input  logic             rewind,
  input  logic [21:0]      rewind_position,

  output logic             ready,
  output logic             half,
  output logic [7:0]       address,
  output logic             outside,
  output logic             block_end,
  output logic             half_end,
  output logic [23:0]      info,
  output logic [21:0]      position,      // half end, outside, address, ys, xs, block, half
  output logic             pass_empty
);

  // BLOCK LOOKUP
  logic [1:0] lookup_comp;
  logic [2:0] lookup_log2w;
  logic [2:0] lookup_log2h;
  logic [7:0] lookup_base;

  assign lookup_comp = lookup_entry[1:0];
  assign lookup_log2w = (lookup_comp == 2'd0) ? lookup_unit[2:0] : lookup_unit[2:0] - 3'd1;
  assign lookup_log2h = (lookup_comp == 2'd0) ? lookup_unit[5:3] : lookup_unit[5:3] - 3'd1;

  always_comb begin
    case (lookup_comp)
      2'd0:    lookup_base = {1'b0, lookup_entry[3:2], 5'd0};
      2'd1:    lookup_base = 8'h80;
      default: lookup_base = 8'hC0;
    endcase
  end

  // POSITION
  logic       valid;
  logic       reload;
  logic [2:0] block;
  logic [3:0] xs;
  logic [3:0] ys;

  logic [1:0] block_comp;
  logic [2:0] block_log2w;
  logic [2:0] block_log2h;
  logic [1:0] block_shift;
  logic [7:0] block_base;
  logic [3:0] block_xs_last;
  logic [3:0] block_ys_last;
  logic       block_joint;
  logic [2:0] block_sequence;
  logic       block_unit_last;
  logic       block_half_last;

  logic       row_end;
  logic [3:0] next_xs;
  logic [3:0] next_ys;
  logic       word_first;

  assign row_end = xs == block_xs_last;
  assign block_end = row_end & (ys == block_ys_last);
  assign half_end = block_end & block_half_last;
  assign next_xs = row_end ? 4'd0 : xs + 4'd1;
  assign next_ys = row_end ? ys + 4'd1 : ys;
  assign word_first = (xs == 4'd0) & (ys == 4'd0);
  assign ready = valid & ~reload & ~rewind;

  assign info = {block_sequence, block_joint, 1'b0, block_end & block_unit_last, block_end, word_first,
                 block_log2h, block_log2w, ys, xs, block_comp};
  assign position = {half_end, outside, address, ys, xs, block, half};

  // Next block
  logic idle_start;
  logic next_half_ready;
  logic load_block;

  assign idle_start = ~valid & readable[half] & (count[half] != 4'd0) & ~rewind;
  assign pass_empty = ~valid & readable[half] & (count[half] == 4'd0) & drained & ~rewind;
  assign next_half_ready = readable[~half] & (count[~half] != 4'd0);
  assign load_block = reload | idle_start | (launch & block_end & (~block_half_last | next_half_ready));

  always_comb begin
    if (reload || idle_start) begin
      lookup_half = half;
      lookup_block = valid ? block : 3'd0;
    end else if (!block_half_last) begin
      lookup_half = half;
      lookup_block = block + 3'd1;
    end else begin
      lookup_half = ~half;
      lookup_block = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_block) begin
      block_comp <= lookup_comp;
      block_log2w <= lookup_log2w;
      block_log2h <= lookup_log2h;
      block_shift <= (lookup_log2w > 3'd5) ? 2'd3 : 2'(lookup_log2w - 3'd2);
      block_base <= lookup_base;
      block_xs_last <= 4'((5'd1 << (lookup_log2w - 3'd2)) - 5'd1);
      block_ys_last <= 4'((5'd1 << (lookup_log2h - 3'd2)) - 5'd1);
      block_joint <= lookup_unit[11] & (lookup_comp != 2'd0);
      block_sequence <= lookup_unit[21:19];
      block_unit_last <= lookup_entry[4];
      block_half_last <= ({1'b0, lookup_block} + 4'd1) >= count[lookup_half];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      reload <= 1'b0;
      half <= 1'b0;
    end else if (rewind) begin
      valid <= 1'b1;
      reload <= 1'b1;
      outside <= rewind_position[20];
      address <= rewind_position[19:12];
      ys <= rewind_position[11:8];
      xs <= rewind_position[7:4];
      block <= rewind_position[3:1];
      half <= rewind_position[0];
    end else if (reload) begin
      reload <= 1'b0;
    end else if (pass_empty) begin
      half <= ~half;
    end else if (idle_start) begin
      valid <= 1'b1;
      block <= 3'd0;
      xs <= 4'd0;
      ys <= 4'd0;
      address <= lookup_base;
      outside <= 1'b0;
    end else if (launch) begin
      if (!block_end) begin
        xs <= next_xs;
        ys <= next_ys;
        address <= block_base | (8'(next_ys[2:0]) << block_shift) | 8'(next_xs[2:0]);
        outside <= next_xs[3] | next_ys[3];
      end else begin
        xs <= 4'd0;
        ys <= 4'd0;
        address <= lookup_base;
        outside <= 1'b0;
        if (!block_half_last) begin
          block <= block + 3'd1;
        end else begin
          half <= ~half;
          block <= 3'd0;
          valid <= next_half_ready;
        end
      end
    end
  end

endmodule
