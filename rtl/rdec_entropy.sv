// Entropy decoder: parser ports, command sequencing, arithmetic decoder, context store and residual syntax.
module rdec_entropy (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // PARSER
  input  logic         prs_tu_valid,
  output logic         prs_tu_ready,
  input  logic [63:0]  prs_tu_data,
  input  logic         prs_bs_valid,
  output logic         prs_bs_ready,
  input  logic [127:0] prs_bs_data,
  input  logic         prs_ad_valid,
  output logic         prs_ad_ready,
  input  logic [8:0]   prs_ad_range,
  input  logic [8:0]   prs_ad_offset,
  input  logic [6:0]   prs_ad_bitpos,
  output logic         prs_ret_valid,
  input  logic         prs_ret_ready,
  output logic [8:0]   prs_ret_range,
  output logic [8:0]   prs_ret_offset,
  output logic [19:0]  prs_ret_bitpos,
  output logic [7:0]   prs_ret_flags,

  // DEQUANTIZATION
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
  output logic [23:0]  dq_unit,

  // EVENTS
  output logic         evt_unit,
  output logic         evt_opcode,
  output logic         evt_bad_unit,
  output logic         evt_decode,
  output logic         evt_bin,
  output logic         evt_bubble,
  output logic         busy
);

  // DESCRIPTORS
  logic        descriptor_valid;
  logic        descriptor_take;
  logic [63:0] descriptor_head;

  rdec_entropy_skid #(.WIDTH(64)) descriptors (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (prs_tu_valid),
    .in_ready  (prs_tu_ready),
    .in_data   (prs_tu_data),
    .out_valid (descriptor_valid),
    .out_take  (descriptor_take),
    .out_data  (descriptor_head)
  );

  // ARITHMETIC DECODER STATE AT THE START OF A UNIT
  // One holding register is enough because ready falls on the edge that takes the state.
  logic        ad_ready;
  logic        ad_taken;
  logic [8:0]  ad_range;
  logic [8:0]  ad_offset;
  logic [6:0]  ad_bitpos;

  assign ad_taken = prs_ad_valid && ad_ready;

  always_ff @(posedge clk) begin
    if (ad_taken) begin
      ad_range <= prs_ad_range;
      ad_offset <= prs_ad_offset;
      ad_bitpos <= prs_ad_bitpos;
    end
  end

  assign prs_ad_ready = ad_ready && !rst;

  // COMMAND SEQUENCE
  typedef enum logic [2:0] {WAIT, COMMAND, STATE, START, DECODE, RETURN} phase_t;

  phase_t      phase;
  logic [63:0] unit;
  logic        malformed;
  logic        group_open;
  logic [2:0]  sequence_number;
  logic        store_busy;
  logic        init_start;
  logic        init_reserved;
  logic        save_start;
  logic        restore_start;
  logic        unit_start;
  logic        unit_done;
  logic [7:0]  unit_flags;
  logic        decode_error;
  logic        control_busy;
  logic        return_load;
  logic [19:0] return_bitpos;
  logic [8:0]  range;
  logic [8:0]  offset;
  logic [6:0]  buffered_bits;
  logic [14:0] chunk_count;
  logic        unit_finished;
  logic        return_valid;
  logic        bin_event;
  logic        bubble_event;

  function automatic logic bad_descriptor(input logic [63:0] word, input logic open);
    logic [2:0] width;
    logic [2:0] height;
    width = word[5:3];
    height = word[8:6];
    bad_descriptor = (width < 3'd2) || (width > 3'd6) || (height < 3'd2) || (height > 3'd6)
                     || (word[50] && ((width < 3'd3) || (height < 3'd3)))
                     || ((word[10] || word[11]) && !word[50])
                     || (word[9] && !word[49])
                     || (word[15] && (word[17:16] == 2'd0))
                     || ((word[52:51] != 2'd0) && !open);
  endfunction

  assign descriptor_take = (phase == WAIT) && descriptor_valid && !store_busy;
  // Initialization type 3 is reserved, so that command is dropped like a reserved code.
  assign init_reserved = (descriptor_head[2:0] == 3'd1) && (descriptor_head[10:9] == 2'd3);
  assign init_start = descriptor_take && (descriptor_head[2:0] == 3'd1) && !init_reserved;
  assign save_start = descriptor_take && (descriptor_head[2:0] == 3'd2);
  assign restore_start = descriptor_take && (descriptor_head[2:0] == 3'd3);
  assign unit_start = (phase == START) && !malformed;
  assign return_load = !return_valid && (((phase == START) && malformed) || ((phase == DECODE) && (unit_done || unit_finished)));

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= WAIT;
      ad_ready <= 1'b0;
      group_open <= 1'b0;
      sequence_number <= 3'd0;
      malformed <= 1'b0;
    end else begin
      case (phase)
        WAIT: begin
          if (descriptor_take && (descriptor_head[2:0] == 3'd0)) begin
            unit <= descriptor_head;
            malformed <= bad_descriptor(descriptor_head, group_open);
            phase <= STATE;
            ad_ready <= 1'b1;
          end
        end
        STATE: begin
          if (ad_taken) begin
            ad_ready <= 1'b0;
            phase <= START;
          end
        end
        START: begin
          if (!malformed) phase <= DECODE;
          else if (return_load) phase <= WAIT;
        end
        DECODE: begin
          if (return_load) begin
            phase <= WAIT;
            sequence_number <= sequence_number + 3'd1;
            group_open <= !unit[53];
          end
        end
        default: phase <= WAIT;
      endcase
    end
  end


  always_ff @(posedge clk) begin
    if (rst || unit_start) unit_finished <= 1'b0;
    else if (unit_done) unit_finished <= 1'b1;
  end

  // BITSTREAM
  logic        chunk_valid;
  logic [31:0] chunk_data;
  logic        chunk_take;

  rdec_bitstream bitstream (
    .clk          (clk),
    .rst          (rst),
    .prs_bs_valid (prs_bs_valid),
    .prs_bs_ready (prs_bs_ready),
    .prs_bs_data  (prs_bs_data),
    .accept       (ad_taken),
    .first_chunk  (prs_ad_bitpos[6:5]),
    .discard      (return_load),
    .chunk_valid  (chunk_valid),
    .chunk_data   (chunk_data),
    .chunk_take   (chunk_take),
    .chunk_count  (chunk_count)
  );

  // ARITHMETIC DECODER AND CONTEXTS
  logic        bits_ready;
  logic        bin;
  logic [3:0]  bypass_bins;
  logic [2:0]  bypass_used;
  logic        context_go;
  logic        bypass_go;
  logic [2:0]  bypass_count;
  logic        bypass_prefix;
  logic [31:0] state;
  logic [3:0]  shift_index;
  logic [31:0] updated_state;
  logic        read_valid;
  logic        read_fresh;
  logic [7:0]  candidate_zero;
  logic [7:0]  candidate_one;
  logic        zero_from_one;
  logic        one_from_zero;
  logic        prefer_one;
  logic [7:0]  held_zero;
  logic [7:0]  held_one;
  logic        select;

  rdec_arith_decoder arith (
    .clk           (clk),
    .rst           (rst),
    .start         (unit_start),
    .start_range   (ad_range),
    .start_offset  (ad_offset),
    .start_position (ad_bitpos[5:0]),
    .chunk_valid   (chunk_valid),
    .chunk_data    (chunk_data),
    .chunk_take    (chunk_take),
    .context_go    (context_go),
    .bypass_go     (bypass_go),
    .bypass_count  (bypass_count),
    .bypass_prefix (bypass_prefix),
    .state_fast    (state[9:0]),
    .state_slow    (state[23:10]),
    .state_mps     (state[24]),
    .state_index   (state[29:25]),
    .shift_index   (shift_index),
    .bits_ready    (bits_ready),
    .bin           (bin),
    .bypass_bins   (bypass_bins),
    .bypass_used   (bypass_used),
    .updated_state (updated_state),
    .range         (range),
    .offset        (offset),
    .buffered_bits (buffered_bits)
  );

  rdec_context_store contexts (
    .clk            (clk),
    .rst            (rst),
    .read_valid     (read_valid),
    .read_fresh     (read_fresh),
    .candidate_zero (candidate_zero),
    .candidate_one  (candidate_one),
    .zero_from_one  (zero_from_one),
    .one_from_zero  (one_from_zero),
    .prefer_one     (prefer_one),
    .held_zero      (held_zero),
    .held_one       (held_one),
    .select         (select),
    .state          (state),
    .shift_index    (shift_index),
    .update_valid   (context_go),
    .update_state   (updated_state),
    .init_start     (init_start),
    .init_qp        (descriptor_head[8:3]),
    .init_type      (descriptor_head[10:9]),
    .save_start     (save_start),
    .restore_start  (restore_start),
    .busy           (store_busy)
  );

  // RESIDUAL SYNTAX
  logic [23:0] unit_record;

  assign unit_record = {2'b00, sequence_number, 1'b0, unit[53:51], unit[18:15], 3'b000, unit[50:49],
                        unit[8:6], unit[5:3]};

  rdec_residual_control control (
    .clk            (clk),
    .rst            (rst),
    .unit_start     (unit_start),
    .descriptor     (unit),
    .unit_record    (unit_record),
    .unit_done      (unit_done),
    .unit_flags     (unit_flags),
    .decode_error   (decode_error),
    .busy           (control_busy),
    .bits_ready     (bits_ready),
    .bin            (bin),
    .bypass_bins    (bypass_bins),
    .bypass_used    (bypass_used),
    .state_mps      (state[24]),
    .context_go     (context_go),
    .bypass_go      (bypass_go),
    .bypass_count   (bypass_count),
    .bypass_prefix  (bypass_prefix),
    .read_valid     (read_valid),
    .read_fresh     (read_fresh),
    .candidate_zero (candidate_zero),
    .candidate_one  (candidate_one),
    .zero_from_one  (zero_from_one),
    .one_from_zero  (one_from_zero),
    .prefer_one     (prefer_one),
    .held_zero      (held_zero),
    .held_one       (held_one),
    .select         (select),
    .bin_event      (bin_event),
    .bubble_event   (bubble_event),
    .dq_valid       (dq_valid),
    .dq_ready       (dq_ready),
    .dq_unit_end    (dq_unit_end),
    .dq_level       (dq_level),
    .dq_comp        (dq_comp),
    .dq_xs          (dq_xs),
    .dq_ys          (dq_ys),
    .dq_log2w       (dq_log2w),
    .dq_log2h       (dq_log2h),
    .dq_qp          (dq_qp),
    .dq_ts          (dq_ts),
    .dq_dep_quant   (dq_dep_quant),
    .dq_unit        (dq_unit)
  );

  // RETURN
  // The return register holds or advances on the ready pin itself.

  // A unit that ends before its first chunk is taken has read no bit, so it returns the position
  // it started at: the chunk count still points at the start of the first chunk then.
  logic        chunk_taken;

  always_ff @(posedge clk) begin
    if (rst || ad_taken) begin
      chunk_taken <= 1'b0;
    end else if (chunk_take) begin
      chunk_taken <= 1'b1;
    end
  end

  assign return_bitpos = chunk_taken ? ({chunk_count, 5'b0} - {13'd0, buffered_bits}) : {13'd0, ad_bitpos};

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else if (return_load) begin
      return_valid <= 1'b1;
    end else if (prs_ret_ready) begin
      return_valid <= 1'b0;
    end
  end

  // The returned fields are reset as well, so the parser port never shows an unknown value
  always_ff @(posedge clk) begin
    if (rst) begin
      prs_ret_range <= 9'd0;
      prs_ret_offset <= 9'd0;
      prs_ret_bitpos <= 20'd0;
      prs_ret_flags <= 8'd0;
    end else if (return_load) begin
      if (malformed) begin
        prs_ret_range <= ad_range;
        prs_ret_offset <= ad_offset;
        prs_ret_bitpos <= {13'd0, ad_bitpos};
        prs_ret_flags <= 8'h80;
      end else begin
        prs_ret_range <= range;
        prs_ret_offset <= offset;
        prs_ret_bitpos <= return_bitpos;
        prs_ret_flags <= unit_flags;
      end
    end
  end

  assign prs_ret_valid = return_valid && !rst;

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_bin <= 1'b0;
      evt_bubble <= 1'b0;
      busy <= 1'b0;
      evt_unit <= 1'b0;
      evt_opcode <= 1'b0;
      evt_bad_unit <= 1'b0;
      evt_decode <= 1'b0;
    end else begin
      evt_bin <= bin_event;
      evt_bubble <= bubble_event;
      busy <= control_busy || (phase == DECODE);
      evt_unit <= return_valid && prs_ret_ready;
      evt_opcode <= descriptor_take && (descriptor_head[2] || init_reserved);
      evt_bad_unit <= return_load && malformed;
      evt_decode <= return_load && !malformed && decode_error;
    end
  end

endmodule
