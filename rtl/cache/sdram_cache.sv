// SDRAM cache controller

module sdram_cache
  import hdc_pkg::*;
#(
  parameter int POWER_UP_CYCLES = 25_000,
  parameter int DQ_DELAY = 0
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_sdram,
  input  logic        clk_sdram_shift,
  input  logic        rst_sdram,
  input  logic [EPOCH_BITS-1:0] epoch,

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

  // core90 ends of the crossings
  logic        command_push;
  logic [70:0] command_data;
  logic        command_open;
  logic        command_flushing;
  logic        response_valid;
  logic [60:0] response_data;
  logic        response_pop;
  logic        store_push;
  logic [63:0] store_data;
  logic [5:0]  store_level;
  logic        stage_valid;
  logic [67:0] stage_data;
  logic        stage_pop;

  // sdram125 ends
  logic        cmd_fifo_valid;
  logic [70:0] cmd_fifo_data;
  logic        cmd_fifo_pop;
  logic        core_down;
  logic        rsp_fifo_push;
  logic [60:0] rsp_fifo_data;
  logic [4:0]  rsp_fifo_level;
  logic        store_fifo_valid;
  logic [63:0] store_fifo_data;
  logic [5:0]  store_fifo_level;
  logic        store_fifo_pop;
  logic        stage_fifo_push;
  logic [67:0] stage_fifo_data;
  logic        stage_fifo_open;
  logic [5:0]  stage_fifo_level;

  // FIFO outputs that nothing reads
  logic [4:0]  command_level_core;
  logic [4:0]  command_level_sdram;
  logic        response_open;
  logic        response_flushing_sdram;
  logic [4:0]  response_level_core;
  logic        response_flushing_core;
  logic        store_open;
  logic        store_flushing_core;
  logic        store_flushing_sdram;
  logic [5:0]  stage_level_core;
  logic        stage_flushing_sdram;
  logic        stage_flushing_core;

  cache_front u_front (
    .clk              (clk_core),
    .rst              (rst_core),
    .epoch            (epoch),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_error        (reg_error),
    .reg_rdata        (reg_rdata),
    .event_valid      (event_valid),
    .event_data       (event_data),
    .event_ready      (event_ready),
    .cmd_valid        (cmd_valid),
    .cmd              (cmd),
    .cmd_ready        (cmd_ready),
    .rsp_valid        (rsp_valid),
    .rsp              (rsp),
    .buf_wr_req       (buf_wr_req),
    .buf_wr_slot      (buf_wr_slot),
    .buf_wr_addr      (buf_wr_addr),
    .buf_wr_data      (buf_wr_data),
    .buf_wr_gnt       (buf_wr_gnt),
    .buf_rd_req       (buf_rd_req),
    .buf_rd_slot      (buf_rd_slot),
    .buf_rd_addr      (buf_rd_addr),
    .buf_rd_gnt       (buf_rd_gnt),
    .buf_rd_valid     (buf_rd_valid),
    .buf_rd_data      (buf_rd_data),
    .command_push     (command_push),
    .command_data     (command_data),
    .command_open     (command_open),
    .command_flushing (command_flushing),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_pop     (response_pop),
    .store_push       (store_push),
    .store_data       (store_data),
    .store_level      (store_level),
    .stage_valid      (stage_valid),
    .stage_data       (stage_data),
    .stage_pop        (stage_pop)
  );

  // crossings, all in LUT RAM
  async_fifo #(.WIDTH(71), .DEPTH_LOG2(4)) u_command (
    .wr_clk      (clk_core),
    .wr_rst      (rst_core),
    .wr_valid    (command_push),
    .wr_data     (command_data),
    .wr_ready    (command_open),
    .wr_level    (command_level_core),
    .wr_flushing (command_flushing),
    .rd_clk      (clk_sdram),
    .rd_rst      (rst_sdram),
    .rd_valid    (cmd_fifo_valid),
    .rd_data     (cmd_fifo_data),
    .rd_ready    (cmd_fifo_pop),
    .rd_level    (command_level_sdram),
    .rd_flushing (core_down)
  );

  async_fifo #(.WIDTH(61), .DEPTH_LOG2(4)) u_response (
    .wr_clk      (clk_sdram),
    .wr_rst      (rst_sdram),
    .wr_valid    (rsp_fifo_push),
    .wr_data     (rsp_fifo_data),
    .wr_ready    (response_open),
    .wr_level    (rsp_fifo_level),
    .wr_flushing (response_flushing_sdram),
    .rd_clk      (clk_core),
    .rd_rst      (rst_core),
    .rd_valid    (response_valid),
    .rd_data     (response_data),
    .rd_ready    (response_pop),
    .rd_level    (response_level_core),
    .rd_flushing (response_flushing_core)
  );

  async_fifo #(.WIDTH(64), .DEPTH_LOG2(5)) u_store (
    .wr_clk      (clk_core),
    .wr_rst      (rst_core),
    .wr_valid    (store_push),
    .wr_data     (store_data),
    .wr_ready    (store_open),
    .wr_level    (store_level),
    .wr_flushing (store_flushing_core),
    .rd_clk      (clk_sdram),
    .rd_rst      (rst_sdram),
    .rd_valid    (store_fifo_valid),
    .rd_data     (store_fifo_data),
    .rd_ready    (store_fifo_pop),
    .rd_level    (store_fifo_level),
    .rd_flushing (store_flushing_sdram)
  );

  async_fifo #(.WIDTH(68), .DEPTH_LOG2(5)) u_stage (
    .wr_clk      (clk_sdram),
    .wr_rst      (rst_sdram),
    .wr_valid    (stage_fifo_push),
    .wr_data     (stage_fifo_data),
    .wr_ready    (stage_fifo_open),
    .wr_level    (stage_fifo_level),
    .wr_flushing (stage_flushing_sdram),
    .rd_clk      (clk_core),
    .rd_rst      (rst_core),
    .rd_valid    (stage_valid),
    .rd_data     (stage_data),
    .rd_ready    (stage_pop),
    .rd_level    (stage_level_core),
    .rd_flushing (stage_flushing_core)
  );

  // The front end reads the flush of the command FIFO alone, and the
  // sdram125 side the same FIFO's other end. The other flags are copies.
  logic unused_ok;
  assign unused_ok = &{1'b0, command_level_core, command_level_sdram, response_open,
                       response_flushing_sdram, response_level_core,
                       response_flushing_core, store_open, store_flushing_core,
                       store_flushing_sdram, stage_level_core, stage_flushing_sdram,
                       stage_flushing_core};

  // sdram125 pipeline, copy engine and sequencer
  logic        seq_ready;
  logic        map_valid;
  logic        map_write;
  logic [1:0]  map_bank;
  logic [12:0] map_row;
  logic [8:0]  map_column;
  logic [6:0]  map_bursts;
  logic        map_taken;
  logic        map_done;
  logic [63:0] map_wr_word;
  logic [31:0] map_wr_masks;
  logic        map_rd_valid;
  logic        copy_valid;
  logic        copy_write;
  logic [1:0]  copy_bank;
  logic [12:0] copy_row;
  logic [8:0]  copy_column;
  logic [6:0]  copy_bursts;
  logic        copy_taken;
  logic        copy_done;
  logic        copy_cancel;
  logic        copy_wr_ready;
  logic        copy_word_taken;
  logic [63:0] copy_wr_word;
  logic [31:0] copy_wr_masks;
  logic        copy_rd_ready;
  logic        copy_rd_issue;
  logic        copy_rd_valid;
  logic [31:0] rd_data;

  logic                  copy_push;
  logic [28:0]           copy_job;
  logic                  copy_room;
  logic                  copy_idle;
  logic                  query_start;
  logic [FRAME_BITS-1:0] query_frame;
  logic                  query_done;
  logic                  query_busy;
  logic                  copy_answer_valid;
  logic [27:0]           copy_answer;
  logic                  copy_answer_taken;

  cache_pipe u_pipe (
    .clk               (clk_sdram),
    .rst               (rst_sdram),
    .core_flushing     (core_down),
    .cmd_valid         (cmd_fifo_valid),
    .cmd_data          (cmd_fifo_data),
    .cmd_pop           (cmd_fifo_pop),
    .rsp_push          (rsp_fifo_push),
    .rsp_data          (rsp_fifo_data),
    .rsp_level         (rsp_fifo_level),
    .copy_push         (copy_push),
    .copy_job          (copy_job),
    .copy_room         (copy_room),
    .copy_idle         (copy_idle),
    .query_start       (query_start),
    .query_frame       (query_frame),
    .query_done        (query_done),
    .query_busy        (query_busy),
    .copy_answer_valid (copy_answer_valid),
    .copy_answer       (copy_answer),
    .copy_answer_taken (copy_answer_taken),
    .seq_ready         (seq_ready),
    .req_valid         (map_valid),
    .req_write         (map_write),
    .req_bank          (map_bank),
    .req_row           (map_row),
    .req_column        (map_column),
    .req_bursts        (map_bursts),
    .req_taken         (map_taken),
    .req_done          (map_done),
    .wr_word           (map_wr_word),
    .wr_masks          (map_wr_masks),
    .rd_valid          (map_rd_valid),
    .rd_data           (rd_data)
  );

  // the core90 reset that flushes the crossings also cuts the copies
  logic copy_core_down;

  always_ff @(posedge clk_sdram or posedge core_down) begin
    if (core_down) copy_core_down <= 1'b1;
    else copy_core_down <= 1'b0;
  end

  cache_copy u_copy (
    .clk            (clk_sdram),
    .rst            (rst_sdram),
    .core_down      (copy_core_down),
    .job_push       (copy_push),
    .job_data       (copy_job),
    .job_room       (copy_room),
    .idle           (copy_idle),
    .query_start    (query_start),
    .query_frame    (query_frame),
    .query_done     (query_done),
    .query_busy     (query_busy),
    .answer_valid   (copy_answer_valid),
    .answer_data    (copy_answer),
    .answer_taken   (copy_answer_taken),
    .store_valid    (store_fifo_valid),
    .store_data     (store_fifo_data),
    .store_level    (store_fifo_level),
    .store_pop      (store_fifo_pop),
    .stage_push     (stage_fifo_push),
    .stage_data     (stage_fifo_data),
    .stage_open     (stage_fifo_open),
    .stage_level    (stage_fifo_level),
    .req_valid      (copy_valid),
    .req_write      (copy_write),
    .req_bank       (copy_bank),
    .req_row        (copy_row),
    .req_column     (copy_column),
    .req_bursts     (copy_bursts),
    .req_taken      (copy_taken),
    .req_done       (copy_done),
    .req_cancel     (copy_cancel),
    .wr_burst_ready (copy_wr_ready),
    .word_taken     (copy_word_taken),
    .wr_word        (copy_wr_word),
    .wr_masks       (copy_wr_masks),
    .rd_burst_ready (copy_rd_ready),
    .rd_issue       (copy_rd_issue),
    .rd_valid       (copy_rd_valid),
    .rd_data        (rd_data)
  );

  logic        pad_cke;
  logic [3:0]  pad_command;
  logic [1:0]  pad_ba;
  logic [12:0] pad_a;
  logic [3:0]  pad_dqm;
  logic [31:0] pad_dq_out;
  logic        pad_dq_drive;
  logic [31:0] pad_dq_in;

  sdram_ctrl #(.POWER_UP_CYCLES(POWER_UP_CYCLES)) u_ctrl (
    .clk           (clk_sdram),
    .rst           (rst_sdram),
    .ready         (seq_ready),
    .map_valid     (map_valid),
    .map_write     (map_write),
    .map_bank      (map_bank),
    .map_row       (map_row),
    .map_column    (map_column),
    .map_bursts    (map_bursts),
    .map_taken     (map_taken),
    .map_done      (map_done),
    .map_wr_word   (map_wr_word),
    .map_wr_masks  (map_wr_masks),
    .map_rd_valid  (map_rd_valid),
    .copy_valid    (copy_valid),
    .copy_write    (copy_write),
    .copy_bank     (copy_bank),
    .copy_row      (copy_row),
    .copy_column   (copy_column),
    .copy_bursts   (copy_bursts),
    .copy_taken    (copy_taken),
    .copy_done     (copy_done),
    .copy_cancel   (copy_cancel),
    .copy_wr_ready (copy_wr_ready),
    .copy_wr_word  (copy_wr_word),
    .copy_wr_masks (copy_wr_masks),
    .copy_word_taken (copy_word_taken),
    .copy_rd_ready (copy_rd_ready),
    .copy_rd_issue (copy_rd_issue),
    .copy_rd_valid (copy_rd_valid),
    .rd_data       (rd_data),
    .pad_cke       (pad_cke),
    .pad_command   (pad_command),
    .pad_ba        (pad_ba),
    .pad_a         (pad_a),
    .pad_dqm       (pad_dqm),
    .pad_dq_out    (pad_dq_out),
    .pad_dq_drive  (pad_dq_drive),
    .pad_dq_in     (pad_dq_in)
  );

  sdram_pads #(.DQ_DELAY(DQ_DELAY)) u_pads (
    .clk       (clk_sdram),
    .clk_shift (clk_sdram_shift),
    .rst       (rst_sdram),
    .cke       (pad_cke),
    .command   (pad_command),
    .ba        (pad_ba),
    .a         (pad_a),
    .dqm       (pad_dqm),
    .dq_out    (pad_dq_out),
    .dq_drive  (pad_dq_drive),
    .dq_in     (pad_dq_in),
    .sd_clk    (sd_clk),
    .sd_cke    (sd_cke),
    .sd_cs_n   (sd_cs_n),
    .sd_ras_n  (sd_ras_n),
    .sd_cas_n  (sd_cas_n),
    .sd_we_n   (sd_we_n),
    .sd_ba     (sd_ba),
    .sd_a      (sd_a),
    .sd_dqm    (sd_dqm),
    .sd_dq     (sd_dq)
  );

endmodule
