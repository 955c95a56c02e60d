// Key equation solver (RiBM)

module rs_dec_ribm
  import hdc_pkg::*;
  import gf_pkg::*;
#(
  parameter int COPIES = 7
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       flush,

  input  logic       start,
  input  logic [2*RS_T-1:0][7:0] syndrome,
  output logic       idle,

  output logic       result_valid,
  input  logic       result_take,
  output logic [2*RS_T:0][7:0] result,
  output logic [4:0] result_degree,
  output logic       result_degree_fail
);

  localparam int ELEMENTS = 3 * RS_T + 1;
  localparam int PER_COPY = (ELEMENTS + COPIES - 1) / COPIES;
  localparam int ITERATIONS = 2 * RS_T;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DONE
  } state_t;

  state_t state;
  logic [4:0] iteration;
  logic signed [6:0] k;
  logic last;
  logic load;

  // Take two clocks per iteration with one multiplier per element: phase A
  // forms gamma delta[i+1] and phase B adds d theta[i]. The broadcast
  // operand (gamma in A, d in B) is registered as its multiples by x^0..x^7,
  // once per copy. Each copy feeds back its own value, which keeps synthesis
  // from merging the copies into one high-fanout net.
  gf_expanded_t [COPIES-1:0] factor;
  logic [COPIES-1:0][7:0]    gamma;
  logic [COPIES-1:0]         phase;
  logic [COPIES-1:0]         run;
  logic [COPIES-1:0]         swap;

  logic [ELEMENTS-1:0][7:0] delta;
  logic [ELEMENTS-1:0][7:0] theta;
  logic [ELEMENTS-1:0][7:0] partial;
  logic [ELEMENTS-1:0][7:0] operand;
  logic [ELEMENTS-1:0][7:0] product;
  logic [ELEMENTS:0][7:0]   sum;
  logic [ELEMENTS:0][7:0]   initial_delta;

  assign idle = (state == IDLE);
  assign result_valid = (state == DONE);
  assign load = start && idle;
  assign last = (iteration == 5'(ITERATIONS - 1));

  // load syndromes, zeros and a one on top
  for (genvar i = 0; i <= ELEMENTS; i++) begin : g_initial
    if (i < 2 * RS_T) begin : g_syndrome
      assign initial_delta[i] = syndrome[i];
    end else if (i == ELEMENTS - 1) begin : g_one
      assign initial_delta[i] = 8'h01;
    end else begin : g_zero
      assign initial_delta[i] = 8'h00;
    end
  end

  // count iterations
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= IDLE;
    end else if (flush) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: if (start) state <= RUN;
        RUN:  if (phase[0] && last) state <= DONE;
        DONE: if (result_take) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      iteration <= '0;
      k <= '0;
    end else if (state == RUN && phase[0]) begin
      iteration <= iteration + 5'd1;
      k <= swap[0] ? -k - 7'sd1 : k + 7'sd1;
    end
  end

  // replicate the broadcast
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    assign swap[c] = (factor[c][0] != 8'h00) && !k[6];

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        run[c] <= 1'b0;
      end else if (flush) begin
        run[c] <= 1'b0;
      end else if (load) begin
        run[c] <= 1'b1;
      end else if (run[c] && phase[c] && last) begin
        run[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        phase[c] <= 1'b0;
        gamma[c] <= 8'h01;
        factor[c] <= gf_expand(8'h01);
      end else if (run[c]) begin
        phase[c] <= !phase[c];
        if (!phase[c]) begin
          factor[c] <= gf_expand(delta[0]);
        end else if (swap[c]) begin
          gamma[c] <= factor[c][0];
        end else begin
          factor[c] <= gf_expand(gamma[c]);
        end
      end
    end
  end

  // update the elements
  assign sum[ELEMENTS] = 8'h00;

  for (genvar i = 0; i < ELEMENTS; i++) begin : g_element
    localparam int C = i / PER_COPY;

    assign product[i] = gf_mul_expanded(operand[i], factor[C]);
    assign sum[i] = product[i] ^ partial[i];

    always_ff @(posedge clk) begin
      if (load) begin
        delta[i] <= initial_delta[i];
        theta[i] <= initial_delta[i];
        operand[i] <= initial_delta[i+1];
      end else if (run[C]) begin
        if (!phase[C]) begin
          partial[i] <= product[i];
          operand[i] <= theta[i];
        end else begin
          delta[i] <= sum[i];
          operand[i] <= sum[i+1];
          if (swap[C]) theta[i] <= (i + 1 < ELEMENTS) ? delta[(i + 1) % ELEMENTS] : 8'h00;
        end
      end
    end
  end

  // Report the register length L = t - k/2 as the locator degree, not the
  // top non-zero coefficient. Past t the polynomial can come out shorter than
  // L with every root valid, and a root count against it would pass a word
  // that is not a codeword. k is even here, and L exceeds t when k < 0.
  assign result = delta[2*RS_T:0];
  assign result_degree = 5'(RS_T) - k[5:1];
  assign result_degree_fail = k[6];

endmodule
