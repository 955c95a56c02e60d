// Media path smoke test

`timescale 1ps / 1ps

module tb_media;
  import hdc_pkg::*;

  import "DPI-C" function void model_encode(input byte unsigned payload[], output byte unsigned stream[]);

  localparam int CORE_HALF = 5556;
  localparam int NRZ_HALF = 6250;
  localparam int WORDS = SIDE_WORD_GUARD + 1;

  localparam logic [15:0] REG_JOB             = 16'h0000;
  localparam logic [15:0] REG_JOB_SPACE       = 16'h0004;
  localparam logic [15:0] REG_POSITION_LOW    = 16'h0008;
  localparam logic [15:0] REG_POSITION_HIGH   = 16'h000C;
  localparam logic [15:0] REG_MEDIA_STATUS    = 16'h0010;
  localparam logic [15:0] REG_SERIAL_COMMAND  = 16'h0014;
  localparam logic [15:0] REG_SERIAL_STATUS   = 16'h0018;
  localparam logic [15:0] REG_CHANNEL_CONTROL = 16'h001C;
  localparam logic [15:0] REG_LAST_STATUS     = 16'h0020;

  // clocks, the NRZ clock can be stopped
  logic clk_core = 1'b0;
  logic clk_nrz = 1'b0;
  logic rst_core = 1'b1;
  logic rst_nrz = 1'b1;
  bit   nrz_running = 1'b1;

  always #CORE_HALF clk_core = ~clk_core;
  always #NRZ_HALF if (nrz_running) clk_nrz = ~clk_nrz;

  int errors = 0;

  task automatic fail(input string message);
    $display("  ERROR: %s", message);
    errors++;
  endtask

  // ------------------------------------------------------------------
  // units under test and their neighbours
  // ------------------------------------------------------------------

  logic        reg_valid = 1'b0, reg_write = 1'b0, reg_ack, reg_error;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0, reg_rdata;
  logic        event_valid, event_ready = 1'b0;
  logic [31:0] event_data;
  logic        buf_alloc_req, buf_alloc_gnt = 1'b0, buf_release_req;
  logic [4:0]  buf_alloc_slot = '0, buf_release_slot;
  logic        cache_cmd_valid, cache_cmd_ready = 1'b0, cache_rsp_valid = 1'b0;
  cache_cmd_t  cache_cmd;
  cache_rsp_t  cache_rsp = '0;
  logic        dec_dest_valid, dec_dest_ready, dec_done_valid, dec_done_ready;
  logic [4:0]  dec_dest_slot;
  logic [47:0] dec_dest_lba;
  logic [15:0] dec_done_status;
  logic        enc_src_valid, enc_src_ready, enc_src_done;
  logic [4:0]  enc_src_slot;
  logic        fmt_cmd_valid, fmt_cmd_ready, fmt_sts_valid, fmt_sts_ready;
  format_cmd_t fmt_cmd;
  format_sts_t fmt_sts;
  logic [3:0]  epoch = 4'd3;
  logic        ser_clk, ser_cs_n, ser_mosi, ser_miso = 1'b0, chan_reset_n;

  logic        buf_rd_req, buf_rd_gnt, buf_rd_valid;
  logic [4:0]  buf_rd_slot;
  logic [9:0]  buf_rd_addr;
  logic [63:0] buf_rd_data;
  logic        buf_wr_req, buf_wr_gnt = 1'b0;
  logic [4:0]  buf_wr_slot;
  logic [9:0]  buf_wr_addr;
  logic [63:0] buf_wr_data;

  logic        page_wr_en, page_commit, page_available;
  logic [12:0] page_wr_index;
  logic [7:0]  page_wr_data;
  logic        enc_page_ready, enc_page_release;
  logic [12:0] enc_rd_index;
  logic [7:0]  enc_rd_data;

  logic [7:0]  nrz_rd, nrz_wr;
  logic        read_gate, write_gate, sector_pulse, index_pulse, chan_ready, chan_fault;

  media_seq #(.ACTUATOR(0)) u_media (
    .clk (clk_core), .rst (rst_core),
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_error, .reg_rdata,
    .event_valid, .event_data, .event_ready,
    .buf_alloc_req, .buf_alloc_gnt, .buf_alloc_slot, .buf_release_req, .buf_release_slot,
    .cache_cmd_valid, .cache_cmd, .cache_cmd_ready, .cache_rsp_valid, .cache_rsp,
    .dec_dest_valid, .dec_dest_slot, .dec_dest_lba, .dec_dest_ready,
    .dec_done_valid, .dec_done_status, .dec_done_ready,
    .enc_src_valid, .enc_src_slot, .enc_src_ready, .enc_src_done,
    .fmt_cmd_valid, .fmt_cmd, .fmt_cmd_ready, .fmt_sts_valid, .fmt_sts, .fmt_sts_ready,
    .epoch, .chan_ready, .chan_fault, .rst_nrz,
    .ser_clk, .ser_cs_n, .ser_mosi, .ser_miso, .chan_reset_n
  );

  rs_encoder u_encoder (
    .clk_core, .rst_core,
    .src_valid (enc_src_valid), .src_slot (enc_src_slot), .src_ready (enc_src_ready),
    .src_done (enc_src_done),
    .buf_rd_req, .buf_rd_slot, .buf_rd_addr, .buf_rd_gnt, .buf_rd_valid, .buf_rd_data,
    .clk_nrz, .rst_nrz,
    .page_ready (enc_page_ready), .page_rd_index (enc_rd_index), .page_rd_data (enc_rd_data),
    .page_release (enc_page_release)
  );

  formatter u_formatter (
    .clk_nrz, .rst_nrz,
    .nrz_rd, .nrz_wr, .read_gate, .write_gate, .sector_pulse, .index_pulse, .chan_ready,
    .chan_fault,
    .page_wr_en, .page_wr_index, .page_wr_data, .page_commit, .page_available,
    .enc_page_ready, .enc_rd_index, .enc_rd_data, .enc_page_release,
    .clk_core, .rst_core,
    .cmd_valid (fmt_cmd_valid), .cmd (fmt_cmd), .cmd_ready (fmt_cmd_ready),
    .sts_valid (fmt_sts_valid), .sts (fmt_sts), .sts_ready (fmt_sts_ready)
  );

  code_stub u_decoder (
    .clk_nrz, .rst_nrz,
    .page_wr_en, .page_wr_index, .page_wr_data, .page_commit, .page_available,
    .clk_core, .rst_core,
    .dest_valid (dec_dest_valid), .dest_slot (dec_dest_slot), .dest_lba (dec_dest_lba),
    .dest_ready (dec_dest_ready),
    .buf_wr_req, .buf_wr_slot, .buf_wr_addr, .buf_wr_data, .buf_wr_gnt,
    .done_valid (dec_done_valid), .done_status (dec_done_status), .done_ready (dec_done_ready)
  );

  channel_model #(.SECTORS_PER_TRACK(16)) u_channel (
    .clk (clk_nrz),
    .nrz_rd, .nrz_wr, .read_gate, .write_gate, .sector_pulse, .index_pulse, .chan_ready,
    .chan_fault
  );

  // ------------------------------------------------------------------
  // buffer model: slot pool, encoder read client, decoder write client
  // ------------------------------------------------------------------

  logic [63:0] slot_mem [SLOTS][WORDS];
  bit          slot_owned [SLOTS];
  int          slots_held = 0;
  int          slots_peak = 0;

  always @(negedge clk_core) begin
    if (buf_alloc_gnt) begin
      buf_alloc_gnt = 1'b0;
    end else if (buf_alloc_req && !rst_core && slots_held < MEDIA_SLOT_QUOTA && ($urandom % 4) == 0) begin
      for (int s = 0; s < SLOTS; s++) begin
        int pick;
        pick = (s + int'($urandom % SLOTS)) % SLOTS;
        if (!slot_owned[pick]) begin
          slot_owned[pick] = 1'b1;
          slots_held++;
          if (slots_held > slots_peak) slots_peak = slots_held;
          buf_alloc_slot = 5'(pick);
          buf_alloc_gnt = 1'b1;
          break;
        end
      end
    end
    if (buf_release_req) begin
      if (!slot_owned[buf_release_slot]) fail($sformatf("release of free slot %0d", buf_release_slot));
      slot_owned[buf_release_slot] = 1'b0;
      slots_held--;
    end
  end

  logic grant_roll = 1'b0;
  logic [BUF_READ_LATENCY-1:0] pipe_valid = '0;
  logic [63:0] pipe_data [BUF_READ_LATENCY];

  always @(negedge clk_core) grant_roll = ($urandom % 100) < 70;
  assign buf_rd_gnt = buf_rd_req && grant_roll;
  assign buf_rd_valid = pipe_valid[BUF_READ_LATENCY-1];
  assign buf_rd_data = pipe_data[BUF_READ_LATENCY-1];

  always @(posedge clk_core) begin
    if (buf_rd_gnt && !slot_owned[buf_rd_slot]) fail("encoder reads a slot it does not hold");
    pipe_valid <= {pipe_valid[BUF_READ_LATENCY-2:0], buf_rd_gnt};
    pipe_data[0] <= buf_rd_gnt ? slot_mem[buf_rd_slot][buf_rd_addr] : 64'hx;
    for (int i = 1; i < BUF_READ_LATENCY; i++) pipe_data[i] <= pipe_data[i-1];
  end

  always @(posedge clk_core) begin
    #1;
    buf_wr_gnt = buf_wr_req && (($urandom % 100) < 70);
    if (buf_wr_gnt) begin
      if (!slot_owned[buf_wr_slot]) fail("decoder writes a slot nobody holds");
      slot_mem[buf_wr_slot][buf_wr_addr] = buf_wr_data;
    end
  end

  // ------------------------------------------------------------------
  // cache model: frames, states, in-order responses
  // ------------------------------------------------------------------

  logic [63:0]  frame_mem [longint];
  frame_state_t frame_states [int];
  cache_cmd_t   cache_queue [$];
  int           cache_ops [cache_op_t];
  int           slow_frame = -1;

  function automatic logic [63:0] frame_word(input int frame, input int word);
    return frame_mem.exists(longint'(frame) * WORDS + word) ? frame_mem[longint'(frame) * WORDS + word] : '0;
  endfunction

  always @(negedge clk_core) begin
    cache_cmd_ready = !rst_core && (($urandom % 100) < 80);
    if (cache_cmd_valid && cache_cmd_ready) cache_queue.push_back(cache_cmd);
  end

  initial begin
    forever begin
      cache_cmd_t   command;
      frame_state_t prior;
      logic         ok;
      int           frame;
      @(negedge clk_core);
      if (cache_queue.size() == 0) continue;
      command = cache_queue.pop_front();
      frame = int'(command.frame);
      prior = frame_states.exists(frame) ? frame_states[frame] : FRAME_FREE;
      ok = 1'b0;
      if (cache_ops.exists(command.op)) cache_ops[command.op]++;
      else cache_ops[command.op] = 1;
      repeat (20 + $urandom % 40) @(negedge clk_core);
      case (command.op)
        CACHE_STAGE: begin
          if (prior inside {FRAME_VALID, FRAME_DIRTY, FRAME_WRITING, FRAME_RETIRED}) begin
            if (!slot_owned[command.slot]) fail("STAGE into a slot the sequencer does not hold");
            repeat ((frame == slow_frame) ? 12600 : 600) @(negedge clk_core);
            for (int w = 0; w < WORDS; w++) slot_mem[command.slot][w] = frame_word(frame, w);
            ok = 1'b1;
          end
        end
        CACHE_STORE: begin
          if (prior inside {FRAME_FILL_HOST, FRAME_FILL_MEDIA}) begin
            repeat (600) @(negedge clk_core);
            for (int w = 0; w < WORDS; w++) frame_mem[longint'(frame) * WORDS + w] = slot_mem[command.slot][w];
            ok = 1'b1;
          end
        end
        CACHE_FILL_DONE: begin
          if (prior == FRAME_FILL_MEDIA) begin
            frame_states[frame] = command.flag ? FRAME_VALID : FRAME_ERROR;
            ok = 1'b1;
          end
        end
        CACHE_WB_START: begin
          if (prior == FRAME_DIRTY) begin
            frame_states[frame] = FRAME_WRITING;
            ok = 1'b1;
          end
        end
        CACHE_WB_DONE: begin
          if (prior == FRAME_WRITING) begin
            frame_states[frame] = command.flag ? FRAME_VALID : FRAME_DIRTY;
            ok = 1'b1;
          end
        end
        default: fail($sformatf("unexpected cache operation %s", command.op.name()));
      endcase
      cache_rsp_valid = 1'b1;
      cache_rsp.op = command.op;
      cache_rsp.seq = command.seq;
      cache_rsp.frame = command.frame;
      cache_rsp.state = prior;
      cache_rsp.pins = '0;
      cache_rsp.ok = ok;
      @(negedge clk_core);
      cache_rsp_valid = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // registers, events and the serial port
  // ------------------------------------------------------------------

  logic [31:0] events [$];
  int          acks = 0;

  always @(negedge clk_core) begin
    event_ready = ($urandom % 100) < 70;
    if (event_valid && event_ready) events.push_back(event_data);
  end

  always @(posedge clk_core) if (reg_ack) acks++;

  // trace of the sequencer's traffic with +trace
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");
  always @(negedge clk_nrz) if (trace) begin
    if (u_formatter.enc_page_release) $display("%t formatter releases page %0d (%s)", $time, u_formatter.page_source, u_formatter.state.name());
    if (u_formatter.page_check == 2'd1 && u_formatter.check_timer == 2'd2) $display("%t formatter reads page source %0d, expects %0d", $time, enc_rd_data, u_formatter.expect_source);
  end
  always @(negedge clk_core) if (trace) begin
    if (fmt_cmd_valid && fmt_cmd_ready) $display("%t fmt cmd %s %h", $time, fmt_cmd.op.name(), fmt_cmd.lba);
    if (fmt_sts_valid && fmt_sts_ready) $display("%t fmt sts %s %s %h", $time, fmt_sts.op.name(), fmt_sts.status.name(), fmt_sts.lba);
    if (cache_cmd_valid && cache_cmd_ready) $display("%t cache %s frame %0d flag %0d", $time, cache_cmd.op.name(), cache_cmd.frame, cache_cmd.flag);
    if (event_valid && event_ready) $display("%t event %h", $time, event_data);
    if (enc_src_valid && enc_src_ready) $display("%t encoder source slot %0d", $time, enc_src_slot);
  end

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int acks_before;
    @(negedge clk_core);
    acks_before = acks;
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    @(negedge clk_core);
    reg_valid = 1'b0;
    for (int i = 0; i < 16 && !reg_ack; i++) @(negedge clk_core);
    if (!reg_ack) fail($sformatf("no acknowledge for register %04x", addr));
    rdata = reg_rdata;
    error = reg_error;
    @(negedge clk_core);
    if (acks != acks_before + 1) fail($sformatf("register %04x acknowledged %0d times", addr, acks - acks_before));
  endtask

  task automatic reg_write_ok(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    reg_access(1'b1, addr, wdata, rdata, error);
    if (error) fail($sformatf("write to %04x answered with an error", addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    bit error;
    reg_access(1'b0, addr, '0, rdata, error);
    if (error) fail($sformatf("read of %04x answered with an error", addr));
  endtask

  // channel serial port slave, mode 0
  logic [23:0] serial_in;
  logic [23:0] serial_frames [$];
  logic [15:0] serial_reply = 16'hA55A;
  int          serial_bits = 0;

  always @(negedge ser_cs_n) begin
    serial_bits = 0;
    serial_in = '0;
    ser_miso = 1'b0;
  end
  always @(posedge ser_clk) if (!ser_cs_n) begin
    serial_in = {serial_in[22:0], ser_mosi};
    serial_bits++;
  end
  always @(negedge ser_clk) if (!ser_cs_n && serial_bits >= 8 && serial_bits < 24) begin
    ser_miso = serial_reply[23 - serial_bits];
  end
  always @(posedge ser_cs_n) if (serial_bits != 0) serial_frames.push_back(serial_in);

  // ------------------------------------------------------------------
  // job helpers
  // ------------------------------------------------------------------

  task automatic post_job(input media_op_t op, input int id, input longint lba, input int frame,
                          input logic [3:0] job_epoch);
    reg_write_ok(REG_JOB, {4'(op), job_epoch, 16'd0, 8'(id)});
    reg_write_ok(REG_JOB, lba[31:0]);
    reg_write_ok(REG_JOB, {lba[47:32], 2'b00, 14'(frame)});
  endtask

  // The channel takes a seek at once, the formatter at its next command, so
  // both change between two pulses.
  task automatic set_position(input longint lba);
    wait (u_channel.counter == 100);
    u_channel.seek(lba);
    reg_write_ok(REG_POSITION_LOW, lba[31:0]);
    reg_write_ok(REG_POSITION_HIGH, {16'd0, lba[47:32]});
  endtask

  task automatic wait_events(input int count, input int limit_us);
    time limit;
    limit = $time + limit_us * 1000000;
    while (events.size() < count && $time < limit) @(negedge clk_core);
    if (events.size() < count) fail($sformatf("%0d of %0d job-done events", events.size(), count));
  endtask

  // event fields
  function automatic int event_id(input logic [31:0] e);
    return int'(e[7:0]);
  endfunction
  function automatic format_status_t event_status(input logic [31:0] e);
    return format_status_t'(e[10:8]);
  endfunction

  task automatic check_event(input logic [31:0] e, input int id, input format_status_t status,
                             input int corrected, input bit uncorrectable);
    if (e[31:28] != 4'(EVENT_MEDIA0) || e[27:24] != 4'd0)
      fail($sformatf("event %08x has the wrong source or code", e));
    if (event_id(e) != id) fail($sformatf("event %08x for job %0d, expected %0d", e, event_id(e), id));
    if (event_status(e) != status)
      fail($sformatf("job %0d status %s, expected %s", id, event_status(e).name(), status.name()));
    if (int'(e[21:13]) != corrected && corrected >= 0)
      fail($sformatf("job %0d corrected %0d, expected %0d", id, e[21:13], corrected));
    if (e[11] != uncorrectable) fail($sformatf("job %0d uncorrectable flag %0d", id, e[11]));
    if (e[22]) fail($sformatf("job %0d refused by the cache", id));
  endtask

  // frames: 100+ hold write data, 300+ receive reads
  function automatic void make_write_frame(input int frame, input longint lba);
    for (int w = 0; w < SLOT_WORDS; w++) frame_mem[longint'(frame) * WORDS + w] = {$urandom, $urandom};
    frame_mem[longint'(frame) * WORDS + SIDE_WORD_LBA] = {16'h0, lba[47:0]};
    frame_mem[longint'(frame) * WORDS + SIDE_WORD_GUARD] = '0;
    frame_states[frame] = FRAME_DIRTY;
  endfunction

  function automatic void expected_media(input int frame, output byte unsigned media [$]);
    byte unsigned payload [PAYLOAD_BYTES];
    byte unsigned stream [STREAM_BYTES];
    for (int b = 0; b < SECTOR_BYTES; b++) payload[b] = frame_word(frame, b / 8)[8 * (b % 8) +: 8];
    for (int b = 0; b < 4; b++) begin
      payload[LBA_TAG_OFFSET + b] = frame_word(frame, SIDE_WORD_LBA)[8 * b +: 8];
      payload[GUARD_OFFSET + b] = frame_word(frame, SIDE_WORD_GUARD)[8 * b +: 8];
    end
    model_encode(payload, stream);
    media.delete();
    repeat (16) media.push_back(8'h00);
    media.push_back(8'h1A);
    media.push_back(8'hCF);
    media.push_back(8'hFC);
    media.push_back(8'h1D);
    foreach (stream[i]) media.push_back(stream[i]);
    repeat (4) media.push_back(8'h00);
  endfunction

  function automatic int compare_frames(input int read_frame, input int write_frame);
    int differences = 0;
    for (int w = 0; w < SLOT_WORDS; w++)
      if (frame_word(read_frame, w) !== frame_word(write_frame, w)) differences++;
    if (frame_word(read_frame, SIDE_WORD_LBA)[47:0] !== frame_word(write_frame, SIDE_WORD_LBA)[47:0])
      differences++;
    return differences;
  endfunction

  // ------------------------------------------------------------------
  // sequence
  // ------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    bit          error;
    longint      base;
    int          first;
    int          pages_before;

    repeat (5) @(negedge clk_core);
    rst_core = 1'b0;
    rst_nrz = 1'b0;
    repeat (20) @(negedge clk_core);

    $display("media: registers and serial port");
    reg_read(REG_MEDIA_STATUS, value);
    if (value[2:0] != 3'b101) fail($sformatf("MEDIA_STATUS %08x after reset", value));
    reg_read(REG_JOB_SPACE, value);
    if (value != 32'd48) fail($sformatf("JOB_SPACE %0d", value));
    reg_access(1'b0, REG_JOB, '0, value, error);
    if (!error) fail("read of JOB not refused");
    reg_access(1'b1, REG_MEDIA_STATUS, '0, value, error);
    if (!error) fail("write of MEDIA_STATUS not refused");
    reg_access(1'b0, 16'h0040, '0, value, error);
    if (!error) fail("unmapped read not refused");
    reg_access(1'b1, REG_JOB, 32'h7000_0000, value, error);
    if (!error) fail("job word with operation 7 not refused");
    if (chan_reset_n) fail("channel out of reset prior firmware releases it");
    reg_write_ok(REG_CHANNEL_CONTROL, 32'h0000_0401);
    if (!chan_reset_n) fail("channel reset not released");
    reg_write_ok(REG_SERIAL_COMMAND, {1'b1, 7'h12, 8'h00, 16'hBEEF});
    reg_access(1'b1, REG_SERIAL_COMMAND, {1'b0, 7'h05, 8'h00, 16'h0000}, value, error);
    if (!error) fail("serial command accepted while busy");
    do reg_read(REG_SERIAL_STATUS, value); while (value[31]);
    reg_write_ok(REG_SERIAL_COMMAND, {1'b0, 7'h05, 8'h00, 16'h0000});
    do reg_read(REG_SERIAL_STATUS, value); while (value[31]);
    if (value[15:0] != serial_reply) fail($sformatf("serial read returned %04x", value[15:0]));
    if (serial_frames.size() != 2 || serial_frames[0] != 24'h92BEEF || serial_frames[1] != 24'h050000)
      fail("serial frames on the pins differ");

    // eight writes to consecutive sectors, posted well ahead of the head
    $display("media: eight writes back to back");
    base = 64'h0000_5A5A_1234_0000;
    set_position(base);
    for (int k = 0; k < 8; k++) begin
      make_write_frame(100 + k, base + 3 + k);
      post_job(MEDIA_WRITE, k, base + 3 + k, 100 + k, epoch);
    end
    wait_events(8, 1500);
    for (int k = 0; k < events.size(); k++) check_event(events[k], k, FORMAT_OK, 0, 1'b0);
    for (int k = 0; k < 8; k++) begin
      byte unsigned media [$];
      expected_media(100 + k, media);
      if (!u_channel.platter.exists(base + 3 + k)) fail($sformatf("sector %0d not written", k));
      else if (u_channel.platter[base + 3 + k] != media) fail($sformatf("sector %0d differs on media", k));
      if (frame_states[100 + k] != FRAME_VALID) fail($sformatf("frame %0d not valid after write-back", 100 + k));
    end
    $display("  slots held at most %0d", slots_peak);
    $display("  write gate %0d clocks after the pulse, high for %0d", u_channel.write_delay,
             u_channel.write_length);
    if (u_channel.write_length != 4736) fail("write gate not high for 4,736 byte times");
    events.delete();

    // read them back into fresh frames, after a seek back
    $display("media: eight reads back to back");
    set_position(base + 1);
    for (int k = 0; k < 8; k++) begin
      frame_states[300 + k] = FRAME_FILL_MEDIA;
      post_job(MEDIA_READ, 16 + k, base + 3 + k, 300 + k, epoch);
    end
    wait_events(8, 1500);
    for (int k = 0; k < events.size(); k++) check_event(events[k], 16 + k, FORMAT_OK, 0, 1'b0);
    $display("  read gate %0d clocks after the pulse, high for %0d", u_channel.read_delay,
             u_channel.read_length);
    for (int k = 0; k < 8; k++) begin
      if (compare_frames(300 + k, 100 + k) != 0) fail($sformatf("frame %0d differs from what was written", 300 + k));
      if (frame_states[300 + k] != FRAME_VALID) fail($sformatf("frame %0d not valid after the fill", 300 + k));
    end
    events.delete();

    // errors on the media: a long burst, then too many
    $display("media: correctable burst and uncorrectable sector");
    for (int i = 0; i < 300; i++) u_channel.corrupt(base + 3, 20 + 1000 + i, 8'(1 + $urandom % 255));
    for (int i = 0; i < 17; i++) u_channel.corrupt(base + 4, 20 + 19 * (10 + 7 * i), 8'h5A);
    set_position(base + 1);
    frame_states[320] = FRAME_FILL_MEDIA;
    frame_states[321] = FRAME_FILL_MEDIA;
    post_job(MEDIA_READ, 40, base + 3, 320, epoch);
    post_job(MEDIA_READ, 41, base + 4, 321, epoch);
    wait_events(2, 400);
    check_event(events[0], 40, FORMAT_OK, 300, 1'b0);
    check_event(events[1], 41, FORMAT_OK, 0, 1'b1);
    if (compare_frames(320, 100) != 0) fail("corrected frame differs");
    if (frame_states[321] != FRAME_ERROR) fail("uncorrectable fill not failed");
    reg_read(REG_LAST_STATUS, value);
    if (!value[STATUS_UNCORRECTABLE]) fail($sformatf("LAST_STATUS %04x", value));
    u_channel.heal(base + 3);
    u_channel.heal(base + 4);
    events.delete();

    // a passed sector, an unwritten one, and a job from an old epoch
    $display("media: missed, no sync, stale epoch");
    set_position(64'h0000_0000_7000_0000);
    frame_states[330] = FRAME_FILL_MEDIA;
    frame_states[331] = FRAME_FILL_MEDIA;
    frame_states[332] = FRAME_FILL_MEDIA;
    post_job(MEDIA_READ, 50, 64'h0000_0000_6FFF_FFF0, 330, epoch);
    post_job(MEDIA_READ, 51, u_channel.head_lba + 3, 331, epoch);
    post_job(MEDIA_READ, 52, u_channel.head_lba + 4, 332, epoch - 1'b1);
    frame_states[333] = FRAME_FILL_MEDIA;
    post_job(MEDIA_READ, 53, base, 333, epoch);
    wait_events(4, 4000);
    for (int k = 0; k < events.size(); k++) begin
      case (event_id(events[k]))
        50: check_event(events[k], 50, FORMAT_MISSED, 0, 1'b0);
        51: check_event(events[k], 51, FORMAT_NO_SYNC, 0, 1'b0);
        52: check_event(events[k], 52, FORMAT_ABORTED, 0, 1'b0);
        53: check_event(events[k], 53, FORMAT_MISSED, 0, 1'b0);
        default: fail("unexpected job id");
      endcase
    end
    for (int f = 330; f < 334; f++)
      if (frame_states[f] != FRAME_ERROR) fail($sformatf("frame %0d not failed", f));
    events.delete();

    // a channel fault in the middle of a write leaves the frame dirty
    $display("media: channel fault during a write");
    base = u_channel.head_lba + 2;
    make_write_frame(140, base);
    post_job(MEDIA_WRITE, 60, base, 140, epoch);
    wait (write_gate);
    repeat (1000) @(negedge clk_nrz);
    u_channel.chan_fault = 1'b1;
    repeat (50) @(negedge clk_nrz);
    if (write_gate) fail("write gate still high after a channel fault");
    u_channel.chan_fault = 1'b0;
    wait_events(1, 200);
    check_event(events[0], 60, FORMAT_FAULT, 0, 1'b0);
    if (frame_states[140] != FRAME_DIRTY) fail("frame not dirty after a cut write");
    events.delete();

    // the frame is written again on the next pass
    first = u_channel.sectors_passed;
    post_job(MEDIA_WRITE, 61, u_channel.head_lba + 2, 140, epoch);
    wait_events(1, 400);
    check_event(events[0], 61, FORMAT_OK, 0, 1'b0);
    events.delete();

    // sixteen sectors streamed: writes, then reads of the same sectors
    $display("media: sixteen sectors streamed each way");
    base = u_channel.head_lba + 3;
    for (int k = 0; k < 16; k++) begin
      make_write_frame(200 + k, base + k);
      post_job(MEDIA_WRITE, 70 + k, base + k, 200 + k, epoch);
    end
    wait_events(16, 2500);
    for (int k = 0; k < events.size(); k++) check_event(events[k], 70 + k, FORMAT_OK, 0, 1'b0);
    events.delete();
    set_position(base - 2);
    first = u_channel.sectors_passed;
    for (int k = 0; k < 16; k++) begin
      frame_states[400 + k] = FRAME_FILL_MEDIA;
      post_job(MEDIA_READ, 100 + k, base + k, 400 + k, epoch);
    end
    wait_events(16, 2500);
    for (int k = 0; k < events.size(); k++) check_event(events[k], 100 + k, FORMAT_OK, 0, 1'b0);
    for (int k = 0; k < 16; k++)
      if (compare_frames(400 + k, 200 + k) != 0) fail($sformatf("streamed frame %0d differs", k));
    $display("  16 reads took %0d sector times", u_channel.sectors_passed - first);
    events.delete();

    // the NRZ clock stops during a read
    $display("media: nrz clock stop during a read");
    frame_states[430] = FRAME_FILL_MEDIA;
    frame_states[431] = FRAME_FILL_MEDIA;
    set_position(base - 1);
    post_job(MEDIA_READ, 130, base + 1, 430, epoch);
    wait (read_gate);
    repeat (2000) @(negedge clk_nrz);
    nrz_running = 1'b0;
    rst_nrz = 1'b1;
    repeat (400) @(negedge clk_core);
    reg_read(REG_MEDIA_STATUS, value);
    if (value[2]) fail("formatter reported out of reset while its clock is stopped");
    post_job(MEDIA_READ, 131, base + 2, 431, epoch);
    wait_events(2, 100);
    check_event(events[0], 130, FORMAT_ABORTED, 0, 1'b0);
    check_event(events[1], 131, FORMAT_ABORTED, 0, 1'b0);
    nrz_running = 1'b1;
    repeat (20) @(negedge clk_nrz);
    rst_nrz = 1'b0;
    repeat (20) @(negedge clk_core);
    events.delete();

    // no position after the reset, so a job is not ready
    frame_states[432] = FRAME_FILL_MEDIA;
    post_job(MEDIA_READ, 132, base + 3, 432, epoch);
    wait_events(1, 100);
    check_event(events[0], 132, FORMAT_NOT_READY, 0, 1'b0);
    events.delete();
    set_position(base - 1);
    frame_states[433] = FRAME_FILL_MEDIA;
    pages_before = u_decoder.pages_written + 1;
    post_job(MEDIA_READ, 133, base + 3, 433, epoch);
    wait_events(1, 800);
    check_event(events[0], 133, FORMAT_OK, 0, 1'b0);
    if (compare_frames(433, 203) != 0) fail("read after the nrz reset differs");
    events.delete();

    // an nrz reset drops a page the decoder has not paired yet
    $display("media: nrz reset while a destination waits");
    u_decoder.hold_dest = 1'b1;
    set_position(base + 2);
    frame_states[434] = FRAME_FILL_MEDIA;
    post_job(MEDIA_READ, 134, base + 4, 434, epoch);
    wait (u_decoder.pages_written == pages_before + 1);
    repeat (200) @(negedge clk_core);
    if (!dec_dest_valid) fail("no destination offered");
    rst_nrz = 1'b1;
    repeat (10) @(negedge clk_nrz);
    rst_nrz = 1'b0;
    wait_events(1, 100);
    check_event(events[0], 134, FORMAT_ABORTED, 0, 1'b0);
    if (frame_states[434] != FRAME_ERROR) fail("withdrawn fill not failed");
    u_decoder.hold_dest = 1'b0;
    events.delete();

    // a page that misses its pulse must never reach the media later
    // Hold the pulses until the WRITE is at the formatter, then fire one at
    // once, so the page is still being finished at its pulse.
    $display("media: late encoder page");
    base = 64'h0000_0000_8000_0000;
    set_position(base);
    u_channel.pulses_on = 1'b0;
    make_write_frame(150, base);
    make_write_frame(151, base + 5);
    post_job(MEDIA_WRITE, 150, base, 150, epoch);
    post_job(MEDIA_WRITE, 151, base + 5, 151, epoch);
    while (!(fmt_cmd_valid && fmt_cmd_ready && fmt_cmd.op == MEDIA_WRITE && fmt_cmd.lba == base))
      @(negedge clk_core);
    repeat (50) @(negedge clk_nrz);
    u_channel.counter = u_channel.PERIOD - 1;
    u_channel.pulses_on = 1'b1;
    wait_events(2, 800);
    check_event(events[0], 150, FORMAT_NOT_READY, 0, 1'b0);
    check_event(events[1], 151, FORMAT_OK, 0, 1'b0);
    if (frame_states[150] != FRAME_DIRTY) fail("frame of the late write not dirty");
    if (u_channel.platter.exists(base)) fail("the late page was written after all");
    begin
      byte unsigned media [$];
      expected_media(151, media);
      if (!u_channel.platter.exists(base + 5) || u_channel.platter[base + 5] != media)
        fail("the write after a late page carries the wrong data");
    end
    events.delete();

    // firmware may already have started the write-back
    $display("media: write-back started by firmware");
    base = u_channel.head_lba;
    make_write_frame(152, base + 3);
    frame_states[152] = FRAME_WRITING;
    post_job(MEDIA_WRITE, 152, base + 3, 152, epoch);
    wait_events(1, 400);
    check_event(events[0], 152, FORMAT_OK, 0, 1'b0);
    if (frame_states[152] != FRAME_VALID) fail("frame not valid after a write-back firmware started");
    events.delete();

    // a core90 reset alone in the middle of streamed reads
    $display("media: core90 reset during reads");
    set_position(base + 1);
    for (int k = 0; k < 4; k++) begin
      frame_states[440 + k] = FRAME_FILL_MEDIA;
      post_job(MEDIA_READ, 140 + k, base + 3 + k, 440 + k, epoch);
    end
    wait (read_gate);
    repeat (3000) @(negedge clk_nrz);
    rst_core = 1'b1;
    repeat (3) @(negedge clk_core);
    if (fmt_cmd_valid || cache_cmd_valid || buf_alloc_req || event_valid || enc_src_valid
        || dec_dest_valid || dec_done_ready || fmt_sts_ready || reg_ack || fmt_cmd_ready)
      fail("a port is active while core90 is in reset");
    repeat (20) @(negedge clk_nrz);
    if (read_gate) fail("read gate still high during a core90 reset");
    for (int k = 0; k < SLOTS; k++) slot_owned[k] = 1'b0;
    slots_held = 0;
    cache_queue.delete();
    @(negedge clk_core);
    rst_core = 1'b0;
    reg_read(REG_JOB_SPACE, value);
    if (value != 32'd48) fail($sformatf("JOB_SPACE %0d in the first access after reset", value));
    repeat (2000) @(negedge clk_core);
    events.delete();
    base = 64'h0000_0000_9000_0000;
    frame_states[445] = FRAME_FILL_MEDIA;
    set_position(base + 1);
    post_job(MEDIA_READ, 145, base + 3, 445, epoch);
    wait_events(1, 400);
    check_event(events[0], 145, FORMAT_NO_SYNC, 0, 1'b0);
    events.delete();

    reg_read(REG_MEDIA_STATUS, value);
    if (value[7:3] != 5'd0) fail($sformatf("MEDIA_STATUS %08x when idle", value));
    if (slots_held != 0) fail($sformatf("%0d slots still held", slots_held));

    $display("media: cache commands %p", cache_ops);
    if (errors != 0) $fatal(1, "media: FAIL, %0d errors", errors);
    $display("media: PASS");
    $finish;
  end

  initial begin
    #20ms;
    $display("  formatter %s position %h job %s %h page check %s source %0d/%0d ready %0d",
             u_formatter.state.name(), u_formatter.position, u_formatter.job.op.name(),
             u_formatter.job.lba, u_formatter.page_check.name(), u_formatter.page_source,
             u_formatter.job.source, enc_page_ready);
    $fatal(1, "media: FAIL, timeout");
  end

endmodule
