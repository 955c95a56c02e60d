// Media channel model against the formatter

`timescale 1ps / 1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */
/* verilator lint_off INITIALDLY */

module tb_media_formatter;

  import hdc_pkg::*;
  import media_model_dpi::*;

  localparam int STREAM = 4712;
  localparam int DATA = 4096;

  // geometry of the test: 8 sectors, 2 heads; LBA 56 + s is sector s of
  // cylinder 3, head 1
  localparam longint TRACK = 56;

  logic clk_core = 1'b0;
  logic rst_core = 1'b1;
  logic rst_nrz = 1'b1;

  initial forever #5_555 clk_core = ~clk_core;

  // channel pins
  logic       nrz_clk;
  logic [7:0] nrz_rd, nrz_wr;
  logic       read_gate, write_gate, sector_pulse, index_pulse, chan_ready, chan_fault;
  logic       chan_reset_n = 1'b0;
  logic       ser_clk = 1'b0;
  logic       ser_cs_n = 1'b1;
  logic       ser_mosi = 1'b0;
  logic       ser_miso;

  media_channel_model #(.CHANNEL(0), .SECTORS(8), .HEADS(2), .CYLINDERS(64), .BASE(0)) u_channel (
    .nrz_clk (nrz_clk), .nrz_rd (nrz_rd), .nrz_wr (nrz_wr), .read_gate (read_gate),
    .write_gate (write_gate), .sector_pulse (sector_pulse), .index_pulse (index_pulse),
    .chan_ready (chan_ready), .chan_fault (chan_fault), .chan_reset_n (chan_reset_n),
    .ser_clk (ser_clk), .ser_cs_n (ser_cs_n), .ser_mosi (ser_mosi), .ser_miso (ser_miso)
  );

  // encoder page, written from core90 as the encoder would
  logic        page_load = 1'b0;
  logic [13:0] page_load_index = '0;
  logic [7:0]  page_load_data = '0;
  logic [12:0] enc_rd_index;
  logic [7:0]  enc_rd_data;
  logic        enc_page_ready = 1'b0;
  logic        enc_page_release;

  rs_enc_page #(.DEPTH(9426), .ADDR_BITS(14)) u_page (
    .wr_clk (clk_core), .wr_en (page_load), .wr_addr (page_load_index), .wr_data (page_load_data),
    .rd_clk (nrz_clk), .rd_addr ({1'b0, enc_rd_index}), .rd_data (enc_rd_data)
  );

  // formatter
  logic        page_wr_en, page_commit;
  logic [12:0] page_wr_index;
  logic [7:0]  page_wr_data;
  logic        cmd_valid = 1'b0;
  format_cmd_t cmd = '0;
  logic        cmd_ready;
  logic        sts_valid;
  format_sts_t sts;

  formatter u_formatter (
    .clk_nrz (nrz_clk), .rst_nrz (rst_nrz),
    .nrz_rd (nrz_rd), .nrz_wr (nrz_wr), .read_gate (read_gate), .write_gate (write_gate),
    .sector_pulse (sector_pulse), .index_pulse (index_pulse), .chan_ready (chan_ready),
    .chan_fault (chan_fault),
    .page_wr_en (page_wr_en), .page_wr_index (page_wr_index), .page_wr_data (page_wr_data),
    .page_commit (page_commit), .page_available (1'b1),
    .enc_page_ready (enc_page_ready), .enc_rd_index (enc_rd_index), .enc_rd_data (enc_rd_data),
    .enc_page_release (enc_page_release),
    .clk_core (clk_core), .rst_core (rst_core),
    .cmd_valid (cmd_valid), .cmd (cmd), .cmd_ready (cmd_ready),
    .sts_valid (sts_valid), .sts (sts), .sts_ready (1'b1)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("tb_media_formatter: FAIL: %s", what);
    end
  endtask

  // Sample the formatter's outputs on falling edges, because a process
  // woken by a rising edge can see that edge's updates under this simulator.
  byte captured [STREAM];
  int  commits = 0;
  int  releases = 0;
  format_sts_t statuses [$];

  always @(negedge nrz_clk) begin
    if (page_wr_en) captured[page_wr_index] = byte'(page_wr_data);
    if (page_commit) commits++;
    if (enc_page_release) begin
      releases++;
      enc_page_ready = 1'b0;
    end
  end

  always @(negedge clk_core) if (sts_valid) statuses.push_back(sts);

  task automatic command(media_op_t op, longint lba);
    @(negedge clk_core);
    cmd_valid = 1'b1;
    cmd = '{op: op, lba: 48'(lba)};
    #1;
    while (!cmd_ready) begin
      @(negedge clk_core);
      #1;
    end
    @(negedge clk_core);
    cmd_valid = 1'b0;
  endtask

  task automatic status(output format_sts_t result);
    wait (statuses.size() != 0);
    result = statuses.pop_front();
  endtask

  // position at the pulse of sector 1, then the job
  task automatic job(media_op_t op, int sector, output format_sts_t result);
    @(posedge index_pulse);
    command(MEDIA_SET_POSITION, TRACK + 1);
    status(result);
    check(result.status == FORMAT_OK, "SET_POSITION answered OK");
    command(op, TRACK + longint'(sector));
    status(result);
  endtask

  task automatic load_page(byte stream [STREAM], logic [7:0] source);
    for (int i = 0; i <= STREAM; i++) begin
      @(negedge clk_core);
      page_load = 1'b1;
      page_load_index = 14'(i);
      page_load_data = i == STREAM ? source : stream[i];
    end
    @(negedge clk_core);
    page_load = 1'b0;
    enc_page_ready = 1'b1;
  endtask

  // serial master, 24 bits in mode 0
  task automatic serial(bit write, logic [6:0] register, logic [15:0] data, output logic [15:0] reply);
    logic [23:0] frame;
    frame = {write, register, data};
    reply = '0;
    ser_cs_n = 1'b0;
    ser_mosi = frame[23];
    #55_555;
    for (int i = 23; i >= 0; i--) begin
      ser_clk = 1'b1;
      reply = {reply[14:0], ser_miso};
      #55_555;
      ser_clk = 1'b0;
      if (i > 0) ser_mosi = frame[i - 1];
      #55_555;
    end
    ser_cs_n = 1'b1;
    #55_555;
  endtask

  byte         data [DATA];
  byte         got [DATA];
  byte         stream [STREAM];
  logic [15:0] value;
  format_sts_t result;
  int          same;
  int          corrected;

  initial begin
    for (int i = 0; i < DATA; i++) data[i] = byte'(i * 13 + 1);
    media_model_set_seek_time(0, 2000.0, 10.0);

    repeat (20) @(negedge clk_core);
    rst_core = 1'b0;
    repeat (10) @(negedge nrz_clk);
    rst_nrz = 1'b0;

    $display("tb_media_formatter: channel release and seek");
    chan_reset_n = 1'b1;
    serial(1'b1, 7'h10, 16'd3, value);
    serial(1'b1, 7'h11, 16'd1, value);
    serial(1'b1, 7'h12, 16'd1, value);
    do serial(1'b0, 7'h13, 16'd0, value); while (value[0]);
    check(value[1] && chan_ready, "on track");

    $display("tb_media_formatter: WRITE of LBA %0d", TRACK + 2);
    media_model_encode(TRACK + 2, data, stream);
    load_page(stream, 8'd0);
    job(MEDIA_WRITE, 2, result);
    check(result.op == MEDIA_WRITE && result.status == FORMAT_OK, $sformatf("WRITE status %0d", result.status));
    check(releases == 1, "encoder page released");
    check(media_model_writes_of(0, TRACK + 2) == 1, "the model took one write at LBA 58");
    corrected = media_model_read_back(0, TRACK + 2, got);
    same = 0;
    for (int i = 0; i < DATA; i++) if (got[i] == data[i]) same++;
    check(corrected == 0 && same == DATA, $sformatf("written sector reads back with %0d corrections, %0d bytes equal",
                                                    corrected, same));

    $display("tb_media_formatter: READ of LBA %0d", TRACK + 2);
    job(MEDIA_READ, 2, result);
    check(result.status == FORMAT_OK && commits == 1, $sformatf("READ status %0d", result.status));
    same = 0;
    for (int i = 0; i < STREAM; i++) if (captured[i] == stream[i]) same++;
    check(same == STREAM, $sformatf("page holds the stream, %0d of %0d bytes", same, STREAM));

    $display("tb_media_formatter: READ with 16 symbol errors per interleave");
    media_model_inject_symbols(0, TRACK + 3, 16, 0);
    job(MEDIA_READ, 3, result);
    check(result.status == FORMAT_OK, "READ with errors captured");
    check(media_model_decode(TRACK + 3, captured, got) == 304, "page corrects 304 symbols");

    $display("tb_media_formatter: READ with the mark 3 and 4 bits off");
    media_model_inject_sync_bits(0, TRACK + 2, 3);
    job(MEDIA_READ, 2, result);
    check(result.status == FORMAT_OK, "mark 3 bits off found");
    media_model_inject_sync_bits(0, TRACK + 2, 4);
    job(MEDIA_READ, 2, result);
    check(result.status == FORMAT_NO_SYNC, $sformatf("mark 4 bits off gives NO_SYNC, status %0d", result.status));

    $display("tb_media_formatter: WRITE cut by a fault");
    load_page(stream, 8'd1);
    media_model_fault(0, 3000);
    job(MEDIA_WRITE, 4, result);
    check(result.status == FORMAT_FAULT, $sformatf("WRITE under a fault gives FAULT, status %0d", result.status));
    check(media_model_cut_writes(0) == 1, "the model saw the write cut");

    check(media_model_errors(0) == 0, "no channel protocol error");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_media_formatter: failed");
    $finish;
  end

endmodule
