// Control subsystem smoke test

`timescale 1ns / 1ps

module tb_ctl #(
  parameter string FIRMWARE_HEX = "core_test.hex",
  parameter string MODE = "core",
  parameter int    EXPECTED_CHECKS = 0,
  parameter int    PROTECT_END = 0,
  parameter int    BUS_FAULTS_ADDRESS = 0
);

  localparam real CTL_PERIOD = 20.0;
  localparam real CORE_PERIOD = 11.111;
  localparam real BIT_TIME = 434 * CTL_PERIOD;

  logic clk_ctl = 1'b0;
  logic clk_core = 1'b0;
  logic rst_ctl = 1'b1;
  logic rst_core = 1'b1;

  always #(CTL_PERIOD / 2) clk_ctl = ~clk_ctl;
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  int failures = 0;

  // device under test and a core90 side with only the system region
  logic        uart_rx = 1'b1;
  logic        uart_tx;
  logic        flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;
  logic        bridge_req, bridge_write, bridge_ack, bridge_error;
  logic [19:0] bridge_addr;
  logic [31:0] bridge_wdata, bridge_rdata;
  logic [31:0] clock_status = 32'h0000_0003;

  ctl_subsystem #(.FIRMWARE_HEX(FIRMWARE_HEX)) dut (
    .clk          (clk_ctl),
    .rst          (rst_ctl),
    .uart_rx      (uart_rx),
    .uart_tx      (uart_tx),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (flash_miso),
    .flash_wp_n   (flash_wp_n),
    .flash_hold_n (flash_hold_n),
    .bridge_req   (bridge_req),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_error (bridge_error),
    .bridge_rdata (bridge_rdata),
    .clock_status (clock_status)
  );

  logic        reg_valid, reg_write, reg_ack, reg_error;
  logic [19:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;

  reg_bridge u_bridge (
    .clk_ctl   (clk_ctl),
    .rst_ctl   (rst_ctl),
    .req       (bridge_req),
    .write     (bridge_write),
    .addr      (bridge_addr),
    .wdata     (bridge_wdata),
    .ack       (bridge_ack),
    .error     (bridge_error),
    .rdata     (bridge_rdata),
    .clk_core  (clk_core),
    .rst_core  (rst_core),
    .reg_valid (reg_valid),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_error (reg_error),
    .reg_rdata (reg_rdata)
  );

  logic [5:0]        unit_valid;
  logic              unit_write;
  logic [15:0]       unit_addr;
  logic [31:0]       unit_wdata;
  logic [5:0]        event_ready;

  core_regs u_core_regs (
    .clk         (clk_core),
    .rst         (rst_core),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_error   (reg_error),
    .reg_rdata   (reg_rdata),
    .unit_valid  (unit_valid),
    .unit_write  (unit_write),
    .unit_addr   (unit_addr),
    .unit_wdata  (unit_wdata),
    .unit_ack    (unit_valid),
    .unit_error  ('1),
    .unit_rdata  ('0),
    .event_valid ('0),
    .event_data  ('0),
    .event_ready (event_ready),
    .epoch       (4'd3)
  );

  // flash model: answers JEDEC ID (9Fh) with EF 40 18, reads as blank
  logic [7:0] flash_command;
  logic [23:0] flash_reply;
  int flash_bits;
  int flash_reads = 0;

  initial flash_miso = 1'b0;

  always @(negedge flash_cs_n) begin
    flash_bits = 0;
    flash_command = 8'd0;
    flash_reply = 24'hEF4018;
  end

  always @(posedge dut.flash_clock) begin
    if (!flash_cs_n && flash_bits < 8) flash_command = {flash_command[6:0], flash_mosi};
    if (!flash_cs_n) flash_bits++;
    if (!flash_cs_n && flash_bits == 8 && flash_command == 8'h03) flash_reads++;
  end

  always @(negedge dut.flash_clock) begin
    if (!flash_cs_n && flash_bits >= 8 && flash_command == 8'h9F) begin
      flash_miso <= #2 flash_reply[23];
      flash_reply = {flash_reply[22:0], 1'b0};
    end
  end

  // UART host side, 115,200 baud
  task automatic uart_send(input logic [7:0] value);
    uart_rx = 1'b0;
    #(BIT_TIME);
    for (int i = 0; i < 8; i++) begin
      uart_rx = value[i];
      #(BIT_TIME);
    end
    uart_rx = 1'b1;
    #(BIT_TIME);
  endtask

  task automatic uart_receive(output logic [7:0] value, input int timeout_bits, output bit timed_out);
    real waited;
    waited = 0;
    value = '0;
    timed_out = 1'b0;
    while (uart_tx !== 1'b0 && waited < BIT_TIME * timeout_bits) begin
      #(CTL_PERIOD);
      waited += CTL_PERIOD;
    end
    if (uart_tx !== 1'b0) begin
      timed_out = 1'b1;
      return;
    end
    #(BIT_TIME * 1.5);
    for (int i = 0; i < 8; i++) begin
      value[i] = uart_tx;
      #(BIT_TIME);
    end
    if (uart_tx !== 1'b1) begin
      $display("FAIL: UART stop bit missing");
      failures++;
    end
  endtask

  task automatic uart_word(input logic [31:0] value);
    for (int i = 0; i < 4; i++) uart_send(value[8*i +: 8]);
  endtask

  task automatic uart_write(input logic [31:0] address, input logic [31:0] value,
                            output logic [7:0] reply);
    bit timed_out;
    uart_send("W");
    uart_word(address);
    uart_word(value);
    uart_receive(reply, 2000, timed_out);
    if (timed_out) reply = 8'h00;
  endtask

  task automatic uart_read(input logic [31:0] address, output logic [7:0] reply,
                           output logic [31:0] value);
    bit timed_out;
    logic [7:0] data_byte;
    value = '0;
    uart_send("R");
    uart_word(address);
    uart_receive(reply, 2000, timed_out);
    if (timed_out) reply = 8'h00;
    if (reply == "D") begin
      for (int i = 0; i < 4; i++) begin
        uart_receive(data_byte, 20, timed_out);
        value[8*i +: 8] = data_byte;
      end
    end
  endtask

  task automatic expect_read(input string name, input logic [31:0] address,
                             input logic [7:0] expected_reply, input logic [31:0] expected_value);
    logic [7:0] reply;
    logic [31:0] value;
    uart_read(address, reply, value);
    if (reply !== expected_reply || (reply == "D" && value !== expected_value)) begin
      $display("FAIL: %s: read %08h answered %02h %08h, expected %02h %08h", name, address, reply,
               value, expected_reply, expected_value);
      failures++;
    end else begin
      $display("pass: %s: read %08h answered %c %08h", name, address, reply, value);
    end
  endtask

  task automatic expect_write(input string name, input logic [31:0] address, input logic [31:0] value,
                              input logic [7:0] expected_reply);
    logic [7:0] reply;
    uart_write(address, value, reply);
    if (reply !== expected_reply) begin
      $display("FAIL: %s: write %08h answered %02h, expected %02h", name, address, reply,
               expected_reply);
      failures++;
    end else begin
      $display("pass: %s: write %08h answered %c", name, address, reply);
    end
  endtask

  // wait for the core's report in SCRATCH0
  task automatic wait_report(input string name, input int cycles);
    int waited;
    waited = 0;
    while (dut.u_regs.scratch0[31:16] != 16'h600D && dut.u_regs.scratch0[31:16] != 16'hBAD0 &&
           waited < cycles) begin
      @(posedge clk_ctl);
      waited++;
    end
    if (dut.u_regs.scratch0[31:16] == 16'h600D &&
        (EXPECTED_CHECKS == 0 || int'(dut.u_regs.scratch0[15:0]) == EXPECTED_CHECKS)) begin
      $display("pass: %s: %0d checks in %0d cycles, %0d instructions", name,
               dut.u_regs.scratch0[15:0], waited, dut.u_core.minstret);
    end else if (dut.u_regs.scratch0[31:16] == 16'hBAD0) begin
      $display("FAIL: %s: check %0d failed (pc %08h, mcause %0d, mtval %08h)", name,
               dut.u_regs.scratch0[15:0], dut.u_core.pc, dut.u_core.mcause, dut.u_core.mtval);
      failures++;
    end else begin
      $display("FAIL: %s: no report after %0d cycles (SCRATCH0 %08h, pc %08h)", name, waited,
               dut.u_regs.scratch0, dut.u_core.pc);
      failures++;
    end
  endtask

  task automatic core_sequence;
    logic [7:0] reply;
    bit timed_out;

    // core self-test
    wait_report("core test", 200_000);

    // UART access to the system region through the bridge
    expect_read("device id", 32'h2006_000C, "D", 32'h4844_4301);
    expect_write("scratch write", 32'h2006_0010, 32'h1234_5678, "K");
    expect_read("scratch read", 32'h2006_0010, "D", 32'h1234_5678);
    expect_read("epoch", 32'h2006_0008, "D", 32'h0000_0003);
    expect_read("system id", 32'h1000_0000, "D", 32'h4844_4350);
    expect_read("unmapped core90", 32'h2006_0100, "E", 32'h0);
    expect_read("absent unit", 32'h2001_0000, "E", 32'h0);
    expect_read("outside window", 32'h2007_0000, "E", 32'h0);
    expect_read("core RAM", 32'h0000_0000, "E", 32'h0);
    expect_write("read-only", 32'h1000_0004, 32'h0, "E");

    uart_send("X");
    uart_receive(reply, 40, timed_out);
    if (timed_out || reply != "E") begin
      $display("FAIL: unknown request answered %02h", reply);
      failures++;
    end else begin
      $display("pass: unknown request answered E");
    end

    // a request with a gap of over 10 ms is dropped, the next one works
    uart_send("R");
    uart_send(8'h10);
    #(11_000_000);
    uart_receive(reply, 2, timed_out);
    if (!timed_out) begin
      $display("FAIL: dropped request answered %02h", reply);
      failures++;
    end
    expect_read("after gap", 32'h2006_000C, "D", 32'h4844_4301);

    // core90 in reset: the bridge times out
    rst_core = 1'b1;
    expect_read("core90 in reset", 32'h2006_000C, "E", 32'h0);
    @(posedge clk_core);
    rst_core = 1'b0;
    repeat (8) @(posedge clk_ctl);
    expect_read("core90 back", 32'h2006_000C, "D", 32'h4844_4301);

    // time bases against the simulation clock
    begin
      int first;
      int last;
      first = dut.u_regs.milliseconds;
      #(3_000_000);
      last = dut.u_regs.milliseconds;
      if (last - first < 2 || last - first > 4) begin
        $display("FAIL: MILLISECONDS advanced %0d in 3 ms", last - first);
        failures++;
      end else begin
        $display("pass: MILLISECONDS advanced %0d in 3 ms", last - first);
      end
    end
    expect_write("milliseconds read-only", 32'h1000_0018, 32'h0, "E");

    // flash JEDEC ID through FLASH_CONTROL and FLASH_DATA
    expect_write("flash select", 32'h1000_0040, 32'h0000_0101, "K");
    expect_write("flash command", 32'h1000_0044, 32'h0000_009F, "K");
    for (int i = 0; i < 3; i++) begin
      logic [31:0] expected;
      expected = (i == 0) ? 32'hEF : (i == 1) ? 32'h40 : 32'h18;
      expect_write("flash shift", 32'h1000_0044, 32'h0000_0000, "K");
      expect_read("flash byte", 32'h1000_0044, "D", expected);
    end
    expect_write("flash release", 32'h1000_0040, 32'h0000_0100, "K");
    if (flash_cs_n !== 1'b1 || flash_wp_n !== 1'b0 || flash_hold_n !== 1'b1) begin
      $display("FAIL: flash pins cs_n %b wp_n %b hold_n %b", flash_cs_n, flash_wp_n, flash_hold_n);
      failures++;
    end

    // hold the core, clear its report, release it: it must run again
    expect_write("core hold", 32'h1000_0038, 32'h1, "K");
    expect_write("clear report", 32'h1000_0030, 32'h0, "K");
    expect_read("report cleared", 32'h1000_0030, "D", 32'h0);
    expect_write("core release", 32'h1000_0038, 32'h0, "K");
    wait_report("core test after hold", 200_000);

    // Restart the core while its first bridge access waits on core90 in
    // reset: the late answer must not reach the restarted core. CORE_HOLD is
    // forced back to zero before its release because a released variable
    // keeps the forced value.
    expect_write("clear report", 32'h1000_0030, 32'h0, "K");
    rst_core = 1'b1;
    force dut.u_regs.core_hold = 1'b1;
    repeat (4) @(posedge clk_ctl);
    force dut.u_regs.core_hold = 1'b0;
    release dut.u_regs.core_hold;
    while (!(dut.u_bus.state != 0 && dut.u_bus.owner == 0)) @(posedge clk_ctl);
    $display("tb_ctl: core access in flight at %0t", $time);
    repeat (20) @(posedge clk_ctl);
    force dut.u_regs.core_hold = 1'b1;
    repeat (3) @(posedge clk_ctl);
    force dut.u_regs.core_hold = 1'b0;
    release dut.u_regs.core_hold;
    @(posedge clk_core);
    rst_core = 1'b0;
    wait_report("core test after a restart in mid-access", 200_000);

    // a ctl50 reset alone restarts the core as well
    rst_ctl = 1'b1;
    repeat (3) @(posedge clk_ctl);
    rst_ctl = 1'b0;
    wait_report("core test after ctl50 reset", 200_000);

  endtask

  // firmware boot: start-up, trap handling of absent units, bus sharing
  task automatic check_firmware(input string name);
    logic [31:0] faults;
    if (dut.u_regs.scratch1[31:16] == 16'hDEAD) begin
      $display("FAIL: %s: fatal trap, cause %0d at pc %08h", name, dut.u_regs.scratch1[7:0],
               dut.u_regs.scratch0);
      failures++;
    end else begin
      $display("pass: %s: no fatal trap", name);
    end
    if ({dut.u_regs.protect_limit, 2'b00} != 15'(PROTECT_END)) begin
      $display("FAIL: %s: PROTECT %08h, expected %08h", name, {dut.u_regs.protect_limit, 2'b00},
               PROTECT_END);
      failures++;
    end else begin
      $display("pass: %s: PROTECT set to %08h", name, PROTECT_END);
    end
    faults = dut.u_ram.memory[BUS_FAULTS_ADDRESS / 4];
    if (faults == 0) begin
      $display("FAIL: %s: no bus fault counted for the absent units", name);
      failures++;
    end else begin
      $display("pass: %s: %0d bus faults taken and skipped", name, faults);
    end
  endtask

  task automatic firmware_sequence;
    #(8_000_000);
    check_firmware("firmware boot");
    if (flash_reads == 0) begin
      $display("FAIL: firmware did not read the manufacturing record");
      failures++;
    end else begin
      $display("pass: firmware read the flash %0d times", flash_reads);
    end
    // SCRATCH belongs to this port, so a value written must survive the
    // firmware's own loop
    expect_write("scratch write under firmware", 32'h2006_0010, 32'hA5A5_0001, "K");
    #(2_000_000);
    expect_read("scratch read under firmware", 32'h2006_0010, "D", 32'hA5A5_0001);
    expect_read("device id under firmware", 32'h2006_000C, "D", 32'h4844_4301);

    // restart through CORE_HOLD
    expect_write("core hold", 32'h1000_0038, 32'h1, "K");
    expect_write("protect clear", 32'h1000_003C, 32'h0, "K");
    expect_write("core release", 32'h1000_0038, 32'h0, "K");
    #(8_000_000);
    check_firmware("firmware restart");
  endtask

  initial begin
    $display("tb_ctl: %s with %s", MODE, FIRMWARE_HEX);
    repeat (4) @(posedge clk_core);
    rst_core = 1'b0;
    repeat (4) @(posedge clk_ctl);
    rst_ctl = 1'b0;

    if (MODE == "firmware") firmware_sequence();
    else core_sequence();

    if (failures == 0) begin
      $display("tb_ctl: PASS");
      $finish;
    end else begin
      $display("tb_ctl: FAIL, %0d failures", failures);
      $fatal(1);
    end
  end

  initial begin
    #(200_000_000);
    $display("tb_ctl: FAIL, time-out");
    $fatal(1);
  end

endmodule
