// Media sequencer

module media_seq
  import hdc_pkg::*;
#(
  parameter int ACTUATOR = 0
) (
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

  // buffer slot pool
  output logic        buf_alloc_req,
  input  logic        buf_alloc_gnt,
  input  logic [4:0]  buf_alloc_slot,
  output logic        buf_release_req,
  output logic [4:0]  buf_release_slot,

  // cache controller
  output logic        cache_cmd_valid,
  output cache_cmd_t  cache_cmd,
  input  logic        cache_cmd_ready,
  input  logic        cache_rsp_valid,
  input  cache_rsp_t  cache_rsp,

  // decoder
  output logic        dec_dest_valid,
  output logic [4:0]  dec_dest_slot,
  output logic [47:0] dec_dest_lba,
  input  logic        dec_dest_ready,
  input  logic        dec_done_valid,
  input  logic [15:0] dec_done_status,
  output logic        dec_done_ready,

  // encoder
  output logic        enc_src_valid,
  output logic [4:0]  enc_src_slot,
  input  logic        enc_src_ready,
  input  logic        enc_src_done,

  // formatter
  output logic        fmt_cmd_valid,
  output format_cmd_t fmt_cmd,
  input  logic        fmt_cmd_ready,
  input  logic        fmt_sts_valid,
  input  format_sts_t fmt_sts,
  output logic        fmt_sts_ready,

  // recovery epoch and channel state
  input  logic [EPOCH_BITS-1:0] epoch,
  input  logic        chan_ready,
  input  logic        chan_fault,
  input  logic        rst_nrz,

  // channel serial port and control pins
  output logic        ser_clk,
  output logic        ser_cs_n,
  output logic        ser_mosi,
  input  logic        ser_miso,
  output logic        chan_reset_n
);

endmodule
