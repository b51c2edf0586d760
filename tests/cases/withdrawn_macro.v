module rdec_withdrawn (clk, addr, rdata);
  input clk;
  input [7:0] addr;
  output [255:0] rdata;
  wire [255:0] wdata;
  fakeram7_256x256 \u_coef_buffer.u_half_a.u_macro  (.clk(clk), .addr_in(addr), .rd_out(rdata), .wd_in(wdata), .we_in(1'b0), .ce_in(1'b1));
  fakeram_256x64 \u_recon_fifo.u_bank0.u_macro  (.clk(clk), .addr_in(addr), .rd_out(), .wd_in(wdata[63:0]), .we_in(1'b0), .ce_in(1'b1));
endmodule
