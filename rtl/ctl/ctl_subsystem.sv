// Control core subsystem

module ctl_subsystem #(
  parameter string FIRMWARE_HEX = "firmware.hex",
  parameter bit    GOLDEN = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  // manufacturing UART
  input  logic        uart_rx,
  output logic        uart_tx,

  // configuration flash, clock through USRMCLK
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n,

  // bridge to the core90 register bus
  output logic        bridge_req,
  output logic        bridge_write,
  output logic [19:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata,

  // clock and reset status, ctl50
  input  logic [31:0] clock_status
);

endmodule
