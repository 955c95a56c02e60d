// Interleaved Reed-Solomon decoder

module rs_decoder
  import hdc_pkg::*;
(
  // page fill from the formatter
  input  logic        clk_nrz,
  input  logic        rst_nrz,
  input  logic        page_wr_en,
  input  logic [12:0] page_wr_index,
  input  logic [7:0]  page_wr_data,
  input  logic        page_commit,
  output logic        page_available,

  // core90
  input  logic        clk_core,
  input  logic        rst_core,

  // destination of the next committed page
  input  logic        dest_valid,
  input  logic [4:0]  dest_slot,
  input  logic [47:0] dest_lba,
  output logic        dest_ready,

  // buffer write client
  output logic        buf_wr_req,
  output logic [4:0]  buf_wr_slot,
  output logic [9:0]  buf_wr_addr,
  output logic [63:0] buf_wr_data,
  input  logic        buf_wr_gnt,

  // sector status, side record layout
  output logic        done_valid,
  output logic [15:0] done_status,
  input  logic        done_ready
);

endmodule
