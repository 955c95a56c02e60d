// SATA link state machine and transmit path

module sata_tx
  import sata_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // levels from other domains, already synchronized
  input  logic        phy_ready,
  input  logic        accept_host,
  input  logic        hold_request,

  // transmit FIFO, read side
  input  logic        fifo_valid,
  input  logic [35:0] fifo_data,
  output logic        fifo_ready,
  input  logic        fifo_flushing,

  // line state FIFO from the receive front end, read side
  input  logic        line_valid,
  input  logic [7:0]  line_data,
  output logic        line_ready,
  input  logic        line_flushing,

  // reports to core90, write side
  output logic        report_valid,
  output logic [3:0]  report_data,
  input  logic        report_ready,
  input  logic        report_flushing,

  output logic [15:0] tx_word,
  output logic [1:0]  tx_k,
  output logic        link_up
);

  localparam int REPLAY_DWORDS = 8;
  localparam int RETRIES = 3;

  typedef enum logic [4:0] {
    L_NOCOMM,
    L_SEND_ALIGN,
    L_IDLE,
    L_SYNC_ESCAPE,
    L_PM_DENY,
    L_SEND_CHK_RDY,
    L_SEND_SOF,
    L_SEND_DATA,
    L_SEND_HOLD,
    L_RCVR_HOLD,
    L_SEND_CRC,
    L_SEND_EOF,
    L_WAIT,
    L_RCV_WAIT_FIFO,
    L_RCV_CHK_RDY,
    L_RCV_DATA,
    L_HOLD,
    L_RCV_HOLD,
    L_RCV_EOF,
    L_GOOD_CRC,
    L_GOOD_END,
    L_BAD_END
  } link_state_t;

  link_state_t state;
  link_state_t next_state;

  // dword timing: decide with phase low, apply and build with phase high
  logic        phase;
  logic [7:0]  align_count;
  logic        align_slot;
  logic        step;

  assign step = phase;
  assign align_slot = align_count >= 8'd254;

  // received line state, one entry taken per dword
  rx_line_t    rx_line;
  logic        rx_verdict;
  rx_line_t    line_now;
  logic        verdict_now;

  assign line_now = line_valid ? rx_line_t'(line_data[4:0]) : rx_line;
  assign verdict_now = line_valid ? line_data[5] : rx_verdict;

  // transmit source: the FIFO, or the replay copy of a short FIS
  logic [31:0] replay [REPLAY_DWORDS];
  logic [3:0]  replay_count;
  logic [2:0]  replay_index;
  logic        replay_pending;
  logic        replaying;
  logic        capturing;
  logic        capture_overflow;
  logic [1:0]  tries;
  logic        signature_mark;

  logic        source_valid;
  logic [31:0] source_data;
  logic        source_last;

  always_comb begin
    if (replaying) begin
      source_valid = 1'b1;
      source_data = replay[replay_index];
      source_last = {1'b0, replay_index} == replay_count - 1'b1;
    end else begin
      source_valid = fifo_valid;
      source_data = fifo_data[31:0];
      source_last = fifo_data[33];
    end
  end

  // frame state
  logic        sent_last;
  logic        truncated;
  logic        draining;
  logic        rest_queued;
  logic        sync_seen;
  logic [31:0] crc;
  logic [15:0] scrambler;
  logic [15:0] filler;

  logic        fis_on_line;
  logic        can_transmit;

  // A flush is held until the next applied step, so that a decision made
  // after a flush that fell on an ALIGN pair still sees it.
  logic        flush_held;
  logic        flush_seen;

  assign flush_seen = fifo_flushing || flush_held;

  assign fis_on_line = state inside {L_SEND_SOF, L_SEND_DATA, L_SEND_HOLD, L_RCVR_HOLD,
                                     L_SEND_CRC, L_SEND_EOF, L_WAIT};
  assign can_transmit = sync_seen && !draining && !report_flushing && !flush_seen &&
                        (replay_pending || (fifo_valid && fifo_data[32]));

  // next state and the kind of dword it sends
  typedef enum logic [2:0] {
    SEND_PRIMITIVE,
    SEND_FIS_DATA,
    SEND_FIS_CRC
  } send_kind_t;

  send_kind_t  send_kind;
  logic [31:0] chosen_primitive;
  logic        start_fis;
  logic        take;
  logic        finish;
  tx_result_t  result;
  logic        cut;
  logic        dmat_seen;

  always_comb begin
    next_state = state;
    send_kind = SEND_PRIMITIVE;
    chosen_primitive = PRIM_SYNC;
    start_fis = 1'b0;
    take = 1'b0;
    finish = 1'b0;
    result = TX_OK;
    cut = 1'b0;
    dmat_seen = 1'b0;

    if (!phy_ready) begin
      next_state = L_NOCOMM;
      chosen_primitive = PRIM_ALIGN;
      cut = fis_on_line;
    end else if (line_flushing && !(state inside {L_NOCOMM, L_SEND_ALIGN, L_IDLE, L_SYNC_ESCAPE})) begin
      next_state = L_SYNC_ESCAPE;
      cut = fis_on_line;
    end else if (flush_seen && (fis_on_line || state == L_SEND_CHK_RDY)) begin
      next_state = fis_on_line ? L_SYNC_ESCAPE : L_IDLE;
      cut = fis_on_line;
    end else begin
      case (state)
        L_NOCOMM: begin
          next_state = L_SEND_ALIGN;
          chosen_primitive = PRIM_ALIGN;
        end

        L_SEND_ALIGN: next_state = L_IDLE;

        L_IDLE, L_RCV_WAIT_FIFO: begin
          if (can_transmit) begin
            next_state = L_SEND_CHK_RDY;
            chosen_primitive = PRIM_X_RDY;
          end else if (line_now == RX_X_RDY && accept_host && !hold_request) begin
            next_state = L_RCV_CHK_RDY;
            chosen_primitive = PRIM_R_RDY;
          end else if (line_now == RX_X_RDY) begin
            next_state = L_RCV_WAIT_FIFO;
          end else if (line_now == RX_PMREQ && state == L_IDLE) begin
            next_state = L_PM_DENY;
            chosen_primitive = PRIM_PMNAK;
          end else begin
            next_state = L_IDLE;
          end
        end

        L_PM_DENY: begin
          if (line_now == RX_PMREQ) chosen_primitive = PRIM_PMNAK;
          else next_state = L_IDLE;
        end

        L_SYNC_ESCAPE: begin
          if (!line_flushing && (line_now == RX_SYNC || line_now == RX_X_RDY)) next_state = L_IDLE;
        end

        // transmission
        L_SEND_CHK_RDY: begin
          if (line_now == RX_R_RDY) begin
            next_state = L_SEND_SOF;
            chosen_primitive = PRIM_SOF;
            start_fis = 1'b1;
          end else begin
            chosen_primitive = PRIM_X_RDY;
          end
        end

        L_SEND_SOF, L_SEND_DATA, L_SEND_HOLD, L_RCVR_HOLD: begin
          if (line_now == RX_SYNC) begin
            next_state = L_IDLE;
            finish = 1'b1;
            result = TX_ABORTED;
            cut = 1'b1;
          end else if (sent_last) begin
            next_state = L_SEND_CRC;
            send_kind = SEND_FIS_CRC;
          end else if (line_now == RX_DMAT) begin
            next_state = L_SEND_CRC;
            send_kind = SEND_FIS_CRC;
            dmat_seen = 1'b1;
          end else if (line_now == RX_HOLD) begin
            next_state = L_RCVR_HOLD;
            chosen_primitive = PRIM_HOLDA;
          end else if (source_valid) begin
            next_state = L_SEND_DATA;
            send_kind = SEND_FIS_DATA;
            take = 1'b1;
          end else begin
            next_state = L_SEND_HOLD;
            chosen_primitive = PRIM_HOLD;
          end
        end

        L_SEND_CRC: begin
          next_state = L_SEND_EOF;
          chosen_primitive = PRIM_EOF;
        end

        L_SEND_EOF: begin
          next_state = L_WAIT;
          chosen_primitive = PRIM_WTRM;
        end

        L_WAIT: begin
          chosen_primitive = PRIM_WTRM;
          if (line_now == RX_R_OK || line_now == RX_R_ERR || line_now == RX_SYNC) begin
            next_state = L_IDLE;
            chosen_primitive = PRIM_SYNC;
            finish = 1'b1;
            if (line_now == RX_R_ERR) result = TX_R_ERR;
            else if (line_now == RX_SYNC) result = TX_ABORTED;
            else if (truncated) result = TX_DMAT;
            else result = TX_OK;
          end
        end

        // reception
        L_RCV_CHK_RDY: begin
          if (line_now == RX_SOF || line_now == RX_DATA) begin
            next_state = L_RCV_DATA;
            chosen_primitive = PRIM_R_IP;
          end else if (line_now == RX_X_RDY) begin
            chosen_primitive = PRIM_R_RDY;
          end else begin
            next_state = L_IDLE;
          end
        end

        L_RCV_DATA, L_HOLD, L_RCV_HOLD: begin
          if (line_now == RX_EOF) begin
            next_state = L_RCV_EOF;
            chosen_primitive = PRIM_R_IP;
          end else if (line_now == RX_WTRM) begin
            next_state = L_BAD_END;
            chosen_primitive = PRIM_R_ERR;
          end else if (line_now == RX_HOLD) begin
            next_state = L_RCV_HOLD;
            chosen_primitive = PRIM_HOLDA;
          end else if (line_now inside {RX_SOF, RX_DATA, RX_HOLDA}) begin
            if (hold_request) begin
              next_state = L_HOLD;
              chosen_primitive = PRIM_HOLD;
            end else begin
              next_state = L_RCV_DATA;
              chosen_primitive = PRIM_R_IP;
            end
          end else begin
            next_state = L_IDLE;
          end
        end

        L_RCV_EOF: begin
          next_state = rx_verdict ? L_GOOD_CRC : L_BAD_END;
          chosen_primitive = rx_verdict ? PRIM_R_IP : PRIM_R_ERR;
        end

        L_GOOD_CRC: begin
          next_state = L_GOOD_END;
          chosen_primitive = PRIM_R_OK;
        end

        L_GOOD_END, L_BAD_END: begin
          if (line_now == RX_SYNC || line_now == RX_X_RDY) next_state = L_IDLE;
          else chosen_primitive = (state == L_GOOD_END) ? PRIM_R_OK : PRIM_R_ERR;
        end

        default: next_state = L_IDLE;
      endcase
    end

    if (cut && !finish) begin
      finish = 1'b1;
      result = TX_ABORTED;
    end
  end

  // decision registers, loaded in the first cycle of each dword and applied
  // in the second, so that the decision and the dword build get a cycle each
  link_state_t d_state;
  send_kind_t  d_kind;
  logic [31:0] d_primitive;
  logic        d_start;
  logic        d_take;
  logic        d_finish;
  tx_result_t  d_result;
  logic        d_cut;
  logic        d_dmat;
  logic        d_line_take;
  rx_line_t    d_line;
  logic        d_verdict;
  logic [31:0] d_data;
  logic        d_last;
  logic        d_mark;
  logic        d_capture;
  logic [31:0] d_data_word;
  logic [31:0] d_crc_word;
  logic [31:0] d_filler_word;
  logic        d_same;
  logic        d_cont_allowed;

  // CONT after two equal primitives, never inside a frame being sent,
  // because data that follows CONT would be taken as filler
  logic [31:0] last_primitive;
  logic [1:0]  repeat_count;
  logic        cont_sent;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      d_state <= L_NOCOMM;
      d_kind <= SEND_PRIMITIVE;
      d_primitive <= PRIM_ALIGN;
      d_start <= 1'b0;
      d_take <= 1'b0;
      d_finish <= 1'b0;
      d_result <= TX_OK;
      d_cut <= 1'b0;
      d_dmat <= 1'b0;
      d_line_take <= 1'b0;
      d_line <= RX_NONE;
      d_verdict <= 1'b0;
      d_data <= '0;
      d_last <= 1'b0;
      d_mark <= 1'b0;
      d_capture <= 1'b0;
      d_data_word <= '0;
      d_crc_word <= '0;
      d_filler_word <= '0;
      d_same <= 1'b0;
      d_cont_allowed <= 1'b0;
    end else if (!phase) begin
      d_state <= next_state;
      d_kind <= send_kind;
      d_primitive <= chosen_primitive;
      d_start <= start_fis;
      d_take <= take;
      d_finish <= finish;
      d_result <= result;
      d_cut <= cut;
      d_dmat <= dmat_seen;
      d_line_take <= line_valid;
      d_line <= line_now;
      d_verdict <= verdict_now;
      d_data <= source_data;
      d_last <= source_last;
      d_mark <= replay_pending ? signature_mark : fifo_data[34];
      d_capture <= fifo_data[7:0] != FIS_DATA;
      d_data_word <= source_data ^ scramble_mask(scrambler);
      d_crc_word <= crc ^ scramble_mask(scrambler);
      d_filler_word <= scramble_mask(filler);
      d_same <= chosen_primitive == last_primitive;
      d_cont_allowed <= !(next_state inside {L_SEND_SOF, L_SEND_DATA, L_SEND_HOLD, L_RCVR_HOLD,
                                             L_SEND_CRC, L_SEND_EOF});
    end
  end

  // retry of a short FIS after R_ERR or SYNC, while the line is up
  logic retry;

  assign retry = d_finish && (d_result == TX_R_ERR || d_result == TX_ABORTED) && phy_ready &&
                 !line_flushing && !fifo_flushing && capturing && !capture_overflow &&
                 tries != 2'(RETRIES);

  // dword to send
  logic [31:0] dword_out;
  logic        dword_is_primitive;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase <= 1'b0;
      align_count <= '0;
      state <= L_NOCOMM;
      rx_line <= RX_NONE;
      rx_verdict <= 1'b0;
      replay_count <= '0;
      replay_index <= '0;
      replay_pending <= 1'b0;
      replaying <= 1'b0;
      capturing <= 1'b0;
      capture_overflow <= 1'b0;
      tries <= '0;
      signature_mark <= 1'b0;
      sent_last <= 1'b0;
      truncated <= 1'b0;
      draining <= 1'b0;
      rest_queued <= 1'b0;
      flush_held <= 1'b0;
      sync_seen <= 1'b0;
      crc <= CRC_SEED;
      scrambler <= SCRAMBLE_SEED;
      filler <= SCRAMBLE_SEED;
      last_primitive <= '0;
      repeat_count <= '0;
      cont_sent <= 1'b0;
      dword_out <= PRIM_ALIGN;
      dword_is_primitive <= 1'b1;
      report_valid <= 1'b0;
      report_data <= '0;
    end else begin
      phase <= !phase;
      report_valid <= 1'b0;

      // drain the rest of a FIS that was cut, keeping a short one for replay
      if (draining && fifo_valid) begin
        if (capturing) begin
          if (replay_count != 4'(REPLAY_DWORDS)) begin
            replay[replay_count[2:0]] <= fifo_data[31:0];
            replay_count <= replay_count + 1'b1;
          end else begin
            capture_overflow <= 1'b1;
          end
        end
        if (fifo_data[33]) draining <= 1'b0;

        // a copy that does not fit cannot be sent again
        if (capturing && replay_count == 4'(REPLAY_DWORDS) && replay_pending) begin
          replay_pending <= 1'b0;
          capturing <= 1'b0;
          tries <= '0;
          report_valid <= report_ready;
          report_data <= {REPORT_END, TX_ABORTED};
        end
      end

      if (step) begin
        align_count <= align_count + 1'b1;
        if (!align_slot) flush_held <= 1'b0;

        if (align_slot) begin
          // ALIGN pair in the last two dwords of every 256
          dword_out <= PRIM_ALIGN;
          dword_is_primitive <= 1'b1;
          repeat_count <= '0;
          cont_sent <= 1'b0;
        end else begin
          state <= d_state;
          if (line_flushing) rx_line <= RX_NONE;
          else if (d_line_take) rx_line <= d_line;

          // link up once SYNC is seen with the PHY ready
          if (!phy_ready || line_flushing) sync_seen <= 1'b0;
          else if (d_line == RX_SYNC) sync_seen <= 1'b1;

          if (state inside {L_RCV_DATA, L_HOLD, L_RCV_HOLD} && d_line == RX_EOF) rx_verdict <= d_verdict;

          // start of a FIS
          if (d_start) begin
            crc <= CRC_SEED;
            scrambler <= SCRAMBLE_SEED;
            sent_last <= 1'b0;
            truncated <= 1'b0;
            replay_index <= '0;
            rest_queued <= !replay_pending;
            if (replay_pending) begin
              replaying <= 1'b1;
              replay_pending <= 1'b0;
            end else begin
              replaying <= 1'b0;
              signature_mark <= d_mark;
              capturing <= d_capture;
              capture_overflow <= 1'b0;
              replay_count <= '0;
              tries <= '0;
            end
            if (d_mark) begin
              report_valid <= report_ready;
              report_data <= {REPORT_SIG_SOF, TX_OK};
            end
          end

          // FIS dword
          if (d_take) begin
            crc <= crc_next(crc, d_data);
            scrambler <= scramble_step(scrambler);
            sent_last <= d_last;
            if (d_last) rest_queued <= 1'b0;
            if (replaying) begin
              replay_index <= replay_index + 1'b1;
            end else if (capturing) begin
              if (replay_count != 4'(REPLAY_DWORDS)) begin
                replay[replay_count[2:0]] <= d_data;
                replay_count <= replay_count + 1'b1;
              end else begin
                capture_overflow <= 1'b1;
              end
            end
          end

          if (d_kind == SEND_FIS_CRC) scrambler <= scramble_step(scrambler);

          // DMAT ends the FIS early, the rest is dropped
          if (d_dmat) begin
            truncated <= 1'b1;
            draining <= rest_queued;
            rest_queued <= 1'b0;
            capturing <= 1'b0;
          end

          // end of a FIS: report it or send it again
          if (d_finish) begin
            if (d_cut) begin
              draining <= rest_queued;
              rest_queued <= 1'b0;
            end
            if (retry) begin
              tries <= tries + 1'b1;
              replay_pending <= 1'b1;
              replaying <= 1'b0;
              if (d_result == TX_R_ERR) begin
                report_valid <= report_ready;
                report_data <= {REPORT_R_ERR_RETRY, TX_R_ERR};
              end
            end else begin
              replay_pending <= 1'b0;
              replaying <= 1'b0;
              capturing <= 1'b0;
              tries <= '0;
              report_valid <= report_ready;
              report_data <= {REPORT_END, d_result};
            end
          end

          // build the dword
          case (d_kind)
            SEND_FIS_DATA: begin
              dword_out <= d_data_word;
              dword_is_primitive <= 1'b0;
              last_primitive <= '0;
              repeat_count <= '0;
              cont_sent <= 1'b0;
            end
            SEND_FIS_CRC: begin
              dword_out <= d_crc_word;
              dword_is_primitive <= 1'b0;
              last_primitive <= '0;
              repeat_count <= '0;
              cont_sent <= 1'b0;
            end
            default: begin
              if (d_same && d_cont_allowed && repeat_count == 2'd2) begin
                if (!cont_sent) begin
                  dword_out <= PRIM_CONT;
                  dword_is_primitive <= 1'b1;
                  cont_sent <= 1'b1;
                end else begin
                  dword_out <= d_filler_word;
                  dword_is_primitive <= 1'b0;
                  filler <= scramble_step(filler);
                end
              end else begin
                dword_out <= d_primitive;
                dword_is_primitive <= 1'b1;
                if (d_same && repeat_count != 2'd2) repeat_count <= repeat_count + 1'b1;
                else if (!d_same) repeat_count <= 2'd1;
                if (!d_same) cont_sent <= 1'b0;
                last_primitive <= d_primitive;
              end
            end
          endcase
        end
      end

      // A flushed FIFO takes the FIS with it. This comes last, so it also
      // clears a drain or capture that a step starts in the same cycle.
      if (fifo_flushing) begin
        flush_held <= 1'b1;
        draining <= 1'b0;
        rest_queued <= 1'b0;
        replay_pending <= 1'b0;
        replaying <= 1'b0;
        capturing <= 1'b0;
        tries <= '0;
      end
    end
  end

  // FIFO pops: one FIS dword per step, or the drain
  assign fifo_ready = (step && !align_slot && d_take && !replaying) || (draining && fifo_valid);
  assign line_ready = step && !align_slot && d_line_take;

  // halves of the dword, low half first
  assign tx_word = phase ? dword_out[31:16] : dword_out[15:0];
  assign tx_k = {1'b0, dword_is_primitive && !phase};

  assign link_up = sync_seen;

  // bits the link does not use
  logic unused_bits;

  assign unused_bits = ^{fifo_data[35], line_data[7:6]};

endmodule
