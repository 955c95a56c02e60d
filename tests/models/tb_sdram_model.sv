// SDRAM model self-test

`timescale 1ps / 1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off INITIALDLY */
/* verilator lint_off UNUSEDSIGNAL */

module tb_sdram_model;

  import sdram_checks::*;

  localparam logic [3:0] NOP       = 4'b0111;
  localparam logic [3:0] ACTIVE    = 4'b0011;
  localparam logic [3:0] READ      = 4'b0101;
  localparam logic [3:0] WRITE     = 4'b0100;
  localparam logic [3:0] PRECHARGE = 4'b0010;
  localparam logic [3:0] REFRESH   = 4'b0001;
  localparam logic [3:0] MODE      = 4'b0000;
  localparam logic [3:0] TERMINATE = 4'b0110;

  // controller clock and the forwarded clock behind it
  realtime period = 8000;
  realtime shift = 4000;
  logic clk = 1'b0;
  logic sd_clk = 1'b0;

  initial forever #(period / 2) clk = ~clk;

  // a transport delay, since the shift can be longer than half a period
  always @(posedge clk)
    fork
      #(shift) sd_clk = 1'b1;
    join_none

  always @(negedge clk)
    fork
      #(shift) sd_clk = 1'b0;
    join_none

  // pins
  logic        sd_cke = 1'b0;
  logic [3:0]  command = NOP;
  logic [1:0]  sd_ba = '0;
  logic [12:0] sd_a = '0;
  logic [3:0]  sd_dqm = '1;
  logic [31:0] drive_data = '0;
  logic        drive_on = 1'b0;
  wire  [31:0] sd_dq;

  assign sd_dq = drive_on ? drive_data : 'z;

  sdram_model u_sdram (
    .sd_clk   (sd_clk),
    .sd_cke   (sd_cke),
    .sd_cs_n  (command[3]),
    .sd_ras_n (command[2]),
    .sd_cas_n (command[1]),
    .sd_we_n  (command[0]),
    .sd_ba    (sd_ba),
    .sd_a     (sd_a),
    .sd_dqm   (sd_dqm),
    .sd_dq    (sd_dq)
  );

  int passed = 0;
  int failed = 0;
  int latency = 3;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("tb_sdram_model: FAIL: %s", what);
    end
  endtask

  // one controller cycle, pins change on the controller edge
  task automatic cycle(logic [3:0] next = NOP, logic [1:0] bank = '0, logic [12:0] address = '0);
    @(posedge clk);
    command <= next;
    sd_ba <= bank;
    sd_a <= address;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) cycle();
  endtask

  task automatic initialise(logic [12:0] mode);
    sd_cke <= 1'b1;
    sd_dqm <= '1;
    idle(25_001);
    cycle(PRECHARGE, 0, 13'h0400);
    idle(2);
    cycle(REFRESH);
    idle(7);
    cycle(REFRESH);
    idle(7);
    cycle(MODE, 0, mode);
    idle(1);
    sd_dqm <= '0;
  endtask

  task automatic set_mode(logic [12:0] mode);
    cycle(MODE, 0, mode);
    idle(1);
    latency = int'(mode[6:4]);
  endtask

  task automatic refresh();
    cycle(REFRESH);
    idle(7);
  endtask

  task automatic close_all();
    idle(6);
    cycle(PRECHARGE, 0, 13'h0400);
    idle(2);
  endtask

  // move the forwarded clock in steps short enough to keep tCK
  task automatic move_clock(realtime target);
    while (shift != target) begin
      if (shift < target) shift = shift + 500 > target ? target : shift + 500;
      else shift = shift - 500 < target ? target : shift - 500;
      idle(1);
    end
    idle(2);
  endtask

  function automatic bit same(logic [31:0] a [$], logic [31:0] b [$]);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] !== b[i]) return 1'b0;
    return 1'b1;
  endfunction

  // write a burst of words from the WRITE edge on, with byte masks, and put
  // a command right after the last word
  task automatic write_burst(logic [1:0] bank, logic [8:0] column, logic [31:0] words [$],
                             logic [3:0] masks [$], logic [3:0] after = NOP);
    foreach (words[i]) begin
      @(posedge clk);
      command <= i == 0 ? WRITE : NOP;
      sd_ba <= bank;
      sd_a <= i == 0 ? {4'd0, column} : '0;
      drive_data <= words[i];
      drive_on <= 1'b1;
      sd_dqm <= masks.size() > i ? masks[i] : 4'h0;
    end
    @(posedge clk);
    command <= after;
    sd_a <= '0;
    drive_on <= 1'b0;
    sd_dqm <= '0;
  endtask

  // read a burst, captured CL + 1 controller edges after the READ leaves
  task automatic read_burst(logic [1:0] bank, logic [8:0] column, int count, output logic [31:0] words [$],
                            input int capture_shift = 0);
    words = {};
    cycle(READ, bank, {4'd0, column});
    @(posedge clk);
    command <= NOP;
    repeat (latency - 1 + capture_shift) @(posedge clk);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      words.push_back(sd_dq);
    end
  endtask

  // expect exactly these kinds of violation, each at least once
  int earlier [CHECK_KINDS];

  task automatic mark();
    idle(10);
    for (int k = 0; k < CHECK_KINDS; k++) earlier[k] = u_sdram.check_count[k];
  endtask

  task automatic expect_caught(string what, check_t kinds [$]);
    for (int k = 0; k < CHECK_KINDS; k++) begin
      int grown;
      bit wanted;
      grown = u_sdram.check_count[k] - earlier[k];
      wanted = 1'b0;
      foreach (kinds[i]) if (kinds[i] == k) wanted = 1'b1;
      if (wanted) check(grown > 0, $sformatf("%s: no %s violation counted", what, check_name(check_t'(k))));
      else check(grown == 0, $sformatf("%s: unexpected %s violation", what, check_name(check_t'(k))));
    end
    $display("tb_sdram_model: %s checked", what);
  endtask

  logic [31:0] words [$];
  logic [31:0] got [$];
  logic [31:0] stored;
  logic [3:0]  masks [$];
  logic [3:0]  no_masks [$];
  check_t      no_checks [$];

  initial begin
    $display("tb_sdram_model: start-up and init sequence");
    idle(10);
    initialise(13'h033);
    check(u_sdram.initialised(), "model initialised after the init sequence");
    check(u_sdram.violations == 0, "no violation during the init sequence");

    // bursts of 8 in two banks
    $display("tb_sdram_model: bursts of 8 at CL3");
    words = {32'h0123_4567, 32'h89AB_CDEF, 32'hDEAD_BEEF, 32'h0BAD_F00D,
             32'h1111_2222, 32'h3333_4444, 32'h5555_6666, 32'h7777_8888};
    cycle(ACTIVE, 1, 13'd100);
    idle(2);
    write_burst(1, 9'd16, words, no_masks);
    idle(1);
    read_burst(1, 9'd16, 8, got);
    check(same(got, words), "burst of 8 reads back");
    check(u_sdram.peek({2'd1, 13'd100, 9'd19}) == 32'h0BAD_F00D, "word 3 stored at column 19");

    // byte masks
    words = {32'hAAAA_AAAA, 32'hBBBB_BBBB, 32'hCCCC_CCCC, 32'hDDDD_DDDD, 32'h0, 32'h0, 32'h0, 32'h0};
    masks = {4'b0000, 4'b0001, 4'b1110, 4'b1111, 4'b1111, 4'b1111, 4'b1111, 4'b1111};
    write_burst(1, 9'd24, words, masks);
    idle(1);
    read_burst(1, 9'd24, 4, got);
    check(got[0] == 32'hAAAA_AAAA, "unmasked word written");
    stored = u_sdram.peek({2'd1, 13'd100, 9'd25});
    check(got[1][31:8] == 24'hBBBBBB && got[1][7:0] == stored[7:0] && stored[7:0] != 8'hBB, "byte 0 masked");
    check(got[2][7:0] == 8'hCC, "bytes 3 to 1 masked");
    close_all();
    check(u_sdram.violations == 0, "no violation in legal bursts");

    // interleaved order, burst of 4 starting at column 6: 6 7 4 5
    $display("tb_sdram_model: interleaved burst of 4");
    set_mode(13'h03A);
    cycle(ACTIVE, 2, 13'd7);
    idle(2);
    words = {32'h60, 32'h70, 32'h40, 32'h50};
    write_burst(2, 9'd6, words, no_masks);
    check(u_sdram.peek({2'd2, 13'd7, 9'd4}) == 32'h40 && u_sdram.peek({2'd2, 13'd7, 9'd5}) == 32'h50,
          "interleaved burst wraps inside its block");
    idle(1);
    read_burst(2, 9'd6, 4, got);
    check(same(got, words), "interleaved burst reads back");
    close_all();
    refresh();

    // full page, cut by BURST TERMINATE
    $display("tb_sdram_model: full-page burst");
    set_mode(13'h037);
    cycle(ACTIVE, 3, 13'd8191);
    idle(2);
    words = {};
    for (int i = 0; i < 520; i++) words.push_back(32'hF000_0000 + i);
    write_burst(3, 9'd500, words, no_masks);
    cycle(TERMINATE);
    idle(1);
    check(u_sdram.peek({2'd3, 13'd8191, 9'd499}) == 32'hF000_0000 + 511, "full page wraps in its row");
    check(u_sdram.peek({2'd3, 13'd8191, 9'd507}) == 32'hF000_0000 + 519, "wrapped words overwrite");
    read_burst(3, 9'd0, 16, got);
    cycle(TERMINATE);
    for (int i = 0; i < 8; i++) check(got[i] == 32'hF000_0000 + 12 + i, "full page reads from column 0");
    close_all();
    refresh();

    // CL2 needs a slower clock
    $display("tb_sdram_model: CL2 at 100 MHz");
    period = 10000;
    shift = 5000;
    idle(4);
    set_mode(13'h023);
    cycle(ACTIVE, 0, 13'd1);
    idle(1);
    words = {};
    for (int i = 0; i < 8; i++) words.push_back(32'h2222_0000 + i);
    write_burst(0, 9'd0, words, no_masks);
    idle(1);
    read_burst(0, 9'd0, 8, got);
    check(got[7] == 32'h2222_0007 && got[0] == 32'h2222_0000, "CL2 burst reads back");
    close_all();
    refresh();
    set_mode(13'h033);
    period = 8000;
    idle(2);
    move_clock(4000);
    refresh();
    check(u_sdram.violations == 0, "no violation in legal traffic");

    // planted violations
    $display("tb_sdram_model: planted violations");
    mark();
    cycle(ACTIVE, 0, 13'd5);
    cycle(READ, 0, 13'd0);
    idle(12);
    close_all();
    expect_caught("READ one cycle after ACTIVE", {CHECK_TRCD});

    mark();
    cycle(ACTIVE, 0, 13'd5);
    idle(2);
    cycle(PRECHARGE, 0, 13'd0);
    idle(3);
    expect_caught("PRECHARGE three cycles after ACTIVE", {CHECK_TRAS});

    mark();
    cycle(ACTIVE, 0, 13'd5);
    idle(5);
    cycle(PRECHARGE, 0, 13'd0);
    cycle(ACTIVE, 0, 13'd6);
    idle(6);
    close_all();
    expect_caught("ACTIVE one cycle after PRECHARGE", {CHECK_TRP, CHECK_TRC});

    mark();
    cycle(ACTIVE, 1, 13'd5);
    idle(5);
    words = {32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6, 32'h7, 32'h8};
    write_burst(1, 9'd0, words, no_masks, PRECHARGE);
    idle(3);
    expect_caught("PRECHARGE right after the last write data", {CHECK_TWR});

    mark();
    cycle(REFRESH);
    idle(1);
    cycle(REFRESH);
    idle(8);
    expect_caught("REFRESH two cycles after REFRESH", {CHECK_TRFC});

    mark();
    cycle(MODE, 0, 13'h033);
    cycle(ACTIVE, 0, 13'd5);
    idle(6);
    close_all();
    expect_caught("ACTIVE right after the mode register", {CHECK_TMRD});

    mark();
    cycle(READ, 2, 13'd0);
    idle(6);
    cycle(ACTIVE, 2, 13'd9);
    idle(3);
    cycle(ACTIVE, 2, 13'd9);
    idle(6);
    close_all();
    expect_caught("READ of a closed bank and ACTIVE of an open one", {CHECK_STATE});

    mark();
    cycle(ACTIVE, 0, 13'd5);
    idle(3);
    cycle(READ, 0, 13'd0);
    idle(3);
    write_burst(0, 9'd8, words, no_masks);
    idle(2);
    close_all();
    expect_caught("WRITE over read data without DQM", {CHECK_BUS});

    mark();
    cycle(MODE, 0, 13'h053);
    idle(2);
    cycle(MODE, 0, 13'h033);
    idle(2);
    expect_caught("CAS latency code 5", {CHECK_MODE});

    // a capture one step too late of the window reads a wrong word
    $display("tb_sdram_model: capture outside the read window");
    mark();
    cycle(ACTIVE, 1, 13'd100);
    idle(2);
    read_burst(1, 9'd16, 8, got);
    check(got[2] == 32'hDEAD_BEEF, "good phase reads the stored word");
    read_burst(1, 9'd16, 8, got, -1);
    check(got[2] != 32'hDEAD_BEEF, "capture one cycle early reads a wrong word");
    move_clock(7000);
    read_burst(1, 9'd16, 8, got);
    check(got[2] != 32'hDEAD_BEEF && got[2] != 32'h0BAD_F00D, "late clock phase reads a corrupted word");
    move_clock(4000);
    close_all();
    expect_caught("a late clock phase that keeps setup and hold", no_checks);

    mark();
    move_clock(500);
    refresh();
    move_clock(4000);
    expect_caught("clock 0.5 ns behind the commands", {CHECK_SETUP});

    mark();
    move_clock(7500);
    refresh();
    move_clock(4000);
    expect_caught("clock 0.5 ns ahead of the next commands", {CHECK_SETUP});

    // refresh withheld for ten intervals
    $display("tb_sdram_model: refresh withheld");
    mark();
    idle(15_000);
    refresh();
    expect_caught("ten refresh intervals without REFRESH", {CHECK_REFRESH});

    // CKE low drops the contents and needs the init sequence again
    $display("tb_sdram_model: CKE low and a command inside the start-up time");
    mark();
    sd_cke <= 1'b0;
    idle(4);
    sd_cke <= 1'b1;
    idle(4);
    cycle(ACTIVE, 0, 13'd5);
    idle(4);
    expect_caught("ACTIVE during the start-up time", {CHECK_STARTUP});
    check(u_sdram.resets_seen == 1, "CKE low seen as a controller reset");

    mark();
    idle(25_001);
    cycle(PRECHARGE, 0, 13'h0400);
    idle(2);
    cycle(MODE, 0, 13'h033);
    idle(2);
    expect_caught("mode register without refreshes", {CHECK_INIT});

    u_sdram.report();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_sdram_model: failed");
    $finish;
  end

endmodule
