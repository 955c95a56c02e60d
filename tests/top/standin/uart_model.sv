// UART stand-in

`timescale 1ps / 1ps

module uart_model (
  output logic tx,
  input  logic rx
);

  localparam realtime BIT_TIME = 1.0e12 / 115200.0;

  initial tx = 1'b1;

  task automatic send_byte(input logic [7:0] value);
    tx = 1'b0;
    #(BIT_TIME);
    for (int i = 0; i < 8; i++) begin
      tx = value[i];
      #(BIT_TIME);
    end
    tx = 1'b1;
    #(BIT_TIME);
  endtask

  // receive one byte, or give up after the timeout
  task automatic receive_byte(output logic [7:0] value, output bit ok, input realtime timeout);
    realtime start = $realtime;
    ok = 1'b0;
    value = '0;
    while (rx && $realtime - start < timeout) #(BIT_TIME / 16);
    if (rx) return;
    #(BIT_TIME * 1.5);
    for (int i = 0; i < 8; i++) begin
      value[i] = rx;
      #(BIT_TIME);
    end
    ok = rx;
  endtask

  task automatic send_word(input logic [31:0] value);
    for (int i = 0; i < 4; i++) send_byte(value[8*i +: 8]);
  endtask

  // 'W' address data, answered 'K' or 'E'
  task automatic write_register(input logic [31:0] address, input logic [31:0] data, output bit ok);
    logic [7:0] reply;
    bit received;
    fork
      begin
        send_byte(8'h57);
        send_word(address);
        send_word(data);
      end
      receive_byte(reply, received, BIT_TIME * 150);
    join
    ok = received && reply == 8'h4B;
  endtask

  // 'R' address, answered 'D' and four bytes, or 'E'
  task automatic read_register(input logic [31:0] address, output logic [31:0] data, output bit ok);
    logic [7:0] reply;
    logic [7:0] value;
    bit received;
    data = '0;
    fork
      begin
        send_byte(8'h52);
        send_word(address);
      end
      receive_byte(reply, received, BIT_TIME * 120);
    join
    ok = received && reply == 8'h44;
    if (!ok) return;
    for (int i = 0; i < 4; i++) begin
      receive_byte(value, received, BIT_TIME * 20);
      ok &= received;
      data[8*i +: 8] = value;
    end
  endtask

endmodule
