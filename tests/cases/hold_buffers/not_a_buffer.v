// A netlist whose hold cell is an inverter, which the count can't class.
// bounds: --max-hold 5 --max-scan-only 5
// expect: hold buffer hold1 is a INVx2_ASAP7_75t_R
module rdec (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1, n2;
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(d), .SE(d), .SI(n2), .QN(n1));
  INVx2_ASAP7_75t_R hold1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R out1 (.A(n1), .Y(q));
endmodule
