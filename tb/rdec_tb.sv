`timescale 1ns/1ps

module rdec_tb;

  import rdec_tb_pkg::*;

  // RUN SETTINGS
  string test = "workload";
  real period_ns = 1.111;
  real high_ns;
  real low_ns;
  real skew_ns = 0.2;
  int unsigned seed = 1;
  int watchdog_us = 200;
  int reset_edges = 2;        // edges after a mid-cycle reset before every port is closed
  int release_edges = 3;      // edges from a reset release to the first transfer it allows
  int first_word_gap = 0;     // cycles from each prs_ad transfer to the offer of the unit's first word
  int return_stall = 0;       // cycles each return waits with prs_ret_ready low
  int tail_words = 0;         // 1 offers a tail word with each prs_ad
  string reset_case = "small";  // case offered as the core_reset run releases the reset
  string cases_dir = "tests/cases/";

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic axi_clk_en = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  bit axi_running = 1'b1;     // the SoC's AXI clock toggles
  bit axi_phase = 1'b0;       // the SoC's AXI clock, divided from clk
  realtime last_edge = 0;
  realtime clock_rise = 0;
  realtime last_axi_edge = 0;
  longint cycle = 0;

  // PARSER PORTS
  logic prs_tu_valid;
  logic prs_tu_ready;
  logic [63:0] prs_tu_data;
  logic prs_bs_valid;
  logic prs_bs_ready;
  logic [127:0] prs_bs_data;
  logic prs_ad_valid;
  logic prs_ad_ready;
  logic [8:0] prs_ad_range;
  logic [8:0] prs_ad_offset;
  logic [6:0] prs_ad_bitpos;
  logic prs_ret_valid;
  logic prs_ret_ready;
  logic [8:0] prs_ret_range;
  logic [8:0] prs_ret_offset;
  logic [19:0] prs_ret_bitpos;
  logic [7:0] prs_ret_flags;

  // TRANSFORM PORTS
  logic xfm_coef_valid;
  logic xfm_coef_ready;
  logic [255:0] xfm_coef_data;
  logic [23:0] xfm_coef_info;
  logic xfm_res_valid;
  logic xfm_res_ready;
  logic [255:0] xfm_res_data;
  logic [23:0] xfm_res_info;

  // RECONSTRUCTION PORT
  logic rec_valid;
  logic rec_ready = 1'b0;
  logic [255:0] rec_data;
  logic [23:0] rec_info;

  // REGISTER PORT
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_irq;

  rdec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk_en     (axi_clk_en),
    .axi_aresetn    (axi_aresetn),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .prs_tu_valid   (prs_tu_valid),
    .prs_tu_ready   (prs_tu_ready),
    .prs_tu_data    (prs_tu_data),
    .prs_bs_valid   (prs_bs_valid),
    .prs_bs_ready   (prs_bs_ready),
    .prs_bs_data    (prs_bs_data),
    .prs_ad_valid   (prs_ad_valid),
    .prs_ad_ready   (prs_ad_ready),
    .prs_ad_range   (prs_ad_range),
    .prs_ad_offset  (prs_ad_offset),
    .prs_ad_bitpos  (prs_ad_bitpos),
    .prs_ret_valid  (prs_ret_valid),
    .prs_ret_ready  (prs_ret_ready),
    .prs_ret_range  (prs_ret_range),
    .prs_ret_offset (prs_ret_offset),
    .prs_ret_bitpos (prs_ret_bitpos),
    .prs_ret_flags  (prs_ret_flags),
    .xfm_coef_valid (xfm_coef_valid),
    .xfm_coef_ready (xfm_coef_ready),
    .xfm_coef_data  (xfm_coef_data),
    .xfm_coef_info  (xfm_coef_info),
    .xfm_res_valid  (xfm_res_valid),
    .xfm_res_ready  (xfm_res_ready),
    .xfm_res_data   (xfm_res_data),
    .xfm_res_info   (xfm_res_info),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .rec_info       (rec_info),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_irq        (axi_irq)
  );

  // CHECK ENABLES
  bit core_acted = 1'b0;      // the core reset has acted since time 0
  bit axi_acted = 1'b0;
  logic core_check;
  logic axi_check;
  logic core_reset;
  logic axi_reset;
  logic transform_released;

  assign core_check = core_acted && rst_n;
  assign axi_check = axi_acted && axi_aresetn;
  assign core_reset = !rst_n;
  assign axi_reset = !axi_aresetn;

  // A one-edge pulse on rst_n closes the ports two edges later, after rst_n has risen again. The
  // handshake rules therefore start again only once the synchronizer has passed the release.
  logic [1:0] rst_n_seen = 2'b00;   // rst_n at the last two clk edges
  logic rules_check;

  always @(posedge clk)
    rst_n_seen <= {rst_n_seen[0], rst_n};

  assign rules_check = core_check && rst_n_seen == 2'b11;

  // BENCH MODELS
  rdec_tb_parser parser (
    .clk            (clk),
    .core_reset     (core_reset),
    .prs_tu_valid   (prs_tu_valid),
    .prs_tu_ready   (prs_tu_ready),
    .prs_tu_data    (prs_tu_data),
    .prs_bs_valid   (prs_bs_valid),
    .prs_bs_ready   (prs_bs_ready),
    .prs_bs_data    (prs_bs_data),
    .prs_ad_valid   (prs_ad_valid),
    .prs_ad_ready   (prs_ad_ready),
    .prs_ad_range   (prs_ad_range),
    .prs_ad_offset  (prs_ad_offset),
    .prs_ad_bitpos  (prs_ad_bitpos),
    .prs_ret_valid  (prs_ret_valid),
    .prs_ret_ready  (prs_ret_ready)
  );

  rdec_tb_transform transform (
    .clk            (clk),
    .core_reset     (core_reset),
    .released       (transform_released),
    .xfm_coef_valid (xfm_coef_valid),
    .xfm_coef_ready (xfm_coef_ready),
    .xfm_coef_data  (xfm_coef_data),
    .xfm_coef_info  (xfm_coef_info),
    .xfm_res_valid  (xfm_res_valid),
    .xfm_res_ready  (xfm_res_ready),
    .xfm_res_data   (xfm_res_data),
    .xfm_res_info   (xfm_res_info)
  );

  rdec_tb_axi axi (
    .clk         (clk),
    .clock_rise_ns (clock_rise),
    .period_ns   (period_ns),
    .axi_clk_en  (axi_clk_en),
    .axi_reset   (axi_reset),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // SCOREBOARDS
  rdec_tb_scoreboard #(.WIDTH(280), .DEPTH(32768), .NAME("xfm_coef")) coef_board (
    .clk     (clk),
    .check   (core_check),
    .valid   (xfm_coef_valid),
    .ready   (xfm_coef_ready),
    .payload ({xfm_coef_info, xfm_coef_data})
  );

  rdec_tb_scoreboard #(.WIDTH(280), .DEPTH(32768), .NAME("rec")) rec_board (
    .clk     (clk),
    .check   (core_check),
    .valid   (rec_valid),
    .ready   (rec_ready),
    .payload ({rec_info, rec_data})
  );

  rdec_tb_scoreboard #(.WIDTH(46), .DEPTH(8192), .NAME("prs_ret")) ret_board (
    .clk     (clk),
    .check   (core_check),
    .valid   (prs_ret_valid),
    .ready   (prs_ret_ready),
    .payload ({prs_ret_flags, prs_ret_bitpos, prs_ret_offset, prs_ret_range})
  );

  // HANDSHAKE RULES
  rdec_tb_channel #(.WIDTH(46), .NAME("prs_ret")) ret_rules (
    .clk     (clk),
    .check   (rules_check),
    .sample  (1'b1),
    .valid   (prs_ret_valid),
    .ready   (prs_ret_ready),
    .payload ({prs_ret_flags, prs_ret_bitpos, prs_ret_offset, prs_ret_range})
  );

  rdec_tb_channel #(.WIDTH(280), .NAME("xfm_coef")) coef_rules (
    .clk     (clk),
    .check   (rules_check),
    .sample  (1'b1),
    .valid   (xfm_coef_valid),
    .ready   (xfm_coef_ready),
    .payload ({xfm_coef_info, xfm_coef_data})
  );

  rdec_tb_channel #(.WIDTH(280), .NAME("rec")) rec_rules (
    .clk     (clk),
    .check   (rules_check),
    .sample  (1'b1),
    .valid   (rec_valid),
    .ready   (rec_ready),
    .payload ({rec_info, rec_data})
  );

  rdec_tb_channel #(.WIDTH(2), .NAME("axi_b")) write_response_rules (
    .clk     (clk),
    .check   (axi_check),
    .sample  (axi_clk_en),
    .valid   (axi_bvalid),
    .ready   (axi_bready),
    .payload (axi_bresp)
  );

  rdec_tb_channel #(.WIDTH(34), .NAME("axi_r")) read_data_rules (
    .clk     (clk),
    .check   (axi_check),
    .sample  (axi_clk_en),
    .valid   (axi_rvalid),
    .ready   (axi_rready),
    .payload ({axi_rresp, axi_rdata})
  );

  rdec_tb_info_check #(.RECON(1'b0), .NAME("xfm_coef_info")) coef_order (
    .clk   (clk),
    .check (core_check),
    .valid (xfm_coef_valid),
    .ready (xfm_coef_ready),
    .info  (xfm_coef_info)
  );

  rdec_tb_info_check #(.RECON(1'b1), .NAME("rec_info")) rec_order (
    .clk   (clk),
    .check (core_check),
    .valid (rec_valid),
    .ready (rec_ready),
    .info  (rec_info)
  );

  // CLOCK AND AXI PHASE
  initial begin
    int period_ps;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("release_edges=%d", release_edges));
    void'($value$plusargs("first_word_gap=%d", first_word_gap));
    void'($value$plusargs("return_stall=%d", return_stall));
    void'($value$plusargs("tail_words=%d", tail_words));
    void'($value$plusargs("reset_case=%s", reset_case));
    void'($value$plusargs("cases=%s", cases_dir));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clock_rise = $realtime;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // axi_clk_en is high in the clk cycle that ends with a rising edge of the SoC's AXI clock.
  initial forever begin
    @(posedge clk);
    cycle++;
    last_edge = $realtime;
    if (axi_clk_en)
      last_axi_edge = $realtime;
    if (axi_running)
      axi_phase = !axi_phase;
    #(skew_ns);
    axi_clk_en = axi_running && !axi_phase;
  end

  // WATCHDOG
  initial begin
    #1;
    #(real'(watchdog_us) * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0d us; %s", test, watchdog_us, progress()));
    $display("BENCH FAIL");
    $finish;
  end

  // OUTPUT TIMING
  // Core outputs leave pin registers, so they may change only at a clk edge.
  // AXI outputs may change only at an edge of the SoC's AXI clock or in the clk cycle after it.
  wire [613:0] core_outputs = {prs_tu_ready, prs_bs_ready, prs_ad_ready, prs_ret_valid, prs_ret_range, prs_ret_offset, prs_ret_bitpos, prs_ret_flags,
                               xfm_coef_valid, xfm_coef_data, xfm_coef_info, xfm_res_ready, rec_valid, rec_data[255:0], rec_info, 3'b000};
  wire [71:0] axi_outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp, axi_irq, 29'd0};

  always @(core_outputs)
    if (core_acted && $realtime != last_edge)
      fail($sformatf("core output changed %0.3f ns after the clk edge", $realtime - last_edge));

  always @(axi_outputs)
    if (axi_acted && (last_edge != last_axi_edge || $realtime - last_edge >= period_ns * 0.99))
      fail($sformatf("AXI output changed %0.3f ns after the SoC's AXI edge", $realtime - last_axi_edge));

  // CONTROL OUTPUTS KNOWN
  always @(posedge clk) begin
    if (core_acted && $isunknown({prs_tu_ready, prs_bs_ready, prs_ad_ready, prs_ret_valid, xfm_coef_valid, xfm_res_ready, rec_valid}))
      fail("core ready or valid unknown");
    if (axi_acted && $isunknown({axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, axi_irq}))
      fail("AXI ready, valid, response or irq unknown");
  end

  // RECONSTRUCTION SINK
  typedef enum {SINK_READY, SINK_RANDOM, SINK_FILL, SINK_HOLD_LAST, SINK_CLOSE_AT_JOINT, SINK_CLOSED} sink_mode_t;
  sink_mode_t sink_mode = SINK_READY;
  int unsigned sink_random = 11;
  bit sink_draining = 1'b0;
  int sink_idle = 0;
  bit sink_release = 1'b0;    // lets the last word of the case go in SINK_HOLD_LAST

  initial forever begin
    @(posedge clk);
    if (sink_mode == SINK_FILL) begin
      // Hold rec_ready low until the residual side has stopped, so the FIFO macros fill.
      if (xfm_res_valid && xfm_res_ready)
        sink_idle = 0;
      else
        sink_idle++;
      if (!sink_draining && sink_idle >= 48)
        sink_draining = 1'b1;
      else if (sink_draining && !rec_valid)
        sink_draining = 1'b0;
    end
    #(skew_ns);
    case (sink_mode)
      SINK_READY:
        rec_ready = 1'b1;
      SINK_RANDOM:
        rec_ready = random_next(sink_random) % 100 < 55;
      SINK_FILL:
        rec_ready = sink_draining;
      SINK_HOLD_LAST:
        rec_ready = sink_release || rec_board.index + 1 < rec_board.count;
      SINK_CLOSE_AT_JOINT:
        // ready until the first word of a joint Cb-Cr block is offered, then closed
        if (rec_valid && rec_info[20] && rec_info[16]) begin
          sink_mode = SINK_CLOSED;
          rec_ready = 1'b0;
        end else begin
          rec_ready = 1'b1;
        end
      SINK_CLOSED:
        rec_ready = 1'b0;
    endcase
  end

  // STALL COUNTS
  longint coef_stalls = 0;
  longint rec_stalls = 0;

  always @(posedge clk) begin
    if (core_check) begin
      if (xfm_coef_valid && !xfm_coef_ready)
        coef_stalls++;
      if (rec_valid && !rec_ready)
        rec_stalls++;
    end
  end

  // LAST TRANSFER ON A CORE PORT
  longint last_transfer_cycle = 0;
  int idle_limit = 20000;

  always @(posedge clk)
    if (core_check && ((prs_tu_valid && prs_tu_ready) || (prs_bs_valid && prs_bs_ready) || (prs_ad_valid && prs_ad_ready)
                       || (prs_ret_valid && prs_ret_ready) || (xfm_coef_valid && xfm_coef_ready)
                       || (xfm_res_valid && xfm_res_ready) || (rec_valid && rec_ready)))
      last_transfer_cycle = cycle;

  // UNIT TIMES AT THE RECONSTRUCTION PORT
  realtime unit_end_time [$];

  always @(posedge clk)
    if (core_check && rec_valid && rec_ready && rec_info[18])
      unit_end_time.push_back($realtime);

  // first word of each unit, for the time a unit spends at the port
  realtime unit_start_time [$];
  bit rec_in_unit = 1'b0;

  always @(posedge clk) begin
    if (!core_check) begin
      rec_in_unit = 1'b0;
    end else if (rec_valid && rec_ready) begin
      if (!rec_in_unit)
        unit_start_time.push_back($realtime);
      rec_in_unit = !rec_info[18];
    end
  end

  // READ LATENCY
  // The word's slice-0 data finds its buffer read in the probe, among the reads recorded before the word appeared.
  int read_latency_max = -1;
  int read_latency_words = 0;
  int probe_count_before = 0;
  logic coef_held = 1'b0;

  always @(posedge clk)
    coef_held = xfm_coef_valid && !xfm_coef_ready;

  always @(negedge clk) begin
    if (core_check && xfm_coef_valid && !coef_held && xfm_coef_data[63:0] != 64'd0) begin
      realtime read_time;
      int found;
      int latency;
      found = 0;
      for (int i = 1; i <= rdec_probe_pkg::DEPTH && i <= probe_count_before; i++) begin
        int slot;
        slot = (probe_count_before - i) % rdec_probe_pkg::DEPTH;
        if (rdec_probe_pkg::read_data[slot] === xfm_coef_data[63:0]) begin
          read_time = rdec_probe_pkg::read_time[slot];
          found = 1;
          break;
        end
      end
      if (!found) begin
        fail($sformatf("read latency: no buffer read recorded for the word %h", xfm_coef_info));
      end else begin
        latency = int'((last_edge - read_time) / period_ns) + 1;
        read_latency_words++;
        if (latency > read_latency_max)
          read_latency_max = latency;
        if (latency > 4)
          fail($sformatf("read latency %0d cycles on the word %h", latency, xfm_coef_info));
      end
    end
    probe_count_before = rdec_probe_pkg::read_count;
  end

  // HOLD FOR THE GROUP
  // In the subpartition run the transform takes no word of a group before its last unit has returned, as it would wait for lfnst_idx.
  bit hold_for_group = 1'b0;
  int coef_unit_base = 0;
  int held_cycles = 0;

  initial forever begin
    @(posedge clk);
    if (core_check && xfm_coef_valid && xfm_coef_ready && xfm_coef_info[18])
      coef_unit_base = unit_of(xfm_coef_info[23:21]) + 1;
    if (core_reset)
      coef_unit_base = 0;
    #(skew_ns / 2.0);
    transform_released = 1'b1;
    if (hold_for_group && xfm_coef_valid)
      transform_released = parser.returned > parser.group_end[unit_of(xfm_coef_info[23:21])];
    if (!transform_released)
      held_cycles++;
  end

  function automatic int unit_of(logic [2:0] sequence_number);
    return coef_unit_base + int'(3'(sequence_number - 3'(coef_unit_base)));
  endfunction

  // CASES
  string case_name = "";
  int case_units = 0;

  task automatic load_case(string name);
    string directory;
    directory = {cases_dir, name, "/"};
    case_name = name;
    parser.load(directory);
    coef_board.load({directory, "coef.hex"});
    rec_board.load({directory, "rec.hex"});
    ret_board.load({directory, "ret.hex"});
    if (ret_board.count != parser.unit_count)
      fail($sformatf("case %s: %0d returns expected for %0d units", name, ret_board.count, parser.unit_count));
    if (rec_board.count == 0)
      fail($sformatf("case %s: no reconstruction words expected", name));
    case_units = parser.unit_count;
    $display("case %s: %0d commands, %0d units, %0d words to the transform, %0d to reconstruction",
             name, parser.command_count, parser.unit_count, coef_board.count, rec_board.count);
  endtask

  function automatic string progress();
    return $sformatf("case %s: %0d of %0d descriptors taken, %0d units started, %0d of %0d returned, %0d of %0d transform words, %0d of %0d reconstruction words, %0d residuals pending",
                     case_name, parser.command_index, parser.command_count, parser.started, parser.returned, parser.unit_count,
                     coef_board.index, coef_board.count, rec_board.index, rec_board.count, transform.queue.size());
  endfunction

  function automatic bit case_done();
    return parser.done() && coef_board.done() && rec_board.done() && ret_board.done() && transform.queue.size() == 0 && !rec_valid;
  endfunction

  task automatic wait_case(int limit_cycles);
    int waited;
    waited = 0;
    last_transfer_cycle = cycle;
    while (!case_done()) begin
      @(posedge clk);
      if (++waited > limit_cycles) begin
        fail($sformatf("unfinished after %0d cycles: %s", limit_cycles, progress()));
        return;
      end
      // A hung core leaves words in the bench models that a core reset does not account for, so the run ends here.
      if (cycle - last_transfer_cycle >= longint'(idle_limit)) begin
        fail($sformatf("hang: no core port transferred a word for %0d cycles; %s", idle_limit, progress()));
        $display("BENCH FAIL with %0d errors", errors);
        $finish;
      end
    end
    // a late extra word still shows on its scoreboard
    repeat (32) @(posedge clk);
  endtask

  task automatic run_case(string name, int limit_cycles = 100000);
    load_case(name);
    parser.start();
    wait_case(limit_cycles);
    $display("case %s: done at cycle %0d, %0d words past the units taken, %0d stale words discarded", name, cycle, parser.filler_taken, parser.stale_discarded);
    check_unit_starts();
  endtask

  // UNIT STARTS
  // A well-formed unit whose expected return position is its start position reads no bit. With a gap
  // before the first word each such unit must return before that word is taken, or the run no longer
  // reaches the return of a unit that ends before its first chunk.
  task automatic check_unit_starts();
    int quiet;
    int quiet_early;
    int soonest;
    int latest;
    int quiet_soonest;
    int quiet_latest;
    quiet = 0;
    quiet_early = 0;
    soonest = 0;
    latest = 0;
    quiet_soonest = 0;
    quiet_latest = 0;
    for (int i = 0; i < parser.returned; i++) begin
      if (!ret_board.expected[i][45] && ret_board.expected[i][37:18] == 20'(parser.state_bitpos(i))) begin
        quiet++;
        if (quiet_soonest == 0 || parser.return_edges[i] < quiet_soonest)
          quiet_soonest = parser.return_edges[i];
        if (parser.return_edges[i] > quiet_latest)
          quiet_latest = parser.return_edges[i];
        if (parser.words_before_return[i] == 0)
          quiet_early++;
        else if (first_word_gap > 0)
          fail($sformatf("case %s: unit %0d reads no bit but took %0d words before its return, so the gap ended before the unit",
                         case_name, i, parser.words_before_return[i]));
      end
      if (parser.first_word_edges[i] > 0 && (soonest == 0 || parser.first_word_edges[i] < soonest))
        soonest = parser.first_word_edges[i];
      if (parser.first_word_edges[i] > latest)
        latest = parser.first_word_edges[i];
    end
    $display("case %s: %0d units read no bit, returned %0d to %0d edges after the decoder state, %0d of them before their first word was taken",
             case_name, quiet, quiet_soonest, quiet_latest, quiet_early);
    $display("case %s: first words taken %0d to %0d edges after the decoder state, %0d tail words taken, %0d of them with a decoder state",
             case_name, soonest, latest, parser.tail_taken, parser.tail_with_state);
  endtask

  // Words pass through the FIFO macros under back-pressure and wrap them, after two halves' worth of groups.
  task automatic rewrite_pass();
    core_reset_pulse(8);
    clear_events();
    sink_mode = SINK_FILL;
    run_case("workload");
    check_registers_after_case(case_units);
  endtask

  // RETURN FIELDS
  // The scoreboard gives a return mismatch as one hex word, so name the fields here. The transfer is
  // read at the falling edge, before the scoreboard moves to the next return.
  always @(negedge clk) begin
    if (core_check && prs_ret_valid && prs_ret_ready && ret_board.index < ret_board.count
        && {prs_ret_flags, prs_ret_bitpos, prs_ret_offset, prs_ret_range} !== ret_board.expected[ret_board.index][45:0])
      $display("%0.3f ns return %0d of case %s: range %0d offset %0d bit position %0d flags %h, the model gives %0d %0d %0d %h",
               $realtime, ret_board.index, case_name, prs_ret_range, prs_ret_offset, prs_ret_bitpos, prs_ret_flags,
               ret_board.expected[ret_board.index][8:0], ret_board.expected[ret_board.index][17:9],
               ret_board.expected[ret_board.index][37:18], ret_board.expected[ret_board.index][45:38]);
  end

  // EXPECTED ERROR
  // Reserved commands and the reserved initialization type set ERROR.opcode. Return flag 7 marks a malformed
  // unit, which returns its decoder state unchanged, or a decode error, which has read bits first.
  function automatic logic [31:0] expected_error();
    logic [31:0] error;
    error = '0;
    for (int i = 0; i < parser.command_count; i++)
      if ((parser.commands[i][2:0] >= 3'd4) || ((parser.commands[i][2:0] == 3'd1) && (parser.commands[i][10:9] == 2'd3)))
        error[0] = 1'b1;
    for (int i = 0; i < ret_board.count; i++) begin
      if (ret_board.expected[i][45]) begin
        if (ret_board.expected[i][37:0] == {20'(parser.state_bitpos(i)), parser.state_offset(i), parser.state_range(i)})
          error[1] = 1'b1;
        else
          error[2] = 1'b1;
      end
    end
    return error;
  endfunction

  // REGISTERS
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERROR = 12'h00c;
  localparam logic [11:0] EVENT = 12'h010;
  localparam logic [11:0] UNIT_COUNT = 12'h014;
  localparam logic [11:0] BIN_COUNT = 12'h018;
  localparam logic [11:0] BUBBLE_COUNT = 12'h01c;
  localparam logic [11:0] COEF_STALL = 12'h020;
  localparam logic [11:0] REC_STALL = 12'h024;
  localparam logic [11:0] SCRATCH = 12'h028;

  // Registers after a case that ran from a core reset.
  task automatic check_registers_after_case(int units);
    axi.expect_read(ERROR, expected_error(), 32'hffff_ffff, "ERROR");
    axi.expect_read(EVENT, units > 0 ? 32'd1 : 32'd0, 32'hffff_ffff, "EVENT");
    axi.expect_read(UNIT_COUNT, units, 32'hffff_ffff, "UNIT_COUNT");
    axi.expect_read(COEF_STALL, 32'(coef_stalls), 32'hffff_ffff, "COEF_STALL");
    axi.expect_read(REC_STALL, 32'(rec_stalls), 32'hffff_ffff, "REC_STALL");
    axi.expect_read(STATUS, 32'd0, 32'h0000_001f, "STATUS when idle");
  endtask

  // BUBBLE_COUNT against the model's count in bubbles.hex, for a case run from a core reset.
  task automatic check_bubbles(string name);
    logic [32:0] expected [1];
    logic [31:0] data;
    logic [1:0] response;
    string path;
    int file;
    path = {cases_dir, name, "/bubbles.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case %s: no %s", name, path));
      return;
    end
    $fclose(file);
    expected[0] = {1'b1, 32'd0};
    $readmemh(path, expected);
    if (expected[0][32]) begin
      fail($sformatf("case %s: no count in %s", name, path));
      return;
    end
    axi.read(BUBBLE_COUNT, data, response);
    $display("case %s: BUBBLE_COUNT %0d, the model gives %0d", name, data, expected[0][31:0]);
    if (response != 2'b00 || data !== expected[0][31:0])
      fail($sformatf("case %s: BUBBLE_COUNT reads %0d (response %b), the model gives %0d", name, data, response, expected[0][31:0]));
  endtask

  task automatic clear_events();
    axi.expect_write(ERROR, 32'h0000_000f, 4'hf, "ERROR clear");
    axi.expect_write(EVENT, 32'h0000_0001, 4'hf, "EVENT clear");
  endtask

  // RESETS
  // Assert rst_n at a given offset after a clk edge.
  task automatic core_reset_at(real offset_ns);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
  endtask

  task automatic core_release_at(real offset_ns);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(int cycles);
    core_reset_at(0.6);
    repeat (cycles) @(posedge clk);
    core_release_at(0.6);
    coef_stalls = 0;
    rec_stalls = 0;
    repeat (4) @(posedge clk);
  endtask

  // FIGURES
  task automatic print_read_latency();
    if (read_latency_words == 0) begin
      fail("read latency: no coefficient word was measured");
    end else begin
      $display("read latency measured on %0d words", read_latency_words);
      $display("FIGURE read_latency %0d", read_latency_max);
    end
  endtask

  task automatic print_unit_cycles();
    int units;
    real cycles;
    units = unit_end_time.size();
    if (units < 3) begin
      fail($sformatf("unit cycles: only %0d units reached the reconstruction port", units));
      return;
    end
    // the first unit carries the pipeline fill
    cycles = (unit_end_time[units - 1] - unit_end_time[0]) / period_ns / real'(units - 1);
    $display("unit cycles %0.2f over %0d units", cycles, units - 1);
    begin
      real decode;
      decode = 0.0;
      for (int i = 0; i < parser.unit_count; i++)
        decode += (parser.return_time[i] - parser.start_time[i]) / period_ns;
      $display("decode %0.1f cycles a unit on average, from the decoder state to the return", decode / real'(parser.unit_count));
    end
    $display("FIGURE unit_cycles %0d", int'($ceil(cycles - 0.001)));
    if (cycles > 384.001)
      fail($sformatf("unit cycles %0.2f above 384", cycles));
  endtask

  // Two rates from the unit times of one case: the span from the end of unit first to the last's over
  // the units between, as for unit_cycles, and the mean time from a unit's first word to its last.
  // A limit above 0 fails the run when the figure exceeds it.
  task automatic print_rate_figure(string figure, int first = 0, int limit = 0);
    int units;
    real cycles;
    real span;
    real decode;
    units = unit_end_time.size();
    if (units < first + 3 || unit_start_time.size() != units) begin
      fail($sformatf("%s: %0d units began and %0d ended at the reconstruction port", figure, unit_start_time.size(), units));
      return;
    end
    cycles = (unit_end_time[units - 1] - unit_end_time[first]) / period_ns / real'(units - 1 - first);
    span = 0.0;
    for (int i = 0; i < units; i++)
      span += (unit_end_time[i] - unit_start_time[i]) / period_ns + 1.0;
    span /= real'(units);
    decode = 0.0;
    for (int i = 0; i < parser.unit_count; i++)
      decode += (parser.return_time[i] - parser.start_time[i]) / period_ns;
    decode /= real'(parser.unit_count);
    $display("case %s: %0.2f cycles a unit over %0d units, %0.2f from a unit's first word to its last, decode %0.1f",
             case_name, cycles, units - 1 - first, span, decode);
    $display("FIGURE %s %0d", figure, int'($ceil(cycles - 0.001)));
    if (limit > 0 && cycles > real'(limit) + 0.001)
      fail($sformatf("%s: %0.2f cycles a unit, above %0d", figure, cycles, limit));
  endtask

  // RUNS
  // The measured pass ends at FIGURE workload_end_ns, which bounds the power window.
  task automatic run_workload();
    sink_mode = SINK_READY;
    run_case("workload");
    print_unit_cycles();
    check_registers_after_case(case_units);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    run_skip_rate("ts_rate", 1, "ts_unit_cycles_latency1");
    run_skip_rate("ts_rate", 16, "ts_unit_cycles_latency16");

    // sparse units decode well within 384 cycles, so the read side alone sets their rate
    run_skip_rate("ts_sparse", 16, "ts_sparse_unit_cycles", 1, 384);
    rewrite_pass();
    print_read_latency();
  endtask

  // 64x64 units with transform-skipped chroma blocks. The transform's queue is deepened so that it
  // does not limit the rate at 16 cycles of latency.
  task automatic run_skip_rate(string name, int latency, string figure, int first = 0, int limit = 0);
    core_reset_pulse(8);
    clear_events();
    sink_mode = SINK_READY;
    transform.latency = latency;
    transform.depth = 32;
    unit_start_time.delete();
    unit_end_time.delete();
    run_case(name);
    print_rate_figure(figure, first, limit);
    check_registers_after_case(case_units);
    transform.latency = 8;
    transform.depth = 16;
  endtask

  task automatic run_cases(string name);
    sink_mode = SINK_FILL;
    run_case(name);
    check_registers_after_case(case_units);
    rewrite_pass();
    print_read_latency();
  endtask

  localparam string COUNTED_CASES [2] = '{"inferred_dc", "inferred_ts_last"};

  // Each case after tools starts from a core reset, so all are checked against their own counts.
  // The inferred cases aim at the read-ahead steps where a bin can make an inferred level significant.
  task automatic run_tools();
    sink_mode = SINK_FILL;
    run_case("tools");
    check_registers_after_case(case_units);
    core_reset_pulse(8);
    clear_events();
    run_case("held");
    check_registers_after_case(case_units);
    foreach (COUNTED_CASES[i]) begin
      core_reset_pulse(8);
      clear_events();
      run_case(COUNTED_CASES[i]);
      check_registers_after_case(case_units);
      check_bubbles(COUNTED_CASES[i]);
    end
    rewrite_pass();
    print_read_latency();
  endtask

  // Both dense units decode 1,871 context-coded bins each.
  task automatic run_dense();
    int longest;
    sink_mode = SINK_FILL;
    run_case("dense");
    longest = 0;
    for (int i = 0; i < parser.unit_count; i++) begin
      int cycles;
      cycles = int'((parser.return_time[i] - parser.start_time[i]) / period_ns + 0.5);
      $display("dense unit %0d: %0d cycles from its decoder state to its return", i, cycles);
      if (cycles > longest)
        longest = cycles;
    end
    $display("FIGURE dense_cycles %0d", longest);
    check_registers_after_case(case_units);
    axi.expect_read(BIN_COUNT, 32'd3742, 32'hffff_ffff, "BIN_COUNT after the dense case");
    rewrite_pass();
    print_read_latency();
  endtask

  task automatic run_isp();
    sink_mode = SINK_FILL;
    hold_for_group = 1'b1;
    run_case("isp");
    hold_for_group = 1'b0;
    $display("transform held for the group's last return in %0d cycles", held_cycles);
    check_registers_after_case(case_units);
    run_whole_units();
    rewrite_pass();
    print_read_latency();
  endtask

  // The transform returns a unit's residuals only after it has taken the unit's last word. In ts_chroma
  // the Cb block between luma and Cr is transform-skipped, so neither chroma block may wait for luma's return.
  // The case is played again through the default transform, which holds 16 words and returns them one by
  // one, so that Cr's residuals wait for Cb's bypass words while Cr's 32x32 block is still being sent.
  task automatic run_whole_units();
    core_reset_pulse(8);
    clear_events();
    sink_mode = SINK_FILL;
    transform.whole_units = 1'b1;
    transform.most_queued = 0;
    run_case("ts_chroma");
    transform.whole_units = 1'b0;
    $display("case ts_chroma: up to %0d words held in the transform", transform.most_queued);
    check_registers_after_case(case_units);
    core_reset_pulse(8);
    clear_events();
    transform.most_queued = 0;
    run_case("ts_chroma");
    $display("case ts_chroma through the 16-word transform: up to %0d words held in the transform", transform.most_queued);
    check_registers_after_case(case_units);
  endtask

  task automatic run_backpressure();
    parser.random_mode = 1'b1;
    transform.random_mode = 1'b1;
    axi.random_mode = 1'b1;
    sink_mode = SINK_RANDOM;
    run_case("workload", 400000);
    check_registers_after_case(case_units);
    core_reset_pulse(8);
    clear_events();
    run_case("tools", 400000);
    check_registers_after_case(case_units);
    core_reset_pulse(8);
    clear_events();
    run_case("ts_chroma", 400000);
    check_registers_after_case(case_units);
    print_read_latency();
  endtask

  // Core reset in mid-traffic, with the AXI side still running.
  bit reset_window = 1'b0;
  int reset_edge_count = 0;

  always @(posedge clk) begin
    if (reset_window) begin
      reset_edge_count++;
      if (reset_edge_count > reset_edges) begin
        if (prs_tu_ready || prs_bs_ready || prs_ad_ready || prs_ret_valid || xfm_coef_valid || xfm_res_ready || rec_valid)
          fail($sformatf("core port open %0d edges into the core reset: ready %b%b%b%b valid %b%b%b", reset_edge_count,
                         prs_tu_ready, prs_bs_ready, prs_ad_ready, xfm_res_ready, prs_ret_valid, xfm_coef_valid, rec_valid));
      end
    end
  end

  // FIRST DECODER STATE AFTER THE RELEASE
  bit release_watch = 1'b0;
  int release_edge = 0;
  int state_ready_edge = 0;
  int state_taken_edge = 0;

  always @(posedge clk) begin
    if (release_watch) begin
      release_edge++;
      if (prs_ad_ready && state_ready_edge == 0)
        state_ready_edge = release_edge;
      if (prs_ad_valid && prs_ad_ready) begin
        state_taken_edge = release_edge;
        release_watch = 1'b0;
      end
    end
  end

  task automatic run_core_reset();
    int returned_before;
    int edges;
    bit tu_seen;
    bit bs_seen;
    int cut_unit;
    int cut_words;

    sink_mode = SINK_RANDOM;
    parser.offer_in_reset = 1'b1;
    transform.offer_in_reset = 1'b1;
    axi.expect_write(SCRATCH, 32'ha5a5_1234, 4'hf, "SCRATCH");
    axi.expect_write(CONTROL, 32'h0000_0002, 4'hf, "CONTROL unit interrupt");
    load_case("sizes");
    parser.start();

    // wait for mid-traffic, with units returned and words on both transform ports
    // With a first-word gap the reset also waits for a unit inside its gap, far enough from its
    // first word that no word of it is taken before the ports close.
    while (!(parser.returned >= 2 && xfm_coef_valid && xfm_res_valid && (first_word_gap == 0 || parser.gap_left > reset_edges + 2)))
      @(posedge clk);
    returned_before = parser.returned;
    @(posedge clk);
    #(0.6);
    rst_n = 1'b0;
    cut_unit = parser.started - 1;
    cut_words = parser.started > parser.returned ? parser.next_word - parser.first_word[cut_unit] : -1;
    reset_window = 1'b1;
    reset_edge_count = 0;
    parser.stop();
    coef_board.abandon();
    rec_board.abandon();
    ret_board.abandon();

    // The register side answers throughout the reset and keeps its own registers.
    repeat (3) begin
      axi.expect_read(ID, 32'h5244_4543, 32'hffff_ffff, "ID during the core reset");
      axi.expect_read(STATUS, 32'd1, 32'h0000_001f, "STATUS during the core reset");
      axi.expect_read(UNIT_COUNT, 32'd0, 32'hffff_ffff, "UNIT_COUNT during the core reset");
    end
    axi.expect_read(SCRATCH, 32'ha5a5_1234, 32'hffff_ffff, "SCRATCH during the core reset");
    axi.expect_read(CONTROL, 32'h0000_0002, 32'hffff_ffff, "CONTROL during the core reset");
    axi.expect_read(EVENT, 32'h0000_0001, 32'hffff_ffff, "EVENT during the core reset");
    axi.expect_read(ERROR, 32'h0000_0000, 32'hffff_ffff, "ERROR during the core reset");
    if (axi_irq !== 1'b1)
      fail("axi_irq fell during the core reset");
    axi.expect_read(BIN_COUNT, 32'd0, 32'hffff_ffff, "BIN_COUNT during the core reset");
    axi.expect_read(BUBBLE_COUNT, 32'd0, 32'hffff_ffff, "BUBBLE_COUNT during the core reset");
    axi.expect_read(COEF_STALL, 32'd0, 32'hffff_ffff, "COEF_STALL during the core reset");
    axi.expect_read(REC_STALL, 32'd0, 32'hffff_ffff, "REC_STALL during the core reset");

    // release mid-cycle with the next case's first descriptor and a stale word already offered
    load_case(reset_case);
    parser.start();
    @(posedge clk);
    #(0.6);
    rst_n = 1'b1;
    reset_window = 1'b0;
    release_watch = 1'b1;
    release_edge = 0;
    state_ready_edge = 0;
    state_taken_edge = 0;
    coef_stalls = 0;
    rec_stalls = 0;
    edges = 0;
    tu_seen = 1'b0;
    bs_seen = 1'b0;
    while (!(tu_seen && bs_seen) && edges < 16) begin
      @(posedge clk);
      edges++;
      if (prs_tu_valid && prs_tu_ready && !tu_seen) begin
        tu_seen = 1'b1;
        if (edges != release_edges)
          fail($sformatf("descriptor taken %0d edges after the core reset release, expected %0d", edges, release_edges));
      end
      if (prs_bs_valid && prs_bs_ready && !bs_seen) begin
        bs_seen = 1'b1;
        if (edges != release_edges)
          fail($sformatf("stale word taken %0d edges after the core reset release, expected %0d", edges, release_edges));
      end
    end
    if (!tu_seen || !bs_seen)
      fail("no descriptor or stale word taken after the core reset");
    $display("returns before the reset %0d, stale words discarded after it %0d", returned_before, parser.stale_discarded);
    if (cut_words < 0)
      $display("core reset between units");
    else
      $display("core reset in unit %0d, %0d of its words taken", cut_unit, cut_words);

    wait_case(100000);
    check_unit_starts();

    // The state is offered from the edge after the descriptor transfer, so it goes on the first edge that allows it.
    $display("first decoder state after the core reset taken %0d edges after the release, prs_ad_ready first high at edge %0d",
             state_taken_edge, state_ready_edge);
    if (state_taken_edge == 0)
      fail("no decoder state taken after the core reset");
    else if (state_ready_edge < release_edges)
      fail($sformatf("prs_ad_ready high %0d edges after the core reset release, expected %0d or later", state_ready_edge, release_edges));
    if (state_taken_edge != state_ready_edge)
      fail($sformatf("first decoder state after the core reset taken at edge %0d, not on the first edge with prs_ad_ready high (%0d)",
                     state_taken_edge, state_ready_edge));
    axi.expect_read(STATUS, 32'd0, 32'h0000_0001, "STATUS after the core reset");
    axi.expect_read(SCRATCH, 32'ha5a5_1234, 32'hffff_ffff, "SCRATCH after the core reset");
    axi.expect_read(CONTROL, 32'h0000_0002, 32'hffff_ffff, "CONTROL after the core reset");
    axi.expect_write(CONTROL, 32'h0000_0000, 4'hf, "CONTROL");
    check_registers_after_case(case_units);
    reset_with_stalls(1);
    reset_with_stalls(2);
    reset_with_stalls(1, 1'b1);
    rewrite_pass();
    print_read_latency();
  endtask

  // STALLS ACROSS A SHORT CORE RESET
  // A word waits at the transform port and another at the reconstruction port, both with ready low, when
  // rst_n is held low across low_edges rising edges. Nothing moves afterwards, so both counters read 0.
  // In the joint pass the case is joint_small, whose first unit has a joint Cb-Cr block of two words in
  // each component, and the reconstruction port closes only as the block's first Cb word is offered. That
  // word waits at the port while the block's first Cr word, returned beside it, waits inside the block.
  task automatic reset_with_stalls(int low_edges, bit joint = 1'b0);
    int waited;
    longint release_cycle;

    core_reset_pulse(8);
    clear_events();
    parser.offer_in_reset = 1'b0;
    transform.offer_in_reset = 1'b0;
    transform.stop_at_unit_end = 1'b1;
    sink_mode = joint ? SINK_CLOSE_AT_JOINT : SINK_CLOSED;
    load_case(joint ? "joint_small" : "small");
    parser.start();

    // The transform takes the first unit alone, so its residuals wait at the south port and the
    // next unit's word at the east port.
    waited = 0;
    while (!(parser.done() && transform.queue.size() == 0 && xfm_coef_valid && !xfm_coef_ready && rec_valid && !rec_ready)
           && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("stall case: no word waits at both ports after %0d cycles; %s", waited, progress()));
    repeat (8) @(posedge clk);
    $display("stall case %s: %0d stalled cycles at xfm_coef and %0d at rec before a core reset of %0d edges, info %h waiting at rec",
             case_name, coef_stalls, rec_stalls, low_edges, rec_info);
    if (coef_stalls == 0 || rec_stalls == 0)
      fail("stall case: the ports did not stall before the core reset");
    if (joint && !(rec_info[20] && rec_info[16] && rec_info[1:0] == 2'd1))
      fail($sformatf("stall case: the first Cb word of the joint block does not wait at rec (info %h)", rec_info));

    core_reset_at(0.6);
    coef_board.abandon();
    rec_board.abandon();
    ret_board.abandon();
    repeat (low_edges - 1) @(posedge clk);
    core_release_at(0.6);
    release_cycle = cycle;
    coef_stalls = 0;
    rec_stalls = 0;

    repeat (16) @(posedge clk);
    axi.expect_read(COEF_STALL, 32'd0, 32'hffff_ffff, $sformatf("COEF_STALL after a core reset of %0d edges", low_edges));
    axi.expect_read(REC_STALL, 32'd0, 32'hffff_ffff, $sformatf("REC_STALL after a core reset of %0d edges", low_edges));
    if (last_transfer_cycle > release_cycle || xfm_coef_valid || rec_valid)
      fail($sformatf("stall case: traffic after the core reset of %0d edges (xfm_coef_valid %b, rec_valid %b, rec_info %h)",
                     low_edges, xfm_coef_valid, rec_valid, rec_info));

    transform.stop_at_unit_end = 1'b0;
    transform.stopped = 1'b0;
    parser.offer_in_reset = 1'b1;
    transform.offer_in_reset = 1'b1;
  endtask

  // Register reset in mid-traffic; the core must carry on.
  task automatic run_axi_reset();
    logic [31:0] data;
    logic [1:0] response;
    int units_before;
    longint reset_edge;
    longint assert_edge;

    sink_mode = SINK_READY;
    load_case("workload");
    parser.start();
    axi.expect_write(SCRATCH, 32'h5a5a_0f0f, 4'hf, "SCRATCH");
    axi.expect_write(CONTROL, 32'h0000_0003, 4'hf, "CONTROL");

    // AXI traffic until a few units have returned
    while (parser.returned < 2) begin
      axi.expect_read(ID, 32'h5244_4543, 32'hffff_ffff, "ID");
      axi.expect_write(SCRATCH, 32'h5a5a_0f0f, 4'hf, "SCRATCH");
    end

    // assert mid-cycle while a read is in flight
    fork
      begin
        axi.read(UNIT_COUNT, data, response);
      end
      begin
        repeat (3) @(posedge clk);
        #(0.6);
        axi_aresetn = 1'b0;
        assert_edge = axi.edges;
      end
    join
    units_before = parser.returned;

    // Requests wait on every channel, and none may be taken once the reset has acted.
    // The reset lasts until two more units have returned.
    while (parser.returned < units_before + 2) begin
      axi.edge_wait();
      if (axi.edges - assert_edge > longint'(reset_edges))
        if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid || axi_irq)
          fail($sformatf("AXI port active %0d AXI edges into the register reset", axi.edges - assert_edge));
      if (axi.edges - assert_edge > 4000) begin
        fail("the core stopped during the register reset");
        break;
      end
      #(skew_ns);
      axi.axi_arvalid = 1'b1;
      axi.axi_araddr = ID;
      axi.axi_awvalid = 1'b1;
      axi.axi_awaddr = SCRATCH;
      axi.axi_wvalid = 1'b1;
      axi.axi_wdata = 32'hffff_ffff;
      axi.axi_wstrb = 4'hf;
    end
    axi.axi_awvalid = 1'b0;
    axi.axi_wvalid = 1'b0;

    // release, then an access in the first axi_clk cycle after it
    @(posedge clk);
    while (!axi_clk_en)
      @(posedge clk);
    #(0.6);
    axi_aresetn = 1'b1;
    reset_edge = axi.edges;
    axi.read(ID, data, response);
    if (data !== 32'h5244_4543 || response != 2'b00)
      fail($sformatf("first read after the register reset gave %h %b", data, response));
    $display("first read after the register reset taken %0d AXI edges after the release", axi.last_accept - reset_edge);
    if (axi.last_accept - reset_edge != longint'(release_edges))
      fail($sformatf("first read taken %0d AXI edges after the release, expected %0d", axi.last_accept - reset_edge, release_edges));

    axi.expect_read(CONTROL, 32'd0, 32'hffff_ffff, "CONTROL after the register reset");
    axi.expect_read(SCRATCH, 32'd0, 32'hffff_ffff, "SCRATCH after the register reset");
    axi.expect_read(ERROR, 32'd0, 32'hffff_ffff, "ERROR after the register reset");
    if (axi_irq !== 1'b0)
      fail("axi_irq high after the register reset");

    wait_case(100000);
    axi.expect_read(UNIT_COUNT, case_units, 32'hffff_ffff, "UNIT_COUNT across the register reset");
    axi.expect_read(COEF_STALL, 32'(coef_stalls), 32'hffff_ffff, "COEF_STALL across the register reset");
    axi.expect_read(REC_STALL, 32'(rec_stalls), 32'hffff_ffff, "REC_STALL across the register reset");
    rewrite_pass();
    print_read_latency();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] error;
    logic [31:0] status_seen;
    logic [1:0] response;
    bit polling;

    // reset values
    axi.expect_read(ID, 32'h5244_4543, 32'hffff_ffff, "ID");
    axi.expect_read(CONTROL, 32'd0, 32'hffff_ffff, "CONTROL");
    axi.expect_read(STATUS, 32'd0, 32'hffff_ffff, "STATUS");
    axi.expect_read(ERROR, 32'd0, 32'hffff_ffff, "ERROR");
    axi.expect_read(EVENT, 32'd0, 32'hffff_ffff, "EVENT");
    axi.expect_read(UNIT_COUNT, 32'd0, 32'hffff_ffff, "UNIT_COUNT");
    axi.expect_read(BIN_COUNT, 32'd0, 32'hffff_ffff, "BIN_COUNT");
    axi.expect_read(BUBBLE_COUNT, 32'd0, 32'hffff_ffff, "BUBBLE_COUNT");
    axi.expect_read(COEF_STALL, 32'd0, 32'hffff_ffff, "COEF_STALL");
    axi.expect_read(REC_STALL, 32'd0, 32'hffff_ffff, "REC_STALL");
    axi.expect_read(SCRATCH, 32'd0, 32'hffff_ffff, "SCRATCH");

    // unmapped addresses read 0 and take writes without effect
    begin
      logic [11:0] unmapped [7] = '{12'h02c, 12'h030, 12'h0fc, 12'h100, 12'h428, 12'h804, 12'hffc};
      foreach (unmapped[i]) begin
        axi.expect_write(unmapped[i], 32'hffff_ffff, 4'hf, "an unmapped address");
        axi.expect_read(unmapped[i], 32'd0, 32'hffff_ffff, $sformatf("unmapped %h", unmapped[i]));
      end
    end
    axi.expect_read(CONTROL, 32'd0, 32'hffff_ffff, "CONTROL after unmapped writes");
    axi.expect_read(SCRATCH, 32'd0, 32'hffff_ffff, "SCRATCH after unmapped writes");

    // read-only registers ignore writes
    axi.expect_write(ID, 32'hffff_ffff, 4'hf, "ID");
    axi.expect_write(STATUS, 32'hffff_ffff, 4'hf, "STATUS");
    axi.expect_write(UNIT_COUNT, 32'hffff_ffff, 4'hf, "UNIT_COUNT");
    axi.expect_write(BIN_COUNT, 32'hffff_ffff, 4'hf, "BIN_COUNT");
    axi.expect_write(BUBBLE_COUNT, 32'hffff_ffff, 4'hf, "BUBBLE_COUNT");
    axi.expect_write(COEF_STALL, 32'hffff_ffff, 4'hf, "COEF_STALL");
    axi.expect_write(REC_STALL, 32'hffff_ffff, 4'hf, "REC_STALL");
    axi.expect_read(ID, 32'h5244_4543, 32'hffff_ffff, "ID after a write");
    axi.expect_read(STATUS, 32'd0, 32'hffff_ffff, "STATUS after a write");
    axi.expect_read(UNIT_COUNT, 32'd0, 32'hffff_ffff, "UNIT_COUNT after a write");
    axi.expect_read(BIN_COUNT, 32'd0, 32'hffff_ffff, "BIN_COUNT after a write");
    axi.expect_read(BUBBLE_COUNT, 32'd0, 32'hffff_ffff, "BUBBLE_COUNT after a write");
    axi.expect_read(COEF_STALL, 32'd0, 32'hffff_ffff, "COEF_STALL after a write");
    axi.expect_read(REC_STALL, 32'd0, 32'hffff_ffff, "REC_STALL after a write");
    if (axi_irq)
      fail("axi_irq high with nothing enabled");

    // byte strobes
    axi.expect_write(SCRATCH, 32'h1234_5678, 4'hf, "SCRATCH");
    axi.expect_read(SCRATCH, 32'h1234_5678, 32'hffff_ffff, "SCRATCH");
    axi.expect_write(SCRATCH, 32'haabb_ccdd, 4'b0101, "SCRATCH bytes 0 and 2");
    axi.expect_read(SCRATCH, 32'h12bb_56dd, 32'hffff_ffff, "SCRATCH after bytes 0 and 2");
    axi.expect_write(SCRATCH, 32'h1122_3344, 4'b1010, "SCRATCH bytes 1 and 3");
    axi.expect_read(SCRATCH, 32'h11bb_33dd, 32'hffff_ffff, "SCRATCH after bytes 1 and 3");
    axi.expect_write(SCRATCH, 32'h0000_0000, 4'b0000, "SCRATCH without strobes");
    axi.expect_read(SCRATCH, 32'h11bb_33dd, 32'hffff_ffff, "SCRATCH after a write without strobes");
    axi.expect_write(CONTROL, 32'h0000_0003, 4'b1110, "CONTROL without byte 0");
    axi.expect_read(CONTROL, 32'd0, 32'h0000_0003, "CONTROL after a write without byte 0");
    axi.expect_write(CONTROL, 32'hffff_ffff, 4'hf, "CONTROL");
    axi.expect_read(CONTROL, 32'h0000_0003, 32'h0000_0003, "CONTROL");
    axi.expect_write(CONTROL, 32'h0000_0000, 4'hf, "CONTROL");
    axi.expect_read(CONTROL, 32'd0, 32'hffff_ffff, "CONTROL cleared");

    // a read and a write of one register in the same cycle
    axi.read_write(SCRATCH, data, SCRATCH, 32'hcafe_f00d);
    if (data !== 32'h11bb_33dd)
      fail($sformatf("read beside a write of SCRATCH returned %h, expected the old value", data));
    axi.expect_read(SCRATCH, 32'hcafe_f00d, 32'hffff_ffff, "SCRATCH after the simultaneous write");
    axi.read_write(CONTROL, data, CONTROL, 32'h0000_0002);
    if (data !== 32'd0)
      fail($sformatf("read beside a write of CONTROL returned %h", data));
    axi.expect_read(CONTROL, 32'h0000_0002, 32'hffff_ffff, "CONTROL after the simultaneous write");
    axi.expect_write(CONTROL, 32'h0000_0000, 4'hf, "CONTROL");

    // a small case with errors and stalls, interrupts masked
    sink_mode = SINK_RANDOM;
    transform.random_mode = 1'b1;
    run_case("malformed");
    if (axi_irq)
      fail("axi_irq high with CONTROL 0");
    error = expected_error();
    check_registers_after_case(case_units);

    // interrupts and write-one-to-clear
    axi.expect_write(CONTROL, 32'h0000_0001, 4'hf, "CONTROL error interrupt");
    wait_irq(error != 0, "error interrupt enabled");
    axi.expect_write(ERROR, 32'h0000_0000, 4'hf, "ERROR with zeros");
    axi.expect_read(ERROR, error, 32'hffff_ffff, "ERROR after writing zeros");
    axi.expect_write(ERROR, error, 4'h0, "ERROR without strobes");
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (error[bit_index]) begin
        axi.expect_write(ERROR, 32'd1 << bit_index, 4'hf, "ERROR one bit");
        error[bit_index] = 1'b0;
        axi.expect_read(ERROR, error, 32'hffff_ffff, "ERROR after clearing one bit");
      end
    end
    wait_irq(1'b0, "error interrupt after ERROR cleared");
    axi.expect_write(CONTROL, 32'h0000_0002, 4'hf, "CONTROL unit interrupt");
    wait_irq(1'b1, "unit interrupt enabled");
    axi.expect_write(EVENT, 32'h0000_0000, 4'hf, "EVENT with zeros");
    axi.expect_read(EVENT, 32'h0000_0001, 32'hffff_ffff, "EVENT after writing zeros");
    axi.expect_write(EVENT, 32'h0000_0001, 4'hf, "EVENT clear");
    axi.expect_read(EVENT, 32'h0000_0000, 32'hffff_ffff, "EVENT after clearing");
    wait_irq(1'b0, "unit interrupt after EVENT cleared");
    axi.expect_write(CONTROL, 32'h0000_0000, 4'hf, "CONTROL");

    // AXI clock restart and an access in its first cycle
    restart_axi_clock();

    // STATUS level bits polled through a case that fills the FIFO
    core_reset_pulse(8);
    clear_events();
    sink_mode = SINK_FILL;
    transform.random_mode = 1'b0;
    status_seen = '0;
    polling = 1'b1;
    fork
      begin
        run_case("wavefront");
        polling = 1'b0;
      end
      begin
        while (polling) begin
          axi.read(STATUS, data, response);
          status_seen |= data;
        end
      end
    join
    if (status_seen[4:0] != 5'b11110)
      fail($sformatf("STATUS bits seen during the case %b, expected 11110", status_seen[4:0]));
    check_registers_after_case(case_units);

    // STATUS bit 4 while the FIFO holds only the word waiting at the port
    core_reset_pulse(8);
    clear_events();
    hold_last_word("small");
    check_registers_after_case(case_units);

    // counters against a second small case, with the unit interrupt on
    core_reset_pulse(8);
    axi.expect_write(CONTROL, 32'h0000_0002, 4'hf, "CONTROL unit interrupt");
    clear_events();
    sink_mode = SINK_RANDOM;
    run_case("small");
    wait_irq(1'b1, "unit interrupt after a case");
    check_registers_after_case(case_units);
    axi.expect_write(CONTROL, 32'h0000_0000, 4'hf, "CONTROL");
    rewrite_pass();
    print_read_latency();
  endtask

  // Every word but the last is taken at once, so the FIFO drains to its output register and the last word
  // waits there with the store, the spare and the hold register empty.
  task automatic hold_last_word(string name);
    logic [31:0] data;
    logic [1:0] response;
    int waited;
    load_case(name);
    sink_release = 1'b0;
    sink_mode = SINK_HOLD_LAST;
    parser.start();
    waited = 0;
    while (!(parser.done() && rec_board.index + 1 == rec_board.count && rec_valid && !rec_ready) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("last word of %s never waited at the port: %s", name, progress()));
    repeat (8) @(posedge clk);
    axi.read(STATUS, data, response);
    $display("case %s: STATUS %h with the last word waiting at the port", name, data);
    if (!data[4])
      fail($sformatf("STATUS %h with the last word waiting at the port, expected bit 4 set", data));
    if (!rec_valid || rec_ready)
      fail("last word left the port before STATUS was read");
    sink_release = 1'b1;
    wait_case(1000);
  endtask

  task automatic wait_irq(bit expected, string what);
    repeat (6) axi.edge_wait();
    if (axi_irq !== expected)
      fail($sformatf("axi_irq is %b, expected %b: %s", axi_irq, expected, what));
  endtask

  // Stop the SoC's AXI clock, start it again, and offer a read in the first cycle of the block's axi_clk.
  task automatic restart_axi_clock();
    logic [31:0] data;
    logic [1:0] response;
    longint first_edge;
    axi.edge_wait();
    #(skew_ns / 2.0);
    axi_running = 1'b0;
    repeat (10) @(posedge clk);
    #(skew_ns / 2.0);
    axi_running = 1'b1;

    // The block skips the SoC's first edge after the restart, so the read waits for the second.
    axi.edge_wait();
    first_edge = axi.edges;
    axi.read(ID, data, response);
    if (data !== 32'h5244_4543 || response != 2'b00)
      fail($sformatf("read in the first axi_clk cycle gave %h %b", data, response));
    if (axi.last_accept != first_edge + 1)
      fail($sformatf("read in the first axi_clk cycle taken at AXI edge %0d, expected %0d", axi.last_accept - first_edge, 1));
  endtask

  // MAIN
  initial begin
    parser.random_state = random_seed(seed, 1);
    transform.random_state = random_seed(seed, 2);
    axi.random_state = random_seed(seed, 3);
    sink_random = random_seed(seed, 4);
    parser.skew_ns = skew_ns;
    transform.skew_ns = skew_ns;
    axi.skew_ns = skew_ns;
    parser.first_word_gap = first_word_gap;
    parser.return_stall = return_stall;
    parser.tail_words = tail_words != 0;
    $display("run %s, seed %0d", test, seed);
    if (first_word_gap != 0 || return_stall != 0 || tail_words != 0)
      $display("parser: first word %0d cycles after the decoder state, returns stalled %0d cycles, tail words %0d",
               first_word_gap, return_stall, tail_words);

    // Both resets are held from time 0, and checks start once they have acted on the AXI side too, four axi_clk edges in.
    repeat (12) @(posedge clk);
    core_acted = 1'b1;
    axi_acted = 1'b1;
    repeat (4) @(posedge clk);
    #(skew_ns);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    repeat (8) @(posedge clk);

    case (test)
      "workload": run_workload();
      "sizes", "wavefront", "malformed": run_cases(test);
      "tools": run_tools();
      "dense": run_dense();
      "isp": run_isp();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "registers": run_registers();
      default: fail({"unknown run ", test});
    endcase

    repeat (16) @(posedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
