// Manufacturing UART model

`timescale 1ps / 1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */

package uart_model_types;

  typedef enum int {
    UART_OK,
    UART_ERROR,
    UART_NO_REPLY,
    UART_GARBLED
  } uart_result_t;

endpackage

module uart_model
  import uart_model_types::*;
#(
  parameter int  BAUD = 115_200,
  // longest wait for a reply byte, about 100 byte times
  parameter real REPLY_TIMEOUT = 10.0e9
) (
  output logic tx,
  input  logic rx
);

  // a settable rate error lets a test push the receiver's tolerance
  real bit_time = 1.0e12 / BAUD;
  real gap = 0;

  task automatic set_rate_error(real ppm);
    bit_time = 1.0e12 / (BAUD * (1.0 + ppm * 1.0e-6));
  endtask

  // idle time inserted after every byte sent
  task automatic set_gap(real picoseconds);
    gap = picoseconds;
  endtask

  // bytes on either line, for a testbench's progress watchdog
  int bytes_moved = 0;

  // transmitter, 8N1, least significant bit first
  initial tx = 1'b1;

  task automatic send_byte(logic [7:0] value);
    bytes_moved++;
    // a receiver sees no start bit on a line that was never idle
    if ($realtime < bit_time) #(bit_time);
    tx = 1'b0;
    #(bit_time);
    for (int i = 0; i < 8; i++) begin
      tx = value[i];
      #(bit_time);
    end
    tx = 1'b1;
    #(bit_time);
    if (gap > 0) #(gap);
  endtask

  // A byte whose stop bit is low. The line returns high three quarters into
  // the stop bit, so a receiver that samples its middle drops the byte and
  // sees no new start bit after it.
  task automatic send_broken_byte(logic [7:0] value);
    bytes_moved++;
    tx = 1'b0;
    #(bit_time);
    for (int i = 0; i < 8; i++) begin
      tx = value[i];
      #(bit_time);
    end
    tx = 1'b0;
    #(bit_time * 0.75);
    tx = 1'b1;
    #(bit_time * 2.0);
  endtask

  // receiver: sample the middle of each bit, drop a byte without its stop bit
  logic [7:0] received [$];
  int         framing_errors = 0;

  initial begin
    forever begin
      logic [7:0] value;
      @(negedge rx);
      #(bit_time / 2);
      if (rx) continue;
      for (int i = 0; i < 8; i++) begin
        #(bit_time);
        value[i] = rx;
      end
      #(bit_time);
      bytes_moved++;
      if (rx) received.push_back(value);
      else framing_errors++;
    end
  end

  task automatic flush();
    received.delete();
  endtask

  task automatic receive_byte(output logic [7:0] value, output bit ok, input realtime timeout = REPLY_TIMEOUT);
    realtime limit;
    limit = $realtime + timeout;
    ok = 1'b0;
    value = '0;
    while (received.size() == 0 && $realtime < limit) #(bit_time);
    if (received.size() == 0) return;
    value = received.pop_front();
    ok = 1'b1;
  endtask

  task automatic send_word(logic [31:0] word);
    for (int b = 0; b < 4; b++) send_byte(word[8*b +: 8]);
  endtask

  // outcome of the last request, beyond the ok flag
  uart_result_t result = UART_OK;

  // 'W', address and data, answered by 'K' or 'E'; ok means K
  task automatic write_register(logic [31:0] address, logic [31:0] data, output bit ok);
    logic [7:0] reply;
    bit received_one;
    flush();
    send_byte(8'h57);
    send_word(address);
    send_word(data);
    receive_byte(reply, received_one);
    if (!received_one) result = UART_NO_REPLY;
    else if (reply == 8'h4B) result = UART_OK;
    else if (reply == 8'h45) result = UART_ERROR;
    else result = UART_GARBLED;
    ok = result == UART_OK;
  endtask

  // 'R' and address, answered by 'D' and the data, or 'E'; ok means D
  task automatic read_register(logic [31:0] address, output logic [31:0] data, output bit ok);
    logic [7:0] reply;
    bit received_one;
    data = '0;
    ok = 1'b0;
    flush();
    send_byte(8'h52);
    send_word(address);
    receive_byte(reply, received_one);
    if (!received_one) begin
      result = UART_NO_REPLY;
      return;
    end
    if (reply == 8'h45) begin
      result = UART_ERROR;
      return;
    end
    if (reply != 8'h44) begin
      result = UART_GARBLED;
      return;
    end
    for (int b = 0; b < 4; b++) begin
      receive_byte(reply, received_one);
      if (!received_one) begin
        result = UART_NO_REPLY;
        return;
      end
      data[8*b +: 8] = reply;
    end
    result = UART_OK;
    ok = 1'b1;
  endtask

endmodule
