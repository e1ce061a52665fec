// One register behind one clock buffer
module tree_case (clk, data, out);
  input clk;
  input data;
  output out;
  wire clk_buffered;
  sky130_fd_sc_hd__clkbuf_1 root (.A(clk), .X(clk_buffered));
  sky130_fd_sc_hd__dfxtp_1 state (.CLK(clk_buffered), .D(data), .Q(out));
endmodule
