// Multiplier and divider of the control core

module ctl_muldiv (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [2:0]  operation,
  input  logic [31:0] dividend,
  input  logic [31:0] divisor,
  output logic        done,
  output logic [31:0] result
);

  typedef enum logic [2:0] {
    MULDIV_IDLE,
    MULTIPLY_PARTIAL,
    MULTIPLY_MIDDLE,
    MULTIPLY_SUM,
    DIVIDE_DIVIDEND,
    DIVIDE_LOOP,
    DIVIDE_SIGN,
    DIVIDE_DONE
  } muldiv_state_t;

  muldiv_state_t state;

  // operand signs as the instruction reads them
  logic a_signed;
  logic b_signed;

  assign a_signed = operation[1:0] != 2'b11;
  assign b_signed = operation[1:0] == 2'b01 || operation[1:0] == 2'b00;

  // Split each 33-bit operand into a signed 17-bit high half and an unsigned
  // 16-bit low half, so that every partial product fits one 18 x 18 signed
  // multiplier and the core uses exactly four MULT18X18D. The core holds the
  // operands and the operation until done.
  logic signed [16:0] a_high, b_high;
  logic signed [16:0] a_low, b_low;

  assign a_high = {a_signed && dividend[31], dividend[31:16]};
  assign b_high = {b_signed && divisor[31], divisor[31:16]};
  assign a_low = {1'b0, dividend[15:0]};
  assign b_low = {1'b0, divisor[15:0]};

  logic signed [31:0] product_hh;
  logic signed [33:0] product_hl, product_lh;
  logic [31:0]        product_ll;
  logic signed [34:0] middle;
  logic [63:0]        product;

  assign product = {product_hh, product_ll} + {{13{middle[34]}}, middle, 16'd0};

  // Divide magnitudes. A negative divisor is added rather than negated, and a
  // zero divisor runs the loop like any other: it yields all ones and the
  // dividend, which are the results RISC-V defines once the quotient keeps
  // its sign.
  logic        signed_divide;
  logic        divisor_negative;
  logic        negate_quotient;
  logic        negate_remainder;
  logic [31:0] quotient;
  logic [31:0] remainder;
  logic [4:0]  count;

  // bit 32 of a trial that does not borrow is always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] trial;
  /* verilator lint_on UNUSEDSIGNAL */

  assign signed_divide = !operation[0];
  assign divisor_negative = signed_divide && divisor[31];
  assign trial = {1'b0, remainder, quotient[31]} +
                 (divisor_negative ? {2'b11, divisor} : ~{2'b00, divisor}) + 34'(!divisor_negative);

  // one negator for the dividend and for the result
  logic [31:0] negate_input;
  logic [31:0] negated;

  assign negate_input = (state == DIVIDE_SIGN && operation[1]) ? remainder : quotient;
  assign negated = -negate_input;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= MULDIV_IDLE;
      done <= 1'b0;
      product_hh <= '0;
      product_hl <= '0;
      product_lh <= '0;
      product_ll <= '0;
      middle <= '0;
      quotient <= '0;
      remainder <= '0;
      count <= '0;
      negate_quotient <= 1'b0;
      negate_remainder <= 1'b0;
    end else begin
      done <= 1'b0;

      case (state)
        MULDIV_IDLE: begin
          quotient <= dividend;
          remainder <= '0;
          count <= '0;
          negate_quotient <= signed_divide && (dividend[31] != divisor[31]) && divisor != 32'd0;
          negate_remainder <= signed_divide && dividend[31];
          if (start) state <= operation[2] ? DIVIDE_DIVIDEND : MULTIPLY_PARTIAL;
        end

        // multiply
        MULTIPLY_PARTIAL: begin
          product_hh <= a_high * b_high;
          product_hl <= a_high * b_low;
          product_lh <= a_low * b_high;
          product_ll <= 32'(a_low * b_low);
          state <= MULTIPLY_MIDDLE;
        end

        MULTIPLY_MIDDLE: begin
          middle <= 35'(product_hl) + 35'(product_lh);
          done <= 1'b1;
          state <= MULTIPLY_SUM;
        end

        MULTIPLY_SUM: state <= MULDIV_IDLE;

        // divide, one quotient bit per cycle
        DIVIDE_DIVIDEND: begin
          if (negate_remainder) quotient <= negated;
          state <= DIVIDE_LOOP;
        end

        DIVIDE_LOOP: begin
          if (!trial[33]) remainder <= trial[31:0];
          else remainder <= {remainder[30:0], quotient[31]};
          quotient <= {quotient[30:0], !trial[33]};
          count <= count + 1'b1;
          if (count == 5'd31) state <= DIVIDE_SIGN;
        end

        DIVIDE_SIGN: begin
          if (operation[1] ? negate_remainder : negate_quotient) begin
            if (operation[1]) remainder <= negated;
            else quotient <= negated;
          end
          done <= 1'b1;
          state <= DIVIDE_DONE;
        end

        DIVIDE_DONE: state <= MULDIV_IDLE;

        default: state <= MULDIV_IDLE;
      endcase
    end
  end

  // result, valid while done is asserted
  always_comb begin
    case ({operation[2], operation[1:0] == 2'b00})
      2'b01:   result = product[31:0];
      2'b00:   result = product[63:32];
      default: result = operation[1] ? remainder : quotient;
    endcase
  end

endmodule
