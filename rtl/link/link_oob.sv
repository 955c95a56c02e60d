// Device out-of-band sequence

module link_oob (
  input  logic       clk,
  input  logic       rst,

  // PHY status, synchronized
  input  logic       comreset,
  input  logic       comwake,
  input  logic       phy_ready,
  input  logic       request_cominit,

  output logic       phy_reset_n,
  output logic       send_cominit,
  output logic       send_comwake,
  output logic       handshake_done,
  output logic       line_lost,
  output logic [2:0] state_code
);

  // 2.8 us of PHY reset, 356 ns requests, 10 ms answer timeout at 90 MHz
  localparam int RESET_CYCLES = 256;
  localparam int REQUEST_CYCLES = 32;
  localparam int TIMEOUT_CYCLES = 900_000;

  typedef enum logic [2:0] {
    O_RESET,
    O_COMINIT,
    O_WAIT_COMWAKE,
    O_WAIT_COMWAKE_END,
    O_COMWAKE,
    O_WAIT_READY,
    O_READY,
    O_WAIT_COMRESET_END
  } oob_state_t;

  oob_state_t  state;
  logic [19:0] count;
  logic        timeout;

  assign timeout = count == 20'(TIMEOUT_CYCLES);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= O_RESET;
      count <= '0;
      phy_reset_n <= 1'b0;
      send_cominit <= 1'b0;
      send_comwake <= 1'b0;
      line_lost <= 1'b0;
    end else begin
      count <= count + 1'b1;

      // the PHY dropped a ready line by itself, neither COMRESET nor a request
      line_lost <= state == O_READY && !phy_ready && !comreset && !request_cominit;

      // a COMRESET from the host restarts the sequence from any step
      if (comreset && state != O_RESET) begin
        state <= O_WAIT_COMRESET_END;
        send_cominit <= 1'b0;
        send_comwake <= 1'b0;
      end else if (request_cominit && state != O_RESET) begin
        state <= O_COMINIT;
        send_cominit <= 1'b1;
        send_comwake <= 1'b0;
        count <= '0;
      end else begin
        case (state)
          O_RESET: begin
            if (count == 20'(RESET_CYCLES)) begin
              state <= O_COMINIT;
              phy_reset_n <= 1'b1;
              send_cominit <= 1'b1;
              count <= '0;
            end
          end

          O_WAIT_COMRESET_END: begin
            count <= '0;
            if (!comreset) begin
              state <= O_COMINIT;
              send_cominit <= 1'b1;
            end
          end

          O_COMINIT: begin
            if (count == 20'(REQUEST_CYCLES)) begin
              state <= O_WAIT_COMWAKE;
              send_cominit <= 1'b0;
              count <= '0;
            end
          end

          O_WAIT_COMWAKE: begin
            if (comwake) begin
              state <= O_WAIT_COMWAKE_END;
              count <= '0;
            end else if (timeout) begin
              state <= O_COMINIT;
              send_cominit <= 1'b1;
              count <= '0;
            end
          end

          O_WAIT_COMWAKE_END: begin
            if (!comwake) begin
              state <= O_COMWAKE;
              send_comwake <= 1'b1;
              count <= '0;
            end else if (timeout) begin
              state <= O_COMINIT;
              send_cominit <= 1'b1;
              count <= '0;
            end
          end

          O_COMWAKE: begin
            if (count == 20'(REQUEST_CYCLES)) begin
              state <= O_WAIT_READY;
              send_comwake <= 1'b0;
              count <= '0;
            end
          end

          O_WAIT_READY: begin
            if (phy_ready) begin
              state <= O_READY;
            end else if (timeout) begin
              state <= O_COMINIT;
              send_cominit <= 1'b1;
              count <= '0;
            end
          end

          // a lost line is started again from COMINIT
          O_READY: begin
            count <= '0;
            if (!phy_ready) begin
              state <= O_COMINIT;
              send_cominit <= 1'b1;
            end
          end

          default: state <= O_RESET;
        endcase
      end
    end
  end

  assign handshake_done = state == O_READY;
  assign state_code = state;

endmodule
