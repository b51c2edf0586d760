`timescale 1ns/1ps

module rdec_tb_scoreboard #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 1024,
  parameter string NAME = "scoreboard"
) (
  input logic clk,
  input logic check,
  input logic valid,
  input logic ready,
  input logic [WIDTH-1:0] payload
);

  import rdec_tb_pkg::*;

  // The spare top bit marks entries that the file did not fill.
  logic [WIDTH:0] expected [DEPTH];
  int count = 0;
  int index = 0;
  int mismatches = 0;

  task automatic load(string file);
    for (int i = 0; i < DEPTH; i++)
      expected[i] = {1'b1, {WIDTH{1'b0}}};
    $readmemh(file, expected);
    count = 0;
    while (count < DEPTH && expected[count][WIDTH] == 1'b0)
      count++;
    index = 0;
    mismatches = 0;
  endtask

  // Drop the words still expected, after a reset cut the case short.
  task automatic abandon();
    count = index;
  endtask

  function automatic bit done();
    return index >= count;
  endfunction

  always @(posedge clk) begin
    if (check && valid && ready) begin
      if (index >= count) begin
        fail($sformatf("%s: word %0d beyond the %0d expected: %h", NAME, index, count, payload));
      end else if (payload !== expected[index][WIDTH-1:0]) begin
        mismatches++;
        fail($sformatf("%s: word %0d is %h, expected %h", NAME, index, payload, expected[index][WIDTH-1:0]));
      end
      index++;
    end
  end

endmodule
