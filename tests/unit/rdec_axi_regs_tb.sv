// Unit bench of the register block: clock phase, resets, event capture, counters and the AXI4-Lite rules.
module rdec_axi_regs_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // The SoC's AXI clock runs at half rate, and axi_clk_en marks the clk cycle before each of its edges
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic axi_clk_en = 1'b0;
  logic axi_phase_pin;
  logic axi_phase;
  logic axi_clk;
  logic core_reset_n;
  logic axi_reset_n;

  always @(posedge clk) axi_clk_en <= ~axi_clk_en;

  always_ff @(posedge clk) begin
    axi_phase_pin <= axi_clk_en;
    axi_phase <= axi_phase_pin;
  end

  rdec_clock_gate gate (.clk(clk), .enable(axi_phase), .test_enable(1'b0), .gated_clk(axi_clk));
  rdec_reset_sync core_sync (.clk(clk), .reset_n_in(rst_n), .reset_n_out(core_reset_n));
  rdec_reset_sync axi_sync (.clk(axi_clk), .reset_n_in(axi_aresetn), .reset_n_out(axi_reset_n));

  logic        awvalid = 0;
  logic        awready;
  logic [11:0] awaddr;
  logic        wvalid = 0;
  logic        wready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        bvalid;
  logic        bready = 0;
  logic [1:0]  bresp;
  logic        arvalid = 0;
  logic        arready;
  logic [11:0] araddr;
  logic        rvalid;
  logic        rready = 0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;
  logic [6:0]  events = '0; // order, bubble, bin, decode, bad unit, opcode, unit
  logic        coef_stall = 0;
  logic        rec_stall = 0;

  rdec_axi_regs regs (
    .clk(clk), .axi_clk(axi_clk), .core_reset_n(core_reset_n), .axi_reset_n(axi_reset_n), .axi_phase(axi_phase),
    .axi_awvalid(awvalid), .axi_awready(awready), .axi_awaddr(awaddr), .axi_wvalid(wvalid), .axi_wready(wready),
    .axi_wdata(wdata), .axi_wstrb(wstrb), .axi_bvalid(bvalid), .axi_bready(bready), .axi_bresp(bresp),
    .axi_arvalid(arvalid), .axi_arready(arready), .axi_araddr(araddr), .axi_rvalid(rvalid), .axi_rready(rready),
    .axi_rdata(rdata), .axi_rresp(rresp), .axi_irq(irq),
    .evt_unit(events[0]), .evt_opcode(events[1]), .evt_bad_unit(events[2]), .evt_decode(events[3]),
    .evt_bin(events[4]), .evt_bubble(events[5]), .evt_order(events[6]), .busy(1'b1), .half_full(2'b10),
    .fifo_nonempty(1'b0), .coef_stall(coef_stall), .rec_stall(rec_stall));

  int errors = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      errors++;
      $display("ERROR %s: %08h want %08h", what, got, want);
    end
  endtask

  // Manager side. Everything is looked at and driven on falling clk edges, where axi_phase says whether
  // the next rising edge is an AXI edge. Driving on a rising edge would race the gated clock.
  task automatic next_axi_edge();
    do @(negedge clk); while (!axi_phase);
    @(negedge clk);
  endtask

  // 0 write address and data, 1 write response, 2 read address
  task automatic wait_transfer(input int channel);
    logic ready;
    do begin
      @(negedge clk);
      case (channel)
        0:       ready = awready & wready;
        1:       ready = bvalid;
        default: ready = arready;
      endcase
    end while (!(axi_phase && ready));
    @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    next_axi_edge();
    awvalid <= 1'b1;
    awaddr <= address;
    wvalid <= 1'b1;
    wdata <= data;
    wstrb <= strobe;
    wait_transfer(0);
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    bready <= 1'b1;
    wait_transfer(1);
    check("bresp", 32'(bresp), 32'd0);
    bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    next_axi_edge();
    arvalid <= 1'b1;
    araddr <= address;
    wait_transfer(2);
    arvalid <= 1'b0;
    rready <= 1'b1;
    do @(negedge clk); while (!(axi_phase && rvalid));
    data = rdata;
    check("rresp", 32'(rresp), 32'd0);
    @(negedge clk);
    rready <= 1'b0;
  endtask

  task automatic pulse(input int index, input int times);
    repeat (times) begin
      @(negedge clk);
      events[index] <= 1'b1;
      @(negedge clk);
      events[index] <= 1'b0;
    end
  endtask

  // Handshake outputs stay low while the register domain is in reset
  always @(posedge clk) begin
    if (!axi_reset_n && (awready || wready || bvalid || arready || rvalid)) begin
      errors++;
      $display("ERROR: handshake output high in reset");
    end
  end

  // Only SoC AXI edges may clock the register domain
  int clk_edges = 0;
  int axi_edges = 0;
  always @(posedge clk) clk_edges++;
  always @(posedge axi_clk) axi_edges++;

  logic [31:0] value;
  int debug = 0;

  always @(posedge clk) begin
    if (debug != 0 && clk_edges < debug) begin
      $display("%0d phase %b axi_clk edges %0d reset %b%b aw %b%b w %b%b b %b%b ar %b%b r %b%b", clk_edges, axi_phase,
               axi_edges, core_reset_n, axi_reset_n, awvalid, awready, wvalid, wready, bvalid, bready, arvalid, arready,
               rvalid, rready);
    end
  end

  // A hang is a failure
  initial begin
    #200000;
    $display("ERROR: timeout");
    $display("FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("debug=%d", debug));
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    axi_aresetn <= 1'b1;
    repeat (10) @(posedge clk);

    // Identity, reset values and status
    axi_read(12'h000, value); check("ID", value, 32'h5244_4543);
    axi_read(12'h004, value); check("CONTROL", value, 32'd0);
    axi_read(12'h008, value); check("STATUS", value, 32'h0000_000A);
    axi_read(12'h02C, value); check("unmapped", value, 32'd0);

    // Strobes on SCRATCH
    axi_write(12'h028, 32'h1234_5678);
    axi_write(12'h028, 32'hAABB_CCDD, 4'b0101);
    axi_read(12'h028, value); check("SCRATCH", value, 32'h12BB_56DD);

    // Events: none lost at the half-rate clock, counters on clk
    pulse(0, 1);
    pulse(3, 3);
    pulse(4, 37);
    pulse(5, 5);
    pulse(6, 1);
    @(negedge clk);
    coef_stall <= 1'b1;
    repeat (9) @(negedge clk);
    coef_stall <= 1'b0;
    repeat (6) @(posedge clk);
    axi_read(12'h00C, value); check("ERROR", value, 32'h0000_000C);
    axi_read(12'h010, value); check("EVENT", value, 32'h0000_0001);
    axi_read(12'h014, value); check("UNIT_COUNT", value, 32'd1);
    axi_read(12'h018, value); check("BIN_COUNT", value, 32'd37);
    axi_read(12'h01C, value); check("BUBBLE_COUNT", value, 32'd5);
    axi_read(12'h020, value); check("COEF_STALL", value, 32'd9);

    // Interrupt enables and write-one-to-clear
    check("irq off", 32'(irq), 32'd0);
    axi_write(12'h004, 32'h0000_0002);
    repeat (8) @(posedge clk);
    check("irq unit", 32'(irq), 32'd1);
    axi_write(12'h010, 32'h0000_0001);
    repeat (8) @(posedge clk);
    check("irq cleared", 32'(irq), 32'd0);
    axi_write(12'h004, 32'h0000_0001);
    repeat (8) @(posedge clk);
    check("irq error", 32'(irq), 32'd1);
    axi_write(12'h00C, 32'h0000_0004);
    axi_read(12'h00C, value); check("ERROR after clear", value, 32'h0000_0008);

    // Core reset alone: counters clear, STATUS bit 0 set, registers kept
    rst_n <= 1'b0;
    repeat (6) @(posedge clk);
    axi_read(12'h008, value); check("STATUS in core reset", value[0], 1'b1);
    axi_read(12'h018, value); check("BIN_COUNT in core reset", value, 32'd0);
    axi_read(12'h028, value); check("SCRATCH kept", value, 32'h12BB_56DD);
    rst_n <= 1'b1;
    repeat (6) @(posedge clk);

    // Register reset alone: registers clear, events in the meantime are lost, counters keep counting
    axi_aresetn <= 1'b0;
    repeat (8) @(posedge clk);
    pulse(1, 1);
    pulse(4, 2);
    repeat (4) @(posedge clk);
    axi_aresetn <= 1'b1;
    repeat (8) @(posedge clk);
    axi_read(12'h00C, value); check("ERROR after register reset", value, 32'd0);
    axi_read(12'h028, value); check("SCRATCH after register reset", value, 32'd0);
    axi_read(12'h018, value); check("BIN_COUNT across register reset", value, 32'd2);

    check("axi_clk rate", 32'(2 * axi_edges >= clk_edges - 4 && 2 * axi_edges <= clk_edges + 4), 32'd1);
    $display("%0d errors", errors);
    $display("%s", (errors == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
