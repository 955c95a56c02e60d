// Page hand-off with a reset from another domain

module rdc_pair #(
  parameter bit OBSERVER_RESET = 1'b0
) (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_pin,
  input  logic stop,
  input  logic offer,
  output logic taken
);

  // stop flag, clocked in domain A, named in the report
  (* keep *) logic stopped;

  always_ff @(posedge clk_a or posedge rst_pin) begin
    if (rst_pin) stopped <= 1'b0;
    else stopped <= stop;
  end

  // domain B reset, and the page reset that the stop flag also asserts
  logic rst_b;
  logic page_rst;

  reset_bridge u_rst_b (.clk(clk_b), .async_rst(rst_pin), .rst(rst_b));
  reset_bridge u_page_rst (.clk(clk_b), .async_rst(stopped | rst_b), .rst(page_rst));

  (* keep *) logic page_ready;

  always_ff @(posedge clk_b or posedge page_rst) begin
    if (page_rst) page_ready <= 1'b0;
    else page_ready <= page_ready ^ offer;
  end

  // The observer takes the hand-off. Reset by rst_b alone, it can take it
  // while page_ready clears under it.
  logic observer_rst;

  assign observer_rst = OBSERVER_RESET ? page_rst : rst_b;

  always_ff @(posedge clk_b or posedge observer_rst) begin
    if (observer_rst) taken <= 1'b0;
    else taken <= taken ^ (offer && page_ready);
  end

endmodule
