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
    DIVIDE_DIVISOR,
    DIVIDE_LOOP,
    DIVIDE_SIGN
  } muldiv_state_t;

  muldiv_state_t state;
  logic [1:0]    kind;

  // operand signs as the instruction reads them
  logic a_signed;
  logic b_signed;

  assign a_signed = operation[1:0] != 2'b11;
  assign b_signed = operation[1:0] == 2'b01 || operation[1:0] == 2'b00;

  // Split each 33-bit operand into a signed 17-bit high half and an unsigned
  // 16-bit low half, so that every partial product fits one 18 x 18 signed
  // multiplier and the core uses exactly four MULT18X18D.
  logic signed [16:0] a_high, b_high;
  logic signed [16:0] a_low, b_low;
  logic signed [31:0] product_hh;
  logic signed [33:0] product_hl, product_lh;
  logic [31:0]        product_ll;
  logic signed [34:0] middle;
  logic [63:0]        product;

  // divider registers
  logic [31:0] quotient;
  logic [31:0] remainder;
  logic [31:0] divisor_magnitude;
  logic [4:0]  count;
  logic        negate_dividend;
  logic        negate_divisor;
  logic        negate_quotient;
  logic        negate_remainder;
  logic [32:0] trial;

  assign trial = {remainder, quotient[31]} - {1'b0, divisor_magnitude};

  // one negator for both operands and the result, a cycle each
  logic [31:0] negate_input;
  logic [31:0] negated;

  always_comb begin
    case (state)
      DIVIDE_DIVIDEND: negate_input = quotient;
      DIVIDE_DIVISOR:  negate_input = divisor_magnitude;
      default:         negate_input = kind[1] ? remainder : quotient;
    endcase
  end

  assign negated = -negate_input;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= MULDIV_IDLE;
      kind <= '0;
      done <= 1'b0;
      result <= '0;
      a_high <= '0;
      b_high <= '0;
      a_low <= '0;
      b_low <= '0;
      product_hh <= '0;
      product_hl <= '0;
      product_lh <= '0;
      product_ll <= '0;
      middle <= '0;
      quotient <= '0;
      remainder <= '0;
      divisor_magnitude <= '0;
      count <= '0;
      negate_dividend <= 1'b0;
      negate_divisor <= 1'b0;
      negate_quotient <= 1'b0;
      negate_remainder <= 1'b0;
    end else begin
      done <= 1'b0;

      case (state)
        MULDIV_IDLE: begin
          kind <= operation[1:0];
          if (start && !operation[2]) begin
            a_high <= {a_signed && dividend[31], dividend[31:16]};
            b_high <= {b_signed && divisor[31], divisor[31:16]};
            a_low <= {1'b0, dividend[15:0]};
            b_low <= {1'b0, divisor[15:0]};
            state <= MULTIPLY_PARTIAL;
          end else if (start) begin
            negate_dividend <= !operation[0] && dividend[31];
            negate_divisor <= !operation[0] && divisor[31];
            negate_quotient <= !operation[0] && (dividend[31] != divisor[31]);
            negate_remainder <= !operation[0] && dividend[31];
            quotient <= dividend;
            divisor_magnitude <= divisor;
            remainder <= '0;
            count <= '0;

            // division by zero answers at once
            if (divisor == 32'd0) begin
              done <= 1'b1;
              result <= operation[1] ? dividend : 32'hFFFF_FFFF;
            end else begin
              state <= DIVIDE_DIVIDEND;
            end
          end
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
          state <= MULTIPLY_SUM;
        end

        MULTIPLY_SUM: begin
          done <= 1'b1;
          result <= (kind[1:0] == 2'b00) ? product[31:0] : product[63:32];
          state <= MULDIV_IDLE;
        end

        // divide magnitudes, one quotient bit per cycle
        DIVIDE_DIVIDEND: begin
          if (negate_dividend) quotient <= negated;
          state <= DIVIDE_DIVISOR;
        end

        DIVIDE_DIVISOR: begin
          if (negate_divisor) divisor_magnitude <= negated;
          state <= DIVIDE_LOOP;
        end

        DIVIDE_LOOP: begin
          if (!trial[32]) remainder <= trial[31:0];
          else remainder <= {remainder[30:0], quotient[31]};
          quotient <= {quotient[30:0], !trial[32]};
          count <= count + 1'b1;
          if (count == 5'd31) state <= DIVIDE_SIGN;
        end

        DIVIDE_SIGN: begin
          done <= 1'b1;
          if (kind[1] ? negate_remainder : negate_quotient) result <= negated;
          else result <= kind[1] ? remainder : quotient;
          state <= MULDIV_IDLE;
        end

        default: state <= MULDIV_IDLE;
      endcase
    end
  end

  assign product = {product_hh, product_ll} + {{13{middle[34]}}, middle, 16'd0};

endmodule
