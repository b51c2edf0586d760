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
  assign rec_stall = out_valid_q & ~ready_q;

  // STORE POINTERS
  logic [18:0] tail;
  logic [18:0] head;
  logic [18:0] read_pointer;
  logic [8:0]  count;
  logic        read_pending;   // a read was issued at the last edge
  logic [8:0]  read_index_q;

  logic        commit_read;
  logic        commit_hold;
  logic        rewind;
  logic [18:0] head_next;
  logic [8:0]  count_now;

  assign commit_read = accepted & (offered_q == OFFER_READ);
  assign commit_hold = accepted & (offered_q == OFFER_HOLD);
  assign rewind = head_read_q & ~commit_read;
  assign head_next = commit_read ? step_pointer(head) : head;
  assign count_now = count - 9'(commit_read);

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
  logic [2:0]  run_tail;
  logic [3:0]  run_count;
  logic        tail_open;

  logic [24:0] head_run;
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

  assign head_run = runs[run_head];
  assign head_info = head_run[23:0];
  assign head_block_end = head_info[17];
  assign head_xs_last = 4'((5'd1 << (head_info[12:10] - 3'd2)) - 5'd1);
  assign head_ys_last = 4'((5'd1 << (head_info[15:13] - 3'd2)) - 5'd1);
  assign stepped_xs = (head_info[5:2] == head_xs_last) ? 4'd0 : head_info[5:2] + 4'd1;
  assign stepped_ys = (head_info[5:2] == head_xs_last) ? head_info[9:6] + 4'd1 : head_info[9:6];
  assign stepped_end = (stepped_xs == head_xs_last) & (stepped_ys == head_ys_last);
  assign stepped_info = {head_info[23:19], stepped_end & head_run[24], stepped_end, 1'b0,
                         head_info[15:10], stepped_ys, stepped_xs, head_info[1:0]};
  assign run_pop = commit_read & (head_block_end | (count_now == 9'd0));
  assign run_step = commit_read & ~run_pop;

  // PLAN FOR THE COMING EDGE
  logic cut;
  logic write;
  logic read;
  logic write_second;
  logic hold_load;
  logic write_new_run;
  logic [3:0] run_count_now;
  logic tail_open_now;
  logic store_idle;

  assign run_count_now = run_count - 4'(run_pop);
  assign tail_open_now = tail_open & (count_now != 9'd0);
  assign store_idle = (count_now == 9'd0) & ~hold_now;

  always_comb begin
    if (joint_fill) begin
      cut = in_valid & ~spare_valid;
    end else begin
      cut = in_valid & ~spare_valid & store_idle;
    end
  end

  logic [18:0] read_from;
  logic        unread;

  assign read_from = rewind ? head_next : read_pointer;
  assign unread = (read_from[18:10] != tail[18:10]) | ((count_now == 9'(WORDS)) & (read_from[18:10] == head_next[18:10]));
  assign read = ~joint_fill & unread & (count_now != 9'd0) & (~spare_valid | ready_q);
  assign write_new_run = ~tail_open_now | (run_count_now == 4'd0);
  // A word goes to the macros only while the output buffer is backed up. Otherwise the input waits
  // for the macros to drain, which returns the FIFO to cut-through instead of alternating reads and
  // writes at half rate.
  assign write = in_valid & ~cut & ~in_joint & ~read & spare_valid & (count_now != 9'(WORDS))
               & (~write_new_run | (run_count_now != 4'd8));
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

  assign read_here = read_pending & (read_index_q == head_next[18:10]);

  logic [1:0] offer;

  always_comb begin
    if (hold_now && !joint_fill) begin
      offer = OFFER_HOLD;
      candidate_data = hold_data;
      candidate_info = hold_info;
    end else if (read_here && !joint_fill) begin
      offer = OFFER_READ;
      candidate_data = read_word;
      candidate_info = run_step ? stepped_info : (run_pop ? runs[run_head + 3'd1][23:0] : head_info);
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
  always_ff @(posedge clk) begin
    if (rst) begin
      offered_q <= OFFER_NONE;
      head_read_q <= 1'b0;
      read_pending <= 1'b0;
      tail <= '0;
      head <= '0;
      read_pointer <= '0;
      count <= 9'd0;
      hold_valid <= 1'b0;
      joint_fill <= 1'b0;
      run_head <= 3'd0;
      run_tail <= 3'd0;
      run_count <= 4'd0;
      tail_open <= 1'b0;
    end else begin
      offered_q <= offer;
      head_read_q <= read_here;
      read_pending <= read;
      head <= head_next;
      count <= count_now + 9'(write | write_second);
      if (read) begin
        read_pointer <= step_pointer(read_from);
      end else if (rewind) begin
        read_pointer <= head_next;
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
      run_head <= run_head + 3'(run_pop);
      run_count <= run_count_now + {3'd0, (write | write_second) & write_new_run};
      if (write || write_second) begin
        run_tail <= run_tail + 3'(write_new_run);
        tail_open <= write ? ~in_info[17] : ~in_second_info[17];
      end else begin
        tail_open <= tail_open_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_step) begin
      runs[run_head] <= {head_run[24], stepped_info};
    end
    if ((write || write_second) && write_new_run) begin
      runs[run_tail] <= write ? {in_last_block, in_info} : {1'b1, in_second_info};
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
  logic [18:0]  access;
  logic [2:0]   access_offset;
  logic [255:0] write_word;

  assign access = read ? read_from : tail;
  assign access_offset = phase_offset(access[1:0]);
  assign write_word = write ? in_data : in_second_data;

  always_ff @(posedge clk) begin
    read_index_q <= access[18:10];
    read_phase_q <= access[1:0];
  end

  for (genvar m = 0; m < 6; m++) begin : bank
    logic [2:0]  part;
    logic        used;
    logic [7:0]  row;
    logic [63:0] write_part;

    assign part = 3'((m + 6 - 32'(access_offset)) % 6);
    assign used = part < 3'd4;
    assign row = access[9:2] + 8'(3'(m) < access_offset);

    always_comb begin
      case (part)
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
