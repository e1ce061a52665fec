// clk reaches only a data pin, so the tree has no clock pins
module tree_case (clk, data, out);
  input clk;
  input data;
  output out;
  sky130_fd_sc_hd__dfxtp_1 state (.CLK(data), .D(clk), .Q(out));
endmodule
