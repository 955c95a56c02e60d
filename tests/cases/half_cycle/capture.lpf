LOCATE COMP "phy_rx_clk" SITE "F2";
IOBUF PORT "phy_rx_clk" IO_TYPE=LVCMOS18;
LOCATE COMP "phy_rx_data[0]" SITE "A5";
IOBUF PORT "phy_rx_data[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "phy_rx_data[1]" SITE "D3";
IOBUF PORT "phy_rx_data[1]" IO_TYPE=LVCMOS18;
FREQUENCY PORT "phy_rx_clk" 75.03 MHz;
LOCATE COMP "select" SITE "C18";
IOBUF PORT "select" IO_TYPE=LVCMOS18;
LOCATE COMP "word[0]" SITE "D17";
IOBUF PORT "word[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "word[1]" SITE "E16";
IOBUF PORT "word[1]" IO_TYPE=LVCMOS18;
