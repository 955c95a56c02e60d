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

  logic [3:0] stage_valid;
  context_t   context1, context2, context3, context4;
  logic [1:0][7:0] even1;
  logic [1:0][7:0] odd1;
  logic [1:0][7:0] numerator1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) stage_valid <= '0;
    else if (flush) stage_valid <= '0;
    else stage_valid <= {stage_valid[2:0], active};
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

  // Test for roots and invert. The inverse table is read in two steps: a
  // quarter table per value of the top two bits, then a choice of quarter.
  logic [1:0] root2;
  logic [1:0] zero2;
  logic [1:0][7:0] numerator2;
  logic [1:0] root3;
  logic [1:0] zero3;
  logic [1:0][7:0] inverse3;
  logic [1:0][7:0] numerator3;
  logic [1:0] root4;
  logic [1:0] zero4;
  logic [1:0][7:0] value4;

  always_ff @(posedge clk) begin
    context2 <= context1;
    context3 <= context2;
    context4 <= context3;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [3:0][7:0] quarter2;
    logic [1:0]      top2;

    always_ff @(posedge clk) begin
      root2[lane] <= (even1[lane] == odd1[lane]);
      zero2[lane] <= (odd1[lane] == 8'h00);
      top2 <= odd1[lane][7:6];
      numerator2[lane] <= numerator1[lane];
    end

    for (genvar q = 0; q < 4; q++) begin : g_quarter
      always_ff @(posedge clk) quarter2[q] <= INVERSE[8 * {2'(q), odd1[lane][5:0]} +: 8];
    end

    always_ff @(posedge clk) begin
      root3[lane] <= root2[lane];
      zero3[lane] <= zero2[lane];
      inverse3[lane] <= quarter2[top2];
      numerator3[lane] <= numerator2[lane];
    end

    // form the error values
    always_ff @(posedge clk) begin
      root4[lane] <= root3[lane];
      zero4[lane] <= zero3[lane];
      value4[lane] <= gf_mul(numerator3[lane], inverse3[lane]);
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

  assign count_before = context4.first ? 8'd0 : count;
  assign zero_before = context4.first ? 1'b0 : zero_seen;
  assign lane_index[0] = count_before;
  assign lane_index[1] = count_before + {7'd0, root4[0]};
  assign count_after = count_before + {7'd0, root4[0]} + {7'd0, root4[1]};
  assign zero_after = zero_before || (root4[0] && zero4[0]) || (root4[1] && zero4[1]);

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      count <= count_after;
      zero_seen <= zero_after;
    end
  end

  // Keep only the first t roots. More roots than t always fail the
  // interleave, because a passing locator has degree t at most.
  for (genvar lane = 0; lane < 2; lane++) begin : g_entry
    assign entry_write[lane] = stage_valid[3] && root4[lane] && (lane_index[lane] < 8'(RS_T));
    assign entry_index[lane] = {context4.interleave, lane_index[lane][3:0]};
    assign entry_position[lane] = context4.position - 8'(lane);
    assign entry_value[lane] = value4[lane];
  end

  // The verdict is formed from registered counts a cycle after the last
  // position, so the count's adder and the degree compare sit in
  // different cycles.
  logic       verdict_valid;
  logic [4:0] verdict_interleave;
  logic [7:0] verdict_count;
  logic [4:0] verdict_degree;
  logic       verdict_fail;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      verdict_valid <= 1'b0;
      final_valid <= 1'b0;
    end else if (flush) begin
      verdict_valid <= 1'b0;
      final_valid <= 1'b0;
    end else begin
      verdict_valid <= stage_valid[3] && context4.last;
      final_valid <= verdict_valid;
    end
  end

  always_ff @(posedge clk) begin
    verdict_interleave <= context4.interleave;
    verdict_count <= count_after;
    verdict_degree <= context4.degree;
    verdict_fail <= context4.degree_fail || zero_after;
    final_interleave <= verdict_interleave;
    final_count <= verdict_count;
    final_fail <= verdict_fail || (verdict_count != {3'd0, verdict_degree});
  end

endmodule
