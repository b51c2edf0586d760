// Wrapping 32-bit event counter, split in two halves for timing.
module rdec_axi_regs_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        count_event,
  output logic [31:0] count
);

  // The upper half steps on a flag registered with the lower half, so no carry crosses the whole
  // word in one cycle. The flag marks a lower half of all ones.
  logic [15:0] lower;
  logic [15:0] upper;
  logic        lower_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      lower <= 16'd0;
      upper <= 16'd0;
      lower_full <= 1'b0;
    end else if (count_event) begin
      lower <= lower + 16'd1;
      lower_full <= &lower[15:1] & ~lower[0];
      if (lower_full) begin
        upper <= upper + 16'd1;
      end
    end
  end

  assign count = {upper, lower};

endmodule
