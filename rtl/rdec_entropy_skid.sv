// Two-entry skid buffer whose ready is a register, for an input channel taken at the pin.
module rdec_entropy_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_take,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry [2];
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             ready;
  logic             push;

  assign push = in_valid && ready;
  assign out_valid = (count != 2'd0);
  assign out_data = entry[0];

  always_comb begin
    count_next = count;
    if (push && !out_take) count_next = count + 2'd1;
    if (out_take && !push) count_next = count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      ready <= 1'b0;
    end else begin
      count <= count_next;
      ready <= (count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (out_take) begin
      entry[0] <= (count == 2'd1) ? in_data : entry[1];
    end else if (push && (count == 2'd0)) begin
      entry[0] <= in_data;
    end
    if (push && (count_next == 2'd2)) begin
      entry[1] <= in_data;
    end
  end

  assign in_ready = ready && !rst;

endmodule
