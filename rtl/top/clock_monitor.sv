// Clock monitor

module clock_monitor #(
  parameter int STOP_LIMIT = 100,
  parameter int START_EDGES = 16
) (
  input  logic clk_monitored,
  input  logic clk,
  input  logic rst,
  output logic stopped
);

  // divide the monitored clock by 16
  // free-running from its configured value, a stopped clock just holds it
  /* verilator lint_off PROCASSINIT */
  logic [3:0] divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_monitored) divider <= divider + 1'b1;

  // count edges of the divided toggle in the reference domain
  logic toggle_sync;
  logic toggle_seen;
  logic edge_found;
  logic [$clog2(STOP_LIMIT+1)-1:0] quiet_count;
  logic [$clog2(START_EDGES+1)-1:0] edge_count;

  cdc_sync u_sync (.clk(clk), .rst(rst), .async_in(divider[3]), .sync_out(toggle_sync));

  assign edge_found = toggle_sync ^ toggle_seen;

  // report stopped until enough edges arrive, and after a quiet window
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      toggle_seen <= 1'b0;
      quiet_count <= '0;
      edge_count <= '0;
      stopped <= 1'b1;
    end else begin
      toggle_seen <= toggle_sync;
      if (edge_found) begin
        quiet_count <= '0;
        if (edge_count != START_EDGES[$bits(edge_count)-1:0]) edge_count <= edge_count + 1'b1;
        else stopped <= 1'b0;
      end else if (quiet_count == STOP_LIMIT[$bits(quiet_count)-1:0]) begin
        edge_count <= '0;
        stopped <= 1'b1;
      end else begin
        quiet_count <= quiet_count + 1'b1;
      end
    end
  end

endmodule
