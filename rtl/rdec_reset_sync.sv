// Reset synchronizer whose assertion and release both wait for a clock edge.
module rdec_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic first_stage;  // not a scan flop
  logic second_stage; // not a scan flop

  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  assign reset_n_out = second_stage;

endmodule
