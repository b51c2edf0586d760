// A hand-written netlist for scripts/hold_buffers.py: three hold buffers in front of scan
// inputs, one of them behind a plain buffer, and one in front of logic. The case is checked with
// bounds of its own, which it exceeds.
// bounds: --max-hold 5 --max-scan-only 1
// expect: hold_buffers_scan_only 3 is over 1
module rdec (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1, n2, n3, n4, n5, n6, n7;
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(d), .SE(d), .SI(n7), .QN(n1));
  BUFx2_ASAP7_75t_R hold1 (.A(n1), .Y(n2));
  SDFHx1_ASAP7_75t_L f2 (.CLK(clk), .D(d), .SE(d), .SI(n2), .QN(n3));
  BUFx2_ASAP7_75t_R hold2 (.A(n3), .Y(n4));
  BUFx4_ASAP7_75t_R split1 (.A(n4), .Y(n5));
  SDFHx1_ASAP7_75t_L f3 (.CLK(clk), .D(d), .SE(d), .SI(n5), .QN(n6));
  BUFx2_ASAP7_75t_R hold3 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_R hold4 (.A(n6), .Y(q));
endmodule
