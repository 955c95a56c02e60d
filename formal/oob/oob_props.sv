// Out-of-band request spacing

module oob_props #(
  // the rule, in core90 cycles
  parameter int LOW_MIN = 32,
  parameter int PULSE_CYCLES = 32,
  parameter int SERVE_BOUND = 64,
  parameter bit CHECK_COMWAKE = 1'b0
) (
  input logic clk,
  input logic rst,
  input logic comreset,
  input logic comwake,
  input logic phy_ready,
  input logic request_cominit
);

  logic       phy_reset_n;
  logic       send_cominit;
  logic       send_comwake;
  logic       handshake_done;
  logic       line_lost;
  logic [2:0] state_code;

  link_oob dut (
    .clk, .rst, .comreset, .comwake, .phy_ready, .request_cominit,
    .phy_reset_n, .send_cominit, .send_comwake, .handshake_done, .line_lost, .state_code
  );

  localparam logic [2:0] O_RESET = 3'd0;
  localparam logic [2:0] O_COMINIT = 3'd1;
  localparam logic [2:0] O_COMWAKE = 3'd4;

  // reset in the first cycle, free afterwards
  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @(*) if (!started) assume (rst);

  // run lengths of both lines, and the age of the oldest request that came
  // while COMINIT was high
  logic [6:0] cominit_low;
  logic [6:0] cominit_high;
  logic [6:0] comwake_high;
  logic [6:0] request_age;
  logic       cominit_last;
  logic       comwake_last;

  always @(posedge clk) begin
    if (rst) begin
      cominit_low <= '0;
      cominit_high <= '0;
      comwake_high <= '0;
      request_age <= '0;
      cominit_last <= 1'b0;
      comwake_last <= 1'b0;
    end else begin
      cominit_last <= send_cominit;
      comwake_last <= send_comwake;
      cominit_low <= send_cominit ? 7'd0 : (cominit_low == '1 ? cominit_low : cominit_low + 1'b1);
      cominit_high <= !send_cominit ? 7'd0 : (cominit_high == '1 ? cominit_high : cominit_high + 1'b1);
      comwake_high <= !send_comwake ? 7'd0 : (comwake_high == '1 ? comwake_high : comwake_high + 1'b1);

      // a COMRESET restarts the sequence, which drops a held request
      if (comreset) request_age <= '0;
      else if (send_cominit && !cominit_last) request_age <= request_cominit ? 7'd1 : 7'd0;
      else if (request_age != 0) request_age <= request_age == '1 ? request_age : request_age + 1'b1;
      else if (request_cominit && send_cominit) request_age <= 7'd1;
    end
  end

  // the rule
  always @(posedge clk) begin
    if (started && !rst) begin
      // every rise follows LOW_MIN cycles of low since the last pulse or reset
      if (send_cominit && !cominit_last) assert (cominit_low >= 7'(LOW_MIN));

      // a COMINIT pulse lasts exactly PULSE_CYCLES unless a COMRESET cuts it
      if (send_cominit) assert (cominit_high < 7'(PULSE_CYCLES));
      if (!send_cominit && cominit_last && !$past(comreset)) assert (cominit_high == 7'(PULSE_CYCLES));

      // a request while COMINIT is high gets a pulse of its own
      assert (request_age <= 7'(SERVE_BOUND));

      // the two requests never overlap
      assert (!(send_cominit && send_comwake));

      if (CHECK_COMWAKE) begin
        if (send_comwake) assert (comwake_high < 7'(PULSE_CYCLES));
        if (!send_comwake && comwake_last && !$past(comreset)) assert (comwake_high == 7'(PULSE_CYCLES));
      end
    end
  end

  // state of the line, from the state code only
  always @(*) begin
    if (started && !rst) begin
      if (send_cominit) assert (state_code == O_COMINIT);
      if (send_comwake) assert (state_code == O_COMWAKE);
      if (state_code == O_RESET) assert (!send_cominit && !send_comwake && request_age == 0);
    end
  end

endmodule
