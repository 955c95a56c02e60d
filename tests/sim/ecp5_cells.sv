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

  // Outputs stop low while the lock is lost and restart in their old phase,
  // because the loops below keep counting half periods all the while.
  bit     outputs_on = 1'b1;
  int     lock_generation = 0;
  realtime lock_time = 0;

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
    lock_time = op_period * 50;
    // Edges are timed from the start, so rounding to the time precision
    // does not add up, and odd half periods are rising edges.
    fork
      begin
        realtime origin;
        longint  halves;
        origin = $realtime;
        halves = 0;
        forever begin
          halves++;
          #(origin + halves * op_period / 2 - $realtime);
          if (outputs_on) CLKOP = halves[0];
          else if (!halves[0]) CLKOP = 1'b0;
        end
      end
      begin
        realtime origin;
        longint  halves;
        origin = $realtime + os_offset;
        halves = 0;
        forever begin
          halves++;
          #(origin + halves * os_period / 2 - $realtime);
          if (outputs_on) CLKOS = halves[0];
          else if (!halves[0]) CLKOS = 1'b0;
        end
      end
      begin
        #(lock_time);
        if (lock_generation == 0) LOCK = 1'b1;
      end
    join
  end

  // Lose the lock for a while: LOCK falls at once, both outputs stop, and
  // LOCK returns a lock time after they restart.
  task automatic lose_lock(realtime duration);
    int generation;
    lock_generation++;
    generation = lock_generation;
    LOCK = 1'b0;
    outputs_on = 1'b0;
    $display("EHXPLLL %m: lock lost for %0.3f us", duration / 1.0e6);
    fork
      begin
        #(duration);
        if (generation == lock_generation) begin
          outputs_on = 1'b1;
          #(lock_time);
          if (generation == lock_generation) LOCK = 1'b1;
        end
      end
    join_none
  endtask

  // +pll_lock_loss=<end of the instance path> with +pll_lock_loss_at_us and
  // +pll_lock_loss_us plans one loss from the command line
  initial begin : planned_loss
    string   name;
    string   path;
    real     at_us;
    real     duration_us;
    if ($value$plusargs("pll_lock_loss=%s", name)) begin
      path = $sformatf("%m");
      at_us = 100.0;
      duration_us = 10.0;
      void'($value$plusargs("pll_lock_loss_at_us=%f", at_us));
      void'($value$plusargs("pll_lock_loss_us=%f", duration_us));
      // the path ends in the name of this block
      name = {name, ".planned_loss"};
      if (path.len() >= name.len() && path.substr(path.len() - name.len(), path.len() - 1) == name) begin
        #(at_us * 1.0e6);
        lose_lock(duration_us * 1.0e6);
      end
    end
  end

endmodule

// Bidirectional pad, T high releases the pin
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule

// Pad cell of the Trellis flow
module TRELLIS_IO #(
  parameter string DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);

  if (DIR == "OUTPUT") begin : g_output
    assign B = I;
  end else if (DIR == "BIDIR") begin : g_bidir
    assign B = T ? 1'bz : I;
  end

  assign O = B;

endmodule

// Output DDR register: D0 leaves in the high phase, D1 in the low phase,
// both taken at the rising edge
module ODDRX1F (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic high_half;
  logic low_half;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      high_half <= 1'b0;
      low_half <= 1'b0;
    end else begin
      high_half <= D0;
      low_half <= D1;
    end
  end

  assign Q = SCLK ? high_half : low_half;

endmodule

// Input DDR register: Q0 is the bit of the previous rising edge, Q1 the bit
// of the falling edge after it, both presented at the rising edge
module IDDRX1F (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise;
  logic fall;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      rise <= D;
      Q0 <= rise;
      Q1 <= fall;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall <= 1'b0;
    else fall <= D;
  end

endmodule

// Input delay with a dynamic setting. The tap size is assumed, and every
// mode starts from DEL_VALUE taps.
module DELAYF #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  localparam realtime TAP = 25;
  localparam int LAST_TAP = 127;

  int taps = DEL_VALUE;

  // LOADN low reloads the setting, a MOVE pulse steps it, DIRECTION high
  // towards less delay
  always @(negedge LOADN) taps = DEL_VALUE;

  always @(posedge MOVE) begin
    if (LOADN) begin
      if (DIRECTION && taps > 0) taps--;
      else if (!DIRECTION && taps < LAST_TAP) taps++;
    end
  end

  assign CFLAG = DIRECTION ? taps == 0 : taps == LAST_TAP;

  initial Z = 1'b0;

  always @(posedge A)
    fork
      #(taps * TAP) Z = 1'b1;
    join_none

  always @(negedge A)
    fork
      #(taps * TAP) Z = 1'b0;
    join_none

endmodule

// Input delay with a fixed setting
module DELAYG #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);

  localparam realtime TAP = 25;

  initial Z = 1'b0;

  always @(posedge A)
    fork
      #(DEL_VALUE * TAP) Z = 1'b1;
    join_none

  always @(negedge A)
    fork
      #(DEL_VALUE * TAP) Z = 1'b0;
    join_none

endmodule

// Global clock buffer with its enable
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  assign CLKO = CLKI & CE;

endmodule

// Configuration clock pin after configuration; the pin is not a port of
// the design, so a testbench reads it here
module USRMCLK (
  input logic USRMCLKI,
  input logic USRMCLKTS
);

  wire pin;

  assign pin = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule

// IO registers: input and output flip-flops with enable SP and a clear CD
// or preset PD, asynchronous (DX, BX) or synchronous (IX, JX)
module IFS1P3DX (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);

  always @(posedge SCLK or posedge CD) begin
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule

module IFS1P3BX (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);

  always @(posedge SCLK or posedge PD) begin
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
  end

endmodule

module IFS1P3IX (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);

  always @(posedge SCLK) begin
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule

module IFS1P3JX (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);

  always @(posedge SCLK) begin
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
  end

endmodule

module OFS1P3DX (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);

  always @(posedge SCLK or posedge CD) begin
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule

module OFS1P3BX (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);

  always @(posedge SCLK or posedge PD) begin
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
  end

endmodule

module OFS1P3IX (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);

  always @(posedge SCLK) begin
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule

module OFS1P3JX (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);

  always @(posedge SCLK) begin
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
  end

endmodule
