// Timing harness of the bin loop: the arithmetic decoder and the context store between registers.
module rdec_binloop (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [8:0]  start_range,
  input  logic [8:0]  start_offset,
  input  logic        chunk_valid,
  input  logic [31:0] chunk_data,
  input  logic        context_go,
  input  logic        bypass_go,
  input  logic [2:0]  bypass_count,
  input  logic        bypass_prefix,
  input  logic [7:0]  read_slot_zero,
  input  logic [7:0]  read_slot_one,
  input  logic        select,
  input  logic        init_start,
  input  logic        save_start,
  input  logic        restore_start,
  output logic        bin,
  output logic [3:0]  bypass_bins,
  output logic [8:0]  range,
  output logic [8:0]  offset,
  output logic        chunk_take,
  output logic        bits_ready,
  output logic        mps
);

  // INPUT REGISTERS
  logic        start_q;
  logic        chunk_valid_q;
  logic        context_go_q;
  logic        bypass_go_q;
  logic        bypass_prefix_q;
  logic        select_q;
  logic        init_q;
  logic        save_q;
  logic        restore_q;
  logic [8:0]  start_range_q;
  logic [8:0]  start_offset_q;
  logic [31:0] chunk_data_q;
  logic [2:0]  bypass_count_q;
  logic [7:0]  slot_zero_q;
  logic [7:0]  slot_one_q;

  always_ff @(posedge clk) begin
    start_q <= start;
    chunk_valid_q <= chunk_valid;
    context_go_q <= context_go;
    bypass_go_q <= bypass_go;
    bypass_prefix_q <= bypass_prefix;
    select_q <= select;
    init_q <= init_start;
    save_q <= save_start;
    restore_q <= restore_start;
    start_range_q <= start_range;
    start_offset_q <= start_offset;
    chunk_data_q <= chunk_data;
    bypass_count_q <= bypass_count;
    slot_zero_q <= read_slot_zero;
    slot_one_q <= read_slot_one;
  end

  // BIN LOOP
  logic [31:0] state;
  logic [31:0] updated;
  logic [3:0]  shift_index;
  logic [2:0]  used;
  logic [6:0]  buffered;
  logic        bin_now;
  logic        ready_now;
  logic        take_now;
  logic [3:0]  bins_now;

  rdec_arith_decoder arith (
    .clk            (clk),
    .rst            (rst),
    .start          (start_q),
    .start_range    (start_range_q),
    .start_offset   (start_offset_q),
    .start_position (6'd35),
    .chunk_valid    (chunk_valid_q),
    .chunk_data     (chunk_data_q),
    .chunk_take     (take_now),
    .context_go     (context_go_q),
    .bypass_go      (bypass_go_q),
    .bypass_count   (bypass_count_q),
    .bypass_prefix  (bypass_prefix_q),
    .state_fast     (state[9:0]),
    .state_slow     (state[23:10]),
    .state_mps      (state[24]),
    .state_index    (state[29:25]),
    .shift_index    (shift_index),
    .bits_ready     (ready_now),
    .bin            (bin_now),
    .bypass_bins    (bins_now),
    .bypass_used    (used),
    .updated_state  (updated),
    .range          (range),
    .offset         (offset),
    .buffered_bits  (buffered)
  );

  rdec_context_store store (
    .clk            (clk),
    .rst            (rst),
    .read_valid     (1'b1),
    .read_fresh     (1'b1),
    .candidate_zero (slot_zero_q),
    .candidate_one  (slot_one_q),
    .zero_from_one  (1'b0),
    .one_from_zero  (1'b0),
    .prefer_one     (select_q),
    .held_zero      (slot_zero_q),
    .held_one       (slot_one_q),
    .select         (select_q),
    .state          (state),
    .shift_index    (shift_index),
    .update_valid   (context_go_q),
    .update_state   (updated),
    .init_start     (init_q),
    .init_qp        (start_range_q[5:0]),
    .init_type      (start_range_q[7:6]),
    .save_start     (save_q),
    .restore_start  (restore_q),
    .busy           ()
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    bin <= bin_now;
    bypass_bins <= bins_now;
    chunk_take <= take_now;
    bits_ready <= ready_now;
    mps <= state[24];
  end

endmodule
