// Chien search and Forney

module rs_dec_chien
  import hdc_pkg::*;
  import gf_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       flush,

  // key equation result, delta[t..2t] = lambda_0..t, delta[0..t-1] = omega
  input  logic       load_valid,
  input  logic [2*RS_T:0][7:0] load_result,
  input  logic [4:0] load_degree,
  input  logic       load_degree_fail,
  input  logic [4:0] load_interleave,
  output logic       load_take,

  // error list entries, two lanes
  output logic [1:0] entry_write,
  output logic [1:0][8:0] entry_index,
  output logic [1:0][7:0] entry_position,
  output logic [1:0][7:0] entry_value,

  // per-interleave verdict
  output logic       final_valid,
  output logic [4:0] final_interleave,
  output logic [7:0] final_count,
  output logic       final_fail
);

  localparam int STEPS = RS_N / 2;
  localparam logic [2047:0] INVERSE = gf_inverse_table();

  // Walk from position 247 (z = 1) down to position 0, two positions per
  // clock, so that the coefficients load unscaled. The evaluator terms carry
  // z^2t, which makes the Forney value their sum over the odd locator terms.
  logic [RS_T:0][7:0] locator;
  logic [RS_T-1:0][7:0] evaluator;
  logic       active;
  logic [6:0] step;
  logic [4:0] interleave;
  logic [4:0] degree;
  logic       degree_fail;
  logic       last_step;

  assign last_step = (step == 7'(STEPS - 1));
  assign load_take = load_valid && (!active || last_step);

  // step the search registers
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active <= 1'b0;
    end else if (flush) begin
      active <= 1'b0;
    end else if (load_take) begin
      active <= 1'b1;
    end else if (last_step) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_take) begin
      step <= '0;
      interleave <= load_interleave;
      degree <= load_degree;
      degree_fail <= load_degree_fail;
    end else if (active) begin
      step <= step + 7'd1;
    end
  end

  logic [RS_T:0][7:0] locator_lane1;
  logic [RS_T-1:0][7:0] evaluator_lane1;

  for (genvar i = 0; i <= RS_T; i++) begin : g_locator
    localparam logic [7:0] STRIDE = gf_pow(-2 * i);
    localparam logic [7:0] LANE = gf_pow(-i);
    assign locator_lane1[i] = gf_mul(locator[i], LANE);
    always_ff @(posedge clk) begin
      if (load_take) locator[i] <= load_result[RS_T + i];
      else if (active) locator[i] <= gf_mul(locator[i], STRIDE);
    end
  end

  for (genvar i = 0; i < RS_T; i++) begin : g_evaluator
    localparam logic [7:0] STRIDE = gf_pow(-2 * (2 * RS_T + i));
    localparam logic [7:0] LANE = gf_pow(-(2 * RS_T + i));
    assign evaluator_lane1[i] = gf_mul(evaluator[i], LANE);
    always_ff @(posedge clk) begin
      if (load_take) evaluator[i] <= load_result[i];
      else if (active) evaluator[i] <= gf_mul(evaluator[i], STRIDE);
    end
  end

  // sum both lanes, lane 1 one position lower
  logic [1:0][7:0] even_sum;
  logic [1:0][7:0] odd_sum;
  logic [1:0][7:0] numerator;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      even_sum[lane] = '0;
      odd_sum[lane] = '0;
      numerator[lane] = '0;
    end
    for (int i = 0; i <= RS_T; i++) begin
      if (i % 2 == 0) begin
        even_sum[0] ^= locator[i];
        even_sum[1] ^= locator_lane1[i];
      end else begin
        odd_sum[0] ^= locator[i];
        odd_sum[1] ^= locator_lane1[i];
      end
    end
    for (int i = 0; i < RS_T; i++) begin
      numerator[0] ^= evaluator[i];
      numerator[1] ^= evaluator_lane1[i];
    end
  end

  typedef struct packed {
    logic       first;
    logic       last;
    logic [4:0] interleave;
    logic [4:0] degree;
    logic       degree_fail;
    logic [7:0] position;
  } context_t;

  logic [2:0] stage_valid;
  context_t   context1, context2, context3;
  logic [1:0][7:0] even1;
  logic [1:0][7:0] odd1;
  logic [1:0][7:0] numerator1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) stage_valid <= '0;
    else if (flush) stage_valid <= '0;
    else stage_valid <= {stage_valid[1:0], active};
  end

  always_ff @(posedge clk) begin
    context1.first <= (step == 7'd0);
    context1.last <= last_step;
    context1.interleave <= interleave;
    context1.degree <= degree;
    context1.degree_fail <= degree_fail;
    context1.position <= 8'(RS_N - 1) - {step, 1'b0};
    even1 <= even_sum;
    odd1 <= odd_sum;
    numerator1 <= numerator;
  end

  // test for roots and invert
  logic [1:0] root2;
  logic [1:0] zero2;
  logic [1:0][7:0] inverse2;
  logic [1:0][7:0] numerator2;

  always_ff @(posedge clk) begin
    context2 <= context1;
    for (int lane = 0; lane < 2; lane++) begin
      root2[lane] <= (even1[lane] == odd1[lane]);
      zero2[lane] <= (odd1[lane] == 8'h00);
      inverse2[lane] <= INVERSE[8 * odd1[lane] +: 8];
      numerator2[lane] <= numerator1[lane];
    end
  end

  // form the error values
  logic [1:0] root3;
  logic [1:0] zero3;
  logic [1:0][7:0] value3;

  always_ff @(posedge clk) begin
    context3 <= context2;
    for (int lane = 0; lane < 2; lane++) begin
      root3[lane] <= root2[lane];
      zero3[lane] <= zero2[lane];
      value3[lane] <= gf_mul(numerator2[lane], inverse2[lane]);
    end
  end

  // count roots and give the verdict
  logic [7:0] count;
  logic       zero_seen;
  logic [7:0] count_before;
  logic       zero_before;
  logic [7:0] count_after;
  logic       zero_after;
  logic [1:0][7:0] lane_index;

  assign count_before = context3.first ? 8'd0 : count;
  assign zero_before = context3.first ? 1'b0 : zero_seen;
  assign lane_index[0] = count_before;
  assign lane_index[1] = count_before + {7'd0, root3[0]};
  assign count_after = count_before + {7'd0, root3[0]} + {7'd0, root3[1]};
  assign zero_after = zero_before || (root3[0] && zero3[0]) || (root3[1] && zero3[1]);

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      count <= count_after;
      zero_seen <= zero_after;
    end
  end

  // Keep only the first t roots. More roots than t always fail the
  // interleave, because a passing locator has degree t at most.
  for (genvar lane = 0; lane < 2; lane++) begin : g_entry
    assign entry_write[lane] = stage_valid[2] && root3[lane] && (lane_index[lane] < 8'(RS_T));
    assign entry_index[lane] = {context3.interleave, lane_index[lane][3:0]};
    assign entry_position[lane] = context3.position - 8'(lane);
    assign entry_value[lane] = value3[lane];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) final_valid <= 1'b0;
    else if (flush) final_valid <= 1'b0;
    else final_valid <= stage_valid[2] && context3.last;
  end

  always_ff @(posedge clk) begin
    final_interleave <= context3.interleave;
    final_count <= count_after;
    final_fail <= context3.degree_fail || zero_after || (count_after != {3'd0, context3.degree});
  end

endmodule
