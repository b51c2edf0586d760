// Unit bench of rdec_entropy against the reference model's vectors of one case.
module rdec_entropy_tb;

  // CASE FILES
  string       case_dir;
  string       expect_file;
  int          seed;
  int          stall_percent;
  int          word_gap_percent;
  logic [31:0] meta [8];
  logic [63:0] tu_words [4096];
  logic [63:0] ad_words [1024];
  logic [127:0] bs_words [65536];
  logic [63:0] ret_words [1024];
  logic [319:0] dq_words [65536];
  int          descriptor_count;
  int          unit_count;
  int          beat_count;

  // DUT
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         prs_tu_valid = 1'b0;
  logic         prs_tu_ready;
  logic [63:0]  prs_tu_data = '0;
  logic         prs_bs_valid = 1'b0;
  logic         prs_bs_ready;
  logic [127:0] prs_bs_data = '0;
  logic         prs_ad_valid = 1'b0;
  logic         prs_ad_ready;
  logic [8:0]   prs_ad_range = '0;
  logic [8:0]   prs_ad_offset = '0;
  logic [6:0]   prs_ad_bitpos = '0;
  logic         prs_ret_valid;
  logic         prs_ret_ready = 1'b0;
  logic [8:0]   prs_ret_range;
  logic [8:0]   prs_ret_offset;
  logic [19:0]  prs_ret_bitpos;
  logic [7:0]   prs_ret_flags;
  logic         dq_valid;
  logic         dq_ready = 1'b0;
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
  logic         evt_unit;
  logic         evt_opcode;
  logic         evt_bad_unit;
  logic         evt_decode;
  logic         evt_bin;
  logic         evt_bubble;
  logic         busy;

  rdec_entropy dut (.*, .scan_en(1'b0));

  always #5 clk = ~clk;

  // COUNTERS
  int errors = 0;
  int cycles = 0;
  int bin_total = 0;
  int bubbles = 0;
  int returns = 0;
  int beats = 0;
  int opcodes = 0;
  int busy_cycles = 0;
  int bypass_cycles = 0;
  int bad_units = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (evt_bin) bin_total <= bin_total + 1;
    if (evt_bubble) bubbles <= bubbles + 1;
    if (evt_opcode) opcodes <= opcodes + 1;
    if (busy) busy_cycles <= busy_cycles + 1;
    if (dut.bypass_go) bypass_cycles <= bypass_cycles + 1;
    if (evt_bad_unit) bad_units <= bad_units + 1;
  end

  // DESCRIPTORS
  initial begin
    int k;
    k = 0;
    wait (!rst);
    while (k < descriptor_count) begin
      @(negedge clk);
      prs_tu_valid = 1'b1;
      prs_tu_data = tu_words[k];
      @(posedge clk);
      if (prs_tu_ready) k++;
    end
    @(negedge clk);
    prs_tu_valid = 1'b0;
  end

  // PARSER: STATE, WORDS AND RETURNS
  initial begin
    int word;
    word = 0;
    wait (!rst);
    for (int u = 0; u < unit_count; u++) begin
      int sent;
      int count;
      @(negedge clk);
      prs_ad_valid = 1'b1;
      prs_ad_range = ad_words[u][8:0];
      prs_ad_offset = ad_words[u][17:9];
      prs_ad_bitpos = ad_words[u][24:18];
      do @(posedge clk); while (!prs_ad_ready);
      @(negedge clk);
      prs_ad_valid = 1'b0;
      count = int'(ad_words[u][63:32]);
      sent = 0;
      fork
        begin
          while (sent < count) begin
            @(negedge clk);
            // The parser may leave gaps between words, never inside a transfer
            while ((word_gap_percent > 0) && ($urandom_range(99) < word_gap_percent)) begin
              prs_bs_valid = 1'b0;
              @(negedge clk);
            end
            prs_bs_valid = 1'b1;
            prs_bs_data = bs_words[word + sent];
            @(posedge clk);
            if (prs_bs_ready) sent++;
          end
          @(negedge clk);
          prs_bs_valid = 1'b0;
        end
        begin
          logic taken;
          taken = 1'b0;
          while (!taken) begin
            @(negedge clk);
            prs_ret_ready = ($urandom_range(99) >= stall_percent);
            @(posedge clk);
            if (prs_ret_valid && prs_ret_ready) begin
              logic [63:0] got;
              taken = 1'b1;
              got = {18'd0, prs_ret_flags, prs_ret_bitpos, prs_ret_offset, prs_ret_range};
              returns++;
              if (got != ret_words[u]) begin
                errors++;
                $display("RETURN MISMATCH unit %0d: got range %0d offset %0d bitpos %0d flags %02x, expected range %0d offset %0d bitpos %0d flags %02x",
                         u, prs_ret_range, prs_ret_offset, prs_ret_bitpos, prs_ret_flags,
                         ret_words[u][8:0], ret_words[u][17:9], ret_words[u][37:18], ret_words[u][45:38]);
              end
            end
          end
          @(negedge clk);
          prs_ret_ready = 1'b0;
        end
      join
      word += count;
    end
  end

  // BIN TRACE
  int trace_unit = -1;

  always @(posedge clk) begin
    if ((trace_unit >= 0) && (returns == trace_unit)) begin
      if (dut.context_go) begin
        $display("C slot %0d step %0d n %0d bin %0d r %0d o %0d", dut.contexts.state_slot, dut.control.s.step, dut.control.s.n,
                 dut.bin, dut.range, dut.offset);
      end
      if (dut.bypass_go) begin
        $display("B count %0d used %0d bins %b r %0d o %0d", dut.bypass_count, dut.bypass_used, dut.bypass_bins, dut.range,
                 dut.offset);
      end
    end
  end

  // UNKNOWN VALUES
  // Only a four-state simulator can see these: handshakes after reset, and returned data with its valid.
  // The XOR reduction is used because Icarus 13 reports every concatenation as unknown to $isunknown.
  logic [11:0]  handshakes;
  logic [45:0]  returned;
  logic [305:0] beat;

  assign handshakes = {prs_tu_ready, prs_bs_ready, prs_ad_ready, prs_ret_valid, dq_valid, evt_unit, evt_opcode,
                       evt_bad_unit, evt_decode, evt_bin, evt_bubble, busy};
  assign returned = {prs_ret_range, prs_ret_offset, prs_ret_bitpos, prs_ret_flags};
  assign beat = {dq_unit_end, dq_level, dq_comp, dq_xs, dq_ys, dq_log2w, dq_log2h, dq_qp, dq_ts, dq_dep_quant, dq_unit};

  always @(posedge clk) begin
    if (!rst) begin
      if ((^handshakes) === 1'bx) begin
        errors++;
        $display("UNKNOWN HANDSHAKE or EVENT at cycle %0d", cycles);
      end
      if ((^returned) === 1'bx) begin
        errors++;
        $display("UNKNOWN RETURN at cycle %0d", cycles);
      end
      if (dq_valid && ((^beat) === 1'bx)) begin
        errors++;
        $display("UNKNOWN BEAT at cycle %0d", cycles);
      end
    end
  end

  // RICE WAIT
  // The residual control drops its Rice parameter if an item waits for bits while it waits for the
  // parameter, and the item then never ends. The cycle before that wait consumes no bits, so the
  // window must be valid in every such cycle.
  int rice_waits = 0;

  always @(posedge clk) begin
    if (!rst && (dut.control.s.step == 5'd14) && !dut.control.s.fresh && (dut.control.item_phase == 3'd7)) begin
      rice_waits++;
      if (!dut.bits_ready) begin
        errors++;
        $display("RICE WAIT WITHOUT BITS at cycle %0d", cycles);
      end
    end
  end

  // DEQUANTIZATION BEATS
  always @(negedge clk) begin
    dq_ready <= ($urandom_range(99) >= stall_percent);
  end

  always @(posedge clk) begin
    if (!rst && dq_valid && dq_ready) begin
      logic [319:0] got;
      got = {14'd0, dq_unit, dq_dep_quant, dq_ts, dq_qp, dq_log2h, dq_log2w, dq_ys, dq_xs, dq_comp, dq_unit_end, dq_level};
      if (beats >= beat_count) begin
        errors++;
        $display("EXTRA BEAT %0d: %080x", beats, got);
      end else if (got != dq_words[beats]) begin
        errors++;
        if (errors < 20) begin
          $display("BEAT MISMATCH %0d:\n  got      %080x\n  expected %080x", beats, got, dq_words[beats]);
        end
      end
      beats <= beats + 1;
    end
  end

  // RUN
  initial begin
    string path;
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case=DIR");
    if (!$value$plusargs("expect=%s", expect_file)) $fatal(1, "no +expect=FILE");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("gap=%d", word_gap_percent)) word_gap_percent = 0;
    if (!$value$plusargs("trace=%d", trace_unit)) trace_unit = -1;
    void'($urandom(seed));
    for (int k = 0; k < 65536; k++) dq_words[k] = '0;
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/tu.hex"}, tu_words);
    $readmemh({case_dir, "/ad.hex"}, ad_words);
    $readmemh({case_dir, "/bs.hex"}, bs_words);
    $readmemh({case_dir, "/ret.hex"}, ret_words);
    $readmemh(expect_file, dq_words);
    descriptor_count = int'(meta[0]);
    unit_count = int'(meta[1]);
    beat_count = 0;
    while ((beat_count < 65536) && (dq_words[beat_count] != '0)) beat_count++;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    fork
      begin
        wait ((returns == unit_count) && (beats == beat_count));
        repeat (20) @(posedge clk);
      end
      begin
        repeat (200000 + 2000 * unit_count) @(posedge clk);
        errors++;
        $display("TIMEOUT: %0d of %0d returns, %0d of %0d beats", returns, unit_count, beats, beat_count);
      end
    join_any
    if (beats != beat_count) begin
      errors++;
      $display("BEAT COUNT: %0d of %0d", beats, beat_count);
    end
    $display("rice waits: %0d", rice_waits);
    $display("RESULT %s: %0d units, %0d beats, %0d cycles, %0d busy, %0d context bins, %0d bypass cycles, %0d bubbles, %0d errors",
             (errors == 0) ? "PASS" : "FAIL", returns, beats, cycles, busy_cycles, bin_total, bypass_cycles, bubbles, errors);
    $finish;
  end

endmodule
