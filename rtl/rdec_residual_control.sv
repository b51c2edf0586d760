// Residual syntax of one unit, run one context-coded bin ahead so that both candidate contexts are read in time.
module rdec_residual_control (
  input  logic         clk,
  input  logic         rst,

  // UNIT
  input  logic         unit_start,
  input  logic [63:0]  descriptor,
  input  logic [23:0]  unit_record,         // record without the decoded fields
  output logic         unit_done,
  output logic [7:0]   unit_flags,
  output logic         decode_error,
  output logic         busy,

  // ARITHMETIC DECODER
  input  logic         bits_ready,
  input  logic         bin,
  input  logic [3:0]   bypass_bins,
  input  logic [2:0]   bypass_used,
  input  logic         state_mps,
  output logic         context_go,
  output logic         bypass_go,
  output logic [2:0]   bypass_count,
  output logic         bypass_prefix,

  // CONTEXT STORE
  output logic         read_valid,
  output logic         read_fresh,          // the addresses come from the candidates below
  output logic [7:0]   candidate_zero,
  output logic [7:0]   candidate_one,
  output logic         zero_from_one,
  output logic         one_from_zero,
  output logic         prefer_one,
  output logic [7:0]   held_zero,           // addresses of a bubble or a held step
  output logic [7:0]   held_one,
  output logic         select,

  // EVENTS
  output logic         bin_event,
  output logic         bubble_event,

  // DEQUANTIZATION CHANNEL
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
  output logic [23:0]  dq_unit
);

  // SYNTAX ELEMENT KINDS
  localparam logic [2:0] SIG = 3'd0;
  localparam logic [2:0] GTX = 3'd1;
  localparam logic [2:0] PAR = 3'd2;
  localparam logic [2:0] LAST_X = 3'd3;
  localparam logic [2:0] LAST_Y = 3'd4;
  localparam logic [2:0] CODED = 3'd5;
  localparam logic [2:0] SIGN = 3'd6;
  localparam logic [2:0] SKIP = 3'd7;

  // STEPS
  typedef enum logic [4:0] {
    IDLE, BLOCK, SKIP_FLAG, LAST_PREFIX_X, LAST_PREFIX_Y, LAST_SUFFIX_X, LAST_SUFFIX_Y, LAST_POSITION,
    SB_FLAG, SB_START, SIG_FLAG, GT1_FLAG, PAR_FLAG, GT3_FLAG, ITEMS, SIGN_PREPARE, SIGNS, SB_END,
    TS_START, TS_SB_FLAG, TS_SB_START, TS_SIG_FLAG, TS_SIGN_FLAG, TS_GT1_FLAG, TS_PAR_FLAG, TS_GTX_FLAG,
    UNIT_END
  } step_t;

  typedef struct packed {
    step_t       step;
    logic [1:0]  block;                     // 0 luma, 1 Cb, 2 Cr
    logic [3:0]  n;                         // scan position, or bin index of a last prefix
    logic [2:0]  j;                         // greater-than flag of a transform-skip level
    logic [10:0] budget;                    // remaining context-coded bins of pass 1
    logic [1:0]  qstate;
    logic        infer;                     // inferred DC or inferred last significance flag
    logic        coded;
    logic        parity;
    logic [4:0]  offset;                    // greater-than context offset of the position
    logic [2:0]  xs;
    logic [2:0]  ys;
    logic        last_sb;
    logic        infer_sb;
    logic [3:0]  prefix_x;
    logic [3:0]  prefix_y;
    logic [4:0]  mode1;                     // regular: positions below are coded in pass 3
    logic [4:0]  pass1_end;                 // transform skip: positions below went through pass 1
    logic [4:0]  pass2_end;
    logic [15:0] greater;                   // greater-than-3 flags, or greater-than-1 flags in transform skip
    logic        fresh;                     // first cycle of the bypass items
    logic        uses_context;              // the step decodes a context-coded bin
    logic [2:0]  kind;
    logic [6:0]  increment;
    logic [4:0]  t_pass1;                   // template of position n - 1, position n left out
    logic [2:0]  t_count;
    logic [5:0]  t_diagonal;
  } fsm_t;

  // POSITION MASKS
  // Built from comparisons rather than shifts: resource sharing merged the shifters of different steps
  // into one and put the step, bin and advance logic in front of every mask, the read-ahead included.
  function automatic logic [15:0] one_hot(input logic [3:0] position);
    for (int k = 0; k < 16; k++) begin
      one_hot[k] = (position == 4'(k));
    end
  endfunction

  function automatic logic [15:0] above(input logic [3:0] position);
    for (int k = 0; k < 16; k++) begin
      above[k] = (4'(k) > position);
    end
  endfunction

  // 4x4 SCAN
  function automatic logic [3:0] raster_of(input logic [3:0] n);
    case (n)
      4'd0: raster_of = 4'd0;
      4'd1: raster_of = 4'd4;
      4'd2: raster_of = 4'd1;
      4'd3: raster_of = 4'd8;
      4'd4: raster_of = 4'd5;
      4'd5: raster_of = 4'd2;
      4'd6: raster_of = 4'd12;
      4'd7: raster_of = 4'd9;
      4'd8: raster_of = 4'd6;
      4'd9: raster_of = 4'd3;
      4'd10: raster_of = 4'd13;
      4'd11: raster_of = 4'd10;
      4'd12: raster_of = 4'd7;
      4'd13: raster_of = 4'd14;
      4'd14: raster_of = 4'd11;
      default: raster_of = 4'd15;
    endcase
  endfunction

  function automatic logic [3:0] scan_of(input logic [3:0] raster);
    case (raster)
      4'd0: scan_of = 4'd0;
      4'd1: scan_of = 4'd2;
      4'd2: scan_of = 4'd5;
      4'd3: scan_of = 4'd9;
      4'd4: scan_of = 4'd1;
      4'd5: scan_of = 4'd4;
      4'd6: scan_of = 4'd8;
      4'd7: scan_of = 4'd12;
      4'd8: scan_of = 4'd3;
      4'd9: scan_of = 4'd7;
      4'd10: scan_of = 4'd11;
      4'd11: scan_of = 4'd14;
      4'd12: scan_of = 4'd6;
      4'd13: scan_of = 4'd10;
      4'd14: scan_of = 4'd13;
      default: scan_of = 4'd15;
    endcase
  endfunction

  function automatic logic [3:0] highest(input logic [15:0] mask);
    highest = 4'd0;
    for (int k = 0; k < 16; k++) begin
      if (mask[k]) highest = 4'(k);
    end
  endfunction

  function automatic logic [3:0] lowest(input logic [15:0] mask);
    lowest = 4'd15;
    for (int k = 15; k >= 0; k--) begin
      if (mask[k]) lowest = 4'(k);
    end
  endfunction

  function automatic logic [2:0] rice_of(input logic [4:0] sum);
    if (sum < 5'd7) rice_of = 3'd0;
    else if (sum < 5'd14) rice_of = 3'd1;
    else if (sum < 5'd28) rice_of = 3'd2;
    else rice_of = 3'd3;
  endfunction

  function automatic logic [4:0] last_offset_of(input logic [2:0] log2_size);
    case (log2_size)
      3'd3: last_offset_of = 5'd3;
      3'd4: last_offset_of = 5'd6;
      3'd5: last_offset_of = 5'd10;
      3'd6: last_offset_of = 5'd15;
      default: last_offset_of = 5'd0;
    endcase
  endfunction

  function automatic logic [5:0] clip6(input logic [15:0] value);
    clip6 = (value[15:6] != 10'd0) ? {5'b11111, value[0]} : value[5:0];
  endfunction

  function automatic logic [2:0] pass1_of(input logic [5:0] value);
    pass1_of = (value >= 6'd4) ? {2'b10, value[0]} : value[2:0];
  endfunction

  function automatic logic [1:0] qstate_next(input logic [1:0] state, input logic odd);
    case (state)
      2'd0: qstate_next = odd ? 2'd2 : 2'd0;
      2'd1: qstate_next = odd ? 2'd0 : 2'd2;
      2'd2: qstate_next = odd ? 2'd3 : 2'd1;
      default: qstate_next = odd ? 2'd1 : 2'd3;
    endcase
  endfunction

  // UNIT FIELDS
  logic [2:0] unit_log2_width;
  logic [2:0] unit_log2_height;
  logic       ts_rc_off;
  logic       dependent;
  logic       hiding;
  logic       joint;
  logic [1:0] joint_mode;

  assign unit_log2_width = descriptor[5:3];
  assign unit_log2_height = descriptor[8:6];
  assign joint = descriptor[15] && descriptor[50];
  assign joint_mode = descriptor[17:16];
  assign dependent = descriptor[19];
  assign hiding = descriptor[20];
  assign ts_rc_off = descriptor[21];

  // REGISTERS
  fsm_t        s;
  logic        go;                          // the step advances this cycle
  logic        item_complete;
  logic        selected;
  logic [2:0]  skip_flags;
  logic        lfnst_dc_only;
  logic        lfnst_zero_out;
  logic        mts_dc_only;
  logic        mts_zero_out;
  logic        error;
  logic        level_overflow;
  logic [4:0]  last_x;
  logic [4:0]  last_y;
  logic [15:0] item_mask;
  logic [2:0]  item_phase;
  logic [4:0]  item_prefix;
  logic [3:0]  item_left;
  logic [14:0] item_suffix;
  logic [1:0]  item_rice;
  logic [3:0]  item_q;                      // highest (lowest in transform skip) pending item
  logic        item_any_q;
  logic        item_remainder_q;
  logic [2:0]  rice_q;
  logic        rice_ready;
  logic [3:0]  sign_position;
  logic [3:0]  bypass_bins_q;
  logic [2:0]  bypass_used_q;
  logic [15:0] sign_mask;
  logic        hidden;
  logic [3:0]  hidden_raster;
  logic        conflict_q;
  logic        predict_q;
  logic [7:0]  presented_zero;
  logic [7:0]  presented_one;
  logic [7:0]  raw_zero_q;
  logic [7:0]  raw_one_q;

  localparam logic [2:0] ITEM_START = 3'd0;
  localparam logic [2:0] ITEM_PREFIX = 3'd1;
  localparam logic [2:0] ITEM_SUFFIX = 3'd2;
  localparam logic [2:0] ITEM_SIGN = 3'd3;
  localparam logic [2:0] ITEM_WAIT = 3'd4;
  localparam logic [2:0] ITEM_CHECK = 3'd5;
  localparam logic [2:0] ITEM_SETTLE = 3'd6;
  localparam logic [2:0] ITEM_RICE = 3'd7;

  // VALUE STAGE
  // An item's value is formed and written in the cycle after its last bin, so the syntax never waits
  // for the remainder arithmetic. The next item starts one cycle later, which keeps its Rice template
  // behind the write.
  logic        value_valid;
  logic        remainder_valid;
  logic [17:0] remainder_q;
  logic [3:0]  remainder_item;
  logic [15:0] remainder_base;              // pass-1 level of the item
  logic [15:0] remainder_prediction;        // larger of the left and above levels
  logic [2:0]  remainder_rice;
  logic        remainder_pass2;
  logic        remainder_after;
  logic [3:0]  value_item;
  logic [4:0]  value_prefix;
  logic [2:0]  value_rice;
  logic [14:0] value_suffix;
  logic        value_pass2;
  logic        value_after;
  logic [1:0]  dec_state;
  logic        sign_needed;

  // BLOCK PARAMETERS
  logic       luma;
  logic [2:0] log2_width;
  logic [2:0] log2_height;
  logic [2:0] zero_width;
  logic [2:0] zero_height;
  logic [2:0] coded_width;
  logic [2:0] coded_height;
  logic [3:0] sb_columns;
  logic [3:0] sb_rows;
  logic       ts_coding;
  logic       block_coded;
  logic       ts_present;
  logic [6:0] block_qp;
  logic [10:0] budget_initial;
  logic [4:0] last_offset_x;
  logic [4:0] last_offset_y;
  logic [1:0] last_shift_x;
  logic [1:0] last_shift_y;
  logic [3:0] last_max_x;
  logic [3:0] last_max_y;

  assign luma = (s.block == 2'd0);
  assign log2_width = luma ? unit_log2_width : unit_log2_width - 3'd1;
  assign log2_height = luma ? unit_log2_height : unit_log2_height - 3'd1;
  assign zero_width = (log2_width > 3'd5) ? 3'd5 : log2_width;
  assign zero_height = (log2_height > 3'd5) ? 3'd5 : log2_height;
  assign ts_coding = skip_flags[s.block] && !ts_rc_off;
  assign coded_width = ts_coding ? log2_width : zero_width;
  assign coded_height = ts_coding ? log2_height : zero_height;
  assign sb_columns = 4'd1 << (coded_width - 3'd2);
  assign sb_rows = 4'd1 << (coded_height - 3'd2);
  assign budget_initial = 11'((14'd7 << ({1'b0, coded_width} + {1'b0, coded_height})) >> 2);
  assign last_max_x = {zero_width, 1'b0} - 4'd1;
  assign last_max_y = {zero_height, 1'b0} - 4'd1;

  always_comb begin
    case (s.block)
      2'd0: begin
        block_coded = descriptor[49] && descriptor[9];
        ts_present = descriptor[12];
        block_qp = descriptor[28:22];
      end
      2'd1: begin
        block_coded = descriptor[50] && (joint ? ((joint_mode == 2'd1) || (joint_mode == 2'd2)) : descriptor[10]);
        ts_present = descriptor[13];
        block_qp = descriptor[35:29];
      end
      default: begin
        block_coded = descriptor[50] && (joint ? (joint_mode == 2'd3) : descriptor[11]);
        ts_present = descriptor[14];
        block_qp = joint ? descriptor[35:29] : descriptor[42:36];
      end
    endcase
  end

  // Last prefix contexts, luma offsets 0, 3, 6, 10 and 15 for sizes 4 to 64
  always_comb begin
    if (luma) begin
      last_offset_x = last_offset_of(log2_width);
      last_offset_y = last_offset_of(log2_height);
      last_shift_x = 2'((log2_width + 3'd1) >> 2);
      last_shift_y = 2'((log2_height + 3'd1) >> 2);
    end else begin
      last_offset_x = 5'd20;
      last_offset_y = 5'd20;
      last_shift_x = (log2_width == 3'd2) ? 2'd0 : ((log2_width == 3'd3) ? 2'd1 : 2'd2);
      last_shift_y = (log2_height == 3'd2) ? 2'd0 : ((log2_height == 3'd3) ? 2'd1 : 2'd2);
    end
  end

  // STORAGE
  logic [15:0] level [16];
  logic [15:0] sign;
  logic [67:0] row_entry;
  logic [67:0] column_entry;
  logic [5:0]  corner;
  logic [2:0]  next_x;
  logic [2:0]  next_y;
  logic        next_row_coded;
  logic        next_column_coded;

  // SUBBLOCK ORDER
  // Regular coding walks the diagonal scan backwards, transform skip forwards.
  function automatic logic [5:0] follow(input logic [2:0] x, input logic [2:0] y, input logic forward,
                                        input logic [3:0] columns, input logic [3:0] rows);
    logic [3:0] diagonal;
    logic [3:0] column;
    logic [3:0] row;
    diagonal = {1'b0, x} + {1'b0, y};
    column = (diagonal - 4'd1 < columns - 4'd1) ? diagonal - 4'd1 : columns - 4'd1;
    row = (diagonal + 4'd1 < rows - 4'd1) ? diagonal + 4'd1 : rows - 4'd1;
    if (forward) begin
      if ((y != 3'd0) && ({1'b0, x} + 4'd1 < columns)) follow = {x + 3'd1, y - 3'd1};
      else follow = {3'(diagonal + 4'd1 - row), row[2:0]};
    end else begin
      if ((x != 3'd0) && ({1'b0, y} + 4'd1 < rows)) follow = {x - 3'd1, y + 3'd1};
      else follow = {column[2:0], 3'(diagonal - 4'd1 - column)};
    end
  endfunction

  // The next subblock and its edge flags are registered on every advance, so that SB_END and SB_FLAG
  // find them ready. SB_END is never entered with a new position, so there they follow the current
  // subblock. SB_FLAG always is, so when a step leaves SB_END or SB_FLAG they follow the registered
  // next subblock instead, the one the step moves to.
  logic       moving;
  logic [5:0] following;
  logic       next_last;
  logic       next_right_edge;
  logic       next_bottom_edge;
  logic       at_origin;
  logic       at_end;

  assign moving = (s.step == SB_END) || (s.step == SB_FLAG);
  assign following = moving ? follow(next_x, next_y, ts_coding, sb_columns, sb_rows)
                            : follow(s.xs, s.ys, ts_coding, sb_columns, sb_rows);

  always_ff @(posedge clk) begin
    if (go) begin
      next_x <= following[5:3];
      next_y <= following[2:0];
      next_last <= ({1'b0, following[5:3]} == sb_columns - 4'd1) && ({1'b0, following[2:0]} == sb_rows - 4'd1);
      next_right_edge <= ({1'b0, following[5:3]} + 4'd1 >= sb_columns);
      next_bottom_edge <= ({1'b0, following[2:0]} + 4'd1 >= sb_rows);
      at_end <= moving ? next_last
                       : ({1'b0, s.xs} == sb_columns - 4'd1) && ({1'b0, s.ys} == sb_rows - 4'd1);
    end
  end

  assign at_origin = (s.xs == 3'd0) && (s.ys == 3'd0);

  // Coded flags of the next subblock's neighbours; the current one is written only at this edge.
  logic right_of_next_is_current;
  logic below_of_next_is_current;
  logic left_of_next_is_current;
  logic above_of_next_is_current;

  assign right_of_next_is_current = (next_x + 3'd1 == s.xs) && (next_y == s.ys);
  assign below_of_next_is_current = (next_x == s.xs) && (next_y + 3'd1 == s.ys);
  assign left_of_next_is_current = (next_x == s.xs + 3'd1) && (next_y == s.ys);
  assign above_of_next_is_current = (next_x == s.xs) && (next_y == s.ys + 3'd1);

  // LEVEL FLAGS
  // Levels clipped to 6 bits and nonzero flags, raster order
  logic [95:0] levels6;
  logic [15:0] level_nonzero;
  logic [3:0]  row_nonzero;                 // transform-skip neighbours of the subblock, registered
  logic [3:0]  row_negative;
  logic [3:0]  column_nonzero;
  logic [3:0]  column_negative;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      levels6[6 * r +: 6] = clip6(level[r]);
      level_nonzero[r] = (level[r] != 16'd0);
    end
  end

  // BYPASS ITEMS
  // The pending item and whether it takes a remainder are registered, and an item is only started a
  // cycle after the mask last changed, so no priority encoder stands in front of the bypass count.
  logic [15:0] item_initial;
  logic [15:0] items;
  logic [3:0]  item_first;
  logic [3:0]  item;
  logic        item_any;
  logic [15:0] items_after;
  logic [15:0] pass1_nonzero;
  logic [15:0] greater_flags;

  assign greater_flags = s.greater;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [3:0] raster;
      raster = raster_of(4'(k));
      pass1_nonzero[k] = level_nonzero[raster];
    end
    for (int k = 0; k < 16; k++) begin
      if (ts_coding) begin
        item_initial[k] = (5'(k) < s.pass1_end) ? pass1_nonzero[k] : s.coded;
      end else begin
        item_initial[k] = (5'(k) >= s.mode1) ? greater_flags[k] : s.coded;
      end
    end
  end

  assign items = s.fresh ? item_initial : item_mask;
  assign item_first = ts_coding ? lowest(items) : highest(items);
  assign item = item_q;
  assign item_any = (items != 16'd0);
  assign items_after = items & ~one_hot(item);

  function automatic logic remainder_needed(input logic transform_skip, input logic [3:0] position,
                                            input logic [15:0] value, input logic [4:0] pass1_end,
                                            input logic [4:0] pass2_end);
    if (!transform_skip) remainder_needed = 1'b1;
    else if ({1'b0, position} < pass2_end) remainder_needed = (value >= 16'd10);
    else if ({1'b0, position} < pass1_end) remainder_needed = (value >= 16'd2);
    else remainder_needed = 1'b1;
  endfunction

  // The remainder condition is formed at every position and only picked by the first item, so the
  // level select and its comparisons stay off the priority encoder.
  logic [15:0] remainder_at;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      remainder_at[k] = remainder_needed(ts_coding, 4'(k), level[raster_of(4'(k))], s.pass1_end, s.pass2_end);
    end
  end

  always_ff @(posedge clk) begin
    item_q <= item_first;
    item_any_q <= item_any;
    item_remainder_q <= remainder_at[item_first];
  end

  // TEMPLATE GATHER
  // Regular template, five neighbours at (1,0), (2,0), (1,1), (0,1) and (0,2)
  function automatic logic [5:0] window(input logic [2:0] x, input logic [2:0] y, input logic [95:0] levels,
                                        input logic [67:0] right, input logic [67:0] below, input logic [5:0] diagonal);
    if ((x < 3'd4) && (y < 3'd4)) window = levels[6 * {y[1:0], x[1:0]} +: 6];
    else if (y < 3'd4) window = right[6 * ({y[1:0], 1'b0} + {2'b0, x[0]}) +: 6];
    else if (x < 3'd4) window = below[6 * ({y[0], x[1:0]}) +: 6];
    else window = diagonal;
  endfunction

  // Sums of one position: AbsLevelPass1 in 16:12, significant neighbours in 11:9, full levels in 8:0
  function automatic logic [16:0] template_of(input logic [3:0] position, input logic [95:0] levels,
                                              input logic [67:0] right, input logic [67:0] below, input logic [5:0] diagonal);
    logic [3:0] raster;
    logic [2:0] x;
    logic [2:0] y;
    logic [5:0] neighbour [5];
    logic [4:0] pass1;
    logic [2:0] count;
    logic [8:0] full;
    raster = raster_of(position);
    x = {1'b0, raster[1:0]};
    y = {1'b0, raster[3:2]};
    neighbour[0] = window(x + 3'd1, y, levels, right, below, diagonal);
    neighbour[1] = window(x + 3'd2, y, levels, right, below, diagonal);
    neighbour[2] = window(x + 3'd1, y + 3'd1, levels, right, below, diagonal);
    neighbour[3] = window(x, y + 3'd1, levels, right, below, diagonal);
    neighbour[4] = window(x, y + 3'd2, levels, right, below, diagonal);
    pass1 = 5'd0;
    count = 3'd0;
    full = 9'd0;
    for (int k = 0; k < 5; k++) begin
      pass1 = pass1 + {2'b0, pass1_of(neighbour[k])};
      count = count + {2'b0, (neighbour[k] != 6'd0)};
      full = full + {3'b0, neighbour[k]};
    end
    template_of = {pass1, count, full};
  endfunction

  function automatic logic [5:0] diagonal_of(input logic [2:0] xs, input logic [2:0] ys, input logic [3:0] position);
    logic [3:0] raster;
    raster = raster_of(position);
    diagonal_of = {xs, 2'b0} + {ys, 2'b0} + {4'd0, raster[1:0]} + {4'd0, raster[3:2]};
  endfunction

  // Position 15 of a new subblock: the subblock's own levels are all zero, so only the entries count.
  // The template is registered from the entries of the next subblock in the step that leaves for it
  // (SB_END or a skipped SB_FLAG), with the template write of that step taken in directly.
  logic [16:0] entry_template;
  logic [5:0]  entry_diagonal;
  logic [67:0] next_row_entry;
  logic [67:0] next_column_entry;
  logic [5:0]  next_corner;
  logic [67:0] template_row;               // template write at the end of a subblock
  logic [67:0] template_column;
  logic [67:0] entry_row;
  logic [67:0] entry_column;
  logic [5:0]  entry_corner;
  logic        entry_written;

  assign entry_written = (s.step == SB_END) || (s.step == SB_FLAG);

  always_comb begin
    entry_row = next_row_entry;
    entry_column = next_column_entry;
    entry_corner = next_corner;
    if (entry_written && (next_y == s.ys)) entry_row = template_row;
    if (entry_written && (next_x == s.xs)) entry_column = template_column;
    if (entry_written && (next_y != 3'd7) && (next_y + 3'd1 == s.ys)) entry_corner = row_entry[5:0];
  end

  always_ff @(posedge clk) begin
    if (go) entry_template <= template_of(4'd15, 96'd0, entry_row, entry_column, entry_corner);
  end

  assign entry_diagonal = diagonal_of(s.xs, s.ys, 4'd15);

  // Two positions ahead: the template of n - 2 while position n decodes, registered with the step.
  // Position 14 is taken instead when a subblock starts.
  logic [3:0]  ahead_position;
  logic [16:0] ahead_template;
  logic [5:0]  ahead_diagonal;

  assign ahead_position = ((s.step == SB_FLAG) || (s.step == SB_START)) ? 4'd14 : s.n - 4'd2;
  assign ahead_template = template_of(ahead_position, levels6, row_entry, column_entry, corner);
  assign ahead_diagonal = diagonal_of(s.xs, s.ys, ahead_position);

  // Position n feeds the template of n - 1 at scan positions 1 and 15, and that of n - 2 at these
  localparam logic [15:0] NEAR_ONE = 16'b1000_0000_0000_0010;
  localparam logic [15:0] NEAR_TWO = 16'b1110_0000_0001_1100;

  // Bypass item: full template of the item for its Rice parameter
  logic [16:0] item_template;

  assign item_template = template_of(item_q, levels6, row_entry, column_entry, corner);

  // Transform-skip neighbours, left and above
  function automatic logic [3:0] ts_neighbours(input logic [3:0] position, input logic [15:0] nonzero,
                                               input logic [15:0] signs, input logic [3:0] row_flags,
                                               input logic [3:0] row_signs, input logic [3:0] column_flags,
                                               input logic [3:0] column_signs);
    logic [3:0] raster;
    logic [1:0] x;
    logic [1:0] y;
    logic       left_nonzero;
    logic       left_negative;
    logic       above_nonzero;
    logic       above_negative;
    raster = raster_of(position);
    x = raster[1:0];
    y = raster[3:2];
    if (x != 2'd0) begin
      left_nonzero = nonzero[{y, x - 2'd1}];
      left_negative = signs[{y, x - 2'd1}];
    end else begin
      left_nonzero = row_flags[y];
      left_negative = row_signs[y];
    end
    if (y != 2'd0) begin
      above_nonzero = nonzero[{y - 2'd1, x}];
      above_negative = signs[{y - 2'd1, x}];
    end else begin
      above_nonzero = column_flags[x];
      above_negative = column_signs[x];
    end
    ts_neighbours = {left_nonzero, left_negative, above_nonzero, above_negative};
  endfunction

  logic [3:0] ts_next_neighbours;
  logic [3:0] ts_current_neighbours;
  logic       ts_pass1;

  assign ts_pass1 = (s.step == TS_SIG_FLAG) || (s.step == TS_SIGN_FLAG) || (s.step == TS_GT1_FLAG) || (s.step == TS_PAR_FLAG);
  assign ts_next_neighbours = ts_neighbours(ts_pass1 ? s.n + 4'd1 : 4'd0, level_nonzero, sign, row_nonzero,
                                            row_negative, column_nonzero, column_negative);
  assign ts_current_neighbours = ts_neighbours(s.n, level_nonzero, sign, row_nonzero, row_negative, column_nonzero,
                                               column_negative);

  // The flags follow the subblock like the next position above, from the next subblock's entries with
  // the template write taken in when the step moves on, which keeps the template read off the read-ahead.
  always_ff @(posedge clk) begin
    if (go) begin
      for (int k = 0; k < 4; k++) begin
        if (moving) begin
          row_nonzero[k] <= (entry_row[17 * k +: 16] != 16'd0);
          row_negative[k] <= entry_row[17 * k + 16];
          column_nonzero[k] <= (entry_column[17 * k +: 16] != 16'd0);
          column_negative[k] <= entry_column[17 * k + 16];
        end else begin
          row_nonzero[k] <= (row_entry[17 * k +: 16] != 16'd0);
          row_negative[k] <= row_entry[17 * k + 16];
          column_nonzero[k] <= (column_entry[17 * k +: 16] != 16'd0);
          column_negative[k] <= column_entry[17 * k + 16];
        end
      end
    end
  end

  // Transform-skip levels left and above the item in the first value stage, for the level mapping
  logic [15:0] left_level;
  logic [15:0] above_level;

  always_comb begin
    logic [3:0] raster;
    logic [1:0] x;
    logic [1:0] y;
    raster = raster_of(value_item);
    x = raster[1:0];
    y = raster[3:2];
    left_level = (x != 2'd0) ? level[{y, x - 2'd1}] : row_entry[17 * y +: 16];
    above_level = (y != 2'd0) ? level[{y - 2'd1, x}] : column_entry[17 * x +: 16];
  end

  function automatic logic [1:0] sign_context(input logic left_nonzero, input logic left_negative,
                                              input logic above_nonzero, input logic above_negative);
    if (!left_nonzero && !above_nonzero) sign_context = 2'd0;
    else if (left_nonzero && above_nonzero && (left_negative != above_negative)) sign_context = 2'd0;
    else if (!(left_nonzero && left_negative) && !(above_nonzero && above_negative)) sign_context = 2'd1;
    else sign_context = 2'd2;
  endfunction

  // Regular significance and greater-than contexts of the gathered position
  function automatic logic [6:0] sig_increment(input logic is_luma, input logic [1:0] state, input logic [4:0] sum,
                                               input logic [5:0] diagonal);
    logic [1:0] set;
    logic [1:0] part;
    set = (state == 2'd0) ? 2'd0 : state - 2'd1;
    part = (sum >= 5'd5) ? 2'd3 : 2'((sum + 5'd1) >> 1);
    if (is_luma) begin
      sig_increment = 7'(12 * set) + {5'd0, part} + ((diagonal < 6'd2) ? 7'd8 : ((diagonal < 6'd5) ? 7'd4 : 7'd0));
    end else begin
      sig_increment = 7'd36 + 7'(8 * set) + {5'd0, part} + ((diagonal < 6'd2) ? 7'd4 : 7'd0);
    end
  endfunction

  function automatic logic [4:0] gtx_offset(input logic is_luma, input logic [4:0] sum, input logic [2:0] count,
                                            input logic [5:0] diagonal);
    logic [4:0] base;
    base = ((sum - {2'b0, count}) > 5'd4) ? 5'd4 : sum - {2'b0, count};
    if (is_luma) begin
      gtx_offset = 5'd1 + base + ((diagonal == 6'd0) ? 5'd15 : ((diagonal < 6'd3) ? 5'd10 :
                                  ((diagonal < 6'd10) ? 5'd5 : 5'd0)));
    end else begin
      gtx_offset = 5'd22 + base + ((diagonal == 6'd0) ? 5'd5 : 5'd0);
    end
  endfunction

  // RICE PARAMETER OF THE CURRENT ITEM
  // Registered from the item's template. It is valid once the item has spent a cycle in its prefix,
  // because the level of the item before it is written in the item's first cycle.
  logic       item_pass2;
  logic [2:0] rice_now;

  assign item_pass2 = ({1'b0, item} >= s.mode1);

  always_comb begin
    logic [8:0] full;
    logic [8:0] reduced;
    full = item_template[8:0];
    reduced = item_pass2 ? ((full > 9'd20) ? full - 9'd20 : 9'd0) : full;
    rice_now = ts_coding ? 3'd1 : rice_of((reduced > 9'd31) ? 5'd31 : reduced[4:0]);
  end

  always_ff @(posedge clk) begin
    rice_q <= rice_now;
    rice_ready <= ts_coding || ((s.step == ITEMS) && !s.fresh && (item_phase == ITEM_PREFIX));
  end

  // ITEM FOLD
  function automatic logic [3:0] suffix_length_of(input logic [4:0] prefix, input logic [2:0] rice);
    if (prefix < 5'd5) suffix_length_of = {1'b0, rice};
    else if (prefix == 5'd17) suffix_length_of = 4'd15;
    else suffix_length_of = 4'(prefix - 5'd5) + {1'b0, rice};
  endfunction

  logic        zero_found_q;
  logic [2:0]  ones_q;
  logic [4:0]  prefix_total;
  logic        prefix_done;
  logic [3:0]  suffix_length;
  logic [14:0] suffix_folded;
  logic [3:0]  chunk;

  always_comb begin
    zero_found_q = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if ((3'(k) < bypass_used_q) && !bypass_bins_q[k]) zero_found_q = 1'b1;
    end
    ones_q = bypass_used_q - {2'b0, zero_found_q};
    prefix_total = item_prefix + {2'b0, ones_q};
    prefix_done = zero_found_q || (prefix_total == 5'd17);
    suffix_length = suffix_length_of(prefix_total, rice_q);
    chunk = 4'd0;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < bypass_used_q) chunk = {chunk[2:0], bypass_bins_q[k]};
    end
    suffix_folded = (item_suffix << bypass_used_q) | {11'd0, chunk};
  end

  function automatic logic [17:0] remainder_value(input logic [4:0] prefix, input logic [2:0] rice,
                                                  input logic [14:0] suffix);
    if (prefix < 5'd5) remainder_value = ({13'd0, prefix} << rice) + {3'd0, suffix};
    else remainder_value = ((18'd1 << (prefix - 5'd5)) + 18'd4 << rice) + {3'd0, suffix};
  endfunction

  // Value of the item in the value stage
  logic [4:0]  complete_prefix;
  logic [2:0]  complete_rice;
  logic [14:0] complete_suffix;
  logic [17:0] remainder;
  logic [18:0] item_value_wide;
  logic [15:0] item_value;
  logic        item_overflow;

  always_comb begin
    logic [15:0] base;
    logic [15:0] prediction;
    logic [18:0] zero_position;
    base = remainder_base;
    remainder = remainder_q;
    prediction = remainder_prediction;
    zero_position = {16'd0, (dec_state < 2'd2) ? 3'd1 : 3'd2} << remainder_rice;
    if (ts_coding) begin
      if (!remainder_after) begin
        item_value_wide = {3'd0, base} + {remainder, 1'b0};
        if ((item_value_wide == 19'd1) && (prediction != 16'd0)) item_value_wide = {3'd0, prediction};
        else if ((item_value_wide != 19'd0) && (item_value_wide <= {3'd0, prediction})) item_value_wide = item_value_wide - 19'd1;
      end else begin
        item_value_wide = {1'b0, remainder};
      end
    end else if (remainder_pass2) begin
      item_value_wide = {3'd0, base} + {remainder, 1'b0};
    end else begin
      if ({1'b0, remainder} == zero_position) item_value_wide = 19'd0;
      else if ({1'b0, remainder} < zero_position) item_value_wide = {1'b0, remainder} + 19'd1;
      else item_value_wide = {1'b0, remainder};
    end
    item_overflow = (item_value_wide > 19'd32768);
    item_value = item_value_wide[15:0];
  end

  // First stage: the remainder from its prefix and suffix, with the item's own level and the larger
  // neighbour; second stage: the level. Completed items are at least two cycles apart, so the level
  // written by the second stage of one item is visible to the first stage of the next.
  always_ff @(posedge clk) begin
    if (rst) begin
      remainder_valid <= 1'b0;
      value_valid <= 1'b0;
    end else begin
      remainder_valid <= go && (s.step == ITEMS) && item_complete;
      value_valid <= remainder_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (go && (s.step == ITEMS) && item_complete) begin
      value_item <= item;
      value_prefix <= complete_prefix;
      value_rice <= complete_rice;
      value_suffix <= complete_suffix;
      value_pass2 <= item_pass2;
      value_after <= ({1'b0, item} >= s.pass1_end);
    end
    if (remainder_valid) begin
      remainder_q <= remainder_value(value_prefix, value_rice, value_suffix);
      remainder_item <= value_item;
      remainder_base <= level[raster_of(value_item)];
      remainder_prediction <= (left_level > above_level) ? left_level : above_level;
      remainder_rice <= value_rice;
      remainder_pass2 <= value_pass2;
      remainder_after <= value_after;
    end
    if (go && (s.step == ITEMS) && s.fresh) begin
      dec_state <= s.qstate;
    end else if (value_valid && !ts_coding && !remainder_pass2 && dependent) begin
      dec_state <= qstate_next(dec_state, item_value[0]);
    end
    if (value_valid) begin
      sign_needed <= remainder_after && (item_value != 16'd0);
    end
  end

  // SIGNS, FOUR A CYCLE
  logic [3:0]  sign_pick [4];
  logic [3:0]  sign_valid;
  logic [15:0] sign_left;
  logic [2:0]  sign_count;
  logic        sign_last;

  always_comb begin
    logic [15:0] remaining;
    remaining = sign_mask;
    for (int k = 0; k < 4; k++) begin
      sign_pick[k] = highest(remaining);
      sign_valid[k] = (remaining != 16'd0);
      if (sign_valid[k]) remaining = remaining & ~one_hot(sign_pick[k]);
    end
    sign_left = remaining;
  end

  // The bin count and the end of the signs come from a saturated population count, which is
  // shallower than the four picks: the mask is empty after the picks exactly when it held four
  // bits or fewer
  always_comb begin
    logic [4:0] total;
    total = 5'd0;
    for (int k = 0; k < 16; k++) begin
      total = total + {4'd0, sign_mask[k]};
    end
    sign_count = (total > 5'd4) ? 3'd4 : total[2:0];
    // The last cycle of signs is the one that takes every bit left in the mask
    sign_last = (total <= 5'd4);
  end

  // Significant positions of the subblock, for sign hiding
  logic [15:0] nonzero;
  logic [3:0]  first_significant;
  logic [3:0]  last_significant;
  logic        hide_now;

  always_comb begin
    nonzero = pass1_nonzero;
    first_significant = lowest(nonzero);
    last_significant = highest(nonzero);
    hide_now = !dependent && hiding && (nonzero != 16'd0) && (last_significant - first_significant > 4'd3);
  end

  // LAST POSITION
  function automatic logic [4:0] last_base(input logic [3:0] prefix);
    logic [4:0] half;
    half = 5'd1 << (prefix[3:1] - 3'd1);
    last_base = prefix[0] ? (half << 1) + half : half << 1;
  endfunction

  function automatic logic [4:0] last_value(input logic [3:0] prefix, input logic [3:0] suffix_bins, input logic [2:0] used);
    logic [4:0] suffix;
    suffix = 5'd0;
    for (int k = 0; k < 3; k++) begin
      if (3'(k) < used) suffix = {suffix[3:0], suffix_bins[k]};
    end
    if (prefix <= 4'd3) last_value = {1'b0, prefix};
    else last_value = last_base(prefix) + suffix;
  endfunction

  // The suffix bins of the step before are folded here
  logic [4:0] position_x;
  logic [4:0] position_y;

  always_comb begin
    position_x = last_x;
    position_y = last_y;
    if (s.step == LAST_SUFFIX_Y) begin
      if (s.prefix_x > 4'd3) position_x = last_value(s.prefix_x, bypass_bins_q, bypass_used_q);
    end else if (s.prefix_y > 4'd3) begin
      position_y = last_value(s.prefix_y, bypass_bins_q, bypass_used_q);
    end else if (s.prefix_x > 4'd3) begin
      position_x = last_value(s.prefix_x, bypass_bins_q, bypass_used_q);
    end
  end

  // CONTROL
  logic bubble;
  logic emitting;
  logic decided;

  assign bubble = conflict_q && (selected != predict_q) && s.uses_context;

  always_comb begin
    emitting = 1'b0;
    if ((s.step == SB_END) && s.coded) emitting = 1'b1;
    if (s.step == UNIT_END) emitting = 1'b1;
  end

  logic beat_free;
  logic bits_needed;

  logic value_wait;

  assign value_wait = (remainder_valid || value_valid) && ((s.step == SIGN_PREPARE) || (s.step == SB_END));
  logic go_step;                            // every condition but the beat stall

  // A step that waits for the beat register decodes no bin and presents the same candidates in every
  // cycle, so the read addresses and the decoder enables follow go_step and leave dq_ready out.
  assign go_step = (s.step != IDLE) && !bubble && !(bits_needed && !bits_ready) && !value_wait;
  assign go = go_step && !(emitting && !beat_free);
  assign decided = s.uses_context && bin;

  // Level at the current scan position
  logic [15:0] current_level;
  logic [15:0] current_level_plus;          // after a greater-than flag of 1

  always_comb begin
    logic [3:0] raster;
    raster = raster_of(s.n);
    current_level = level[raster];
  end

  assign current_level_plus = current_level + 16'd2;

  // NEXT STEP FOR EACH VALUE OF THE BIN
  fsm_t        future [2];
  logic        level_write [2];
  logic [3:0]  level_position [2];
  logic [15:0] level_value [2];
  logic        state_write [2];
  logic [3:0]  state_position [2];
  logic        template_write [2];
  logic        template_coded [2];
  logic        skip_write [2];
  logic        sign_write_flag [2];
  logic        mts_zero_out_clear [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fsm_t f;
      logic [10:0] budget_after;
      logic [2:0]  value;
      logic [3:0]  m;

      f = s;
      f.fresh = 1'b0;
      level_write[b] = 1'b0;
      level_position[b] = raster_of(s.n);
      level_value[b] = 16'd0;
      state_write[b] = 1'b0;
      state_position[b] = raster_of(s.n);
      template_write[b] = 1'b0;
      template_coded[b] = 1'b0;
      skip_write[b] = 1'b0;
      sign_write_flag[b] = 1'b0;
      mts_zero_out_clear[b] = 1'b0;
      budget_after = s.budget - 11'd1;
      value = 3'd0;
      m = s.n - 4'd1;

      case (s.step)
        BLOCK: begin
          if (s.block == 2'd3) begin
            f.step = UNIT_END;
          end else if (!block_coded) begin
            f.block = s.block + 2'd1;
          end else if (ts_present) begin
            f.step = SKIP_FLAG;
          end else begin
            f.step = LAST_PREFIX_X;
            f.n = 4'd0;
          end
        end

        SKIP_FLAG: begin
          skip_write[b] = 1'b1;
          if (b[0] && !ts_rc_off) begin
            f.step = TS_START;
          end else begin
            f.step = LAST_PREFIX_X;
            f.n = 4'd0;
          end
        end

        LAST_PREFIX_X: begin
          if (b[0] && (s.n + 4'd1 < last_max_x)) begin
            f.n = s.n + 4'd1;
          end else begin
            f.prefix_x = s.n + {3'd0, b[0]};
            f.step = LAST_PREFIX_Y;
            f.n = 4'd0;
          end
        end

        LAST_PREFIX_Y: begin
          if (b[0] && (s.n + 4'd1 < last_max_y)) begin
            f.n = s.n + 4'd1;
          end else begin
            f.prefix_y = s.n + {3'd0, b[0]};
            if (s.prefix_x > 4'd3) f.step = LAST_SUFFIX_X;
            else if (s.n + {3'd0, b[0]} > 4'd3) f.step = LAST_SUFFIX_Y;
            else f.step = LAST_POSITION;
          end
        end

        LAST_SUFFIX_X: begin
          if (s.prefix_y > 4'd3) f.step = LAST_SUFFIX_Y;
          else f.step = LAST_POSITION;
        end

        LAST_SUFFIX_Y: begin
          f.step = LAST_POSITION;
        end

        LAST_POSITION: begin
          f.step = GT1_FLAG;
          f.xs = position_x[4:2];
          f.ys = position_y[4:2];
          f.n = scan_of({position_y[1:0], position_x[1:0]});
          f.t_pass1 = 5'd0;
          f.t_count = 3'd0;
          f.t_diagonal = diagonal_of(position_x[4:2], position_y[4:2], f.n - 4'd1);
          f.offset = luma ? 5'd0 : 5'd21;
          f.last_sb = 1'b1;
          f.coded = 1'b1;
          f.infer = 1'b0;
          f.budget = budget_initial;
          f.qstate = 2'd0;
          f.greater = 16'd0;
          f.mode1 = 5'd0;
        end

        SB_FLAG, SB_START: begin
          if ((s.step == SB_FLAG) && !b[0]) begin
            template_write[b] = 1'b1;
            template_coded[b] = 1'b0;
            f.xs = next_x;
            f.ys = next_y;
            if ((next_x == 3'd0) && (next_y == 3'd0)) begin
              f.step = SB_START;
            end else begin
              f.step = SB_FLAG;
            end
          end else begin
            f.coded = 1'b1;
            f.infer = (s.step == SB_FLAG);
            f.greater = 16'd0;
            f.last_sb = 1'b0;
            if (luma && ((s.xs > 3'd3) || (s.ys > 3'd3))) mts_zero_out_clear[b] = 1'b1;
            if (s.budget >= 11'd4) begin
              f.step = SIG_FLAG;
              f.n = 4'd15;
              f.offset = gtx_offset(luma, entry_template[16:12], entry_template[11:9], entry_diagonal);
              f.t_pass1 = ahead_template[16:12];
              f.t_count = ahead_template[11:9];
              f.t_diagonal = ahead_diagonal;
            end else begin
              f.step = ITEMS;
              f.fresh = 1'b1;
              f.mode1 = 5'd16;
            end
          end
        end

        SIG_FLAG, GT1_FLAG, PAR_FLAG, GT3_FLAG: begin
          logic position_done;
          position_done = 1'b0;
          f.budget = budget_after;
          case (s.step)
            SIG_FLAG: begin
              if (b[0]) begin
                f.step = GT1_FLAG;
                f.infer = 1'b0;
              end else begin
                position_done = 1'b1;
                value = 3'd0;
              end
            end
            GT1_FLAG: begin
              if (b[0]) begin
                f.step = PAR_FLAG;
              end else begin
                position_done = 1'b1;
                value = 3'd1;
              end
            end
            PAR_FLAG: begin
              f.step = GT3_FLAG;
              f.parity = b[0];
            end
            default: begin
              position_done = 1'b1;
              value = 3'd2 + {2'b0, s.parity} + {b[0], 1'b0};
              f.greater = s.greater | ({16{b[0]}} & one_hot(s.n));
            end
          endcase
          if (position_done) begin
            logic [4:0] sum;
            logic [2:0] count;
            level_write[b] = 1'b1;
            level_value[b] = {13'd0, value};
            state_write[b] = 1'b1;
            f.qstate = dependent ? qstate_next(s.qstate, value[0]) : s.qstate;
            f.mode1 = {1'b0, s.n};
            sum = s.t_pass1;
            count = s.t_count;
            f.t_pass1 = ahead_template[16:12];
            f.t_count = ahead_template[11:9];
            f.t_diagonal = ahead_diagonal;
            // The finished position joins the templates that the registered sums left it out of
            if (NEAR_ONE[s.n] && (value != 3'd0)) begin
              sum = sum + {2'b0, value};
              count = count + 3'd1;
            end
            if (NEAR_TWO[s.n] && (value != 3'd0)) begin
              f.t_pass1 = f.t_pass1 + {2'b0, value};
              f.t_count = f.t_count + 3'd1;
            end
            if ((s.n == 4'd0) || (budget_after < 11'd4)) begin
              f.step = ITEMS;
              f.fresh = 1'b1;
            end else if ((m != 4'd0) || !s.infer) begin
              f.step = SIG_FLAG;
              f.n = m;
              f.offset = gtx_offset(luma, sum, count, s.t_diagonal);
              f.kind = SIG;
              f.increment = sig_increment(luma, f.qstate, sum, s.t_diagonal);
            end else begin
              f.step = GT1_FLAG;
              f.n = m;
              f.offset = gtx_offset(luma, sum, count, s.t_diagonal);
            end
          end
        end

        ITEMS: begin
          f.fresh = 1'b0;
        end

        SIGN_PREPARE: begin
          if (hide_now && ((nonzero & ~one_hot(first_significant)) == 16'd0)) f.step = SB_END;
          else if (nonzero == 16'd0) f.step = SB_END;
          else f.step = SIGNS;
        end

        SIGNS: begin
          if (sign_last) f.step = SB_END;
        end

        SB_END: begin
          template_write[b] = 1'b1;
          template_coded[b] = s.coded;
          f.qstate = dec_state;
          if (ts_coding) begin
            if (at_end) begin
              f.step = BLOCK;
              f.block = s.block + 2'd1;
            end else begin
              f.xs = next_x;
              f.ys = next_y;
              f.last_sb = next_last;
              if (f.last_sb && s.infer_sb) f.step = TS_SB_START;
              else f.step = TS_SB_FLAG;
            end
          end else begin
            if (at_origin) begin
              f.step = BLOCK;
              f.block = s.block + 2'd1;
            end else begin
              f.xs = next_x;
              f.ys = next_y;
              if ((next_x == 3'd0) && (next_y == 3'd0)) f.step = SB_START;
              else f.step = SB_FLAG;
            end
          end
        end

        TS_START: begin
          f.xs = 3'd0;
          f.ys = 3'd0;
          f.infer_sb = 1'b1;
          f.budget = budget_initial;
          f.last_sb = (sb_columns == 4'd1) && (sb_rows == 4'd1);
          if (f.last_sb) f.step = TS_SB_START;
          else f.step = TS_SB_FLAG;
        end

        TS_SB_FLAG, TS_SB_START: begin
          logic coded_now;
          coded_now = (s.step == TS_SB_START) || b[0];
          f.coded = coded_now;
          if (coded_now && !s.last_sb) f.infer_sb = 1'b0;
          f.greater = 16'd0;
          f.infer = 1'b1;
          f.pass1_end = 5'd0;
          f.pass2_end = 5'd0;
          if (!coded_now) begin
            f.step = SB_END;
          end else if (s.budget >= 11'd4) begin
            f.step = TS_SIG_FLAG;
            f.n = 4'd0;
          end else begin
            f.step = ITEMS;
            f.fresh = 1'b1;
          end
        end

        TS_SIG_FLAG, TS_SIGN_FLAG, TS_GT1_FLAG, TS_PAR_FLAG: begin
          logic position_done;
          logic [3:0] following;
          position_done = 1'b0;
          f.budget = budget_after;
          following = s.n + 4'd1;
          case (s.step)
            TS_SIG_FLAG: begin
              if (b[0]) begin
                f.step = TS_SIGN_FLAG;
                f.infer = 1'b0;
              end else begin
                position_done = 1'b1;
                value = 3'd0;
              end
            end
            TS_SIGN_FLAG: begin
              sign_write_flag[b] = 1'b1;
              f.step = TS_GT1_FLAG;
            end
            TS_GT1_FLAG: begin
              if (b[0]) begin
                f.step = TS_PAR_FLAG;
                f.greater = s.greater | one_hot(s.n);
              end else begin
                position_done = 1'b1;
                value = 3'd1;
              end
            end
            default: begin
              position_done = 1'b1;
              value = 3'd2 + {2'b0, b[0]};
            end
          endcase
          if (position_done) begin
            level_write[b] = 1'b1;
            level_value[b] = {13'd0, value};
            f.pass1_end = {1'b0, s.n} + 5'd1;
            if ((s.n != 4'd15) && (budget_after >= 11'd4)) begin
              f.n = following;
              if ((following != 4'd15) || !s.infer) begin
                f.step = TS_SIG_FLAG;
              end else begin
                f.step = TS_SIGN_FLAG;
              end
            end else begin
              logic [15:0] greater;
              greater = f.greater;
              if ((budget_after >= 11'd4) && (greater != 16'd0)) begin
                f.step = TS_GTX_FLAG;
                f.n = lowest(greater);
                f.j = 3'd1;
              end else begin
                f.pass2_end = (budget_after >= 11'd4) ? 5'd16 : 5'd0;
                f.step = ITEMS;
                f.fresh = 1'b1;
              end
            end
          end
        end

        TS_GTX_FLAG: begin
          logic [15:0] later;
          f.budget = budget_after;
          level_write[b] = 1'b1;
          level_value[b] = b[0] ? current_level_plus : current_level;
          if (b[0] && (s.j != 3'd4)) begin
            f.j = s.j + 3'd1;
          end else begin
            later = s.greater & above(s.n);
            if ((budget_after >= 11'd4) && (later != 16'd0)) begin
              f.n = lowest(later);
              f.j = 3'd1;
            end else begin
              f.pass2_end = (budget_after >= 11'd4) ? 5'd16 : {1'b0, s.n} + 5'd1;
              f.step = ITEMS;
              f.fresh = 1'b1;
            end
          end
        end

        UNIT_END: begin
          f.step = IDLE;
        end

        default: begin
        end
      endcase

      future[b] = f;
    end
  end

  // Bypass items do not depend on a bin, so they run on future[0]
  fsm_t item_future;
  logic item_sign_write;
  logic [2:0]  item_phase_next;
  logic [4:0]  item_prefix_next;
  logic [3:0]  item_left_next;
  logic [14:0] item_suffix_next;
  logic [1:0]  item_rice_next;
  logic [15:0] item_mask_next;
  logic [3:0]  sign_position_next;
  logic        bypass_want;

  step_t step_after_items;

  assign step_after_items = step_t'(ts_coding ? SB_END : SIGN_PREPARE);

  // Prefix and suffix length of an item whose prefix is complete
  logic [4:0] held_prefix;
  logic [3:0] held_length;

  assign held_prefix = (item_phase == ITEM_RICE) ? item_prefix : prefix_total;
  assign held_length = (item_phase == ITEM_RICE) ? suffix_length_of(item_prefix, rice_q) : suffix_length;

  always_comb begin
    logic complete;
    logic start_next;
    item_future = future[0];
    item_sign_write = 1'b0;
    item_phase_next = item_phase;
    item_prefix_next = item_prefix;
    item_left_next = item_left;
    item_suffix_next = item_suffix;
    item_rice_next = item_rice;
    item_mask_next = items;
    sign_position_next = sign_position;
    bypass_want = 1'b0;
    bypass_count = 3'd1;
    bypass_prefix = 1'b0;
    complete = 1'b0;
    start_next = 1'b0;
    complete_prefix = prefix_total;
    complete_rice = rice_q;
    complete_suffix = 15'd0;

    case (s.step)
      LAST_SUFFIX_X: begin
        bypass_want = 1'b1;
        bypass_count = 3'(s.prefix_x[3:1] - 3'd1);
      end
      LAST_SUFFIX_Y: begin
        bypass_want = 1'b1;
        bypass_count = 3'(s.prefix_y[3:1] - 3'd1);
      end
      SIGNS: begin
        bypass_want = 1'b1;
        bypass_count = sign_count;
      end
      ITEMS: begin
        // The first cycle loads the item mask and takes no bin
        if (s.fresh) begin
          item_phase_next = ITEM_START;
          if (!item_any) item_future.step = step_after_items;
        end else begin
          case (item_phase)
            ITEM_START: begin
              if (!item_any_q) begin
                item_future.step = step_after_items;
              end else if (item_remainder_q) begin
                bypass_want = 1'b1;
                bypass_count = 3'd4;
                bypass_prefix = 1'b1;
                item_phase_next = ITEM_PREFIX;
                item_prefix_next = 5'd0;
                item_suffix_next = 15'd0;
              end else begin
                complete = 1'b1;
                complete_prefix = 5'd0;
                complete_rice = 3'd0;
                complete_suffix = 15'd0;
              end
            end
            ITEM_PREFIX, ITEM_RICE: begin
              if ((item_phase == ITEM_PREFIX) && !prefix_done) begin
                bypass_want = 1'b1;
                bypass_count = ((5'd17 - prefix_total) < 5'd4) ? 3'(5'd17 - prefix_total) : 3'd4;
                bypass_prefix = 1'b1;
                item_prefix_next = prefix_total;
              end else if (!rice_ready) begin
                item_prefix_next = prefix_total;
                item_phase_next = ITEM_RICE;
              end else if (held_length != 4'd0) begin
                bypass_want = 1'b1;
                bypass_count = (held_length < 4'd4) ? held_length[2:0] : 3'd4;
                item_left_next = held_length - {1'b0, bypass_count};
                item_prefix_next = held_prefix;
                item_rice_next = rice_q[1:0];
                item_suffix_next = 15'd0;
                item_phase_next = ITEM_SUFFIX;
              end else begin
                complete = 1'b1;
                complete_prefix = held_prefix;
                complete_rice = rice_q;
                complete_suffix = 15'd0;
              end
            end
            ITEM_SUFFIX: begin
              if (item_left != 4'd0) begin
                bypass_want = 1'b1;
                bypass_count = (item_left < 4'd4) ? item_left[2:0] : 3'd4;
                item_left_next = item_left - {1'b0, bypass_count};
                item_suffix_next = suffix_folded;
              end else begin
                complete = 1'b1;
                complete_prefix = item_prefix;
                complete_rice = {1'b0, item_rice};
                complete_suffix = suffix_folded;
              end
            end
            ITEM_SIGN: begin
              item_sign_write = 1'b1;
              start_next = 1'b1;
            end
            ITEM_WAIT: begin
              if (ts_coding && value_after) item_phase_next = ITEM_SETTLE;
              else start_next = 1'b1;
            end
            ITEM_SETTLE: begin
              item_phase_next = ITEM_CHECK;
            end
            default: begin
              if (sign_needed) begin
                bypass_want = 1'b1;
                bypass_count = 3'd1;
                item_phase_next = ITEM_SIGN;
              end else begin
                start_next = 1'b1;
              end
            end
          endcase
        end
      end
      default: begin
      end
    endcase

    item_complete = complete;

    // A completed item waits one cycle, so the next one folds its prefix after the level is written
    if (complete) begin
      item_mask_next = items_after;
      sign_position_next = item;
      item_phase_next = ITEM_WAIT;
    end

    if (start_next) begin
      item_phase_next = ITEM_START;
      if (!item_any) item_future.step = step_after_items;
    end
  end

  // Steps that may take bypass bins wait for the window whether or not they take one this cycle,
  // which keeps the item and Rice logic out of the stall.
  assign bits_needed = s.uses_context || (s.step == ITEMS) || (s.step == SIGNS) || (s.step == LAST_SUFFIX_X)
                       || (s.step == LAST_SUFFIX_Y);
  assign bypass_go = go_step && bypass_want;
  assign context_go = go_step && s.uses_context;

  // CONTEXT READ-AHEAD
  logic [7:0] slot_zero;
  logic [7:0] slot_one;
  logic [7:0] raw_zero;
  logic [7:0] raw_one;
  logic       conflict;
  fsm_t       candidate [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fsm_t c;
      logic right;
      logic below;
      logic left;
      logic above;
      logic same;
      logic [3:0] prefix_x_bin;
      logic [3:0] prefix_y_bin;
      logic [3:0] around;
      logic left_nonzero;
      logic above_nonzero;
      right = 1'b0;
      below = 1'b0;
      left = 1'b0;
      above = 1'b0;
      same = 1'b0;
      around = 4'd0;
      left_nonzero = 1'b0;
      above_nonzero = 1'b0;
      c = future[b];
      // Bypass items are never followed by a context-coded bin, so their outcome stays off the read-ahead
      c.uses_context = (s.step != ITEMS);
      // The scan position of the next step is taken from the current step, not from the next state.
      // Through the next state it followed the last position, which waits for the suffix bins.
      prefix_x_bin = (s.step == LAST_PREFIX_X) ? s.n + 4'd1 : 4'd0;
      prefix_y_bin = (s.step == LAST_PREFIX_Y) ? s.n + 4'd1 : 4'd0;
      same = ((s.step == TS_SIG_FLAG) && b[0]) || (s.step == TS_SIGN_FLAG);
      case (c.step)
        SKIP_FLAG: begin
          c.kind = SKIP;
          c.increment = luma ? 7'd0 : 7'd1;
        end
        LAST_PREFIX_X: begin
          c.kind = LAST_X;
          c.increment = {2'b0, last_offset_x} + 7'(prefix_x_bin >> last_shift_x);
        end
        LAST_PREFIX_Y: begin
          c.kind = LAST_Y;
          c.increment = {2'b0, last_offset_y} + 7'(prefix_y_bin >> last_shift_y);
        end
        SB_FLAG: begin
          right = right_of_next_is_current ? ((s.step == SB_END) && s.coded) : next_row_coded;
          below = below_of_next_is_current ? ((s.step == SB_END) && s.coded) : next_column_coded;
          if (next_right_edge) right = 1'b0;
          if (next_bottom_edge) below = 1'b0;
          c.kind = CODED;
          c.increment = {6'd0, right || below} + (luma ? 7'd0 : 7'd2);
        end
        SIG_FLAG: begin
          c.kind = SIG;
          if ((s.step == SB_FLAG) || (s.step == SB_START)) begin
            c.increment = sig_increment(luma, c.qstate, entry_template[16:12], entry_diagonal);
          end
        end
        GT1_FLAG: begin
          c.kind = GTX;
          c.increment = {2'b0, c.offset};
        end
        PAR_FLAG: begin
          c.kind = PAR;
          c.increment = {2'b0, c.offset};
        end
        GT3_FLAG: begin
          c.kind = GTX;
          c.increment = 7'd32 + {2'b0, c.offset};
        end
        TS_SB_FLAG: begin
          left = left_of_next_is_current ? ((s.step == SB_END) && s.coded) : next_row_coded;
          above = above_of_next_is_current ? ((s.step == SB_END) && s.coded) : next_column_coded;
          if (s.step == TS_START) begin
            left = 1'b0;
            above = 1'b0;
          end
          c.kind = CODED;
          c.increment = 7'd4 + {6'd0, left} + {6'd0, above};
        end
        TS_SIG_FLAG, TS_SIGN_FLAG, TS_GT1_FLAG: begin
          around = same ? ts_current_neighbours : ts_next_neighbours;
          left_nonzero = around[3];
          above_nonzero = around[1];
          // The position just finished is the upper neighbour of scan positions 1 and 15
          if (((s.n == 4'd0) || (s.n == 4'd14)) && ((s.step == TS_GT1_FLAG) || (s.step == TS_PAR_FLAG))) begin
            above_nonzero = 1'b1;
          end
          if (c.step == TS_SIG_FLAG) begin
            c.kind = SIG;
            c.increment = 7'd60 + {6'd0, left_nonzero} + {6'd0, above_nonzero};
          end else if (c.step == TS_GT1_FLAG) begin
            c.kind = GTX;
            c.increment = 7'd64 + {6'd0, left_nonzero} + {6'd0, above_nonzero};
          end else begin
            c.kind = SIGN;
            c.increment = {5'd0, sign_context(left_nonzero, around[2], above_nonzero, around[0])};
          end
        end
        TS_PAR_FLAG: begin
          c.kind = PAR;
          c.increment = 7'd32;
        end
        TS_GTX_FLAG: begin
          c.kind = GTX;
          c.increment = 7'd67 + {4'd0, c.j};
        end
        default: begin
          c.uses_context = 1'b0;
        end
      endcase
      candidate[b] = c;
    end
  end

  fsm_t next_zero;
  fsm_t next_one;

  assign next_zero = candidate[0];
  assign next_one = candidate[1];

  rdec_context_select context_select (
    .coded_zero     (next_zero.uses_context),
    .kind_zero      (next_zero.kind),
    .increment_zero (next_zero.increment),
    .coded_one      (next_one.uses_context),
    .kind_one       (next_one.kind),
    .increment_one  (next_one.increment),
    .predict        (state_mps),
    .slot_zero      (slot_zero),
    .slot_one       (slot_one),
    .raw_zero       (raw_zero),
    .raw_one        (raw_one),
    .conflict       (conflict),
    .candidate_zero (candidate_zero),
    .candidate_one  (candidate_one),
    .zero_from_one  (zero_from_one),
    .one_from_zero  (one_from_zero),
    .prefer_one     (prefer_one)
  );

  assign read_valid = 1'b1;
  assign select = selected;

  always_comb begin
    if (bubble) begin
      held_zero = selected ? raw_one_q : raw_zero_q;
      held_one = held_zero;
    end else begin
      held_zero = presented_zero;
      held_one = presented_one;
    end
  end

  logic [7:0] read_slot_zero;
  logic [7:0] read_slot_one;

  assign read_fresh = go_step;
  assign read_slot_zero = read_fresh ? slot_zero : held_zero;
  assign read_slot_one = read_fresh ? slot_one : held_one;

  // STATE REGISTERS
  fsm_t chosen;

  always_comb begin
    if (s.step == ITEMS) begin
      chosen = item_future;
      chosen.uses_context = 1'b0;
    end else begin
      chosen = decided ? next_one : next_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s <= '0;
      selected <= 1'b0;
      conflict_q <= 1'b0;
      predict_q <= 1'b0;
    end else begin
      if (unit_start && (s.step == IDLE)) begin
        s <= '0;
        s.step <= BLOCK;
        selected <= 1'b0;
        conflict_q <= 1'b0;
      end else if (go) begin
        s <= chosen;
        selected <= decided;
        conflict_q <= conflict;
        predict_q <= state_mps;
      end else if (bubble) begin
        conflict_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go || bubble) begin
      presented_zero <= read_slot_zero;
      presented_one <= read_slot_one;
    end
    if (go) begin
      raw_zero_q <= raw_zero;
      raw_one_q <= raw_one;
    end
  end

  // BYPASS RESULTS AND ITEMS
  always_ff @(posedge clk) begin
    if (rst) begin
      item_phase <= ITEM_START;
      item_mask <= 16'd0;
      bypass_used_q <= 3'd0;
    end else if (go) begin
      if (bypass_want) begin
        bypass_bins_q <= bypass_bins;
        bypass_used_q <= bypass_used;
      end
      if (s.step == ITEMS) begin
        item_phase <= item_phase_next;
        item_prefix <= item_prefix_next;
        item_left <= item_left_next;
        item_suffix <= item_suffix_next;
        item_rice <= item_rice_next;
        item_mask <= item_mask_next;
        sign_position <= sign_position_next;
      end else begin
        item_phase <= ITEM_START;
      end
    end
  end

  // LAST POSITION REGISTERS
  always_ff @(posedge clk) begin
    if (go) begin
      if (s.step == LAST_PREFIX_Y) begin
        last_x <= {1'b0, s.prefix_x};
        last_y <= {1'b0, s.n} + {4'd0, bin};
      end
      if (s.step == LAST_SUFFIX_Y) begin
        last_x <= position_x;
      end
    end
  end

  // SIGN HIDING STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      hidden <= 1'b0;
    end else if (go && (s.step == SIGN_PREPARE)) begin
      hidden <= hide_now;
      hidden_raster <= raster_of(first_significant);
      sign_mask <= hide_now ? (nonzero & ~one_hot(first_significant)) : nonzero;
    end else if (go && (s.step == SIGNS)) begin
      sign_mask <= sign_left;
    end else if (go && (s.step == SB_END)) begin
      hidden <= 1'b0;
    end
  end

  // UNIT FLAGS
  always_ff @(posedge clk) begin
    if (rst || (unit_start && (s.step == IDLE))) begin
      skip_flags <= 3'd0;
      lfnst_dc_only <= 1'b1;
      lfnst_zero_out <= 1'b1;
      mts_dc_only <= 1'b1;
      mts_zero_out <= 1'b1;
      error <= 1'b0;
    end else begin
      if ((value_valid && item_overflow) || (go && (s.step == SB_END) && s.coded && level_overflow)) error <= 1'b1;
    end
    if (!rst && !(unit_start && (s.step == IDLE)) && go) begin
      if (skip_write[decided]) skip_flags[s.block] <= bin;
      if (mts_zero_out_clear[decided]) mts_zero_out <= 1'b0;
      if (s.step == LAST_POSITION) begin
        logic last_origin;
        logic [3:0] last_scan;
        last_origin = (position_x[4:2] == 3'd0) && (position_y[4:2] == 3'd0);
        last_scan = scan_of({position_y[1:0], position_x[1:0]});
        if (last_origin && !skip_flags[s.block] && (last_scan != 4'd0)) lfnst_dc_only <= 1'b0;
        if (!last_origin || ((last_scan > 4'd7) && ((zero_width == 3'd2) || (zero_width == 3'd3))
                             && (zero_width == zero_height))) lfnst_zero_out <= 1'b0;
        if ((!last_origin || (last_scan != 4'd0)) && luma) mts_dc_only <= 1'b0;
        if (luma && ((position_x[4:2] > 3'd3) || (position_y[4:2] > 3'd3))) mts_zero_out <= 1'b0;
      end
    end
  end

  assign unit_flags = {error, skip_flags, mts_zero_out, mts_dc_only, lfnst_zero_out, lfnst_dc_only};
  assign decode_error = error;
  assign unit_done = go && (s.step == UNIT_END);
  assign busy = (s.step != IDLE);
  assign bin_event = context_go;
  assign bubble_event = bubble;

  // STORAGE WRITES
  // The level, state and template writes are formed for both values of the bin and picked by the
  // decided bin in the storage itself, so the bin meets only the last select before the registers.
  logic [1:0]  write_level;
  logic [3:0]  write_position;
  logic [1:0]  write_state;
  logic [3:0]  write_state_position;
  logic [15:0] write_sign_mask;
  logic [15:0] write_sign_value;
  logic        clear_levels;
  logic        clear_template;
  logic        value_write;
  logic        value_state_write;
  logic [1:0]  store_level;
  logic [15:0] store_value [2];
  logic [1:0]  store_state;
  logic [1:0]  store_template;

  always_comb begin
    write_level = 2'b00;
    write_position = level_position[0];
    write_state = 2'b00;
    write_state_position = state_position[0];
    write_sign_mask = 16'd0;
    write_sign_value = 16'd0;
    if (go) begin
      if (s.step == ITEMS) begin
        if (item_sign_write) begin
          write_sign_mask = one_hot(raster_of(sign_position));
          write_sign_value = {16{bypass_bins_q[0]}};
        end
      end else begin
        write_level = {level_write[1], level_write[0]};
        write_state = {state_write[1], state_write[0]};
        if (sign_write_flag[decided]) begin
          write_sign_mask = one_hot(raster_of(s.n));
          write_sign_value = {16{bin}};
        end
        if (s.step == SIGNS) begin
          for (int k = 0; k < 4; k++) begin
            if (sign_valid[k]) begin
              write_sign_mask[raster_of(sign_pick[k])] = 1'b1;
              write_sign_value[raster_of(sign_pick[k])] = bypass_bins[k];
            end
          end
        end
      end
    end
  end

  // The value stage writes whatever the syntax does in its cycle
  always_comb begin
    value_write = value_valid;
    value_state_write = value_valid && !ts_coding && !remainder_pass2;
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      store_level[b] = write_level[b] || value_write;
      store_value[b] = value_write ? item_value : level_value[b];
      store_state[b] = write_state[b] || value_state_write;
      store_template[b] = go && template_write[b];
    end
  end

  // A subblock flag clears the levels whatever its bin, which keeps the bin off the clear of some
  // 300 registers. The levels are zero there in any case, because the only steps that lead to it,
  // the subblock end and a skipped subblock flag, have cleared them and nothing writes in between.
  assign clear_levels = go && ((s.step == SB_END) || (s.step == BLOCK) || (s.step == SB_FLAG));
  assign clear_template = go && (s.step == BLOCK);

  // Subblock edges to the template store

  always_comb begin
    template_row = 68'd0;
    template_column = 68'd0;
    if (ts_coding) begin
      for (int k = 0; k < 4; k++) begin
        template_row[17 * k +: 17] = {sign[4 * k + 3], level[4 * k + 3]};
        template_column[17 * k +: 17] = {sign[12 + k], level[12 + k]};
      end
    end else begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 2; c++) begin
          template_row[6 * (2 * r + c) +: 6] = clip6(level[4 * r + c]);
        end
      end
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < 4; c++) begin
          template_column[6 * (4 * r + c) +: 6] = clip6(level[4 * r + c]);
        end
      end
    end
  end

  rdec_template neighbours (
    .clk               (clk),
    .clear             (clear_template),
    .sb_x              (s.xs),
    .sb_y              (s.ys),
    .row_entry         (row_entry),
    .column_entry      (column_entry),
    .corner            (corner),
    .next_x            (next_x),
    .next_y            (next_y),
    .next_row_coded    (next_row_coded),
    .next_column_coded (next_column_coded),
    .next_row_entry    (next_row_entry),
    .next_column_entry (next_column_entry),
    .next_corner       (next_corner),
    .decided           (decided),
    .write             (store_template),
    .write_coded       ({template_coded[1], template_coded[0]}),
    .write_row         (template_row),
    .write_column      (template_column)
  );

  logic [23:0] record;

  assign record = unit_record | {5'd0, error, 7'd0, skip_flags, 8'd0};

  rdec_level_assembly levels (
    .clk             (clk),
    .rst             (rst),
    .decided         (decided),
    .clear           (clear_levels),
    .level_write     (store_level),
    .level_position  (value_write ? raster_of(remainder_item) : write_position),
    .level_value     (store_value),
    .state_write     (store_state),
    .state_position  (value_state_write ? raster_of(remainder_item) : write_state_position),
    .state_value     (value_state_write ? dec_state : s.qstate),
    .sign_write      (write_sign_mask),
    .sign_value      (write_sign_value),
    .level           (level),
    .sign            (sign),
    .emit_subblock   (go && (s.step == SB_END) && s.coded),
    .emit_unit       (go && (s.step == UNIT_END)),
    .dependent       (dependent && !ts_coding),
    .hidden          (hidden),
    .hidden_position (hidden_raster),
    .comp            (s.block),
    .sb_x            ({1'b0, s.xs}),
    .sb_y            ({1'b0, s.ys}),
    .log2_width      (log2_width),
    .log2_height     (log2_height),
    .qp              ((skip_flags[s.block] && (block_qp < {1'b0, descriptor[48:43]})) ? {1'b0, descriptor[48:43]} : block_qp),
    .transform_skip  (skip_flags[s.block]),
    .unit_record     (record),
    .beat_free       (beat_free),
    .overflow        (level_overflow),
    .dq_valid        (dq_valid),
    .dq_ready        (dq_ready),
    .dq_unit_end     (dq_unit_end),
    .dq_level        (dq_level),
    .dq_comp         (dq_comp),
    .dq_xs           (dq_xs),
    .dq_ys           (dq_ys),
    .dq_log2w        (dq_log2w),
    .dq_log2h        (dq_log2h),
    .dq_qp           (dq_qp),
    .dq_ts           (dq_ts),
    .dq_dep_quant    (dq_dep_quant),
    .dq_unit         (dq_unit)
  );

endmodule
