// SDRAM cache controller

module sdram_cache
  import hdc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_sdram,
  input  logic        clk_sdram_shift,
  input  logic        rst_sdram,

  // register port, core90
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  // events, core90
  output logic        event_valid,
  output logic [31:0] event_data,
  input  logic        event_ready,

  // command ports, core90
  input  logic       [CACHE_CLIENTS-1:0] cmd_valid,
  input  cache_cmd_t [CACHE_CLIENTS-1:0] cmd,
  output logic       [CACHE_CLIENTS-1:0] cmd_ready,
  output logic       [CACHE_CLIENTS-1:0] rsp_valid,
  output cache_rsp_t                     rsp,

  // buffer write client, frame to slot
  output logic        buf_wr_req,
  output logic [4:0]  buf_wr_slot,
  output logic [9:0]  buf_wr_addr,
  output logic [63:0] buf_wr_data,
  input  logic        buf_wr_gnt,

  // buffer read client, slot to frame
  output logic        buf_rd_req,
  output logic [4:0]  buf_rd_slot,
  output logic [9:0]  buf_rd_addr,
  input  logic        buf_rd_gnt,
  input  logic        buf_rd_valid,
  input  logic [63:0] buf_rd_data,

  // SDRAM pins
  output logic        sd_clk,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_a,
  output logic [3:0]  sd_dqm,
  inout  wire  [31:0] sd_dq
);

endmodule
