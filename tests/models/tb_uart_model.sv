// UART model self-test

`timescale 1ps / 1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */

module tb_uart_model;

  import uart_model_types::*;

  // loopback pair
  logic loop_a, loop_b;

  uart_model u_left (.tx(loop_a), .rx(loop_b));
  uart_model u_right (.tx(loop_b), .rx(loop_a));

  // the manufacturing port and a register responder at 50 MHz
  logic clk = 1'b0;
  logic rst = 1'b1;

  initial forever #10_000 clk = ~clk;

  logic        host_tx, port_tx;
  logic        bus_req, bus_write, busy;
  logic [31:0] bus_addr, bus_wdata;
  logic        bus_ack = 1'b0;
  logic        bus_error = 1'b0;
  logic [31:0] bus_rdata = '0;

  uart_model u_host (.tx(host_tx), .rx(port_tx));

  ctl_uart u_port (
    .clk (clk), .rst (rst), .uart_rx (host_tx), .uart_tx (port_tx),
    .bus_req (bus_req), .bus_write (bus_write), .bus_addr (bus_addr), .bus_wdata (bus_wdata),
    .bus_ack (bus_ack), .bus_error (bus_error), .bus_rdata (bus_rdata), .busy (busy)
  );

  // Answer on falling edges, so the acknowledge covers exactly one rising
  // edge of the port whatever order this simulator runs the processes in.
  logic [31:0] registers [16];
  int          accesses = 0;

  always @(negedge clk) begin
    if (bus_ack) begin
      bus_ack = 1'b0;
    end else if (bus_req) begin
      accesses++;
      bus_ack = 1'b1;
      bus_error = bus_addr[31:6] != 0;
      if (!bus_error && bus_write) registers[bus_addr[5:2]] = bus_wdata;
      bus_rdata = bus_error ? 32'h0 : registers[bus_addr[5:2]];
    end
  end

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("tb_uart_model: FAIL: %s", what);
    end
  endtask

  logic [7:0]   value;
  bit           ok;
  logic [31:0]  data;
  real          rate_ppm;

  initial begin
    for (int i = 0; i < 16; i++) registers[i] = 32'h0;

    $display("tb_uart_model: loopback");
    #(100.0e6);
    fork
      for (int i = 0; i < 8; i++) u_left.send_byte(8'(8'h35 * i + 1));
      for (int i = 0; i < 8; i++) u_right.send_byte(8'(8'hC3 ^ i));
    join
    for (int i = 0; i < 8; i++) begin
      u_right.receive_byte(value, ok);
      check(ok && value == 8'(8'h35 * i + 1), $sformatf("byte %0d left to right", i));
      u_left.receive_byte(value, ok);
      check(ok && value == 8'(8'hC3 ^ i), $sformatf("byte %0d right to left", i));
    end
    u_left.set_rate_error(20_000.0);
    u_left.send_byte(8'hA5);
    u_right.receive_byte(value, ok);
    check(ok && value == 8'hA5, "2 % fast still received");
    u_left.set_rate_error(0.0);
    check(u_left.framing_errors == 0 && u_right.framing_errors == 0, "no framing error");
    u_left.send_broken_byte(8'h5A);
    u_right.receive_byte(value, ok, 2.0 * u_right.bit_time);
    check(!ok && u_right.framing_errors == 1, "byte without its stop bit counted as a framing error");

    // +uart_rate_ppm puts the host off rate, to see the requests fail
    if ($value$plusargs("uart_rate_ppm=%f", rate_ppm)) begin
      $display("tb_uart_model: host at %0.0f ppm", rate_ppm);
      u_host.set_rate_error(rate_ppm);
    end

    $display("tb_uart_model: requests to the manufacturing port");
    repeat (10) @(posedge clk);
    rst = 1'b0;
    repeat (10) @(posedge clk);
    u_host.write_register(32'h0000_0014, 32'hCAFE_0123, ok);
    check(ok && u_host.result == UART_OK, $sformatf("write answered K, result %0d", u_host.result));
    check(registers[5] == 32'hCAFE_0123, "write reached the register");
    u_host.read_register(32'h0000_0014, data, ok);
    check(ok && data == 32'hCAFE_0123, $sformatf("read answered D %h", data));
    u_host.read_register(32'h0001_0000, data, ok);
    check(!ok && u_host.result == UART_ERROR, "error response answered E");
    u_host.write_register(32'h0001_0000, 32'h1, ok);
    check(!ok && u_host.result == UART_ERROR, "write error answered E");
    u_host.flush();
    u_host.send_byte(8'h3F);
    u_host.receive_byte(value, ok);
    check(ok && value == 8'h45, "unknown request answered E");
    check(accesses == 4, $sformatf("four bus accesses, %0d seen", accesses));

    $display("tb_uart_model: a request left unfinished");
    u_host.flush();
    u_host.send_byte(8'h52);
    u_host.send_byte(8'h14);
    #(12.0e9);
    u_host.read_register(32'h0000_0014, data, ok);
    check(ok && data == 32'hCAFE_0123, "request after a 12 ms gap starts afresh");

    $display("tb_uart_model: a byte without its stop bit before a request");
    u_host.flush();
    u_host.send_broken_byte(8'h52);
    u_host.read_register(32'h0000_0014, data, ok);
    check(ok && data == 32'hCAFE_0123, "the port dropped the byte and answered the request after it");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_uart_model: failed");
    $finish;
  end

endmodule
