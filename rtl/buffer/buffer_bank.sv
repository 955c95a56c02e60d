// Buffer bank

`ifdef SYNTHESIS
// Port list of the ECP5 EBR primitive, which the yosys black-box library
// read by the flow does not declare
(* blackbox *)
module DP16KD #(
  parameter int    DATA_WIDTH_A = 18,
  parameter int    DATA_WIDTH_B = 18,
  parameter string REGMODE_A = "NOREG",
  parameter string REGMODE_B = "NOREG",
  parameter string RESETMODE = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A = "0b000",
  parameter string CSDECODE_B = "0b000",
  parameter string WRITEMODE_A = "NORMAL",
  parameter string WRITEMODE_B = "NORMAL",
  parameter string GSR = "ENABLED"
) (
  input  logic
    CLKA, WEA, CEA, OCEA, RSTA, CSA0, CSA1, CSA2, ADA0, ADA1, ADA2, ADA3,
    ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13, DIA0,
    DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8, DIA9, DIA10, DIA11,
    DIA12, DIA13, DIA14, DIA15, DIA16, DIA17, CLKB, WEB, CEB, OCEB, RSTB,
    CSB0, CSB1, CSB2, ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8,
    ADB9, ADB10, ADB11, ADB12, ADB13, DIB0, DIB1, DIB2, DIB3, DIB4, DIB5,
    DIB6, DIB7, DIB8, DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16,
    DIB17,
  output logic
    DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8, DOA9, DOA10, DOA11,
    DOA12, DOA13, DOA14, DOA15, DOA16, DOA17, DOB0, DOB1, DOB2, DOB3, DOB4,
    DOB5, DOB6, DOB7, DOB8, DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15,
    DOB16, DOB17
);
endmodule
`endif

module buffer_bank #(
  parameter int SELECT = 0
) (
  input  logic        clk,

  // write port, enabled when wr_group is set and wr_select matches SELECT
  input  logic        wr_group,
  input  logic [2:0]  wr_select,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,

  // read port, output registered, cleared by rd_clear at the output edge
  input  logic [8:0]  rd_addr,
  input  logic        rd_clear,
  output logic [31:0] rd_data
);

