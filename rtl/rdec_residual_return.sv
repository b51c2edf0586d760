// Residual return in unit order, with joint Cb-Cr expansion.
module rdec_residual_return (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         xfm_res_valid,
  output logic         xfm_res_ready,
  input  logic [255:0] xfm_res_data,
  input  logic [23:0]  xfm_res_info,

  input  logic         ts_valid,
  output logic         ts_ready,
  input  logic [255:0] ts_data,
  input  logic [23:0]  ts_info,

  input  logic         unit_push,
  input  logic [23:0]  unit_record,
  output logic         unit_space,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [23:0]  out_info,
  output logic         out_last_block,
  output logic         out_joint,
  output logic [255:0] out_second_data,
  output logic [23:0]  out_second_info,

  output logic         evt_order
);

  // PIN REGISTER AND SKID
  logic         res_ready_q;
  logic         pin_valid;
  logic [255:0] pin_data;
  logic [23:0]  pin_info;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [23:0]  skid_info;
  logic         res_consume;
  logic         skid_next_valid;

  assign xfm_res_ready = res_ready_q & ~rst;

  always_ff @(posedge clk) begin
    if (res_ready_q) begin
      pin_data <= xfm_res_data;
      pin_info <= xfm_res_info;
    end
  end

  // The skid loads whenever the pin register holds a word, whether or not it is consumed. res_consume
  // comes late from the FIFO's ready, and skid_valid alone decides whether the copy is used.
  always_ff @(posedge clk) begin
    if (res_ready_q && pin_valid) begin
      skid_data <= pin_data;
      skid_info <= pin_info;
    end
  end

  always_comb begin
    if (res_ready_q) begin
      skid_next_valid = pin_valid & ~res_consume;
    end else begin
      skid_next_valid = skid_valid & ~res_consume;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_ready_q <= 1'b0;
      pin_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      res_ready_q <= ~skid_next_valid;
      skid_valid <= skid_next_valid;
      if (res_ready_q) begin
        pin_valid <= xfm_res_valid;
      end else if (res_consume && !skid_valid) begin
        pin_valid <= 1'b0;
      end
    end
  end

  logic         res_valid;
  logic [255:0] res_data;
  logic [23:0]  res_info;

  assign res_valid = skid_valid | pin_valid;
  assign res_data = skid_valid ? skid_data : pin_data;
  assign res_info = skid_valid ? skid_info : pin_info;

  // UNIT QUEUE
  logic [17:0] queue [16];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [4:0]  queue_count;
  logic        queue_pop;
  logic [17:0] head_record;

  assign head_record = queue[queue_head];

  always_ff @(posedge clk) begin
    if (unit_push) begin
      queue[queue_tail] <= {unit_record[21:19], unit_record[14:0]};
    end
  end

  // The pop comes late from the FIFO's ready, so both neighbours of the count are formed in advance
  logic       queue_grow;
  logic       queue_shrink;
  logic [4:0] queue_count_up;
  logic [4:0] queue_count_down;
  logic [3:0] queue_head_next;

  assign queue_grow = unit_push & ~queue_pop;
  assign queue_shrink = queue_pop & ~unit_push;
  assign queue_count_up = queue_count + 5'd1;
  assign queue_count_down = queue_count - 5'd1;
  assign queue_head_next = queue_head + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queue_count <= 5'd0;
      unit_space <= 1'b0;
    end else begin
      queue_tail <= queue_tail + 4'(unit_push);
      if (queue_pop) begin
        queue_head <= queue_head_next;
      end
      // Leaves room for the units announced before the count moves
      if (queue_grow) begin
        queue_count <= queue_count_up;
        unit_space <= queue_count <= 5'd7;
      end else if (queue_shrink) begin
        queue_count <= queue_count_down;
        unit_space <= queue_count <= 5'd9;
      end else begin
        unit_space <= queue_count <= 5'd8;
      end
    end
  end

  // EXPECTED WORD
  logic [17:0] walk_record;
  logic        walk_valid;
  logic [1:0]  walk_comp;
  logic [3:0]  walk_xs;
  logic [3:0]  walk_ys;
  logic [2:0]  walk_log2w;
  logic [2:0]  walk_log2h;
  logic [3:0]  walk_xs_last;
  logic [3:0]  walk_ys_last;
  logic        walk_ts;
  logic        walk_block_last;
  logic        walk_later_ts;     // every later block of the unit is transform-skipped

  logic        row_end;
  logic        block_end;
  logic        word_first;
  logic [23:0] expected_info;
  logic [23:0] transform_info;

  assign row_end = walk_xs == walk_xs_last;
  assign block_end = row_end & (walk_ys == walk_ys_last);
  assign word_first = (walk_xs == 4'd0) & (walk_ys == 4'd0);
  assign transform_info = {expected_info[23:19], block_end & walk_later_ts, expected_info[17:0]};
  assign expected_info = {walk_record[17:15], walk_record[11] & (walk_comp != 2'd0), 1'b0, block_end & walk_block_last, block_end,
                          word_first, walk_log2h, walk_log2w, walk_ys, walk_xs, walk_comp};

  // Next block: the first of the head unit, or the next one in the current unit
  logic        next_from_queue;
  logic [17:0] next_record;
  logic [1:0]  next_comp;
  logic [1:0]  joint_comp;
  logic [2:0]  next_log2w;
  logic [2:0]  next_log2h;

  assign next_from_queue = ~walk_valid | walk_block_last;
  assign next_record = next_from_queue ? head_record : walk_record;
  assign joint_comp = (next_record[13:12] == 2'd3) ? 2'd2 : 2'd1;

  always_comb begin
    if (next_from_queue) begin
      next_comp = next_record[6] ? 2'd0 : (next_record[11] ? joint_comp : 2'd1);
    end else if (walk_comp == 2'd0) begin
      next_comp = next_record[11] ? joint_comp : 2'd1;
    end else begin
      next_comp = 2'd2;
    end
  end

  // The transform sees the unit-last bit on the last block that is not transform-skipped.
  logic next_later_ts;

  always_comb begin
    if (next_comp == 2'd0) begin
      next_later_ts = ~next_record[7] | (next_record[11] ? next_record[5'd8 + 5'(joint_comp)] : (next_record[9] & next_record[10]));
    end else if ((next_comp == 2'd1) & ~next_record[11]) begin
      next_later_ts = next_record[10];
    end else begin
      next_later_ts = 1'b1;
    end
  end

  assign next_log2w = (next_comp == 2'd0) ? next_record[2:0] : next_record[2:0] - 3'd1;
  assign next_log2h = (next_comp == 2'd0) ? next_record[5:3] : next_record[5:3] - 3'd1;

  // STAGE CONTROL
  logic advance;
  logic stage_valid;
  logic take;
  logic source_valid;

  assign advance = out_ready | ~out_valid;
  assign source_valid = walk_ts ? ts_valid : res_valid;
  assign take = advance & walk_valid & source_valid;
  assign ts_ready = advance & walk_valid & walk_ts;
  assign res_consume = take & ~walk_ts;

  logic load_walk;

  assign queue_pop = (queue_count != 5'd0) & (~walk_valid | (take & block_end & walk_block_last));
  assign load_walk = (~walk_valid & (queue_count != 5'd0)) | (take & block_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
    end else if (~walk_valid | (take & block_end & walk_block_last)) begin
      walk_valid <= queue_count != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_walk) begin
      walk_record <= next_record;
      walk_comp <= next_comp;
      walk_xs <= 4'd0;
      walk_ys <= 4'd0;
      walk_log2w <= next_log2w;
      walk_log2h <= next_log2h;
      walk_xs_last <= 4'((5'd1 << (next_log2w - 3'd2)) - 5'd1);
      walk_ys_last <= 4'((5'd1 << (next_log2h - 3'd2)) - 5'd1);
      walk_ts <= next_record[5'd8 + 5'(next_comp)];
      walk_block_last <= (next_comp == 2'd0) ? ~next_record[7] : (next_record[11] | (next_comp == 2'd2));
      walk_later_ts <= next_later_ts;
    end else if (take) begin
      walk_xs <= row_end ? 4'd0 : walk_xs + 4'd1;
      walk_ys <= row_end ? walk_ys + 4'd1 : walk_ys;
    end
  end

  // INPUT STAGE
  // The word crossing from the east edge only passes a source mux before this register.
  logic         input_clk;
  logic [255:0] input_data;
  logic [23:0]  input_info;
  logic         input_joint;
  logic [1:0]   input_mode;
  logic         input_sign;
  logic         input_last_block;

  rdec_clock_gate input_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= walk_ts ? ts_data : res_data;
    input_info <= {expected_info[23:20], walk_ts, expected_info[18:0]};
    input_joint <= walk_record[11] & (walk_comp != 2'd0);
    input_mode <= walk_record[13:12];
    input_sign <= walk_record[14];
    input_last_block <= walk_block_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      evt_order <= 1'b0;
    end else begin
      if (advance) begin
        stage_valid <= take;
      end
      evt_order <= take & (walk_ts ? (ts_info != expected_info) : (res_info != transform_info));
    end
  end

  // RESIDUAL
  logic [255:0] first_data;
  logic [255:0] second_data;

  for (genvar k = 0; k < 16; k++) begin : sample
    logic signed [15:0] primary;
    logic signed [16:0] signed_primary;
    logic signed [16:0] derived;
    logic signed [15:0] derived_clipped;

    assign primary = input_data[16 * k +: 16];

    // Joint Cb-Cr: the other component is CSign times the returned one, halved except in mode 2
    assign signed_primary = input_sign ? -17'(primary) : 17'(primary);
    assign derived = (input_mode == 2'd2) ? signed_primary : signed_primary >>> 1;
    assign derived_clipped = (derived > 17'sd32767) ? 16'sh7FFF : derived[15:0];

    always_comb begin
      if (input_joint && input_mode == 2'd3) begin
        first_data[16 * k +: 16] = derived_clipped;
        second_data[16 * k +: 16] = primary;
      end else begin
        first_data[16 * k +: 16] = primary;
        second_data[16 * k +: 16] = derived_clipped;
      end
    end
  end

  // OUTPUT STAGE
  logic output_clk;
  logic output_second_clk;

  rdec_clock_gate output_gate (
    .clk         (clk),
    .enable      (advance & stage_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  rdec_clock_gate output_second_gate (
    .clk         (clk),
    .enable      (advance & stage_valid & input_joint),
    .test_enable (scan_en),
    .gated_clk   (output_second_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    out_data <= first_data;
    out_joint <= input_joint;
    out_last_block <= input_last_block & ~input_joint;
    if (input_joint) begin
      out_info <= {input_info[23:19], 1'b0, input_info[17:2], 2'd1};
    end else begin
      out_info <= input_info;
    end
  end

  always_ff @(posedge output_second_clk) begin
    out_second_data <= second_data;
    out_second_info <= {input_info[23:2], 2'd2};
  end

endmodule
