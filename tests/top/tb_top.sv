// Top-level testbench

`timescale 1ps / 1ps

module tb_top;

  import hdc_pkg::*;
  import uart_model_types::*;

  parameter int     ACTUATORS = 2;
  parameter string  FIRMWARE = "build/fw/firmware.hex";

  // Drive geometry, shared by the flash record and the media channels. The
  // heads keep each actuator within 65,536 cylinders, the reach of the
  // channel's 16-bit CYLINDER register.
  localparam longint CAPACITY = 64'h0100_0000;
  localparam int     SECTORS = 32;
  localparam int     HEADS = ACTUATORS > 1 ? 4 : 8;
  localparam int     SECTOR_US = 60;
  localparam longint SPAN = (CAPACITY + ACTUATORS - 1) / ACTUATORS;
  localparam longint DUAL_SPAN = CAPACITY / 2;

  // host model
  import "DPI-C" function void host_create(input int seed, input longint capacity);
  import "DPI-C" function int host_tx_word(input real now);
  import "DPI-C" function void host_rx_word(input real now, input int data, input int k);
  import "DPI-C" function int host_pins(input real now, input int send_cominit, input int send_comwake,
                                        input int phy_reset_n);
  import "DPI-C" function void host_option(input string name, input int value);
  import "DPI-C" function void host_identify();
  import "DPI-C" function void host_set_features(input int feature, input int count);
  import "DPI-C" function void host_flush();
  import "DPI-C" function void host_read_log();
  import "DPI-C" function void host_other(input int opcode);
  import "DPI-C" function int host_queue(input int write, input int tag, input longint lba, input int count,
                                         input int fua);
  import "DPI-C" function void host_dma(input int write, input longint lba, input int count);
  import "DPI-C" function void host_comreset(input real now);
  import "DPI-C" function void host_device_reset(input real now);
  import "DPI-C" function void host_abort_done(input real now);
  import "DPI-C" function void host_drop_ready(input real now);
  import "DPI-C" function void host_arm_comreset(input int direction, input int position);
  import "DPI-C" function void host_corrupt(input int tag, input int fis_index);
  import "DPI-C" function void host_expect_error(input int tag, input int error);
  import "DPI-C" function void host_expect_fault(input int on);
  import "DPI-C" function void host_collide(input int offset);
  import "DPI-C" function int host_idle();
  import "DPI-C" function int host_linked();
  import "DPI-C" function int host_open_tags();
  import "DPI-C" function int host_busy_tags();
  import "DPI-C" function int host_error_pending();
  import "DPI-C" function int host_comreset_armed();
  import "DPI-C" function int host_identify_word(input int index);
  import "DPI-C" function int host_collisions();
  import "DPI-C" function int host_pmnaks();
  import "DPI-C" function int host_frames_rejected();
  import "DPI-C" function int host_frames_aborted();
  import "DPI-C" function longint host_ready_withheld();
  import "DPI-C" function int host_activates();
  import "DPI-C" function int host_log_tag();
  import "DPI-C" function int host_log_error();
  import "DPI-C" function longint host_frames();
  import "DPI-C" function int host_timeouts();
  import "DPI-C" function int host_cominits();
  import "DPI-C" function real host_cominit_start(input int index);
  import "DPI-C" function real host_cominit_end(input int index);
  import "DPI-C" function void host_watchdog(input int stuck_seconds, input int limit_seconds);
  import "DPI-C" function real host_wall_seconds();
  import "DPI-C" function void host_check(input int condition, input string what);
  import "DPI-C" function void host_preload(input longint lba, input int version);
  import "DPI-C" function int host_settled(input longint lba);
  import "DPI-C" function int host_new_version();
  import "DPI-C" function real host_worst_abort();
  import "DPI-C" function real host_worst_signature();
  import "DPI-C" function int host_recoveries();
  import "DPI-C" function void host_mark_rate();
  import "DPI-C" function real host_link_rate();
  import "DPI-C" function real host_mean_latency(input int longer);
  import "DPI-C" function real host_worst_latency(input int longer);
  import "DPI-C" function int host_completed(input int longer);
  import "DPI-C" function real host_fis_rate(input int longer);
  import "DPI-C" function real host_fis_share(input int longer);
  import "DPI-C" function int host_fis_count(input int longer);
  import "DPI-C" function int host_fis_holds(input int longer);
  import "DPI-C" function longint host_sectors_written();
  import "DPI-C" function int host_passed();
  import "DPI-C" function int host_failed();
  import "DPI-C" function void host_report();

  // media surface
  import "DPI-C" function void media_inject(input int channel, input longint lba, input int kind, input int count);
  import "DPI-C" function int media_readback(input int channel, input longint lba);
  import "DPI-C" function int media_writes(input int channel);
  import "DPI-C" function int media_bad_writes(input int channel);

  // clock settings
  real tx_ppm = 0.0;
  real rx_ppm = -350.0;
  bit  rx_spread = 1'b1;
  bit  tx_stop = 1'b0;
  bit  rx_stop = 1'b0;

  // board nets
  logic        osc_clk = 1'b0;
  logic        phy_tx_clk = 1'b0;
  logic        phy_rx_clk = 1'b0;
  logic        phy_ref_clk = 1'b0;
  logic [15:0] phy_tx_data;
  logic [1:0]  phy_tx_k;
  logic [15:0] phy_rx_data = '0;
  logic [1:0]  phy_rx_k = '0;
  logic        phy_reset_n;
  logic        phy_ready = 1'b0;
  logic        phy_comreset = 1'b0;
  logic        phy_comwake = 1'b0;
  logic        phy_rx_idle = 1'b1;
  logic        phy_send_cominit, phy_send_comwake;
  logic        uart_rx, uart_tx;
  logic [1:0]       nrz_clk, read_gate, write_gate, sector_pulse, index_pulse;
  logic [1:0]       chan_ready, chan_fault, chan_reset_n, ser_clk, ser_cs_n, ser_mosi, ser_miso;
  logic [1:0][7:0]  nrz_rd, nrz_wr;
  logic        sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  logic [1:0]  sd_ba;
  logic [12:0] sd_a;
  logic [3:0]  sd_dqm;
  wire  [31:0] sd_dq;
  logic        flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;

  // oscillator and the PHY's own reference
  always #20000 osc_clk = ~osc_clk;
  always #6667 phy_ref_clk = ~phy_ref_clk;

  // Edges are scheduled from an ideal edge time kept in real, so rounding to
  // the picosecond never accumulates into a frequency error.
  initial begin : transmit_clock
    realtime edge_time = 0;
    forever begin
      edge_time += 1.0e12 / (75.0e6 * (1.0 + tx_ppm * 1.0e-6)) / 2.0;
      #(edge_time - $realtime);
      if (tx_stop) begin
        phy_tx_clk = 1'b0;
        wait (!tx_stop);
        edge_time = $realtime;
      end else begin
        phy_tx_clk = ~phy_tx_clk;
      end
    end
  end

  // receive clock: offset, triangular 31.5 kHz down-spread of 0.5 %, stoppable
  function automatic real spread_factor(realtime now);
    real phase = now / 31746031.7;
    phase = phase - $floor(phase);
    return 1.0 - 0.005 * (phase < 0.5 ? 2.0 * phase : 2.0 - 2.0 * phase);
  endfunction

  initial begin : receive_clock
    realtime edge_time = 0;
    real frequency;
    forever begin
      frequency = 75.0e6 * (1.0 + rx_ppm * 1.0e-6);
      if (rx_spread) frequency *= spread_factor($realtime);
      edge_time += 1.0e12 / frequency / 2.0;
      #(edge_time - $realtime);
      if (rx_stop) begin
        phy_rx_clk = 1'b0;
        wait (!rx_stop);
        edge_time = $realtime;
      end else begin
        phy_rx_clk = ~phy_rx_clk;
      end
    end
  end

  // device under test
  hdc_top #(.ACTUATORS(ACTUATORS), .FIRMWARE_HEX(FIRMWARE)) dut (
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
    .ch0_nrz_clk      (nrz_clk[0]),
    .ch0_nrz_rd       (nrz_rd[0]),
    .ch0_nrz_wr       (nrz_wr[0]),
    .ch0_read_gate    (read_gate[0]),
    .ch0_write_gate   (write_gate[0]),
    .ch0_sector_pulse (sector_pulse[0]),
    .ch0_index_pulse  (index_pulse[0]),
    .ch0_ready        (chan_ready[0]),
    .ch0_fault        (chan_fault[0]),
    .ch0_reset_n      (chan_reset_n[0]),
    .ch0_ser_clk      (ser_clk[0]),
    .ch0_ser_cs_n     (ser_cs_n[0]),
    .ch0_ser_mosi     (ser_mosi[0]),
    .ch0_ser_miso     (ser_miso[0]),
    .ch1_nrz_clk      (nrz_clk[1]),
    .ch1_nrz_rd       (nrz_rd[1]),
    .ch1_nrz_wr       (nrz_wr[1]),
    .ch1_read_gate    (read_gate[1]),
    .ch1_write_gate   (write_gate[1]),
    .ch1_sector_pulse (sector_pulse[1]),
    .ch1_index_pulse  (index_pulse[1]),
    .ch1_ready        (chan_ready[1]),
    .ch1_fault        (chan_fault[1]),
    .ch1_reset_n      (chan_reset_n[1]),
    .ch1_ser_clk      (ser_clk[1]),
    .ch1_ser_cs_n     (ser_cs_n[1]),
    .ch1_ser_mosi     (ser_mosi[1]),
    .ch1_ser_miso     (ser_miso[1]),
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

  // device models
  for (genvar n = 0; n < 2; n++) begin : g_channel
    media_channel_model #(
      .CHANNEL   (n),
      .SECTORS   (SECTORS),
      .HEADS     (HEADS),
      .CYLINDERS (int'(SPAN / (SECTORS * HEADS))),
      .BASE      (n * SPAN)
    ) u_channel (
      .nrz_clk      (nrz_clk[n]),
      .nrz_rd       (nrz_rd[n]),
      .nrz_wr       (nrz_wr[n]),
      .read_gate    (read_gate[n]),
      .write_gate   (write_gate[n]),
      .sector_pulse (sector_pulse[n]),
      .index_pulse  (index_pulse[n]),
      .chan_ready   (chan_ready[n]),
      .chan_fault   (chan_fault[n]),
      .chan_reset_n (chan_reset_n[n]),
      .ser_clk      (ser_clk[n]),
      .ser_cs_n     (ser_cs_n[n]),
      .ser_mosi     (ser_mosi[n]),
      .ser_miso     (ser_miso[n])
    );
  end

  sdram_model u_sdram (
    .sd_clk   (sd_clk),
    .sd_cke   (sd_cke),
    .sd_cs_n  (sd_cs_n),
    .sd_ras_n (sd_ras_n),
    .sd_cas_n (sd_cas_n),
    .sd_we_n  (sd_we_n),
    .sd_ba    (sd_ba),
    .sd_a     (sd_a),
    .sd_dqm   (sd_dqm),
    .sd_dq    (sd_dq)
  );

  uart_model u_uart (
    .tx (uart_rx),
    .rx (uart_tx)
  );

  // The flash clock leaves through USRMCLK, which exists only in synthesis,
  // so the model listens to the clock inside the control subsystem.
  flash_model #(
    .CAPACITY  (CAPACITY),
    .SECTORS   (SECTORS),
    .HEADS     (HEADS),
    .SECTOR_US (SECTOR_US)
  ) u_flash (
    .cs_n  (flash_cs_n),
    .clock (dut.u_ctl.flash_clock),
    .mosi  (flash_mosi),
    .miso  (flash_miso)
  );

  // host words on the two PHY clocks, out-of-band pins on the PHY reference
  int host_word;
  int host_pin_bits;

  always @(posedge phy_rx_clk) begin
    host_word = host_tx_word($realtime);
    phy_rx_data <= host_word[15:0];
    phy_rx_k    <= host_word[17:16];
  end

  always @(posedge phy_tx_clk) host_rx_word($realtime, 32'(phy_tx_data), 32'(phy_tx_k));

  always @(posedge phy_ref_clk) begin
    host_pin_bits = host_pins($realtime, 32'(phy_send_cominit), 32'(phy_send_comwake), 32'(phy_reset_n));
    phy_comreset <= host_pin_bits[0];
    phy_comwake  <= host_pin_bits[1];
    phy_ready    <= host_pin_bits[2];
    phy_rx_idle  <= host_pin_bits[3];
  end

  // COMINIT requests in core90 cycles, as the link drives them
  realtime cominit_rises [$];
  int      cominit_low_cycles [$];
  int      cominit_high_cycles [$];
  bit      cominit_level = 1'b0;
  int      cominit_run = 0;

  always @(posedge dut.clk_core) begin
    if (phy_send_cominit !== cominit_level) begin
      if (phy_send_cominit) begin
        cominit_rises.push_back($realtime);
        cominit_low_cycles.push_back(cominit_run);
      end else begin
        cominit_high_cycles.push_back(cominit_run);
      end
      cominit_level = phy_send_cominit;
      cominit_run = 0;
    end
    cominit_run++;
  end

  // out-of-band pins and resets, with +trace
  bit trace_events = 1'b0;

  initial begin
    int trace_from_us = 0;
    if ($test$plusargs("trace")) begin
      void'($value$plusargs("trace_from_us=%d", trace_from_us));
      #(real'(trace_from_us) * 1.0e6);
      trace_events = 1'b1;
      forever begin
        @(phy_reset_n or phy_send_cominit or phy_send_comwake or phy_ready or phy_comreset or phy_comwake or
          dut.rst_core or dut.rst_ctl or dut.rst_sdram or dut.rst_tx or dut.rst_rx);
        trace_line($sformatf("pins: reset_n %b cominit %b comwake %b | comreset %b comwake %b ready %b | resets core %b ctl %b sdram %b tx %b rx %b",
                      phy_reset_n, phy_send_cominit, phy_send_comwake, phy_comreset, phy_comwake, phy_ready,
                      dut.rst_core, dut.rst_ctl, dut.rst_sdram, dut.rst_tx, dut.rst_rx));
      end
    end
  end

  // event words into the event queue, with +trace
  always @(posedge dut.clk_core) begin
    if (trace_events) begin
      for (int source = 0; source < 6; source++)
        if (dut.event_valid[source] && dut.event_ready[source])
          trace_line($sformatf("event %08h", dut.event_data[source]));
    end
  end

  // register writes into the core90 window, with +trace
  always @(posedge dut.clk_core) begin
    if (trace_events && dut.core_reg_valid && dut.core_reg_write && !$past(dut.core_reg_valid))
      trace_line($sformatf("register %05h <= %08h", dut.core_reg_addr, dut.core_reg_wdata));
  end

  // read-ahead fills the cache dropped because a write superseded them
  int fills_dropped = 0;

  always @(posedge dut.clk_core) begin
    if (dut.event_valid[2] && dut.event_ready[2] && dut.event_data[2][27:24] == 4'd1) fills_dropped++;
  end

  // end of every engine abort, for the recovery bound
  realtime abort_done_at = -1;
  realtime engine_abort_event_at = -1;

  // abort-done events of the engine, [0] clear after COMMAND bit 0
  always @(posedge dut.clk_core) begin
    if (dut.event_valid[1] && dut.event_ready[1] && dut.event_data[1][31:24] == 8'h16)
      engine_abort_event_at = $realtime;
  end

  always @(posedge dut.abort_done) begin
    abort_done_at = $realtime;
    host_abort_done($realtime);
  end

  // Buffer bus grant waits, counted in core90 cycles from the first cycle a
  // client shows a request to its grant cycle, both included. The round robin
  // over four clients bounds this at 4, and each cycle the access port takes
  // during the wait adds one. grant_bound can be lowered to see the check fail.
  int grant_bound = 4;
  int write_wait [4] = '{default: 0};
  int read_wait [4] = '{default: 0};
  int write_stolen [4] = '{default: 0};
  int read_stolen [4] = '{default: 0};
  int worst_write_wait [4] = '{default: 0};
  int worst_read_wait [4] = '{default: 0};
  longint write_grants [4] = '{default: 0};
  longint read_grants [4] = '{default: 0};
  int late_grants = 0;
  int alloc_wait [3] = '{default: 0};
  int worst_alloc_wait [3] = '{default: 0};

  function automatic void grant_late(string bus, int client, int waited, int bound);
    late_grants++;
    if (late_grants <= 4) say($sformatf("%s bus client %0d granted after %0d cycles, bound %0d", bus, client, waited, bound));
  endfunction

  always @(posedge dut.clk_core) begin
    for (int c = 0; c < 4; c++) begin
      if (dut.rst_core || !dut.wr_req[c]) begin
        write_wait[c] = 0;
        write_stolen[c] = 0;
      end else begin
        write_wait[c]++;
        if (dut.g_variant.u_buffer.access_write_gnt) write_stolen[c]++;
        if (dut.wr_gnt[c]) begin
          write_grants[c]++;
          worst_write_wait[c] = write_wait[c] > worst_write_wait[c] ? write_wait[c] : worst_write_wait[c];
          if (write_wait[c] > grant_bound + write_stolen[c]) grant_late("write", c, write_wait[c], grant_bound + write_stolen[c]);
          write_wait[c] = 0;
          write_stolen[c] = 0;
        end
      end
      if (dut.rst_core || !dut.rd_req[c]) begin
        read_wait[c] = 0;
        read_stolen[c] = 0;
      end else begin
        read_wait[c]++;
        if (dut.g_variant.u_buffer.access_read_gnt) read_stolen[c]++;
        if (dut.rd_gnt[c]) begin
          read_grants[c]++;
          worst_read_wait[c] = read_wait[c] > worst_read_wait[c] ? read_wait[c] : worst_read_wait[c];
          if (read_wait[c] > grant_bound + read_stolen[c]) grant_late("read", c, read_wait[c], grant_bound + read_stolen[c]);
          read_wait[c] = 0;
          read_stolen[c] = 0;
        end
      end
    end
    for (int c = 0; c < 3; c++) begin
      if (dut.rst_core || !dut.alloc_req[c]) begin
        alloc_wait[c] = 0;
      end else begin
        alloc_wait[c]++;
        if (dut.alloc_gnt[c]) begin
          worst_alloc_wait[c] = alloc_wait[c] > worst_alloc_wait[c] ? alloc_wait[c] : worst_alloc_wait[c];
          alloc_wait[c] = 0;
        end
      end
    end
  end

  // Slot holders from the allocation port. The engine may read only a slot
  // that the engine's allocator holds, because any other slot belongs to a
  // media sequencer or to nobody and its words can change under the read.
  logic [31:0] engine_slots = '0;
  int foreign_reads = 0;

  always @(posedge dut.clk_core) begin
    if (dut.rst_core) begin
      engine_slots = '0;
    end else begin
      if (dut.rd_gnt[0] && !engine_slots[dut.rd_slot[0]]) begin
        foreign_reads++;
        if (foreign_reads <= 4) say($sformatf("engine reads slot %0d, which it does not hold", dut.rd_slot[0]));
      end
      if (dut.release_req[0]) engine_slots[dut.release_slot[0]] = 1'b0;
      if (dut.alloc_gnt[0]) engine_slots[dut.alloc_slot] = 1'b1;
    end
  end

  // Formatter statuses and media slots per actuator. Inside the LBA range a
  // scenario streams, a slot is skipped when a transfer follows the one of
  // the previous LBA on the same track more than one sector pulse later.
  int     media_good [2] = '{default: 0};
  int     media_bad [2] = '{default: 0};
  int     slots_skipped [2] = '{default: 0};
  int     skips [2] = '{default: 0};
  longint media_pulses [2] = '{default: 0};
  longint gate_pulse [2] = '{default: -10};
  longint gate_position [2] = '{default: -10};
  int     gate_track [2] = '{default: -1};
  longint stream_first [2] = '{default: 0};
  longint stream_last [2] = '{default: -1};
  longint gates [2] = '{default: 0};
  longint window_gates [2] = '{default: 0};
  realtime first_gate [2];
  realtime last_gate [2];
  longint first_pulse [2];
  longint last_pulse [2];

  function automatic void media_status(int actuator, bit valid, bit ready, format_sts_t status);
    if (valid && ready && status.op != MEDIA_SET_POSITION) begin
      if (status.status == FORMAT_OK) begin
        media_good[actuator]++;
      end else begin
        media_bad[actuator]++;
        if (media_bad[actuator] <= 4)
          say($sformatf("actuator %0d: %s of LBA %0d ended %s", actuator, status.op.name(), status.lba,
                        status.status.name()));
      end
    end
  endfunction

  function automatic void media_gate(int actuator, int track, longint position);
    if (position < stream_first[actuator] || position > stream_last[actuator]) return;
    if (gates[actuator] == window_gates[actuator]) begin
      first_gate[actuator] = $realtime;
      first_pulse[actuator] = media_pulses[actuator];
    end
    last_gate[actuator] = $realtime;
    last_pulse[actuator] = media_pulses[actuator];
    gates[actuator]++;
    if (track == gate_track[actuator] && position == gate_position[actuator] + 1 &&
        media_pulses[actuator] - gate_pulse[actuator] > 1) begin
      slots_skipped[actuator] += int'(media_pulses[actuator] - gate_pulse[actuator] - 1);
      skips[actuator]++;
      if (skips[actuator] <= 8) say($sformatf("actuator %0d: %0d slots skipped before the sector after position %0d", actuator,
                    media_pulses[actuator] - gate_pulse[actuator] - 1, gate_position[actuator]));
    end
    gate_track[actuator] = track;
    gate_position[actuator] = position;
    gate_pulse[actuator] = media_pulses[actuator];
  endfunction

  for (genvar n = 0; n < ACTUATORS; n++) begin : g_media_monitor
    always @(posedge dut.clk_core)
      media_status(n, dut.g_actuator[n].g_present.fmt_sts_valid, dut.g_actuator[n].g_present.fmt_sts_ready,
                   dut.g_actuator[n].g_present.fmt_sts);
    always @(posedge sector_pulse[n]) media_pulses[n]++;
    always @(posedge read_gate[n] or posedge write_gate[n])
      media_gate(n, g_channel[n].u_channel.cylinder * HEADS + g_channel[n].u_channel.head,
                 g_channel[n].u_channel.position());
  end

  // Channel 1 of the single build must keep its gates and reset low and its
  // chip select high, and its data and serial lines must never move.
  longint idle_samples = 0;
  int     idle_breaks = 0;

  if (ACTUATORS < 2) begin : g_idle_monitor
    logic [7:0] first_nrz_wr;
    logic       first_ser_clk;
    logic       first_ser_mosi;

    initial begin
      #1;
      first_nrz_wr = nrz_wr[1];
      first_ser_clk = ser_clk[1];
      first_ser_mosi = ser_mosi[1];
    end

    always @(posedge osc_clk) begin
      idle_samples++;
      if (read_gate[1] !== 1'b0 || write_gate[1] !== 1'b0 || chan_reset_n[1] !== 1'b0 || ser_cs_n[1] !== 1'b1 ||
          nrz_wr[1] !== first_nrz_wr || ser_clk[1] !== first_ser_clk || ser_mosi[1] !== first_ser_mosi) begin
        idle_breaks++;
        if (idle_breaks <= 4)
          say($sformatf("channel 1 left its idle levels: read gate %b, write gate %b, reset_n %b, cs_n %b, nrz_wr %h, ser_clk %b, mosi %b",
                        read_gate[1], write_gate[1], chan_reset_n[1], ser_cs_n[1], nrz_wr[1], ser_clk[1],
                        ser_mosi[1]));
      end
    end
  end

  // progress and checks
  longint steps = 0;

  // a trace line is not a scenario step
  function automatic void trace_line(string text);
    $display("[%10.3f us] %s", $realtime / 1.0e6, text);
  endfunction

  function automatic void say(string text);
    steps++;
    trace_line(text);
  endfunction

  function automatic void check(bit condition, string what);
    host_check(32'(condition), what);
  endfunction

  task automatic wait_us(real microseconds);
    #(microseconds * 1.0e6);
  endtask

  `include "scenarios.svh"

endmodule