`ifdef SYNTHESIS

  function automatic string select_code(input int value);
    case (value)
      0: return "0b000";
      1: return "0b001";
      2: return "0b010";
      3: return "0b011";
      4: return "0b100";
      5: return "0b101";
      6: return "0b110";
      default: return "0b111";
    endcase
  endfunction

  logic [35:0] data_in;
  logic [35:0] data_out;

  assign data_in = {4'd0, wr_data};
  assign rd_data = data_out[31:0];

  // Instantiate the EBR directly: inference gives no output register, and
  // its 4 ns clock-to-out would not reach the read bus at 120 MHz. The chip
  // selects decode the low slot bits inside the EBR.
  DP16KD #(
    .DATA_WIDTH_A        (36),
    .DATA_WIDTH_B        (36),
    .REGMODE_A           ("OUTREG"),
    .REGMODE_B           ("OUTREG"),
    .RESETMODE           ("SYNC"),
    .ASYNC_RESET_RELEASE ("SYNC"),
    .CSDECODE_A          (select_code(SELECT)),
    .CSDECODE_B          ("0b000"),
    .WRITEMODE_A         ("NORMAL"),
    .WRITEMODE_B         ("NORMAL"),
    .GSR                 ("DISABLED")
  ) u_ebr (
    .CLKA (clk), .WEA (1'b1), .CEA (wr_group), .OCEA (1'b1), .RSTA (rd_clear),
    .CSA0 (wr_select[0]), .CSA1 (wr_select[1]), .CSA2 (wr_select[2]),
    .ADA0 (1'b1), .ADA1 (1'b1), .ADA2 (1'b1), .ADA3 (1'b1), .ADA4 (1'b0),
    .ADA5 (wr_addr[0]), .ADA6 (wr_addr[1]), .ADA7 (wr_addr[2]), .ADA8 (wr_addr[3]),
    .ADA9 (wr_addr[4]), .ADA10 (wr_addr[5]), .ADA11 (wr_addr[6]), .ADA12 (wr_addr[7]),
    .ADA13 (wr_addr[8]),
    .DIA0 (data_in[0]), .DIA1 (data_in[1]), .DIA2 (data_in[2]), .DIA3 (data_in[3]),
    .DIA4 (data_in[4]), .DIA5 (data_in[5]), .DIA6 (data_in[6]), .DIA7 (data_in[7]),
    .DIA8 (data_in[8]), .DIA9 (data_in[9]), .DIA10 (data_in[10]), .DIA11 (data_in[11]),
    .DIA12 (data_in[12]), .DIA13 (data_in[13]), .DIA14 (data_in[14]), .DIA15 (data_in[15]),
    .DIA16 (data_in[16]), .DIA17 (data_in[17]),
    .CLKB (clk), .WEB (1'b0), .CEB (1'b1), .OCEB (1'b1), .RSTB (rd_clear),
    .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
    .ADB0 (1'b0), .ADB1 (1'b0), .ADB2 (1'b0), .ADB3 (1'b0), .ADB4 (1'b0),
    .ADB5 (rd_addr[0]), .ADB6 (rd_addr[1]), .ADB7 (rd_addr[2]), .ADB8 (rd_addr[3]),
    .ADB9 (rd_addr[4]), .ADB10 (rd_addr[5]), .ADB11 (rd_addr[6]), .ADB12 (rd_addr[7]),
    .ADB13 (rd_addr[8]),
    .DIB0 (data_in[18]), .DIB1 (data_in[19]), .DIB2 (data_in[20]), .DIB3 (data_in[21]),
    .DIB4 (data_in[22]), .DIB5 (data_in[23]), .DIB6 (data_in[24]), .DIB7 (data_in[25]),
    .DIB8 (data_in[26]), .DIB9 (data_in[27]), .DIB10 (data_in[28]), .DIB11 (data_in[29]),
    .DIB12 (data_in[30]), .DIB13 (data_in[31]), .DIB14 (data_in[32]), .DIB15 (data_in[33]),
    .DIB16 (data_in[34]), .DIB17 (data_in[35]),
    .DOA0 (data_out[0]), .DOA1 (data_out[1]), .DOA2 (data_out[2]), .DOA3 (data_out[3]),
    .DOA4 (data_out[4]), .DOA5 (data_out[5]), .DOA6 (data_out[6]), .DOA7 (data_out[7]),
    .DOA8 (data_out[8]), .DOA9 (data_out[9]), .DOA10 (data_out[10]), .DOA11 (data_out[11]),
    .DOA12 (data_out[12]), .DOA13 (data_out[13]), .DOA14 (data_out[14]), .DOA15 (data_out[15]),
    .DOA16 (data_out[16]), .DOA17 (data_out[17]),
    .DOB0 (data_out[18]), .DOB1 (data_out[19]), .DOB2 (data_out[20]), .DOB3 (data_out[21]),
    .DOB4 (data_out[22]), .DOB5 (data_out[23]), .DOB6 (data_out[24]), .DOB7 (data_out[25]),
    .DOB8 (data_out[26]), .DOB9 (data_out[27]), .DOB10 (data_out[28]), .DOB11 (data_out[29]),
    .DOB12 (data_out[30]), .DOB13 (data_out[31]), .DOB14 (data_out[32]), .DOB15 (data_out[33]),
    .DOB16 (data_out[34]), .DOB17 (data_out[35])
  );

`else

  logic [31:0] memory [512];
  logic [31:0] read_latch;

  always_ff @(posedge clk) begin
    if (wr_group && wr_select == 3'(SELECT)) memory[wr_addr] <= wr_data;
  end

  always_ff @(posedge clk) begin
    read_latch <= memory[rd_addr];
    rd_data <= rd_clear ? '0 : read_latch;
  end

`endif

endmodule
