// Queued DMA engine

module dma_engine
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

  // events
  output logic        event_valid,
  output logic [31:0] event_data,
  input  logic        event_ready,

  // received Data FIS payload
  input  logic        h2d_valid,
  input  logic [31:0] h2d_data,
  input  logic        h2d_last,
  input  logic        h2d_good,
  output logic        h2d_ready,

  // FIS to transmit
  output logic        d2h_valid,
  output logic [31:0] d2h_data,
  output logic        d2h_last,
  input  logic        d2h_ready,
  input  logic        d2h_done,
  input  logic        d2h_ok,

  // recovery
  input  logic        abort_req,
  output logic        abort_done,
  input  logic [EPOCH_BITS-1:0] epoch,

  // buffer slot pool
  output logic        buf_alloc_req,
  input  logic        buf_alloc_gnt,
  input  logic [4:0]  buf_alloc_slot,
  output logic        buf_release_req,
  output logic [4:0]  buf_release_slot,

  // buffer write client
  output logic        buf_wr_req,
  output logic [4:0]  buf_wr_slot,
  output logic [9:0]  buf_wr_addr,
  output logic [63:0] buf_wr_data,
  input  logic        buf_wr_gnt,

  // buffer read client
  output logic        buf_rd_req,
  output logic [4:0]  buf_rd_slot,
  output logic [9:0]  buf_rd_addr,
  input  logic        buf_rd_gnt,
  input  logic        buf_rd_valid,
  input  logic [63:0] buf_rd_data,

  // cache controller
  output logic        cache_cmd_valid,
  output cache_cmd_t  cache_cmd,
  input  logic        cache_cmd_ready,
  input  logic        cache_rsp_valid,
  input  cache_rsp_t  cache_rsp
);

endmodule
