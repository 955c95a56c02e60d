// Raw crossing, must fail the crossing check

module raw_crossing (
  input  logic clk_a,
  input  logic clk_b,
  input  logic data_in,
  output logic data_out
);

  logic source;
  logic launch;
  logic capture;

  always_ff @(posedge clk_a) begin
    source <= data_in;
    launch <= ~source;
  end

  // capture straight into the other clock, no synchronizer
  always_ff @(posedge clk_b) capture <= launch;

  always_ff @(posedge clk_b) data_out <= capture;

endmodule
