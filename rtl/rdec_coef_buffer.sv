// Ping-pong coefficient buffer between dequantization and the transform.
module rdec_coef_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_unit_end,
  input  logic [255:0] in_data,
  input  logic [1:0]   in_comp,
  input  logic [3:0]   in_xs,
  input  logic [3:0]   in_ys,
  input  logic [2:0]   in_log2w,
  input  logic [23:0]  in_unit,

  output logic         xfm_coef_valid,
  input  logic         xfm_coef_ready,
  output logic [255:0] xfm_coef_data,
  output logic [23:0]  xfm_coef_info,

  output logic         ts_valid,
  input  logic         ts_ready,
  output logic [255:0] ts_data,
  output logic [23:0]  ts_info,

  output logic         unit_push,
  output logic [23:0]  unit_record,
  input  logic         unit_space,

  output logic [1:0]   half_full,
  output logic         coef_stall
);

  // HALF STATE
  logic         write_half;
  logic [1:0]   full;
  logic [1:0]   release_half;
  logic [1:0]   write_units;
  logic [3:0]   block_count [2];
  logic [6:0]   block_list  [2][8]; // last to the transform, last, first, unit, comp
  logic [23:0]  unit_table  [2][4];
  logic [255:0] written     [2];

  assign in_ready = ~full[write_half];
  assign half_full = full;

  // WRITE SIDE
  logic       write_fire;
  logic       write_word;
  logic       write_end;
  logic [7:0] write_address;
  logic [1:0] write_shift;
  logic [7:0] write_base;

  assign write_fire = in_valid & in_ready;
  assign write_word = write_fire & ~in_unit_end;
  assign write_end = write_fire & in_unit_end;
  assign write_shift = (in_log2w > 3'd5) ? 2'd3 : 2'(in_log2w - 3'd2);

  always_comb begin
    case (in_comp)
      2'd0:    write_base = {1'b0, write_units, 5'd0};
      2'd1:    write_base = 8'h80;
      default: write_base = 8'hC0;
    endcase
  end

  assign write_address = write_base | (8'(in_ys[2:0]) << write_shift) | 8'(in_xs[2:0]);

  // Blocks a unit sends, in order
  logic       end_luma;
  logic       end_chroma;
  logic       end_joint;
  logic [1:0] end_joint_comp;
  logic [6:0] end_blocks [3];
  logic [1:0] end_block_count;
  logic       end_later_ts;
  logic       end_cb_behind;

  assign end_luma = in_unit[6] & ~in_unit[18];
  assign end_chroma = in_unit[7] & ~in_unit[18];
  assign end_joint = in_unit[11];
  assign end_joint_comp = (in_unit[13:12] == 2'd3) ? 2'd2 : 2'd1;

  // A transform-skipped Cb between a transformed luma and Cr block is listed after Cr, because its
  // bypass words wait for luma's residuals and a transform may hold those until it has Cr's last word.
  assign end_cb_behind = end_luma & ~in_unit[8] & in_unit[9] & ~in_unit[10];

  always_comb begin
    end_blocks[0] = '0;
    end_blocks[1] = '0;
    end_blocks[2] = '0;
    end_block_count = 2'd0;
    if (end_luma) begin
      end_blocks[0] = {1'b0, ~end_chroma, 1'b1, write_units, 2'd0};
      end_block_count = 2'd1;
    end
    if (end_chroma && end_joint) begin
      end_blocks[end_block_count] = {1'b0, 1'b1, ~end_luma, write_units, end_joint_comp};
      end_block_count = end_block_count + 2'd1;
    end else if (end_chroma && end_cb_behind) begin
      end_blocks[end_block_count] = {1'b0, 1'b1, 1'b0, write_units, 2'd2};
      end_blocks[end_block_count + 2'd1] = {1'b0, 1'b0, 1'b0, write_units, 2'd1};
      end_block_count = end_block_count + 2'd2;
    end else if (end_chroma) begin
      end_blocks[end_block_count] = {1'b0, 1'b0, ~end_luma, write_units, 2'd1};
      end_blocks[end_block_count + 2'd1] = {1'b0, 1'b1, 1'b0, write_units, 2'd2};
      end_block_count = end_block_count + 2'd2;
    end

    // The unit-last bit on the transform port goes on the last block that is not transform-skipped.
    end_later_ts = 1'b1;
    for (int b = 2; b >= 0; b--) begin
      if (b < 32'(end_block_count)) begin
        end_blocks[b][6] = end_later_ts & ~in_unit[8 + 32'(end_blocks[b][1:0])];
        end_later_ts = end_later_ts & in_unit[8 + 32'(end_blocks[b][1:0])];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_half <= 1'b0;
      write_units <= 2'd0;
    end else if (write_end) begin
      write_units <= in_unit[17] ? 2'd0 : write_units + 2'd1;
      write_half <= write_half ^ in_unit[17];
    end
  end

  for (genvar h = 0; h < 2; h++) begin : half_state
    always_ff @(posedge clk) begin
      if (rst || release_half[h]) begin
        full[h] <= 1'b0;
        block_count[h] <= 4'd0;
        written[h] <= '0;
      end else if (write_half == h) begin
        if (write_word) begin
          written[h][write_address] <= 1'b1;
        end
        if (write_end) begin
          full[h] <= in_unit[17];
          // A group beyond eight blocks is not accepted by the descriptor rules
          block_count[h] <= (block_count[h] + 4'(end_block_count) > 4'd8) ? 4'd8 : block_count[h] + 4'(end_block_count);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_end && write_half == h) begin
        unit_table[h][write_units] <= in_unit;
        for (int b = 0; b < 3; b++) begin
          if (b < 32'(end_block_count) && 32'(block_count[h]) + b < 8) begin
            block_list[h][3'(32'(block_count[h]) + b)] <= end_blocks[b];
          end
        end
      end
    end
  end

  // BLOCK DESCRIPTOR LOOKUP
  logic        lookup_half;
  logic [2:0]  lookup_block;
  logic [6:0]  lookup_entry;
  logic [23:0] lookup_unit;
  logic [1:0]  lookup_comp;
  logic [2:0]  lookup_log2w;
  logic [2:0]  lookup_log2h;
  logic [1:0]  lookup_shift;
  logic [7:0]  lookup_base;
  logic [3:0]  lookup_xs_last;
  logic [3:0]  lookup_ys_last;
  logic        lookup_ts;
  logic        lookup_half_last;
  logic        lookup_pair;
  logic        lookup_pair_last;

  assign lookup_entry = block_list[lookup_half][lookup_block];
  assign lookup_unit = unit_table[lookup_half][lookup_entry[3:2]];
  assign lookup_comp = lookup_entry[1:0];
  assign lookup_log2w = (lookup_comp == 2'd0) ? lookup_unit[2:0] : lookup_unit[2:0] - 3'd1;
  assign lookup_log2h = (lookup_comp == 2'd0) ? lookup_unit[5:3] : lookup_unit[5:3] - 3'd1;
  assign lookup_shift = (lookup_log2w > 3'd5) ? 2'd3 : 2'(lookup_log2w - 3'd2);
  assign lookup_xs_last = 4'((5'd1 << (lookup_log2w - 3'd2)) - 5'd1);
  assign lookup_ys_last = 4'((5'd1 << (lookup_log2h - 3'd2)) - 5'd1);
  assign lookup_ts = lookup_unit[5'd8 + 5'(lookup_comp)];
  assign lookup_half_last = ({1'b0, lookup_block} + 4'd1) >= block_count[lookup_half];

  // Cr and the transform-skipped Cb listed behind it
  assign lookup_pair = (lookup_comp != 2'd0) & lookup_unit[6] & ~lookup_unit[11] & ~lookup_unit[8] & lookup_unit[9]
                     & ~lookup_unit[10];
  assign lookup_pair_last = (lookup_comp == 2'd2) ? (({1'b0, lookup_block} + 4'd2) >= block_count[lookup_half])
                                                  : lookup_half_last;

  always_comb begin
    case (lookup_comp)
      2'd0:    lookup_base = {1'b0, lookup_entry[3:2], 5'd0};
      2'd1:    lookup_base = 8'h80;
      default: lookup_base = 8'hC0;
    endcase
  end

  // READ POSITION
  // The position stage walks every word of the blocks in a full half. The launch stage below it drives
  // the macro address.
  logic       position_valid;
  logic       position_reload;
  logic       position_half;
  logic [2:0] position_block;
  logic [3:0] position_xs;
  logic [3:0] position_ys;
  logic [3:0] position_serial;
  logic [7:0] position_address;
  logic       position_outside;
  logic [3:0] position_ordinal;  // next unit to be announced from this position

  logic [1:0] block_comp;
  logic [2:0] block_log2w;
  logic [2:0] block_log2h;
  logic [1:0] block_shift;
  logic [7:0] block_base;
  logic [3:0] block_xs_last;
  logic [3:0] block_ys_last;
  logic       block_ts;
  logic       block_joint;
  logic [2:0] block_sequence;
  logic       block_unit_first;
  logic       block_unit_last;
  logic       block_half_last;
  logic [1:0] block_unit;
  logic       block_pair;
  logic       block_turn;       // at its end, go on with the other block of the pair
  logic       block_skip;       // at its end, pass over the finished Cb

  logic       row_end;
  logic       block_end;
  logic [3:0] next_xs;
  logic [3:0] next_ys;
  logic       word_first;
  logic       word_fill;

  assign row_end = position_xs == block_xs_last;
  assign block_end = row_end & (position_ys == block_ys_last);
  assign next_xs = row_end ? 4'd0 : position_xs + 4'd1;
  assign next_ys = row_end ? position_ys + 4'd1 : position_ys;
  assign word_first = (position_xs == 4'd0) & (position_ys == 4'd0);
  assign word_fill = position_outside | ~written[position_half][position_address];

  // Launch conditions
  logic [3:0] commit_serial;
  logic [3:0] commit_next;
  logic [3:0] commit_up;
  logic       took;
  logic       last_launch_ts;
  logic       drained;
  logic       launch_wait;
  logic       launch;
  logic       rewind;
  logic       idle_start;
  logic       idle_empty;
  logic       commit_release;
  logic       commit_half;

  logic [3:0] announce_ordinal;
  logic       unit_start;

  // Only a launch that announces its unit needs room in the return's unit queue
  assign unit_start = word_first & block_unit_first & (position_ordinal == announce_ordinal);
  // Both compares come from registers, and the late take only selects one
  logic serial_at_commit;
  logic serial_past_commit;

  assign serial_at_commit = position_serial == commit_serial;
  assign commit_up = commit_serial + 4'd1;
  assign serial_past_commit = position_serial == commit_up;
  assign drained = took ? serial_past_commit : serial_at_commit;
  assign launch_wait = ((block_ts != last_launch_ts) & ~drained)
                     | (unit_start & ~unit_space);
  assign launch = position_valid & ~position_reload & ~launch_wait & ~rewind;

  // A half whose last word has been launched stays full until that word is taken, and must not be
  // walked again in the meantime. A rewind discards every later launch, so it clears both flags. A
  // half whose last word was already taken is released before the position can reach it again.
  logic [1:0] walked;
  logic [1:0] readable;

  assign readable = full & ~walked;
  assign idle_start = ~position_valid & readable[position_half] & (block_count[position_half] != 4'd0) & ~rewind;
  // An empty group is released only once every launched word is taken, since a rewind could still
  // walk back across it.
  assign idle_empty = ~position_valid & readable[position_half] & (block_count[position_half] == 4'd0) & drained & ~rewind;

  always_comb begin
    if (position_reload || idle_start) begin
      lookup_half = position_half;
      lookup_block = position_valid ? position_block : 3'd0;
    end else if (!block_half_last) begin
      lookup_half = position_half;
      lookup_block = position_block + 3'd1;
    end else begin
      lookup_half = ~position_half;
      lookup_block = 3'd0;
    end
  end

  logic       load_block;
  logic       next_half_ready;
  logic       reload_other_done;
  logic       reload_start;
  logic       load_other_done;
  logic       load_other_fresh;

  assign next_half_ready = readable[~position_half] & (block_count[~position_half] != 4'd0);
  assign load_block = position_reload | idle_start | (launch & block_end & (~block_half_last | next_half_ready));

  // Order of a Cr and Cb pair
  // The pair is walked in list order until one of its words is refused. A rewind then resumes the
  // other block while it still has words, and each block's end goes on at the other's resume position.
  // This serves a transform that holds luma's residuals until Cr's last word as well as one that holds
  // Cr's behind Cb's bypass words. Only the block that ends second may end the half.
  assign load_other_done = position_reload ? reload_other_done : (lookup_comp == 2'd1);
  assign load_other_fresh = ~position_reload & (lookup_comp == 2'd2);

  always_ff @(posedge clk) begin
    if (load_block) begin
      block_comp <= lookup_comp;
      block_log2w <= lookup_log2w;
      block_log2h <= lookup_log2h;
      block_shift <= lookup_shift;
      block_base <= lookup_base;
      block_xs_last <= lookup_xs_last;
      block_ys_last <= lookup_ys_last;
      block_ts <= lookup_ts;
      block_joint <= lookup_unit[11] & (lookup_comp != 2'd0);
      block_sequence <= lookup_unit[21:19];
      block_unit_first <= lookup_entry[4];
      block_unit_last <= lookup_ts ? lookup_entry[5] : lookup_entry[6];
      block_half_last <= lookup_pair ? (lookup_pair_last & load_other_done) : lookup_half_last;
      block_unit <= lookup_entry[3:2];
      block_pair <= lookup_pair;
      block_turn <= lookup_pair & ~load_other_done & ~load_other_fresh;
      block_skip <= lookup_pair & (lookup_comp == 2'd2) & load_other_done & ~lookup_pair_last;
    end
  end

  // Rewind target, from the commit stage below
  logic       rewind_half;
  logic [2:0] rewind_block;
  logic [3:0] rewind_xs;
  logic [3:0] rewind_ys;
  logic [7:0] rewind_address;
  logic       rewind_outside;
  logic [3:0] rewind_ordinal;
  logic       rewind_turn;

  // Resume position of each pair block, from the commit stage
  logic [1:0] pair_done;        // Cr, Cb
  logic [2:0] pair_xs [2];
  logic [2:0] pair_ys [2];
  logic [5:0] pair_offset [2];
  logic       turn_cr;

  assign turn_cr = block_comp != 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      position_valid <= 1'b0;
      position_reload <= 1'b0;
      position_half <= 1'b0;
      position_serial <= 4'd0;
      position_ordinal <= 4'd0;
      release_half <= 2'b00;
      reload_other_done <= 1'b1;
      reload_start <= 1'b0;
    end else begin
      release_half <= 2'b00;
      if (rewind) begin
        position_valid <= 1'b1;
        position_reload <= 1'b1;
        position_half <= rewind_half;
        position_block <= rewind_block;
        position_xs <= rewind_xs;
        position_ys <= rewind_ys;
        position_address <= rewind_address;
        position_outside <= rewind_outside;
        position_ordinal <= rewind_ordinal;
        position_serial <= commit_next;
        reload_other_done <= ~rewind_turn;
        reload_start <= 1'b0;
      end else if (position_reload) begin
        position_reload <= 1'b0;
        if (reload_start) begin
          position_address <= lookup_base;
        end
      end else if (idle_empty) begin
        release_half[position_half] <= 1'b1;
        position_half <= ~position_half;
      end else if (idle_start) begin
        position_valid <= 1'b1;
        position_block <= 3'd0;
        position_xs <= 4'd0;
        position_ys <= 4'd0;
        position_address <= lookup_base;
        position_outside <= 1'b0;
      end else if (launch) begin
        position_serial <= position_serial + 4'd1;
        position_ordinal <= position_ordinal + 4'(word_first & block_unit_first);
        if (!block_end) begin
          position_xs <= next_xs;
          position_ys <= next_ys;
          position_address <= block_base | (8'(next_ys[2:0]) << block_shift) | 8'(next_xs[2:0]);
          position_outside <= next_xs[3] | next_ys[3];
        end else if (block_turn) begin
          position_reload <= 1'b1;
          position_block <= turn_cr ? position_block - 3'd1 : position_block + 3'd1;
          position_xs <= {1'b0, pair_xs[turn_cr]};
          position_ys <= {1'b0, pair_ys[turn_cr]};
          position_address <= {1'b1, turn_cr, pair_offset[turn_cr]};
          position_outside <= 1'b0;
          reload_other_done <= 1'b1;
          reload_start <= 1'b0;
        end else if (block_skip) begin
          position_reload <= 1'b1;
          position_block <= position_block + 3'd2;
          position_xs <= 4'd0;
          position_ys <= 4'd0;
          position_outside <= 1'b0;
          reload_other_done <= 1'b1;
          reload_start <= 1'b1;
        end else begin
          position_xs <= 4'd0;
          position_ys <= 4'd0;
          position_address <= lookup_base;
          position_outside <= 1'b0;
          if (!block_half_last) begin
            position_block <= position_block + 3'd1;
          end else begin
            position_half <= ~position_half;
            position_block <= 3'd0;
            position_valid <= next_half_ready;
          end
        end
      end
      if (commit_release) begin
        release_half[commit_half] <= 1'b1;
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : walk_state
    always_ff @(posedge clk) begin
      if (rst || release_half[h] || rewind) begin
        walked[h] <= 1'b0;
      end else if (launch && block_end && block_half_last && position_half == h) begin
        walked[h] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_launch_ts <= 1'b0;
    end else if (launch) begin
      last_launch_ts <= block_ts;
    end
  end

  // LAUNCH STAGE
  logic        launch_valid;
  logic        launch_half;
  logic [7:0]  launch_address;
  logic        launch_fill;
  logic        launch_ts;
  logic [23:0] launch_info;
  logic [3:0]  launch_serial;
  logic [29:0] launch_position; // pair, Cr, block_end, row_end, ordinal, half_last, outside, address, ys, xs, block, half
  logic        launch_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= launch;
    end
  end

  rdec_clock_gate launch_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_half <= position_half;
    launch_address <= position_address;
    launch_fill <= word_fill;
    launch_ts <= block_ts;
    launch_serial <= position_serial;
    launch_info <= {block_sequence, block_joint, 1'b0, block_end & block_unit_last, block_end, word_first,
                    block_log2h, block_log2w, position_ys, position_xs, block_comp};
    launch_position <= {block_pair, block_comp == 2'd2, block_end, row_end,
                        position_ordinal, block_end & block_half_last, position_outside,
                        position_address, position_ys, position_xs, position_block, position_half};
  end

  // MACROS
  logic [1:0]  macro_enable;
  logic [1:0]  macro_write;
  logic [7:0]  macro_address [2];
  logic [63:0] macro_read [2][4];

  for (genvar h = 0; h < 2; h++) begin : port_select
    logic reading;
    logic writing;
    assign reading = launch_valid & ~launch_fill & (launch_half == h);
    assign writing = write_word & (write_half == h);
    assign macro_enable[h] = reading | writing;
    assign macro_write[h] = writing;
    assign macro_address[h] = writing ? write_address : launch_address;
  end

  rdec_sram_256x64 half0_slice0 (.clk(clk), .enable(macro_enable[0]), .write_enable(macro_write[0]), .address(macro_address[0]), .write_data(in_data[63:0]),    .read_data(macro_read[0][0]));
  rdec_sram_256x64 half0_slice1 (.clk(clk), .enable(macro_enable[0]), .write_enable(macro_write[0]), .address(macro_address[0]), .write_data(in_data[127:64]),  .read_data(macro_read[0][1]));
  rdec_sram_256x64 half0_slice2 (.clk(clk), .enable(macro_enable[0]), .write_enable(macro_write[0]), .address(macro_address[0]), .write_data(in_data[191:128]), .read_data(macro_read[0][2]));
  rdec_sram_256x64 half0_slice3 (.clk(clk), .enable(macro_enable[0]), .write_enable(macro_write[0]), .address(macro_address[0]), .write_data(in_data[255:192]), .read_data(macro_read[0][3]));
  rdec_sram_256x64 half1_slice0 (.clk(clk), .enable(macro_enable[1]), .write_enable(macro_write[1]), .address(macro_address[1]), .write_data(in_data[63:0]),    .read_data(macro_read[1][0]));
  rdec_sram_256x64 half1_slice1 (.clk(clk), .enable(macro_enable[1]), .write_enable(macro_write[1]), .address(macro_address[1]), .write_data(in_data[127:64]),  .read_data(macro_read[1][1]));
  rdec_sram_256x64 half1_slice2 (.clk(clk), .enable(macro_enable[1]), .write_enable(macro_write[1]), .address(macro_address[1]), .write_data(in_data[191:128]), .read_data(macro_read[1][2]));
  rdec_sram_256x64 half1_slice3 (.clk(clk), .enable(macro_enable[1]), .write_enable(macro_write[1]), .address(macro_address[1]), .write_data(in_data[255:192]), .read_data(macro_read[1][3]));

  // MACRO STAGE
  logic        macro_valid;
  logic        macro_half;
  logic        macro_fill;
  logic        macro_ts;
  logic [23:0] macro_info;
  logic [3:0]  macro_serial;
  logic [29:0] macro_position;
  logic        macro_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_valid <= 1'b0;
    end else begin
      macro_valid <= launch_valid;
    end
  end

  rdec_clock_gate macro_gate (
    .clk         (clk),
    .enable      (launch_valid),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  always_ff @(posedge macro_clk) begin
    macro_half <= launch_half;
    macro_fill <= launch_fill;
    macro_ts <= launch_ts;
    macro_info <= launch_info;
    macro_serial <= launch_serial;
    macro_position <= launch_position;
  end

  // SLICE STAGE
  logic         slice_valid;
  logic [255:0] slice_data;
  logic         slice_ts;
  logic [23:0]  slice_info;
  logic [3:0]   slice_serial;
  logic [29:0]  slice_position;
  logic         slice_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= macro_valid;
    end
  end

  rdec_clock_gate slice_gate (
    .clk         (clk),
    .enable      (macro_valid),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : slice
    always_ff @(posedge slice_clk) begin
      if (macro_fill) begin
        slice_data[64 * k +: 64] <= '0;
      end else begin
        slice_data[64 * k +: 64] <= macro_half ? macro_read[1][k] : macro_read[0][k];
      end
    end
  end

  always_ff @(posedge slice_clk) begin
    slice_ts <= macro_ts;
    slice_info <= macro_info;
    slice_serial <= macro_serial;
    slice_position <= macro_position;
  end

  // SINK
  // Only the word with the expected serial number may enter the port or the bypass. Any other word
  // in flight was launched before a rewind and is dropped.
  logic slice_expected;
  logic port_valid;

  logic slice_at_commit;
  logic slice_past_commit;

  assign slice_at_commit = slice_serial == commit_serial;
  assign slice_past_commit = slice_serial == commit_up;
  assign slice_expected = slice_valid & (took ? slice_past_commit : slice_at_commit);
  assign ts_valid = slice_expected & slice_ts;
  assign ts_data = slice_data;
  assign ts_info = slice_info;

  // Transform port, held on the ready pin
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else if (xfm_coef_ready || !port_valid) begin
      port_valid <= slice_expected & ~slice_ts;
    end
  end

  always_ff @(posedge clk) begin
    if (xfm_coef_ready || !port_valid) begin
      xfm_coef_data <= slice_data;
      xfm_coef_info <= slice_info;
    end
  end

  assign xfm_coef_valid = port_valid & ~rst;

  // COMMIT
  logic        ready_q;
  logic        port_valid_q;
  logic        ts_ready_q;
  logic        expected_q;
  logic        expected_ts_q;
  logic [29:0] expected_position;

  always_ff @(posedge clk) begin
    ready_q <= xfm_coef_ready;
    port_valid_q <= port_valid;
    ts_ready_q <= ts_ready;
    expected_ts_q <= slice_ts;
    expected_position <= slice_position;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expected_q <= 1'b0;
    end else begin
      expected_q <= slice_expected;
    end
  end

  assign took = expected_q & (expected_ts_q ? ts_ready_q : (ready_q | ~port_valid_q));
  assign rewind = expected_q & ~took;
  assign commit_next = took ? commit_up : commit_serial;
  assign commit_release = took & expected_position[21];
  assign commit_half = expected_position[0];

  // The stall is taken from the port itself into a register with reset, since the copies above
  // have none and would carry a stall from before a one-cycle reset into the cleared counter.
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_stall <= 1'b0;
    end else begin
      coef_stall <= xfm_coef_valid & ~xfm_coef_ready;
    end
  end

  // A refused pair word moves the walk to the other block while that one still has words
  logic expected_cr;
  logic other_cr;

  assign expected_cr = expected_position[28];
  assign other_cr = ~expected_cr;
  assign rewind_turn = expected_position[29] & ~pair_done[other_cr];

  assign rewind_half = expected_position[0];
  assign rewind_block = !rewind_turn ? expected_position[3:1]
                      : expected_cr ? expected_position[3:1] + 3'd1 : expected_position[3:1] - 3'd1;
  assign rewind_xs = rewind_turn ? {1'b0, pair_xs[other_cr]} : expected_position[7:4];
  assign rewind_ys = rewind_turn ? {1'b0, pair_ys[other_cr]} : expected_position[11:8];
  assign rewind_address = rewind_turn ? {1'b1, other_cr, pair_offset[other_cr]} : expected_position[19:12];
  assign rewind_outside = ~rewind_turn & expected_position[20];
  assign rewind_ordinal = expected_position[25:22];

  // Pair progress
  // A chroma block is stored row after row, so the word after a taken one is at the next address.
  // Both entries go back to the blocks' first words once the pair's last word is taken.
  logic expected_block_end;
  logic expected_row_end;

  assign expected_block_end = expected_position[27];
  assign expected_row_end = expected_position[26];

  always_ff @(posedge clk) begin
    if (rst || (took && expected_position[29] && expected_block_end && pair_done[other_cr])) begin
      pair_done <= 2'b00;
      for (int b = 0; b < 2; b++) begin
        pair_xs[b] <= 3'd0;
        pair_ys[b] <= 3'd0;
        pair_offset[b] <= 6'd0;
      end
    end else if (took && expected_position[29]) begin
      pair_done[expected_cr] <= expected_block_end;
      pair_xs[expected_cr] <= expected_row_end ? 3'd0 : expected_position[6:4] + 3'd1;
      pair_ys[expected_cr] <= expected_row_end ? expected_position[10:8] + 3'd1 : expected_position[10:8];
      pair_offset[expected_cr] <= expected_position[17:12] + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_serial <= 4'd0;
    end else begin
      commit_serial <= commit_next;
    end
  end

  // UNIT ANNOUNCEMENT
  // A unit goes to the residual return when its first word is first launched, because a bypass word
  // can only be taken once the return knows its unit. A relaunch after a rewind carries an older
  // ordinal and is not announced again.
  logic       announce;

  assign announce = launch & unit_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      announce_ordinal <= 4'd0;
      unit_push <= 1'b0;
    end else begin
      announce_ordinal <= announce_ordinal + 4'(announce);
      unit_push <= announce;
    end
  end

  always_ff @(posedge clk) begin
    if (announce) begin
      unit_record <= unit_table[position_half][block_unit];
    end
  end

endmodule
