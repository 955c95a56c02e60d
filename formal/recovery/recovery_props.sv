// Recovery sequencer bound

module recovery_props
  import hdc_pkg::*;
#(
  // neighbour limits in core90 cycles
  parameter int ABORT_LIMIT = 6650,
  parameter int RELEASE_LIMIT = 4,
  parameter int SEEN_LIMIT = 8,
  parameter int CLEAR_LIMIT = 640,
  parameter int QUEUE_LIMIT = 16,

  // the bounds proved
  parameter int ABORT_BOUND = ABORT_LIMIT + RELEASE_LIMIT + 3,
  parameter int SIGNATURE_BOUND = SEEN_LIMIT + CLEAR_LIMIT + QUEUE_LIMIT + 6
) (
  input logic clk,
  input logic rst,
  input logic comreset,
  input logic rx_lost,
  input logic tx_lost,
  input logic ctl_reset,
  input logic phy_lost,
  input logic phy_ready,
  input logic abort_done,
  input logic flush_seen,
  input logic flush_clear,
  input logic signature_queued,
  input logic signature_sof,
  input logic signature_end,
  input logic signature_ok
);

  logic        abort_req;
  logic        flush;
  logic        signature_req;
  logic [EPOCH_BITS-1:0] epoch;
  logic        host_open;
  logic        busy;
  logic [2:0]  cause;
  logic [31:0] recovery_time;
  logic [31:0] signature_time;
  logic        announce_abort;
  logic        announce_recovered;
  logic        announce_signature;
  logic        request_cominit;
  logic [6:0]  state_code;

  link_recovery dut (
    .clk, .rst, .comreset, .rx_lost, .tx_lost, .ctl_reset, .phy_lost, .phy_ready,
    .abort_req, .abort_done, .flush, .flush_seen, .flush_clear,
    .signature_req, .signature_queued, .signature_sof, .signature_end, .signature_ok,
    .epoch, .host_open, .busy, .cause, .recovery_time, .signature_time,
    .announce_abort, .announce_recovered, .announce_signature, .request_cominit, .state_code
  );

  // sequencer state, encoded as in link_recovery
  localparam logic [1:0] A_IDLE = 2'd0;
  localparam logic [1:0] A_REQUEST = 2'd1;
  localparam logic [1:0] A_RELEASE = 2'd2;
  localparam logic [2:0] S_FLUSH = 3'd0;
  localparam logic [2:0] S_SETTLE = 3'd1;
  localparam logic [2:0] S_WAIT_PHY = 3'd2;
  localparam logic [2:0] S_SIGNATURE = 3'd3;
  localparam logic [2:0] S_WAIT_SENT = 3'd4;
  localparam logic [2:0] S_RUN = 3'd5;

  logic       served;
  logic       abort_again;
  logic [1:0] abort_state;
  logic [2:0] link_state;

  assign {served, abort_again, abort_state, link_state} = state_code;

  // reset in the first cycle only
  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (rst);
    else assume (!rst);
  end

  // detection, as the sequencer must see it
  logic comreset_last, rx_lost_last, tx_lost_last, phy_lost_last, ctl_reset_last, served_before;
  logic trigger, link_trigger;

  always @(posedge clk) begin
    if (rst) begin
      comreset_last <= 1'b0;
      rx_lost_last <= 1'b1;
      tx_lost_last <= 1'b1;
      phy_lost_last <= 1'b0;
      ctl_reset_last <= 1'b1;
      served_before <= 1'b0;
    end else begin
      comreset_last <= comreset;
      rx_lost_last <= rx_lost;
      tx_lost_last <= tx_lost;
      phy_lost_last <= phy_lost;
      ctl_reset_last <= ctl_reset;
      served_before <= served_before || host_open;
    end
  end

  assign trigger = !rst && ((comreset && !comreset_last) || (rx_lost && !rx_lost_last) ||
                            (tx_lost && !tx_lost_last) || (phy_lost && !phy_lost_last) ||
                            (!ctl_reset && ctl_reset_last && (served_before || host_open)));
  assign link_trigger = trigger;

  // ages of the requests to the neighbours
  logic [15:0] abort_age, release_age, flush_age, unflush_age, ready_age, queue_age;

  always @(posedge clk) begin
    if (rst) begin
      abort_age <= '0;
      release_age <= '0;
      flush_age <= '0;
      unflush_age <= '0;
      ready_age <= '0;
      queue_age <= '0;
    end else begin
      abort_age <= abort_req ? (abort_age == '1 ? abort_age : abort_age + 1'b1) : '0;
      release_age <= !abort_req ? (release_age == '1 ? release_age : release_age + 1'b1) : '0;
      flush_age <= flush ? (flush_age == '1 ? flush_age : flush_age + 1'b1) : '0;
      unflush_age <= !flush ? (unflush_age == '1 ? unflush_age : unflush_age + 1'b1) : '0;
      ready_age <= phy_ready ? (ready_age == '1 ? ready_age : ready_age + 1'b1) : '0;
      queue_age <= signature_req ? (queue_age == '1 ? queue_age : queue_age + 1'b1) : '0;
    end
  end

  // assumptions on the neighbours
  always @(*) begin
    if (started && !rst) begin
      // engine: done within ABORT_LIMIT of the request, low again soon after it falls
      if (abort_req && abort_age >= 16'(ABORT_LIMIT)) assume (abort_done);
      if (!abort_req && release_age >= 16'(RELEASE_LIMIT)) assume (!abort_done);

      // FIFOs: every side sees the flush, and finishes it once the clocks run
      if (flush && flush_age >= 16'(SEEN_LIMIT)) assume (flush_seen);
      if (!flush && unflush_age >= 16'(CLEAR_LIMIT) && ready_age >= 16'(CLEAR_LIMIT)) assume (flush_clear);

      // transport: the signature is written into an empty FIFO
      if (signature_req && queue_age >= 16'(QUEUE_LIMIT)) assume (signature_queued);
      if (!signature_req) assume (!signature_queued);
    end
  end

  // monitors of the two bounds
  logic [15:0] abort_wait;
  logic [15:0] signature_wait;
  logic        signature_pending;
  logic        completion;
  logic        flush_acknowledged;
  logic        flush_finished;

  assign completion = abort_req && abort_done;

  always @(posedge clk) begin
    if (rst) begin
      abort_wait <= '0;
      signature_wait <= '0;
      signature_pending <= 1'b1;
      flush_acknowledged <= 1'b1;
      flush_finished <= 1'b0;
    end else begin
      // oldest detection not yet covered by a finished abort
      if (completion) abort_wait <= trigger ? 16'd1 : 16'd0;
      else if (abort_wait != 0) abort_wait <= abort_wait + 1'b1;
      else if (trigger) abort_wait <= 16'd1;

      // cycles from the later of detection and PHY ready
      if (link_trigger) begin
        signature_pending <= 1'b1;
        signature_wait <= '0;
      end else if (signature_queued) begin
        signature_pending <= 1'b0;
        signature_wait <= '0;
      end else if (signature_pending && phy_ready) begin
        signature_wait <= signature_wait + 1'b1;
      end else begin
        signature_wait <= '0;
      end

      // flush handshake seen in order since the last detection
      if (link_trigger) begin
        flush_acknowledged <= 1'b0;
        flush_finished <= 1'b0;
      end else begin
        if (flush && flush_seen) flush_acknowledged <= 1'b1;
        if (!flush && flush_acknowledged && flush_clear) flush_finished <= 1'b1;
      end
    end
  end

  // properties
  always @(posedge clk) begin
    if (started && !rst) begin
      // the bounds
      assert (abort_wait <= 16'(ABORT_BOUND));
      assert (signature_wait <= 16'(SIGNATURE_BOUND));

      // order of the handshakes
      if (signature_req) assert (flush_finished && !flush);
      if (!flush && $past(flush) && !$past(rst)) assert ($past(flush_seen));
      if (!abort_req && $past(abort_req) && !$past(rst)) assert ($past(abort_done));
      if (host_open && !$past(host_open) && !$past(rst)) assert ($past(signature_end && signature_ok));

      // one epoch step per detection
      if (!$past(rst)) begin
        if ($past(trigger)) assert (epoch == $past(epoch) + 1'b1);
        else assert (epoch == $past(epoch));
      end

      // a detection raises the abort at once unless one is running
      if ($past(trigger) && $past(abort_state) == A_IDLE && !$past(rst)) assert (abort_req);
    end
  end

  // the whole sequence can happen: detection, abort, flush, signature
  logic detected = 1'b0;

  always @(posedge clk) begin
    if (started && !rst && link_trigger) detected <= 1'b1;
    if (started && !rst) begin
      cover (detected && abort_state == A_RELEASE && host_open);
      cover (detected && request_cominit);
    end
  end

  // invariants that make the bounds inductive
  always @(*) begin
    if (started && !rst) begin
      assert (abort_state != 2'd3);
      assert (link_state <= S_RUN);
      assert (abort_req == (abort_state == A_REQUEST));
      assert (flush == (link_state == S_FLUSH));
      assert (signature_req == (link_state == S_SIGNATURE));
      assert (host_open == (link_state == S_RUN));
      assert (served == (served_before || host_open));

      // abort side
      if (abort_req) assert (abort_age <= 16'(ABORT_LIMIT));
      if (abort_state == A_RELEASE) assert (release_age <= 16'(RELEASE_LIMIT));
      if (abort_state == A_IDLE) assert (abort_wait == 0 && !abort_again);
      if (abort_state == A_REQUEST) assert (!abort_again);
      if (abort_state == A_REQUEST && abort_wait != 0)
        assert (32'(abort_wait) <= 32'(abort_age) + RELEASE_LIMIT + 2);
      if (abort_state == A_RELEASE) assert ((abort_wait != 0) == abort_again);
      if (abort_state == A_RELEASE && abort_again) assert (32'(abort_wait) <= 32'(release_age) + 1);

      // signature side
      assert (signature_wait <= ready_age);
      if (!signature_pending) assert (signature_wait == 0);
      if (link_state == S_FLUSH) begin
        assert (signature_pending && !flush_acknowledged && !flush_finished);
        assert (32'(signature_wait) <= 32'(flush_age) + 1);
        assert (signature_wait <= 16'(SEEN_LIMIT + 1));
      end
      if (link_state == S_SETTLE) begin
        assert (flush_acknowledged && !flush_finished);
        assert (32'(signature_wait) <= 32'(unflush_age) + SEEN_LIMIT + 2);
        assert (signature_wait <= 16'(SEEN_LIMIT + CLEAR_LIMIT + 2));
      end
      if (link_state == S_WAIT_PHY) begin
        assert (flush_finished);
        assert (signature_wait <= 16'(SEEN_LIMIT + CLEAR_LIMIT + 3));
      end
      if (link_state == S_SIGNATURE) begin
        assert (flush_finished);
        assert (queue_age <= 16'(QUEUE_LIMIT));
        assert (32'(signature_wait) <= 32'(queue_age) + SEEN_LIMIT + CLEAR_LIMIT + 4);
      end
      if (link_state == S_WAIT_SENT || link_state == S_RUN) assert (flush_finished && !signature_pending);
    end
  end

endmodule
