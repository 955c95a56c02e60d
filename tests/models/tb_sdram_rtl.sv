// SDRAM model against the sequencer and pads

`timescale 1ps / 1ps

/* verilator lint_off INITIALDLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PINCONNECTEMPTY */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module tb_sdram_rtl #(
  // forwarded clock shift in VCO periods of 1.333 ns, 3 as the clock unit sets it
  parameter int SHIFT_CYCLES = 3
);

  // 25 MHz oscillator into PLL_B as the clock unit sets it
  logic osc_clk = 1'b0;
  logic clk, clk_shift, lock;

  initial forever #20_000 osc_clk = ~osc_clk;

  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (5),
    .CLKOP_DIV    (6),
    .CLKOP_CPHASE (3),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (6),
    .CLKOS_CPHASE (3 + SHIFT_CYCLES),
    .CLKOS_FPHASE (0)
  ) u_pll (
    .CLKI (osc_clk), .CLKFB (clk), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
    .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (clk), .CLKOS (clk_shift), .CLKOS2 (), .CLKOS3 (), .LOCK (lock), .INTLOCK (),
    .REFCLK (), .CLKINTFB ()
  );

  logic rst;

  always @(posedge clk or negedge lock) begin
    if (!lock) rst <= 1'b1;
    else rst <= 1'b0;
  end

  // sequencer, through its copy port; the map port stays idle
  logic        ready;
  logic        req_valid = 1'b0, req_write = 1'b0;
  logic [1:0]  req_bank = '0;
  logic [12:0] req_row = '0;
  logic [8:0]  req_column = '0;
  logic [6:0]  req_bursts = '0;
  logic        req_ready, req_done;
  logic        word_taken, rd_issue, rd_valid;
  logic [63:0] wr_word;
  logic [31:0] rd_data;
  logic        cke, dq_drive;
  logic [3:0]  command, dqm;
  logic [1:0]  ba;
  logic [12:0] a;
  logic [31:0] dq_out, dq_in;

  sdram_ctrl u_ctrl (
    .clk (clk), .rst (rst), .ready (ready),
    .map_valid (1'b0), .map_write (1'b0), .map_bank (2'd0), .map_row (13'd0), .map_column (9'd0),
    .map_bursts (7'd0), .map_taken (), .map_done (), .map_wr_word (64'd0), .map_wr_masks (32'd0),
    .map_rd_valid (),
    .copy_valid (req_valid), .copy_write (req_write), .copy_bank (req_bank), .copy_row (req_row),
    .copy_column (req_column), .copy_bursts (req_bursts), .copy_taken (req_ready),
    .copy_done (req_done), .copy_cancel (1'b0),
    .copy_wr_ready (1'b1), .copy_wr_word (wr_word), .copy_wr_masks (32'd0),
    .copy_word_taken (word_taken),
    .copy_rd_ready (1'b1), .copy_rd_issue (rd_issue), .copy_rd_valid (rd_valid), .rd_data (rd_data),
    .pad_cke (cke), .pad_command (command), .pad_ba (ba), .pad_a (a), .pad_dqm (dqm),
    .pad_dq_out (dq_out), .pad_dq_drive (dq_drive), .pad_dq_in (dq_in)
  );

  wire  [31:0] sd_dq;
  logic        sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  logic [1:0]  sd_ba;
  logic [12:0] sd_a;
  logic [3:0]  sd_dqm;

  sdram_pads u_pads (
    .clk (clk), .clk_shift (clk_shift), .rst (rst),
    .cke (cke), .command (command), .ba (ba), .a (a), .dqm (dqm), .dq_out (dq_out),
    .dq_drive (dq_drive), .dq_in (dq_in),
    .sd_clk (sd_clk), .sd_cke (sd_cke), .sd_cs_n (sd_cs_n), .sd_ras_n (sd_ras_n),
    .sd_cas_n (sd_cas_n), .sd_we_n (sd_we_n), .sd_ba (sd_ba), .sd_a (sd_a), .sd_dqm (sd_dqm),
    .sd_dq (sd_dq)
  );

  sdram_model u_sdram (
    .sd_clk (sd_clk), .sd_cke (sd_cke), .sd_cs_n (sd_cs_n), .sd_ras_n (sd_ras_n),
    .sd_cas_n (sd_cas_n), .sd_we_n (sd_we_n), .sd_ba (sd_ba), .sd_a (sd_a), .sd_dqm (sd_dqm),
    .sd_dq (sd_dq)
  );

  function automatic logic [31:0] pattern(int row, int index);
    return 32'(row) * 32'h9E37_79B1 ^ 32'(index) * 32'h85EB_CA6B ^ 32'h5BD1_E995;
  endfunction

  // write data follows the copy port's taken strobe, two words at a time
  int write_row = 0;
  int write_index = 0;

  assign wr_word = {pattern(write_row, 2 * write_index + 1), pattern(write_row, 2 * write_index)};

  always @(posedge clk) if (word_taken) write_index <= write_index + 1;

  // read data is checked word by word
  int read_row = 0;
  int read_index = 0;
  int passed = 0;
  int failed = 0;

  always @(posedge clk) begin
    if (rd_valid) begin
      if (rd_data === pattern(read_row, read_index)) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("tb_sdram_rtl: FAIL: row %0d word %0d read %h, expected %h", read_row, read_index,
                   rd_data, pattern(read_row, read_index));
      end
      read_index <= read_index + 1;
    end
  end

  // Drive requests on the falling edge, because under Verilator a task
  // resumed by the rising edge can see the sequencer's state after that edge.
  task automatic transfer(bit write, int row);
    @(negedge clk);
    req_valid <= 1'b1;
    req_write <= write;
    req_bank <= 2'(row);
    req_row <= 13'(row * 37);
    req_column <= '0;
    req_bursts <= 7'd64;
    if (write) begin
      write_row <= row;
      write_index <= 0;
    end else begin
      read_row <= row;
      read_index <= 0;
    end
    #1;
    while (!req_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    req_valid <= 1'b0;
    do @(negedge clk); while (!req_done);
  endtask

  localparam int ROWS = 12;

  initial begin
    $display("tb_sdram_rtl: waiting for the sequencer's power-up and init");
    wait (ready);
    $display("tb_sdram_rtl: %0d row writes of 512 words", ROWS);
    for (int row = 0; row < ROWS; row++) transfer(1'b1, row);
    $display("tb_sdram_rtl: %0d row reads", ROWS);
    for (int row = 0; row < ROWS; row++) begin
      transfer(1'b0, row);
      repeat (12) @(posedge clk);
      if (read_index != 512) begin
        failed++;
        $display("tb_sdram_rtl: FAIL: row %0d returned %0d words", row, read_index);
      end
    end
    if (u_sdram.peek({2'(5), 13'(5 * 37), 9'd100}) === pattern(5, 100)) passed++;
    else failed++;
    if (u_sdram.refreshes > 64'(8 + ROWS)) passed++;
    else begin
      failed++;
      $display("tb_sdram_rtl: FAIL: only %0d refreshes", u_sdram.refreshes);
    end
    if (u_sdram.violations == 0) passed++;
    else failed++;
    u_sdram.report();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_sdram_rtl: failed");
    $finish;
  end

endmodule
