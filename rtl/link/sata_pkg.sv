// SATA link constants

package sata_pkg;

  // primitives as dwords, byte 0 first on the line
  localparam logic [31:0] PRIM_ALIGN = 32'h7B4A_4ABC;
  localparam logic [31:0] PRIM_CONT  = 32'h9999_AA7C;
  localparam logic [31:0] PRIM_DMAT  = 32'h3636_B57C;
  localparam logic [31:0] PRIM_EOF   = 32'hD5D5_B57C;
  localparam logic [31:0] PRIM_HOLD  = 32'hD5D5_AA7C;
  localparam logic [31:0] PRIM_HOLDA = 32'h9595_AA7C;
  localparam logic [31:0] PRIM_PMACK = 32'h9595_957C;
  localparam logic [31:0] PRIM_PMNAK = 32'hF5F5_957C;
  localparam logic [31:0] PRIM_PMREQ_P = 32'h1717_B57C;
  localparam logic [31:0] PRIM_PMREQ_S = 32'h7575_957C;
  localparam logic [31:0] PRIM_R_ERR = 32'h5656_B57C;
  localparam logic [31:0] PRIM_R_IP  = 32'h5555_B57C;
  localparam logic [31:0] PRIM_R_OK  = 32'h3535_B57C;
  localparam logic [31:0] PRIM_R_RDY = 32'h4A4A_957C;
  localparam logic [31:0] PRIM_SOF   = 32'h3737_B57C;
  localparam logic [31:0] PRIM_SYNC  = 32'hB5B5_957C;
  localparam logic [31:0] PRIM_WTRM  = 32'h5858_B57C;
  localparam logic [31:0] PRIM_X_RDY = 32'h5757_B57C;

  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_5 = 8'hBC;

  // received line state, as passed from rx75 to tx75
  typedef enum logic [4:0] {
    RX_NONE  = 5'd0,
    RX_SYNC  = 5'd1,
    RX_X_RDY = 5'd2,
    RX_R_RDY = 5'd3,
    RX_SOF   = 5'd4,
    RX_DATA  = 5'd5,
    RX_HOLD  = 5'd6,
    RX_HOLDA = 5'd7,
    RX_EOF   = 5'd8,
    RX_WTRM  = 5'd9,
    RX_R_IP  = 5'd10,
    RX_R_OK  = 5'd11,
    RX_R_ERR = 5'd12,
    RX_DMAT  = 5'd13,
    RX_PMREQ = 5'd14,
    RX_PMACK = 5'd15,
    RX_PMNAK = 5'd16,
    RX_OTHER = 5'd17
  } rx_line_t;

  // FIS types
  localparam logic [7:0] FIS_REG_H2D = 8'h27;
  localparam logic [7:0] FIS_REG_D2H = 8'h34;
  localparam logic [7:0] FIS_DATA    = 8'h46;

  // Data FIS of 8,192 bytes plus its header
  localparam int DATA_FIS_DWORDS = 2049;
  localparam int REG_H2D_DWORDS  = 5;

  localparam logic [31:0] CRC_SEED      = 32'h5232_5032;
  localparam logic [15:0] SCRAMBLE_SEED = 16'hFFFF;

  // outcome of a transmitted FIS, tx75 to core90
  typedef enum logic [1:0] {
    TX_OK      = 2'd0,
    TX_R_ERR   = 2'd1,
    TX_ABORTED = 2'd2,
    TX_DMAT    = 2'd3
  } tx_result_t;

  // report kinds in the outcome FIFO
  localparam logic [1:0] REPORT_END       = 2'd0;
  localparam logic [1:0] REPORT_SIG_SOF   = 2'd1;
  localparam logic [1:0] REPORT_R_ERR_RETRY = 2'd2;

  // CRC-32 over one dword, bit 31 first, one bit at a time
  function automatic logic [31:0] crc_serial(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 31; i >= 0; i--) begin
      if (value[31] ^ data[i]) value = {value[30:0], 1'b0} ^ 32'h04C1_1DB7;
      else value = {value[30:0], 1'b0};
    end
    return value;
  endfunction

  // The serial loop maps to a deep XOR chain, so each result bit is built
  // from constant masks instead, one balanced XOR tree per bit.
  typedef logic [31:0][31:0] crc_matrix_t;

  function automatic crc_matrix_t crc_matrix(input bit of_data);
    crc_matrix_t matrix;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = of_data ? crc_serial(32'd0, 32'd1 << i) : crc_serial(32'd1 << i, 32'd0);
      for (int j = 0; j < 32; j++) matrix[j][i] = column[j];
    end
    return matrix;
  endfunction

  localparam crc_matrix_t CRC_FROM_CRC = crc_matrix(1'b0);
  localparam crc_matrix_t CRC_FROM_DATA = crc_matrix(1'b1);

  function automatic logic [31:0] crc_next(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] value;
    for (int j = 0; j < 32; j++) value[j] = ^(crc & CRC_FROM_CRC[j]) ^ ^(data & CRC_FROM_DATA[j]);
    return value;
  endfunction

  // scrambler mask for one dword; the first bit out is bit 0
  function automatic logic [31:0] scramble_mask_serial(input logic [15:0] state);
    logic [15:0] lfsr;
    logic [31:0] mask;
    lfsr = state;
    for (int i = 0; i < 32; i++) begin
      mask[i] = lfsr[15];
      lfsr = lfsr[15] ? ({lfsr[14:0], 1'b0} ^ 16'hA011) : {lfsr[14:0], 1'b0};
    end
    return mask;
  endfunction

  // scrambler state 32 steps on
  function automatic logic [15:0] scramble_step_serial(input logic [15:0] state);
    logic [15:0] lfsr;
    lfsr = state;
    for (int i = 0; i < 32; i++) begin
      lfsr = lfsr[15] ? ({lfsr[14:0], 1'b0} ^ 16'hA011) : {lfsr[14:0], 1'b0};
    end
    return lfsr;
  endfunction

  // The scrambler is linear too, so both functions are built from constant
  // masks in the same way as the CRC.
  typedef logic [31:0][15:0] mask_matrix_t;
  typedef logic [15:0][15:0] step_matrix_t;

  function automatic mask_matrix_t scramble_mask_matrix();
    mask_matrix_t matrix;
    logic [31:0] column;
    for (int i = 0; i < 16; i++) begin
      column = scramble_mask_serial(16'd1 << i);
      for (int j = 0; j < 32; j++) matrix[j][i] = column[j];
    end
    return matrix;
  endfunction

  function automatic step_matrix_t scramble_step_matrix();
    step_matrix_t matrix;
    logic [15:0] column;
    for (int i = 0; i < 16; i++) begin
      column = scramble_step_serial(16'd1 << i);
      for (int j = 0; j < 16; j++) matrix[j][i] = column[j];
    end
    return matrix;
  endfunction

  localparam mask_matrix_t SCRAMBLE_MASK = scramble_mask_matrix();
  localparam step_matrix_t SCRAMBLE_STEP = scramble_step_matrix();

  function automatic logic [31:0] scramble_mask(input logic [15:0] state);
    logic [31:0] mask;
    for (int j = 0; j < 32; j++) mask[j] = ^(state & SCRAMBLE_MASK[j]);
    return mask;
  endfunction

  function automatic logic [15:0] scramble_step(input logic [15:0] state);
    logic [15:0] lfsr;
    for (int j = 0; j < 16; j++) lfsr[j] = ^(state & SCRAMBLE_STEP[j]);
    return lfsr;
  endfunction

endpackage
