// Four-state reset check

`timescale 1ps / 1ps

module tb_reset_x;
  import hdc_pkg::*;

  logic clk_core = 1'b0;
  logic clk_nrz = 1'b0;
  logic rst_core = 1'b1;
  logic rst_nrz = 1'b1;

  always #5556 clk_core = ~clk_core;
  always #6250 clk_nrz = ~clk_nrz;

  // idle neighbours
  logic        zero = 1'b0;
  logic [63:0] zero64 = '0;
  logic [47:0] zero48 = '0;
  cache_rsp_t  rsp_idle = '0;

  logic        reg_ack, reg_error, event_valid, buf_alloc_req, buf_release_req, cache_cmd_valid;
  logic [31:0] reg_rdata, event_data;
  logic [4:0]  buf_release_slot, dec_dest_slot, enc_src_slot, buf_rd_slot;
  cache_cmd_t  cache_cmd;
  logic        dec_dest_valid, dec_done_ready, enc_src_valid, enc_src_ready, enc_src_done;
  logic [47:0] dec_dest_lba;
  logic        fmt_cmd_valid, fmt_cmd_ready, fmt_sts_valid, fmt_sts_ready;
  format_cmd_t fmt_cmd;
  format_sts_t fmt_sts;
  logic        ser_clk, ser_cs_n, ser_mosi, chan_reset_n;
  logic        buf_rd_req;
  logic [9:0]  buf_rd_addr;
  logic        enc_page_ready, enc_page_release;
  logic [12:0] enc_rd_index, page_wr_index;
  logic [7:0]  enc_rd_data, nrz_wr, page_wr_data;
  logic        read_gate, write_gate, page_wr_en, page_commit;

  media_seq u_media (
    .clk (clk_core), .rst (rst_core),
    .reg_valid (zero), .reg_write (zero), .reg_addr (16'd0), .reg_wdata (32'd0),
    .reg_ack, .reg_error, .reg_rdata,
    .event_valid, .event_data, .event_ready (zero),
    .buf_alloc_req, .buf_alloc_gnt (zero), .buf_alloc_slot (5'd0),
    .buf_release_req, .buf_release_slot,
    .cache_cmd_valid, .cache_cmd, .cache_cmd_ready (zero), .cache_rsp_valid (zero),
    .cache_rsp (rsp_idle),
    .dec_dest_valid, .dec_dest_slot, .dec_dest_lba, .dec_dest_ready (zero),
    .dec_done_valid (zero), .dec_done_status (16'd0), .dec_done_ready,
    .enc_src_valid, .enc_src_slot, .enc_src_ready, .enc_src_done,
    .fmt_cmd_valid, .fmt_cmd, .fmt_cmd_ready, .fmt_sts_valid, .fmt_sts, .fmt_sts_ready,
    .epoch (4'd0), .chan_ready (zero), .chan_fault (zero), .rst_nrz,
    .ser_clk, .ser_cs_n, .ser_mosi, .ser_miso (zero), .chan_reset_n
  );

  rs_encoder u_encoder (
    .clk_core, .rst_core,
    .src_valid (enc_src_valid), .src_slot (enc_src_slot), .src_ready (enc_src_ready),
    .src_done (enc_src_done),
    .buf_rd_req, .buf_rd_slot, .buf_rd_addr, .buf_rd_gnt (zero), .buf_rd_valid (zero),
    .buf_rd_data (zero64),
    .clk_nrz, .rst_nrz,
    .page_ready (enc_page_ready), .page_rd_index (enc_rd_index), .page_rd_data (enc_rd_data),
    .page_release (enc_page_release)
  );

  formatter u_formatter (
    .clk_nrz, .rst_nrz,
    .nrz_rd (8'd0), .nrz_wr, .read_gate, .write_gate, .sector_pulse (zero), .index_pulse (zero),
    .chan_ready (zero), .chan_fault (zero),
    .page_wr_en, .page_wr_index, .page_wr_data, .page_commit, .page_available (zero),
    .enc_page_ready, .enc_rd_index, .enc_rd_data, .enc_page_release,
    .clk_core, .rst_core,
    .cmd_valid (fmt_cmd_valid), .cmd (fmt_cmd), .cmd_ready (fmt_cmd_ready),
    .sts_valid (fmt_sts_valid), .sts (fmt_sts), .sts_ready (fmt_sts_ready)
  );

  logic [39:0] controls;
  int          errors = 0;

  assign controls = {reg_ack, reg_error, event_valid, buf_alloc_req, buf_release_req,
                     cache_cmd_valid, dec_dest_valid, dec_done_ready, enc_src_valid,
                     fmt_cmd_valid, fmt_sts_ready, ser_clk, ser_cs_n, ser_mosi, chan_reset_n,
                     enc_src_ready, enc_src_done, buf_rd_req, enc_page_ready,
                     nrz_wr, read_gate, write_gate, page_wr_en, page_commit, enc_page_release,
                     fmt_cmd_ready, fmt_sts_valid, 5'd0};

  task automatic check(input string phase, input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk_core);
      if ($isunknown(controls)) begin
        if (errors < 5) $display("  %s: unknown control output %b at %0t", phase, controls, $time);
        errors++;
      end
    end
  endtask

  initial begin
    $display("xcheck: both domains in reset");
    repeat (3) @(negedge clk_core);
    check("in reset", 10);
    rst_core = 1'b0;
    rst_nrz = 1'b0;
    $display("xcheck: after reset");
    check("after reset", 1000);
    $display("xcheck: nrz reset alone");
    rst_nrz = 1'b1;
    check("nrz in reset", 20);
    rst_nrz = 1'b0;
    check("after nrz reset", 200);
    $display("xcheck: core90 reset alone");
    rst_core = 1'b1;
    check("core90 in reset", 20);
    rst_core = 1'b0;
    check("after core90 reset", 1000);
    if (errors != 0) begin
      $display("xcheck: FAIL, %0d cycles with unknown control outputs", errors);
      $fatal(1);
    end
    $display("xcheck: PASS");
    $finish;
  end

endmodule
