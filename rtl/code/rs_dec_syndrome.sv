// Syndrome accumulators

module rs_dec_syndrome
  import hdc_pkg::*;
  import gf_pkg::*;
(
  input  logic       clk,
  input  logic       step,
  input  logic       first,
  input  logic [7:0] high,
  input  logic [7:0] low,
  output logic [2*RS_T-1:0][7:0] syndrome
);

  // step S_i = S_i a^2i + high a^i + low
  for (genvar i = 0; i < 2 * RS_T; i++) begin : g_syndrome
    localparam logic [7:0] ROOT = gf_pow(i);
    localparam logic [7:0] ROOT_SQUARED = gf_pow(2 * i);

    always_ff @(posedge clk) begin
      if (step)
        syndrome[i] <= (first ? 8'h00 : gf_mul(syndrome[i], ROOT_SQUARED)) ^ gf_mul(high, ROOT) ^ low;
    end
  end

endmodule
