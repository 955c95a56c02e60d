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
  bit          model_held [longint];
  longint      model_lba [int];
  int          model_writers = 0;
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
    model_held.delete();
    model_lba.delete();
    model_data.delete();
    model_has.delete();
    model_writers = 0;
  endfunction

  function automatic void release_frame(int f);
    if (model_frame[f].pins == 0) model_frame[f] = '{FRAME_FREE, 0};
    else model_frame[f].state = FRAME_RETIRED;
  endfunction

  // a failed fill keeps its readers away from its contents
  function automatic void release_failed(int f);
    if (model_frame[f].pins == 0) model_frame[f] = '{FRAME_FREE, 0};
    else model_frame[f].state = FRAME_ERROR;
  endfunction

  function automatic bit is_readable(frame_state_t s);
    return s == FRAME_VALID || s == FRAME_DIRTY || s == FRAME_WRITING || s == FRAME_RETIRED;
  endfunction

  // Commands are applied to the model in the order the sdram125 pipeline
  // took them, which the answers no longer follow across clients. Each
  // taken command is work, known by its serial number and its tag.
  typedef logic [63:0] slot_words_t [514];

  typedef struct {
    int         client;
    cache_cmd_t command;
  } taken_t;

  taken_t          work [int];
  cache_rsp_t      work_answer [int];
  slot_words_t     work_slot [int];
  bit              work_answered [int];
  int              tag_work [16];
  int              open_source [$];
  int              open_serial [$];
  taken_t          accepted [$];
  int              run_order [$];
  int              next_serial = 0;

  function automatic void expect_equal(string what, longint got, longint want);
    checked++;
    if (got != want) begin
      failures++;
      if (failures <= 30) $display("FAIL at %0.1f us: %s: got %0h, expected %0h", $realtime / 1000.0, what, got, want);
    end
  endfunction

  // apply a command to the model in pipeline order and compare its answer
  function automatic void check_response(taken_t t, cache_rsp_t r, slot_words_t slot);
    cache_cmd_t c = t.command;
    int f = c.frame;
    int g;
    bit mapped;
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
            model_held[c.lba] = 0;
            model_lba[r.frame] = c.lba;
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
          if (!mapped) model_held[c.lba] = 0;
          if (mapped && g != f) begin
            if (model_frame[g].state inside {FRAME_VALID, FRAME_DIRTY}) release_frame(g);
            if (model_frame[g].state == FRAME_ERROR) release_failed(g);
            if (model_frame[g].state == FRAME_WRITING) begin
              model_held[c.lba] = 1;
              model_writers++;
            end
          end
          model_frame[f].state = FRAME_DIRTY;
          model_map[c.lba] = f;
          model_lba[f] = c.lba;
        end
      end
      CACHE_FILL_DONE: begin
        expect_equal("FILL_DONE ok", r.ok, model_frame[f].state == FRAME_FILL_MEDIA);
        if (model_frame[f].state == FRAME_FILL_MEDIA) begin
          if (mapped && g == f) begin
            model_frame[f].state = c.flag ? FRAME_VALID : FRAME_ERROR;
          end else begin
            if (c.flag) release_frame(f);
            else release_failed(f);
            dropped_expected++;
          end
        end
      end
      CACHE_WB_START: begin
        // refused while an older frame of the LBA is still being written
        bit held = model_writers != 0 &&
                   !(model_lba.exists(f) && model_map.exists(model_lba[f]) &&
                     model_map[model_lba[f]] == f && !model_held[model_lba[f]]);
        bit allowed = model_frame[f].state == FRAME_DIRTY && !held;
        expect_equal($sformatf("WB_START %0d ok", f), r.ok, allowed);
        if (allowed) model_frame[f].state = FRAME_WRITING;
      end
      CACHE_WB_DONE: begin
        expect_equal("WB_DONE ok", r.ok, model_frame[f].state == FRAME_WRITING);
        if (model_frame[f].state == FRAME_WRITING) begin
          if (mapped && g == f) begin
            model_frame[f].state = c.flag ? FRAME_VALID : FRAME_DIRTY;
          end else begin
            release_frame(f);
            if (model_writers > 0) model_writers--;
            if (mapped) model_held[c.lba] = 0;
          end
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
          for (int w = 0; w <= LAST_WORD; w++) begin
            logic [63:0] want = model_data[f * 1024 + w];
            // the pipeline keeps the LBA of the side record itself
            if (w == SIDE_WORD_LBA) want[47:0] = 48'(model_lba[f]);
            expect_equal($sformatf("STAGE frame %0d word %0d", f, w), slot[w], want);
          end
        end
      end
      CACHE_STORE: begin
        bit allowed = model_frame[f].state inside {FRAME_FILL_HOST, FRAME_FILL_MEDIA};
        expect_equal("STORE ok", r.ok, allowed);
        if (allowed) begin
          model_has[f] = 1'b1;
          for (int w = 0; w <= LAST_WORD; w++) model_data[f * 1024 + w] = slot[w];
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

  // apply every answered command whose turn in the pipeline has come
  function automatic void drain_work();
    while (run_order.size() != 0 && work_answered.exists(run_order[0])) begin
      int serial = run_order.pop_front();
      check_response(work[serial], work_answer[serial], work_slot[serial]);
      work.delete(serial);
      work_answer.delete(serial);
      work_slot.delete(serial);
      work_answered.delete(serial);
    end
  endfunction

  // an answer for the oldest open command of a source
  function automatic void answer_work(int source, cache_rsp_t r);
    int serial;
    int found = -1;
    foreach (open_source[i]) begin
      if (found < 0 && open_source[i] == source) found = i;
    end
    if (found < 0) begin
      failures++;
      $display("FAIL at %0.1f us: answer for source %0d with nothing open", $realtime / 1000.0, source);
      return;
    end
    serial = open_serial[found];
    open_source.delete(found);
    open_serial.delete(found);
    if (loss_mode || serial < 0) begin
      // refused without reaching the pipeline: nothing changes
      expect_equal("answer without the pipeline ok", r.ok, 0);
      expect_equal("answer without the pipeline state", r.state, FRAME_ERROR);
      if (serial >= 0) begin
        foreach (run_order[i]) if (run_order[i] == serial) begin
          run_order.delete(i);
          break;
        end
        work.delete(serial);
      end
      return;
    end
    work_answer[serial] = r;
    // a STORE's slot stays as it was until its answer, a STAGE's is filled
    if (work[serial].command.op inside {CACHE_STAGE, CACHE_STORE} && source < CACHE_CLIENTS)
      work_slot[serial] = slot_memory[work[serial].command.slot];
    work_answered[serial] = 1;
    drain_work();
  endfunction

  function automatic void forget_work();
    work.delete();
    work_answer.delete();
    work_slot.delete();
    work_answered.delete();
    run_order.delete();
    open_source.delete();
    open_serial.delete();
    accepted.delete();
  endfunction

  // follow each command from its port through the front end's take to the
  // pipeline, and each answer back
  int answers [CACHE_CLIENTS];

  always @(posedge clk_core) begin
    for (int i = 0; i < CACHE_CLIENTS; i++) if (rsp_valid[i]) answers[i]++;
  end

  always @(posedge clk_core) begin
    if (!rst_core) begin
      if (dut.u_front.take) begin
        automatic taken_t t;
        automatic int source = dut.u_front.pick;
        if (dut.u_front.pick_firmware) begin
          t.command = '{op: dut.u_front.firmware_op, seq: 8'd0, slot: 5'd0,
                        frame: dut.u_front.firmware_frame, lba: dut.u_front.firmware_lba,
                        flag: dut.u_front.firmware_flag};
        end else begin
          foreach (accepted[i]) begin
            if (accepted[i].client == source) begin
              t.command = accepted[i].command;
              accepted.delete(i);
              break;
            end
          end
        end
        t.client = source;
        if (dut.u_front.chosen_local) begin
          open_source.push_back(source);
          open_serial.push_back(-1);
        end else begin
          work[next_serial] = t;
          tag_work[dut.u_front.pool_tag] = next_serial;
          open_source.push_back(source);
          open_serial.push_back(next_serial);
          next_serial++;
        end
      end
      for (int i = 0; i < CACHE_CLIENTS; i++) begin
        if (cmd_valid[i] && cmd_ready[i]) accepted.push_back('{i, cmd[i]});
      end
      for (int i = 0; i < CACHE_CLIENTS; i++) begin
        if (rsp_valid[i]) answer_work(i, rsp);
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

  always @(posedge clk_sdram) begin
    if (!rst_sdram && dut.u_pipe.issue_go) run_order.push_back(tag_work[dut.u_pipe.head_tag]);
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
    slot_memory[slot][SIDE_WORD_LBA] = {16'($urandom), 48'(lba) ^ 48'h5A5A};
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

  function automatic cache_rsp_t firmware_answer(input logic [31:0] value);
    return '{op: cache_op_t'(value[3:0]), seq: 8'd0, frame: value[29:16],
             state: frame_state_t'(value[7:5]), pins: value[13:8], ok: value[4]};
  endfunction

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
    do reg_access(0, 16'h0010, 0, value, error); while (value[4:0] == 0);
    expect_equal("response level", value, 1);
    reg_access(0, 16'h000C, 0, value, error);
    answer_work(CACHE_CLIENTS, firmware_answer(value));
    expect_equal("firmware READ_STATE op", value[3:0], CACHE_READ_STATE);
    expect_equal("firmware READ_STATE ok", value[4], 1);
    expect_equal("firmware READ_STATE frame", value[29:16], 16200);
    expect_equal("firmware READ_STATE state", value[7:5], model_frame[16200].state);
    // a command from an old epoch is refused without reaching the pipeline
    reg_access(1, 16'h0008, {2'b00, 14'd5, 4'd0, 4'(epoch - 1), 3'd0, 1'b0, 4'(CACHE_PIN)}, value, error);
    do reg_access(0, 16'h0010, 0, value, error); while (value[4:0] == 0);
    reg_access(0, 16'h000C, 0, value, error);
    answer_work(CACHE_CLIENTS, firmware_answer(value));
    expect_equal("stale epoch op", value[3:0], CACHE_PIN);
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

  // EVICT by frame: a good frame, and a failed fill that never stored a side
  // record, both found through the LBA the pipeline keeps in the side record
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

  // FRAMES_FREE and FRAMES_DIRTY after each answer, with no command after it
  int count_failures = 0;

  task automatic counts_after(input string step);
    logic [31:0] value;
    logic error;
    int free_frames = 0;
    int dirty_frames = 0;
    int failures_before = failures;

    // wait well past the answer, which the model has then taken as well
    repeat (100) @(posedge clk_core);
    for (int f = 0; f < SECTOR_FRAMES; f++) begin
      if (model_frame[f].state == FRAME_FREE) free_frames++;
      if (model_frame[f].state == FRAME_DIRTY) dirty_frames++;
    end
    reg_access(0, 16'h0014, 0, value, error);
    expect_equal({"FRAMES_FREE after ", step}, value, free_frames);
    reg_access(0, 16'h0018, 0, value, error);
    expect_equal({"FRAMES_DIRTY after ", step}, value, dirty_frames);
    if (failures != failures_before) begin
      count_failures++;
      $display("counts after %s: %0d free, %0d dirty expected, wrong", step, free_frames, dirty_frames);
    end else begin
      $display("counts after %s: %0d free, %0d dirty, ok", step, free_frames, dirty_frames);
    end
  endtask

  task automatic count_lag_test();
    cache_rsp_t a;
    int f;
    int fill;
    int host;
    longint lba = 48'h0000_7400_0000;
    count_failures = 0;
    $display("count lag: start at %0.1f us", $realtime / 1000.0);

    // a host frame taken and given back by firmware
    firmware_command("ALLOC_HOST", CACHE_ALLOC_HOST, 0, 0, 0, a);
    f = a.frame;
    counts_after("firmware ALLOC_HOST");
    firmware_command("DISCARD", CACHE_DISCARD, 0, f, 0, a);
    expect_equal("firmware DISCARD ok", a.ok, 1);
    counts_after("firmware DISCARD");

    // the same from a client port
    issue(1, CACHE_ALLOC_HOST, 0, 0, 0, 0);
    f = last_rsp[1].frame;
    counts_after("ALLOC_HOST");
    issue(1, CACHE_DISCARD, f, 0, 0, 0);
    counts_after("DISCARD");

    // a pinned fill superseded by a commit retires, and its last UNPIN frees it
    issue(0, CACHE_ALLOC_MEDIA, 0, lba, 1, 0);
    fill = last_rsp[0].frame;
    counts_after("ALLOC_MEDIA");
    issue(1, CACHE_ALLOC_HOST, 0, 0, 0, 0);
    host = last_rsp[1].frame;
    fill_slot(9, lba);
    issue(1, CACHE_STORE, host, 0, 0, 9);
    issue(1, CACHE_COMMIT, host, lba, 0, 0);
    counts_after("COMMIT");
    issue(0, CACHE_FILL_DONE, fill, lba, 1, 0);
    expect_equal("superseded fill retired", last_rsp[0].state, FRAME_RETIRED);
    counts_after("FILL_DONE of a superseded fill");
    issue(0, CACHE_UNPIN, fill, 0, 0, 0);
    expect_equal("retired frame freed", last_rsp[0].state, FRAME_FREE);
    counts_after("last UNPIN of a retired frame");

    // a write-back takes a frame out of the dirty count
    issue(2, CACHE_WB_START, host, 0, 0, 0);
    expect_equal("WB_START ok", last_rsp[2].ok, 1);
    counts_after("WB_START");
    issue(2, CACHE_WB_DONE, host, lba, 1, 0);
    counts_after("WB_DONE");
    issue(2, CACHE_EVICT, host, 0, 0, 0);
    counts_after("EVICT");

    if (count_failures == 0) $display("count lag: PASS at %0.1f us", $realtime / 1000.0);
    else $display("count lag: FAIL, %0d steps read wrong counts", count_failures);
  endtask


  // ---------------------------------------------------------------------
  // the model's counterexamples, tests/cases/protocol

  // cache_error_frame_retired: a failed fill that loses its map entry while
  // a reader holds it stays in error, so the reader's STAGE is refused
  task automatic error_frame_test();
    int f0;
    int f1;
    longint l0 = 48'h0000_7000_0001;
    longint l2 = 48'h0000_7000_0002;

    // the fill is superseded and then fails
    issue(1, CACHE_ALLOC_MEDIA, 0, l0, 0, 0);
    f0 = last_rsp[1].frame;
    issue(0, CACHE_PROBE, 0, l0, 1, 0);
    expect_equal("reader pinned on the fill", last_rsp[0].pins, 1);
    issue(0, CACHE_ALLOC_HOST, 0, 0, 0, 0);
    f1 = last_rsp[0].frame;
    fill_slot(3, l0);
    issue(0, CACHE_STORE, f1, 0, 0, 3);
    issue(0, CACHE_COMMIT, f1, l0, 0, 0);
    issue(1, CACHE_FILL_DONE, f0, l0, 0, 0);
    expect_equal("superseded failed fill ok", last_rsp[1].ok, 1);
    expect_equal("superseded failed fill stays in error", last_rsp[1].state, FRAME_ERROR);
    issue(0, CACHE_STAGE, f0, 0, 0, 4);
    expect_equal("reader's STAGE of the failed fill refused", last_rsp[0].ok, 0);
    issue(0, CACHE_UNPIN, f0, 0, 0, 0);
    expect_equal("unpinned failed fill in error", last_rsp[0].state, FRAME_ERROR);
    issue(2, CACHE_EVICT, f0, 0, 0, 0);
    expect_equal("unmapped failed fill evicted", last_rsp[2].state, FRAME_FREE);
    issue(0, CACHE_PROBE, 0, l0, 0, 0);
    expect_equal("the written frame stays mapped", last_rsp[0].frame, f1);

    // the fill fails and is then superseded
    issue(1, CACHE_ALLOC_MEDIA, 0, l2, 0, 0);
    f0 = last_rsp[1].frame;
    issue(0, CACHE_PROBE, 0, l2, 1, 0);
    issue(1, CACHE_FILL_DONE, f0, l2, 0, 0);
    expect_equal("failed fill in error", last_rsp[1].state, FRAME_ERROR);
    issue(0, CACHE_ALLOC_HOST, 0, 0, 0, 0);
    f1 = last_rsp[0].frame;
    fill_slot(3, l2);
    issue(0, CACHE_STORE, f1, 0, 0, 3);
    issue(0, CACHE_COMMIT, f1, l2, 0, 0);
    issue(0, CACHE_READ_STATE, f0, 0, 0, 0);
    expect_equal("superseded pinned frame in error stays in error", last_rsp[0].state, FRAME_ERROR);
    expect_equal("superseded pinned frame in error keeps its reader", last_rsp[0].pins, 1);
    issue(0, CACHE_STAGE, f0, 0, 0, 4);
    expect_equal("reader's STAGE of the superseded failed fill refused", last_rsp[0].ok, 0);
    issue(0, CACHE_UNPIN, f0, 0, 0, 0);
    issue(2, CACHE_EVICT, f0, 0, 0, 0);
    expect_equal("failed fill evicted after its reader", last_rsp[2].ok, 1);
    $display("failed fills under a reader stay in error at %0.1f us", $realtime / 1000.0);
  endtask

  // cache_evict_stale_lba: an EVICT sent from a view older than a COMMIT
  // names a frame that has since been taken for another LBA; the map must
  // never name a free frame. It runs with every other frame held, so that
  // the frame freed is the one taken again.
  task automatic stale_evict_test(input int spare, input int host);
    int f0;
    longint l0 = 48'h0000_7100_0000;
    longint l1 = 48'h0000_7100_0001;

    issue(1, CACHE_DISCARD, spare, 0, 0, 0);
    make_valid(l0, f0);
    expect_equal("the only free frame filled", f0, spare);
    fill_slot(3, l0);
    issue(0, CACHE_STORE, host, 0, 0, 3);
    issue(0, CACHE_COMMIT, host, l0, 0, 0);
    issue(0, CACHE_READ_STATE, f0, 0, 0, 0);
    expect_equal("superseded frame freed", last_rsp[0].state, FRAME_FREE);
    issue(1, CACHE_ALLOC_MEDIA, 0, l1, 0, 0);
    expect_equal("freed frame taken again", last_rsp[1].frame, f0);
    issue(1, CACHE_FILL_DONE, f0, l1, 0, 0);
    expect_equal("its new fill failed", last_rsp[1].state, FRAME_ERROR);

    // the stale EVICT: the frame's own LBA decides, so it leaves with its entry
    issue(2, CACHE_EVICT, f0, l0, 0, 0);
    expect_equal("stale EVICT frees the frame", last_rsp[2].state, FRAME_FREE);
    issue(2, CACHE_PROBE, 0, l1, 0, 0);
    expect_equal("its new LBA is no longer mapped", last_rsp[2].ok, 0);
    issue(2, CACHE_PROBE, 0, l0, 0, 0);
    expect_equal("the old LBA keeps its written frame", last_rsp[2].frame, host);
    $display("stale EVICT of a frame taken again: no map entry names a free frame, at %0.1f us",
             $realtime / 1000.0);
  endtask

  // cache_overlapped_write_backs: a write-back of the new frame of an LBA
  // waits until the superseded frame's write-back has ended
  task automatic write_back_order_test();
    int f0;
    int f1;
    int other;
    longint l0 = 48'h0000_7200_0000;
    longint l1 = 48'h0000_7200_0001;

    issue(0, CACHE_ALLOC_HOST, 0, 0, 0, 0);
    other = last_rsp[0].frame;
    fill_slot(3, l1);
    issue(0, CACHE_STORE, other, 0, 0, 3);
    issue(0, CACHE_COMMIT, other, l1, 0, 0);
    issue(0, CACHE_ALLOC_HOST, 0, 0, 0, 0);
    f0 = last_rsp[0].frame;
    fill_slot(3, l0);
    issue(0, CACHE_STORE, f0, 0, 0, 3);
    issue(0, CACHE_COMMIT, f0, l0, 0, 0);
    issue(1, CACHE_WB_START, f0, 0, 0, 0);
    expect_equal("first write-back starts", last_rsp[1].ok, 1);
    issue(0, CACHE_ALLOC_HOST, 0, 0, 0, 0);
    f1 = last_rsp[0].frame;
    fill_slot(3, l0);
    issue(0, CACHE_STORE, f1, 0, 0, 3);
    issue(0, CACHE_COMMIT, f1, l0, 0, 0);
    issue(0, CACHE_READ_STATE, f0, 0, 0, 0);
    expect_equal("superseded frame still writing", last_rsp[0].state, FRAME_WRITING);

    issue(1, CACHE_WB_START, f1, 0, 0, 0);
    expect_equal("second write-back of the LBA refused", last_rsp[1].ok, 0);
    expect_equal("refused frame stays dirty", last_rsp[1].state, FRAME_DIRTY);
    issue(2, CACHE_WB_START, other, 0, 0, 0);
    expect_equal("write-back of another LBA starts", last_rsp[2].ok, 1);
    issue(2, CACHE_WB_DONE, other, l1, 1, 0);

    issue(1, CACHE_WB_DONE, f0, l0, 1, 0);
    expect_equal("superseded write-back ends, frame freed", last_rsp[1].state, FRAME_FREE);
    issue(1, CACHE_WB_START, f1, 0, 0, 0);
    expect_equal("second write-back starts after the first", last_rsp[1].ok, 1);
    issue(1, CACHE_WB_DONE, f1, l0, 1, 0);
    expect_equal("second write-back ends valid", last_rsp[1].state, FRAME_VALID);
    issue(2, CACHE_EVICT, f1, 0, 0, 0);
    expect_equal("clean frame evicted", last_rsp[2].ok, 1);
    $display("write-backs of one LBA kept in order at %0.1f us", $realtime / 1000.0);
  endtask

  // A STAGE of an unpinned frame waits behind other copies while an EVICT
  // frees the frame. The frame must not be allocated again until the STAGE
  // has read it, or the slot would get the new use's side record.
  int skip_frame = -1;
  int skips = 0;

  // count the allocator's refusals of the frame a waiting copy names
  always @(posedge clk_sdram) begin
    if (dut.u_copy.query_done && dut.u_copy.query_busy && int'(dut.u_copy.query_against) == skip_frame)
      skips++;
  end

  task automatic copy_order_test();
    int f;
    int stage_answers;
    int taken [$];
    longint lba = 48'h0000_7300_0000;
    cache_rsp_t a;

    make_valid(lba, f);
    bus_busy = 60;
    stage_answers = answers[1];
    skip_frame = f;
    skips = 0;
    fork
      // a backlog of copies ahead of the STAGE
      for (int i = 0; i < 3; i++) issue(0, CACHE_STAGE, readable_frame(), 0, 0, 5);
      begin
        repeat (4) @(posedge clk_core);
        issue(1, CACHE_STAGE, f, 0, 0, 12);
      end
      begin
        repeat (30) @(posedge clk_core);
        firmware_command("EVICT behind a STAGE", CACHE_EVICT, 0, f, 0, a);
        expect_equal("EVICT of an unpinned frame ahead of its STAGE", a.ok, 1);
      end

      // Allocations drain the free-frame queue from before the EVICT, so that
      // the frame it frees goes in and comes round while the STAGE waits.
      begin
        repeat (10) @(posedge clk_core);
        while (answers[1] == stage_answers) begin
          issue(2, CACHE_ALLOC_HOST, 0, 0, 0, 0);
          expect_equal("ALLOC_HOST behind a STAGE", last_rsp[2].ok, 1);
          if (last_rsp[2].frame == f && answers[1] == stage_answers) begin
            failures++;
            $display("FAIL at %0.1f us: frame %0d allocated while a STAGE still names it",
                     $realtime / 1000.0, f);
          end
          taken.push_back(last_rsp[2].frame);
        end
      end
    join
    foreach (taken[i]) issue(2, CACHE_DISCARD, taken[i], 0, 0, 0);
    bus_busy = 25;
    skip_frame = -1;

    // the case means nothing unless the allocator met the frame meanwhile
    if (skips == 0) begin
      failures++;
      $display("FAIL at %0.1f us: the allocator never met frame %0d while its STAGE waited",
               $realtime / 1000.0, f);
    end
    $display("STAGE ahead of an EVICT read the old frame, %0d allocations and %0d skips of it meanwhile, at %0.1f us",
             taken.size(), skips, $realtime / 1000.0);
  endtask

  // ---------------------------------------------------------------------
  // answer times seen from firmware while the three clients copy

  localparam int LOAD_WINDOW = 4;

  // A command that needs the SDRAM waits for at most one copy burst, the
  // row's recovery and a refresh per access. The recovery budget allows a
  // COMMIT 2.4 us for that, and every firmware command is held to it here.
  localparam real MAP_ANSWER_LIMIT = 2.4;

  bit      load_on = 0;
  realtime firmware_pace = 0;
  real   time_total [string];
  real   time_worst [string];
  int    time_count [string];
  string time_names [$];

  function automatic void record_time(input string name, input real elapsed);
    if (!time_count.exists(name)) begin
      time_names.push_back(name);
      time_total[name] = 0.0;
      time_worst[name] = 0.0;
      time_count[name] = 0;
    end
    time_total[name] += elapsed;
    time_count[name]++;
    if (elapsed > time_worst[name]) time_worst[name] = elapsed;
  endfunction

  // time each copy of the load from its acceptance to its answer
  typedef struct {
    int      client;
    bit      stage;
    realtime start;
  } copy_open_t;

  bit         copy_timing = 0;
  copy_open_t copies_open [$];

  always @(posedge clk_core) begin
    for (int i = 0; i < CACHE_CLIENTS; i++) begin
      if (copy_timing && rsp_valid[i]) begin
        int found = -1;
        foreach (copies_open[k]) if (found < 0 && copies_open[k].client == i) found = k;
        if (found >= 0) begin
          record_time(copies_open[found].stage ? "STAGE, from a client" : "STORE, from a client",
                      ($realtime - copies_open[found].start) / 1000.0);
          copies_open.delete(found);
        end
      end
      if (copy_timing && cmd_valid[i] && cmd_ready[i])
        copies_open.push_back('{i, cmd[i].op == CACHE_STAGE, $realtime});
    end
  end

  // STAGE and STORE back to back, at most LOAD_WINDOW open, as the engine and
  // the media sequencers keep them at full rate
  task automatic load_client(input int client, input int stage_frames [$], input int store_frames [$]);
    cache_cmd_t c;
    int sent = 0;
    int base = answers[client];
    int slot;
    while (load_on) begin
      if (sent - (answers[client] - base) >= LOAD_WINDOW) begin
        @(posedge clk_core);
        continue;
      end
      slot = client * CLIENT_SLOTS + sent % LOAD_WINDOW;
      c = '0;
      c.seq = 8'(sequence_number[client]++);
      c.slot = 5'(slot);
      if (sent % 2 == 0) begin
        c.op = CACHE_STAGE;
        c.frame = FRAME_BITS'(stage_frames[(sent / 2) % stage_frames.size()]);
      end else begin
        c.op = CACHE_STORE;
        c.frame = FRAME_BITS'(store_frames[(sent / 2) % store_frames.size()]);
        fill_slot(slot, 0);
      end
      @(negedge clk_core);
      cmd[client] = c;
      cmd_valid[client] = 1'b1;
      do @(posedge clk_core); while (!cmd_ready[client]);
      sent++;
      @(negedge clk_core);
      cmd_valid[client] = 1'b0;
    end
    while (sent != answers[client] - base) @(posedge clk_core);
  endtask

  // one firmware command through the registers, timed from the COMMAND write
  // to its answer in RESPONSE_LEVEL, and applied to the reference model
  task automatic firmware_command(input string name, input cache_op_t op, input bit flag,
                                  input int frame, input longint lba, output cache_rsp_t answer);
    logic [31:0] value;
    logic error;
    realtime start;
    realtime elapsed;
    reg_access(1, 16'h0000, lba[31:0], value, error);
    reg_access(1, 16'h0004, {16'h0, lba[47:32]}, value, error);
    reg_access(1, 16'h0008, {2'b00, 14'(frame), 4'd0, 4'(epoch), 3'd0, flag, 4'(op)}, value, error);
    expect_equal({name, " taken"}, error, 0);
    start = $realtime;
    do reg_access(0, 16'h0010, 0, value, error);
    while (value[4:0] == 0 && $realtime - start < 5ms);
    elapsed = $realtime - start;
    reg_access(0, 16'h000C, 0, value, error);
    answer = firmware_answer(value);
    answer_work(CACHE_CLIENTS, answer);
    if (firmware_pace == 0) record_time(name, elapsed / 1000.0);
    while ($realtime - start < firmware_pace) @(posedge clk_core);
  endtask

  // one round of every firmware command; a frame to evict if not negative,
  // and a failed fill to evict if asked
  task automatic firmware_round(input longint lba, input int evict_frame, input bit failed_fill);
    cache_rsp_t a;
    int fill;
    int host;
    firmware_command("PROBE, miss", CACHE_PROBE, 0, 0, lba, a);
    firmware_command("ALLOC_MEDIA", CACHE_ALLOC_MEDIA, 0, 0, lba, a);
    fill = a.frame;
    firmware_command("FILL_DONE", CACHE_FILL_DONE, 1, fill, lba, a);
    firmware_command("PROBE, hit", CACHE_PROBE, 0, 0, lba, a);
    firmware_command("PIN", CACHE_PIN, 0, fill, 0, a);
    firmware_command("UNPIN", CACHE_UNPIN, 0, fill, 0, a);
    firmware_command("READ_STATE", CACHE_READ_STATE, 0, fill, 0, a);
    firmware_command("ALLOC_HOST", CACHE_ALLOC_HOST, 0, 0, 0, a);
    host = a.frame;
    firmware_command("COMMIT", CACHE_COMMIT, 0, host, lba, a);
    firmware_command("WB_START", CACHE_WB_START, 0, host, 0, a);
    firmware_command("WB_DONE", CACHE_WB_DONE, 1, host, lba, a);
    if (evict_frame >= 0) firmware_command("EVICT, side record", CACHE_EVICT, 0, evict_frame, 0, a);
    firmware_command("ALLOC_HOST", CACHE_ALLOC_HOST, 0, 0, 0, a);
    firmware_command("DISCARD", CACHE_DISCARD, 0, a.frame, 0, a);
    if (failed_fill) begin
      // a failed fill never stored a side record of its own
      firmware_command("ALLOC_MEDIA", CACHE_ALLOC_MEDIA, 0, 0, lba + 1, a);
      fill = a.frame;
      firmware_command("FILL_DONE", CACHE_FILL_DONE, 0, fill, lba + 1, a);
      firmware_command("EVICT, failed fill", CACHE_EVICT, 0, fill, 0, a);
    end
  endtask

  // valid frames with their side records, filled through client 0
  task automatic make_valid(input longint lba, output int frame);
    issue(0, CACHE_ALLOC_MEDIA, 0, lba, 0, 0);
    frame = last_rsp[0].frame;
    fill_slot(7, lba);
    issue(0, CACHE_STORE, frame, 0, 0, 7);
    issue(0, CACHE_FILL_DONE, frame, lba, 1, 0);
  endtask

  task automatic latency_test();
    int stage_frames [CACHE_CLIENTS][$];
    int store_frames [CACHE_CLIENTS][$];
    int evict_frames [$];
    int f;
    cache_rsp_t a;
    longint base = 48'h0000_6100_0000;
    int window_answers [CACHE_CLIENTS];
    int window_copies;
    realtime window_start;
    realtime window_time;
    realtime paced_start;
    realtime paced_time;
    int paced_copies;

    // frames the clients copy, and frames firmware evicts
    for (int c = 0; c < CACHE_CLIENTS; c++) begin
      for (int i = 0; i < 4; i++) begin
        make_valid(base + 64 * c + i, f);
        stage_frames[c].push_back(f);
      end
      for (int i = 0; i < 2; i++) begin
        issue(c, CACHE_ALLOC_HOST, 0, 0, 0, 0);
        store_frames[c].push_back(last_rsp[c].frame);
      end
    end
    for (int i = 0; i < 8; i++) begin
      make_valid(base + 512 + i, f);
      evict_frames.push_back(f);
    end
    bus_busy = 10;
    $display("latency: load of %0d clients starts at %0.1f us", CACHE_CLIENTS, $realtime / 1000.0);

    load_on = 1;
    copy_timing = 1;
    fork
      load_client(0, stage_frames[0], store_frames[0]);
      load_client(1, stage_frames[1], store_frames[1]);
      load_client(2, stage_frames[2], store_frames[2]);
      begin
        // the load alone, then with firmware
        repeat (2000) @(posedge clk_core);
        window_start = $realtime;
        for (int c = 0; c < CACHE_CLIENTS; c++) window_answers[c] = answers[c];
        #400us;
        window_copies = 0;
        for (int c = 0; c < CACHE_CLIENTS; c++) window_copies += answers[c] - window_answers[c];
        $display("latency: the clients alone moved %0d sectors in 400 us, %0.1f MB/s",
                 window_copies, window_copies * 4096.0 / 400.0);
        window_start = $realtime;
        for (int c = 0; c < CACHE_CLIENTS; c++) window_answers[c] = answers[c];
        // at least 8 rounds and 400 us, so that the load's rate is seen
        for (int i = 0; i < 8 || $realtime - window_start < 400us; i++)
          firmware_round(base + 1024 + 4 * i, i < 8 ? evict_frames[i] : -1, i < 3);
        window_copies = 0;
        for (int c = 0; c < CACHE_CLIENTS; c++) window_copies += answers[c] - window_answers[c];
        window_time = $realtime - window_start;

        // firmware at the pace its register bus allows
        firmware_pace = 1.5us;
        paced_start = $realtime;
        for (int c = 0; c < CACHE_CLIENTS; c++) window_answers[c] = answers[c];
        for (int i = 100; $realtime - paced_start < 400us; i++)
          firmware_round(base + 1024 + 4 * i, -1, 0);
        paced_copies = 0;
        for (int c = 0; c < CACHE_CLIENTS; c++) paced_copies += answers[c] - window_answers[c];
        paced_time = $realtime - paced_start;
        firmware_pace = 0;
        load_on = 0;
      end
    join
    copy_timing = 0;
    bus_busy = 25;

    $display("latency: the clients moved %0d sectors in %0.1f us, %0.1f MB/s, while firmware was timed",
             window_copies, window_time / 1000.0, window_copies * 4096.0 / window_time * 1000.0);
    $display("latency: with firmware paced at one command per 1.5 us they moved %0d in %0.1f us, %0.1f MB/s",
             paced_copies, paced_time / 1000.0, paced_copies * 4096.0 / paced_time * 1000.0);
    $display("latency: answer times under the copy load, in us, copies from the clients and the rest from firmware");
    $display("latency:   %-22s %6s %9s %9s", "command", "count", "mean", "worst");
    foreach (time_names[i]) begin
      string name = time_names[i];
      $display("latency:   %-22s %6d %9.2f %9.2f", name, time_count[name],
               time_total[name] / time_count[name], time_worst[name]);
    end

    // hold every firmware command to the limit, and make sure copies were timed
    foreach (time_names[i]) begin
      string name = time_names[i];
      bit copy = name.substr(0, 5) == "STAGE," || name.substr(0, 5) == "STORE,";
      if (!copy && time_worst[name] > MAP_ANSWER_LIMIT) begin
        failures++;
        $display("FAIL: %s answered in %0.2f us under the copy load, over %0.1f us", name,
                 time_worst[name], MAP_ANSWER_LIMIT);
      end
    end
    if (!time_count.exists("STAGE, from a client") || !time_count.exists("STORE, from a client")) begin
      failures++;
      $display("FAIL: the copies of the load were not timed");
    end
    for (int c = 0; c < CACHE_CLIENTS; c++) begin
      foreach (store_frames[c][i]) issue(c, CACHE_DISCARD, store_frames[c][i], 0, 0, 0);
    end
    $display("latency: done at %0.1f us", $realtime / 1000.0);
  endtask

  // allocation from a free list spread thinly over the table
  task automatic fragmented_alloc_test();
    int held [$];
    int spare [$];
    cache_rsp_t a;
    bit more = 1;

    // take every free frame, three clients at once
    fork
      while (more) begin
        issue(0, CACHE_ALLOC_HOST, 0, 0, 0, 0);
        if (last_rsp[0].ok) held.push_back(last_rsp[0].frame); else more = 0;
      end
      while (more) begin
        issue(1, CACHE_ALLOC_HOST, 0, 0, 0, 0);
        if (last_rsp[1].ok) held.push_back(last_rsp[1].frame); else more = 0;
      end
      while (more) begin
        issue(2, CACHE_ALLOC_HOST, 0, 0, 0, 0);
        if (last_rsp[2].ok) held.push_back(last_rsp[2].frame); else more = 0;
      end
    join
    $display("fragmented: %0d frames allocated at %0.1f us", held.size(), $realtime / 1000.0);
    stale_evict_test(held[0], held[1]);
    void'(held.pop_front());
    void'(held.pop_front());

    // free one frame in 64, then allocate them again from firmware
    foreach (held[i]) if (held[i] % 64 == 32) spare.push_back(held[i]);
    foreach (spare[i]) issue(1, CACHE_DISCARD, spare[i], 0, 0, 0);
    repeat (100) @(posedge clk_core);
    foreach (spare[i]) firmware_command("ALLOC_HOST, 1 in 64 free", CACHE_ALLOC_HOST, 0, 0, 0, a);

    // Near the worst case: sixteen frames are freed while the free-frame
    // queue takes fifteen, the last one chosen two rows behind the finder,
    // and sixteen are then allocated. The finder runs meanwhile, so which
    // frame the queue misses depends on its timing.
    begin
      int behind;
      int row;
      int frees [$];
      row = (int'(dut.u_pipe.scan_row) + SECTOR_FRAMES / 8 - 2) % (SECTOR_FRAMES / 8);
      behind = -1;
      foreach (held[i]) begin
        if (behind < 0 && held[i] / 8 == row) behind = held[i];
        else if (frees.size() < 15 && held[i] / 8 != row) frees.push_back(held[i]);
      end
      frees.push_back(behind);
      foreach (frees[i]) begin
        issue(1, CACHE_DISCARD, frees[i], 0, 0, 0);
      end
      for (int i = 0; i < 16; i++) begin
        firmware_command(i < 15 ? "ALLOC_HOST, queued" : "ALLOC_HOST, queue run dry",
                         CACHE_ALLOC_HOST, 0, 0, 0, a);
        expect_equal("allocation with one frame left", a.ok, 1);
      end
    end
    foreach (time_names[i]) begin
      string name = time_names[i];
      if (name.substr(0, 10) == "ALLOC_HOST,")
        $display("fragmented:   %-26s %6d %9.2f %9.2f", name, time_count[name],
                 time_total[name] / time_count[name], time_worst[name]);
    end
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
    forget_work();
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
    forget_work();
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
    error_frame_test();
    write_back_order_test();
    copy_order_test();
    efficiency_test();
    count_check();
    count_lag_test();
    latency_test();
    fragmented_alloc_test();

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
    #200ms;
    $display("FAIL: time-out");
    $display("0 passed, 1 failed (time-out)");
    $fatal(1, "smoke test timed out");
  end

endmodule
