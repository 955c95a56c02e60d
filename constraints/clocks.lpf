# Clock constraints

# oscillator, PLL outputs are derived from it
FREQUENCY PORT "osc_clk" 25 MHz;

# SATA PHY words, 75 MHz plus 350 ppm; the receive clock spreads only down
FREQUENCY PORT "phy_tx_clk" 75.03 MHz;
FREQUENCY PORT "phy_rx_clk" 75.03 MHz;

# read channel NRZ ports
FREQUENCY PORT "ch0_nrz_clk" 80 MHz;
FREQUENCY PORT "ch1_nrz_clk" 80 MHz;
