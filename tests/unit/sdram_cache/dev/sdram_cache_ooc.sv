// Cache controller for out-of-context timing

// The data pins leave through an output, because nextpnr places no
// tristate buffer without a pad. Every other port is the unit's own.
module sdram_cache_ooc
  import hdc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_sdram,
  input  logic        clk_sdram_shift,
  input  logic        rst_sdram,
  input  logic [EPOCH_BITS-1:0] epoch,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,
  output logic        event_valid,
  output logic [31:0] event_data,
  input  logic        event_ready,
  input  logic       [CACHE_CLIENTS-1:0] cmd_valid,
  input  cache_cmd_t [CACHE_CLIENTS-1:0] cmd,
  output logic       [CACHE_CLIENTS-1:0] cmd_ready,
  output logic       [CACHE_CLIENTS-1:0] rsp_valid,
  output cache_rsp_t                     rsp,
  output logic        buf_wr_req,
  output logic [4:0]  buf_wr_slot,
  output logic [9:0]  buf_wr_addr,
  output logic [63:0] buf_wr_data,
  input  logic        buf_wr_gnt,
  output logic        buf_rd_req,
  output logic [4:0]  buf_rd_slot,
  output logic [9:0]  buf_rd_addr,
  input  logic        buf_rd_gnt,
  input  logic        buf_rd_valid,
  input  logic [63:0] buf_rd_data,
  output logic        sd_clk,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_a,
  output logic [3:0]  sd_dqm,
  output logic [31:0] sd_dq_out
);

  wire [31:0] sd_dq;

  sdram_cache u_cache (.*, .sd_dq(sd_dq));

  assign sd_dq_out = sd_dq;

endmodule
