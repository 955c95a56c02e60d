// Four-state reset check of the synthesized netlist

`timescale 1ps / 1ps

module tb_xcheck;

  // board clocks
  logic osc_clk = 1'b0;
  logic phy_tx_clk = 1'b0;
  logic phy_rx_clk = 1'b0;
  logic ch0_nrz_clk = 1'b0;
  logic ch1_nrz_clk = 1'b0;

  always #20000 osc_clk = !osc_clk;

  // 75 MHz from half periods of 6,667 and 6,666 ps
  initial forever begin
    #6667 phy_tx_clk = 1'b1;
    #6666 phy_tx_clk = 1'b0;
  end

  // The receive clock runs at the same rate, offset from the transmit clock.
  initial begin
    #2100;
    forever begin
      #6667 phy_rx_clk = 1'b1;
      #6666 phy_rx_clk = 1'b0;
    end
  end

  initial begin
    #1000;
    forever #6250 ch0_nrz_clk = !ch0_nrz_clk;
  end

  initial begin
    #4300;
    forever #6250 ch1_nrz_clk = !ch1_nrz_clk;
  end

  // idle inputs
  logic [15:0] phy_rx_data = 16'h0000;
  logic [1:0]  phy_rx_k = 2'b00;
  logic        phy_ready = 1'b0;
  logic        phy_comreset = 1'b0;
  logic        phy_comwake = 1'b0;
  logic        phy_rx_idle = 1'b1;
  logic        uart_rx = 1'b1;
  logic [7:0]  ch0_nrz_rd = 8'h00;
  logic [7:0]  ch1_nrz_rd = 8'h00;
  logic        ch0_sector_pulse = 1'b0;
  logic        ch1_sector_pulse = 1'b0;
  logic        ch0_index_pulse = 1'b0;
  logic        ch1_index_pulse = 1'b0;
  logic        ch0_ready = 1'b0;
  logic        ch1_ready = 1'b0;
  logic        ch0_fault = 1'b0;
  logic        ch1_fault = 1'b0;
  logic        ch0_ser_miso = 1'b0;
  logic        ch1_ser_miso = 1'b0;
  logic        flash_miso = 1'b1;

  // outputs
  wire [15:0] phy_tx_data;
  wire [1:0]  phy_tx_k;
  wire        phy_reset_n, phy_send_cominit, phy_send_comwake;
  wire        uart_tx;
  wire [7:0]  ch0_nrz_wr, ch1_nrz_wr;
  wire        ch0_read_gate, ch0_write_gate, ch0_reset_n, ch0_ser_clk, ch0_ser_cs_n, ch0_ser_mosi;
  wire        ch1_read_gate, ch1_write_gate, ch1_reset_n, ch1_ser_clk, ch1_ser_cs_n, ch1_ser_mosi;
  wire        sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire [1:0]  sd_ba;
  wire [12:0] sd_a;
  wire [3:0]  sd_dqm;
  wire [31:0] sd_dq;
  wire        flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;

  hdc_top dut (
    .osc_clk          (osc_clk),
    .phy_tx_clk       (phy_tx_clk),
    .phy_tx_data      (phy_tx_data),
    .phy_tx_k         (phy_tx_k),
    .phy_rx_clk       (phy_rx_clk),
    .phy_rx_data      (phy_rx_data),
    .phy_rx_k         (phy_rx_k),
    .phy_reset_n      (phy_reset_n),
    .phy_ready        (phy_ready),
    .phy_comreset     (phy_comreset),
    .phy_comwake      (phy_comwake),
    .phy_rx_idle      (phy_rx_idle),
    .phy_send_cominit (phy_send_cominit),
    .phy_send_comwake (phy_send_comwake),
    .uart_rx          (uart_rx),
    .uart_tx          (uart_tx),
    .ch0_nrz_clk      (ch0_nrz_clk),
    .ch0_nrz_rd       (ch0_nrz_rd),
    .ch0_nrz_wr       (ch0_nrz_wr),
    .ch0_read_gate    (ch0_read_gate),
    .ch0_write_gate   (ch0_write_gate),
    .ch0_sector_pulse (ch0_sector_pulse),
    .ch0_index_pulse  (ch0_index_pulse),
    .ch0_ready        (ch0_ready),
    .ch0_fault        (ch0_fault),
    .ch0_reset_n      (ch0_reset_n),
    .ch0_ser_clk      (ch0_ser_clk),
    .ch0_ser_cs_n     (ch0_ser_cs_n),
    .ch0_ser_mosi     (ch0_ser_mosi),
    .ch0_ser_miso     (ch0_ser_miso),
    .ch1_nrz_clk      (ch1_nrz_clk),
    .ch1_nrz_rd       (ch1_nrz_rd),
    .ch1_nrz_wr       (ch1_nrz_wr),
    .ch1_read_gate    (ch1_read_gate),
    .ch1_write_gate   (ch1_write_gate),
    .ch1_sector_pulse (ch1_sector_pulse),
    .ch1_index_pulse  (ch1_index_pulse),
    .ch1_ready        (ch1_ready),
    .ch1_fault        (ch1_fault),
    .ch1_reset_n      (ch1_reset_n),
    .ch1_ser_clk      (ch1_ser_clk),
    .ch1_ser_cs_n     (ch1_ser_cs_n),
    .ch1_ser_mosi     (ch1_ser_mosi),
    .ch1_ser_miso     (ch1_ser_miso),
    .sd_clk           (sd_clk),
    .sd_cke           (sd_cke),
    .sd_cs_n          (sd_cs_n),
    .sd_ras_n         (sd_ras_n),
    .sd_cas_n         (sd_cas_n),
    .sd_we_n          (sd_we_n),
    .sd_ba            (sd_ba),
    .sd_a             (sd_a),
    .sd_dqm           (sd_dqm),
    .sd_dq            (sd_dq),
    .flash_cs_n       (flash_cs_n),
    .flash_mosi       (flash_mosi),
    .flash_miso       (flash_miso),
    .flash_wp_n       (flash_wp_n),
    .flash_hold_n     (flash_hold_n)
  );

  // The configuration clock pin has no port, USRMCLK drives it.
  wire flash_clock = dut.u_ctl.u_flash_clock.USRMCLKTS ? 1'bz : dut.u_ctl.u_flash_clock.USRMCLKI;

  // pins under check, most significant first, and the two that may float
  localparam int PINS = 112;

  wire [PINS-1:0] pins = {
    phy_tx_data, phy_tx_k, phy_reset_n, phy_send_cominit, phy_send_comwake,
    uart_tx,
    ch0_nrz_wr, ch0_read_gate, ch0_write_gate, ch0_reset_n, ch0_ser_clk, ch0_ser_cs_n, ch0_ser_mosi,
    ch1_nrz_wr, ch1_read_gate, ch1_write_gate, ch1_reset_n, ch1_ser_clk, ch1_ser_cs_n, ch1_ser_mosi,
    sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm, sd_dq,
    flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n, flash_clock
  };

  string pin_names [PINS];
  bit    may_float [PINS];
  int    next_pin = PINS;

  // Icarus leaves the names empty when an automatic task writes them, so
  // this task is static and goes through a temporary.
  string pin_name;

  task add_pins(input string name, input int width, input bit floating = 1'b0);
    for (int i = width - 1; i >= 0; i--) begin
      next_pin--;
      if (width > 1) pin_name = $sformatf("%s[%0d]", name, i);
      else pin_name = name;
      pin_names[next_pin] = pin_name;
      may_float[next_pin] = floating;
    end
  endtask

  initial begin
    add_pins("phy_tx_data", 16);
    add_pins("phy_tx_k", 2);
    add_pins("phy_reset_n", 1);
    add_pins("phy_send_cominit", 1);
    add_pins("phy_send_comwake", 1);
    add_pins("uart_tx", 1);
    add_pins("ch0_nrz_wr", 8);
    add_pins("ch0_read_gate", 1);
    add_pins("ch0_write_gate", 1);
    add_pins("ch0_reset_n", 1);
    add_pins("ch0_ser_clk", 1);
    add_pins("ch0_ser_cs_n", 1);
    add_pins("ch0_ser_mosi", 1);
    add_pins("ch1_nrz_wr", 8);
    add_pins("ch1_read_gate", 1);
    add_pins("ch1_write_gate", 1);
    add_pins("ch1_reset_n", 1);
    add_pins("ch1_ser_clk", 1);
    add_pins("ch1_ser_cs_n", 1);
    add_pins("ch1_ser_mosi", 1);
    add_pins("sd_clk", 1);
    add_pins("sd_cke", 1);
    add_pins("sd_cs_n", 1);
    add_pins("sd_ras_n", 1);
    add_pins("sd_cas_n", 1);
    add_pins("sd_we_n", 1);
    add_pins("sd_ba", 2);
    add_pins("sd_a", 13);
    add_pins("sd_dqm", 4);
    add_pins("sd_dq", 32, 1'b1);
    add_pins("flash_cs_n", 1);
    add_pins("flash_mosi", 1);
    add_pins("flash_wp_n", 1);
    add_pins("flash_hold_n", 1);
    add_pins("flash_clock", 1, 1'b1);
    if (next_pin != 0) $fatal(1, "xcheck: pin table is %0d entries short", next_pin);
  end

  // domain resets and clocks inside the clock and reset unit
  wire [6:0] resets = {dut.u_clk_rst.rst_ctl, dut.u_clk_rst.rst_core, dut.u_clk_rst.rst_sdram,
                       dut.u_clk_rst.rst_tx, dut.u_clk_rst.rst_rx, dut.u_clk_rst.rst_nrz};
  wire [7:0] clocks = {dut.u_clk_rst.clk_ctl, dut.u_clk_rst.clk_core, dut.u_clk_rst.clk_sdram,
                       dut.u_clk_rst.clk_sdram_shift, dut.u_clk_rst.clk_tx, dut.u_clk_rst.clk_rx,
                       dut.u_clk_rst.clk_nrz};

  string reset_names [7] = '{"rst_nrz[0]", "rst_nrz[1]", "rst_rx", "rst_tx", "rst_sdram", "rst_core", "rst_ctl"};
  string clock_names [8] = '{"clk_nrz[0]", "clk_nrz[1]", "clk_rx", "clk_tx", "clk_sdram_shift", "clk_sdram", "clk_core", "clk_ctl"};

  // check state
  bit      window_open = 1'b0;
  realtime window_start;
  longint  samples = 0;
  int      offences [PINS];
  realtime first_offence [PINS];
  realtime last_offence [PINS];
  logic    first_value [PINS];
  int      clock_edges [8];
  int      toggles [PINS];
  logic    last_value [PINS];
  int      reset_failures = 0;

  task automatic check_pins();
    logic value;
    samples++;
    for (int i = 0; i < PINS; i++) begin
      value = pins[i];
      if (samples > 1 && value !== last_value[i]) toggles[i]++;
      last_value[i] = value;
      if (value === 1'bx || value === 1'bz && !may_float[i]) begin
        if (offences[i] == 0) begin
          first_offence[i] = $realtime;
          first_value[i] = value;
          $display("xcheck: FAIL %s is %b at %0.3f us", pin_names[i], value, $realtime / 1.0e6);
        end
        offences[i]++;
        last_offence[i] = $realtime;
      end
    end
  endtask

  // sample every pin at both edges of every clock in the window
  logic [7:0] last_clocks;

  always @(clocks) begin
    if (window_open) begin
      for (int n = 0; n < 8; n++) if (clocks[n] !== last_clocks[n]) clock_edges[n]++;
      check_pins();
    end
    last_clocks = clocks;
  end

  // a reset that returns inside the window voids the check
  always @(resets) begin
    if (window_open) begin
      for (int n = 0; n < 7; n++) begin
        if (resets[n] !== 1'b0) begin
          $display("xcheck: FAIL %s is %b again at %0.3f us", reset_names[n], resets[n], $realtime / 1.0e6);
          reset_failures++;
        end
      end
    end
  end

  // run: wait for every reset to release, then check for the window
  initial begin : run
    real     window_us;
    real     limit_us;
    string   build;
    realtime released [7];
    int      failed;
    int      power_on_start;
    string   active;
    int      changed;

    window_us = 40.0;
    limit_us = 200.0;
    build = "netlist";
    void'($value$plusargs("window_us=%f", window_us));
    void'($value$plusargs("limit_us=%f", limit_us));
    void'($value$plusargs("build=%s", build));
    $display("xcheck: %s build, window %0.1f us after the last reset release", build, window_us);
    if ($value$plusargs("start_power_on_count=%d", power_on_start))
      $display("xcheck: power-on counter starts at %0d, so the power-on reset lasts %0d oscillator cycles",
               power_on_start, 1024 - power_on_start);

    foreach (released[n]) released[n] = -1.0;
    fork
      begin
        while (resets !== 7'd0) begin
          @(resets);
          for (int n = 0; n < 7; n++) begin
            if (resets[n] === 1'b0 && released[n] < 0) begin
              released[n] = $realtime;
              $display("xcheck: %s released at %0.3f us", reset_names[n], $realtime / 1.0e6);
              $fflush;
            end
          end
        end
      end
      begin
        #(limit_us * 1.0e6);
      end
    join_any
    disable fork;

    if (resets !== 7'd0) begin
      $display("xcheck: FAIL resets %b still asserted after %0.1f us", resets, limit_us);
      $display("xcheck: 0 passed, %0d failed", PINS);
      $fatal(1, "xcheck: no window");
    end

    window_start = $realtime;
    window_open = 1'b1;
    $display("xcheck: all resets released at %0.3f us, checking %0d pins", window_start / 1.0e6, PINS);
    check_pins();

    // progress every 5 us
    for (real elapsed = 0.0; elapsed < window_us; elapsed += 5.0) begin
      #((window_us - elapsed < 5.0 ? window_us - elapsed : 5.0) * 1.0e6);
      failed = 0;
      foreach (offences[i]) if (offences[i] > 0) failed++;
      $display("xcheck: %0.1f us into the window, %0d samples, %0d pins with X so far",
               ($realtime - window_start) / 1.0e6, samples, failed);
      $fflush;
    end
    window_open = 1'b0;

    // summary
    foreach (clock_edges[n]) begin
      $display("xcheck: %s %0d edges in the window", clock_names[n], clock_edges[n]);
      if (clock_edges[n] == 0) begin
        $display("xcheck: FAIL %s never toggled in the window", clock_names[n]);
        reset_failures++;
      end
    end
    // activity, to show the design did more than sit still
    active = "";
    changed = 0;
    foreach (toggles[i]) begin
      if (toggles[i] > 0) begin
        changed++;
        if (active.len() < 400) active = {active, " ", pin_names[i]};
      end
    end
    $display("xcheck: %0d pins changed in the window:%s", changed, active);

    failed = 0;
    foreach (offences[i]) begin
      if (offences[i] > 0) begin
        failed++;
        $display("xcheck: FAIL %s: %0d samples unknown, first %b at %0.3f us, last at %0.3f us",
                 pin_names[i], offences[i], first_value[i], first_offence[i] / 1.0e6, last_offence[i] / 1.0e6);
      end
    end
    $display("xcheck: %s build, %0d samples from %0.3f to %0.3f us", build, samples,
             window_start / 1.0e6, $realtime / 1.0e6);
    if (reset_failures > 0) $display("xcheck: %0d clock or reset failures in the window", reset_failures);
    $display("xcheck: %0d passed, %0d failed", PINS - failed, failed + reset_failures);
    if (failed > 0 || reset_failures > 0) $fatal(1, "xcheck: unknown outputs after reset");
    $finish;
  end

endmodule
