// Clocks, monitors and resets

module clk_rst (
  input  logic       osc_clk,
  input  logic       phy_tx_clk,
  input  logic       phy_rx_clk,
  input  logic [1:0] nrz_clk_pin,

  output logic       clk_ctl,
  output logic       clk_core,
  output logic       clk_sdram,
  output logic       clk_sdram_shift,
  output logic       clk_tx,
  output logic       clk_rx,
  output logic [1:0] clk_nrz,

  output logic       rst_ctl,
  output logic       rst_core,
  output logic       rst_sdram,
  output logic       rst_tx,
  output logic       rst_rx,
  output logic [1:0] rst_nrz,

  output logic [31:0] clock_status,
  output logic       rx_clock_lost
);

endmodule
