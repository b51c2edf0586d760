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
  // Transformed and transform-skipped blocks are listed apart, each list with a walk of its own.
  logic            write_half;
  logic [1:0]      full;
  logic [1:0]      release_half;
  logic [1:0]      write_units;
  logic [1:0][3:0] transform_count;
  logic [1:0][3:0] bypass_count;
  logic [2:0]      unit_count [2];
  logic [4:0]      transform_list [2][8]; // unit last, unit, comp
  logic [4:0]      bypass_list [2][8];
  logic [1:0]      unit_list [2][4];      // units with blocks
  logic [23:0]     unit_table [2][4];
  logic [255:0]    written [2];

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

  // Blocks of the ending unit
  logic       end_luma;
  logic       end_chroma;
  logic [2:0] end_present;     // luma, first chroma, Cr
  logic [2:0] end_skip;
  logic [2:0] end_transform;
  logic [1:0] end_comp [3];
  logic [4:0] transform_new [3];
  logic [4:0] bypass_new [3];
  logic [1:0] transform_new_count;
  logic [1:0] bypass_new_count;

  assign end_luma = in_unit[6] & ~in_unit[18];
  assign end_chroma = in_unit[7] & ~in_unit[18];
  assign end_present = {end_chroma & ~in_unit[11], end_chroma, end_luma};
  assign end_comp[0] = 2'd0;
  assign end_comp[1] = ~in_unit[11] ? 2'd1 : (in_unit[13:12] == 2'd3) ? 2'd2 : 2'd1;
  assign end_comp[2] = 2'd2;

  // The unit-last bit goes on the unit's last block for the bypass, and on its last transformed block
  // for the transform.
  always_comb begin
    transform_new_count = 2'd0;
    bypass_new_count = 2'd0;
    for (int b = 0; b < 3; b++) begin
      end_skip[b] = in_unit[8 + 32'(end_comp[b])];
      end_transform[b] = end_present[b] & ~end_skip[b];
      transform_new[b] = '0;
      bypass_new[b] = '0;
    end
    for (int b = 0; b < 3; b++) begin
      if (end_transform[b]) begin
        transform_new[transform_new_count] = {(b == 2) || !(end_transform[2] || (b == 0 && end_transform[1])),
                                              write_units, end_comp[b]};
        transform_new_count = transform_new_count + 2'd1;
      end else if (end_present[b]) begin
        bypass_new[bypass_new_count] = {(b == 2) || !(end_present[2] || (b == 0 && end_present[1])),
                                        write_units, end_comp[b]};
        bypass_new_count = bypass_new_count + 2'd1;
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

  // A group beyond eight blocks is not accepted by the descriptor rules
  for (genvar h = 0; h < 2; h++) begin : half_state
    always_ff @(posedge clk) begin
      if (rst || release_half[h]) begin
        full[h] <= 1'b0;
        transform_count[h] <= 4'd0;
        bypass_count[h] <= 4'd0;
        unit_count[h] <= 3'd0;
        written[h] <= '0;
      end else if (write_half == h) begin
        if (write_word) begin
          written[h][write_address] <= 1'b1;
        end
        if (write_end) begin
          full[h] <= in_unit[17];
          transform_count[h] <= (transform_count[h] + 4'(transform_new_count) > 4'd8) ? 4'd8
                              : transform_count[h] + 4'(transform_new_count);
          bypass_count[h] <= (bypass_count[h] + 4'(bypass_new_count) > 4'd8) ? 4'd8
                           : bypass_count[h] + 4'(bypass_new_count);
          unit_count[h] <= unit_count[h] + 3'(end_present != 3'd0);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_end && write_half == h) begin
        unit_table[h][write_units] <= in_unit;
        if (end_present != 3'd0) begin
          unit_list[h][unit_count[h][1:0]] <= write_units;
        end
        for (int b = 0; b < 3; b++) begin
          if (b < 32'(transform_new_count) && 32'(transform_count[h]) + b < 8) begin
            transform_list[h][3'(32'(transform_count[h]) + b)] <= transform_new[b];
          end
          if (b < 32'(bypass_new_count) && 32'(bypass_count[h]) + b < 8) begin
            bypass_list[h][3'(32'(bypass_count[h]) + b)] <= bypass_new[b];
          end
        end
      end
    end
  end

  // WALKS
  // Each walk sees a half once per group. A half is released when the transform has taken its last
  // transformed word, its last bypass word has been read and its units have been announced.
  logic [1:0] transform_walked;
  logic [1:0] transform_done;
  logic [1:0] bypass_walked;
  logic [1:0] bypass_done;
  logic [1:0] announce_done;

  assign release_half = full & transform_done & bypass_done & announce_done;

  // Transform walk
  logic        transform_lookup_half;
  logic [2:0]  transform_lookup_block;
  logic [4:0]  transform_lookup_entry;
  logic        transform_drained;
  logic        transform_launch;
  logic        rewind;
  logic [21:0] rewind_position;
  logic        transform_ready;
  logic        transform_half;
  logic [7:0]  transform_address;
  logic        transform_outside;
  logic        transform_block_end;
  logic        transform_half_end;
  logic [23:0] transform_info;
  logic [21:0] transform_position;
  logic        transform_pass;

  assign transform_lookup_entry = transform_list[transform_lookup_half][transform_lookup_block];

  rdec_coef_walk transform_walk (
    .clk             (clk),
    .rst             (rst),
    .readable        (full & ~transform_walked & ~transform_done),
    .count           (transform_count),
    .lookup_half     (transform_lookup_half),
    .lookup_block    (transform_lookup_block),
    .lookup_entry    (transform_lookup_entry),
    .lookup_unit     (unit_table[transform_lookup_half][transform_lookup_entry[3:2]]),
    .drained         (transform_drained),
    .launch          (transform_launch),
    .rewind          (rewind),
    .rewind_position (rewind_position),
    .ready           (transform_ready),
    .half            (transform_half),
    .address         (transform_address),
    .outside         (transform_outside),
    .block_end       (transform_block_end),
    .half_end        (transform_half_end),
    .info            (transform_info),
    .position        (transform_position),
    .pass_empty      (transform_pass)
  );

  // Bypass walk, which is never refused
  logic        bypass_lookup_half;
  logic [2:0]  bypass_lookup_block;
  logic [4:0]  bypass_lookup_entry;
  logic        bypass_launch;
  logic        bypass_ready;
  logic        bypass_half;
  logic [7:0]  bypass_address;
  logic        bypass_outside;
  logic        bypass_block_end;
  logic        bypass_half_end;
  logic [23:0] bypass_info;
  logic        bypass_pass;

  assign bypass_lookup_entry = bypass_list[bypass_lookup_half][bypass_lookup_block];

  rdec_coef_walk bypass_walk (
    .clk             (clk),
    .rst             (rst),
    .readable        (full & ~bypass_walked & ~bypass_done),
    .count           (bypass_count),
    .lookup_half     (bypass_lookup_half),
    .lookup_block    (bypass_lookup_block),
    .lookup_entry    (bypass_lookup_entry),
    .lookup_unit     (unit_table[bypass_lookup_half][bypass_lookup_entry[3:2]]),
    .drained         (1'b1),
    .launch          (bypass_launch),
    .rewind          (1'b0),
    .rewind_position ('0),
    .ready           (bypass_ready),
    .half            (bypass_half),
    .address         (bypass_address),
    .outside         (bypass_outside),
    .block_end       (bypass_block_end),
    .half_end        (bypass_half_end),
    .info            (bypass_info),
    .position        (),
    .pass_empty      (bypass_pass)
  );

  // LAUNCH CHOICE
  // A bypass word is launched only while the bypass queue has room for it, counting the words in
  // flight. The queue covers the four cycles from a take to the next word's arrival. Both walks
  // launch in one cycle when they read different halves, and the bypass walk goes first on one half.
  logic [2:0] bypass_owed;      // launched and not yet taken
  logic       bypass_take;
  logic       bypass_take_q;

  assign bypass_launch = bypass_ready & ((bypass_owed != 3'd4) | bypass_take_q);
  assign transform_launch = transform_ready & (~bypass_launch | (transform_half != bypass_half));

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_owed <= 3'd0;
      bypass_take_q <= 1'b0;
    end else begin
      bypass_owed <= bypass_owed + 3'(bypass_launch) - 3'(bypass_take_q);
      bypass_take_q <= bypass_take;
    end
  end

  // Serial numbers of the transform words
  logic [3:0] position_serial;
  logic [3:0] commit_serial;
  logic [3:0] commit_next;
  logic [3:0] commit_up;
  logic       took;
  logic       serial_at_commit;
  logic       serial_past_commit;

  assign serial_at_commit = position_serial == commit_serial;
  assign commit_up = commit_serial + 4'd1;
  assign serial_past_commit = position_serial == commit_up;
  assign transform_drained = took ? serial_past_commit : serial_at_commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      position_serial <= 4'd0;
    end else if (rewind) begin
      position_serial <= commit_next;
    end else if (transform_launch) begin
      position_serial <= position_serial + 4'd1;
    end
  end

  // A half whose last word has been launched must not be walked again until it is released. A rewind
  // discards every later transform launch, so it clears those marks.
  logic commit_release;
  logic commit_half;
  logic bypass_read_end;
  logic bypass_read_half;

  for (genvar h = 0; h < 2; h++) begin : walk_state
    always_ff @(posedge clk) begin
      if (rst || release_half[h] || rewind) begin
        transform_walked[h] <= 1'b0;
      end else if (transform_launch && transform_half_end && transform_half == h) begin
        transform_walked[h] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || release_half[h]) begin
        transform_done[h] <= 1'b0;
        bypass_walked[h] <= 1'b0;
        bypass_done[h] <= 1'b0;
      end else begin
        if ((commit_release && commit_half == h) || (transform_pass && transform_half == h)) begin
          transform_done[h] <= 1'b1;
        end
        if (bypass_launch && bypass_half_end && bypass_half == h) begin
          bypass_walked[h] <= 1'b1;
        end
        if ((bypass_read_end && bypass_read_half == h) || (bypass_pass && bypass_half == h)) begin
          bypass_done[h] <= 1'b1;
        end
      end
    end
  end

  // LAUNCH STAGE
  logic        launch_valid;
  logic        launch_half;
  logic [7:0]  launch_address;
  logic        launch_fill;
  logic [23:0] launch_info;
  logic [3:0]  launch_serial;
  logic [21:0] launch_position;
  logic        launch_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= transform_launch;
    end
  end

  rdec_clock_gate launch_gate (
    .clk         (clk),
    .enable      (transform_launch),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_half <= transform_half;
    launch_address <= transform_address;
    launch_fill <= transform_outside | ~written[transform_half][transform_address];
    launch_serial <= position_serial;
    launch_info <= transform_info;
    launch_position <= transform_position;
  end

  // Bypass launch stage
  logic        bypass_launch_valid;
  logic        bypass_launch_half;
  logic [7:0]  bypass_launch_address;
  logic        bypass_launch_fill;
  logic        bypass_launch_end;
  logic [23:0] bypass_launch_info;
  logic        bypass_launch_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_launch_valid <= 1'b0;
    end else begin
      bypass_launch_valid <= bypass_launch;
    end
  end

  rdec_clock_gate bypass_launch_gate (
    .clk         (clk),
    .enable      (bypass_launch),
    .test_enable (scan_en),
    .gated_clk   (bypass_launch_clk)
  );

  always_ff @(posedge bypass_launch_clk) begin
    bypass_launch_half <= bypass_half;
    bypass_launch_address <= bypass_address;
    bypass_launch_fill <= bypass_outside | ~written[bypass_half][bypass_address];
    bypass_launch_end <= bypass_half_end;
    bypass_launch_info <= bypass_info;
  end

  // MACROS
  logic [1:0]  macro_enable;
  logic [1:0]  macro_write;
  logic [7:0]  macro_address [2];
  logic [63:0] macro_read [2][4];

  for (genvar h = 0; h < 2; h++) begin : port_select
    logic reading;
    logic bypass_reading;
    logic writing;
    assign reading = launch_valid & ~launch_fill & (launch_half == h);
    assign bypass_reading = bypass_launch_valid & ~bypass_launch_fill & (bypass_launch_half == h);
    assign writing = write_word & (write_half == h);
    assign macro_enable[h] = reading | bypass_reading | writing;
    assign macro_write[h] = writing;
    assign macro_address[h] = writing ? write_address : bypass_reading ? bypass_launch_address : launch_address;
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
  logic [23:0] macro_info;
  logic [3:0]  macro_serial;
  logic [21:0] macro_position;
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
    macro_info <= launch_info;
    macro_serial <= launch_serial;
    macro_position <= launch_position;
  end

  logic [255:0] macro_word;

  for (genvar k = 0; k < 4; k++) begin : read_select
    assign macro_word[64 * k +: 64] = macro_fill ? 64'd0 : macro_half ? macro_read[1][k] : macro_read[0][k];
  end

  // Bypass macro stage
  logic         bypass_macro_valid;
  logic         bypass_macro_half;
  logic         bypass_macro_fill;
  logic         bypass_macro_end;
  logic [23:0]  bypass_macro_info;
  logic [255:0] bypass_macro_word;
  logic         bypass_macro_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_macro_valid <= 1'b0;
    end else begin
      bypass_macro_valid <= bypass_launch_valid;
    end
  end

  rdec_clock_gate bypass_macro_gate (
    .clk         (clk),
    .enable      (bypass_launch_valid),
    .test_enable (scan_en),
    .gated_clk   (bypass_macro_clk)
  );

  always_ff @(posedge bypass_macro_clk) begin
    bypass_macro_half <= bypass_launch_half;
    bypass_macro_fill <= bypass_launch_fill;
    bypass_macro_end <= bypass_launch_end;
    bypass_macro_info <= bypass_launch_info;
  end

  assign bypass_read_end = bypass_macro_valid & bypass_macro_end;
  assign bypass_read_half = bypass_macro_half;

  for (genvar k = 0; k < 4; k++) begin : bypass_read_select
    assign bypass_macro_word[64 * k +: 64] = bypass_macro_fill ? 64'd0
                                           : bypass_macro_half ? macro_read[1][k] : macro_read[0][k];
  end

  // SLICE STAGE
  logic         slice_valid;
  logic [255:0] slice_data;
  logic [23:0]  slice_info;
  logic [3:0]   slice_serial;
  logic [21:0]  slice_position;
  logic         slice_load;
  logic         slice_clk;

  assign slice_load = macro_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= slice_load;
    end
  end

  rdec_clock_gate slice_gate (
    .clk         (clk),
    .enable      (slice_load),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_data <= macro_word;
    slice_info <= macro_info;
    slice_serial <= macro_serial;
    slice_position <= macro_position;
  end

  // BYPASS QUEUE
  logic [1:0]   bypass_write;
  logic [1:0]   bypass_read;
  logic [2:0]   bypass_fill;
  logic         bypass_push;
  logic [279:0] bypass_entry [4];

  assign bypass_push = bypass_macro_valid;
  assign ts_valid = bypass_fill != 3'd0;
  assign {ts_info, ts_data} = bypass_entry[bypass_read];
  assign bypass_take = ts_valid & ts_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_write <= 2'd0;
      bypass_read <= 2'd0;
      bypass_fill <= 3'd0;
    end else begin
      bypass_write <= bypass_write + 2'(bypass_push);
      bypass_read <= bypass_read + 2'(bypass_take);
      bypass_fill <= bypass_fill + 3'(bypass_push) - 3'(bypass_take);
    end
  end

  // The genvar is declared apart, since Icarus does not elaborate an unpacked array element
  // indexed by a genvar declared in the loop header.
  genvar e;
  for (e = 0; e < 4; e++) begin : bypass_slot
    logic         entry_clk;
    logic [279:0] word;

    rdec_clock_gate entry_gate (
      .clk         (clk),
      .enable      (bypass_push & (bypass_write == e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {bypass_macro_info, bypass_macro_word};
    end

    assign bypass_entry[e] = word;
  end

  // SINK
  // Only the transform word with the expected serial number may enter the port. Any other was
  // launched before a rewind and is dropped.
  logic slice_expected;
  logic port_valid;
  logic slice_at_commit;
  logic slice_past_commit;

  assign slice_at_commit = slice_serial == commit_serial;
  assign slice_past_commit = slice_serial == commit_up;
  assign slice_expected = slice_valid & (took ? slice_past_commit : slice_at_commit);

  // Transform port, held on the ready pin
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else if (xfm_coef_ready || !port_valid) begin
      port_valid <= slice_expected;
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
  logic        expected_q;
  logic [21:0] expected_position;

  always_ff @(posedge clk) begin
    ready_q <= xfm_coef_ready;
    port_valid_q <= port_valid;
    expected_position <= slice_position;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expected_q <= 1'b0;
    end else begin
      expected_q <= slice_expected;
    end
  end

  assign took = expected_q & (ready_q | ~port_valid_q);
  assign rewind = expected_q & ~took;
  assign rewind_position = expected_position;
  assign commit_next = took ? commit_up : commit_serial;
  assign commit_release = took & expected_position[21];
  assign commit_half = expected_position[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_serial <= 4'd0;
    end else begin
      commit_serial <= commit_next;
    end
  end

  // The stall is taken from the port itself into a register with reset, since the copies above
  // have none and would carry a stall from before a one-cycle reset into the cleared counter.
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_stall <= 1'b0;
    end else begin
      coef_stall <= xfm_coef_valid & ~xfm_coef_ready;
    end
  end

  // UNIT ANNOUNCEMENT
  // Units go to the residual return in order, as soon as their group is complete and the return's
  // unit queue has room, whichever walk reaches them first.
  logic       announce_half;
  logic [1:0] announce_index;
  logic       announce_open;
  logic       announce;
  logic       announce_last;

  assign announce_open = full[announce_half] & ~announce_done[announce_half];
  assign announce = announce_open & (unit_count[announce_half] != 3'd0) & unit_space;
  assign announce_last = (3'(announce_index) + 3'd1) >= unit_count[announce_half];

  always_ff @(posedge clk) begin
    if (rst) begin
      announce_half <= 1'b0;
      announce_index <= 2'd0;
      unit_push <= 1'b0;
    end else begin
      unit_push <= announce;
      if (announce_open && (unit_count[announce_half] == 3'd0 || (announce && announce_last))) begin
        announce_half <= ~announce_half;
        announce_index <= 2'd0;
      end else if (announce) begin
        announce_index <= announce_index + 2'd1;
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : announce_state
    always_ff @(posedge clk) begin
      if (rst || release_half[h]) begin
        announce_done[h] <= 1'b0;
      end else if (announce_open && announce_half == h && (unit_count[h] == 3'd0 || (announce && announce_last))) begin
        announce_done[h] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (announce) begin
      unit_record <= unit_table[announce_half][unit_list[announce_half][announce_index]];
    end
  end

endmodule
