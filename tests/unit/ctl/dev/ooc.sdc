create_clock -period 14.925 -name clk [get_ports clk]
