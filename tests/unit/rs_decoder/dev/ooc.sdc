create_clock -period 8.333 -name clk_core [get_ports clk_core]
create_clock -period 9.346 -name clk_nrz [get_ports clk_nrz]
