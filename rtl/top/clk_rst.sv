// Clocks, monitors and resets

module clk_rst #(
  parameter int SDRAM_SHIFT_STEPS = 24
) (
  input  logic       osc_clk,
  input  logic       phy_tx_clk,
  input  logic       phy_rx_clk,
  input  logic [1:0] nrz_clk_pin,

  output logic       clk_ctl,
  output logic       clk_core,
  output logic       clk_sdram,
  output logic       clk_sdram_shift,
  output logic       clk_tx,
  output logic       clk_rx,
  output logic [1:0] clk_nrz,

  output logic       rst_ctl,
  output logic       rst_core,
  output logic       rst_sdram,
  output logic       rst_tx,
  output logic       rst_rx,
  output logic [1:0] rst_nrz,

  output logic [31:0] clock_status,
  output logic       rx_clock_lost
);

  // PLL_A: 25 MHz / 5 * 18 = 90 MHz, VCO 450 MHz, 50 MHz on CLKOS
  logic pll_a_lock;
  logic pll_core;
  logic pll_ctl;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "90" *)
  (* FREQUENCY_PIN_CLKOS = "50" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (5),
    .CLKFB_DIV       (18),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (5),
    .CLKOP_CPHASE    (2),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (9),
    .CLKOS_CPHASE    (2),
    .CLKOS_FPHASE    (0)
  ) u_pll_a (
    .RST          (1'b0),
    .STDBY        (1'b0),
    .CLKI         (osc_clk),
    .CLKFB        (pll_core),
    .CLKOP        (pll_core),
    .CLKOS        (pll_ctl),
    .CLKOS2       (),
    .CLKOS3       (),
    .CLKINTFB     (),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .LOCK         (pll_a_lock),
    .INTLOCK      (),
    .REFCLK       ()
  );

  // PLL_B: 25 MHz * 5 = 125 MHz, VCO 750 MHz, shifted copy on CLKOS
  // The shift is counted in eighths of a VCO cycle (167 ps); 24 steps are
  // 4.0 ns, which puts the forwarded clock mid-way through the command eye.
  localparam int SHIFT_CYCLES = SDRAM_SHIFT_STEPS / 8;
  localparam int SHIFT_FINE = SDRAM_SHIFT_STEPS % 8;
  logic pll_b_lock;
  logic pll_sdram;
  logic pll_sdram_shift;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (6),
    .CLKOP_CPHASE    (3),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (6),
    .CLKOS_CPHASE    (3 + SHIFT_CYCLES),
    .CLKOS_FPHASE    (SHIFT_FINE)
  ) u_pll_b (
    .RST          (1'b0),
    .STDBY        (1'b0),
    .CLKI         (osc_clk),
    .CLKFB        (pll_sdram),
    .CLKOP        (pll_sdram),
    .CLKOS        (pll_sdram_shift),
    .CLKOS2       (),
    .CLKOS3       (),
    .CLKINTFB     (),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .LOCK         (pll_b_lock),
    .INTLOCK      (),
    .REFCLK       ()
  );

  // global buffers, one per clock domain
  // Left to nextpnr 0.11, the automatic buffers took the eight global lines
  // that also reach block RAM and fabric pins in an order that left core90,
  // the largest clock, on general routing. Buffers placed here come first.
  DCCA u_global_core  (.CLKI(pll_core),        .CE(1'b1), .CLKO(clk_core));
  DCCA u_global_ctl   (.CLKI(pll_ctl),         .CE(1'b1), .CLKO(clk_ctl));
  DCCA u_global_sdram (.CLKI(pll_sdram),       .CE(1'b1), .CLKO(clk_sdram));
  DCCA u_global_shift (.CLKI(pll_sdram_shift), .CE(1'b1), .CLKO(clk_sdram_shift));
  DCCA u_global_tx    (.CLKI(phy_tx_clk),      .CE(1'b1), .CLKO(clk_tx));
  DCCA u_global_rx    (.CLKI(phy_rx_clk),      .CE(1'b1), .CLKO(clk_rx));

  for (genvar n = 0; n < 2; n++) begin : g_nrz_global
    DCCA u_global (.CLKI(nrz_clk_pin[n]), .CE(1'b1), .CLKO(clk_nrz[n]));
  end

  // power-on reset, held for 1,024 oscillator cycles after configuration
  // the configuration loads the initial value, no reset exists yet
  /* verilator lint_off PROCASSINIT */
  logic [10:0] power_on_count = '0;
  /* verilator lint_on PROCASSINIT */
  logic power_on_reset;

  always_ff @(posedge osc_clk) begin
    if (!power_on_count[10]) power_on_count <= power_on_count + 1'b1;
  end

  assign power_on_reset = !power_on_count[10];

  // PLL-driven domains
  logic pll_a_down;
  logic pll_b_down;

  assign pll_a_down = power_on_reset || !pll_a_lock;
  assign pll_b_down = power_on_reset || !pll_b_lock;

  reset_bridge u_rst_ctl   (.clk(clk_ctl),   .async_rst(pll_a_down), .rst(rst_ctl));
  reset_bridge u_rst_core  (.clk(clk_core),  .async_rst(pll_a_down), .rst(rst_core));
  reset_bridge u_rst_sdram (.clk(clk_sdram), .async_rst(pll_b_down), .rst(rst_sdram));

  // monitors of the external clocks, in ctl50
  // A stopped clock holds its domain in reset, and the domain leaves reset
  // only after 16 divided edges, so a glitching clock does not release it.
  // The monitors are reset at power-on only: a ctl50 reset alone must not
  // report the external clocks stopped and reset the link and channels.
  logic tx_stopped;
  logic rx_stopped;
  logic [1:0] nrz_stopped;
  logic rst_monitor;

  reset_bridge u_rst_monitor (.clk(clk_ctl), .async_rst(power_on_reset), .rst(rst_monitor));

  clock_monitor u_mon_tx (.clk_monitored(clk_tx), .clk(clk_ctl), .rst(rst_monitor), .stopped(tx_stopped));
  clock_monitor u_mon_rx (.clk_monitored(clk_rx), .clk(clk_ctl), .rst(rst_monitor), .stopped(rx_stopped));

  for (genvar n = 0; n < 2; n++) begin : g_nrz
    clock_monitor u_mon (.clk_monitored(clk_nrz[n]), .clk(clk_ctl), .rst(rst_monitor), .stopped(nrz_stopped[n]));
    reset_bridge u_rst (.clk(clk_nrz[n]), .async_rst(nrz_stopped[n]), .rst(rst_nrz[n]));
  end

  reset_bridge u_rst_tx (.clk(clk_tx), .async_rst(tx_stopped), .rst(rst_tx));
  reset_bridge u_rst_rx (.clk(clk_rx), .async_rst(rx_stopped), .rst(rst_rx));

  assign rx_clock_lost = rx_stopped;

  // status for firmware, ctl50
  logic pll_a_lock_sync;
  logic pll_b_lock_sync;

  cdc_sync u_lock_a (.clk(clk_ctl), .rst(rst_ctl), .async_in(pll_a_lock), .sync_out(pll_a_lock_sync));
  cdc_sync u_lock_b (.clk(clk_ctl), .rst(rst_ctl), .async_in(pll_b_lock), .sync_out(pll_b_lock_sync));

  assign clock_status = {24'd0, nrz_stopped, rx_stopped, tx_stopped, 2'b00, pll_b_lock_sync, pll_a_lock_sync};

endmodule
