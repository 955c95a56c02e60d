// Event queue testbench

`timescale 1ns / 1ps

module tb_core_regs;
  import hdc_pkg::*;

  localparam int UNITS = 6;
  localparam int SOURCES = 6;
  localparam int DEPTH = 512;
  localparam logic [31:0] EMPTY_WORD = 32'hF000_0000;
  localparam logic [19:0] EVENT_COUNT = {4'(REGION_SYSTEM), 16'h0000};
  localparam logic [19:0] EVENT_POP = {4'(REGION_SYSTEM), 16'h0004};

  // bus timing in core90 cycles
  localparam int BUS_GAP = 3;
  localparam int ANSWER_LIMIT = 32;

  // An event handed over in the two cycles before a pop is decoded may still
  // be on its way into the queue, so the empty word is accepted for it.
  localparam int INTAKE_CYCLES = 2;

  // push offsets swept around the pop decode
  localparam int SWEEP_FIRST = -4;
  localparam int SWEEP_LAST = 4;

  // clock and cycle count
  // The design samples on the rising edge, and the testbench drives and
  // samples only on the falling edge to avoid races with it. Cycle n runs
  // from rising edge n to rising edge n + 1.
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  initial forever begin
    #5.556;
    cycle++;
    clk = 1'b1;
    #5.556;
    clk = 1'b0;
  end

  // register port
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [19:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;

  // unit ports
  logic [UNITS-1:0] unit_valid;
  logic             unit_write;
  logic [15:0]      unit_addr;
  logic [31:0]      unit_wdata;
  logic [UNITS-1:0] unit_ack = '0;

  // event sources
  logic [SOURCES-1:0]       event_valid = '0;
  logic [SOURCES-1:0][31:0] event_data = '0;
  logic [SOURCES-1:0]       event_ready;

  core_regs #(.UNITS(UNITS), .SOURCES(SOURCES)) dut (
    .clk, .rst,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_error, .reg_rdata,
    .unit_valid, .unit_write, .unit_addr, .unit_wdata,
    .unit_ack, .unit_error('0), .unit_rdata('0),
    .event_valid, .event_data, .event_ready,
    .epoch(EPOCH_BITS'(3))
  );

  // answer every unit access at once
  always @(negedge clk) unit_ack = unit_valid;

  // checks
  int    checks = 0;
  int    failures = 0;
  string place = "reset";

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 60) $display("  FAIL %s: %s (cycle %0d)", place, what, cycle);
      else if (failures == 61) $display("  further failures are counted but not printed");
    end
  endfunction

  // random numbers
  int unsigned random_state = 32'h2545_F491;

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return limit <= 0 ? 0 : int'(random_state % limit);
  endfunction

  // scoreboard
  // Every word carries its source and a serial number, so a word read back
  // from an earlier pass round the queue is recognised as stale. A source
  // hands its words over in serial order, so three counters per source
  // stand in for its send list and its list of words waiting in the queue.
  // Queues are avoided here because Verilator 5.046 loses a push or pop on
  // an element of an array of queues made inside a function.
  localparam int SERIALS = 4096;

  int serial [SOURCES];
  int handed [SOURCES];
  int next_pop [SOURCES];
  int start_cycle [SOURCES][SERIALS];
  int accept_cycle [SOURCES][SERIALS];
  bit was_popped [SOURCES][SERIALS];
  int gap_limit [SOURCES];
  int idle [SOURCES];
  bit taken [SOURCES];
  int last_accept = 0;
  int pushed = 0;
  int popped_count = 0;

  function automatic logic [31:0] event_word(input int source, input int number);
    return {4'hA, 4'(source), 24'(number)};
  endfunction

  function automatic logic [31:0] queue_event(input int source, input int start);
    check(serial[source] < SERIALS, $sformatf("source %0d ran out of serial numbers", source));
    if (serial[source] >= SERIALS) return EMPTY_WORD;
    start_cycle[source][serial[source]] = start;
    serial[source]++;
    return event_word(source, serial[source] - 1);
  endfunction

  function automatic int waiting_total();
    int total = 0;
    for (int source = 0; source < SOURCES; source++) total += handed[source] - next_pop[source];
    return total;
  endfunction

  function automatic bit sources_busy();
    for (int source = 0; source < SOURCES; source++)
      if (serial[source] > handed[source] || event_valid[source]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic string heads();
    string text = "";
    for (int source = 0; source < SOURCES; source++)
      if (handed[source] > next_pop[source])
        text = {text, $sformatf("%h ", event_word(source, next_pop[source]))};
    return {text, "or the empty word"};
  endfunction

  // drive each source and take its handshakes
  // A word offered in cycle n is taken at the end of that cycle when ready
  // is high, so valid drops or moves on only in cycle n + 1.
  always @(negedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      if (taken[source]) begin
        taken[source] = 1'b0;
        event_valid[source] = 1'b0;
      end

      // offer the next word after the gap
      if (!event_valid[source]) begin
        if (idle[source] > 0) begin
          idle[source]--;
        end else if (serial[source] > handed[source] && cycle >= start_cycle[source][handed[source]]) begin
          event_valid[source] = 1'b1;
          event_data[source] = event_word(source, handed[source]);
        end
      end

      // record the handshake
      if (!rst && event_valid[source] && event_ready[source]) begin
        taken[source] = 1'b1;
        accept_cycle[source][handed[source]] = cycle;
        handed[source]++;
        last_accept = cycle;
        pushed++;
        idle[source] = random_below(gap_limit[source] + 1);
      end
    end
  end

  // count answers for the one-answer-per-access check
  int answers = 0;
  int accesses = 0;

  always @(negedge clk) if (!rst && reg_ack) answers++;

  // register access as the bridge makes it
  // The bridge raises reg_valid for one cycle and waits for the answer, and its
  // next access comes several cycles later.
  int next_access = 0;

  task automatic access(input bit write, input logic [19:0] address, input logic [31:0] data,
                        input int at, output bit error, output logic [31:0] rdata,
                        output int decode);
    int limit;
    if (at < next_access) at = next_access;
    do @(negedge clk); while (cycle < at);

    // raise the request for one cycle
    decode = cycle;
    accesses++;
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    reg_valid = 1'b0;

    // wait for the answer
    limit = decode + ANSWER_LIMIT;
    while (!reg_ack && cycle < limit) @(negedge clk);
    check(reg_ack, $sformatf("no answer to %s of %h", write ? "write" : "read", address));
    error = reg_ack ? reg_error : 1'b1;
    rdata = reg_ack ? reg_rdata : 32'hDEAD_DEAD;
    next_access = cycle + BUS_GAP;
  endtask

  task automatic read_count(output int count);
    bit error;
    logic [31:0] data;
    int decode;
    access(1'b0, EVENT_COUNT, '0, 0, error, data, decode);
    check(!error, "EVENT_COUNT read answered with an error");
    count = int'(data[9:0]);
  endtask

  // judge a popped word against the scoreboard
  function automatic void judge_pop(input int decode, input bit error, input logic [31:0] word);
    int source;
    int number;
    int early;
    check(!error, "EVENT_POP read answered with an error");

    // judge the empty word
    if (word == EMPTY_WORD) begin
      early = 0;
      for (int s = 0; s < SOURCES; s++)
        for (int i = next_pop[s]; i < handed[s]; i++)
          if (accept_cycle[s][i] < decode - INTAKE_CYCLES) early++;
      check(early == 0, $sformatf("empty word while %0d events wait (expected %s)", early, heads()));
      return;
    end

    // match the head of the word's own source
    source = int'(word[27:24]);
    number = int'(word[23:0]);
    if (word[31:28] == 4'hA && source < SOURCES && number == next_pop[source]
        && number < handed[source]) begin
      check(1'b1, "");
      was_popped[source][number] = 1'b1;
      next_pop[source]++;
      popped_count++;
      return;
    end

    // name the fault
    if (word[31:28] != 4'hA || source >= SOURCES || number >= handed[source]) begin
      check(1'b0, $sformatf("unknown word %h (expected %s)", word, heads()));
    end else if (was_popped[source][number]) begin
      check(1'b0, $sformatf("stale word %h, popped before (expected %s)", word, heads()));
    end else if (number < next_pop[source]) begin
      check(1'b0, $sformatf("word %h returned after it was counted lost", word));
    end else begin
      check(1'b0, $sformatf("word %h out of order (expected %s)", word, heads()));
    end
  endfunction

  task automatic pop(input int at, output logic [31:0] word, output int decode);
    bit error;
    access(1'b0, EVENT_POP, '0, at, error, word, decode);
    judge_pop(decode, error, word);
  endtask

  // wait until every source is done and the intake is empty
  task automatic settle();
    int limit = cycle + 20000;
    while ((sources_busy() || cycle < last_accept + 8) && cycle < limit) @(negedge clk);
    for (int source = 0; source < SOURCES; source++)
      check(serial[source] == handed[source],
            $sformatf("source %0d still holds %0d events", source, serial[source] - handed[source]));
  endtask

  // wait until no source has been taken for a while
  task automatic wait_quiet(input int quiet);
    int limit = cycle + 20000;
    repeat (4) @(negedge clk);
    while (cycle < last_accept + quiet && cycle < limit) @(negedge clk);
    check(cycle < limit, "sources never stopped while no pops ran");
  endtask

  // pop until the empty word, then compare count and scoreboard
  task automatic drain();
    logic [31:0] word;
    int decode;
    int count;
    int pops = 0;
    int left;
    settle();
    do begin
      pop(0, word, decode);
      pops++;
    end while (word != EMPTY_WORD && pops <= DEPTH + SOURCES + 4);
    check(word == EMPTY_WORD, "queue did not drain");

    read_count(count);
    check(count == 0, $sformatf("EVENT_COUNT %0d after the empty word", count));

    // report and forget lost events
    left = waiting_total();
    for (int source = 0; source < SOURCES; source++) begin
      if (handed[source] > next_pop[source])
        $display("  lost from source %0d: %0d events, first %h", source, handed[source] - next_pop[source],
                 event_word(source, next_pop[source]));
      next_pop[source] = handed[source];
    end
    check(left == 0, $sformatf("%0d events never popped", left));
  endtask

  // one pop with one event pushed at an offset from its decode
  task automatic race_case(input int source, input int depth, input int offset);
    logic [31:0] word;
    logic [31:0] late;
    int decode;
    int count;
    int plan;

    // preload and settle
    for (int i = 0; i < depth; i++) void'(queue_event(source, cycle + 2));
    settle();
    read_count(count);
    check(count == depth, $sformatf("EVENT_COUNT %0d with %0d events waiting", count, depth));

    // pop at a planned cycle with the new event around it
    plan = (cycle > next_access ? cycle : next_access) + 10;
    late = queue_event(source, plan + offset);
    pop(plan, word, decode);
    check(decode == plan, $sformatf("pop decoded in cycle %0d, planned %0d", decode, plan));

    // confirm the handshake cycle, then empty the queue
    settle();
    check(handed[source] > int'(late[23:0]) && accept_cycle[source][late[23:0]] == plan + offset,
          $sformatf("event %h not taken in its planned cycle", late));
    drain();
  endtask

  task automatic sweep(input string pass);
    int depths [3] = '{0, 1, 3};
    int before_checks;
    int before_failures;
    foreach (depths[d]) begin
      before_checks = checks;
      before_failures = failures;
      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
        place = $sformatf("%s, %0d waiting, push at %s%0d", pass, depths[d], offset < 0 ? "-" : "+",
                          offset < 0 ? -offset : offset);
        race_case((offset - SWEEP_FIRST) % SOURCES, depths[d], offset);
      end
      $display("tb: %s, %0d waiting, push offsets %0d to +%0d: %0d checks, %0d failed",
               pass, depths[d], SWEEP_FIRST, SWEEP_LAST, checks - before_checks,
               failures - before_failures);
    end
  endtask

  task automatic progress(input string phase, input int from_checks, input int from_failures);
    $display("tb: %s: %0d checks, %0d failed", phase, checks - from_checks, failures - from_failures);
  endtask

  // pop while any source still has events, with a random gap between pops
  task automatic pop_while_busy(input int gap);
    logic [31:0] word;
    int decode;
    int limit = cycle + 100000;
    while (sources_busy() && cycle < limit) pop(next_access + random_below(gap + 1), word, decode);
    check(cycle < limit, "sources still busy after the pop limit");
  endtask

  initial begin
    bit error;
    logic [31:0] word;
    int decode;
    int count;
    int seed;
    int start_checks;
    int start_failures;

    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) ^ 32'h2545_F491;
    $display("tb: random state %h", random_state);

    // reset
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // empty queue and refused writes
    start_checks = checks;
    start_failures = failures;
    place = "empty queue";
    read_count(count);
    check(count == 0, $sformatf("EVENT_COUNT %0d after reset", count));
    pop(0, word, decode);
    check(word == EMPTY_WORD, $sformatf("empty queue answered %h", word));
    access(1'b1, EVENT_POP, 32'h1234_5678, 0, error, word, decode);
    check(error, "write to EVENT_POP on an empty queue not refused");
    access(1'b1, EVENT_COUNT, 32'h0000_0007, 0, error, word, decode);
    check(error, "write to EVENT_COUNT on an empty queue not refused");
    read_count(count);
    check(count == 0, $sformatf("EVENT_COUNT %0d after refused writes", count));

    place = "writes to a loaded queue";
    for (int i = 0; i < 3; i++) void'(queue_event(1, cycle + 2));
    settle();
    access(1'b1, EVENT_POP, 32'h1234_5678, 0, error, word, decode);
    check(error, "write to EVENT_POP not refused");
    access(1'b1, EVENT_COUNT, 32'h0000_0000, 0, error, word, decode);
    check(error, "write to EVENT_COUNT not refused");
    read_count(count);
    check(count == 3, $sformatf("EVENT_COUNT %0d after refused writes, 3 waiting", count));
    drain();
    progress("empty queue and refused writes", start_checks, start_failures);

    // push against pop, first pass round the queue
    sweep("first pass");

    // fill from one source, then drain past the end of the memory
    start_checks = checks;
    start_failures = failures;
    place = "one source filling the queue";
    for (int i = 0; i < DEPTH + 8; i++) void'(queue_event(2, cycle + 2));
    wait_quiet(64);
    read_count(count);
    check(count == DEPTH, $sformatf("EVENT_COUNT %0d on a full queue", count));
    check(event_valid[2] && !event_ready[2], "source 2 not held while the queue is full");
    pop_while_busy(0);
    drain();
    progress($sformatf("one source, %0d events through a full queue", DEPTH + 8), start_checks,
             start_failures);

    // push against pop after the wrap
    sweep("after wrap");

    // every source against a full queue
    start_checks = checks;
    start_failures = failures;
    place = "six sources filling the queue";
    for (int source = 0; source < SOURCES; source++) begin
      gap_limit[source] = 0;
      for (int i = 0; i < 150; i++) void'(queue_event(source, cycle + 2));
    end
    wait_quiet(64);
    read_count(count);
    check(count == DEPTH, $sformatf("EVENT_COUNT %0d on a full queue", count));
    for (int source = 0; source < SOURCES; source++)
      check(event_valid[source] && !event_ready[source],
            $sformatf("source %0d not held while the queue is full", source));
    place = "six sources draining a full queue";
    pop_while_busy(0);
    drain();
    progress("six sources, 900 events against a full queue", start_checks, start_failures);

    // random traffic with pops throughout
    start_checks = checks;
    start_failures = failures;
    place = "random traffic";
    for (int source = 0; source < SOURCES; source += 2) begin
      gap_limit[source] = 3 * source + 2;
      for (int i = 0; i < 300; i++) void'(queue_event(source, cycle + 2));
    end
    pop_while_busy(6);
    drain();
    progress("three sources, 900 events with random gaps and pops", start_checks, start_failures);

    // empty at the end
    start_checks = checks;
    start_failures = failures;
    place = "final";
    pop(0, word, decode);
    check(word == EMPTY_WORD, $sformatf("empty queue answered %h", word));
    read_count(count);
    check(count == 0, $sformatf("EVENT_COUNT %0d at the end", count));
    check(popped_count == pushed, $sformatf("%0d events pushed, %0d popped", pushed, popped_count));

    // let the answer counter see the last answer
    @(negedge clk);
    @(negedge clk);
    check(answers == accesses, $sformatf("%0d answers to %0d accesses", answers, accesses));
    progress("final state", start_checks, start_failures);

    $display("tb: %0d checks, %0d failed, %0d events pushed, %0d popped in order, %0d cycles",
             checks, failures, pushed, popped_count, cycle);
    if (failures != 0 || checks == 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("FAIL watchdog at cycle %0d, %0d checks, %0d failed", cycle, checks, failures);
    $fatal(1);
  end

endmodule
