// Reset bridge

module reset_bridge (
  input  logic clk,
  input  logic async_rst,
  output logic rst
);

  // assert at once, release two edges after the source clears
  (* async_reg = "true" *) logic meta;
  (* async_reg = "true" *) logic sync;

  always_ff @(posedge clk or posedge async_rst) begin
    if (async_rst) begin
      meta <= 1'b1;
      sync <= 1'b1;
    end else begin
      meta <= 1'b0;
      sync <= meta;
    end
  end

  assign rst = sync;

endmodule
