create_clock -period 8.333 -name clk_core [get_ports clk_core]
create_clock -period 6.0 -name clk_sdram [get_ports clk_sdram]
create_clock -period 6.0 -name clk_sdram_shift [get_ports clk_sdram_shift]
