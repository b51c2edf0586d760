`timescale 1ns/1ps

module rdec_tb_channel #(
  parameter int WIDTH = 1,
  parameter string NAME = "channel"
) (
  input logic clk,
  input logic check,
  input logic sample,
  input logic valid,
  input logic ready,
  input logic [WIDTH-1:0] payload
);

  import rdec_tb_pkg::*;

  logic held = 1'b0;
  logic [WIDTH-1:0] held_payload = '0;

  always @(posedge clk) begin
    if (!check) begin
      held = 1'b0;
    end else if (sample) begin
      if ($isunknown(valid) || $isunknown(ready))
        fail($sformatf("%s: valid or ready unknown", NAME));
      if (held && !valid)
        fail($sformatf("%s: valid withdrawn before its transfer", NAME));
      if (held && valid && payload !== held_payload)
        fail($sformatf("%s: data changed while valid and not ready", NAME));
      held = valid && !ready;
      held_payload = payload;
    end
  end

endmodule
