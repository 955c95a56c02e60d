// Banked sector buffer

module sector_buffer
  import hdc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // register port
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  // slot pool
  input  logic [BUF_ALLOCATORS-1:0]       alloc_req,
  output logic [BUF_ALLOCATORS-1:0]       alloc_gnt,
  output logic [4:0]                      alloc_slot,
  input  logic [BUF_ALLOCATORS-1:0]       release_req,
  input  logic [BUF_ALLOCATORS-1:0][4:0]  release_slot,

  // shared write bus
  input  logic [BUF_WRITERS-1:0]          wr_req,
  input  logic [BUF_WRITERS-1:0][4:0]     wr_slot,
  input  logic [BUF_WRITERS-1:0][9:0]     wr_addr,
  input  logic [BUF_WRITERS-1:0][63:0]    wr_data,
  output logic [BUF_WRITERS-1:0]          wr_gnt,

  // shared read bus
  input  logic [BUF_READERS-1:0]          rd_req,
  input  logic [BUF_READERS-1:0][4:0]     rd_slot,
  input  logic [BUF_READERS-1:0][9:0]     rd_addr,
  output logic [BUF_READERS-1:0]          rd_gnt,
  output logic [BUF_READERS-1:0]          rd_valid,
  output logic [63:0]                     rd_data
);

endmodule
