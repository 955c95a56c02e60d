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

// Paired reset of two clock domains

module reset_pair (
  input  logic clk_lead,
  input  logic rst_lead_in,
  output logic rst_lead,

  input  logic clk_follow,
  input  logic rst_follow_in,
  output logic rst_follow
);

  // Each side asserts its output at once for its own reset and at a clock
  // edge for the other side's, through a synchronizer. A side that resets
  // holds the request until the other side has shown its output asserted, so
  // a reset shorter than the far clock's period is never missed.
  logic lead_hold;
  logic follow_hold;
  logic follow_hold_at_lead;
  logic lead_echo;
  logic lead_at_follow;

  // lead side
  cdc_sync u_follow_hold (
    .clk(clk_lead), .rst(rst_lead_in), .async_in(follow_hold), .sync_out(follow_hold_at_lead)
  );
  cdc_sync u_lead_echo (
    .clk(clk_lead), .rst(rst_lead_in), .async_in(lead_at_follow), .sync_out(lead_echo)
  );

  always_ff @(posedge clk_lead or posedge rst_lead_in) begin
    if (rst_lead_in) lead_hold <= 1'b1;
    else if (lead_echo) lead_hold <= 1'b0;
  end

  reset_bridge u_lead_rst (
    .clk(clk_lead), .async_rst(rst_lead_in | lead_hold | follow_hold_at_lead), .rst(rst_lead)
  );

  // follow side, released only after the lead side
  cdc_sync u_lead_at_follow (
    .clk(clk_follow), .rst(rst_follow_in), .async_in(rst_lead), .sync_out(lead_at_follow)
  );

  always_ff @(posedge clk_follow or posedge rst_follow_in) begin
    if (rst_follow_in) follow_hold <= 1'b1;
    else if (lead_at_follow) follow_hold <= 1'b0;
  end

  reset_bridge u_follow_rst (
    .clk(clk_follow), .async_rst(rst_follow_in | follow_hold | lead_at_follow), .rst(rst_follow)
  );

endmodule
