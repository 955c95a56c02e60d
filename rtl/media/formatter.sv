// Formatter and channel port

module formatter
  import hdc_pkg::*;
(
  input  logic        clk_nrz,
  input  logic        rst_nrz,

  // channel data port
  input  logic [7:0]  nrz_rd,
  output logic [7:0]  nrz_wr,
  output logic        read_gate,
  output logic        write_gate,
  input  logic        sector_pulse,
  input  logic        index_pulse,
  input  logic        chan_ready,
  input  logic        chan_fault,

  // decoder page
  output logic        page_wr_en,
  output logic [12:0] page_wr_index,
  output logic [7:0]  page_wr_data,
  output logic        page_commit,
  input  logic        page_available,

  // encoder page
  input  logic        enc_page_ready,
  output logic [12:0] enc_rd_index,
  input  logic [7:0]  enc_rd_data,
  output logic        enc_page_release,

  // commands and status, core90
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        cmd_valid,
  input  format_cmd_t cmd,
  output logic        cmd_ready,
  output logic        sts_valid,
  output format_sts_t sts,
  input  logic        sts_ready
);

endmodule
