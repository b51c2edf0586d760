`timescale 1ns/1ps

module rdec_tb_axi (
  input logic clk,
  input realtime clock_rise_ns,
  input real period_ns,
  input logic axi_clk_en,
  input logic axi_reset,
  output logic axi_awvalid,
  input logic axi_awready,
  output logic [11:0] axi_awaddr,
  output logic axi_wvalid,
  input logic axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0] axi_wstrb,
  input logic axi_bvalid,
  output logic axi_bready,
  input logic [1:0] axi_bresp,
  output logic axi_arvalid,
  input logic axi_arready,
  output logic [11:0] axi_araddr,
  input logic axi_rvalid,
  output logic axi_rready,
  input logic [31:0] axi_rdata,
  input logic [1:0] axi_rresp
);

  import rdec_tb_pkg::*;

  // SETTINGS
  real skew_ns = 0.2;
  bit random_mode = 1'b0;     // random bready and rready
  int unsigned random_state = 7;
  int timeout_edges = 64;

  // STATE
  longint edges = 0;          // SoC AXI rising edges seen
  longint last_accept = 0;    // edge of the last address handshake
  bit aborted = 1'b0;

  initial begin
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
  end

  // axi_clk_en is high in the clk cycle that ends with an edge of the SoC's AXI clock.
  always @(posedge clk) begin
    if (axi_clk_en)
      edges++;
  end

  // Requests never change at an edge, where the block samples them. The rise time comes from the
  // clock generator, because a process woken by the same edge may run before or after this one.
  // A full period since the last rise means that this time step's rise is not generated yet.
  task automatic align();
    realtime since;
    since = $realtime - clock_rise_ns;
    if (since > period_ns - 0.001)
      since = 0.0;
    if (since < skew_ns)
      #(skew_ns - since);
  endtask

  task automatic edge_wait();
    do
      @(posedge clk);
    while (!axi_clk_en);
  endtask

  task automatic drive_responses();
    axi_bready = random_mode ? random_next(random_state) % 3 != 0 : 1'b1;
    axi_rready = random_mode ? random_next(random_state) % 3 != 0 : 1'b1;
  endtask

  // A write of address and data together, with its response returned.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    int waited;
    align();
    response = 2'b11;
    aborted = 1'b0;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    waited = 0;
    forever begin
      edge_wait();
      if (axi_reset) begin
        aborted = 1'b1;
        break;
      end
      if (axi_awready != axi_wready)
        fail($sformatf("axi: awready %b and wready %b differ", axi_awready, axi_wready));
      if (axi_awready && axi_wready)
        break;
      if (++waited > timeout_edges) begin
        fail($sformatf("axi: write to %h not taken", address));
        aborted = 1'b1;
        break;
      end
    end
    last_accept = edges;
    #(skew_ns);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (aborted)
      return;
    waited = 0;
    forever begin
      drive_responses();
      edge_wait();
      if (axi_reset) begin
        aborted = 1'b1;
        break;
      end
      if (axi_bvalid && axi_bready) begin
        response = axi_bresp;
        break;
      end
      if (++waited > timeout_edges) begin
        fail($sformatf("axi: no response to the write to %h", address));
        aborted = 1'b1;
        break;
      end
      #(skew_ns);
    end
    #(skew_ns);
    axi_bready = 1'b1;
    axi_rready = 1'b1;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    align();
    data = 'x;
    response = 2'b11;
    aborted = 1'b0;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    waited = 0;
    forever begin
      edge_wait();
      if (axi_reset) begin
        aborted = 1'b1;
        break;
      end
      if (axi_arready)
        break;
      if (++waited > timeout_edges) begin
        fail($sformatf("axi: read of %h not taken", address));
        aborted = 1'b1;
        break;
      end
    end
    last_accept = edges;
    #(skew_ns);
    axi_arvalid = 1'b0;
    if (aborted)
      return;
    waited = 0;
    forever begin
      drive_responses();
      edge_wait();
      if (axi_reset) begin
        aborted = 1'b1;
        break;
      end
      if (axi_rvalid && axi_rready) begin
        data = axi_rdata;
        response = axi_rresp;
        break;
      end
      if (++waited > timeout_edges) begin
        fail($sformatf("axi: no data for the read of %h", address));
        aborted = 1'b1;
        break;
      end
      #(skew_ns);
    end
    #(skew_ns);
    axi_bready = 1'b1;
    axi_rready = 1'b1;
  endtask

  // A read and a write offered in the same cycle.
  task automatic read_write(input logic [11:0] read_address, output logic [31:0] data, input logic [11:0] write_address, input logic [31:0] write_data);
    bit read_taken;
    bit write_taken;
    bit read_done;
    bit write_done;
    int waited;
    align();
    axi_arvalid = 1'b1;
    axi_araddr = read_address;
    axi_awvalid = 1'b1;
    axi_awaddr = write_address;
    axi_wvalid = 1'b1;
    axi_wdata = write_data;
    axi_wstrb = 4'hf;
    read_taken = 1'b0;
    write_taken = 1'b0;
    read_done = 1'b0;
    write_done = 1'b0;
    data = 'x;
    waited = 0;
    while (!(read_done && write_done)) begin
      edge_wait();
      if (axi_arvalid && axi_arready)
        read_taken = 1'b1;
      if (axi_awvalid && axi_awready && axi_wready)
        write_taken = 1'b1;
      if (read_taken && axi_rvalid && axi_rready && !read_done) begin
        data = axi_rdata;
        read_done = 1'b1;
        if (axi_rresp != 2'b00)
          fail("axi: read answered with an error response");
      end
      if (write_taken && axi_bvalid && axi_bready && !write_done) begin
        write_done = 1'b1;
        if (axi_bresp != 2'b00)
          fail("axi: write answered with an error response");
      end
      if (++waited > timeout_edges) begin
        fail("axi: simultaneous read and write did not complete");
        break;
      end
      #(skew_ns);
      if (read_taken)
        axi_arvalid = 1'b0;
      if (write_taken) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
    end
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
  endtask

  // Read and check one register, on the bits that mask selects.
  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    logic [1:0] response;
    read(address, data, response);
    if (aborted)
      fail($sformatf("axi: read of %s aborted", what));
    else if (response != 2'b00)
      fail($sformatf("axi: read of %s answered %b", what, response));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("axi: %s reads %h, expected %h (mask %h)", what, data, expected, mask));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input string what);
    logic [1:0] response;
    write(address, data, strobe, response);
    if (aborted)
      fail($sformatf("axi: write of %s aborted", what));
    else if (response != 2'b00)
      fail($sformatf("axi: write of %s answered %b", what, response));
  endtask

endmodule
