// Core90 register decode and event queue

module core_regs
  import hdc_pkg::*;
#(
  parameter int UNITS = 6,
  parameter int SOURCES = 6
) (
  input  logic        clk,
  input  logic        rst,

  // from the bridge
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [19:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  // unit register ports, index = region
  output logic [UNITS-1:0]        unit_valid,
  output logic                    unit_write,
  output logic [15:0]             unit_addr,
  output logic [31:0]             unit_wdata,
  input  logic [UNITS-1:0]        unit_ack,
  input  logic [UNITS-1:0]        unit_error,
  input  logic [UNITS-1:0][31:0]  unit_rdata,

  // unit events, index = source
  input  logic [SOURCES-1:0]       event_valid,
  input  logic [SOURCES-1:0][31:0] event_data,
  output logic [SOURCES-1:0]       event_ready,

  input  logic [EPOCH_BITS-1:0]    epoch
);

endmodule
