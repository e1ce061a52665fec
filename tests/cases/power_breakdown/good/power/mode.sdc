create_clock -name clk -period 10.000000000 [get_ports {clk}]
set_clock_uncertainty -setup 0.3 [get_clocks {clk}]
