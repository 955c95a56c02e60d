// Top-level scenarios

  localparam int ERROR_ABRT = 8'h04;
  localparam int ERROR_IDNF = 8'h10;
  localparam int ERROR_UNC  = 8'h40;

  localparam int INJECT_SYMBOLS = 0;
  localparam int INJECT_BURST   = 1;
  localparam int INJECT_SYNC    = 2;

  int full = 0;
  int seed = 1;

  // what the scenario waits for, named by the stall watchdog
  string waiting_for = "the start";
  int    stall_ms = 100;
  int    stall_default = 100;

  // common steps

  task automatic wait_linked(real limit_us);
    realtime start = $realtime;
    waiting_for = "the signature";
    while (!host_linked() && $realtime - start < limit_us * 1.0e6) wait_us(2);
    check(host_linked() != 0, $sformatf("signature within %0.0f us", limit_us));
  endtask

  task automatic wait_idle(real limit_us, string what);
    realtime start = $realtime;
    waiting_for = what;
    while (!host_idle() && $realtime - start < limit_us * 1.0e6) wait_us(5);
    check(host_idle() != 0, $sformatf("%s finished within %0.0f us", what, limit_us));
    say($sformatf("%s took %0.1f us", what, ($realtime - start) / 1.0e6));
  endtask

  task automatic boot();
    say("waiting for the link and the signature");
    wait_linked(2000);
    host_identify();
    wait_idle(60000, "IDENTIFY after start-up");
  endtask

  // wait until every tag of a mask is open in the device
  task automatic wait_open(logic [31:0] mask, real limit_us, string what);
    realtime start = $realtime;
    waiting_for = what;
    while ((host_open_tags() & mask) != mask && $realtime - start < limit_us * 1.0e6) wait_us(1);
    check((host_open_tags() & mask) == mask, $sformatf("%s within %0.0f us", what, limit_us));
  endtask

  // issue queued commands over consecutive tags, count sectors each
  task automatic queue_range(bit write, int first_tag, int tags, longint lba, int count, bit fua = 1'b0);
    for (int t = 0; t < tags; t++)
      void'(host_queue(32'(write), first_tag + t, lba + longint'(t) * count, count, 32'(fua)));
  endtask

  function automatic int channel_of(longint lba);
    return (lba >= SPAN && ACTUATORS > 1) ? 1 : 0;
  endfunction

  // every sector of a range holds its settled version on the media
  task automatic check_media(longint lba, int count);
    int wrong = 0;
    for (int i = 0; i < count; i++) begin
      int expected = host_settled(lba + i);
      int found = media_readback(channel_of(lba + i), lba + i);
      if (found != expected) begin
        wrong++;
        if (wrong <= 4) say($sformatf("LBA %0d on media holds version %0d, expected %0d", lba + i, found, expected));
      end
    end
    check(wrong == 0, $sformatf("media holds the written data of LBAs %0d to %0d", lba, lba + count - 1));
  endtask

  // streaming figures from a mark on
  int mark_good [2];
  int mark_bad [2];
  int mark_skipped [2];
  realtime mark_time;

  // the LBAs an actuator streams, for its slot and rate figures
  function automatic void stream(int n, longint lba, longint count);
    stream_first[n] = lba - longint'(n) * SPAN;
    stream_last[n] = stream_first[n] + count - 1;
  endfunction

  task automatic mark_streaming();
    host_mark_rate();
    mark_time = $realtime;
    for (int n = 0; n < 2; n++) begin
      window_gates[n] = gates[n];
      gate_track[n] = -1;
      mark_good[n] = media_good[n];
      mark_bad[n] = media_bad[n];
      mark_skipped[n] = slots_skipped[n];
    end
    for (int c = 0; c < 4; c++) begin
      worst_write_wait[c] = 0;
      worst_read_wait[c] = 0;
    end
    for (int c = 0; c < 3; c++) worst_alloc_wait[c] = 0;
  endtask

  // Actuator 0 of the single build serves the whole LBA space. The reads of
  // the dual build's second half since the mark must have run on it, and
  // channel 1 must not have moved.
  task automatic check_second_range(longint sectors);
    longint seen = gates[0] - window_gates[0];
    say($sformatf("actuator 0 gated %0d sectors of LBAs %0d to %0d, channel 1 idle for %0d samples, %0d breaks",
                  seen, stream_first[0], stream_last[0], idle_samples, idle_breaks));
    check(seen >= sectors, $sformatf("actuator 0 read the %0d sectors of the second actuator's range", sectors));
    check(media_bad[0] == mark_bad[0], "actuator 0 ended every transfer OK since the mark");
    check(idle_samples > 0 && idle_breaks == 0, "channel 1 stayed at its idle levels");
  endtask

  // The absent actuator's register window must answer every access with an
  // error and change nothing.
  task automatic check_absent_window();
    logic [31:0] status;
    bit ok;
    say("single build: register windows of both media sequencers over the UART");
    u_uart.read_register(32'h2004_0010, status, ok);
    check(ok, $sformatf("MEDIA_STATUS of actuator 0 answered, %08h", status));
    uart_refused(32'h2005_0010, "MEDIA_STATUS of the absent actuator 1");
    uart_write(32'h2005_001C, 32'h0000_0301, "CHANNEL_CONTROL of the absent actuator 1", 1'b1);
    wait_us(20);
    check(chan_reset_n[1] === 1'b0 && idle_breaks == 0, "channel 1 still idle after the refused write");
  endtask

  // One actuator's transfers since the mark. Its rate runs from the first
  // gate to the end of the last sector's slot, against one sector per slot.
  task automatic report_actuator(int n, string what, real share);
    longint sectors = gates[n] - window_gates[n];
    longint wanted = stream_last[n] - stream_first[n] + 1;
    longint slots;
    real span_us;
    real rate;
    say($sformatf("actuator %0d: %0d slots skipped inside a track, %0d formatter statuses other than OK", n,
                  slots_skipped[n] - mark_skipped[n], media_bad[n] - mark_bad[n]));
    check(media_bad[n] == mark_bad[n], $sformatf("actuator %0d ended every transfer OK while streaming", n));
    check(slots_skipped[n] == mark_skipped[n], $sformatf("actuator %0d skipped no slot inside a track", n));
    check(sectors >= wanted, $sformatf("actuator %0d %s all %0d sectors of its stream, %0d seen", n, what, wanted,
                                       sectors));
    if (sectors == 0) return;
    span_us = (last_gate[n] - first_gate[n]) / 1.0e6 + SECTOR_US;
    slots = last_pulse[n] - first_pulse[n] + 1;
    rate = sectors * 4096.0 / span_us;
    say($sformatf("actuator %0d %s %0d sectors from %0.2f ms after the mark, in %0.2f ms, %0.1f MB/s against %0.1f MB/s, %0d of %0d slots",
                  n, what, sectors, (first_gate[n] - mark_time) / 1.0e9, span_us / 1.0e3, rate, 4096.0 / SECTOR_US,
                  sectors, slots));
    check(rate >= share * 4096.0 / SECTOR_US,
          $sformatf("actuator %0d %s at %0.0f %% of its sector rate or more", n, what, share * 100.0));
  endtask

  // worst waits since the mark, per client
  task automatic report_grants();
    say($sformatf("worst write bus wait: engine %0d, cache %0d, decoder 0 %0d, decoder 1 %0d cycles, bound %0d",
                  worst_write_wait[0], worst_write_wait[1], worst_write_wait[2], worst_write_wait[3], grant_bound));
    say($sformatf("worst read bus wait: engine %0d, cache %0d, encoder 0 %0d, encoder 1 %0d cycles, bound %0d",
                  worst_read_wait[0], worst_read_wait[1], worst_read_wait[2], worst_read_wait[3], grant_bound));
    say($sformatf("worst slot allocation wait: engine %0d, media 0 %0d, media 1 %0d cycles",
                  worst_alloc_wait[0], worst_alloc_wait[1], worst_alloc_wait[2]));
  endtask

  // Link rate since the mark. The Data FISes of reads staged whole before
  // their DMA Setup must run at the full rate, 95 % of it allowing for the
  // clock offsets.
  task automatic report_link(bit staged_expected);
    say($sformatf("link %0.1f MB/s of the 150 MB/s Gen1 payload rate", host_link_rate()));
    for (int longer = 0; longer < 2; longer++) begin
      if (host_fis_count(longer) > 0)
        say($sformatf("%s reads: %0d Data FISes at %0.1f MB/s on the line, %0.1f %% of the full rate, %0d with HOLD",
                      longer ? "longer" : "staged", host_fis_count(longer), host_fis_rate(longer),
                      host_fis_share(longer) * 100.0, host_fis_holds(longer)));
    end
    if (staged_expected)
      check(host_fis_count(0) > 0 && host_fis_share(0) >= 0.95, "staged reads' Data FISes at the full link rate");
  endtask

  // resets and clock stops

  task automatic stop_clock(string name, real microseconds);
    say($sformatf("stopping %s for %0.1f us", name, microseconds));
    case (name)
      "tx":   tx_stop = 1'b1;
      "rx":   rx_stop = 1'b1;
      "nrz0": g_channel[0].u_channel.stop_clock = 1'b1;
      "nrz1": g_channel[1].u_channel.stop_clock = 1'b1;
      default: check(1'b0, {"unknown clock ", name});
    endcase
    wait_us(microseconds);
    tx_stop = 1'b0;
    rx_stop = 1'b0;
    g_channel[0].u_channel.stop_clock = 1'b0;
    g_channel[1].u_channel.stop_clock = 1'b0;
  endtask

  // A lock loss drops LOCK and stops the PLL's outputs as the cell model's own
  // lose_lock does. That task is not called, because Verilator does not build
  // a fork in a task called across the hierarchy. A domain alone is reset by
  // forcing its reset bridge, because nothing on the board resets one alone.
  task automatic hold_reset(string name, real microseconds);
    say($sformatf("holding %s in reset for %0.1f us", name, microseconds));
    case (name)
      "pll_a": begin
        dut.u_clk_rst.u_pll_a.lock_generation++;
        dut.u_clk_rst.u_pll_a.LOCK = 1'b0;
        dut.u_clk_rst.u_pll_a.outputs_on = 1'b0;
      end
      "pll_b": begin
        dut.u_clk_rst.u_pll_b.lock_generation++;
        dut.u_clk_rst.u_pll_b.LOCK = 1'b0;
        dut.u_clk_rst.u_pll_b.outputs_on = 1'b0;
      end
      "ctl50":   force dut.u_clk_rst.u_rst_ctl.async_rst = 1'b1;
      "core90":  force dut.u_clk_rst.u_rst_core.async_rst = 1'b1;
      default: check(1'b0, {"unknown reset ", name});
    endcase
    wait_us(microseconds);
    case (name)
      "pll_a": begin
        dut.u_clk_rst.u_pll_a.outputs_on = 1'b1;
        #(dut.u_clk_rst.u_pll_a.lock_time);
        dut.u_clk_rst.u_pll_a.LOCK = 1'b1;
      end
      "pll_b": begin
        dut.u_clk_rst.u_pll_b.outputs_on = 1'b1;
        #(dut.u_clk_rst.u_pll_b.lock_time);
        dut.u_clk_rst.u_pll_b.LOCK = 1'b1;
      end
      "ctl50":   release dut.u_clk_rst.u_rst_ctl.async_rst;
      "core90":  release dut.u_clk_rst.u_rst_core.async_rst;
      default: ;
    endcase
  endtask

  // scenarios

  task automatic scenario_link();
    boot();
    say("signature and IDENTIFY checked, enabling Auto-Activate and offsets");
    host_set_features(8'h10, 8'h02);
    host_set_features(8'h10, 8'h01);
    host_identify();
    wait_idle(2000, "SET FEATURES and IDENTIFY");
    check(host_identify_word(79) == 16'h0006, "IDENTIFY word 79 shows both features enabled");
    host_set_features(8'h90, 8'h02);
    host_set_features(8'h82, 8'h00);
    host_identify();
    wait_idle(2000, "SET FEATURES and IDENTIFY");
    check(host_identify_word(79) == 16'h0002 && host_identify_word(85) == 16'h0000,
          "IDENTIFY words 79 and 85 follow the features");
    host_set_features(8'h02, 8'h00);
    host_expect_error(-1, ERROR_ABRT);
    host_set_features(8'h10, 8'h07);
    wait_idle(2000, "a refused SET FEATURES");
  endtask

  task automatic scenario_hits();
    boot();
    host_option("receive_hold", 8);
    host_option("transmit_hold", 8);
    say("queued writes on 8 tags, then reads of the same LBAs");
    queue_range(1, 0, 8, 1000, 3);
    wait_idle(60000, "8 queued writes");
    queue_range(0, 8, 8, 1000, 3);
    wait_idle(60000, "8 queued reads that hit");
    say("reads and writes mixed on 16 tags");
    queue_range(1, 0, 8, 2000, 2);
    queue_range(0, 8, 8, 1000, 3);
    wait_idle(60000, "mixed queued reads and writes");
    queue_range(0, 16, 8, 2000, 2);
    wait_idle(60000, "reads of the second writes");
  endtask

  task automatic scenario_misses();
    boot();
    host_option("receive_hold", 8);
    say("queued reads that miss, 6 tags on two tracks");
    queue_range(0, 0, 6, 300, 4);
    wait_idle(60000, "6 queued reads that miss");
    if (ACTUATORS > 1) begin
      say("reads on both actuators at once");
      queue_range(0, 6, 4, 400, 4);
      queue_range(0, 10, 4, SPAN + 100, 4);
      wait_idle(60000, "reads on both actuators");
    end else begin
      check_absent_window();
      say("single build, no actuator 1: reads at both ends of the dual build's halves at once, all on actuator 0");
      stream(0, DUAL_SPAN + 100, 16);
      mark_streaming();
      queue_range(0, 6, 4, 400, 4);
      queue_range(0, 10, 4, DUAL_SPAN + 100, 4);
      wait_idle(60000, "reads at both ends on actuator 0");
      check_second_range(16);
    end
  endtask

  task automatic scenario_crc();
    boot();
    say("writes, then a write whose second Data FIS has a bad CRC");
    queue_range(1, 0, 1, 5000, 6);
    wait_idle(60000, "first write");
    host_corrupt(1, 1);
    void'(host_queue(1, 1, 5000, 6, 0));
    wait_idle(60000, "write with a bad CRC and the NCQ error path");
    check(host_log_tag() == 1 && host_log_error() == ERROR_ABRT, "log 10h names the failed tag with ABRT");
    say("reading back: sectors of the bad FIS keep their old data");
    void'(host_queue(0, 2, 5000, 6, 0));
    wait_idle(60000, "read back");
  endtask

  task automatic scenario_activate();
    boot();
    say("queued writes with Auto-Activate disabled");
    queue_range(1, 0, 4, 7000, 5);
    wait_idle(60000, "writes without Auto-Activate");
    host_set_features(8'h10, 8'h02);
    say("queued writes with Auto-Activate enabled");
    queue_range(1, 4, 4, 7100, 5);
    wait_idle(60000, "writes with Auto-Activate");
    queue_range(0, 8, 4, 7000, 5);
    queue_range(0, 12, 4, 7100, 5);
    wait_idle(60000, "reads of both");
  endtask

  task automatic scenario_collision();
    boot();
    say("reads whose Set Device Bits meet a new command, sweeping the command's start");
    for (int offset = 0; offset < 24; offset++) begin
      void'(host_queue(0, 0, 9000, 1, 0));
      wait_open(32'h1, 5000, "tag 0 open");
      host_collide(offset);
      void'(host_queue(0, 1, 9100, 1, 0));
      wait_idle(20000, $sformatf("collision sweep %0d", offset));
    end
    say($sformatf("%0d X_RDY collisions seen", host_collisions()));
    check(host_collisions() > 0, "at least one X_RDY collision happened");
  endtask

  task automatic comreset_once(int direction, int position, longint lba);
    string side = direction == 0 ? "host" : "device";
    say($sformatf("COMRESET at dword %0d of a %s Data FIS", position, side));
    host_arm_comreset(direction, position);
    void'(host_queue(direction == 0 ? 1 : 0, 3, lba, 4, 0));
    begin
      realtime start = $realtime;
      waiting_for = "the armed COMRESET";
      while (host_comreset_armed() && $realtime - start < 10.0e9) wait_us(5);
      check(!host_comreset_armed(), $sformatf("COMRESET sent at dword %0d within 10 ms", position));
    end
    wait_linked(3000);
    host_identify();
    wait_idle(60000, "recovery and IDENTIFY");
    void'(host_queue(0, 4, lba, 4, 0));
    wait_idle(60000, "read after the COMRESET");
  endtask

  task automatic scenario_comreset();
    boot();
    queue_range(1, 0, 1, 11000, 4);
    wait_idle(60000, "first write");
    comreset_once(0, 1, 11000);
    comreset_once(0, 700, 11000);
    comreset_once(0, 2048, 11000);
    comreset_once(1, 1, 11000);
    comreset_once(1, 1500, 11000);
    say($sformatf("worst abort %0.2f us, worst signature %0.2f us after the later of detection and PHY ready",
                  host_worst_abort() / 1.0e6, host_worst_signature() / 1.0e6));
    check(host_recoveries() >= 5, "every COMRESET measured");
  endtask

  // The sweep of a restarted firmware keeps the link silent, so the stall
  // bound is widened to the IDENTIFY's own.
  task automatic restart_identify(string what);
    stall_ms = stall_default > 260 ? stall_default : 260;
    host_identify();
    wait_idle(250000, what);
    stall_ms = stall_default;
  endtask

  // recovery after a reset the testbench made on the device side
  // Firmware restarted by a reset sweeps the whole frame table before it
  // answers, about 107 ms whenever a frame is held.
  task automatic recover(string what);
    wait_linked(3000);
    host_option("timeout_us", 250000);
    restart_identify({"IDENTIFY after ", what});
  endtask

  // traffic in flight when a reset comes: writes on tags 0 to 3, reads on 4 to 7
  task automatic start_traffic(longint lba);
    queue_range(1, 0, 4, lba, 4);
    queue_range(0, 4, 4, lba + 64, 4);
  endtask

  // a register read over the UART, checked against its expected value or an error
  task automatic uart_read(logic [31:0] address, logic [31:0] expected, string what, bit error_allowed = 1'b0);
    logic [31:0] data;
    bit ok;
    u_uart.read_register(address, data, ok);
    if (ok) check(data == expected, $sformatf("%s reads %08h, expected %08h", what, data, expected));
    else check(error_allowed, {what, " answered with an error"});
  endtask

  // Out-of-band paths: PHY ready withheld after COMWAKE, a COMINIT left
  // unanswered, and PHY ready lost while the link is up. Each of the first two
  // costs the device's 10 ms wait before it sends COMINIT again. A COMRESET
  // follows the loss of PHY ready, so the later steps run even when no
  // signature came.
  task automatic scenario_oob();
    boot();
    queue_range(1, 0, 2, 82000, 4);
    wait_idle(60000, "writes before the out-of-band steps");
    say("COMRESET, and PHY ready withheld after the first COMWAKE");
    host_option("withhold_ready", 1);
    host_comreset($realtime);
    wait_linked(30000);
    host_identify();
    wait_idle(60000, "IDENTIFY after the COMRESET");
    say("PHY ready lost, and the device's first COMINIT left unanswered");
    host_option("ignore_cominit", 1);
    host_drop_ready($realtime);
    wait_linked(30000);
    if (!host_linked()) begin
      say("COMRESET to bring the link back");
      host_comreset($realtime);
      wait_linked(3000);
    end
    host_identify();
    wait_idle(60000, "IDENTIFY after the PHY came back");
    say("COMRESET while a read is on the line");
    void'(host_queue(0, 2, 82000, 8, 0));
    wait_open(32'h4, 5000, "tag 2 open");
    wait_us(40);
    host_comreset($realtime);
    wait_linked(3000);
    host_identify();
    wait_idle(60000, "IDENTIFY after the COMRESET during a read");
    queue_range(0, 3, 2, 82000, 4);
    wait_idle(60000, "reads of the written LBAs");
  endtask

  // COMINIT requests after falls of PHY ready. The PHY samples
  // phy_send_cominit on its 75 MHz clock, so a request of 32 core90 cycles
  // (355.6 ns) is seen 26 or 27 samples long, and two requests count as two
  // only if the line is low between them for a sample or more.
  localparam real REQUEST_NS = 32 * 1.0e3 / 90.0;
  localparam real PHY_PERIOD_NS = 13.334;
  localparam int  FALLS = 12;

  longint unsigned fall_random;

  // step the xorshift generator of the fall moments
  function automatic longint unsigned next_fall_random();
    fall_random ^= fall_random << 13;
    fall_random ^= fall_random >> 7;
    fall_random ^= fall_random << 17;
    return fall_random;
  endfunction

  // Check the requests of one fall, those the PHY saw from index seen on and
  // those the link drove from index driven on.
  task automatic check_cominit_pair(int fall, realtime fall_at, realtime back_at, int seen, int driven,
                                    inout int pairs, inout int merged);
    int during = 0;
    int after = 0;
    real length_ns [2];
    real low_ns = -1.0;
    string lengths = "";
    string cycles = "";

    // requests seen by the PHY while the line was down, and after it came back
    for (int i = seen; i < host_cominits(); i++) begin
      real start = host_cominit_start(i);
      real length = host_cominit_end(i) >= 0 ? (host_cominit_end(i) - start) / 1.0e3 : -1.0;
      if (start >= back_at) begin
        after++;
        continue;
      end
      if (during < 2) length_ns[during] = length;
      if (during == 1) low_ns = (start - host_cominit_end(i - 1)) / 1.0e3;
      lengths = {lengths, during > 0 ? ", " : "", $sformatf("%0.1f ns from %0.3f us", length, start / 1.0e6)};
      during++;
    end

    // the same requests in core90 cycles
    for (int i = driven; i < cominit_rises.size(); i++) begin
      if (cominit_rises[i] >= back_at) continue;
      cycles = {cycles, i > driven ? ", " : "", $sformatf("%0d high after %0d low", cominit_high_cycles[i],
                                                          cominit_low_cycles[i])};
    end

    say($sformatf("fall %0d at %0.3f us: PHY saw %0d requests (%s), %0.1f ns low between; core90 cycles %s",
                  fall, fall_at / 1.0e6, during, lengths, low_ns, cycles));
    if (during == 2) pairs++;
    if (during == 1 && length_ns[0] > 1.5 * REQUEST_NS) merged++;

    check(during == 2, $sformatf("fall %0d: PHY saw exactly two COMINIT requests while the line was down, %0d seen",
                                 fall, during));
    check(after == 0, $sformatf("fall %0d: no COMINIT request after the line came back, %0d seen", fall, after));
    for (int n = 0; n < 2 && n < during; n++)
      check(length_ns[n] >= REQUEST_NS - PHY_PERIOD_NS && length_ns[n] <= REQUEST_NS + PHY_PERIOD_NS,
            $sformatf("fall %0d: request %0d seen %0.1f ns long, 32 core90 cycles within a PHY period", fall, n + 1,
                      length_ns[n]));
    if (during == 2)
      check(low_ns >= REQUEST_NS - PHY_PERIOD_NS,
            $sformatf("fall %0d: line seen low %0.1f ns between the requests, 32 core90 cycles within a PHY period",
                      fall, low_ns));

    // exact figures at the link's own clock
    for (int i = driven; i < cominit_rises.size(); i++) begin
      if (cominit_rises[i] >= back_at) continue;
      check(i < cominit_high_cycles.size() && cominit_high_cycles[i] == 32,
            $sformatf("fall %0d: request at %0.3f us held for 32 core90 cycles", fall, cominit_rises[i] / 1.0e6));
      if (i > driven)
        check(cominit_low_cycles[i] >= 32,
              $sformatf("fall %0d: %0d core90 cycles low before the request at %0.3f us, 32 or more", fall,
                        cominit_low_cycles[i], cominit_rises[i] / 1.0e6));
    end
  endtask

  // Twelve falls of PHY ready at random moments of an idle line, each held
  // for 200 us (hold_ns) before the PHY answers with COMWAKE.
  task automatic scenario_cominit_pairs();
    int pairs = 0;
    int merged = 0;
    int hold_ns = 200_000;
    void'($value$plusargs("hold_ns=%d", hold_ns));
    fall_random = 64'h9E37_79B9_7F4A_7C15 ^ longint'(unsigned'(seed));
    boot();
    host_option("ready_hold_ns", hold_ns);
    say($sformatf("%0d falls of PHY ready held %0.1f us each, moments drawn from seed %0d, generator start %016h",
                  FALLS, hold_ns / 1.0e3, seed, fall_random));
    for (int fall = 1; fall <= FALLS; fall++) begin
      int seen = host_cominits();
      int driven = cominit_rises.size();
      realtime fall_at;
      realtime back_at;

      // fall 20 to 100 us after the line went idle, to the picosecond
      waiting_for = "the next fall of PHY ready";
      #(real'(20_000_000 + next_fall_random() % 80_000_000));
      fall_at = $realtime;
      host_drop_ready(fall_at);
      back_at = fall_at + hold_ns * 1.0e3;

      // line down, then back with COMWAKE
      waiting_for = "the end of the line loss";
      wait_us(hold_ns / 1.0e3);
      wait_linked(3000);
      say($sformatf("fall %0d: signature seen within %0.0f us of the line coming back", fall,
                    ($realtime - back_at) / 1.0e6));
      check_cominit_pair(fall, fall_at, back_at, seen, driven, pairs, merged);
    end
    say($sformatf("%0d of %0d falls gave two requests, %0d one merged request", pairs, FALLS, merged));
    host_identify();
    wait_idle(60000, "IDENTIFY after the last fall");
  endtask

  // Link-level refusals by the host: power management requests, FISes of
  // the device answered R_ERR, and FISes aborted with SYNC. The device must
  // answer PMNAK and send every refused FIS other than Data again.
  task automatic scenario_link_errors();
    boot();
    say("three power management requests");
    host_option("power_requests", 3);
    wait_us(200);
    check(host_pmnaks() == 3, $sformatf("PMNAK answered %0d of 3 power management requests", host_pmnaks()));
    say("a write whose first two FISes from the device are answered R_ERR");
    host_option("reject_frames", 2);
    void'(host_queue(1, 0, 84000, 4, 0));
    wait_idle(60000, "write with two FISes refused");
    check(host_frames_rejected() == 2, $sformatf("%0d FISes answered R_ERR, 2 wanted", host_frames_rejected()));
    say("a read whose first two FISes from the device are aborted with SYNC");
    host_option("abort_frames", 2);
    void'(host_queue(0, 1, 84000, 4, 0));
    wait_idle(60000, "read with two FISes aborted");
    check(host_frames_aborted() == 2, $sformatf("%0d FISes aborted with SYNC, 2 wanted", host_frames_aborted()));
    say("IDENTIFY whose PIO Setup is answered R_ERR");
    host_option("reject_frames", 1);
    host_identify();
    wait_idle(60000, "IDENTIFY with its PIO Setup refused");
    check(host_frames_rejected() == 3, "the PIO Setup was refused and sent again");
  endtask

  task automatic uart_write(logic [31:0] address, logic [31:0] data, string what, bit error_expected = 1'b0);
    bit ok;
    u_uart.write_register(address, data, ok);
    if (error_expected) check(!ok && u_uart.result == UART_ERROR, {what, " answered with E"});
    else check(ok, {what, " answered with K"});
  endtask

  task automatic uart_refused(logic [31:0] address, string what);
    logic [31:0] data;
    bit ok;
    u_uart.read_register(address, data, ok);
    check(!ok && u_uart.result == UART_ERROR, {what, " answered with E"});
  endtask

  // one byte through the flash port, with the firmware held
  task automatic flash_byte(logic [7:0] out, output logic [7:0] in);
    logic [31:0] data;
    bit ok;
    uart_write(32'h1000_0044, 32'(out), $sformatf("FLASH_DATA %02h", out));
    u_uart.read_register(32'h1000_0044, data, ok);
    check(ok && !data[31], "FLASH_DATA read back idle");
    in = data[7:0];
  endtask

  // The manufacturing port in both clock domains, its error replies and the
  // bytes it must drop, then the flash read with the firmware held. The core90
  // SCRATCH is left alone, because firmware keeps a mark there and takes any
  // other value for a core90 reset.
  task automatic scenario_uart();
    logic [31:0] first;
    logic [31:0] second;
    logic [7:0]  reply;
    logic [7:0]  flash [4];
    bit ok;
    bit received;
    boot();
    say("register reads and writes over the UART");
    uart_read(32'h1000_0000, 32'h4844_4350, "SYSTEM_ID");
    uart_read(32'h2006_000C, 32'h4844_4301, "DEVICE_ID");
    uart_read(32'h1000_0004, 32'h0000_0003, "CLOCK_STATUS");
    uart_read(32'h1000_0020, 32'h0000_0004, "IRQ_PENDING during a UART request");
    uart_write(32'h1000_0024, 32'h0000_0005, "IRQ_ENABLE write");
    uart_read(32'h1000_0024, 32'h0000_0005, "IRQ_ENABLE");
    u_uart.read_register(32'h1000_000C, first, ok);
    u_uart.read_register(32'h1000_000C, second, received);
    check(ok && received && second > first && second - first < 2000,
          $sformatf("MICROSECONDS advanced by %0d over a request", second - first));
    u_uart.read_register(32'h1000_0018, first, ok);
    check(ok && first >= 32'(longint'($realtime / 1.0e9)) - 1 && first <= 32'(longint'($realtime / 1.0e9)),
          $sformatf("MILLISECONDS reads %0d at %0.3f ms", first, $realtime / 1.0e9));
    u_uart.read_register(32'h1000_0010, first, ok);
    uart_read(32'h1000_0014, 32'h0000_0000, "CYCLE_HIGH latched with CYCLE_LOW");
    check(ok && first > 32'd400_000, $sformatf("CYCLE_LOW reads %0d", first));

    say("buffer registers and a slot word through the access port");
    uart_read(32'h2002_0000, 32'hFFFF_FFFF, "SLOTS_FREE while idle");
    uart_read(32'h2002_0004, 32'h0000_0000, "SLOTS_HELD while idle");
    uart_write(32'h2002_0008, {17'd0, 5'd31, 10'd5}, "ACCESS_ADDRESS write");
    uart_write(32'h2002_000C, 32'h1234_5678, "ACCESS_LOW write");
    uart_write(32'h2002_0010, 32'h9ABC_DEF0, "ACCESS_HIGH write");
    uart_read(32'h2002_000C, 32'h1234_5678, "slot 31 word 5, low half");
    uart_read(32'h2002_0010, 32'h9ABC_DEF0, "slot 31 word 5, high half");
    uart_read(32'h2002_0014, 32'h0000_0000, "OWNERSHIP after the access port");
    uart_write(32'h2002_0008, {17'd0, 5'd31, 10'd600}, "ACCESS_ADDRESS of word 600");
    uart_refused(32'h2002_000C, "ACCESS_LOW of word 600");

    say("error replies");
    uart_refused(32'h0000_0100, "a core RAM address");
    uart_refused(32'h1000_0800, "an unmapped ctl50 offset");
    uart_refused(32'h2006_0100, "an unmapped core90 offset");
    uart_refused(32'h3000_0000, "an address outside every window");
    uart_write(32'h1000_0000, 32'h0, "a write to SYSTEM_ID", 1'b1);
    uart_write(32'h2002_0000, 32'h0, "a write to SLOTS_FREE", 1'b1);
    u_uart.flush();
    u_uart.send_byte(8'h3F);
    u_uart.receive_byte(reply, received);
    check(received && reply == 8'h45, "an unknown request byte answered with E");

    say("requests cut short are dropped after 10 ms without a byte");
    u_uart.flush();
    u_uart.send_byte(8'h52);
    u_uart.send_byte(8'h10);
    wait_us(11000);
    check(u_uart.received.size() == 0, "no reply to a read cut short");
    uart_read(32'h1000_0000, 32'h4844_4350, "SYSTEM_ID after a read cut short");
    u_uart.send_byte(8'h57);
    u_uart.send_word(32'h2002_0008);
    u_uart.send_byte(8'h11);
    wait_us(11000);
    check(u_uart.received.size() == 0, "no reply to a write cut short");
    uart_read(32'h2002_0008, {17'd0, 5'd31, 10'd600}, "ACCESS_ADDRESS after a write cut short");

    say("a byte without its stop bit, and a byte during a reply, are dropped");
    u_uart.flush();
    u_uart.send_broken_byte(8'h52);
    uart_read(32'h1000_0000, 32'h4844_4350, "SYSTEM_ID after a byte without its stop bit");
    u_uart.flush();
    u_uart.send_byte(8'h52);
    u_uart.send_word(32'h1000_0000);
    u_uart.send_byte(8'h52);
    first = '0;
    for (int b = 0; b < 5; b++) begin
      u_uart.receive_byte(reply, received);
      if (b == 0) check(received && reply == 8'h44, "reply D with a byte arriving during it");
      else first[8 * (b - 1) +: 8] = reply;
    end
    check(first == 32'h4844_4350, $sformatf("SYSTEM_ID %08h with a byte arriving during the reply", first));
    wait_us(200);
    check(u_uart.received.size() == 0, "no reply to the byte sent during a reply");
    uart_read(32'h2006_000C, 32'h4844_4301, "DEVICE_ID after the dropped byte");

    say("requests 2 % fast and 2 % slow");
    u_uart.set_rate_error(20000.0);
    uart_read(32'h1000_0000, 32'h4844_4350, "SYSTEM_ID 2 % fast");
    u_uart.set_rate_error(-20000.0);
    uart_read(32'h1000_0000, 32'h4844_4350, "SYSTEM_ID 2 % slow");
    u_uart.set_rate_error(0.0);

    say("flash ID and manufacturing record with the firmware held");
    uart_write(32'h1000_0038, 32'h1, "CORE_HOLD set");
    uart_write(32'h1000_0040, 32'h0000_0301, "FLASH_CONTROL chip select");
    flash_byte(8'h9F, reply);
    for (int b = 0; b < 3; b++) flash_byte(8'h00, flash[b]);
    check(flash[0] == 8'hEF && flash[1] == 8'h40 && flash[2] == 8'h18,
          $sformatf("flash ID %02h %02h %02h", flash[0], flash[1], flash[2]));
    uart_write(32'h1000_0040, 32'h0000_0300, "FLASH_CONTROL chip select released");
    uart_write(32'h1000_0040, 32'h0000_0301, "FLASH_CONTROL chip select");
    flash_byte(8'h03, reply);
    flash_byte(8'hFF, reply);
    flash_byte(8'h00, reply);
    flash_byte(8'h00, reply);
    for (int b = 0; b < 4; b++) flash_byte(8'h00, flash[b]);
    check({flash[3], flash[2], flash[1], flash[0]} == 32'h5243_4448,
          $sformatf("record magic %02h %02h %02h %02h", flash[0], flash[1], flash[2], flash[3]));
    uart_write(32'h1000_0040, 32'h0000_0300, "FLASH_CONTROL chip select released");
    uart_write(32'h1000_0038, 32'h0, "CORE_HOLD cleared");
    say("firmware restarted, IDENTIFY and a write and read");
    host_option("timeout_us", 250000);
    restart_identify("IDENTIFY after the firmware restart");
    void'(host_queue(1, 0, 80000, 4, 0));
    wait_idle(60000, "write after the restart");
    void'(host_queue(0, 1, 80000, 4, 0));
    wait_idle(60000, "read after the restart");
  endtask

  task automatic scenario_reset_ctl50();
    boot();
    queue_range(1, 0, 4, 20000, 4);
    wait_idle(60000, "writes before the reset");
    start_traffic(20000);
    wait_us(150);
    hold_reset("ctl50", 10);
    host_device_reset($realtime);
    waiting_for = "the end of the ctl50 reset";
    @(negedge dut.rst_ctl);
    @(posedge dut.clk_ctl);
    say("UART request in the first ctl50 cycle after the reset");
    uart_read(32'h1000_0000, 32'h4844_4350, "SYSTEM_ID right after a ctl50 reset");
    recover("a ctl50 reset");
    queue_range(0, 8, 4, 20000, 4);
    queue_range(0, 12, 4, 20064, 4);
    wait_idle(60000, "reads after the ctl50 reset");
  endtask

  task automatic scenario_reset_core90();
    boot();
    queue_range(1, 0, 4, 21000, 4);
    wait_idle(60000, "writes before the reset");
    start_traffic(21000);
    wait_us(150);
    say("core90 held in reset until a UART access reaches the bridge");
    force dut.u_clk_rst.u_rst_core.async_rst = 1'b1;
    host_device_reset($realtime);
    waiting_for = "the UART access at the bridge";
    fork
      uart_read(32'h2006_000C, 32'h4844_4301, "DEVICE_ID in the first core90 cycle after a reset", 1'b1);
      begin
        @(posedge dut.bridge_req);
        release dut.u_clk_rst.u_rst_core.async_rst;
        @(negedge dut.rst_core);
        say("core90 out of reset with the access waiting");
      end
    join
    recover("a core90 reset");
    queue_range(0, 8, 4, 21000, 4);
    queue_range(0, 12, 4, 21064, 4);
    wait_idle(60000, "reads after the core90 reset");
  endtask

  task automatic scenario_reset_pll_a();
    boot();
    start_traffic(22000);
    wait_us(150);
    hold_reset("pll_a", 20);
    host_device_reset($realtime);
    recover("a PLL_A lock loss");
    queue_range(0, 8, 4, 22000, 4);
    wait_idle(60000, "reads after the PLL_A lock loss");
  endtask

  // extents waiting in the engine's tag rings across a core90 reset

  localparam longint RING_LBA = 130000;
  localparam int     RING_SECTORS = 2;
  localparam int     RING_TAGS_WANTED = 8;

  function automatic logic [31:0] tag_status_address(int tag);
    return 32'h2001_0100 + 32'(tag) * 4;
  endfunction

  // Every tag must show no frame and no extent in its ring, and before any
  // new command no open entry either.
  task automatic check_rings_empty(string when, bit closed);
    int wrong = 0;
    say($sformatf("TAG_STATUS of every tag over the UART %s", when));
    for (int t = 0; t < 32; t++) begin
      logic [31:0] status;
      bit ok;
      u_uart.read_register(tag_status_address(t), status, ok);
      if (!ok) begin
        wrong++;
        say($sformatf("tag %0d TAG_STATUS answered with an error", t));
      end else if (status[12:0] != 0 || (closed && status[20])) begin
        wrong++;
        say($sformatf("tag %0d TAG_STATUS %08h, %0d extents of %0d frames", t, status, status[12:8], status[6:0]));
      end
    end
    say($sformatf("%0d of 32 tags wrong %s", wrong, when));
    check(wrong == 0, $sformatf("every tag's ring empty %s, %0d of 32 tags wrong", when, wrong));
  endtask

  // The reset is a PLL_A lock loss unless +ring_reset=core90 asks for
  // core90 alone, which keeps the firmware and skips its frame table sweep.
  task automatic scenario_reset_rings();
    string cause = "pll_a";
    string reset_name;
    logic [31:0] engine_open;
    logic [31:0] status;
    bit ok;
    int loaded = 0;
    realtime start;

    void'($value$plusargs("ring_reset=%s", cause));
    reset_name = cause == "core90" ? "core90 reset" : "PLL_A lock loss";
    boot();
    say($sformatf("writes of %0d sectors on every tag", RING_SECTORS));
    queue_range(1, 0, 32, RING_LBA, RING_SECTORS);
    wait_idle(60000, "writes on every tag");

    // A restarted firmware does not write back dirty frames it has no record of.
    if (cause == "pll_a") begin
      host_flush();
      wait_idle(60000, "FLUSH CACHE EXT");
    end

    // Withhold R_RDY only after the last command, because each command
    // waits for its own Register FIS before the next one goes.
    say("reads that hit on every tag, R_RDY withheld after the last command");
    queue_range(0, 0, 32, RING_LBA, RING_SECTORS);
    start = $realtime;
    waiting_for = "the last read command";
    while (host_busy_tags() != host_open_tags() && $realtime - start < 20.0e9) wait_us(1);
    check(host_busy_tags() == host_open_tags(), "every read command sent within 20 ms");
    host_option("withhold_r_rdy", 0);
    say($sformatf("R_RDY withheld with tags %08h open", host_open_tags()));

    // wait for the engine to open every tag still open
    waiting_for = "the engine to open the tags";
    start = $realtime;
    do u_uart.read_register(32'h2001_0020, engine_open, ok);
    while (ok && (engine_open & host_open_tags()) != host_open_tags() && $realtime - start < 20.0e9);
    say($sformatf("engine OPEN %08h", engine_open));
    check(ok && (engine_open & host_open_tags()) == host_open_tags(), "engine OPEN holds every tag open in the host");

    // count loaded rings from the newest tag down
    for (int t = 31; t > 0 && loaded < RING_TAGS_WANTED; t--) begin
      u_uart.read_register(tag_status_address(t), status, ok);
      if (ok && status[12:8] != 0) begin
        loaded++;
        say($sformatf("tag %0d holds %0d extents of %0d frames", t, status[12:8], status[6:0]));
      end
    end
    check(loaded >= RING_TAGS_WANTED,
          $sformatf("%0d tags other than 0 hold extents in their rings, %0d wanted", loaded, RING_TAGS_WANTED));

    // reset with the rings loaded, then read them before any new command
    hold_reset(cause, 20);
    host_device_reset($realtime);
    wait_linked(3000);
    check_rings_empty({"after the ", reset_name}, 1'b1);
    recover({"a ", reset_name, " with extents in the rings"});

    // Reverse the tags, so that a stale extent names another tag's sectors.
    say("reads of the same range on every tag, tags in reverse order");
    for (int t = 0; t < 32; t++)
      void'(host_queue(0, t, RING_LBA + longint'(31 - t) * RING_SECTORS, RING_SECTORS, 0));
    wait_idle(60000, "reads after the reset");
    check_rings_empty("after the reads", 1'b0);
  endtask

  task automatic scenario_reset_sdram125();
    boot();
    start_traffic(23000);
    wait_us(150);
    host_expect_fault(1);
    host_option("mix", 1);
    hold_reset("pll_b", 20);
    wait_idle(60000, "open tags after the cache was lost");
    say("every later command but IDENTIFY must report a device fault");
    queue_range(0, 0, 2, 23000, 2);
    host_flush();
    host_identify();
    wait_idle(60000, "commands after the cache was lost");
  endtask

  task automatic scenario_reset_tx75();
    boot();
    start_traffic(24000);
    wait_us(150);
    host_device_reset($realtime);
    stop_clock("tx", 10);
    recover("a tx75 clock stop");
    queue_range(0, 8, 4, 24000, 4);
    wait_idle(60000, "reads after the tx75 clock stop");
  endtask

  task automatic scenario_reset_rx75();
    boot();
    queue_range(1, 0, 1, 25000, 16);
    say("stopping the receive clock inside a host Data FIS");
    wait_open(32'h1, 5000, "tag 0 open");
    wait_us(30);
    host_device_reset($realtime);
    stop_clock("rx", 10);
    recover("an rx75 clock stop");
    queue_range(0, 8, 4, 25000, 4);
    wait_idle(60000, "reads after the rx75 clock stop");
  endtask

  task automatic reset_nrz(int channel);
    longint lba = channel == 0 ? 26000 : SPAN + 26000;
    boot();
    host_option("mix", 1);
    say($sformatf("reads that miss on channel %0d, its clock stopped during them", channel));
    host_expect_error(-1, -1);
    queue_range(0, 0, 4, lba, 8);
    waiting_for = "the first read gate";
    @(posedge read_gate[channel]);
    wait_us(20);
    stop_clock(channel == 0 ? "nrz0" : "nrz1", 20);
    waiting_for = "the end of the nrz reset";
    @(negedge dut.rst_nrz[channel]);
    @(posedge nrz_clk[channel]);
    if (channel == 0) g_channel[0].u_channel.pulse_now();
    else g_channel[1].u_channel.pulse_now();
    say("sector pulse in the first nrz cycle after the reset");
    wait_idle(60000, "reads around the channel clock stop");
    queue_range(0, 4, 4, lba, 8);
    wait_idle(60000, "the same reads again");
  endtask

  task automatic scenario_reset_nrz0();
    reset_nrz(0);
  endtask

  // The single build leaves the nrz1 clock unused, so stopping it must not
  // touch reads of the dual build's second half, which actuator 0 serves.
  task automatic reset_nrz1_single();
    longint lba = DUAL_SPAN + 26000;
    boot();
    say("single build, no actuator 1: reads of the second actuator's range on actuator 0, nrz1 stopped during them");
    stream(0, lba, 32);
    mark_streaming();
    queue_range(0, 0, 4, lba, 8);
    waiting_for = "the first read gate";
    @(posedge read_gate[0]);
    wait_us(20);
    stop_clock("nrz1", 20);
    wait_idle(60000, "reads around the unused channel's clock stop");
    check_second_range(32);
  endtask

  task automatic scenario_reset_nrz1();
    if (ACTUATORS < 2) reset_nrz1_single();
    else reset_nrz(1);
  endtask

  // A sequential read makes firmware read ahead. A write to a sector of the
  // read-ahead lands while its fill is still on the way.
  task automatic scenario_race();
    int dropped_before = fills_dropped;
    boot();
    say("sequential reads that start a read-ahead");
    void'(host_queue(0, 0, 30000, 4, 0));
    wait_idle(60000, "first read");
    void'(host_queue(0, 1, 30004, 4, 0));
    wait_us(200);
    say("writes to sectors the read-ahead is filling");
    void'(host_queue(1, 2, 30012, 2, 0));
    void'(host_queue(1, 3, 30030, 2, 0));
    wait_idle(60000, "read and racing writes");
    wait_us(8000);
    void'(host_queue(0, 4, 30008, 32, 0));
    wait_idle(60000, "read of the read-ahead range");
    say($sformatf("%0d fills dropped", fills_dropped - dropped_before));
    check(fills_dropped > dropped_before, "a read-ahead fill was superseded by a write and dropped");
  endtask

  // LBAs far apart, so that no read continues another and starts a read-ahead
  // that would take the planted error first
  task automatic scenario_media();
    boot();
    say("t errors in every interleave, and a 304-byte burst, corrected");
    media_inject(0, 40000, INJECT_SYMBOLS, 16);
    media_inject(0, 40100, INJECT_BURST, 304);
    void'(host_queue(0, 0, 40000, 1, 0));
    void'(host_queue(0, 1, 40100, 1, 0));
    wait_idle(60000, "reads with correctable errors");
    say("t + 1 errors in every interleave, reported uncorrectable");
    media_inject(0, 40200, INJECT_SYMBOLS, 17);
    host_expect_error(2, ERROR_UNC);
    void'(host_queue(0, 2, 40200, 1, 0));
    wait_idle(60000, "read of an uncorrectable sector");
    say("no sync mark");
    media_inject(0, 40300, INJECT_SYNC, 0);
    host_expect_error(3, -1);
    void'(host_queue(0, 3, 40300, 1, 0));
    wait_idle(60000, "read without a sync mark");
    say("both sectors read again, clean this time");
    void'(host_queue(0, 4, 40200, 1, 0));
    void'(host_queue(0, 5, 40300, 1, 0));
    wait_idle(60000, "reads again");
  endtask

  task automatic scenario_flush();
    boot();
    say("writes, then FLUSH CACHE EXT, then the media is read back");
    queue_range(1, 0, 4, 50000, 4);
    wait_idle(60000, "writes");
    host_flush();
    wait_idle(60000, "FLUSH CACHE EXT");
    check_media(50000, 16);
    say("a FUA write is on the media when it completes");
    void'(host_queue(1, 4, 50100, 2, 1));
    wait_idle(60000, "FUA write");
    check_media(50100, 2);
    say("write cache disabled, every write is write-through");
    host_set_features(8'h82, 8'h00);
    void'(host_queue(1, 5, 50200, 2, 0));
    wait_idle(60000, "write with the write cache disabled");
    check_media(50200, 2);
  endtask

  task automatic scenario_abort();
    boot();
    host_option("mix", 1);
    say("a non-queued command while queued reads are open aborts them all");
    queue_range(0, 0, 4, 60000, 4);
    wait_us(300);
    host_expect_error(32, ERROR_ABRT);
    host_flush();
    wait_idle(60000, "abort of the open tags");
    check(host_log_tag() == 32, "log 10h reports the non-queued command (NQ)");
    queue_range(0, 0, 4, 60000, 4);
    wait_idle(60000, "the same reads again");
  endtask

  task automatic scenario_dma();
    boot();
    say("WRITE DMA EXT and READ DMA EXT");
    host_dma(1, 61000, 4);
    wait_idle(60000, "WRITE DMA EXT");
    host_dma(0, 61000, 4);
    wait_idle(60000, "READ DMA EXT");
  endtask

  // COMRESET while firmware still posts a tag's descriptor, then the tag again
  // for another LBA, which must not run the old descriptor
  task automatic scenario_stale();
    boot();
    say("COMRESET while tag 5's extents are still being posted");
    void'(host_queue(0, 5, 70000, 48, 0));
    wait_open(32'h20, 5000, "tag 5 open");
    wait_us(100);
    host_comreset($realtime);
    recover("COMRESET with a descriptor in flight");
    say("tag 5 again, for another LBA");
    void'(host_queue(0, 5, 71000, 8, 0));
    wait_idle(60000, "tag 5 after the COMRESET");
  endtask

  // dirty frames a restarted firmware has no record of must still reach the media
  task automatic scenario_dirty_restart();
    boot();
    queue_range(1, 0, 8, 72000, 4);
    wait_idle(60000, "writes");
    hold_reset("ctl50", 10);
    host_device_reset($realtime);
    recover("a ctl50 reset with dirty frames");
    host_flush();
    wait_idle(100000, "FLUSH CACHE EXT after the restart");
    check_media(72000, 32);
  endtask

  // COMRESET while many write tags hold frames, the worst state the firmware reaches
  task automatic scenario_comreset_loaded();
    int tags = full ? 32 : 8;
    logic [31:0] cycles;
    bit ok;
    boot();
    say($sformatf("%0d write tags of 128 sectors, COMRESET while they stream", tags));
    queue_range(1, 0, tags, 100000, 128);
    wait_open(tags == 32 ? 32'hFFFF_FFFF : (32'd1 << tags) - 1, 20000, "every write tag open");
    wait_us(full ? 6000 : 3000);
    host_comreset($realtime);
    recover("COMRESET with write tags loaded");
    u_uart.read_register(32'h2000_001C, cycles, ok);
    check(ok, "RECOVERY_TIME readable over the UART");
    say($sformatf("RECOVERY_TIME %0d core90 cycles (%0.1f us)", cycles, cycles / 90.0));
    check(ok && cycles <= 9000, "RECOVERY_TIME within the 100 us bound");
    queue_range(0, 0, tags, 100000, 128);
    wait_idle(600000, "reads of every sector the write tags touched");
    say($sformatf("worst abort %0.2f us", host_worst_abort() / 1.0e6));
  endtask

  // one WRITE FPDMA QUEUED of 65,536 sectors across both actuators
  task automatic scenario_long_write();
    longint lba = ACTUATORS > 1 ? SPAN - 32768 : 1000000;
    realtime start;
    longint written;
    boot();
    stream(0, lba, ACTUATORS > 1 ? SPAN - lba : 65536);
    if (ACTUATORS > 1) stream(1, SPAN, lba + 65536 - SPAN);
    mark_streaming();
    start = $realtime;
    say("WRITE FPDMA QUEUED of 65,536 sectors");
    host_option("timeout_us", 4000000);
    void'(host_queue(1, 0, lba, 0, 0));
    while (!host_idle() && $realtime - start < 4.0e12) begin
      wait_us(5000);
      written = host_sectors_written();
      say($sformatf("%0d sectors sent, %0.1f MB/s, media writes %0d and %0d", written, host_link_rate(),
                    gates[0] - window_gates[0], gates[1] - window_gates[1]));
    end
    check(host_idle() != 0, "write of 65,536 sectors finished within 4 s");
    say($sformatf("write of 65,536 sectors took %0.1f ms", ($realtime - start) / 1.0e9));
    report_link(1'b0);
    for (int n = 0; n < ACTUATORS; n++) report_actuator(n, "wrote", 0.9);
    report_grants();
    queue_range(0, 1, 2, lba, 64);
    queue_range(0, 3, 2, lba + 65536 - 128, 64);
    wait_idle(60000, "reads of both ends");
  endtask

  // both actuators stream misses while the host reads hits
  task automatic scenario_full_rate();
    int long_tags = ACTUATORS > 1 ? 4 : 2;
    realtime next_progress;
    boot();
    queue_range(1, 16, 8, 300000, 4);
    wait_idle(60000, "writes of the hit range");
    stream(0, 200000, 1024);
    if (ACTUATORS > 1) stream(1, SPAN + 200000, 1024);
    mark_streaming();
    next_progress = $realtime + 2.0e9;
    say("long misses on every actuator, short hits alongside");
    queue_range(0, 0, 2, 200000, 512);
    if (ACTUATORS > 1) queue_range(0, 2, 2, SPAN + 200000, 512);
    waiting_for = "the long misses";
    while (host_busy_tags() & ((1 << long_tags) - 1)) begin
      if ((host_busy_tags() & 32'h00FF_0000) == 0) queue_range(0, 16, 8, 300000, 4);
      wait_us(200);
      if ($realtime >= next_progress) begin
        say($sformatf("media reads %0d and %0d, %0d hits done", gates[0] - window_gates[0],
                      gates[1] - window_gates[1], host_completed(0)));
        next_progress += 2.0e9;
      end
    end
    say($sformatf("%0d hits, mean %0.1f us, worst %0.1f us", host_completed(0), host_mean_latency(0) / 1.0e6,
                  host_worst_latency(0) / 1.0e6));
    report_link(1'b1);
    for (int n = 0; n < ACTUATORS; n++) report_actuator(n, "read", 0.9);
    report_grants();
    check(host_completed(0) > 0, "hits completed while the actuators streamed");
    wait_idle(60000, "the last hits");
  endtask

  // Long misses mixed with short hits, first with one DMA Setup per command,
  // then with non-zero buffer offsets, so that long reads go in pieces
  task automatic scenario_mixed_rate();
    boot();
    queue_range(1, 8, 16, 400000, 1);
    wait_idle(60000, "writes of the hit range");
    for (int offsets = 0; offsets < 2; offsets++) begin
      longint lba = offsets ? 420000 : 410000;
      if (offsets) begin
        host_set_features(8'h10, 8'h01);
        wait_idle(60000, "SET FEATURES of non-zero buffer offsets");
      end
      mark_streaming();
      say($sformatf("four long misses and rounds of sixteen one-sector hits, non-zero buffer offsets %s",
                    offsets ? "enabled" : "disabled"));
      queue_range(0, 0, 4, lba, 256);
      waiting_for = "the long misses";
      while (host_busy_tags() & 32'hF) begin
        if ((host_busy_tags() & 32'h00FF_FF00) == 0) queue_range(0, 8, 16, 400000, 1);
        wait_us(100);
      end
      wait_idle(60000, "the last hits");
      say($sformatf("%0d hits, mean %0.1f us, worst %0.1f us; %0d long reads, mean %0.1f us", host_completed(0),
                    host_mean_latency(0) / 1.0e6, host_worst_latency(0) / 1.0e6, host_completed(1),
                    host_mean_latency(1) / 1.0e6));
      report_link(1'b1);
      report_grants();
      check(host_completed(0) >= 16, "hits completed while the long misses ran");
    end
  endtask

  // write context teardown

  // end the run at the first failed step, because a hung abort holds every later one
  task automatic stop_on_failure();
    if (host_failed() > 0) begin
      say("a step failed, ending the run");
      finish_run();
    end
  endtask

  // Check that the abort has ended and freed the engine, over the UART.
  // RECOVERY_TIME is read only after a recovery, and the 9,000 core90 cycles
  // are the 100 us of the bound.
  task automatic check_abort_ended(realtime cause_at, bit recovery, string what);
    logic [31:0] value;
    bit ok;
    if (recovery) begin
      check(abort_done_at >= cause_at && abort_done_at - cause_at <= 100.0e6,
            $sformatf("engine abort_done within 100 us of %s, %0.1f us", what,
                      abort_done_at >= cause_at ? (abort_done_at - cause_at) / 1.0e6 : -1.0));
      u_uart.read_register(32'h2000_001C, value, ok);
      say($sformatf("RECOVERY_TIME %0d core90 cycles", value));
      check(ok && value <= 9000, $sformatf("RECOVERY_TIME %0d within the 9,000 cycles of the bound after %s",
                                            value, what));
    end
    u_uart.read_register(32'h2001_001C, value, ok);
    say($sformatf("engine STATUS %08h", value));
    check(ok && !value[0] && !value[2] && value[20:16] == 0,
          $sformatf("engine STATUS %08h after %s, no abort running and no slot held", value, what));
  endtask

  // a new queued write and a read of it
  task automatic serve_after(longint lba, string what);
    void'(host_queue(1, 8, lba, 4, 0));
    wait_idle(5000, {"queued write after ", what});
    void'(host_queue(0, 9, lba, 4, 0));
    wait_idle(5000, {"queued read after ", what});
    stop_on_failure();
  endtask

  // Withhold R_RDY once the device has sent the given number of FISes for a
  // queued write of 4 sectors, then take the line away.
  task automatic withheld_fis(int accepted, string waiting, string cause, longint lba);
    longint withheld = host_ready_withheld();
    realtime start;
    realtime cause_at;
    say($sformatf("queued write of 4 sectors, R_RDY withheld for the %s, then %s", waiting, cause));
    host_option("withhold_r_rdy", accepted);
    void'(host_queue(1, 0, lba, 4, 0));
    start = $realtime;
    waiting_for = {"X_RDY of the ", waiting};
    while (host_ready_withheld() == withheld && $realtime - start < 5.0e9) wait_us(2);
    check(host_ready_withheld() != withheld, {"the device waits with X_RDY for the ", waiting});
    wait_us(20);
    cause_at = $realtime;
    case (cause)
      "COMRESET": host_comreset($realtime);
      "a receive clock stop": begin
        host_device_reset($realtime);
        stop_clock("rx", 10);
      end
      "a fall of PHY ready": host_drop_ready($realtime);
      default: check(1'b0, {"unknown cause ", cause});
    endcase
    wait_linked(3000);
    wait_us(100);
    check_abort_ended(cause_at, 1'b1, cause);
    serve_after(lba, cause);
  endtask

  task automatic scenario_teardown_comreset();
    host_option("timeout_us", 5000);
    boot();
    withheld_fis(1, "DMA Setup", "COMRESET", 90000);
    withheld_fis(2, "DMA Activate", "COMRESET", 90100);
    withheld_fis(3, "second DMA Activate", "COMRESET", 90200);
  endtask

  task automatic scenario_teardown_line();
    host_option("timeout_us", 5000);
    boot();
    withheld_fis(2, "DMA Activate", "a receive clock stop", 90300);
    withheld_fis(2, "DMA Activate", "a fall of PHY ready", 90400);
  endtask

  // Firmware answers SRST by aborting every tag with COMMAND bit 0, and
  // sends the signature itself once SRST is clear.
  task automatic scenario_teardown_srst();
    realtime start;
    realtime srst_at;
    host_option("timeout_us", 5000);
    boot();
    say("queued write of 4 sectors, DMA Activate left without data, then SRST");
    host_option("withhold_data", 1);
    void'(host_queue(1, 0, 91000, 4, 0));
    start = $realtime;
    waiting_for = "the DMA Activate";
    while (host_activates() == 0 && $realtime - start < 5.0e9) wait_us(2);
    check(host_activates() != 0, "DMA Activate of the write within 5 ms");
    wait_us(20);
    srst_at = $realtime;
    host_option("software_reset", 1);
    wait_us(10);
    host_option("software_reset", 0);
    host_option("withhold_data", 0);
    wait_linked(1000);
    wait_us(100);
    check(engine_abort_event_at >= srst_at && engine_abort_event_at - srst_at <= 100.0e6,
          $sformatf("engine abort-done event within 100 us of SRST, %0.1f us",
                    engine_abort_event_at >= srst_at ? (engine_abort_event_at - srst_at) / 1.0e6 : -1.0));
    check_abort_ended(srst_at, 1'b0, "SRST");
    serve_after(91000, "SRST");
  endtask

  // The core's reads of EVENT_POP are steered to an unmapped system offset,
  // where they fault and pop nothing. This stands for firmware that has
  // stopped taking events, while it still serves commands. A force with the
  // bus address in its expression is taken once by Verilator, so the address
  // is forced and released on each change.
  bit steer_pops = 1'b0;

  always @(dut.u_ctl.u_bus.access_addr or steer_pops) begin
    if (steer_pops && dut.u_ctl.u_bus.access_addr == 20'h6_0004) force dut.bridge_addr = 20'h6_0100;
    else release dut.bridge_addr;
  end

  // One-dword Data FISes that no DMA Activate asked for fill the queue with
  // the engine's unexpected events.
  task automatic scenario_teardown_events();
    realtime start;
    realtime cause_at;
    host_option("timeout_us", 5000);
    boot();
    say("event pops of the core stopped, queue filled with unexpected Data FISes");
    steer_pops = 1'b1;
    waiting_for = "a full event queue";
    for (int round = 0; round < 40 && dut.u_core_regs.event_count != 512; round++) begin
      host_option("unsolicited_data", 32);
      while (!host_idle()) wait_us(2);
    end
    say($sformatf("%0d events waiting", dut.u_core_regs.event_count));
    check(dut.u_core_regs.event_count == 512, "event queue full at 512 events");
    say("queued write of 4 sectors into the full queue, COMRESET after its first frame is committed");
    void'(host_queue(1, 0, 92000, 4, 0));
    start = $realtime;
    waiting_for = "the first Data FIS";
    while (host_sectors_written() == 0 && $realtime - start < 5.0e9) wait_us(2);
    check(host_sectors_written() != 0, "first Data FIS of the write within 5 ms");
    wait_us(5);
    cause_at = $realtime;
    host_comreset($realtime);
    wait_linked(3000);
    wait_us(100);
    check_abort_ended(cause_at, 1'b1, "COMRESET with the event queue full");
    steer_pops = 1'b0;
    say("event pops of the core resumed");
    serve_after(92000, "COMRESET with the event queue full");
  endtask

  // read-only registers

  // A write of the inverted value must end with an error and change nothing.
  // The value is read first unless it is known.
  task automatic read_only(logic [31:0] address, string name, bit known = 1'b0, logic [31:0] value = '0);
    logic [31:0] after;
    bit ok;
    if (!known) begin
      u_uart.read_register(address, value, ok);
      check(ok, {name, " readable"});
    end
    uart_write(address, ~value, {"a write of the inverted value to ", name}, 1'b1);
    u_uart.read_register(address, after, ok);
    check(ok && after == value, $sformatf("%s still %08h after the write, reads %08h", name, value, after));
  endtask

  task automatic scenario_read_only_system();
    boot();
    say("writes to the read-only registers of region 6");
    read_only(32'h2006_0000, "EVENT_COUNT");
    uart_write(32'h2006_0004, 32'h0FFF_FFFF, "a write to EVENT_POP", 1'b1);
    read_only(32'h2006_0008, "EPOCH");
    read_only(32'h2006_000C, "DEVICE_ID", 1'b1, 32'h4844_4301);
  endtask

  task automatic scenario_read_only_regions();
    boot();
    say("writes to a read-only register of every other region");
    read_only(32'h1000_0000, "SYSTEM_ID", 1'b1, 32'h4844_4350);
    read_only(32'h2000_0008, "COMMAND_LEVEL", 1'b1, 32'h0);
    read_only(32'h2001_0020, "OPEN", 1'b1, 32'h0);
    read_only(32'h2002_0004, "SLOTS_HELD", 1'b1, 32'h0);
    read_only(32'h2003_0010, "RESPONSE_LEVEL", 1'b1, 32'h0);
    read_only(32'h2004_0004, "JOB_SPACE of actuator 0");
  endtask

  task automatic run_scenario(string name);
    case (name)
      "link":      scenario_link();
      "hits":      scenario_hits();
      "misses":    scenario_misses();
      "crc":       scenario_crc();
      "activate":  scenario_activate();
      "collision": scenario_collision();
      "comreset":  scenario_comreset();
      "reset_ctl50":    scenario_reset_ctl50();
      "reset_core90":   scenario_reset_core90();
      "reset_pll_a":    scenario_reset_pll_a();
      "reset_rings":    scenario_reset_rings();
      "reset_sdram125": scenario_reset_sdram125();
      "reset_tx75":     scenario_reset_tx75();
      "reset_rx75":     scenario_reset_rx75();
      "reset_nrz0":     scenario_reset_nrz0();
      "reset_nrz1":     scenario_reset_nrz1();
      "race":      scenario_race();
      "media":     scenario_media();
      "flush":     scenario_flush();
      "abort":     scenario_abort();
      "dma":       scenario_dma();
      "uart":      scenario_uart();
      "oob":       scenario_oob();
      "cominit_pairs": scenario_cominit_pairs();
      "link_errors": scenario_link_errors();
      "comreset_loaded": scenario_comreset_loaded();
      "stale":     scenario_stale();
      "dirty_restart": scenario_dirty_restart();
      "long_write": scenario_long_write();
      "full_rate":  scenario_full_rate();
      "mixed_rate": scenario_mixed_rate();
      "teardown_comreset": scenario_teardown_comreset();
      "teardown_line":     scenario_teardown_line();
      "teardown_srst":     scenario_teardown_srst();
      "teardown_events":   scenario_teardown_events();
      "read_only_system":  scenario_read_only_system();
      "read_only_regions": scenario_read_only_regions();
      default:     check(1'b0, {"unknown scenario ", name});
    endcase
  endtask

  string scenario;
  int limit_ms;

  // report and end the run, from the scenario or from its time limit
  task automatic finish_run();
    int passed;
    int failed;
    for (int n = 0; n < ACTUATORS; n++)
      check(media_bad_writes(n) == 0, $sformatf("channel %0d wrote only clean sectors", n));
    if (ACTUATORS < 2)
      check(idle_samples > 0 && idle_breaks == 0 && media_writes(1) == 0,
            $sformatf("channel 1 held at its idle levels over %0d samples", idle_samples));
    check(u_sdram.violations == 0, "SDRAM saw only legal commands");
    check(foreign_reads == 0, "the engine reads only slots it holds");
    check(late_grants == 0, $sformatf("every buffer bus grant within %0d cycles and the access port's", grant_bound));
    host_report();
    passed = host_passed();
    failed = host_failed();
    say($sformatf("scenario %s %s", scenario, failed == 0 ? "passed" : "FAILED"));
    $display("%0d passed, %0d failed", passed, failed);
    // A coverage run ends with $finish even on a failure, because $fatal
    // would not write the coverage file. The runner reads the summary line.
    if (failed != 0 && !$test$plusargs("no_fatal")) $fatal(1, "scenario %s failed", scenario);
    $finish;
  endtask

  initial begin
    int verbosity;

    if (!$value$plusargs("scenario=%s", scenario)) scenario = "link";
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("limit_ms=%d", limit_ms)) limit_ms = 600;
    void'($value$plusargs("full=%d", full));
    void'($value$plusargs("grant_bound=%d", grant_bound));
    host_create(seed, CAPACITY);
    host_option("lane", seed % 2);
    if ($value$plusargs("host_verbose=%d", verbosity)) host_option("verbose", verbosity);
    say($sformatf("scenario %s, seed %0d, %0d actuators", scenario, seed, ACTUATORS));
    run_scenario(scenario);
    finish_run();
  end

  // The limit runs in a process of its own, because a fork here does not
  // build with line coverage.
  initial begin
    #1;
    #(real'(limit_ms) * 1.0e9);
    check(1'b0, $sformatf("scenario ended by its %0d ms limit", limit_ms));
    finish_run();
  end

  // Progress line and watchdogs. A scenario step, a FIS on the link in
  // either direction and a UART byte count as progress.
  int progress_ms = 10;
  int stuck_s = 120;
  int wall_limit_s = 0;

  initial begin
    longint activity;
    longint seen = -1;
    realtime since = 0;
    realtime next_line;

    void'($value$plusargs("progress_ms=%d", progress_ms));
    void'($value$plusargs("stall_ms=%d", stall_ms));
    stall_default = stall_ms;
    void'($value$plusargs("stuck_s=%d", stuck_s));
    void'($value$plusargs("wall_limit_s=%d", wall_limit_s));
    host_watchdog(stuck_s, wall_limit_s);
    next_line = real'(progress_ms) * 1.0e9;
    forever begin
      #1.0e8;

      // progress line
      if (progress_ms > 0 && $realtime >= next_line) begin
        $display("[%10.3f us] progress: %0.0f s of wall time, tags open %08h, %0d FISes, firmware pc %05h",
                 $realtime / 1.0e6, host_wall_seconds(), host_open_tags(), host_frames(), dut.u_ctl.u_core.pc);
        next_line += real'(progress_ms) * 1.0e9;
      end

      // stall bound on simulated time
      activity = steps + host_frames() + longint'(u_uart.bytes_moved);
      if (activity != seen) begin
        seen = activity;
        since = $realtime;
      end else if ($realtime - since >= real'(stall_ms) * 1.0e9) begin
        check(1'b0, $sformatf("no scenario step, FIS or UART byte for %0d ms while waiting for %s", stall_ms,
                              waiting_for));
        finish_run();
      end

      // A command past its time-out holds up every later step, so the run
      // ends with it.
      if (host_timeouts() > 0) begin
        say("a command timed out, ending the run");
        finish_run();
      end
    end
  end
