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

  // 2.8 us of PHY reset, 356 ns requests with at least 356 ns low between
  // two COMINIT requests, 10 ms answer timeout at 90 MHz
  localparam int RESET_CYCLES = 256;
  localparam int REQUEST_CYCLES = 32;
  localparam int LOW_CYCLES = 32;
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
  logic        restart;
  logic        timeout;
  logic        reset_done;
  logic        request_done;
  logic        cominit_pending;
  logic [4:0]  low_count;
  logic        low_ok;

  // The count restarts from a flag that the state logic sets, and each
  // compare is registered a count ahead, so neither the counter nor the
  // compares sit in the state logic. In the flag's cycle the count is stale
  // and every compare is masked. A step of N cycles ends in its cycle N,
  // where the count reads N - 1.
  logic timeout_reached;
  logic reset_reached;
  logic request_reached;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count <= '0;
      timeout_reached <= 1'b0;
      reset_reached <= 1'b0;
      request_reached <= 1'b0;
    end else begin
      count <= restart ? 20'd1 : count + 1'b1;
      timeout_reached <= !restart && count == 20'(TIMEOUT_CYCLES - 2);
      reset_reached <= !restart && count == 20'(RESET_CYCLES - 2);
      request_reached <= !restart && count == 20'(REQUEST_CYCLES - 2);
    end
  end

  // The PHY samples phy_send_cominit on its own clock, so it tells two
  // requests apart only if the line stays low between them for longer than
  // its clock period. low_ok is set once the line has been low for
  // LOW_CYCLES - 1 cycles, so a pulse raised on it follows a low of at least
  // LOW_CYCLES cycles.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      low_count <= '0;
      low_ok <= 1'b0;
    end else if (send_cominit) begin
      low_count <= '0;
      low_ok <= 1'b0;
    end else if (!low_ok) begin
      low_count <= low_count + 1'b1;
      low_ok <= low_count == 5'(LOW_CYCLES - 2);
    end
  end

  assign timeout = !restart && timeout_reached;
  assign reset_done = !restart && reset_reached;
  assign request_done = !restart && request_reached;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= O_RESET;
      restart <= 1'b0;
      phy_reset_n <= 1'b0;
      send_cominit <= 1'b0;
      send_comwake <= 1'b0;
      line_lost <= 1'b0;
      cominit_pending <= 1'b0;
    end else begin
      restart <= 1'b0;

      // the PHY dropped a ready line by itself, neither COMRESET nor a request
      line_lost <= state == O_READY && !phy_ready && !comreset && !request_cominit;

      // A COMRESET from the host restarts the sequence from any step.
      // A request during a COMINIT or COMWAKE pulse is held until the pulse
      // ends, because the PHY would see a merged or a cut request. A request
      // in the cycle of a fall of phy_ready is held the same way and gives a
      // second pulse. Every step into O_COMINIT raises the line only once
      // low_ok is set, and O_COMINIT waits for it otherwise. A request that
      // comes during that wait is served by the pulse that follows it.
      if (comreset && state != O_RESET) begin
        state <= O_WAIT_COMRESET_END;
        send_cominit <= 1'b0;
        send_comwake <= 1'b0;
        cominit_pending <= 1'b0;
      end else if ((request_cominit || cominit_pending) && !(state inside {O_RESET, O_COMINIT, O_COMWAKE})) begin
        state <= O_COMINIT;
        send_cominit <= low_ok;
        restart <= 1'b1;
        cominit_pending <= request_cominit && state == O_READY && !phy_ready;
      end else begin
        if (request_cominit && (state == O_COMINIT && send_cominit || state == O_COMWAKE)) cominit_pending <= 1'b1;

        case (state)
          O_RESET: begin
            if (reset_done) begin
              state <= O_COMINIT;
              phy_reset_n <= 1'b1;
              send_cominit <= low_ok;
              restart <= 1'b1;
            end
          end

          O_WAIT_COMRESET_END: begin
            restart <= 1'b1;
            if (!comreset) begin
              state <= O_COMINIT;
              send_cominit <= low_ok;
            end
          end

          O_COMINIT: begin
            if (!send_cominit) begin
              if (low_ok) begin
                send_cominit <= 1'b1;
                restart <= 1'b1;
              end
            end else if (request_done) begin
              state <= O_WAIT_COMWAKE;
              send_cominit <= 1'b0;
              restart <= 1'b1;
            end
          end

          O_WAIT_COMWAKE: begin
            if (comwake) begin
              state <= O_WAIT_COMWAKE_END;
              restart <= 1'b1;
            end else if (timeout) begin
              state <= O_COMINIT;
              send_cominit <= low_ok;
              restart <= 1'b1;
            end
          end

          O_WAIT_COMWAKE_END: begin
            if (!comwake) begin
              state <= O_COMWAKE;
              send_comwake <= 1'b1;
              restart <= 1'b1;
            end else if (timeout) begin
              state <= O_COMINIT;
              send_cominit <= low_ok;
              restart <= 1'b1;
            end
          end

          O_COMWAKE: begin
            if (request_done) begin
              state <= O_WAIT_READY;
              send_comwake <= 1'b0;
              restart <= 1'b1;
            end
          end

          O_WAIT_READY: begin
            if (phy_ready) begin
              state <= O_READY;
            end else if (timeout) begin
              state <= O_COMINIT;
              send_cominit <= low_ok;
              restart <= 1'b1;
            end
          end

          // a lost line is started again from COMINIT
          O_READY: begin
            restart <= 1'b1;
            if (!phy_ready) begin
              state <= O_COMINIT;
              send_cominit <= low_ok;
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
