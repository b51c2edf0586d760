// Reconstruction FIFO of six single-port macros with a cut-through path.
module rdec_recon_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [23:0]  in_info,
  input  logic         in_last_block,
  input  logic         in_joint,
  input  logic [255:0] in_second_data,
  input  logic [23:0]  in_second_info,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [255:0] rec_data,
  output logic [23:0]  rec_info,

  output logic         nonempty,
  output logic         rec_stall
);

  // Word w of the store holds 64-bit parts 4w to 4w+3, and part p sits in macro p mod 6 at row p / 6.
  // A pointer keeps the row of part 4w and its phase (4w mod 6 is 0, 4 or 2 for phase 0, 1 or 2).
  localparam int WORDS = 384;

  function automatic logic [18:0] step_pointer(logic [18:0] pointer);
    logic [8:0] index;
    logic [7:0] row;
    logic [1:0] phase;
    {index, row, phase} = pointer;
    index = (index == 9'(WORDS - 1)) ? 9'd0 : index + 9'd1;
    case (phase)
      2'd0:    phase = 2'd1;
      2'd1:    begin phase = 2'd2; row = row + 8'd1; end
      default: begin phase = 2'd0; row = row + 8'd1; end
    endcase
    return {index, row, phase};
  endfunction

  // First macro of a word for each phase
  function automatic logic [2:0] phase_offset(logic [1:0] phase);
    case (phase)
      2'd0:    return 3'd0;
      2'd1:    return 3'd4;
      default: return 3'd2;
    endcase
  endfunction

  // OUTPUT BUFFER
  logic         out_valid;
  logic         spare_valid;
  logic [255:0] spare_data;
  logic [23:0]  spare_info;
  logic         candidate_valid;
  logic [255:0] candidate_data;
  logic [23:0]  candidate_info;

  assign rec_valid = out_valid & ~rst;

  // The port register and the spare move on the ready pin itself
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (rec_ready || !out_valid) begin
      out_valid <= spare_valid | candidate_valid;
      spare_valid <= spare_valid & candidate_valid;
    end else begin
      spare_valid <= spare_valid | candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_ready || !out_valid) begin
      rec_data <= spare_valid ? spare_data : candidate_data;
      rec_info <= spare_valid ? spare_info : candidate_info;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_ready || !out_valid || !spare_valid) begin
      spare_data <= candidate_data;
      spare_info <= candidate_info;
    end
  end

  // LAST EDGE
  logic       ready_q;
  logic       out_valid_q;
  logic       spare_valid_q;
  logic [1:0] offered_q;      // 0 none, 1 hold, 2 read, 3 cut-through
  logic       head_read_q;
  logic       accepted;

  localparam logic [1:0] OFFER_NONE = 2'd0;
  localparam logic [1:0] OFFER_HOLD = 2'd1;
  localparam logic [1:0] OFFER_READ = 2'd2;
  localparam logic [1:0] OFFER_CUT = 2'd3;

  always_ff @(posedge clk) begin
    ready_q <= rec_ready;
    out_valid_q <= out_valid;
    spare_valid_q <= spare_valid;
  end

  assign accepted = (offered_q != OFFER_NONE) & (~spare_valid_q | ready_q | ~out_valid_q);

  // The stall is taken from the port itself into a register with reset, since the copies above
  // have none and would carry a stall from before a one-cycle reset into the cleared counter.
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_stall <= 1'b0;
    end else begin
      rec_stall <= rec_valid & ~rec_ready;
    end
  end

  // STORE POINTERS
  logic [18:0] tail;
  logic [18:0] head;
  logic [18:0] head_step;      // head stepped by one word
  logic [18:0] read_pointer;
  logic [8:0]  count;
  logic        read_pending;   // a read was issued at the last edge
  logic [8:0]  read_index_q;

  logic        commit_read;
  logic        commit_hold;
  logic        rewind;

  assign commit_read = accepted & (offered_q == OFFER_READ);
  assign commit_hold = accepted & (offered_q == OFFER_HOLD);
  assign rewind = head_read_q & ~commit_read;

  // COUNT FLAGS
  // The commit arrives late in the cycle, so the count after it is known only through flags decoded
  // from the count register, and the stepped pointers are kept in registers.
  logic count_empty_now;
  logic count_full_now;

  assign count_empty_now = (count == 9'd0) | ((count == 9'd1) & commit_read);
  assign count_full_now = (count == 9'(WORDS)) & ~commit_read;

  // HOLD REGISTER
  // The first word of a joint block's second component waits here instead of the macros, so reading
  // the component back can start at the edge after its last write.
  logic         hold_valid;
  logic [255:0] hold_data;
  logic [23:0]  hold_info;
  logic         hold_now;
  logic         joint_fill;

  assign hold_now = hold_valid & ~commit_hold;

  // RUNS
  // Words in the macros carry no info. A run keeps the info of the next word to leave of one block,
  // and later words of the block follow in raster order.
  logic [24:0] runs [8];    // last block of unit, info
  logic [2:0]  run_head;
  logic [2:0]  run_head_up;  // run_head + 1
  logic [2:0]  run_tail;
  logic [3:0]  run_count;
  logic        tail_open;

  logic [24:0] head_run;     // copy of runs[run_head]
  logic [24:0] next_run;
  logic [23:0] head_info;
  logic        head_block_end;
  logic [3:0]  head_xs_last;
  logic [3:0]  head_ys_last;
  logic [3:0]  stepped_xs;
  logic [3:0]  stepped_ys;
  logic        stepped_end;
  logic [23:0] stepped_info;
  logic        run_pop;
  logic        run_step;

  assign head_info = head_run[23:0];
  assign head_block_end = head_info[17];
  assign head_xs_last = 4'((5'd1 << (head_info[12:10] - 3'd2)) - 5'd1);
  assign head_ys_last = 4'((5'd1 << (head_info[15:13] - 3'd2)) - 5'd1);
  assign stepped_xs = (head_info[5:2] == head_xs_last) ? 4'd0 : head_info[5:2] + 4'd1;
  assign stepped_ys = (head_info[5:2] == head_xs_last) ? head_info[9:6] + 4'd1 : head_info[9:6];
  assign stepped_end = (stepped_xs == head_xs_last) & (stepped_ys == head_ys_last);
  assign stepped_info = {head_info[23:19], stepped_end & head_run[24], stepped_end, 1'b0,
                         head_info[15:10], stepped_ys, stepped_xs, head_info[1:0]};
  assign next_run = runs[run_head_up];
  assign run_pop = commit_read & (head_block_end | count_empty_now);
  assign run_step = commit_read & ~run_pop;

  // PLAN FOR THE COMING EDGE
  logic cut;
  logic write;
  logic read;
  logic write_second;
  logic hold_load;
  logic write_new_run;
  logic [3:0] run_count_now;
  logic run_none_now;
  logic runs_blocked;
  logic tail_open_now;
  logic store_idle;

  assign run_count_now = run_count - 4'(run_pop);
  assign run_none_now = (run_count == 4'd0) | ((run_count == 4'd1) & run_pop);
  assign tail_open_now = tail_open & ~count_empty_now;
  assign store_idle = count_empty_now & ~hold_now;

  always_comb begin
    if (joint_fill) begin
      cut = in_valid & ~spare_valid;
    end else begin
      cut = in_valid & ~spare_valid & store_idle;
    end
  end

  // A rewind follows a refused offer, which leaves the spare full and ready_q low, so no read is
  // issued in a rewind cycle and the read always starts from the read pointer.
  logic unread;
  logic read_at_tail;
  logic read_at_head;
  logic pointer_at_head;
  logic pointer_at_step;

  assign pointer_at_head = read_pointer[18:10] == head[18:10];
  assign pointer_at_step = read_pointer[18:10] == head_step[18:10];
  assign read_at_tail = read_pointer[18:10] == tail[18:10];
  assign read_at_head = commit_read ? pointer_at_step : pointer_at_head;
  assign unread = ~read_at_tail | (count_full_now & read_at_head);
  assign read = ~joint_fill & unread & ~count_empty_now & (~spare_valid | ready_q);
  assign write_new_run = ~tail_open_now | run_none_now;
  // With all eight runs in use a new run is needed exactly when the tail is closed, so the late
  // run_pop enters only the last gate.
  assign runs_blocked = (run_count == 4'd8) & ~tail_open_now & ~run_pop;
  // A word goes to the macros only while the output buffer is backed up. Otherwise the input waits
  // for the macros to drain, which returns the FIFO to cut-through instead of alternating reads and
  // writes at half rate.
  assign write = in_valid & ~cut & ~in_joint & ~read & spare_valid & ~count_full_now & ~runs_blocked;
  assign hold_load = cut & in_joint & in_info[16];
  assign write_second = cut & in_joint & ~in_info[16];
  assign in_ready = cut | write;

  // Candidate for the output buffer
  logic [63:0]  macro_read [6];
  logic [1:0]   read_phase_q;
  logic [255:0] read_word;
  logic         read_here;

  for (genvar k = 0; k < 4; k++) begin : gather
    always_comb begin
      case (read_phase_q)
        2'd0:    read_word[64 * k +: 64] = macro_read[k];
        2'd1:    read_word[64 * k +: 64] = macro_read[(k + 4) % 6];
        default: read_word[64 * k +: 64] = macro_read[(k + 2) % 6];
      endcase
    end
  end

  // Both compares come from registers and the late commit only selects one
  logic index_at_head;
  logic index_at_step;

  assign index_at_head = read_index_q == head[18:10];
  assign index_at_step = read_index_q == head_step[18:10];
  assign read_here = read_pending & (commit_read ? index_at_step : index_at_head);

  logic [1:0] offer;

  always_comb begin
    if (hold_now && !joint_fill) begin
      offer = OFFER_HOLD;
      candidate_data = hold_data;
      candidate_info = hold_info;
    end else if (read_here && !joint_fill) begin
      offer = OFFER_READ;
      candidate_data = read_word;
      candidate_info = run_step ? stepped_info : (run_pop ? next_run[23:0] : head_info);
    end else if (cut) begin
      offer = OFFER_CUT;
      candidate_data = in_data;
      candidate_info = in_info;
    end else begin
      offer = OFFER_NONE;
      candidate_data = in_data;
      candidate_info = in_info;
    end
  end

  assign candidate_valid = offer != OFFER_NONE;

  // STATE
  logic [8:0]  count_up;
  logic [8:0]  count_down;
  logic [18:0] read_step;

  assign count_up = count + 9'd1;
  assign count_down = count - 9'd1;
  assign read_step = step_pointer(read_pointer);

  always_ff @(posedge clk) begin
    if (rst) begin
      offered_q <= OFFER_NONE;
      head_read_q <= 1'b0;
      read_pending <= 1'b0;
      tail <= '0;
      head <= '0;
      head_step <= step_pointer('0);
      read_pointer <= '0;
      count <= 9'd0;
      hold_valid <= 1'b0;
      joint_fill <= 1'b0;
      run_head <= 3'd0;
      run_head_up <= 3'd1;
      run_tail <= 3'd0;
      run_count <= 4'd0;
      tail_open <= 1'b0;
    end else begin
      offered_q <= offer;
      head_read_q <= read_here;
      read_pending <= read;
      if (commit_read) begin
        head <= head_step;
        head_step <= step_pointer(head_step);
      end
      if ((write || write_second) && !commit_read) begin
        count <= count_up;
      end else if (commit_read && !(write || write_second)) begin
        count <= count_down;
      end
      if (read) begin
        read_pointer <= read_step;
      end else if (rewind) begin
        read_pointer <= head;
      end
      if (write || write_second) begin
        tail <= step_pointer(tail);
      end
      if (hold_load) begin
        hold_valid <= 1'b1;
      end else if (commit_hold) begin
        hold_valid <= 1'b0;
      end
      if (cut && in_joint) begin
        joint_fill <= ~in_info[17];
      end
      if (run_pop) begin
        run_head <= run_head_up;
        run_head_up <= run_head_up + 3'd1;
      end
      run_count <= run_count_now + {3'd0, (write | write_second) & write_new_run};
      if (write || write_second) begin
        run_tail <= run_tail + 3'(write_new_run);
        tail_open <= write ? ~in_info[17] : ~in_second_info[17];
      end else begin
        tail_open <= tail_open_now;
      end
    end
  end

  // The head run is kept apart from the queue, and a step only changes the copy
  logic [24:0] new_run;

  assign new_run = write ? {in_last_block, in_info} : {1'b1, in_second_info};

  always_ff @(posedge clk) begin
    if ((write || write_second) && write_new_run) begin
      runs[run_tail] <= new_run;
    end
  end

  always_ff @(posedge clk) begin
    if ((write || write_second) && run_none_now) begin
      head_run <= new_run;
    end else if (run_pop) begin
      head_run <= next_run;
    end else if (run_step) begin
      head_run <= {head_run[24], stepped_info};
    end
  end

  logic hold_clk;

  rdec_clock_gate hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= in_second_data;
    hold_info <= in_second_info;
  end

  // MACROS
  // Row and part of every bank are decoded from each pointer in parallel, and the late read decision
  // only selects among them. Writes always use the tail, and a write from a joint word is its second
  // component.
  logic [8:0]   access_index;
  logic [1:0]   access_phase;
  logic [255:0] write_word;
  logic [2:0]   pointer_offset;
  logic [2:0]   tail_offset;
  logic [7:0]   pointer_row_up;
  logic [7:0]   tail_row_up;

  assign access_index = read ? read_pointer[18:10] : tail[18:10];
  assign access_phase = read ? read_pointer[1:0] : tail[1:0];
  assign write_word = in_joint ? in_second_data : in_data;
  assign pointer_offset = phase_offset(read_pointer[1:0]);
  assign tail_offset = phase_offset(tail[1:0]);
  assign pointer_row_up = read_pointer[9:2] + 8'd1;
  assign tail_row_up = tail[9:2] + 8'd1;

  always_ff @(posedge clk) begin
    read_index_q <= access_index;
    read_phase_q <= access_phase;
  end

  for (genvar m = 0; m < 6; m++) begin : bank
    logic [2:0]  pointer_part;
    logic [2:0]  tail_part;
    logic [7:0]  pointer_row;
    logic [7:0]  tail_row;
    logic        used;
    logic [7:0]  row;
    logic [63:0] write_part;

    assign pointer_part = 3'((m + 6 - 32'(pointer_offset)) % 6);
    assign tail_part = 3'((m + 6 - 32'(tail_offset)) % 6);
    assign pointer_row = (3'(m) < pointer_offset) ? pointer_row_up : read_pointer[9:2];
    assign tail_row = (3'(m) < tail_offset) ? tail_row_up : tail[9:2];

    always_comb begin
      if (!read) begin
        used = tail_part < 3'd4;
        row = tail_row;
      end else begin
        used = pointer_part < 3'd4;
        row = pointer_row;
      end
    end

    always_comb begin
      case (tail_part)
        3'd0:    write_part = write_word[63:0];
        3'd1:    write_part = write_word[127:64];
        3'd2:    write_part = write_word[191:128];
        default: write_part = write_word[255:192];
      endcase
    end

    rdec_sram_256x64 ram (
      .clk          (clk),
      .enable       (used & (read | write | write_second)),
      .write_enable (~read),
      .address      (row),
      .write_data   (write_part),
      .read_data    (macro_read[m])
    );
  end

  assign nonempty = out_valid | spare_valid | hold_valid | (count != 9'd0);

endmodule
