create_clock -period 10.000 -name clk_tx [get_ports clk_tx]
create_clock -period 10.000 -name clk_rx [get_ports clk_rx]
create_clock -period 8.333 -name clk_core [get_ports clk_core]
