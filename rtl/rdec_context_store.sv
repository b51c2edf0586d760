// Context states in two register files, with forwarding, slice initialization and the wavefront snapshot.
module rdec_context_store (
  input  logic        clk,
  input  logic        rst,

  // READ-AHEAD
  input  logic        read_valid,
  input  logic        read_fresh,           // read the candidates, not the held slots
  input  logic [7:0]  candidate_zero,
  input  logic [7:0]  candidate_one,
  input  logic        zero_from_one,        // the slot for a bin of 0 is candidate_one
  input  logic        one_from_zero,        // the slot for a bin of 1 is candidate_zero
  input  logic        prefer_one,           // candidate_one wins a regfile both fall in
  input  logic [7:0]  held_zero,
  input  logic [7:0]  held_one,
  input  logic        select,               // decided bin, registered
  output logic [31:0] state,
  output logic [3:0]  shift_index,

  // WRITE-BACK
  input  logic        update_valid,
  input  logic [31:0] update_state,

  // COMMANDS
  input  logic        init_start,
  input  logic [5:0]  init_qp,
  input  logic [1:0]  init_type,
  input  logic        save_start,
  input  logic        restore_start,
  output logic        busy
);

  // SEQUENCER
  typedef enum logic [1:0] {IDLE, INIT, SAVE, RESTORE} mode_t;

  mode_t      mode;
  logic [7:0] step;
  logic [7:0] slot_zero;
  logic [7:0] slot_one;
  logic [7:0] state_slot;
  logic [5:0] qp;
  logic [1:0] table_type;

  assign busy = (mode != IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= IDLE;
      step <= 8'd0;
    end else if (mode == IDLE) begin
      step <= 8'd0;
      if (init_start) mode <= INIT;
      else if (save_start) mode <= SAVE;
      else if (restore_start) mode <= RESTORE;
    end else begin
      step <= step + 8'd1;
      if ((mode == INIT) && (step == 8'd64)) mode <= IDLE;
      if ((mode != INIT) && (step == 8'd128)) mode <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (init_start && (mode == IDLE)) begin
      qp <= init_qp;
      table_type <= init_type;
    end
  end

  // INITIALIZATION
  // Four states a cycle, one word of each regfile, so a slice starts 65 cycles after its command.
  logic [23:0] init_values;
  logic [31:0] init_state [4];
  logic signed [7:0] qp_term;

  // Window sizes of every slot that can be presented, selected like the slots
  logic [3:0] shift_candidate_zero;
  logic [3:0] shift_candidate_one;
  logic [3:0] shift_held_zero;
  logic [3:0] shift_held_one;

  rdec_context_table context_table (
    .init_type            (table_type),
    .init_word            (step[5:0]),
    .init_values          (init_values),
    .slot_candidate_zero  (candidate_zero),
    .slot_candidate_one   (candidate_one),
    .slot_held_zero       (held_zero),
    .slot_held_one        (held_one),
    .shift_candidate_zero (shift_candidate_zero),
    .shift_candidate_one  (shift_candidate_one),
    .shift_held_zero      (shift_held_zero),
    .shift_held_one       (shift_held_one)
  );

  assign qp_term = $signed({2'b0, qp}) - 8'sd16;

  function automatic logic [31:0] initial_state(input logic [5:0] init_value, input logic signed [7:0] qp_offset);
    logic signed [3:0]  slope;
    logic signed [8:0]  intercept;
    logic signed [11:0] product;
    logic signed [11:0] sum;
    logic [6:0]         pre;
    logic [14:0]        combined;
    logic [4:0]         index;
    slope = $signed({1'b0, init_value[5:3]}) - 4'sd4;
    intercept = $signed({1'b0, init_value[2:0], 4'b0}) + $signed({3'b0, init_value[2:0], 1'b0}) + 9'sd1;
    product = slope * qp_offset;
    sum = (product >>> 1) + intercept;
    if (sum < 12'sd1) pre = 7'd1;
    else if (sum > 12'sd127) pre = 7'd127;
    else pre = sum[6:0];
    combined = {pre, 8'b0};
    index = combined[14] ? ~combined[13:9] : combined[13:9];
    return {2'b0, index, combined[14], pre, 7'b0, pre, 3'b0};
  endfunction

  // The table values are registered, so each word is written one step after its lookup
  logic [23:0] init_values_q;

  always_ff @(posedge clk) begin
    init_values_q <= init_values;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      init_state[k] = initial_state(init_values_q[6 * k +: 6], qp_term);
    end
  end

  // REGISTER FILES
  logic        bank_read_enable [2];
  logic [5:0]  bank_read_address [2];
  logic [63:0] bank_read_data [2];
  logic        bank_write_enable [2];
  logic [5:0]  bank_write_address [2];
  logic [63:0] bank_write_mask [2];
  logic [63:0] bank_write_data [2];
  logic [63:0] snapshot_read_data;
  logic [6:0]  restore_index;

  assign restore_index = 7'(step - 8'd1);

  // Update and write registers of the write-back
  logic        update_pending;
  logic [7:0]  update_slot;
  logic [31:0] update_value;
  logic [31:0] written_value;

  // READ SLOTS
  logic [7:0] read_slot_zero;
  logic [7:0] read_slot_one;
  logic [5:0] fresh_address [2];
  logic [5:0] held_address [2];

  assign read_slot_zero = read_fresh ? (zero_from_one ? candidate_one : candidate_zero) : held_zero;
  assign read_slot_one = read_fresh ? (one_from_zero ? candidate_zero : candidate_one) : held_one;

  // The fresh addresses skip the word comparison of the same-regfile check. Where both candidates
  // fall in one regfile, a read of either word serves a single word, and the predicted one a conflict.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if ((candidate_zero[7] == b[0]) && !((candidate_one[7] == b[0]) && prefer_one)) begin
        fresh_address[b] = candidate_zero[6:1];
      end else begin
        fresh_address[b] = candidate_one[6:1];
      end
      held_address[b] = (held_zero[7] == b[0]) ? held_zero[6:1] : held_one[6:1];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read_enable[b] = read_valid;
      bank_read_address[b] = read_fresh ? fresh_address[b] : held_address[b];
      bank_write_enable[b] = update_pending && (update_slot[7] == b[0]);
      bank_write_address[b] = update_slot[6:1];
      bank_write_mask[b] = update_slot[0] ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff};
      bank_write_data[b] = {update_value, update_value};
      if (mode == INIT) begin
        bank_write_enable[b] = (step != 8'd0);
        bank_write_address[b] = restore_index[5:0];
        bank_write_mask[b] = {64{1'b1}};
        bank_write_data[b] = {init_state[2 * b + 1], init_state[2 * b]};
      end
      if (mode == SAVE) begin
        bank_read_enable[b] = (step[6] == b[0]) && !step[7];
        bank_read_address[b] = step[5:0];
      end
      if (mode == RESTORE) begin
        bank_write_enable[b] = (step != 8'd0) && (restore_index[6] == b[0]);
        bank_write_address[b] = restore_index[5:0];
        bank_write_mask[b] = {64{1'b1}};
        bank_write_data[b] = snapshot_read_data;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : bank
    rdec_regfile_64x64 regfile (
      .clk           (clk),
      .read_enable   (bank_read_enable[b]),
      .read_address  (bank_read_address[b]),
      .read_data     (bank_read_data[b]),
      .write_enable  (bank_write_enable[b]),
      .write_address (bank_write_address[b]),
      .write_mask    (bank_write_mask[b]),
      .write_data    (bank_write_data[b])
    );
  end

  // SNAPSHOT
  // The save reads word k in step k and writes it one step later; the restore mirrors it.
  logic       snapshot_enable;
  logic       snapshot_write;
  logic [6:0] snapshot_address;
  logic       save_bank;

  always_ff @(posedge clk) begin
    save_bank <= step[6];
  end

  assign snapshot_enable = ((mode == SAVE) && (step != 8'd0)) || ((mode == RESTORE) && !step[7]);
  assign snapshot_write = (mode == SAVE);
  assign snapshot_address = (mode == SAVE) ? restore_index : step[6:0];

  rdec_sram_128x64 snapshot (
    .clk          (clk),
    .enable       (snapshot_enable),
    .write_enable (snapshot_write),
    .address      (snapshot_address),
    .write_data   (bank_read_data[save_bank]),
    .read_data    (snapshot_read_data)
  );

  // CANDIDATE SELECT AND FORWARD

  logic [3:0] shift_zero;
  logic [3:0] shift_one;

  always_ff @(posedge clk) begin
    slot_zero <= read_slot_zero;
    slot_one <= read_slot_one;
    if (!read_fresh) begin
      shift_zero <= shift_held_zero;
      shift_one <= shift_held_one;
    end else begin
      shift_zero <= zero_from_one ? shift_candidate_one : shift_candidate_zero;
      shift_one <= one_from_zero ? shift_candidate_zero : shift_candidate_one;
    end
  end

  // The six sources are picked one-hot from registers, so the regfile data meets only an AND-OR.
  // The forward matches are found while the addresses are presented: the state decoded now is
  // the update of the next cycle and the update now is the written word of the next cycle.
  // They are formed for every slot that can be presented and selected like the slots.
  logic [5:0] pick_zero;
  logic [5:0] pick_one;
  logic [5:0] pick;
  logic [5:0] pick_candidate_zero;
  logic [5:0] pick_candidate_one;
  logic [5:0] pick_held_zero;
  logic [5:0] pick_held_one;

  function automatic logic [5:0] pick_of(input logic [7:0] slot, input logic update, input logic written);
    logic stored;
    stored = !update && !written;
    return {written && !update, update, stored && slot[7] && slot[0], stored && slot[7] && !slot[0],
            stored && !slot[7] && slot[0], stored && !slot[7] && !slot[0]};
  endfunction

  assign pick_candidate_zero = pick_of(candidate_zero, update_valid && (state_slot == candidate_zero),
                                       update_pending && (update_slot == candidate_zero));
  assign pick_candidate_one = pick_of(candidate_one, update_valid && (state_slot == candidate_one),
                                      update_pending && (update_slot == candidate_one));
  assign pick_held_zero = pick_of(held_zero, update_valid && (state_slot == held_zero),
                                  update_pending && (update_slot == held_zero));
  assign pick_held_one = pick_of(held_one, update_valid && (state_slot == held_one),
                                 update_pending && (update_slot == held_one));

  always_ff @(posedge clk) begin
    if (!read_fresh) begin
      pick_zero <= pick_held_zero;
      pick_one <= pick_held_one;
    end else begin
      pick_zero <= zero_from_one ? pick_candidate_one : pick_candidate_zero;
      pick_one <= one_from_zero ? pick_candidate_zero : pick_candidate_one;
    end
  end

  assign state_slot = select ? slot_one : slot_zero;
  assign pick = select ? pick_one : pick_zero;
  assign shift_index = select ? shift_one : shift_zero;

  assign state = ({32{pick[0]}} & bank_read_data[0][31:0]) | ({32{pick[1]}} & bank_read_data[0][63:32])
                 | ({32{pick[2]}} & bank_read_data[1][31:0]) | ({32{pick[3]}} & bank_read_data[1][63:32])
                 | ({32{pick[4]}} & update_value) | ({32{pick[5]}} & written_value);

  always_ff @(posedge clk) begin
    if (rst) begin
      update_pending <= 1'b0;
    end else begin
      update_pending <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      update_slot <= state_slot;
      update_value <= update_state;
    end
    if (update_pending) begin
      written_value <= update_value;
    end
  end

endmodule
