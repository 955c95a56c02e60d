// Top-level scenarios

  localparam int ERROR_ABRT = 8'h04;
  localparam int ERROR_IDNF = 8'h10;
  localparam int ERROR_UNC  = 8'h40;

  localparam int INJECT_SYMBOLS = 0;
  localparam int INJECT_BURST   = 1;
  localparam int INJECT_SYNC    = 2;

  int full = 0;

  // common steps

  task automatic wait_linked(real limit_us);
    realtime start = $realtime;
    while (!host_linked() && $realtime - start < limit_us * 1.0e6) wait_us(2);
    check(host_linked() != 0, $sformatf("signature within %0.0f us", limit_us));
  endtask

  task automatic wait_idle(real limit_us, string what);
    realtime start = $realtime;
    while (!host_idle() && $realtime - start < limit_us * 1.0e6) wait_us(5);
    check(host_idle() != 0, $sformatf("%s finished within %0.0f us", what, limit_us));
    say($sformatf("%s took %0.1f us", what, ($realtime - start) / 1.0e6));
  endtask

  task automatic boot();
    say("waiting for the link and the signature");
    wait_linked(2000);
    host_identify();
    wait_idle(20000, "IDENTIFY after start-up");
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

  // Lock loss is forced on the lock net, and a domain alone is reset by
  // forcing its reset bridge, because nothing on the board resets one alone.
  task automatic hold_reset(string name, real microseconds);
    say($sformatf("holding %s in reset for %0.1f us", name, microseconds));
    case (name)
      "pll_a":   force dut.u_clk_rst.pll_a_lock = 1'b0;
      "pll_b":   force dut.u_clk_rst.pll_b_lock = 1'b0;
      "ctl50":   force dut.u_clk_rst.u_rst_ctl.async_rst = 1'b1;
      "core90":  force dut.u_clk_rst.u_rst_core.async_rst = 1'b1;
      default: check(1'b0, {"unknown reset ", name});
    endcase
    wait_us(microseconds);
    case (name)
      "pll_a":   release dut.u_clk_rst.pll_a_lock;
      "pll_b":   release dut.u_clk_rst.pll_b_lock;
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
    wait_idle(20000, "8 queued writes");
    queue_range(0, 8, 8, 1000, 3);
    wait_idle(20000, "8 queued reads that hit");
    say("reads and writes mixed on 16 tags");
    queue_range(1, 0, 8, 2000, 2);
    queue_range(0, 8, 8, 1000, 3);
    wait_idle(20000, "mixed queued reads and writes");
    queue_range(0, 16, 8, 2000, 2);
    wait_idle(20000, "reads of the second writes");
  endtask

  task automatic scenario_misses();
    boot();
    host_option("receive_hold", 8);
    say("queued reads that miss, 6 tags on two tracks");
    queue_range(0, 0, 6, 300, 4);
    wait_idle(40000, "6 queued reads that miss");
    if (ACTUATORS > 1) begin
      say("reads on both actuators at once");
      queue_range(0, 6, 4, 400, 4);
      queue_range(0, 10, 4, SPAN + 100, 4);
      wait_idle(40000, "reads on both actuators");
    end
  endtask

  task automatic scenario_crc();
    boot();
    say("writes, then a write whose second Data FIS has a bad CRC");
    queue_range(1, 0, 1, 5000, 6);
    wait_idle(20000, "first write");
    host_corrupt(1, 1);
    void'(host_queue(1, 1, 5000, 6, 0));
    wait_idle(20000, "write with a bad CRC and the NCQ error path");
    check(host_log_tag() == 1 && host_log_error() == ERROR_ABRT, "log 10h names the failed tag with ABRT");
    say("reading back: sectors of the bad FIS keep their old data");
    void'(host_queue(0, 2, 5000, 6, 0));
    wait_idle(20000, "read back");
  endtask

  task automatic scenario_activate();
    boot();
    say("queued writes with Auto-Activate disabled");
    queue_range(1, 0, 4, 7000, 5);
    wait_idle(20000, "writes without Auto-Activate");
    host_set_features(8'h10, 8'h02);
    say("queued writes with Auto-Activate enabled");
    queue_range(1, 4, 4, 7100, 5);
    wait_idle(20000, "writes with Auto-Activate");
    queue_range(0, 8, 4, 7000, 5);
    queue_range(0, 12, 4, 7100, 5);
    wait_idle(20000, "reads of both");
  endtask

  task automatic scenario_collision();
    boot();
    say("reads whose Set Device Bits meet a new command, sweeping the command's start");
    for (int offset = 0; offset < 24; offset++) begin
      host_collide(offset);
      void'(host_queue(0, 0, 9000, 1, 0));
      void'(host_queue(0, 1, 9001, 1, 0));
      wait_idle(5000, $sformatf("collision sweep %0d", offset));
    end
    say($sformatf("%0d X_RDY collisions seen", host_collisions()));
    check(host_collisions() > 0, "at least one X_RDY collision happened");
  endtask

  task automatic comreset_once(int direction, int position, longint lba);
    say($sformatf("COMRESET at dword %0d of a %s Data FIS", position, direction == 0 ? "host" : "device"));
    host_arm_comreset(direction, position);
    void'(host_queue(direction == 0 ? 1 : 0, 3, lba, 4, 0));
    wait_linked(3000);
    host_identify();
    wait_idle(20000, "recovery and IDENTIFY");
    void'(host_queue(0, 4, lba, 4, 0));
    wait_idle(20000, "read after the COMRESET");
  endtask

  task automatic scenario_comreset();
    boot();
    queue_range(1, 0, 1, 11000, 4);
    wait_idle(20000, "first write");
    comreset_once(0, 1, 11000);
    comreset_once(0, 700, 11000);
    comreset_once(0, 2048, 11000);
    comreset_once(1, 1, 11000);
    comreset_once(1, 1500, 11000);
    say($sformatf("worst abort %0.2f us, worst signature %0.2f us after the later of detection and PHY ready",
                  host_worst_abort() / 1.0e6, host_worst_signature() / 1.0e6));
    check(host_recoveries() >= 5, "every COMRESET measured");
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
      default:     check(1'b0, {"unknown scenario ", name});
    endcase
  endtask

  initial begin
    string scenario;
    int seed;
    int limit_ms;
    int passed;
    int failed;

    if (!$value$plusargs("scenario=%s", scenario)) scenario = "link";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("limit_ms=%d", limit_ms)) limit_ms = 200;
    void'($value$plusargs("full=%d", full));
    host_create(seed, CAPACITY);
    host_option("lane", seed % 2);
    say($sformatf("scenario %s, seed %0d, %0d actuators", scenario, seed, ACTUATORS));

    fork
      run_scenario(scenario);
      begin
        #(real'(limit_ms) * 1.0e9);
        check(1'b0, $sformatf("scenario ended by its %0d ms limit", limit_ms));
      end
    join_any

    for (int n = 0; n < ACTUATORS; n++)
      check(media_bad_writes(n) == 0, $sformatf("channel %0d wrote only clean sectors", n));
    check(u_sdram.violations == 0, "SDRAM saw only legal commands");
    host_report();
    passed = host_passed();
    failed = host_failed();
    say($sformatf("scenario %s %s", scenario, failed == 0 ? "passed" : "FAILED"));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "scenario %s failed", scenario);
    $finish;
  end
