// ECP5 cell models self-test

`timescale 1ps / 1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PINCONNECTEMPTY */
/* verilator lint_off ZERODLY */

module tb_ecp5_cells;

  logic osc_clk = 1'b0;

  initial forever #20_000 osc_clk = ~osc_clk;

  // both PLLs as the clock unit sets them
  logic core_clk, ctl_clk, lock_a;
  logic sdram_clk, shift_clk, lock_b;

  EHXPLLL #(
    .CLKI_DIV (5), .CLKFB_DIV (18), .CLKOP_DIV (5), .CLKOP_CPHASE (2),
    .CLKOS_ENABLE ("ENABLED"), .CLKOS_DIV (9), .CLKOS_CPHASE (2)
  ) u_pll_a (
    .CLKI (osc_clk), .CLKFB (core_clk), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
    .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (core_clk), .CLKOS (ctl_clk), .CLKOS2 (), .CLKOS3 (), .LOCK (lock_a), .INTLOCK (),
    .REFCLK (), .CLKINTFB ()
  );

  EHXPLLL #(
    .CLKI_DIV (1), .CLKFB_DIV (5), .CLKOP_DIV (6), .CLKOP_CPHASE (3),
    .CLKOS_ENABLE ("ENABLED"), .CLKOS_DIV (6), .CLKOS_CPHASE (6)
  ) u_pll_b (
    .CLKI (osc_clk), .CLKFB (sdram_clk), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
    .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (sdram_clk), .CLKOS (shift_clk), .CLKOS2 (), .CLKOS3 (), .LOCK (lock_b), .INTLOCK (),
    .REFCLK (), .CLKINTFB ()
  );

  // IO cells
  logic forwarded;

  ODDRX1F u_oddr (.SCLK (shift_clk), .RST (1'b0), .D0 (1'b1), .D1 (1'b0), .Q (forwarded));

  logic ddr_data = 1'b0;
  logic rise_bit, fall_bit;

  IDDRX1F u_iddr (.D (ddr_data), .SCLK (sdram_clk), .RST (1'b0), .Q0 (rise_bit), .Q1 (fall_bit));

  logic delay_in = 1'b0;
  logic loadn = 1'b1;
  logic move = 1'b0;
  logic direction = 1'b0;
  logic delayed, at_limit;

  DELAYF #(.DEL_VALUE (40)) u_delay (
    .A (delay_in), .LOADN (loadn), .MOVE (move), .DIRECTION (direction), .Z (delayed), .CFLAG (at_limit)
  );

  logic pad_out = 1'b0;
  logic pad_off = 1'b1;
  logic pad_in;
  logic far_end = 1'b0;
  logic far_drive = 1'b0;
  wire  pin;

  BB u_pad (.I (pad_out), .T (pad_off), .O (pad_in), .B (pin));

  assign pin = far_drive ? far_end : 1'bz;

  logic reg_d = 1'b0;
  logic reg_enable = 1'b1;
  logic reg_clear = 1'b0;
  logic reg_q;

  IFS1P3DX u_input_reg (.D (reg_d), .SP (reg_enable), .SCLK (sdram_clk), .CD (reg_clear), .Q (reg_q));

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("tb_ecp5_cells: FAIL: %s", what);
    end
  endtask

  realtime start;
  realtime op_edge;
  realtime os_edge;
  int      edges;

  // count rising edges of the SDRAM clock during the lock loss
  int sdram_edges = 0;

  always @(posedge sdram_clk) sdram_edges++;

  initial begin
    $display("tb_ecp5_cells: PLL frequencies and phase");
    wait (lock_a && lock_b);
    @(posedge core_clk);
    start = $realtime;
    repeat (90) @(posedge core_clk);
    check($realtime - start > 999_990 && $realtime - start < 1_000_010, "core clock at 90 MHz");
    @(posedge ctl_clk);
    start = $realtime;
    repeat (50) @(posedge ctl_clk);
    check($realtime - start > 999_990 && $realtime - start < 1_000_010, "control clock at 50 MHz");
    @(posedge sdram_clk);
    op_edge = $realtime;
    @(posedge shift_clk);
    os_edge = $realtime;
    check(os_edge - op_edge > 3_990 && os_edge - op_edge < 4_010, $sformatf("shifted clock %0.0f ps late",
                                                                        os_edge - op_edge));

    $display("tb_ecp5_cells: PLL_B lock loss");
    u_pll_b.lose_lock(5_000_000);
    #1;
    check(!lock_b, "LOCK falls at once");
    edges = sdram_edges;
    #4_900_000;
    check(sdram_edges - edges <= 1, "no clock while the lock is lost");
    check(!sdram_clk && !shift_clk, "outputs stopped low");
    wait (lock_b);
    check($realtime - op_edge > 5_000_000, "LOCK back after the loss");
    @(posedge sdram_clk);
    op_edge = $realtime;
    @(posedge shift_clk);
    os_edge = $realtime;
    check(os_edge - op_edge > 3_990 && os_edge - op_edge < 4_010, "phase kept across the loss");

    $display("tb_ecp5_cells: IO cells");
    @(negedge shift_clk);
    #1_000;
    check(!forwarded, "forwarded clock low in the low phase");
    @(posedge shift_clk);
    #1_000;
    check(forwarded, "forwarded clock high in the high phase");

    @(negedge sdram_clk);
    ddr_data = 1'b1;
    @(posedge sdram_clk);
    #1_000;
    ddr_data = 1'b0;
    @(negedge sdram_clk);
    #1_000;
    ddr_data = 1'b1;
    @(posedge sdram_clk);
    #1_000;
    check(rise_bit && !fall_bit, "DDR input keeps the rising and falling bits apart");

    #10_000;
    delay_in = 1'b1;
    start = $realtime;
    @(posedge delayed);
    check($realtime - start == 1_000, $sformatf("40 taps delay by %0.0f ps", $realtime - start));
    delay_in = 1'b0;
    move = 1'b1;
    #1_000;
    move = 1'b0;
    #10_000;
    delay_in = 1'b1;
    start = $realtime;
    @(posedge delayed);
    check($realtime - start == 1_025, "MOVE adds a tap");
    loadn = 1'b0;
    #1_000;
    loadn = 1'b1;
    check(u_delay.taps == 40, "LOADN reloads the setting");

    pad_out = 1'b1;
    pad_off = 1'b0;
    #1_000;
    check(pin && pad_in, "pad drives when T is low");
    pad_off = 1'b1;
    far_drive = 1'b1;
    far_end = 1'b0;
    #1_000;
    check(!pin && !pad_in, "pad released when T is high");
    far_end = 1'b1;
    #1_000;
    check(pad_in, "pad reads the far end");

    reg_d = 1'b1;
    @(posedge sdram_clk);
    #1_000;
    check(reg_q, "input register takes D");
    reg_enable = 1'b0;
    reg_d = 1'b0;
    @(posedge sdram_clk);
    #1_000;
    check(reg_q, "input register holds without SP");
    reg_clear = 1'b1;
    #1_000;
    check(!reg_q, "asynchronous clear");

    // a planned loss of PLL_A from the command line
    if ($test$plusargs("pll_lock_loss=u_pll_a")) begin
      $display("tb_ecp5_cells: PLL_A lock loss from the command line");
      if ($realtime < 100.5e6) #(100.5e6 - $realtime);
      check(!lock_a, "PLL_A lost its lock at 100 us");
      wait (lock_a);
      check($realtime > 110.0e6, "PLL_A locked again after 10 us");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_ecp5_cells: failed");
    $finish;
  end

endmodule
