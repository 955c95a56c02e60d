// Cache controller smoke test

`timescale 1ns / 1ps

module tb_sdram_cache;
  import hdc_pkg::*;

  localparam int POWER_UP = 200;
  localparam int CLIENT_SLOTS = 8;
  localparam int LAST_WORD = SIDE_WORD_GUARD;

  int unsigned seed = 1;
  int operations = 300;
  int failures = 0;
  int checked = 0;

  // clocks: 90 MHz and 125 MHz, the SDRAM clock half a period late
  logic clk_core = 1'b0;
  logic clk_sdram = 1'b0;
  logic rst_core = 1'b1;
  logic rst_sdram = 1'b1;

  always #5.555 clk_core = ~clk_core;
  always #4.0 clk_sdram = ~clk_sdram;

  wire clk_sdram_shift = ~clk_sdram;

  // DUT ports
  logic [EPOCH_BITS-1:0]           epoch = 4'd3;
  logic                            reg_valid = 1'b0;
  logic                            reg_write = 1'b0;
  logic [15:0]                     reg_addr = '0;
  logic [31:0]                     reg_wdata = '0;
  logic                            reg_ack;
  logic                            reg_error;
  logic [31:0]                     reg_rdata;
  logic                            event_valid;
  logic [31:0]                     event_data;
  logic                            event_ready = 1'b1;
  logic       [CACHE_CLIENTS-1:0]  cmd_valid = '0;
  cache_cmd_t [CACHE_CLIENTS-1:0]  cmd = '0;
  logic       [CACHE_CLIENTS-1:0]  cmd_ready;
  logic       [CACHE_CLIENTS-1:0]  rsp_valid;
  cache_rsp_t                      rsp;
  logic                            buf_wr_req;
  logic [4:0]                      buf_wr_slot;
  logic [9:0]                      buf_wr_addr;
  logic [63:0]                     buf_wr_data;
  logic                            buf_wr_gnt;
  logic                            buf_rd_req;
  logic [4:0]                      buf_rd_slot;
  logic [9:0]                      buf_rd_addr;
  logic                            buf_rd_gnt;
  logic                            buf_rd_valid;
  logic [63:0]                     buf_rd_data;
  logic                            sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  logic [1:0]                      sd_ba;
  logic [12:0]                     sd_a;
  logic [3:0]                      sd_dqm;
  wire  [31:0]                     sd_dq;

  sdram_cache #(.POWER_UP_CYCLES(POWER_UP)) dut (
    .clk_core(clk_core), .rst_core(rst_core), .clk_sdram(clk_sdram),
    .clk_sdram_shift(clk_sdram_shift), .rst_sdram(rst_sdram), .epoch(epoch),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_error(reg_error), .reg_rdata(reg_rdata),
    .event_valid(event_valid), .event_data(event_data), .event_ready(event_ready),
    .cmd_valid(cmd_valid), .cmd(cmd), .cmd_ready(cmd_ready), .rsp_valid(rsp_valid), .rsp(rsp),
    .buf_wr_req(buf_wr_req), .buf_wr_slot(buf_wr_slot), .buf_wr_addr(buf_wr_addr),
    .buf_wr_data(buf_wr_data), .buf_wr_gnt(buf_wr_gnt),
    .buf_rd_req(buf_rd_req), .buf_rd_slot(buf_rd_slot), .buf_rd_addr(buf_rd_addr),
    .buf_rd_gnt(buf_rd_gnt), .buf_rd_valid(buf_rd_valid), .buf_rd_data(buf_rd_data),
    .sd_clk(sd_clk), .sd_cke(sd_cke), .sd_cs_n(sd_cs_n), .sd_ras_n(sd_ras_n),
    .sd_cas_n(sd_cas_n), .sd_we_n(sd_we_n), .sd_ba(sd_ba), .sd_a(sd_a), .sd_dqm(sd_dqm),
    .sd_dq(sd_dq)
  );

  sdram_model #(.POWER_UP_CYCLES(POWER_UP), .REFRESH_WINDOW(3000)) u_sdram (
    .sd_clk(sd_clk), .sd_cke(sd_cke), .sd_cs_n(sd_cs_n), .sd_ras_n(sd_ras_n),
    .sd_cas_n(sd_cas_n), .sd_we_n(sd_we_n), .sd_ba(sd_ba), .sd_a(sd_a), .sd_dqm(sd_dqm),
    .sd_dq(sd_dq)
  );

  // ---------------------------------------------------------------------
  // buffer model: grants with random stalls, read data three cycles later

  logic [63:0] slot_memory [SLOTS][514];
  logic [63:0] read_pipe [3];
  logic [2:0]  read_live;
  int          bus_busy = 25;

  int write_roll;
  int read_roll;

  always @(negedge clk_core) begin
    write_roll <= $urandom_range(99);
    read_roll <= $urandom_range(99);
  end

  assign buf_wr_gnt = buf_wr_req && !rst_core && write_roll >= bus_busy;
  assign buf_rd_gnt = buf_rd_req && !rst_core && read_roll >= bus_busy;

  always @(posedge clk_core) begin
    if (buf_wr_gnt) slot_memory[buf_wr_slot][buf_wr_addr] <= buf_wr_data;
    read_live <= {read_live[1:0], buf_rd_gnt};
    read_pipe[0] <= slot_memory[buf_rd_slot][buf_rd_addr];
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
  end

  assign buf_rd_valid = read_live[2];
  assign buf_rd_data = read_pipe[2];

  // ---------------------------------------------------------------------
  // reference model of the frame states, the map and the frame contents

  typedef struct {
    frame_state_t state;
    int           pins;
  } frame_t;

  frame_t      model_frame [FRAMES];
  int          model_map [longint];
  logic [63:0] model_data [int];
  bit          model_has [int];
  int          dropped_expected = 0;
  bit          loss_mode = 0;
  bit          fault_expected = 0;
  int          faults_seen = 0;
  int          dropped_seen = 0;
  int          lost_seen = 0;

  function automatic void model_clear();
    for (int f = 0; f < FRAMES; f++) model_frame[f] = '{FRAME_FREE, 0};
    model_map.delete();
    model_data.delete();
    model_has.delete();
  endfunction

  function automatic void release_frame(int f);
    if (model_frame[f].pins == 0) model_frame[f] = '{FRAME_FREE, 0};
    else model_frame[f].state = FRAME_RETIRED;
  endfunction

  function automatic bit is_readable(frame_state_t s);
    return s == FRAME_VALID || s == FRAME_DIRTY || s == FRAME_WRITING || s == FRAME_RETIRED;
  endfunction

  // commands in the order the cache took them
  typedef struct {
    int         client;
    cache_cmd_t command;
  } taken_t;

  taken_t taken [$];

  function automatic void expect_equal(string what, longint got, longint want);
    checked++;
    if (got != want) begin
      failures++;
      if (failures <= 30) $display("FAIL at %0.1f us: %s: got %0h, expected %0h", $realtime / 1000.0, what, got, want);
    end
  endfunction

  // apply a command to the model when its response arrives and compare
  function automatic void check_response(taken_t t, cache_rsp_t r);
    cache_cmd_t c = t.command;
    int f = c.frame;
    int g;
    bit mapped;
    if (loss_mode) begin
      expect_equal("error answer after cache loss", r.ok, 0);
      expect_equal("error answer state", r.state, FRAME_ERROR);
      return;
    end
    if (fault_expected) begin
      expect_equal("refused at the probe limit", r.ok, 0);
      return;
    end
    expect_equal("response op", r.op, c.op);
    expect_equal("response seq", r.seq, c.seq);
    mapped = model_map.exists(c.lba);
    g = mapped ? model_map[c.lba] : -1;
    case (c.op)
      CACHE_PROBE: begin
        expect_equal($sformatf("PROBE %0h ok", c.lba), r.ok, (mapped && !(c.flag && model_frame[g].pins == 63)));
        if (mapped) begin
          if (c.flag && model_frame[g].pins < 63) model_frame[g].pins++;
          expect_equal("PROBE frame", r.frame, g);
          expect_equal("PROBE state", r.state, model_frame[g].state);
          expect_equal("PROBE pins", r.pins, model_frame[g].pins);
        end
      end
      CACHE_ALLOC_MEDIA, CACHE_ALLOC_HOST: begin
        if (c.op == CACHE_ALLOC_MEDIA && mapped) begin
          expect_equal("ALLOC_MEDIA mapped ok", r.ok, 0);
          expect_equal("ALLOC_MEDIA mapped frame", r.frame, g);
        end else if (r.ok) begin
          expect_equal($sformatf("ALLOC frame %0d free", r.frame), model_frame[r.frame].state, FRAME_FREE);
          expect_equal("ALLOC frame range", r.frame < SECTOR_FRAMES, 1);
          if (c.op == CACHE_ALLOC_MEDIA) begin
            model_frame[r.frame] = '{FRAME_FILL_MEDIA, c.flag};
            model_map[c.lba] = r.frame;
          end else begin
            model_frame[r.frame] = '{FRAME_FILL_HOST, 0};
          end
          expect_equal("ALLOC state", r.state, model_frame[r.frame].state);
        end else begin
          expect_equal("ALLOC refused frame", r.frame, 14'h3FFF);
        end
      end
      CACHE_COMMIT: begin
        expect_equal("COMMIT ok", r.ok, model_frame[f].state == FRAME_FILL_HOST);
        if (model_frame[f].state == FRAME_FILL_HOST) begin
          if (mapped && g != f) begin
            if (model_frame[g].state inside {FRAME_VALID, FRAME_DIRTY, FRAME_ERROR}) release_frame(g);
          end
          model_frame[f].state = FRAME_DIRTY;
          model_map[c.lba] = f;
        end
      end
      CACHE_FILL_DONE: begin
        expect_equal("FILL_DONE ok", r.ok, model_frame[f].state == FRAME_FILL_MEDIA);
        if (model_frame[f].state == FRAME_FILL_MEDIA) begin
          if (mapped && g == f) begin
            model_frame[f].state = c.flag ? FRAME_VALID : FRAME_ERROR;
          end else begin
            release_frame(f);
            dropped_expected++;
          end
        end
      end
      CACHE_WB_START: begin
        expect_equal("WB_START ok", r.ok, model_frame[f].state == FRAME_DIRTY);
        if (model_frame[f].state == FRAME_DIRTY) model_frame[f].state = FRAME_WRITING;
      end
      CACHE_WB_DONE: begin
        expect_equal("WB_DONE ok", r.ok, model_frame[f].state == FRAME_WRITING);
        if (model_frame[f].state == FRAME_WRITING) begin
          if (mapped && g == f) model_frame[f].state = c.flag ? FRAME_VALID : FRAME_DIRTY;
          else release_frame(f);
        end
      end
      CACHE_EVICT: begin
        // the frame alone decides, whatever LBA the command carries
        bit allowed = model_frame[f].pins == 0 &&
                      (model_frame[f].state == FRAME_VALID || model_frame[f].state == FRAME_ERROR);
        expect_equal($sformatf("EVICT %0d ok", f), r.ok, allowed);
        if (allowed) begin
          longint named [$];
          model_frame[f] = '{FRAME_FREE, 0};
          foreach (model_map[lba]) if (model_map[lba] == f) named.push_back(lba);
          foreach (named[i]) model_map.delete(named[i]);
        end
      end
      CACHE_DISCARD: begin
        expect_equal("DISCARD ok", r.ok, model_frame[f].state == FRAME_FILL_HOST);
        if (model_frame[f].state == FRAME_FILL_HOST) model_frame[f] = '{FRAME_FREE, 0};
      end
      CACHE_PIN: begin
        bit allowed = model_frame[f].state inside {FRAME_FILL_MEDIA, FRAME_VALID, FRAME_DIRTY,
                                                   FRAME_WRITING, FRAME_RETIRED} &&
                      model_frame[f].pins < 63;
        expect_equal("PIN ok", r.ok, allowed);
        if (allowed) model_frame[f].pins++;
      end
      CACHE_UNPIN: begin
        expect_equal("UNPIN ok", r.ok, model_frame[f].pins > 0);
        if (model_frame[f].pins > 0) begin
          model_frame[f].pins--;
          if (model_frame[f].pins == 0 && model_frame[f].state == FRAME_RETIRED)
            model_frame[f].state = FRAME_FREE;
        end
      end
      CACHE_READ_STATE: begin
        expect_equal("READ_STATE ok", r.ok, 1);
      end
      CACHE_STAGE: begin
        expect_equal($sformatf("STAGE %0d ok", f), r.ok, is_readable(model_frame[f].state));
        if (r.ok && model_has.exists(f)) begin
          for (int w = 0; w <= LAST_WORD; w++)
            expect_equal($sformatf("STAGE frame %0d word %0d", f, w), slot_memory[c.slot][w],
                         model_data[f * 1024 + w]);
        end
      end
      CACHE_STORE: begin
        bit allowed = model_frame[f].state inside {FRAME_FILL_HOST, FRAME_FILL_MEDIA};
        expect_equal("STORE ok", r.ok, allowed);
        if (allowed) begin
          model_has[f] = 1'b1;
          for (int w = 0; w <= LAST_WORD; w++) model_data[f * 1024 + w] = slot_memory[c.slot][w];
        end
      end
      default: expect_equal("refused op", r.ok, 0);
    endcase
    if (c.op != CACHE_PROBE && c.op != CACHE_ALLOC_MEDIA && c.op != CACHE_ALLOC_HOST) begin
      expect_equal($sformatf("%s frame", c.op.name()), r.frame, f);
      expect_equal($sformatf("%s %0d state", c.op.name(), f), r.state, model_frame[f].state);
      expect_equal($sformatf("%s %0d pins", c.op.name(), f), r.pins, model_frame[f].pins);
    end
  endfunction

  // record each command as it is taken, and check each response
  always @(posedge clk_core) begin
    if (!rst_core) begin
      for (int i = 0; i < CACHE_CLIENTS; i++) begin
        if (cmd_valid[i] && cmd_ready[i]) taken.push_back('{i, cmd[i]});
      end
      for (int i = 0; i < CACHE_CLIENTS; i++) begin
        if (rsp_valid[i]) begin
          if (taken.size() == 0 || taken[0].client != i) begin
            failures++;
            $display("FAIL at %0.1f us: response for client %0d out of order", $realtime / 1000.0, i);
          end else begin
            check_response(taken.pop_front(), rsp);
          end
        end
      end
      if (event_valid && event_ready) begin
        if (event_data[31:28] != 4'(EVENT_CACHE)) begin
          failures++;
          $display("FAIL: event source %0d", event_data[31:28]);
        end
        // FREE_LOW keeps its reset value of 256 here
        if (event_data[27:24] == 4'd0 && event_data[14:0] >= 15'd256) begin
          failures++;
          $display("FAIL at %0.1f us: free-low event with %0d frames free", $realtime / 1000.0,
                   event_data[14:0]);
        end
        if (event_data[27:24] == 4'd1) dropped_seen++;
        if (event_data[27:24] == 4'd3) lost_seen++;
        if (event_data[27:24] == 4'd2) faults_seen++;
      end
    end
  end

  // ---------------------------------------------------------------------
  // client side

  cache_rsp_t last_rsp [CACHE_CLIENTS];
  int         sequence_number [CACHE_CLIENTS];

  task automatic issue(input int client, input cache_op_t op, input int frame,
                       input longint lba, input bit flag, input int slot);
    cache_cmd_t c;
    c.op = op;
    c.seq = 8'(sequence_number[client]++);
    c.slot = 5'(slot);
    c.frame = FRAME_BITS'(frame);
    c.lba = 48'(lba);
    c.flag = flag;
    @(negedge clk_core);
    cmd[client] = c;
    cmd_valid[client] = 1'b1;
    do @(posedge clk_core); while (!cmd_ready[client]);
    @(negedge clk_core);
    cmd_valid[client] = 1'b0;
    do @(posedge clk_core); while (!rsp_valid[client]);
    last_rsp[client] = rsp;
  endtask

  task automatic fill_slot(input int slot, input longint lba);
    for (int w = 0; w < 512; w++) slot_memory[slot][w] = {$urandom, $urandom};
    slot_memory[slot][SIDE_WORD_LBA] = {16'h0, 48'(lba)};
    slot_memory[slot][SIDE_WORD_GUARD] = {32'h0, $urandom};
  endtask

  // LBAs chosen so that their home entries crowd a few groups of the map
  longint lbas [$];

  function automatic logic [14:0] home(input logic [47:0] lba);
    logic [62:0] value;
    value = {lba, 15'd0};
    for (int k = 62; k >= 15; k--) begin
      value[k - 14] ^= value[k];
      value[k - 15] ^= value[k];
    end
    return value[14:0];
  endfunction

  // LBAs crowding 4 groups of the map, and some spread ones
  function automatic void pick_lbas();
    longint candidate;
    while (lbas.size() < 120) begin
      candidate = {$urandom_range(65535), $urandom};
      if (home(48'(candidate)) < 15'd32 || lbas.size() >= 100) lbas.push_back(candidate);
    end
  endfunction

  task automatic client_run(input int client, input int count);
    int slot;
    int f;
    longint lba;
    for (int n = 0; n < count; n++) begin
      slot = client * CLIENT_SLOTS + $urandom_range(CLIENT_SLOTS - 1);
      lba = lbas[$urandom_range(lbas.size() - 1)];
      case ($urandom_range(9))
        0, 1: begin
          // host write
          issue(client, CACHE_ALLOC_HOST, 0, 0, 0, 0);
          if (last_rsp[client].ok) begin
            f = last_rsp[client].frame;
            fill_slot(slot, lba);
            issue(client, CACHE_STORE, f, 0, 0, slot);
            if ($urandom_range(9) == 0) issue(client, CACHE_DISCARD, f, 0, 0, 0);
            else issue(client, CACHE_COMMIT, f, lba, 0, 0);
          end
        end
        2, 3: begin
          // media read into a new frame
          issue(client, CACHE_PROBE, 0, lba, 0, 0);
          if (!last_rsp[client].ok) begin
            issue(client, CACHE_ALLOC_MEDIA, 0, lba, $urandom_range(1), 0);
            if (last_rsp[client].ok) begin
              f = last_rsp[client].frame;
              fill_slot(slot, lba);
              issue(client, CACHE_STORE, f, 0, 0, slot);
              repeat ($urandom_range(50)) @(posedge clk_core);
              issue(client, CACHE_FILL_DONE, f, lba, $urandom_range(7) != 0, 0);
              if (last_rsp[client].pins != 0) issue(client, CACHE_UNPIN, f, 0, 0, 0);
            end
          end
        end
        4, 5: begin
          // host read with a pin
          issue(client, CACHE_PROBE, 0, lba, 1, 0);
          if (last_rsp[client].ok) begin
            f = last_rsp[client].frame;
            issue(client, CACHE_STAGE, f, 0, 0, slot);
            issue(client, CACHE_UNPIN, f, 0, 0, 0);
          end
        end
        6: begin
          // write-back
          issue(client, CACHE_PROBE, 0, lba, 0, 0);
          if (last_rsp[client].ok && last_rsp[client].state == FRAME_DIRTY) begin
            f = last_rsp[client].frame;
            issue(client, CACHE_WB_START, f, 0, 0, 0);
            issue(client, CACHE_STAGE, f, 0, 0, slot);
            issue(client, CACHE_WB_DONE, f, lba, $urandom_range(5) != 0, 0);
          end
        end
        7: begin
          // eviction
          issue(client, CACHE_PROBE, 0, lba, 0, 0);
          if (last_rsp[client].ok) issue(client, CACHE_EVICT, last_rsp[client].frame, lba, 0, 0);
        end
        8: begin
          // pins and state reads on any frame
          f = $urandom_range(SECTOR_FRAMES - 1);
          issue(client, CACHE_READ_STATE, f, 0, 0, 0);
          issue(client, CACHE_PIN, f, 0, 0, 0);
          issue(client, CACHE_UNPIN, f, 0, 0, 0);
        end
        default: begin
          // commands that are refused
          issue(client, CACHE_STAGE, $urandom_range(SECTOR_FRAMES - 1), 0, 0, slot);
          issue(client, CACHE_WB_START, SECTOR_FRAMES + $urandom_range(100), 0, 0, 0);
        end
      endcase
    end
  endtask

  // ---------------------------------------------------------------------
  // register port

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value, output logic error);
    @(negedge clk_core);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk_core);
    reg_valid = 1'b0;
    for (int i = 0; i < 16 && !reg_ack; i++) @(negedge clk_core);
    if (!reg_ack) begin
      failures++;
      $display("FAIL: no register answer at %h", address);
    end
    value = reg_rdata;
    error = reg_error;
  endtask

  task automatic firmware_checks();
    logic [31:0] value;
    logic error;
    // a command with the current epoch
    reg_access(1, 16'h0000, 32'h1234_5678, value, error);
    reg_access(1, 16'h0004, 32'h0000_0001, value, error);
    reg_access(1, 16'h0008, {2'b00, 14'd16200, 4'd0, 4'(epoch), 3'd0, 1'b0, 4'(CACHE_READ_STATE)}, value, error);
    expect_equal("firmware command accepted", error, 0);
    repeat (200) @(posedge clk_core);
    reg_access(0, 16'h0010, 0, value, error);
    expect_equal("response level", value, 1);
    reg_access(0, 16'h000C, 0, value, error);
    expect_equal("firmware READ_STATE op", value[3:0], CACHE_READ_STATE);
    expect_equal("firmware READ_STATE ok", value[4], 1);
    expect_equal("firmware READ_STATE frame", value[29:16], 16200);
    expect_equal("firmware READ_STATE state", value[7:5], model_frame[16200].state);
    // a command from an old epoch is refused without reaching the pipeline
    reg_access(1, 16'h0008, {2'b00, 14'd5, 4'd0, 4'(epoch - 1), 3'd0, 1'b0, 4'(CACHE_PIN)}, value, error);
    repeat (50) @(posedge clk_core);
    reg_access(0, 16'h000C, 0, value, error);
    expect_equal("stale epoch refused", value[4], 0);
    reg_access(0, 16'h000C, 0, value, error);
    expect_equal("empty response word", value, 32'h8000_0000);
    reg_access(0, 16'h0040, 0, value, error);
    expect_equal("unmapped register error", error, 1);
    reg_access(0, 16'h0014, 0, value, error);
    $display("frames free %0d", value);
  endtask

  // a fill that a commit supersedes is dropped, and its pinned frame retires
  task automatic supersede_test();
    int f1;
    int f2;
    longint lba = 48'h5555_0000_1234;
    int dropped_before = dropped_seen;
    issue(0, CACHE_ALLOC_MEDIA, 0, lba, 1, 0);
    f1 = last_rsp[0].frame;
    fill_slot(1, lba);
    issue(0, CACHE_STORE, f1, 0, 0, 1);
    issue(1, CACHE_ALLOC_HOST, 0, 0, 0, 0);
    f2 = last_rsp[1].frame;
    fill_slot(9, lba);
    issue(1, CACHE_STORE, f2, 0, 0, 9);
    issue(1, CACHE_COMMIT, f2, lba, 0, 0);
    issue(0, CACHE_FILL_DONE, f1, lba, 1, 0);
    expect_equal("superseded fill retired", last_rsp[0].state, FRAME_RETIRED);
    issue(0, CACHE_STAGE, f1, 0, 0, 2);
    expect_equal("retired frame still readable", last_rsp[0].ok, 1);
    issue(0, CACHE_UNPIN, f1, 0, 0, 0);
    expect_equal("retired frame freed at zero readers", last_rsp[0].state, FRAME_FREE);
    issue(0, CACHE_PROBE, 0, lba, 0, 0);
    expect_equal("map keeps the written frame", last_rsp[0].frame, f2);
    repeat (10) @(posedge clk_core);
    expect_equal("fill-dropped event", dropped_seen, dropped_before + 1);
    $display("superseded fill dropped and retired at %0.1f us", $realtime / 1000.0);
  endtask

  // 257 LBAs with one home entry: the last insertion passes 256 entries
  function automatic longint same_home(input longint base, input int index);
    logic [14:0] inverse [logic [14:0]];
    longint value = base;
    int used = 0;
    for (int y = 0; y < 32768; y++) inverse[home(48'(y))] = 15'(y);
    for (int b = 15; b < 48 && used < 10; b++) begin
      if (index[used]) value ^= (longint'(1) << b) ^ longint'(inverse[home(48'(longint'(1) << b))]);
      used++;
    end
    return value;
  endfunction

  task automatic map_fault_test();
    longint run [$];
    int f;
    int faults_before = faults_seen;
    for (int i = 0; i < 257; i++) run.push_back(same_home(48'h0000_7777_0000, i));
    for (int i = 0; i < 257; i++) expect_equal("same home", home(48'(run[i])), home(48'(run[0])));
    for (int i = 0; i < 257; i++) begin
      issue(1, CACHE_ALLOC_HOST, 0, 0, 0, 0);
      f = last_rsp[1].frame;
      if (i == 256) begin
        @(negedge clk_core);
        fault_expected = 1;
        issue(1, CACHE_COMMIT, f, run[i], 0, 0);
        @(negedge clk_core);
        fault_expected = 0;
        issue(1, CACHE_DISCARD, f, 0, 0, 0);
      end else begin
        issue(1, CACHE_COMMIT, f, run[i], 0, 0);
      end
    end
    repeat (10) @(posedge clk_core);
    expect_equal("map-fault event", faults_seen, faults_before + 1);
    $display("probe limit reached at the 257th entry of one run at %0.1f us", $realtime / 1000.0);

    // removing the head of the run moves every later entry back one place
    for (int i = 0; i < 8; i++) begin
      issue(1, CACHE_WB_START, model_map[run[i]], 0, 0, 0);
      issue(1, CACHE_WB_DONE, model_map[run[i]], run[i], 1, 0);
      issue(1, CACHE_EVICT, model_map[run[i]], run[i], 0, 0);
    end
    for (int i = 0; i < 256; i++) issue(2, CACHE_PROBE, 0, run[i], 0, 0);
    $display("backward shift kept %0d entries of the run reachable at %0.1f us", 248,
             $realtime / 1000.0);
  endtask

  // every client pins and unpins one frame in the same cycles, so the table
  // pipeline meets the same frame on back-to-back commands
  task automatic same_frame_test();
    int f;
    int pins_before;
    issue(0, CACHE_PROBE, 0, 48'h5555_0000_1234, 0, 0);
    f = last_rsp[0].frame;
    pins_before = model_frame[f].pins;
    for (int round = 0; round < 20; round++) begin
      fork
        issue(0, CACHE_PIN, f, 0, 0, 0);
        issue(1, CACHE_PIN, f, 0, 0, 0);
        issue(2, CACHE_PIN, f, 0, 0, 0);
      join
      fork
        issue(0, CACHE_UNPIN, f, 0, 0, 0);
        issue(1, CACHE_UNPIN, f, 0, 0, 0);
        issue(2, CACHE_UNPIN, f, 0, 0, 0);
      join
    end
    issue(0, CACHE_READ_STATE, f, 0, 0, 0);
    expect_equal("reader count after paired pins", last_rsp[0].pins, pins_before);
    $display("back-to-back pins on frame %0d at %0.1f us", f, $realtime / 1000.0);
  endtask

  // SDRAM cycles per sector while three clients STAGE back to back
  task automatic efficiency_test();
    int frames [$];
    longint start_cycle;
    longint elapsed;
    int stages;
    foreach (model_map[lba]) begin
      if (is_readable(model_frame[model_map[lba]].state) && frames.size() < 30)
        frames.push_back(model_map[lba]);
    end
    stages = frames.size() / 3 * 3;
    bus_busy = 0;
    start_cycle = u_sdram.cycle;
    fork
      for (int i = 0; i < stages; i += 3) issue(0, CACHE_STAGE, frames[i], 0, 0, 20);
      for (int i = 1; i < stages; i += 3) issue(1, CACHE_STAGE, frames[i], 0, 0, 21);
      for (int i = 2; i < stages; i += 3) issue(2, CACHE_STAGE, frames[i], 0, 0, 22);
    join
    elapsed = u_sdram.cycle - start_cycle;
    $display("efficiency: %0d STAGEs in %0d SDRAM cycles, %0d per sector, %0.1f %% data",
             stages, elapsed, elapsed / stages, 100.0 * 1024 * stages / elapsed);
    bus_busy = 25;
  endtask

  // EVICT by frame: a good frame through its side record, a failed fill with
  // no side record of its own through a search of the map
  task automatic evict_test();
    int f;
    longint lba = 48'h0000_4242_4242;
    issue(0, CACHE_PROBE, 0, lbas[0], 0, 0);
    if (last_rsp[0].ok && last_rsp[0].state == FRAME_VALID && last_rsp[0].pins == 0) begin
      issue(0, CACHE_EVICT, last_rsp[0].frame, 48'h0, 0, 0);
      issue(0, CACHE_PROBE, 0, lbas[0], 0, 0);
      expect_equal("evicted LBA unmapped", last_rsp[0].ok, 0);
    end
    issue(1, CACHE_ALLOC_MEDIA, 0, lba, 0, 0);
    f = last_rsp[1].frame;
    issue(1, CACHE_FILL_DONE, f, lba, 0, 0);
    expect_equal("failed fill in error", last_rsp[1].state, FRAME_ERROR);
    issue(1, CACHE_EVICT, f, 48'h0, 0, 0);
    expect_equal("error frame freed", last_rsp[1].state, FRAME_FREE);
    issue(1, CACHE_PROBE, 0, lba, 0, 0);
    expect_equal("error frame's entry removed", last_rsp[1].ok, 0);
    $display("evictions by frame alone at %0.1f us", $realtime / 1000.0);
  endtask

  task automatic count_check();
    logic [31:0] value;
    logic error;
    int free_frames = 0;
    int dirty_frames = 0;
    for (int f = 0; f < SECTOR_FRAMES; f++) begin
      if (model_frame[f].state == FRAME_FREE) free_frames++;
      if (model_frame[f].state == FRAME_DIRTY) dirty_frames++;
    end
    issue(0, CACHE_READ_STATE, 0, 0, 0, 0);
    issue(0, CACHE_READ_STATE, 0, 0, 0, 0);
    reg_access(0, 16'h0014, 0, value, error);
    expect_equal("FRAMES_FREE", value, free_frames);
    reg_access(0, 16'h0018, 0, value, error);
    expect_equal("FRAMES_DIRTY", value, dirty_frames);
    $display("counts: %0d free, %0d dirty", free_frames, dirty_frames);
  endtask

  // ---------------------------------------------------------------------
  // sweep after a core90 reset, as the model expects it

  function automatic void model_sweep();
    for (int f = 0; f < SECTOR_FRAMES; f++) begin
      case (model_frame[f].state)
        FRAME_FILL_HOST, FRAME_RETIRED: model_frame[f].state = FRAME_FREE;
        FRAME_FILL_MEDIA: model_frame[f].state = FRAME_ERROR;
        FRAME_WRITING: model_frame[f].state = FRAME_DIRTY;
        default: ;
      endcase
      model_frame[f].pins = 0;
    end
  endfunction

  task automatic check_frames(input string when, input int from, input int count);
    for (int f = from; f < from + count; f++) begin
      issue(0, CACHE_READ_STATE, f, 0, 0, 0);
    end
    $display("%s: %0d frame states read back", when, count);
  endtask

  // core90 reset in the middle of a STAGE, then a command in the first cycle
  // a frame the model holds readable, or frame 0
  function automatic int readable_frame();
    foreach (model_map[lba]) begin
      if (is_readable(model_frame[model_map[lba]].state)) return model_map[lba];
    end
    return 0;
  endfunction

  task automatic core_reset_test();
    cache_cmd_t c;
    int f;
    f = readable_frame();
    c = '{op: CACHE_STAGE, seq: 8'd0, slot: 5'd30, frame: 14'(f), lba: '0, flag: 1'b0};
    @(negedge clk_core);
    cmd[1] = c;
    cmd_valid[1] = 1'b1;
    do @(posedge clk_core); while (!cmd_ready[1]);
    @(negedge clk_core);
    cmd_valid[1] = 1'b0;
    repeat (300) @(posedge clk_core);
    rst_core = 1'b1;
    taken.delete();
    repeat (20) @(posedge clk_core);
    @(negedge clk_core);
    rst_core = 1'b0;
    model_sweep();
    issue(2, CACHE_READ_STATE, 1, 0, 0, 0);
    $display("core90 reset and sweep done at %0.1f us", $realtime / 1000.0);
    foreach (model_map[lba]) issue(0, CACHE_READ_STATE, model_map[lba], 0, 0, 0);
  endtask

  // sdram125 reset with a STAGE in flight: error answer, cache lost, empty table
  task automatic sdram_reset_test();
    cache_cmd_t c;
    c = '{op: CACHE_STAGE, seq: 8'd77, slot: 5'd31, frame: 14'(readable_frame()), lba: '0, flag: 1'b0};
    @(negedge clk_core);
    cmd[2] = c;
    cmd_valid[2] = 1'b1;
    do @(posedge clk_core); while (!cmd_ready[2]);
    @(negedge clk_core);
    cmd_valid[2] = 1'b0;
    loss_mode = 1;
    repeat (100) @(posedge clk_core);
    rst_sdram = 1'b1;
    do @(posedge clk_core); while (!rsp_valid[2]);
    @(negedge clk_core);
    loss_mode = 0;
    repeat (10) @(posedge clk_sdram);
    rst_sdram = 1'b0;
    model_clear();
    issue(2, CACHE_READ_STATE, 1, 0, 0, 0);
    expect_equal("cache-lost event", lost_seen, 1);
    $display("sdram125 reset and rebuild done at %0.1f us", $realtime / 1000.0);
  endtask

  // ---------------------------------------------------------------------

  initial begin
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("operations=%d", operations)) ;
    void'($urandom(seed));
    $display("sdram_cache smoke test, seed %0d, %0d operations per client", seed, operations);
    model_clear();

    pick_lbas();

    repeat (5) @(posedge clk_sdram);
    rst_sdram = 1'b0;
    repeat (3) @(posedge clk_core);
    rst_core = 1'b0;

    // the first command waits for the power-up sequence and the clear
    issue(0, CACHE_READ_STATE, 7, 0, 0, 0);
    $display("initialised at %0.1f us, SDRAM refreshes %0d", $realtime / 1000.0, u_sdram.refreshes);

    fork
      client_run(0, operations);
      client_run(1, operations);
      client_run(2, operations);
      firmware_checks();
    join
    $display("random traffic done at %0.1f us: %0d checks, %0d failures, dropped fills %0d of %0d",
             $realtime / 1000.0, checked, failures, dropped_seen, dropped_expected);
    expect_equal("fill-dropped events", dropped_seen, dropped_expected);
    supersede_test();
    same_frame_test();
    evict_test();
    efficiency_test();
    count_check();

    core_reset_test();
    check_frames("after core90 reset", 0, 64);
    fork
      client_run(0, operations / 4);
      client_run(1, operations / 4);
    join

    sdram_reset_test();
    check_frames("after sdram125 reset", 0, 32);
    map_fault_test();
    count_check();
    fork
      client_run(0, operations / 4);
      client_run(2, operations / 4);
    join

    repeat (100) @(posedge clk_core);
    failures += u_sdram.errors;
    $display("SDRAM model: %0d reads, %0d writes, %0d refreshes, %0d timing errors",
             u_sdram.reads, u_sdram.writes, u_sdram.refreshes, u_sdram.errors);
    $display("%0d checks", checked);
    if (failures == 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("0 passed, 1 failed (%0d failures)", failures);
      $fatal(1, "smoke test failed");
    end
  end

  initial begin
    #50ms;
    $display("FAIL: time-out");
    $display("0 passed, 1 failed (time-out)");
    $fatal(1, "smoke test timed out");
  end

endmodule
