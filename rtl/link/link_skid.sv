// Two-entry register stage

module link_skid #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // in_ready depends on the count alone, which cuts the path from the
  // consumer back into the FIFO read port
  logic [1:0]       count;
  logic [WIDTH-1:0] second;
  logic             push;
  logic             pop;

  assign in_ready = !clear && count != 2'd2;
  assign out_valid = !clear && count != 2'd0;
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  // The output loads from the second entry only when both are full, so the
  // consumer's pop reaches the enables alone and never the data select.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count <= '0;
      out_data <= '0;
      second <= '0;
    end else if (clear) begin
      count <= '0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      if ((push && count == 2'd0) || (pop && (push || count == 2'd2)))
        out_data <= (count == 2'd2) ? second : in_data;
      if (push && count == 2'd1 && !pop) second <= in_data;
    end
  end

endmodule
