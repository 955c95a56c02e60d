// Recovery sequencer

module link_recovery
  import hdc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // causes, synchronized levels
  input  logic        comreset,
  input  logic        rx_lost,
  input  logic        tx_lost,
  input  logic        ctl_reset,
  input  logic        phy_lost,
  input  logic        phy_ready,

  // engine
  output logic        abort_req,
  input  logic        abort_done,

  // FIFO flush, acknowledged by every side of every FIFO
  output logic        flush,
  input  logic        flush_seen,
  input  logic        flush_clear,

  // signature through the transport
  output logic        signature_req,
  input  logic        signature_queued,
  input  logic        signature_sof,
  input  logic        signature_end,
  input  logic        signature_ok,

  output logic [EPOCH_BITS-1:0] epoch,
  output logic        host_open,
  output logic        busy,
  output logic [2:0]  cause,
  output logic [31:0] recovery_time,
  output logic [31:0] signature_time,

  // event pulses
  output logic        announce_abort,
  output logic        announce_recovered,
  output logic        announce_signature,
  output logic        request_cominit,
  output logic [6:0]  state_code
);

  // detection
  logic comreset_last;
  logic rx_lost_last;
  logic tx_lost_last;
  logic phy_lost_last;
  logic ctl_reset_last;
  logic served;
  logic trigger;
  logic [2:0] trigger_cause;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      comreset_last <= 1'b0;
      rx_lost_last <= 1'b1;
      tx_lost_last <= 1'b1;
      phy_lost_last <= 1'b0;
      ctl_reset_last <= 1'b1;
    end else begin
      comreset_last <= comreset;
      rx_lost_last <= rx_lost;
      tx_lost_last <= tx_lost;
      phy_lost_last <= phy_lost;
      ctl_reset_last <= ctl_reset;
    end
  end

  // A control reset that ends before the first signature is ignored,
  // because no tag can be open yet.
  always_comb begin
    trigger = 1'b1;
    if (comreset && !comreset_last) trigger_cause = 3'd0;
    else if (rx_lost && !rx_lost_last) trigger_cause = 3'd1;
    else if (tx_lost && !tx_lost_last) trigger_cause = 3'd2;
    else if (phy_lost && !phy_lost_last) trigger_cause = 3'd4;
    else if (!ctl_reset && ctl_reset_last && served) trigger_cause = 3'd3;
    else begin
      trigger = 1'b0;
      trigger_cause = 3'd0;
    end
  end

  // abort handshake with the engine
  typedef enum logic [1:0] {
    A_IDLE,
    A_REQUEST,
    A_RELEASE
  } abort_state_t;

  abort_state_t abort_state;
  logic         abort_again;
  logic         timing_abort;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      abort_state <= A_IDLE;
      abort_again <= 1'b0;
      abort_req <= 1'b0;
      epoch <= '0;
      cause <= '0;
      timing_abort <= 1'b0;
      recovery_time <= '0;
      announce_abort <= 1'b0;
      announce_recovered <= 1'b0;
    end else begin
      announce_abort <= 1'b0;
      announce_recovered <= 1'b0;

      if (trigger) begin
        epoch <= epoch + 1'b1;
        cause <= trigger_cause;
        announce_abort <= 1'b1;
        timing_abort <= 1'b1;
        recovery_time <= '0;
      end else if (timing_abort && recovery_time != '1) begin
        recovery_time <= recovery_time + 1'b1;
      end

      case (abort_state)
        A_IDLE: begin
          if (trigger) begin
            abort_state <= A_REQUEST;
            abort_req <= 1'b1;
          end
        end

        // a second detection here is covered by the abort in progress
        A_REQUEST: begin
          if (abort_done) begin
            abort_state <= A_RELEASE;
            abort_req <= 1'b0;
            abort_again <= trigger;
            announce_recovered <= 1'b1;
            if (!trigger) timing_abort <= 1'b0;
          end
        end

        A_RELEASE: begin
          if (trigger) abort_again <= 1'b1;
          if (!abort_done) begin
            if (abort_again || trigger) begin
              abort_state <= A_REQUEST;
              abort_req <= 1'b1;
              abort_again <= 1'b0;
            end else begin
              abort_state <= A_IDLE;
            end
          end
        end

        default: abort_state <= A_IDLE;
      endcase
    end
  end

  // FIFO flush and signature
  typedef enum logic [2:0] {
    S_FLUSH,
    S_SETTLE,
    S_WAIT_PHY,
    S_SIGNATURE,
    S_WAIT_SENT,
    S_RUN
  } link_state_t;

  link_state_t link_state;
  logic        timing_signature;
  logic        handshake_pending;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      link_state <= S_SETTLE;
      flush <= 1'b0;
      signature_req <= 1'b0;
      host_open <= 1'b0;
      served <= 1'b0;
      timing_signature <= 1'b1;
      signature_time <= '0;
      announce_signature <= 1'b0;
      handshake_pending <= 1'b0;
      request_cominit <= 1'b0;
    end else begin
      announce_signature <= 1'b0;
      request_cominit <= 1'b0;

      // cycles from the later of detection and handshake end to the SOF
      if (trigger) begin
        timing_signature <= 1'b1;
        signature_time <= '0;
      end else if (timing_signature) begin
        if (signature_sof) timing_signature <= 1'b0;
        else if (!phy_ready) signature_time <= '0;
        else if (signature_time != '1) signature_time <= signature_time + 1'b1;
      end

      // A host may keep its idle line in CONT filler, so a receiver that
      // restarted without a COMRESET would never see SYNC again. Every
      // detection other than a COMRESET therefore asks for COMINIT once the
      // flush is over, and the host restarts its link before the signature.
      // A lost PHY asks again, because the handshake that link_oob started
      // at once may have ended while the receiver was still in reset.
      if (trigger) begin
        link_state <= S_FLUSH;
        flush <= 1'b1;
        signature_req <= 1'b0;
        host_open <= 1'b0;
        if (trigger_cause != 3'd0) handshake_pending <= 1'b1;
      end else begin
        case (link_state)
          S_FLUSH: begin
            if (flush_seen) begin
              link_state <= S_SETTLE;
              flush <= 1'b0;
            end
          end

          S_SETTLE: begin
            if (flush_clear) begin
              link_state <= S_WAIT_PHY;
              request_cominit <= handshake_pending;
              handshake_pending <= 1'b0;
            end
          end

          S_WAIT_PHY: begin
            if (phy_ready) begin
              link_state <= S_SIGNATURE;
              signature_req <= 1'b1;
            end
          end

          S_SIGNATURE: begin
            if (signature_queued) begin
              link_state <= S_WAIT_SENT;
              signature_req <= 1'b0;
            end
          end

          // a refused signature is queued again
          S_WAIT_SENT: begin
            if (signature_end) begin
              if (signature_ok) begin
                link_state <= S_RUN;
                host_open <= 1'b1;
                served <= 1'b1;
                announce_signature <= 1'b1;
              end else begin
                link_state <= S_WAIT_PHY;
              end
            end
          end

          default: ;
        endcase
      end
    end
  end

  assign busy = abort_state != A_IDLE || link_state != S_RUN;
  assign state_code = {served, abort_again, abort_state, link_state};

endmodule
