// A final netlist with no parasitics beside it: check_clock_tree.tcl must fail on this folder
module jse (clk);
  input clk;
endmodule
