// Formatter pad packing fixture

module pads_top
  import hdc_pkg::*;
(
  input  logic       ch0_nrz_clk,
  input  logic [7:0] ch0_nrz_rd,
  output logic [7:0] ch0_nrz_wr,
  output logic       ch0_read_gate,
  output logic       ch0_write_gate,
  input  logic       ch0_sector_pulse,
  input  logic       ch0_index_pulse,
  input  logic       ch0_ready,
  input  logic       ch0_fault,

  // channel 1 pins stand in for the core90 side
  input  logic       ch1_nrz_clk,
  input  logic [7:0] ch1_nrz_rd,
  output logic [7:0] ch1_nrz_wr,
  input  logic       ch1_sector_pulse,
  input  logic       ch1_index_pulse,
  input  logic       ch1_ready,
  input  logic       ch1_fault
);

  logic        rst_core, rst_nrz;
  logic        page_wr_en, page_commit;
  logic [12:0] page_wr_index, enc_rd_index;
  logic [7:0]  page_wr_data, enc_rd_data;
  logic        enc_page_release, cmd_ready, sts_valid;
  format_sts_t sts;
  format_cmd_t cmd;
  logic [47:0] lba;

  reset_bridge u_rst_core (.clk(ch1_nrz_clk), .async_rst(ch1_fault), .rst(rst_core));
  reset_bridge u_rst_nrz (.clk(ch0_nrz_clk), .async_rst(ch1_fault), .rst(rst_nrz));

  // commands built from pins so nothing folds away
  always_ff @(posedge ch1_nrz_clk) lba <= {lba[39:0], ch1_nrz_rd};
  assign cmd.op = media_op_t'(ch1_nrz_rd[1:0]);
  assign cmd.lba = lba;

  formatter u_formatter (
    .clk_nrz          (ch0_nrz_clk),
    .rst_nrz          (rst_nrz),
    .nrz_rd           (ch0_nrz_rd),
    .nrz_wr           (ch0_nrz_wr),
    .read_gate        (ch0_read_gate),
    .write_gate       (ch0_write_gate),
    .sector_pulse     (ch0_sector_pulse),
    .index_pulse      (ch0_index_pulse),
    .chan_ready       (ch0_ready),
    .chan_fault       (ch0_fault),
    .page_wr_en       (page_wr_en),
    .page_wr_index    (page_wr_index),
    .page_wr_data     (page_wr_data),
    .page_commit      (page_commit),
    .page_available   (ch1_ready),
    .enc_page_ready   (ch1_index_pulse),
    .enc_rd_index     (enc_rd_index),
    .enc_rd_data      (enc_rd_data),
    .enc_page_release (enc_page_release),
    .clk_core         (ch1_nrz_clk),
    .rst_core         (rst_core),
    .cmd_valid        (ch1_sector_pulse),
    .cmd              (cmd),
    .cmd_ready        (cmd_ready),
    .sts_valid        (sts_valid),
    .sts              (sts),
    .sts_ready        (ch1_nrz_rd[7])
  );

  always_ff @(posedge ch0_nrz_clk) enc_rd_data <= enc_rd_index[7:0] ^ enc_rd_index[12:8];

  always_ff @(posedge ch1_nrz_clk) begin
    ch1_nrz_wr <= {^sts, sts_valid, cmd_ready, ^page_wr_index, ^page_wr_data, page_wr_en,
                   page_commit, enc_page_release};
  end

endmodule
