create_clock -name clk -period 8.0 [get_ports clk]
