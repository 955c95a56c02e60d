// Simulation models of the ECP5 cells in use

`timescale 1ps / 1ps

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
/* verilator lint_off PROCASSINIT */

module EHXPLLL #(
  parameter int    CLKI_DIV = 1,
  parameter int    CLKFB_DIV = 1,
  parameter int    CLKOP_DIV = 8,
  parameter int    CLKOS_DIV = 8,
  parameter int    CLKOS2_DIV = 8,
  parameter int    CLKOS3_DIV = 8,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE = 0,
  parameter int    CLKOS_CPHASE = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE = 0,
  parameter int    CLKOS_FPHASE = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string CLKOP_TRIM_POL = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter string PLL_LOCK_MODE = "0",
  parameter string PLL_LOCK_DELAY = "200",
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string REFIN_RESET = "DISABLED",
  parameter string SYNC_ENABLE = "DISABLED",
  parameter string INT_LOCK_STICKY = "ENABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED"
) (
  input  logic CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

  // measure the input period, then run both outputs from it
  realtime last_edge = 0;
  realtime input_period = 0;
  int input_edges = 0;

  always @(posedge CLKI) begin
    if (last_edge > 0) input_period = $realtime - last_edge;
    last_edge = $realtime;
    input_edges++;
  end

  assign REFCLK = CLKI;
  assign CLKOS2 = 1'b0;
  assign CLKOS3 = 1'b0;
  assign CLKINTFB = 1'b0;
  assign INTLOCK = LOCK;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    LOCK = 1'b0;
  end

  initial begin : run_outputs
    realtime op_period;
    realtime vco_period;
    realtime os_period;
    realtime os_offset;
    wait (input_edges >= 3);
    op_period = input_period * CLKI_DIV / CLKFB_DIV;
    vco_period = op_period / CLKOP_DIV;
    os_period = vco_period * CLKOS_DIV;
    os_offset = vco_period * ((CLKOS_CPHASE - CLKOP_CPHASE) + CLKOS_FPHASE / 8.0);
    while (os_offset < 0) os_offset += os_period;
    fork
      forever begin
        #(op_period / 2) CLKOP = ~CLKOP;
      end
      begin
        #(os_offset);
        forever #(os_period / 2) CLKOS = ~CLKOS;
      end
      begin
        #(op_period * 50);
        LOCK = 1'b1;
      end
    join
  end

endmodule
