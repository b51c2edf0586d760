// AXI4-Lite register block, with its event capture and counters on clk.
module rdec_axi_regs (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        core_reset_n,
  input  logic        axi_reset_n,
  input  logic        axi_phase,     // the next clk edge is an axi_clk edge

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_irq,

  input  logic        evt_unit,
  input  logic        evt_opcode,
  input  logic        evt_bad_unit,
  input  logic        evt_decode,
  input  logic        evt_bin,
  input  logic        evt_bubble,
  input  logic        evt_order,
  input  logic        busy,
  input  logic [1:0]  half_full,
  input  logic        fifo_nonempty,
  input  logic        coef_stall,
  input  logic        rec_stall
);

  // EVENT CAPTURE, CLK DOMAIN
  // Pulses wait here until an edge that both clocks share, where the register side takes them.
  logic [4:0] pending; // order, decode, bad unit, opcode, unit
  logic [4:0] events;

  assign events = {evt_order, evt_decode, evt_bad_unit, evt_opcode, evt_unit};

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pending <= 5'd0;
    end else begin
      pending <= (axi_phase ? 5'd0 : pending) | events;
    end
  end

  // COUNTERS, CLK DOMAIN
  logic [31:0] unit_count;
  logic [31:0] bin_count;
  logic [31:0] bubble_count;
  logic [31:0] coef_stall_count;
  logic [31:0] rec_stall_count;

  rdec_axi_regs_counter unit_counter (.clk(clk), .rst(!core_reset_n), .count_event(evt_unit), .count(unit_count));
  rdec_axi_regs_counter bin_counter (.clk(clk), .rst(!core_reset_n), .count_event(evt_bin), .count(bin_count));
  rdec_axi_regs_counter bubble_counter (.clk(clk), .rst(!core_reset_n), .count_event(evt_bubble), .count(bubble_count));
  rdec_axi_regs_counter coef_stall_counter (.clk(clk), .rst(!core_reset_n), .count_event(coef_stall), .count(coef_stall_count));
  rdec_axi_regs_counter rec_stall_counter (.clk(clk), .rst(!core_reset_n), .count_event(rec_stall), .count(rec_stall_count));

  logic        busy_q;
  logic [1:0]  half_full_q;
  logic        fifo_nonempty_q;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      busy_q <= 1'b0;
      half_full_q <= 2'b00;
      fifo_nonempty_q <= 1'b0;
    end else begin
      busy_q <= busy;
      half_full_q <= half_full;
      fifo_nonempty_q <= fifo_nonempty;
    end
  end

  // WRITE CHANNEL
  logic        write_ready;
  logic        write_perform;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        bvalid;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      write_ready <= 1'b0;
      write_perform <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      write_ready <= axi_awvalid & axi_wvalid & ~write_ready & ~write_perform & ~bvalid;
      write_perform <= write_ready;
      bvalid <= write_perform | (bvalid & ~axi_bready);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_ready) begin
      write_address <= axi_awaddr;
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  assign axi_awready = write_ready & axi_reset_n;
  assign axi_wready = write_ready & axi_reset_n;
  assign axi_bvalid = bvalid & axi_reset_n;
  assign axi_bresp = 2'b00;

  // REGISTERS
  logic [1:0]  control;
  logic [3:0]  error;
  logic        event_unit;
  logic [31:0] scratch;
  logic [31:0] strobe_mask;

  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  logic write_control;
  logic write_error;
  logic write_event;
  logic write_scratch;

  assign write_control = write_perform & (write_address[11:2] == 10'h001);
  assign write_error = write_perform & (write_address[11:2] == 10'h003) & write_strobe[0];
  assign write_event = write_perform & (write_address[11:2] == 10'h004) & write_strobe[0];
  assign write_scratch = write_perform & (write_address[11:2] == 10'h00A);

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      control <= 2'b00;
      error <= 4'd0;
      event_unit <= 1'b0;
      scratch <= 32'd0;
      axi_irq <= 1'b0;
    end else begin
      if (write_control && write_strobe[0]) begin
        control <= write_data[1:0];
      end
      error <= (write_error ? error & ~write_data[3:0] : error) | pending[4:1];
      event_unit <= (write_event ? event_unit & ~write_data[0] : event_unit) | pending[0];
      if (write_scratch) begin
        scratch <= (scratch & ~strobe_mask) | (write_data & strobe_mask);
      end
      axi_irq <= ((error != 4'd0) & control[0]) | (event_unit & control[1]);
    end
  end

  // READ CHANNEL
  logic        read_ready;
  logic        read_perform;
  logic [11:0] read_address;
  logic        rvalid;
  logic        rvalid_next;
  logic [31:0] read_value;

  assign rvalid_next = read_perform | (rvalid & ~axi_rready);

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      read_ready <= 1'b0;
      read_perform <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      read_perform <= axi_arvalid & read_ready;
      read_ready <= ~(axi_arvalid & read_ready) & ~read_perform & ~rvalid_next;
      rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_ready) begin
      read_address <= axi_araddr;
    end
  end

  always_comb begin
    case (read_address[11:2])
      10'h000: read_value = 32'h5244_4543;
      10'h001: read_value = {30'd0, control};
      10'h002: read_value = {27'd0, fifo_nonempty_q, half_full_q, busy_q, ~core_reset_n};
      10'h003: read_value = {28'd0, error};
      10'h004: read_value = {31'd0, event_unit};
      10'h005: read_value = unit_count;
      10'h006: read_value = bin_count;
      10'h007: read_value = bubble_count;
      10'h008: read_value = coef_stall_count;
      10'h009: read_value = rec_stall_count;
      10'h00A: read_value = scratch;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (read_perform) begin
      axi_rdata <= read_value;
    end
  end

  assign axi_arready = read_ready & axi_reset_n;
  assign axi_rvalid = rvalid & axi_reset_n;
  assign axi_rresp = 2'b00;

endmodule
