// SATA link and transport

module sata_link
  import hdc_pkg::*;
(
  // PHY transmit word clock
  input  logic        clk_tx,
  input  logic        rst_tx,
  output logic [15:0] phy_tx_data,
  output logic [1:0]  phy_tx_k,

  // PHY recovered clock
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic [15:0] phy_rx_data,
  input  logic [1:0]  phy_rx_k,

  // PHY control and out-of-band status, asynchronous
  output logic        phy_reset_n,
  input  logic        phy_ready,
  input  logic        phy_comreset,
  input  logic        phy_comwake,
  input  logic        phy_rx_idle,
  output logic        phy_send_cominit,
  output logic        phy_send_comwake,

  // core90
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        rx_clock_lost,

  // register port
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  // events
  output logic        event_valid,
  output logic [31:0] event_data,
  input  logic        event_ready,

  // received Data FIS payload to the engine
  output logic        h2d_valid,
  output logic [31:0] h2d_data,
  output logic        h2d_last,
  output logic        h2d_good,
  input  logic        h2d_ready,

  // engine FIS to transmit
  input  logic        d2h_valid,
  input  logic [31:0] d2h_data,
  input  logic        d2h_last,
  output logic        d2h_ready,
  output logic        d2h_done,
  output logic        d2h_ok,

  // recovery
  output logic        abort_req,
  input  logic        abort_done,
  output logic [EPOCH_BITS-1:0] epoch
);

endmodule
