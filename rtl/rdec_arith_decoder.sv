// Arithmetic decoding engine: one context-coded bin or up to four bypass bins a cycle.
module rdec_arith_decoder (
  input  logic        clk,
  input  logic        rst,

  // UNIT START
  input  logic        start,
  input  logic [8:0]  start_range,
  input  logic [8:0]  start_offset,
  input  logic [5:0]  start_position,       // position of the next unread bit modulo 64

  // BIT SUPPLY
  input  logic        chunk_valid,
  input  logic [31:0] chunk_data,
  output logic        chunk_take,

  // STEP
  input  logic        context_go,
  input  logic        bypass_go,
  input  logic [2:0]  bypass_count,         // 1 to 4
  input  logic        bypass_prefix,        // stop after the first zero bin

  // CONTEXT STATE
  input  logic [9:0]  state_fast,
  input  logic [13:0] state_slow,
  input  logic        state_mps,
  input  logic [4:0]  state_index,
  input  logic [3:0]  shift_index,

  // RESULTS
  output logic        bits_ready,
  output logic        bin,
  output logic [3:0]  bypass_bins,          // first bin in bit 0
  output logic [2:0]  bypass_used,
  output logic [31:0] updated_state,
  output logic [8:0]  range,
  output logic [8:0]  offset,
  output logic [6:0]  buffered_bits
);

  // BIT RING
  // Two 32-bit halves hold the stream at its own position modulo 64, and a chunk goes into the half
  // whose bits have all been read. The six bits at the pointer are kept in a register, refreshed every
  // cycle from a 12-bit look-ahead by the late shift, so no bin waits for the ring read.
  logic [63:0] ring;                        // stream bit at position i in bit 63 - i
  logic [5:0]  pointer;
  logic [6:0]  count;
  logic        write_half;
  logic        skip_pending;
  logic [6:0]  count_extended;
  logic [5:0]  window;                      // next six bits, first in bit 5
  logic        window_valid;
  logic [11:0] lookahead;

  assign chunk_take = chunk_valid & (count <= 7'd32);
  assign count_extended = chunk_take ? count + 7'd32 - {2'b0, skip_pending ? pointer[4:0] : 5'd0} : count;

  always_comb begin
    logic [75:0] doubled;
    doubled = {ring, ring[63:52]};
    lookahead = doubled[75 - pointer -: 12];
  end

  assign bits_ready = window_valid;
  assign buffered_bits = count;

  // LPS RANGE TABLE
  // The stored index arrives late, so every entry is formed from the range first and the index only selects.
  logic [3:0] range_index;
  logic [7:0] lps_table [32];
  logic [2:0] lps_shift_table [32];
  logic [8:0] lps_normal_table [32];

  assign range_index = {1'b1, range[7:5]};

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      logic [8:0] product;
      product = range_index * k[4:0];
      lps_table[k] = 8'(product >> 1) + 8'd4;
      if (lps_table[k][7]) lps_shift_table[k] = 3'd1;
      else if (lps_table[k][6]) lps_shift_table[k] = 3'd2;
      else if (lps_table[k][5]) lps_shift_table[k] = 3'd3;
      else if (lps_table[k][4]) lps_shift_table[k] = 3'd4;
      else if (lps_table[k][3]) lps_shift_table[k] = 3'd5;
      else lps_shift_table[k] = 3'd6;
      lps_normal_table[k] = 9'({lps_table[k], 1'b0} << (lps_shift_table[k] - 3'd1));
    end
  end

  // CONTEXT-CODED BIN
  // Both decisions are compared for every index while the state is read, so the stored index only
  // selects them: the LPS case (offset at or above the MPS range) and the MPS renormalization (MPS
  // range below 256). The MPS side shifts by at most one, so its offsets are formed before the bin
  // is known; the LPS side shifts its difference by the amount taken from the table.
  logic [7:0]  lps_range;
  logic [2:0]  lps_shift;
  logic [8:0]  lps_normal;
  logic [9:0]  offset_minus_range;
  logic [9:0]  lps_offset;
  logic [8:0]  mps_range;
  logic [8:0]  distance;
  logic [31:0] lps_at;
  logic [31:0] mps_low_at;
  logic        lps;
  logic        mps_low;
  logic [8:0]  context_range;
  logic [8:0]  context_offset;
  logic [8:0]  lps_offset_shifted;
  logic [8:0]  mps_offset_shifted;

  assign distance = range - offset;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      lps_at[k] = ({1'b0, lps_table[k]} >= distance);
      mps_low_at[k] = (lps_table[k] > range[7:0]);
    end
  end

  assign lps_range = lps_table[state_index];
  assign lps_shift = lps_shift_table[state_index];
  assign lps_normal = lps_normal_table[state_index];
  assign lps = lps_at[state_index];
  assign mps_low = mps_low_at[state_index];
  assign offset_minus_range = {1'b0, offset} - {1'b0, range};
  assign lps_offset = offset_minus_range + {2'b0, lps_range};
  assign mps_range = range - {1'b0, lps_range};
  assign bin = lps ^ state_mps;
  assign mps_offset_shifted = mps_low ? {offset[7:0], window[5]} : offset;
  assign lps_offset_shifted = 9'(({lps_offset[8:0], window}) >> (3'd6 - lps_shift));

  always_comb begin
    if (lps) begin
      context_range = lps_normal;
      context_offset = lps_offset_shifted;
    end else begin
      context_range = mps_low ? {mps_range[7:0], 1'b0} : mps_range;
      context_offset = mps_offset_shifted;
    end
  end

  // BYPASS BINS
  // Two bins are resolved at once against one, two and three times the range, which stays fixed
  // over bypass bins. The offset after an odd number of bins is half a difference already formed.
  logic [8:0]  bypass_offset [5];
  logic [10:0] range_triple;

  assign range_triple = {2'b0, range} + {1'b0, range, 1'b0};
  assign bypass_offset[0] = offset;

  function automatic logic [19:0] bypass_pair(input logic [8:0] start, input logic [1:0] bits,
                                              input logic [8:0] span, input logic [10:0] triple);
    logic [10:0] value;
    logic [11:0] less_one;
    logic [11:0] less_two;
    logic [11:0] less_three;
    logic [1:0]  quotient;
    logic [8:0]  after_two;
    logic [8:0]  after_one;
    value = {start, bits};
    less_one = {1'b0, value} - {3'b0, span};
    less_two = {1'b0, value} - {2'b0, span, 1'b0};
    less_three = {1'b0, value} - {1'b0, triple};
    if (!less_three[11]) quotient = 2'd3;
    else if (!less_two[11]) quotient = 2'd2;
    else if (!less_one[11]) quotient = 2'd1;
    else quotient = 2'd0;
    case (quotient)
      2'd3: after_two = less_three[8:0];
      2'd2: after_two = less_two[8:0];
      2'd1: after_two = less_one[8:0];
      default: after_two = value[8:0];
    endcase
    after_one = quotient[1] ? less_two[9:1] : value[9:1];
    return {quotient[1], quotient[0], after_one, after_two};
  endfunction

  logic [19:0] first_pair;
  logic [19:0] second_pair;

  assign first_pair = bypass_pair(offset, window[5:4], range, range_triple);
  assign second_pair = bypass_pair(first_pair[8:0], window[3:2], range, range_triple);
  assign bypass_bins = {second_pair[18], second_pair[19], first_pair[18], first_pair[19]};
  assign bypass_offset[1] = first_pair[17:9];
  assign bypass_offset[2] = first_pair[8:0];
  assign bypass_offset[3] = second_pair[17:9];
  assign bypass_offset[4] = second_pair[8:0];

  // A prefix ends at its first zero; the fourth bin never changes the count
  always_comb begin
    bypass_used = bypass_count;
    if (bypass_prefix) begin
      if (!bypass_bins[0] || (bypass_count == 3'd1)) bypass_used = 3'd1;
      else if (!bypass_bins[1] || (bypass_count == 3'd2)) bypass_used = 3'd2;
      else if (!bypass_bins[2] || (bypass_count == 3'd3)) bypass_used = 3'd3;
      else bypass_used = 3'd4;
    end
  end

  // STATE UPDATE
  // Both outcomes are formed from the state while the bin resolves, then the bin picks one.
  logic [3:0]  shift_fast;
  logic [3:0]  shift_slow;
  logic [9:0]  fast_kept;
  logic [13:0] slow_kept;
  logic [9:0]  fast_one;
  logic [13:0] slow_one;
  logic [31:0] state_if_zero;
  logic [31:0] state_if_one;

  assign shift_fast = {2'b0, shift_index[3:2]} + 4'd2;
  assign shift_slow = {2'b0, shift_index[1:0]} + 4'd3 + shift_fast;
  assign fast_kept = state_fast - (state_fast >> shift_fast);
  assign slow_kept = state_slow - (state_slow >> shift_slow);
  assign fast_one = fast_kept + (10'd1023 >> shift_fast);
  assign slow_one = slow_kept + (14'd16383 >> shift_slow);

  // The index and MPS of the new state come from one multi-operand sum instead of the two updated estimates.
  logic [14:0] combined_kept;
  logic [14:0] combined_step;
  logic [14:0] combined_if_zero;
  logic [14:0] combined_if_one;

  assign combined_kept = {1'b0, state_slow} - {1'b0, state_slow >> shift_slow} + {state_fast, 4'b0}
                         - {(state_fast >> shift_fast), 4'b0};
  assign combined_step = {1'b0, 14'd16383 >> shift_slow} + {1'b0, 10'd1023 >> shift_fast, 4'b0};
  assign combined_if_zero = combined_kept;
  assign combined_if_one = {1'b0, state_slow} - {1'b0, state_slow >> shift_slow} + {state_fast, 4'b0}
                           - {(state_fast >> shift_fast), 4'b0} + combined_step;

  function automatic logic [31:0] pack_state(input logic [9:0] fast, input logic [13:0] slow, input logic [14:0] combined);
    logic [4:0] index;
    index = combined[14] ? ~combined[13:9] : combined[13:9];
    return {2'b0, index, combined[14], slow, fast};
  endfunction

  assign state_if_zero = pack_state(fast_kept, slow_kept, combined_if_zero);
  assign state_if_one = pack_state(fast_one, slow_one, combined_if_one);
  assign updated_state = bin ? state_if_one : state_if_zero;

  // NEXT STATE
  // Pointer, count and window for every shift are formed early. The LPS and MPS cases pick theirs
  // before the decision, which then selects between two values only.
  logic [6:0] count_less [7];
  logic [5:0] pointer_plus [7];
  logic [5:0] window_at [7];
  logic       valid_at [7];
  logic [6:0] count_next;
  logic [5:0] pointer_next;
  logic [5:0] window_next;
  logic       valid_next;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      count_less[k] = count_extended - 7'(k);
      pointer_plus[k] = pointer + 6'(k);
      window_at[k] = lookahead[11 - k -: 6];
      valid_at[k] = (count >= 7'(k + 6));
    end
  end

  always_comb begin
    logic [2:0] mps_shift;
    mps_shift = {2'b0, mps_low};
    if (context_go) begin
      count_next = lps ? count_less[lps_shift] : count_less[mps_shift];
      pointer_next = lps ? pointer_plus[lps_shift] : pointer_plus[mps_shift];
      window_next = lps ? window_at[lps_shift] : window_at[mps_shift];
      valid_next = lps ? valid_at[lps_shift] : valid_at[mps_shift];
    end else if (bypass_go) begin
      count_next = count_less[bypass_used];
      pointer_next = pointer_plus[bypass_used];
      window_next = window_at[bypass_used];
      valid_next = valid_at[bypass_used];
    end else begin
      count_next = count_less[0];
      pointer_next = pointer;
      window_next = window_at[0];
      valid_next = valid_at[0];
    end
  end

  // Range and offset hold only data and are loaded at the start of every unit, so they take no reset
  always_ff @(posedge clk) begin
    if (context_go) begin
      range <= context_range;
      offset <= context_offset;
    end else if (start) begin
      range <= start_range;
      offset <= start_offset;
    end else if (bypass_go) begin
      offset <= bypass_offset[bypass_used];
    end
  end

  always_ff @(posedge clk) begin
    pointer <= start ? start_position : pointer_next;
    window <= window_next;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      count <= 7'd0;
      window_valid <= 1'b0;
    end else begin
      count <= count_next;
      window_valid <= valid_next && !skip_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_half <= 1'b0;
      skip_pending <= 1'b0;
    end else if (start) begin
      write_half <= start_position[5];
      skip_pending <= 1'b1;
    end else if (chunk_take) begin
      write_half <= !write_half;
      skip_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_take) begin
      if (write_half) ring[31:0] <= chunk_data;
      else ring[63:32] <= chunk_data;
    end
  end

endmodule
