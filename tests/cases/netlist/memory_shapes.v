// Memories in every EBR shape, for the cell model self-test

module memory_shape #(
  parameter WIDTH = 9,
  parameter DEPTH_BITS = 11
) (
  input                       clk,
  input                       write_enable,
  input      [DEPTH_BITS-1:0] write_address,
  input      [WIDTH-1:0]      write_data,
  input      [DEPTH_BITS-1:0] read_address,
  output reg [WIDTH-1:0]      read_data
);

  reg [WIDTH-1:0] memory [0:(1 << DEPTH_BITS) - 1];

  // fill with a pattern that differs in every bit position
  integer i;
  initial begin
    for (i = 0; i < (1 << DEPTH_BITS); i = i + 1)
      memory[i] = {4{i[8:0] * 9'd37 + 9'd5}} ^ {WIDTH{i[DEPTH_BITS-1]}};
  end

  always @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  always @(posedge clk) begin
    read_data <= memory[read_address];
  end

endmodule

// one port that reads the old word while it writes
module memory_single_port (
  input            clk,
  input            write_enable,
  input     [10:0] address,
  input      [8:0] write_data,
  output reg [8:0] read_data
);

  reg [8:0] memory [0:2047];

  integer i;
  initial begin
    for (i = 0; i < 2048; i = i + 1) memory[i] = i[8:0] ^ 9'h0a5;
  end

  always @(posedge clk) begin
    if (write_enable) memory[address] <= write_data;
    read_data <= memory[address];
  end

endmodule

module memory_shapes (
  input         clk,
  input   [5:0] write_enable,
  input  [13:0] write_address,
  input  [35:0] write_data,
  input  [13:0] read_address,
  output [69:0] read_data,
  input         single_write,
  output  [8:0] single_data
);

  memory_shape #(.WIDTH(1), .DEPTH_BITS(14)) u_width1 (
    clk, write_enable[0], write_address[13:0], write_data[0:0], read_address[13:0], read_data[0:0]);
  memory_shape #(.WIDTH(2), .DEPTH_BITS(13)) u_width2 (
    clk, write_enable[1], write_address[12:0], write_data[1:0], read_address[12:0], read_data[2:1]);
  memory_shape #(.WIDTH(4), .DEPTH_BITS(12)) u_width4 (
    clk, write_enable[2], write_address[11:0], write_data[3:0], read_address[11:0], read_data[6:3]);
  memory_shape #(.WIDTH(9), .DEPTH_BITS(11)) u_width9 (
    clk, write_enable[3], write_address[10:0], write_data[8:0], read_address[10:0], read_data[15:7]);
  memory_shape #(.WIDTH(18), .DEPTH_BITS(10)) u_width18 (
    clk, write_enable[4], write_address[9:0], write_data[17:0], read_address[9:0], read_data[33:16]);
  memory_shape #(.WIDTH(36), .DEPTH_BITS(9)) u_width36 (
    clk, write_enable[5], write_address[8:0], write_data[35:0], read_address[8:0], read_data[69:34]);

  memory_single_port u_single (clk, single_write, write_address[10:0], write_data[8:0], single_data);

endmodule
