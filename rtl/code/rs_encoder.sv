// Interleaved Reed-Solomon encoder

module rs_encoder
  import hdc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,

  // staged source slot
  input  logic        src_valid,
  input  logic [4:0]  src_slot,
  output logic        src_ready,
  output logic        src_done,

  // buffer read client
  output logic        buf_rd_req,
  output logic [4:0]  buf_rd_slot,
  output logic [9:0]  buf_rd_addr,
  input  logic        buf_rd_gnt,
  input  logic        buf_rd_valid,
  input  logic [63:0] buf_rd_data,

  // page drain to the formatter
  input  logic        clk_nrz,
  input  logic        rst_nrz,
  output logic        page_ready,
  input  logic [12:0] page_rd_index,
  output logic [7:0]  page_rd_data,
  input  logic        page_release
);

endmodule
