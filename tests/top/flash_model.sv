// Configuration flash model

`timescale 1ps / 1ps

module flash_model #(
  parameter longint CAPACITY = 64'h0100_0000,
  parameter int SECTORS = 32,
  parameter int HEADS = 2,
  parameter int SECTOR_US = 60,
  parameter int TRACK_SEEK_US = 200,
  parameter int FULL_SEEK_US = 2000
) (
  input  logic cs_n,
  input  logic clock,
  input  logic mosi,
  output logic miso
);

  localparam logic [23:0] RECORD_ADDRESS = 24'hFF_0000;

  // manufacturing record, the rest of the flash reads as erased
  logic [7:0] record [128];

  task automatic put_word(int offset, logic [31:0] value);
    for (int i = 0; i < 4; i++) record[offset + i] = value[8*i +: 8];
  endtask

  task automatic put_text(int offset, int size, string text);
    for (int i = 0; i < size; i++) record[offset + i] = (i < text.len()) ? text[i] : 8'h20;
  endtask

  initial begin
    for (int i = 0; i < 128; i++) record[i] = 8'hFF;
    put_word(0, 32'h5243_4448);
    put_text(4, 20, "TB-0001");
    put_text(24, 8, "P0.1");
    put_text(32, 40, "DESENZANO-HDC ARCHIVAL DRIVE");
    put_word(72, CAPACITY[31:0]);
    put_word(76, CAPACITY[63:32]);
    put_word(80, SECTORS);
    put_word(84, HEADS);
    put_word(88, SECTOR_US);
    put_word(92, TRACK_SEEK_US);
    put_word(96, FULL_SEEK_US);
  end

  // SPI mode 0: READ (03h) and READ ID (9Fh)
  logic [7:0]  command;
  logic [23:0] address;
  logic [7:0]  shift_in;
  logic [7:0]  shift_out;
  int          bits;

  function automatic logic [7:0] byte_at(logic [23:0] where);
    if (where >= RECORD_ADDRESS && where < RECORD_ADDRESS + 128) return record[where - RECORD_ADDRESS];
    return 8'hFF;
  endfunction

  always @(negedge cs_n) begin
    bits = 0;
    miso = 1'b0;
    shift_out = '0;
  end

  always @(posedge clock) begin
    if (!cs_n) begin
      shift_in = {shift_in[6:0], mosi};
      bits++;
      if (bits == 8) command = shift_in;
      if (bits > 8 && bits <= 32 && command == 8'h03) address = {address[22:0], mosi};
    end
  end

  always @(negedge clock) begin
    if (!cs_n) begin
      if (bits % 8 == 0) begin
        if (command == 8'h9F && bits >= 8) shift_out = (bits == 8) ? 8'hEF : (bits == 16) ? 8'h40 : 8'h18;
        else if (command == 8'h03 && bits >= 32) shift_out = byte_at(address + 24'((bits - 32) / 8));
        else shift_out = 8'hFF;
      end
      miso = shift_out[7];
      shift_out = {shift_out[6:0], 1'b1};
    end
  end

endmodule
