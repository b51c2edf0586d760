// Unit bench of the datapath from the dequantization input to the reconstruction port.
module rdec_datapath_tb;

  // SETTINGS
  int seed = 1;
  int units = 300;
  int coef_stall_percent = 0;
  int rec_stall_percent = 0;
  int transform_delay = 1;
  int sustained = 0;
  int tiny = 0;               // only 4x4 and 8x4 luma units, to fill the return's unit queue
  int max_cycles = 2000000;
  int corrupt = -1;           // returned word whose info is altered, to see the checks fail

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = ~clk;

  // DEVICE
  logic         dq_valid;
  logic         dq_ready;
  logic         dq_unit_end;
  logic [255:0] dq_level;
  logic [1:0]   dq_comp;
  logic [3:0]   dq_xs;
  logic [3:0]   dq_ys;
  logic [2:0]   dq_log2w;
  logic [2:0]   dq_log2h;
  logic [6:0]   dq_qp;
  logic         dq_ts;
  logic         dq_dep_quant;
  logic [23:0]  dq_unit;

  logic         coef_valid;
  logic         coef_ready;
  logic         coef_unit_end;
  logic [255:0] coef_data;
  logic [1:0]   coef_comp;
  logic [3:0]   coef_xs;
  logic [3:0]   coef_ys;
  logic [2:0]   coef_log2w;
  logic [23:0]  coef_unit;

  logic         xfm_coef_valid;
  logic         xfm_coef_ready;
  logic [255:0] xfm_coef_data;
  logic [23:0]  xfm_coef_info;
  logic         xfm_res_valid;
  logic         xfm_res_ready;
  logic [255:0] xfm_res_data;
  logic [23:0]  xfm_res_info;

  logic         ts_valid;
  logic         ts_ready;
  logic [255:0] ts_data;
  logic [23:0]  ts_info;
  logic         unit_push;
  logic [23:0]  unit_record;
  logic         unit_space;
  logic [1:0]   half_full;
  logic         coef_stall;

  logic         ret_valid;
  logic         ret_ready;
  logic [255:0] ret_data;
  logic [23:0]  ret_info;
  logic         ret_last_block;
  logic         ret_joint;
  logic [255:0] ret_second_data;
  logic [23:0]  ret_second_info;
  logic         evt_order;

  logic         rec_valid;
  logic         rec_ready;
  logic [255:0] rec_data;
  logic [23:0]  rec_info;
  logic         fifo_nonempty;
  logic         rec_stall;

  rdec_dequant #(.LANES(`LANES)) dequant (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .dq_valid(dq_valid), .dq_ready(dq_ready), .dq_unit_end(dq_unit_end), .dq_level(dq_level), .dq_comp(dq_comp),
    .dq_xs(dq_xs), .dq_ys(dq_ys), .dq_log2w(dq_log2w), .dq_log2h(dq_log2h), .dq_qp(dq_qp), .dq_ts(dq_ts),
    .dq_dep_quant(dq_dep_quant), .dq_unit(dq_unit),
    .coef_valid(coef_valid), .coef_ready(coef_ready), .coef_unit_end(coef_unit_end), .coef_data(coef_data),
    .coef_comp(coef_comp), .coef_xs(coef_xs), .coef_ys(coef_ys), .coef_log2w(coef_log2w),
    .coef_unit(coef_unit));

  rdec_coef_buffer coef_buffer (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .in_valid(coef_valid), .in_ready(coef_ready), .in_unit_end(coef_unit_end), .in_data(coef_data), .in_comp(coef_comp),
    .in_xs(coef_xs), .in_ys(coef_ys), .in_log2w(coef_log2w), .in_unit(coef_unit),
    .xfm_coef_valid(xfm_coef_valid), .xfm_coef_ready(xfm_coef_ready), .xfm_coef_data(xfm_coef_data),
    .xfm_coef_info(xfm_coef_info), .ts_valid(ts_valid), .ts_ready(ts_ready), .ts_data(ts_data), .ts_info(ts_info),
    .unit_push(unit_push), .unit_record(unit_record), .unit_space(unit_space),
    .half_full(half_full), .coef_stall(coef_stall));

  rdec_residual_return residual_return (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .xfm_res_valid(xfm_res_valid), .xfm_res_ready(xfm_res_ready), .xfm_res_data(xfm_res_data), .xfm_res_info(xfm_res_info),
    .ts_valid(ts_valid), .ts_ready(ts_ready), .ts_data(ts_data), .ts_info(ts_info),
    .unit_push(unit_push), .unit_record(unit_record), .unit_space(unit_space),
    .out_valid(ret_valid), .out_ready(ret_ready), .out_data(ret_data), .out_info(ret_info),
    .out_last_block(ret_last_block), .out_joint(ret_joint), .out_second_data(ret_second_data),
    .out_second_info(ret_second_info), .evt_order(evt_order));

  rdec_recon_fifo recon_fifo (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .in_valid(ret_valid), .in_ready(ret_ready), .in_data(ret_data), .in_info(ret_info), .in_last_block(ret_last_block),
    .in_joint(ret_joint), .in_second_data(ret_second_data), .in_second_info(ret_second_info),
    .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data), .rec_info(rec_info),
    .nonempty(fifo_nonempty), .rec_stall(rec_stall));

  // REFERENCE ARITHMETIC, AS IN THE MODEL
  function automatic int clip16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int dequantize(int level, int log2w, int log2h, int qp, bit ts, bit dep_quant);
    int level_scale [2][6] = '{'{40, 45, 51, 57, 64, 72}, '{57, 64, 72, 80, 90, 102}};
    int rect;
    int bd_shift;
    int qp_scale;
    longint scale;
    rect = (((log2w + log2h) & 1) == 1 && !ts) ? 1 : 0;
    bd_shift = ts ? 10 : 10 + rect + ((log2w + log2h) >> 1) - 5 + int'(dep_quant);
    qp_scale = qp + int'(dep_quant && !ts);
    scale = longint'(16 * level_scale[rect][qp_scale % 6]) << (qp_scale / 6);
    return clip16((longint'(level) * scale + ((longint'(1) << bd_shift) >> 1)) >>> bd_shift);
  endfunction

  function automatic int joint_other(int r, int mode, bit sign);
    longint c;
    c = sign ? -longint'(r) : longint'(r);
    return (mode == 2) ? clip16(c) : clip16(c >>> 1);
  endfunction

  // STIMULUS AND EXPECTATION
  typedef struct packed {
    logic         unit_end;
    logic [255:0] level;
    logic [1:0]   comp;
    logic [3:0]   xs;
    logic [3:0]   ys;
    logic [2:0]   log2w;
    logic [2:0]   log2h;
    logic [6:0]   qp;
    logic         ts;
    logic         dep_quant;
    logic [23:0]  unit;
  } beat_t;

  typedef struct packed {
    logic [255:0] data;
    logic [23:0]  info;
  } word_t;

  beat_t beats [$];
  word_t expected [$];
  int    expected_units = 0;
  int    unit_sequence = 0;

  function automatic logic [23:0] make_info(int comp, int xs, int ys, int log2w, int log2h, bit first, bit last,
                                            bit unit_last, bit ts, bit joint, int seq);
    return {3'(seq), joint, ts, unit_last, last, first, 3'(log2h), 3'(log2w), 4'(ys), 4'(xs), 2'(comp)};
  endfunction

  int random_level_limit = 40;

  function automatic int random_level();
    int r;
    r = $urandom % 100;
    if (r < 50) return 0;
    if (r < 97) return int'($urandom % (2 * random_level_limit + 1)) - random_level_limit;
    return int'($urandom % 65536) - 32768;
  endfunction

  // Coded coefficients of one block, dequantized, at (16 * ys + xs) * 16 + k; others stay zero
  typedef int block_t [];

  task automatic make_block(input int comp, input int log2w, input int log2h, input bit ts, input bit coded,
                            input int part, input int coded_limit, ref block_t values);
    int qp;
    bit dep_quant;
    int width;
    int height;
    int order [$];
    beat_t beat;
    width = 1 << (log2w - 2);
    height = 1 << (log2h - 2);
    qp = int'($urandom % 64);
    dep_quant = ts ? 1'b0 : 1'($urandom % 2);
    values = new[4096];
    if (!coded) return;
    for (int y = 0; y < ((height > 8) ? 8 : height); y++) begin
      for (int x = 0; x < ((width > 8) ? 8 : width); x++) begin
        if (($urandom % 100) < 40 || (x == 0 && y == 0)) order.push_back(y * 16 + x);
      end
    end
    order.shuffle();
    while (order.size() > coded_limit) void'(order.pop_back());
    foreach (order[i]) begin
      beat = '0;
      beat.comp = 2'(comp);
      beat.xs = 4'(order[i] % 16);
      beat.ys = 4'(order[i] / 16);
      beat.log2w = 3'(log2w);
      beat.log2h = 3'(log2h);
      beat.qp = 7'(qp);
      beat.ts = ts;
      beat.dep_quant = dep_quant;
      for (int k = 0; k < 16; k++) begin
        int level;
        int coefficient;
        int index;
        level = random_level();
        beat.level[16 * k +: 16] = 16'(level);
        coefficient = dequantize(level, log2w, log2h, qp, ts, dep_quant);
        index = (16 * int'(beat.ys) + int'(beat.xs)) * 16 + k;
        values[index] = coefficient;
      end
      beats.push_back(beat);
    end
  endtask

  task automatic expect_block(ref block_t values, input int comp, input int log2w, input int log2h, input bit ts,
                              input bit joint, input bit unit_last, input int seq);
    word_t word;
    for (int y = 0; y < (1 << (log2h - 2)); y++) begin
      for (int x = 0; x < (1 << (log2w - 2)); x++) begin
        for (int k = 0; k < 16; k++) begin
          int v;
          v = values[(16 * y + x) * 16 + k];
          word.data[16 * k +: 16] = 16'(v);
        end
        word.info = make_info(comp, x, y, log2w, log2h, x == 0 && y == 0,
                              x == (1 << (log2w - 2)) - 1 && y == (1 << (log2h - 2)) - 1,
                              unit_last && x == (1 << (log2w - 2)) - 1 && y == (1 << (log2h - 2)) - 1,
                              ts, joint, seq);
        expected.push_back(word);
      end
    end
  endtask

  task automatic expect_joint(ref block_t values, input int coded_comp, input int log2w, input int log2h,
                              input bit ts, input int mode, input bit sign, input int seq);
    word_t word;
    for (int pass = 1; pass <= 2; pass++) begin
      for (int y = 0; y < (1 << (log2h - 2)); y++) begin
        for (int x = 0; x < (1 << (log2w - 2)); x++) begin
          bit last;
          last = x == (1 << (log2w - 2)) - 1 && y == (1 << (log2h - 2)) - 1;
          for (int k = 0; k < 16; k++) begin
            int v;
            v = values[(16 * y + x) * 16 + k];
              if (pass != coded_comp) v = joint_other(v, mode, sign);
            word.data[16 * k +: 16] = 16'(v);
          end
          word.info = make_info(pass, x, y, log2w, log2h, x == 0 && y == 0, last, pass == 2 && last, ts, 1'b1, seq);
          expected.push_back(word);
        end
      end
    end
  endtask

  // One unit: beats to send and words to expect
  task automatic make_unit(input int log2w, input int log2h, input bit luma, input bit chroma, input bit joint,
                           input int part, input bit group_end, input bit error, input int coded_limit);
    bit ts_y;
    bit ts_cb;
    bit ts_cr;
    int mode;
    bit sign;
    bit cbf_y;
    bit cbf_cb;
    bit cbf_cr;
    block_t luma_values;
    block_t cb_values;
    block_t cr_values;
    beat_t beat;
    int seq;
    seq = unit_sequence % 8;
    unit_sequence++;
    ts_y = luma && log2w <= 5 && log2h <= 5 && ($urandom % 4 == 0);
    ts_cb = chroma && ($urandom % 5 == 0);
    ts_cr = chroma && ($urandom % 5 == 0);
    mode = 1 + int'($urandom % 3);
    sign = 1'($urandom % 2);
    cbf_y = luma && ($urandom % 8 != 0);
    cbf_cb = chroma && ($urandom % 4 != 0);
    cbf_cr = chroma && ($urandom % 4 != 0);
    if (sustained) begin
      ts_y = 0;
      ts_cb = 0;
      ts_cr = 0;
    end
    if (error) begin
      ts_y = 0;
      ts_cb = 0;
      ts_cr = 0;
    end else begin
      if (luma) make_block(0, log2w, log2h, ts_y, cbf_y, part, coded_limit, luma_values);
      if (chroma && joint) begin
        if (mode == 3) make_block(2, log2w - 1, log2h - 1, ts_cr, 1'b1, part, 64, cr_values);
        else make_block(1, log2w - 1, log2h - 1, ts_cb, 1'b1, part, 64, cb_values);
      end else if (chroma) begin
        make_block(1, log2w - 1, log2h - 1, ts_cb, cbf_cb, part, 64, cb_values);
        make_block(2, log2w - 1, log2h - 1, ts_cr, cbf_cr, part, 64, cr_values);
      end
    end
    beat = '0;
    beat.unit_end = 1'b1;
    beat.unit = {2'b00, 3'(seq), error, group_end, 2'(part), sign, 2'(joint ? mode : 0), joint, ts_cr, ts_cb, ts_y,
                 chroma, luma, 3'(log2h), 3'(log2w)};
    beats.push_back(beat);
    if (error || (!luma && !chroma)) return;
    expected_units++;
    if (luma) expect_block(luma_values, 0, log2w, log2h, ts_y, 1'b0, !chroma, seq);
    if (chroma && joint) begin
      if (mode == 3) expect_joint(cr_values, 2, log2w - 1, log2h - 1, ts_cr, mode, sign, seq);
      else expect_joint(cb_values, 1, log2w - 1, log2h - 1, ts_cb, mode, sign, seq);
    end else if (chroma) begin
      expect_block(cb_values, 1, log2w - 1, log2h - 1, ts_cb, 1'b0, 1'b0, seq);
      expect_block(cr_values, 2, log2w - 1, log2h - 1, ts_cr, 1'b0, 1'b1, seq);
    end
  endtask

  task automatic make_stimulus();
    for (int u = 0; u < units; u++) begin
      int kind;
      kind = int'($urandom % 100);
      if (sustained) begin
        make_unit(6, 6, 1'b1, 1'b1, (u % 4) == 3, 0, 1'b1, 1'b0, 12);
      end else if (tiny) begin
        make_unit(2 + int'($urandom % 2), 2, 1'b1, 1'b0, 1'b0, 0, 1'b1, 1'b0, 64);
      end else if (kind < 10) begin
        // Intra subpartitions: up to four units in one half, chroma only in the last
        int count;
        int log2w;
        int log2h;
        count = 2 + int'($urandom % 3);
        log2w = 3 + int'($urandom % 3);
        log2h = 9 - log2w - int'($urandom % 2);
        if (log2h < 2) log2h = 2;
        for (int p = 0; p < count; p++) begin
          make_unit(log2w, log2h, 1'b1, p == count - 1 && log2w >= 3 && log2h >= 3, 1'b0, p, p == count - 1, 1'b0, 32);
        end
      end else if (kind < 13) begin
        make_unit(3, 3, 1'b1, 1'b1, 1'b0, 0, 1'b1, 1'b1, 64);
      end else if (kind < 18) begin
        make_unit(3 + int'($urandom % 4), 3 + int'($urandom % 4), 1'b0, 1'b1, 1'($urandom % 2), 0, 1'b1, 1'b0, 64);
      end else begin
        int log2w;
        int log2h;
        bit chroma;
        log2w = 2 + int'($urandom % 5);
        log2h = 2 + int'($urandom % 5);
        chroma = log2w >= 3 && log2h >= 3 && ($urandom % 3 != 0);
        make_unit(log2w, log2h, 1'b1, chroma, chroma && ($urandom % 3 == 0), 0, 1'b1, 1'b0, 64);
      end
    end
  endtask

  // DRIVERS
  always_ff @(posedge clk) begin
    if (rst) begin
      dq_valid <= 1'b0;
    end else if (!dq_valid || dq_ready) begin
      if (beats.size() != 0 && ($urandom % 100) >= 3) begin
        beat_t beat;
        beat = beats.pop_front();
        dq_valid <= 1'b1;
        dq_unit_end <= beat.unit_end;
        dq_level <= beat.level;
        dq_comp <= beat.comp;
        dq_xs <= beat.xs;
        dq_ys <= beat.ys;
        dq_log2w <= beat.log2w;
        dq_log2h <= beat.log2h;
        dq_qp <= beat.qp;
        dq_ts <= beat.ts;
        dq_dep_quant <= beat.dep_quant;
        dq_unit <= beat.unit;
      end else begin
        dq_valid <= 1'b0;
      end
    end
  end

  // Transform stand-in: identity, in order, with a fixed delay and random back-pressure
  word_t  in_transform [$];
  int     returned = 0;
  longint arrival [$];
  longint cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    xfm_coef_ready <= !rst && (($urandom % 100) >= coef_stall_percent);
    rec_ready <= !rst && (($urandom % 100) >= rec_stall_percent);
    if (xfm_coef_valid && xfm_coef_ready) begin
      in_transform.push_back('{xfm_coef_data, xfm_coef_info});
      arrival.push_back(cycle);
    end
    if (rst) begin
      xfm_res_valid <= 1'b0;
    end else if (!xfm_res_valid || xfm_res_ready) begin
      if (in_transform.size() != 0 && arrival[0] + transform_delay <= cycle && ($urandom % 100) >= coef_stall_percent) begin
        word_t word;
        word = in_transform.pop_front();
        void'(arrival.pop_front());
        xfm_res_valid <= 1'b1;
        xfm_res_data <= word.data;
        xfm_res_info <= word.info ^ ((returned == corrupt) ? 24'h000004 : 24'h0);
        returned <= returned + 1;
      end else begin
        xfm_res_valid <= 1'b0;
      end
    end
  end

  // CHECKS
  int     errors = 0;
  int     received = 0;
  int     received_units = 0;
  int     order_events = 0;
  longint unit_end_cycle [$];
  realtime worst_latency = 0.0;

  // Handshake rules on both outputs
  logic         coef_hold;
  logic [279:0] coef_held;
  logic         rec_hold;
  logic [279:0] rec_held;

  always_ff @(posedge clk) begin
    coef_hold <= xfm_coef_valid && !xfm_coef_ready;
    coef_held <= {xfm_coef_data, xfm_coef_info};
    rec_hold <= rec_valid && !rec_ready;
    rec_held <= {rec_data, rec_info};
    if (coef_hold && (!xfm_coef_valid || {xfm_coef_data, xfm_coef_info} != coef_held)) begin
      errors++;
      $display("ERROR cycle %0d: xfm_coef changed while stalled", cycle);
    end
    if (rec_hold && (!rec_valid || {rec_data, rec_info} != rec_held)) begin
      errors++;
      $display("ERROR cycle %0d: rec changed while stalled", cycle);
    end
    if (evt_order) order_events++;
  end

  // Coverage of the rare paths
  int coef_rewinds = 0;
  int fifo_rewinds = 0;
  int fifo_writes = 0;
  int hold_loads = 0;
  int ts_words = 0;
  int fifo_peak = 0;
  int queue_full = 0;

  always_ff @(posedge clk) begin
    coef_rewinds <= coef_rewinds + int'(coef_buffer.rewind);
    fifo_rewinds <= fifo_rewinds + int'(recon_fifo.rewind);
    fifo_writes <= fifo_writes + int'(recon_fifo.write | recon_fifo.write_second);
    hold_loads <= hold_loads + int'(recon_fifo.hold_load);
    ts_words <= ts_words + int'(ts_valid & ts_ready);
    if (int'(recon_fifo.count) > fifo_peak) fifo_peak <= int'(recon_fifo.count);
    queue_full <= queue_full + int'(coef_buffer.announce_open & ~unit_space);
  end

  // Read latency, from the slice-0 read to the word at the transform port
  logic [23:0] last_port_info;
  logic        last_port_valid;

  always @(posedge clk) begin
    if (xfm_coef_valid && !(last_port_valid && coef_hold) && xfm_coef_data[63:0] != 64'd0) begin
      realtime read_at;
      read_at = rdec_probe_pkg::last_coef_read(xfm_coef_data[63:0]);
      if (read_at >= 0.0 && $realtime - read_at > worst_latency) worst_latency = $realtime - read_at;
      if (trace != 0 && read_at >= 0.0 && $realtime - read_at > 2.01) begin
        $display("%0d latency %0.1f info %06h data %016h", cycle, $realtime - read_at, xfm_coef_info, xfm_coef_data[63:0]);
      end
    end
    last_port_valid <= xfm_coef_valid;
  end

  always_ff @(posedge clk) begin
    if (rec_valid && rec_ready) begin
      word_t want;
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR cycle %0d: unexpected word info %06h", cycle, rec_info);
      end else begin
        want = expected.pop_front();
        if (rec_info != want.info || rec_data != want.data) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR cycle %0d word %0d: info %06h want %06h", cycle, received, rec_info, want.info);
            for (int k = 0; k < 16; k++) begin
              if (rec_data[16 * k +: 16] != want.data[16 * k +: 16]) begin
                $display("  sample %0d: %0d want %0d", k, $signed(rec_data[16 * k +: 16]), $signed(want.data[16 * k +: 16]));
              end
            end
          end
        end
      end
      received++;
      if (rec_info[18]) begin
        received_units++;
        unit_end_cycle.push_back(cycle);
      end
    end
  end

  int trace = 0;

  always @(posedge clk) begin
    if (trace != 0 && cycle < trace) begin
      $display("%0d dq %b%b cf %b%b end%b hf %b pos v%b r%b h%b b%0d x%0d y%0d s%0d B%b o%0d C%0d xc %b%b %06h ts %b%b xr %b%b ret %b%b rec %b%b %06h q%0d ws%b",
        cycle, dq_valid, dq_ready, coef_valid, coef_ready, coef_unit_end, half_full,
        coef_buffer.transform_walk.valid, coef_buffer.transform_walk.reload, coef_buffer.transform_half,
        coef_buffer.transform_walk.block, coef_buffer.transform_walk.xs, coef_buffer.transform_walk.ys,
        coef_buffer.position_serial, coef_buffer.bypass_launch, coef_buffer.bypass_owed,
        coef_buffer.commit_serial, xfm_coef_valid, xfm_coef_ready, xfm_coef_info, ts_valid, ts_ready,
        xfm_res_valid, xfm_res_ready, ret_valid, ret_ready, rec_valid, rec_ready, rec_info,
        residual_return.queue_count, residual_return.walk_valid);
      if (trace < 0 || cycle >= -trace) begin end
      $display("    fifo in %b%b j%b %06h offer %0d cnt %0d hold %b jf %b spare %b rd %b here %b rew %b runs %0d ri %06h",
        ret_valid, ret_ready, ret_joint, ret_info, recon_fifo.offer, recon_fifo.count, recon_fifo.hold_valid,
        recon_fifo.joint_fill, recon_fifo.spare_valid, recon_fifo.read, recon_fifo.read_here, recon_fifo.rewind,
        recon_fifo.run_count, recon_fifo.head_info);
    end
  end

  logic last_transform_half;
  logic last_bypass_half;
  always @(posedge clk) begin
    if (trace != 0) begin
      if (coef_buffer.write_end && coef_unit[17]) $display("%0d write group end half %0d units %0d", cycle, coef_buffer.write_half, coef_buffer.write_units);
      if (coef_buffer.transform_half != last_transform_half) $display("%0d transform half %0d rewind %b pass %b", cycle, coef_buffer.transform_half, coef_buffer.rewind, coef_buffer.transform_pass);
      if (coef_buffer.bypass_half != last_bypass_half) $display("%0d bypass half %0d pass %b", cycle, coef_buffer.bypass_half, coef_buffer.bypass_pass);
      if (coef_buffer.release_half != 0) $display("%0d release %b", cycle, coef_buffer.release_half);
    end
    last_transform_half <= coef_buffer.transform_half;
    last_bypass_half <= coef_buffer.bypass_half;
  end

  initial begin
    void'($value$plusargs("trace=%d", trace));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("units=%d", units));
    void'($value$plusargs("coef_stall=%d", coef_stall_percent));
    void'($value$plusargs("rec_stall=%d", rec_stall_percent));
    void'($value$plusargs("delay=%d", transform_delay));
    void'($value$plusargs("sustained=%d", sustained));
    void'($value$plusargs("tiny=%d", tiny));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($urandom(seed));
    make_stimulus();
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    while (received_units < expected_units && cycle < max_cycles) @(posedge clk);
    repeat (50) @(posedge clk);
    if (expected.size() != 0) begin
      errors++;
      $display("ERROR: %0d words never arrived", expected.size());
    end
    if (order_events != 0) begin
      errors++;
      $display("ERROR: %0d order events", order_events);
    end
    if (worst_latency > 3.0 + 0.001) begin
      errors++;
      $display("ERROR: read to port took %0.1f cycles", worst_latency);
    end
    if (sustained && unit_end_cycle.size() > 8) begin
      real average;
      average = real'(unit_end_cycle[unit_end_cycle.size() - 1] - unit_end_cycle[3]) / real'(unit_end_cycle.size() - 4);
      $display("FIGURE unit_cycles %0.1f", average);
      if (trace != 0) foreach (unit_end_cycle[i]) $display("unit end %0d", unit_end_cycle[i]);
      if (average > 384.0) begin
        errors++;
        $display("ERROR: %0.1f cycles per unit", average);
      end
    end
    $display("seed %0d: %0d units, %0d words, read to port %0.1f cycles, %0d errors", seed, received_units, received,
             worst_latency, errors);
    $display("  coverage: %0d buffer rewinds, %0d bypass words, %0d FIFO writes, peak %0d words, %0d held, %0d FIFO rewinds, %0d cycles unit queue full",
             coef_rewinds, ts_words, fifo_writes, fifo_peak, hold_loads, fifo_rewinds, queue_full);
    $display("%s", (errors == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
