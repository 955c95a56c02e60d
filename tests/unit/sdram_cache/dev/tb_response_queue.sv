// Response queue pop against push

`timescale 1ns / 1ps

module tb_response_queue;
  import hdc_pkg::*;

  localparam int POWER_UP = 200;
  localparam int DEPTH = 16;
  localparam int EARLIEST = -4;
  localparam int LATEST = 4;
  localparam int OFFSETS = LATEST - EARLIEST + 1;
  localparam int MODES = 2;
  localparam int FIRST_FRAME = 100;

  localparam logic [15:0] REG_COMMAND        = 16'h0008;
  localparam logic [15:0] REG_RESPONSE       = 16'h000C;
  localparam logic [15:0] REG_RESPONSE_LEVEL = 16'h0010;
  localparam logic [31:0] RESPONSE_EMPTY     = 32'h8000_0000;
  localparam logic [EPOCH_BITS-1:0] EPOCH    = 4'd3;

  int unsigned seed = 1;
  int hits_wanted = 16;
  int iterations_allowed = 4000;
  int failures = 0;
  int checked = 0;

  logic clk_core = 1'b0;
  logic clk_sdram = 1'b0;
  logic rst_core = 1'b1;
  logic rst_sdram = 1'b1;

  always #5.555 clk_core = ~clk_core;
  always #4.0 clk_sdram = ~clk_sdram;

  wire clk_sdram_shift = ~clk_sdram;

  logic                           reg_valid = 1'b0;
  logic                           reg_write = 1'b0;
  logic [15:0]                    reg_addr = '0;
  logic [31:0]                    reg_wdata = '0;
  logic                           reg_ack;
  logic                           reg_error;
  logic [31:0]                    reg_rdata;
  logic                           event_valid;
  logic [31:0]                    event_data;
  logic       [CACHE_CLIENTS-1:0] cmd_ready;
  logic       [CACHE_CLIENTS-1:0] rsp_valid;
  cache_rsp_t                     rsp;
  logic                           buf_wr_req;
  logic [4:0]                     buf_wr_slot;
  logic [9:0]                     buf_wr_addr;
  logic [63:0]                    buf_wr_data;
  logic                           buf_rd_req;
  logic [4:0]                     buf_rd_slot;
  logic [9:0]                     buf_rd_addr;
  logic                           sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  logic [1:0]                     sd_ba;
  logic [12:0]                    sd_a;
  logic [3:0]                     sd_dqm;
  wire  [31:0]                    sd_dq;

  // the clients and the buffer stay idle, so only firmware uses the cache
  sdram_cache #(.POWER_UP_CYCLES(POWER_UP)) dut (
    .clk_core(clk_core), .rst_core(rst_core), .clk_sdram(clk_sdram),
    .clk_sdram_shift(clk_sdram_shift), .rst_sdram(rst_sdram), .epoch(EPOCH),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_error(reg_error), .reg_rdata(reg_rdata),
    .event_valid(event_valid), .event_data(event_data), .event_ready(1'b1),
    .cmd_valid('0), .cmd('0), .cmd_ready(cmd_ready), .rsp_valid(rsp_valid), .rsp(rsp),
    .buf_wr_req(buf_wr_req), .buf_wr_slot(buf_wr_slot), .buf_wr_addr(buf_wr_addr),
    .buf_wr_data(buf_wr_data), .buf_wr_gnt(1'b0),
    .buf_rd_req(buf_rd_req), .buf_rd_slot(buf_rd_slot), .buf_rd_addr(buf_rd_addr),
    .buf_rd_gnt(1'b0), .buf_rd_valid(1'b0), .buf_rd_data('0),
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
  // scoreboard

  // Every firmware command is owed one answer, known from its frame. A
  // pushed answer moves to the queued list, and a popped one to the history.
  logic [31:0] owed [$];
  logic [31:0] queued [$];
  logic [31:0] history [$];
  int          last_push = -1;
  int          pushes = 0;

  function automatic void expect_equal(string what, longint got, longint want);
    checked++;
    if (got != want) begin
      failures++;
      if (failures <= 30) begin
        $display("FAIL at %0.2f us: %s: got %0h, expected %0h", $realtime / 1000.0, what, got, want);
      end
    end
  endfunction

  function automatic void fail(string what);
    failures++;
    if (failures <= 30) $display("FAIL at %0.2f us: %s", $realtime / 1000.0, what);
  endfunction

  function automatic logic [31:0] answer_word(cache_op_t op, bit ok, frame_state_t state, int frame);
    return {2'b00, 14'(frame), 2'b00, 6'd0, state, ok, op};
  endfunction

  // name a word that is neither empty nor the next answer
  function automatic string describe(logic [31:0] value);
    foreach (history[i]) begin
      if (history[i] == value) begin
        return (i == history.size() - 1) ? $sformatf("the last answer again (frame %0d)", value[29:16]) :
                                           $sformatf("an older answer (frame %0d)", value[29:16]);
      end
    end
    foreach (owed[i]) if (owed[i] == value) return $sformatf("an answer not yet due (frame %0d)", value[29:16]);
    return $sformatf("an unknown word %h", value);
  endfunction

  // ---------------------------------------------------------------------
  // cycle count and push monitor

  // A cycle is numbered by the value of now while it runs. Signals driven in
  // it are sampled at its closing edge, before now moves on.
  int now = 0;
  int read_request = -1;

  always @(posedge clk_core) begin
    if (!rst_core && dut.u_front.answer_push) begin
      pushes++;
      last_push = now;
      if (owed.size() == 0) begin
        fail($sformatf("answer pushed with nothing owed, frame %0d", dut.u_front.answer_new[29:16]));
      end else begin
        expect_equal("pushed answer in command order", dut.u_front.answer_new, owed[0]);
        queued.push_back(owed.pop_front());
      end
    end
    if (reg_valid && !reg_write && reg_addr == REG_RESPONSE) read_request = now;
    now++;
  end

  // ---------------------------------------------------------------------
  // register port, one access at a time

  int request_cycle;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input int not_before, output logic [31:0] value, output logic error);
    @(negedge clk_core);
    while (now < not_before) @(negedge clk_core);
    request_cycle = now;
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk_core);
    reg_valid = 1'b0;
    for (int i = 0; i < 16 && !reg_ack; i++) @(negedge clk_core);
    if (!reg_ack) fail($sformatf("no register answer at %h", address));
    value = reg_rdata;
    error = reg_error;
  endtask

  // pop one word and score it against the queue
  task automatic pop(input string step, input int not_before, output logic [31:0] value);
    logic error;
    reg_access(0, REG_RESPONSE, 0, not_before, value, error);
    expect_equal({step, ", RESPONSE read error"}, error, 0);
    checked++;
    if (value == RESPONSE_EMPTY) return;
    if (queued.size() != 0 && value == queued[0]) begin
      history.push_back(queued.pop_front());
    end else begin
      failures++;
      if (failures <= 30) begin
        $display("FAIL at %0.2f us: %s: RESPONSE returned %s, expected %s", $realtime / 1000.0, step,
                 describe(value),
                 queued.size() != 0 ? $sformatf("frame %0d or empty", queued[0][29:16]) : "empty");
      end
    end
  endtask

  task automatic level(input string step, input int want);
    logic [31:0] value;
    logic error;
    reg_access(0, REG_RESPONSE_LEVEL, 0, 0, value, error);
    expect_equal({step, ", RESPONSE_LEVEL read error"}, error, 0);
    expect_equal({step, ", RESPONSE_LEVEL"}, value, want);
  endtask

  // write COMMAND and record the answer it is owed
  int next_frame = FIRST_FRAME;

  task automatic command(input bit stale, output int request, output logic error);
    logic [31:0] value;
    cache_op_t op = stale ? CACHE_PIN : CACHE_READ_STATE;
    logic [EPOCH_BITS-1:0] epoch = stale ? EPOCH - 4'd1 : EPOCH;
    reg_access(1, REG_COMMAND, {2'b00, 14'(next_frame), 4'd0, epoch, 3'd0, 1'b0, op}, 0, value, error);
    request = request_cycle;
    if (error) return;

    // a stale epoch is answered without the pipeline, with ok clear
    owed.push_back(stale ? answer_word(op, 0, FRAME_ERROR, next_frame) :
                           answer_word(op, 1, FRAME_FREE, next_frame));
    next_frame = next_frame == SECTOR_FRAMES - 1 ? FIRST_FRAME : next_frame + 1;
  endtask

  task automatic wait_pushes(input string step, input int count, input int limit = 20000);
    int start = now;
    while (pushes < count && now - start < limit) @(posedge clk_core);
    if (pushes < count) fail({step, ": answer never pushed"});
  endtask

  // read until the queue gives every answer owed, then the empty word
  task automatic drain(input string step);
    logic [31:0] value;
    int reads = 0;
    do begin
      pop(step, 0, value);
      reads++;
    end while ((value != RESPONSE_EMPTY || owed.size() != 0 || queued.size() != 0) && reads < 400);
    if (owed.size() != 0 || queued.size() != 0) begin
      fail($sformatf("%s: %0d owed answers never read", step, owed.size() + queued.size()));
      owed.delete();
      queued.delete();
    end
  endtask

  // ---------------------------------------------------------------------
  // queue full and wrapped

  task automatic fill_and_refuse();
    int request;
    int base = pushes;
    logic error;
    $display("fill: %0d answers queued, then refused commands", DEPTH);
    for (int k = 0; k < DEPTH; k++) begin
      command(0, request, error);
      expect_equal($sformatf("command %0d of the fill taken", k), error, 0);

      // refuse one more while the last answer is owed
      if (k == DEPTH - 1) begin
        command(0, request, error);
        expect_equal("command refused while 16 answers are owed", error, 1);
      end
      wait_pushes("fill", base + k + 1);
    end
    level("queue full", DEPTH);
    command(0, request, error);
    expect_equal("command with a full queue refused", error, 1);
    repeat (200) @(posedge clk_core);
    level("queue full after the refused commands", DEPTH);
    expect_equal("no answer for the refused commands", pushes - base, DEPTH);
    drain("fill drained");
    level("queue drained", 0);
  endtask

  // ---------------------------------------------------------------------
  // read against push, every offset

  // hits by mode (0 empty queue, 1 one answer waiting) and by the read's
  // request cycle minus the push cycle, and what the first read returned
  int hits [MODES][OFFSETS];
  int empty_seen [OFFSETS];
  int word_seen [OFFSETS];
  int latency [2] = '{40, 5};

  // slots met by a read in the push cycle or the cycle before, empty queue
  bit slot_seen [2][DEPTH];

  function automatic int least_hit(int mode);
    int best = 0;
    for (int o = 1; o < OFFSETS; o++) if (hits[mode][o] < hits[mode][best]) best = o;
    return best;
  endfunction

  function automatic bit slots_covered();
    foreach (slot_seen[o, k]) if (!slot_seen[o][k]) return 0;
    return 1;
  endfunction

  function automatic bit covered();
    for (int m = 0; m < MODES; m++) for (int o = 0; o < OFFSETS; o++) if (hits[m][o] < hits_wanted) return 0;
    return slots_covered();
  endfunction

  task automatic sweep_once(input int iteration);
    int mode = iteration % MODES;
    bit stale = $urandom_range(3) == 0;
    int target = least_hit(mode) + EARLIEST + $urandom_range(2) - 1;
    int slot;
    int request;
    int push;
    int offset;
    int base;
    logic error;
    logic [31:0] first;
    bit was_empty;

    // queue one answer ahead in the second mode
    if (mode == 1) begin
      command(1'($urandom_range(1)), request, error);
      expect_equal("command ahead taken", error, 0);
      wait_pushes("answer ahead", pushes + 1);
    end
    base = pushes;

    command(stale, request, error);
    expect_equal("swept command taken", error, 0);
    slot = base % DEPTH;

    // aim at the cycles around the push once the other offsets have their hits
    if (mode == 0 && hits[0][least_hit(0)] >= hits_wanted && !slots_covered()) target = $urandom_range(1) - 1;

    // time the read from the latency of the last command of its kind
    pop("swept read", request + latency[stale] + target, first);
    was_empty = first == RESPONSE_EMPTY;
    wait_pushes("swept answer", base + 1);
    push = last_push;
    if (was_empty && mode == 0) level("answer kept after an empty read", 1);
    if (mode == 1) expect_equal("read with an answer waiting is not empty", was_empty, 0);
    latency[stale] = push - request;
    offset = read_request - push;

    if (offset >= EARLIEST && offset <= LATEST) begin
      hits[mode][offset - EARLIEST]++;
      if (mode == 0) begin
        if (offset == -1 || offset == 0) slot_seen[offset + 1][slot] = 1;
        if (was_empty) empty_seen[offset - EARLIEST]++;
        else word_seen[offset - EARLIEST]++;
      end
    end

    // read again at once, until every answer is out and the queue is empty
    drain($sformatf("mode %0d offset %0d", mode, offset));
    level("after the sweep step", 0);
  endtask

  task automatic sweep();
    int iteration = 0;
    $display("sweep: RESPONSE read from %0d to %0d cycles after the push, %0d hits each",
             EARLIEST, LATEST, hits_wanted);
    while (!covered() && iteration < iterations_allowed) begin
      sweep_once(iteration);
      iteration++;
      if (iteration % 200 == 0) begin
        $display("sweep: %0d steps at %0.1f us, %0d checks, %0d failures", iteration,
                 $realtime / 1000.0, checked, failures);
      end
    end
    $display("sweep: %0d steps, %0d answers, queue passed round %0d times", iteration,
             history.size(), history.size() / DEPTH);
    if (!covered()) fail("sweep: an offset or a slot was not reached");
    begin
      int met = 0;
      foreach (slot_seen[o, k]) met += slot_seen[o][k];
      $display("sweep: %0d of %0d slots met by a read at offset -1 or 0", met, 2 * DEPTH);
    end

    $display("offset  empty queue: hits  empty  word  one waiting: hits");
    for (int o = 0; o < OFFSETS; o++) begin
      $display("%6d  %18d  %5d  %4d  %18d", o + EARLIEST, hits[0][o], empty_seen[o], word_seen[o],
               hits[1][o]);
    end
  endtask

  // ---------------------------------------------------------------------

  initial begin
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("hits=%d", hits_wanted)) ;
    void'($urandom(seed));
    $display("response queue test, seed %0d", seed);

    repeat (5) @(posedge clk_sdram);
    rst_sdram = 1'b0;
    repeat (3) @(posedge clk_core);
    rst_core = 1'b0;

    // the first answer waits for the power-up sequence and the clear
    begin
      int request;
      logic error;
      logic [31:0] value;
      level("after reset", 0);
      pop("after reset", 0, value);
      expect_equal("empty word after reset", value, RESPONSE_EMPTY);
      command(0, request, error);
      expect_equal("first command taken", error, 0);
      wait_pushes("first command", 1, 1_000_000);
      drain("first command");
    end
    $display("ready at %0.1f us", $realtime / 1000.0);

    fill_and_refuse();
    sweep();
    fill_and_refuse();

    $display("%0d checks, %0d answers pushed, %0d popped", checked, pushes, history.size());
    expect_equal("answers pushed and popped", history.size(), pushes);
    failures += u_sdram.errors;
    if (failures == 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("0 passed, 1 failed (%0d failures)", failures);
      $fatal(1, "response queue test failed");
    end
  end

  initial begin
    #100ms;
    $display("FAIL: time-out");
    $display("0 passed, 1 failed (time-out)");
    $fatal(1, "response queue test timed out");
  end

endmodule
