// Cell models for the netlist reset check

`timescale 1ps / 1ps

// Fabric flip-flop that starts unknown. The yosys model loads every flop
// with its set or reset value at time zero, which would hide a flop whose
// reset is missing. START is "CONFIGURED" only for the few registers that
// the RTL initialises through the configuration; a plusarg
// +start_<CONFIG_NAME>=<value> can give such a register another start.
module netlist_ff (
  input      CLK,
  input      LSR,
  input      CE,
  input      DI,
  input      M,
  output reg Q
);

  parameter GSR = "ENABLED";
  parameter [127:0] CEMUX = "1";
  parameter CLKMUX = "CLK";
  parameter LSRMUX = "LSR";
  parameter SRMODE = "LSR_OVER_CE";
  parameter REGSET = "RESET";
  parameter [127:0] LSRMODE = "LSR";
  parameter START = "UNKNOWN";
  parameter CONFIG_NAME = "";
  parameter CONFIG_BIT = 0;

  localparam SET_VALUE = (REGSET == "SET") ? 1'b1 : 1'b0;

  // Plain expressions instead of generate blocks, because Icarus takes
  // minutes to elaborate generate blocks in tens of thousands of flops.
  wire enable = (CEMUX == "1") ? 1'b1 : (CEMUX == "0") ? 1'b0 : (CEMUX == "INV") ? ~CE : CE;
  wire async_reset = (SRMODE == "ASYNC") ? LSR : 1'b0;
  wire clock = (CLKMUX == "INV") ? ~CLK : CLK;

  integer start_value;

  initial begin
    if (LSRMODE != "LSR" || LSRMUX == "INV") begin
      $display("FATAL: %m: LSRMODE %0s, LSRMUX %0s are not modelled", LSRMODE, LSRMUX);
      $finish(2);
    end
    Q = 1'bx;
    if (START == "CONFIGURED") begin
      Q = SET_VALUE;
      if ($value$plusargs({"start_", CONFIG_NAME, "=%d"}, start_value)) Q = start_value[CONFIG_BIT];
    end
  end

  // Nothing can change at the next edge: the reset holds a flop that is
  // already at its set value, or the data equals the flop or is not enabled.
  wire idle = (LSR === 1'b0) ? (enable === 1'b0 || DI === Q) : (LSR === 1'b1 && Q === SET_VALUE);

  reg value;

  task update;
    begin
      if (LSR === 1'b1) begin
        value = SET_VALUE;
      end else begin
        if (enable === 1'b1) value = DI;
        else if (enable === 1'b0 || DI === Q) value = Q;
        else value = 1'bx;
        if (LSR !== 1'b0 && value !== SET_VALUE) value = 1'bx;
      end
      if (value !== Q) Q <= value;
    end
  endtask

  // Sleep while idle instead of waking at every clock edge, which halves
  // the run time of a design that sits in reset or waits. An asynchronous
  // reset acts without waiting for the clock. Only one event control may
  // name the clock: Icarus compares every pair of event controls on a net,
  // and a second one made the dual build take five minutes to compile.
  always begin
    wait (!idle);
    if (SRMODE == "ASYNC" && LSR !== 1'b0) begin
      update;
      @(async_reset or Q or DI or enable);
    end else begin
      @(posedge clock or posedge async_reset);
      update;
    end
  end

endmodule

// EBR block RAM, widths 1 to 18 on each port and 36 with port A writing and
// port B reading. The contents start at INITVAL as configuration loads them,
// the output latches start unknown. The yosys model of this cell is an empty
// black box.
module netlist_ebr (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8,
         DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3,
         ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8,
         DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8,
         DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3,
         ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8,
         DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";

  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0;
  parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0;
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0;
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0;
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0;
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0;
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0;
  parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0;
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0;
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0;
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0;
  parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0;
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0;
  parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0;
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0;
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0;

  localparam WIDE = (DATA_WIDTH_A == 36) || (DATA_WIDTH_B == 36);

  // 1,024 words of 18 bits, as INITVAL holds them
  reg [17:0] words [0:1023];

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                           ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                           ADB4, ADB3, ADB2, ADB1, ADB0};

  wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

  // chip select against its decode string, e.g. "0b101"
  function select_match(input [39:0] decode, input [2:0] select);
    integer k;
    reg [2:0] wanted;
    begin
      for (k = 0; k < 3; k = k + 1) wanted[k] = (decode[8*k +: 8] == "1");
      select_match = (select === wanted) ? 1'b1 : (^select === 1'bx) ? 1'bx : 1'b0;
    end
  endfunction

  wire enable_a = CEA & select_match(CSDECODE_A, {CSA2, CSA1, CSA0});
  wire enable_b = CEB & select_match(CSDECODE_B, {CSB2, CSB1, CSB0});

  // load the configuration contents
  integer row;
  integer column;
  reg [319:0] init_row;

  initial begin
    if (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG" || REGMODE_B != "NOREG" && REGMODE_B != "OUTREG") begin
      $display("FATAL: %m: register mode %0s/%0s is not modelled", REGMODE_A, REGMODE_B);
      $finish(2);
    end
    if (WIDE && (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36)) begin
      $display("FATAL: %m: widths %0d/%0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
      $finish(2);
    end
    for (row = 0; row < 64; row = row + 1) begin
      case (row)
        'h00: init_row = INITVAL_00; 'h01: init_row = INITVAL_01; 'h02: init_row = INITVAL_02; 'h03: init_row = INITVAL_03;
        'h04: init_row = INITVAL_04; 'h05: init_row = INITVAL_05; 'h06: init_row = INITVAL_06; 'h07: init_row = INITVAL_07;
        'h08: init_row = INITVAL_08; 'h09: init_row = INITVAL_09; 'h0A: init_row = INITVAL_0A; 'h0B: init_row = INITVAL_0B;
        'h0C: init_row = INITVAL_0C; 'h0D: init_row = INITVAL_0D; 'h0E: init_row = INITVAL_0E; 'h0F: init_row = INITVAL_0F;
        'h10: init_row = INITVAL_10; 'h11: init_row = INITVAL_11; 'h12: init_row = INITVAL_12; 'h13: init_row = INITVAL_13;
        'h14: init_row = INITVAL_14; 'h15: init_row = INITVAL_15; 'h16: init_row = INITVAL_16; 'h17: init_row = INITVAL_17;
        'h18: init_row = INITVAL_18; 'h19: init_row = INITVAL_19; 'h1A: init_row = INITVAL_1A; 'h1B: init_row = INITVAL_1B;
        'h1C: init_row = INITVAL_1C; 'h1D: init_row = INITVAL_1D; 'h1E: init_row = INITVAL_1E; 'h1F: init_row = INITVAL_1F;
        'h20: init_row = INITVAL_20; 'h21: init_row = INITVAL_21; 'h22: init_row = INITVAL_22; 'h23: init_row = INITVAL_23;
        'h24: init_row = INITVAL_24; 'h25: init_row = INITVAL_25; 'h26: init_row = INITVAL_26; 'h27: init_row = INITVAL_27;
        'h28: init_row = INITVAL_28; 'h29: init_row = INITVAL_29; 'h2A: init_row = INITVAL_2A; 'h2B: init_row = INITVAL_2B;
        'h2C: init_row = INITVAL_2C; 'h2D: init_row = INITVAL_2D; 'h2E: init_row = INITVAL_2E; 'h2F: init_row = INITVAL_2F;
        'h30: init_row = INITVAL_30; 'h31: init_row = INITVAL_31; 'h32: init_row = INITVAL_32; 'h33: init_row = INITVAL_33;
        'h34: init_row = INITVAL_34; 'h35: init_row = INITVAL_35; 'h36: init_row = INITVAL_36; 'h37: init_row = INITVAL_37;
        'h38: init_row = INITVAL_38; 'h39: init_row = INITVAL_39; 'h3A: init_row = INITVAL_3A; 'h3B: init_row = INITVAL_3B;
        'h3C: init_row = INITVAL_3C; 'h3D: init_row = INITVAL_3D; 'h3E: init_row = INITVAL_3E; default: init_row = INITVAL_3F;
      endcase
      for (column = 0; column < 16; column = column + 1)
        words[row * 16 + column] = init_row[column * 20 +: 18];
    end
  end

  // Narrow widths leave out the two ninth bits of each word, so bit n of the
  // 16,384-bit space sits at byte n/8, bit n%8, and byte b at word b/2,
  // offset 9*(b%2).
  function integer bit_position(input integer width, input integer index, input integer bit_number);
    integer byte_index;
    integer offset;
    begin
      if (width >= 9) begin
        bit_position = index * width + bit_number;
      end else begin
        byte_index = (index * width + bit_number) / 8;
        offset = (index * width + bit_number) % 8;
        bit_position = (byte_index / 2) * 18 + (byte_index % 2) * 9 + offset;
      end
    end
  endfunction

  // word address of a port, from the top address bits
  function integer word_index(input integer width, input [13:0] address);
    case (width)
      1: word_index = address;
      2: word_index = address[13:1];
      4: word_index = address[13:2];
      9: word_index = address[13:3];
      18: word_index = address[13:4];
      default: word_index = address[13:5];
    endcase
  endfunction

  function address_known(input integer width, input [13:0] address);
    case (width)
      1: address_known = ^address !== 1'bx;
      2: address_known = ^address[13:1] !== 1'bx;
      4: address_known = ^address[13:2] !== 1'bx;
      9: address_known = ^address[13:3] !== 1'bx;
      18: address_known = ^address[13:4] !== 1'bx;
      default: address_known = ^address[13:5] !== 1'bx;
    endcase
  endfunction

  function [35:0] read_word(input integer width, input [13:0] address);
    integer k;
    integer index;
    integer position;
    begin
      read_word = {36{1'bx}};
      if (address_known(width, address)) begin
        index = word_index(width, address);
        read_word = 36'd0;
        case (width)
          36: read_word = {words[2 * index + 1], words[2 * index]};
          18: read_word[17:0] = words[index];
          9: read_word[8:0] = index[0] ? words[index / 2][17:9] : words[index / 2][8:0];
          default:
            for (k = 0; k < width; k = k + 1) begin
              position = bit_position(width, index, k);
              read_word[k] = words[position / 18][position % 18];
            end
        endcase
      end
    end
  endfunction

  // Write a 9-bit byte of a word.
  task write_byte(input integer word, input integer half, input [8:0] data, input enable);
    begin
      if (enable === 1'b1) begin
        if (half == 0) words[word][8:0] <= data;
        else words[word][17:9] <= data;
      end else if (enable !== 1'b0) begin
        if (half == 0) words[word][8:0] <= 9'bx;
        else words[word][17:9] <= 9'bx;
      end
    end
  endtask

  // Write with byte enables on the low address bits (18 and 36 wide). An
  // unknown address or enable leaves every bit it could reach unknown.
  task write_word(input integer width, input [13:0] address, input [35:0] data, input enable);
    integer k;
    integer index;
    integer position;
    begin
      index = word_index(width, address);
      if (!address_known(width, address)) begin
        for (k = 0; k < 1024; k = k + 1) words[k] <= {18{1'bx}};
      end else begin
        case (width)
          36: begin
            write_byte(2 * index, 0, data[8:0], enable & address[0]);
            write_byte(2 * index, 1, data[17:9], enable & address[1]);
            write_byte(2 * index + 1, 0, data[26:18], enable & address[2]);
            write_byte(2 * index + 1, 1, data[35:27], enable & address[3]);
          end
          18: begin
            write_byte(index, 0, data[8:0], enable & address[0]);
            write_byte(index, 1, data[17:9], enable & address[1]);
          end
          9: write_byte(index / 2, index % 2, data[8:0], enable);
          default:
            for (k = 0; k < width; k = k + 1) begin
              position = bit_position(width, index, k);
              if (enable === 1'b1) words[position / 18][position % 18] <= data[k];
              else if (enable !== 1'b0) words[position / 18][position % 18] <= 1'bx;
            end
        endcase
      end
    end
  endtask

  // Run a port at its clock edge: write, and give the next latch value,
  // which during a write depends on the write mode.
  task run_port(input integer width, input [13:0] address, input [35:0] data, input enable,
                input write, input [127:0] write_mode, input [35:0] latch, output [35:0] latch_next);
    begin
      latch_next = latch;
      if (enable === 1'b1 && write === 1'b0) begin
        latch_next = read_word(width, address);
      end else if (enable === 1'b1 && write === 1'b1) begin
        if (write_mode == "READBEFOREWRITE") latch_next = read_word(width, address);
        else if (write_mode == "WRITETHROUGH") latch_next = data;
        write_word(width, address, data, 1'b1);
      end else if (enable !== 1'b0) begin
        if (write !== 1'b0) write_word(width, address, data, enable & write);
        latch_next = {36{1'bx}};
      end
    end
  endtask

  // a reset level applied to a stage: 0 when asserted, X when unknown
  function [35:0] reset_stage(input reset, input [35:0] normal);
    if (reset === 1'b1) reset_stage = 36'd0;
    else if (reset === 1'b0) reset_stage = normal;
    else reset_stage = (normal === 36'd0) ? normal : {36{1'bx}};
  endfunction

  // read latches and output registers
  reg [35:0] latch_a = {36{1'bx}};
  reg [35:0] latch_b = {36{1'bx}};
  reg [35:0] output_a = {36{1'bx}};
  reg [35:0] output_b = {36{1'bx}};
  reg [35:0] next_a;
  reg [35:0] next_b;

  // In the 36-bit mode port A only writes and RSTB alone resets the output.
  wire reset_a = WIDE ? 1'b0 : RSTA;
  wire reset_b = RSTB;
  wire sync_reset_a = (RESETMODE == "SYNC") ? reset_a : 1'b0;
  wire sync_reset_b = (RESETMODE == "SYNC") ? reset_b : 1'b0;
  wire async_reset_a = (RESETMODE == "ASYNC") ? reset_a : 1'b0;
  wire async_reset_b = (RESETMODE == "ASYNC") ? reset_b : 1'b0;
  wire any_reset_a = sync_reset_a | async_reset_a;
  wire any_reset_b = sync_reset_b | async_reset_b;

  // port A
  always @(posedge clock_a) begin
    run_port(DATA_WIDTH_A, address_a, {data_b, data_a}, enable_a, WEA, WRITEMODE_A, latch_a, next_a);
    if (REGMODE_A == "NOREG") begin
      latch_a <= reset_stage(any_reset_a, next_a);
    end else begin
      latch_a <= next_a;
      if (OCEA === 1'b1) output_a <= reset_stage(any_reset_a, latch_a);
      else if (OCEA === 1'b0) output_a <= reset_stage(any_reset_a, output_a);
      else output_a <= reset_stage(any_reset_a, (latch_a === output_a) ? output_a : {36{1'bx}});
    end
  end

  // port B
  always @(posedge clock_b) begin
    run_port(DATA_WIDTH_B, address_b, {18'd0, data_b}, enable_b, WIDE ? 1'b0 : WEB, WRITEMODE_B, latch_b, next_b);
    if (REGMODE_B == "NOREG") begin
      latch_b <= reset_stage(any_reset_b, next_b);
    end else begin
      latch_b <= next_b;
      if (OCEB === 1'b1) output_b <= reset_stage(any_reset_b, latch_b);
      else if (OCEB === 1'b0) output_b <= reset_stage(any_reset_b, output_b);
      else output_b <= reset_stage(any_reset_b, (latch_b === output_b) ? output_b : {36{1'bx}});
    end
  end

  // asynchronous resets act at once as well
  always @(posedge async_reset_a) begin
    if (REGMODE_A == "NOREG") latch_a <= reset_stage(async_reset_a, latch_a);
    else output_a <= reset_stage(async_reset_a, output_a);
  end

  always @(posedge async_reset_b) begin
    if (REGMODE_B == "NOREG") latch_b <= reset_stage(async_reset_b, latch_b);
    else output_b <= reset_stage(async_reset_b, output_b);
  end

  wire [35:0] port_a_out = (REGMODE_A == "OUTREG") ? output_a : latch_a;
  wire [35:0] port_b_out = (REGMODE_B == "OUTREG") ? output_b : latch_b;
  wire [35:0] out_a = WIDE ? {18'd0, port_b_out[17:0]} : port_a_out;
  wire [35:0] out_b = WIDE ? {18'd0, port_b_out[35:18]} : port_b_out;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6,
          DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6,
          DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b[17:0];

endmodule

// 18 x 18 multiplier, registers bypassed only
module MULT18X18D (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8,
         SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8,
         SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8,
         SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8,
         SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6,
         ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6,
         ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6,
         ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20,
         P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2,
         P1, P0,
  output SIGNEDP
);

  parameter REG_INPUTA_CLK = "NONE";
  parameter REG_INPUTA_CE = "CE0";
  parameter REG_INPUTA_RST = "RST0";
  parameter REG_INPUTB_CLK = "NONE";
  parameter REG_INPUTB_CE = "CE0";
  parameter REG_INPUTB_RST = "RST0";
  parameter REG_INPUTC_CLK = "NONE";
  parameter REG_INPUTC_CE = "CE0";
  parameter REG_INPUTC_RST = "RST0";
  parameter REG_PIPELINE_CLK = "NONE";
  parameter REG_PIPELINE_CE = "CE0";
  parameter REG_PIPELINE_RST = "RST0";
  parameter REG_OUTPUT_CLK = "NONE";
  parameter REG_OUTPUT_CE = "CE0";
  parameter REG_OUTPUT_RST = "RST0";
  parameter CLK0_DIV = "ENABLED";
  parameter CLK1_DIV = "ENABLED";
  parameter CLK2_DIV = "ENABLED";
  parameter CLK3_DIV = "ENABLED";
  parameter HIGHSPEED_CLK = "NONE";
  parameter GSR = "ENABLED";
  parameter CAS_MATCH_REG = "FALSE";
  parameter SOURCEB_MODE = "B_SHIFT";
  parameter MULT_BYPASS = "DISABLED";
  parameter RESETMODE = "SYNC";

  initial begin
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE"
        || REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE" || MULT_BYPASS != "DISABLED") begin
      $display("FATAL: %m: registered or bypassed multiplier is not modelled");
      $finish(2);
    end
  end

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] c = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};

  // extend each operand by its own sign flag
  wire [35:0] a_wide = {{18{SIGNEDA & a[17]}}, a};
  wire [35:0] b_wide = {{18{SIGNEDB & b[17]}}, b};
  wire [35:0] product = a_wide * b_wide;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20,
          P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2,
          P1, P0} = product;
  assign SIGNEDP = SIGNEDA | SIGNEDB;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6,
          ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6,
          ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6,
          ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8,
          SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8,
          SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b;

endmodule
