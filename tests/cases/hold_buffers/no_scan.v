// A netlist without scan flip-flops, as a netlist from before the scan swap would be.
// bounds: --max-hold 5 --max-scan-only 5
// expect: no scan flip-flop (SDF*)
module rdec (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  DFFHQNx1_ASAP7_75t_L f1 (.CLK(clk), .D(d), .QN(n1));
  BUFx2_ASAP7_75t_R hold1 (.A(n1), .Y(q));
endmodule
