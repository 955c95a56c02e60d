// Engine transmit side

module dma_transmit
  import hdc_pkg::*;
#(
  parameter int READERS = 3,
  parameter int SLOT_LIMIT = 6
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          abort,
  input  logic                          abort_all_done,
  output logic                          quiet,

  // configuration
  input  logic                          offsets_enable,
  input  logic [15:0]                   piece_sectors,
  input  logic [2:0]                    start_slots,
  input  logic                          sdb_enable,

  // completion mask
  input  logic [31:0]                   sdb_pending,
  input  logic                          sdb_any,
  output logic                          sdb_taken,
  output logic                          sdb_failed,
  output logic [31:0]                   sdb_mask,

  // read contexts
  input  logic [READERS-1:0]            rc_busy,
  input  logic [READERS-1:0]            rc_stop,
  input  logic [READERS-1:0][4:0]       rc_tag,
  input  logic [READERS-1:0]            rc_direct,
  input  logic [READERS-1:0][16:0]      rc_send_left,
  input  logic [READERS-1:0][16:0]      rc_total_frames,
  input  logic [READERS-1:0][2:0]       rc_ready_slots,
  input  logic [READERS-1:0]            rc_stage_done,
  input  logic [READERS-1:0]            rc_send_ready,
  input  logic [READERS-1:0][4:0]       rc_send_slot,
  output logic [READERS-1:0]            rc_sending,
  output logic [READERS-1:0]            rc_send_next,
  output logic [READERS-1:0]            rc_drain,
  output logic [READERS-1:0]            rc_complete,
  output logic [READERS-1:0]            rc_link_fail,

  // write context
  input  logic [4:0]                    wc_tag,
  input  logic                          wc_direct,
  input  logic                          wc_xmit_req,
  input  logic                          wc_xmit_activate,
  input  logic                          wc_setup_auto,
  input  logic [16:0]                   wc_setup_offset,
  input  logic [16:0]                   wc_setup_frames,
  input  logic                          wc_piece_open,
  output logic                          wc_xmit_ack,
  output logic                          wc_xmit_done,
  output logic                          wc_xmit_ok,

  // buffer read client
  output logic                          buf_rd_req,
  output logic [4:0]                    buf_rd_slot,
  output logic [9:0]                    buf_rd_addr,
  input  logic                          buf_rd_gnt,
  input  logic                          buf_rd_valid,
  input  logic [63:0]                   buf_rd_data,

  // FIS to the link
  output logic                          d2h_valid,
  output logic [31:0]                   d2h_data,
  output logic                          d2h_last,
  input  logic                          d2h_ready,
  input  logic                          d2h_done,
  input  logic                          d2h_ok
);

  localparam int CANDIDATES = READERS + 1;
  localparam int WRITER = READERS;

  localparam logic [7:0] FIS_DMA_ACTIVATE = 8'h39;
  localparam logic [7:0] FIS_DMA_SETUP    = 8'h41;
  localparam logic [7:0] FIS_DATA         = 8'h46;
  localparam logic [7:0] FIS_SET_BITS     = 8'hA1;

  typedef enum logic [3:0] {
    T_IDLE, T_PREPARE, T_PIECE, T_WRITER, T_SDB, T_SDB_WAIT, T_SETUP, T_SETUP_WAIT, T_ACTIVATE, T_ACTIVATE_WAIT,
    T_RECV, T_HEADER, T_DATA, T_PIECE_END, T_ABORT
  } transmit_state_t;

  transmit_state_t state;

  logic [2:0]   fis_index;
  logic         piece_write;
  logic         piece_direct;
  logic         piece_auto;
  logic [4:0]   piece_tag;
  logic [1:0]   active;
  logic [16:0]  piece_frames;
  logic [16:0]  piece_offset;
  logic [26:0]  piece_dwords;
  logic [11:0]  fis_dwords;
  logic         fis_last;
  logic         piece_last;
  logic         out_room;
  logic [3:0]   data_outstanding;
  logic         data_error;
  logic         stopping;
  logic         piece_cut;
  logic [12:0]  credit;

  // queue dwords for the link
  logic         out_push;
  logic [32:0]  out_word;
  logic         out_full;
  logic [1:0]   out_free;
  logic         out_flush;

  dma_fifo #(.WIDTH(33), .DEPTH_LOG2(1)) u_out (
    .clk       (clk),
    .rst       (rst || out_flush),
    .push      (out_push),
    .push_data (out_word),
    .full      (out_full),
    .free      (out_free),
    .pop       (d2h_ready && d2h_valid),
    .out_valid (d2h_valid),
    .out_data  ({d2h_last, d2h_data})
  );

  // Read eligibility is judged in whole staged frames, registered one cycle
  // ahead of the choice. Every bound involved is at most SLOT_LIMIT frames.
  logic [READERS-1:0] eligible;
  logic [2:0]         piece_small;
  logic [2:0]         start_limit;
  logic [16:0]        piece_limit;

  // limits follow the configuration a cycle late
  always_ff @(posedge clk) begin
    piece_limit <= (piece_sectors == 0) ? 17'd1 : 17'(piece_sectors);
    piece_small <= !offsets_enable ? 3'd7 : (piece_sectors > 16'd7) ? 3'd7
                 : (piece_sectors == 0) ? 3'd1 : piece_sectors[2:0];
    start_limit <= (start_slots == 0) ? 3'd1 : (start_slots > 3'(SLOT_LIMIT)) ? 3'(SLOT_LIMIT) : start_slots;
  end

  // two stages: the frames left are clipped first, then compared
  logic [READERS-1:0][2:0] left_small;
  logic [READERS-1:0]      left_some;
  always_ff @(posedge clk) begin
    for (int c = 0; c < READERS; c++) begin
      left_small[c] <= (rc_send_left[c] > 17'd7) ? 3'd7 : rc_send_left[c][2:0];
      left_some[c]  <= (rc_send_left[c] != 0);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < READERS; c++) begin
      logic [2:0] need;
      need = start_limit;
      if (left_small[c] < need) need = left_small[c];
      if (piece_small < need && !rc_direct[c]) need = piece_small;
      eligible[c] <= rc_busy[c] && !rc_stop[c] && left_some[c] && (rc_ready_slots[c] >= need);
    end
  end

  logic [16:0] active_left;
  logic [16:0] active_piece;

  // pick round robin above the last choice
  logic [CANDIDATES-1:0] request;
  logic [CANDIDATES-1:0] upper;
  logic [CANDIDATES-1:0] above;
  logic [CANDIDATES-1:0] pick;
  logic                  chosen_valid;
  logic [2:0]            chosen;

  // The write context's request is registered like the read eligibility; a
  // live check keeps a request that was just withdrawn from being chosen.
  logic writer_ready;
  always_ff @(posedge clk) writer_ready <= wc_xmit_req && !wc_xmit_activate;

  assign request = {writer_ready, eligible};
  assign upper   = request & above;
  assign pick    = (upper != 0) ? (upper & (~upper + 1'b1)) : (request & (~request + 1'b1));

  always_comb begin
    chosen       = '0;
    for (int k = 0; k < CANDIDATES; k++) if (pick[k]) chosen = 3'(k);
    chosen_valid = (request != 0);
  end

  logic [16:0] active_total;
  assign active_piece = (offsets_enable && !piece_direct && active_left > piece_limit) ? piece_limit : active_left;

  // pump read data from the slots
  logic        pump_enable;
  logic        request_hold;
  logic [8:0]  request_word;
  logic [25:0] request_left;
  logic [1:0]  settle;
  logic [3:0]  inflight;
  logic [8:0]  return_word;
  logic        prefetch_valid;
  logic [63:0] prefetch_data;
  logic        prefetch_pop;
  logic [3:0]  prefetch_free;
  logic        prefetch_full;
  logic        high_half;
  logic        prefetch_flush;

  assign pump_enable = !piece_write && !stopping && !abort
                       && (state == T_PREPARE || state == T_PIECE || state == T_SETUP || state == T_SETUP_WAIT || state == T_HEADER
                           || state == T_DATA);
  // The active context's ready flag is registered once more. The settle
  // count after each slot change outlasts that cycle, so no word of an
  // unstaged slot is asked for.
  // The slot follows the context until the flag rises, because the
  // context may allocate its next slot only after the settle count ends.
  logic active_ready;
  always_ff @(posedge clk) active_ready <= rc_send_ready[active];

  // The parts of the request that are not a state decode are kept in
  // registers, because the buffer's grant comes back into this cycle. The
  // prefetch room leaves out this cycle's pop, so it can be a word short
  // for one cycle.
  logic request_more;
  logic settled;
  logic room;

  assign buf_rd_req  = request_hold
                       || (pump_enable && request_more && settled && active_ready && room);
  assign buf_rd_addr = {1'b0, request_word};

  dma_fifo #(.WIDTH(64), .DEPTH_LOG2(3)) u_prefetch (
    .clk       (clk),
    .rst       (rst || prefetch_flush),
    .push      (buf_rd_valid && !prefetch_flush),
    .push_data (buf_rd_data),
    .full      (prefetch_full),
    .free      (prefetch_free),
    .pop       (prefetch_pop),
    .out_valid (prefetch_valid),
    .out_data  (prefetch_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      request_hold <= 1'b0;
      room         <= 1'b0;
      settled      <= 1'b0;
      request_word <= '0;
      settle       <= '0;
      inflight     <= '0;
      return_word  <= '0;
      buf_rd_slot  <= '0;
    end else begin
      request_hold <= buf_rd_req && !buf_rd_gnt;
      room <= 5'(inflight) + 5'(buf_rd_gnt) < 5'(prefetch_free);
      settled <= (settle == 2'd0 || settle == 2'd1) && !(buf_rd_gnt && request_word == 9'd511) &&
                 state != T_IDLE;

      if (settle != 0) settle <= settle - 1'b1;
      if (settle != 0 || !active_ready) buf_rd_slot <= rc_send_slot[active];

      if (buf_rd_gnt) begin
        request_word <= request_word + 1'b1;
        if (request_word == 9'd511) settle <= 2'd3;
      end

      inflight <= inflight + (buf_rd_gnt ? 4'd1 : 4'd0) - (buf_rd_valid ? 4'd1 : 4'd0);
      if (buf_rd_valid) return_word <= return_word + 1'b1;

      if (state == T_IDLE) begin
        request_word <= '0;
        return_word  <= '0;
        settle       <= 2'd3;
      end
    end
  end

  // A stopped piece reads no more slots, so its context is let go while the
  // piece still waits for the link's outcomes, which a silent host can hold.
  always_comb begin
    rc_send_next  = '0;
    rc_drain      = '0;
    rc_sending    = '0;
    if (buf_rd_gnt && request_word == 9'd511) rc_send_next[active] = 1'b1;
    if (buf_rd_valid && return_word == 9'd511) rc_drain[active] = 1'b1;
    if (!piece_write && !stopping && state != T_IDLE && state != T_SDB && state != T_SDB_WAIT) rc_sending[active] = 1'b1;
    if (inflight != 0 || request_hold) rc_sending[active] = 1'b1;
  end

  // build DMA Setup words
  logic [31:0] setup_word;
  always_comb begin
    case (fis_index)
      3'd0: setup_word = {16'h0000, piece_auto && piece_write, 1'b0, !piece_write, 5'd0, FIS_DMA_SETUP};
      3'd1: setup_word = {27'd0, piece_tag};
      3'd4: setup_word = {3'd0, piece_offset, 12'd0};
      3'd5: setup_word = {3'd0, piece_frames, 12'd0};
      default: setup_word = 32'h0;
    endcase
  end

  always_comb begin
    out_push     = 1'b0;
    out_word     = '0;
    prefetch_pop = 1'b0;
    case (state)
      T_SDB: begin
        out_push = out_room;
        out_word = (fis_index == 0) ? {1'b0, 8'h00, 8'h40, 8'h40, FIS_SET_BITS} : {1'b1, sdb_mask};
      end
      T_SETUP: begin
        out_push = out_room && !piece_direct;
        out_word = {fis_index == 3'd6, setup_word};
      end
      T_ACTIVATE: begin
        out_push = out_room;
        out_word = {1'b1, 24'd0, FIS_DMA_ACTIVATE};
      end
      // A Data FIS opens only once the credit shows data present for it.
      T_HEADER: begin
        out_push = out_room && !stopping && credit != 0;
        out_word = {1'b0, 24'd0, FIS_DATA};
      end
      // A stopped tag ends its Data FIS at the next dword, with zero fill
      // if nothing is staged, because the link cannot close a FIS by itself.
      T_DATA: begin
        out_push     = out_room && (prefetch_valid || stopping);
        out_word     = {fis_last || stopping,
                        !prefetch_valid ? 32'h0 : high_half ? prefetch_data[63:32] : prefetch_data[31:0]};
        prefetch_pop = out_push && high_half && prefetch_valid;
      end
      default: ;
    endcase
  end

  // sequence the FISes
  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= T_IDLE;
      fis_index        <= '0;
      piece_write      <= 1'b0;
      piece_direct     <= 1'b0;
      piece_auto       <= 1'b0;
      piece_tag        <= '0;
      active           <= '0;
      piece_frames     <= '0;
      piece_offset     <= '0;
      piece_dwords     <= '0;
      fis_dwords       <= '0;
      fis_last         <= 1'b0;
      piece_last       <= 1'b0;
      data_outstanding <= '0;
      data_error       <= 1'b0;
      stopping         <= 1'b0;
      above            <= '0;
      sdb_mask         <= '0;
      high_half        <= 1'b0;
      request_left     <= '0;
      request_more     <= 1'b0;
    end else begin
      if (out_push) fis_index <= fis_index + 1'b1;
      if (prefetch_pop || (state == T_DATA && out_push && !high_half && prefetch_valid)) high_half <= !high_half;
      if (buf_rd_gnt) begin
        request_left <= request_left - 1'b1;
        request_more <= request_left != 26'd1;
      end
      if (!piece_write && rc_stop[active] && state != T_IDLE) stopping <= 1'b1;

      if (abort && state != T_ABORT) begin
        state <= T_ABORT;
      end else begin
        case (state)
          T_IDLE: begin
            fis_index        <= '0;
            stopping         <= 1'b0;
            data_error       <= 1'b0;
            data_outstanding <= '0;
            high_half        <= 1'b0;
            if (abort || piece_cut) ;
            else if (sdb_enable && sdb_any) begin
              sdb_mask <= sdb_pending;
              state    <= T_SDB;
            end else if (chosen_valid) begin
              above     <= ~((pick << 1) - 1'b1);
              fis_index <= '0;
              if (chosen == 3'(WRITER)) begin
                piece_write  <= 1'b1;
                state        <= T_WRITER;
              end else begin
                piece_write  <= 1'b0;
                piece_auto   <= 1'b0;
                active       <= chosen[1:0];
                state        <= T_PREPARE;
              end
            end
          end

          // acknowledge the write context from a register
          T_WRITER: begin
            if (wc_xmit_req && !wc_xmit_activate) begin
              piece_direct <= wc_direct;
              piece_auto   <= wc_setup_auto;
              piece_tag    <= wc_tag;
              piece_offset <= wc_setup_offset;
              piece_frames <= wc_setup_frames;
              state        <= T_SETUP;
            end else state <= T_IDLE;
          end

          // take the context's counts, then size the piece
          T_PREPARE: begin
            piece_tag    <= rc_tag[active];
            piece_direct <= rc_direct[active];
            active_left  <= rc_send_left[active];
            active_total <= rc_total_frames[active];
            state        <= T_PIECE;
          end

          // the choice may be two cycles old; a context with nothing left is skipped
          T_PIECE: begin
            piece_offset <= active_total - active_left;
            piece_frames <= active_piece;
            piece_dwords <= {active_piece, 10'd0};
            piece_last   <= 1'b0;
            request_left <= {active_piece, 9'd0};
            request_more <= active_piece != 0;
            state        <= (active_left == 0) ? T_IDLE : T_SETUP;
          end

          T_SDB: begin
            if (out_push && fis_index == 3'd1) state <= T_SDB_WAIT;
          end

          T_SDB_WAIT: begin
            if (d2h_done) state <= T_IDLE;
          end

          // a non-queued transfer has no DMA Setup
          T_SETUP: begin
            if (piece_direct) state <= piece_write ? T_RECV : T_HEADER;
            else if (out_push && fis_index == 3'd6) state <= T_SETUP_WAIT;
          end

          T_SETUP_WAIT: begin
            if (d2h_done) begin
              if (piece_write) state <= d2h_ok ? T_RECV : T_IDLE;
              else if (!d2h_ok) begin
                data_error <= 1'b1;
                state      <= T_PIECE_END;
              end else state <= T_HEADER;
            end
          end

          T_RECV: begin
            if (!wc_piece_open) state <= T_IDLE;
            else if (wc_xmit_req && wc_xmit_activate) state <= T_ACTIVATE;
          end

          T_ACTIVATE: begin
            if (out_push) state <= T_ACTIVATE_WAIT;
          end

          T_ACTIVATE_WAIT: begin
            if (d2h_done) state <= T_RECV;
          end

          T_HEADER: begin
            if (stopping) state <= T_PIECE_END;
            else if (out_push) begin
              fis_dwords <= (piece_dwords > 27'd2048) ? 12'd2048 : piece_dwords[11:0];
              fis_last   <= (piece_dwords == 27'd1);
              state      <= T_DATA;
            end
          end

          T_DATA: begin
            if (out_push) begin
              fis_dwords   <= fis_dwords - 1'b1;
              piece_dwords <= piece_dwords - 1'b1;
              fis_last     <= (fis_dwords == 12'd2);
              piece_last   <= (piece_dwords == 27'd2);
              if (fis_last || stopping) begin
                data_outstanding <= data_outstanding + 1'b1;
                state <= (piece_last || stopping) ? T_PIECE_END : T_HEADER;
              end
            end
          end

          // A stopped piece leaves words in flight; they are dropped here
          // before the context is told it may release its slots.
          T_PIECE_END: begin
            if (data_outstanding == 0 && inflight == 0 && !request_hold) state <= T_IDLE;
          end

          T_ABORT: begin
            if (inflight == 0 && !request_hold) state <= T_IDLE;
          end

          default: state <= T_IDLE;
        endcase
      end

      if (d2h_done && state != T_SETUP_WAIT && state != T_ACTIVATE_WAIT && state != T_SDB_WAIT
          && state != T_ABORT && state != T_IDLE && data_outstanding != 0) begin
        data_outstanding <= data_outstanding - 1'b1
                            + ((state == T_DATA && out_push && (fis_last || stopping)) ? 4'd1 : 4'd0);
        if (!d2h_ok) data_error <= 1'b1;
      end
    end
  end

  // A read piece cut short stays open at the host until the error Set
  // Device Bits FIS, which firmware sends once its abort of every tag has
  // ended. No FIS starts before that abort or a recovery. The cut is taken
  // when the stop or the failed outcome arrives, because the abort can end
  // while the piece still waits for the link.
  logic stop_rising;
  logic error_rising;
  assign stop_rising  = !piece_write && rc_stop[active] && !stopping
                        && (state == T_PREPARE || state == T_PIECE || state == T_SETUP || state == T_SETUP_WAIT
                            || ((state == T_HEADER || state == T_DATA || state == T_PIECE_END) && piece_dwords != 0));
  assign error_rising = !piece_write && !stopping && d2h_done && !d2h_ok
                        && (state == T_SETUP_WAIT || (data_outstanding != 0 && state != T_IDLE && state != T_SDB
                                                      && state != T_SDB_WAIT && state != T_ABORT));

  always_ff @(posedge clk) begin
    if (rst || abort || abort_all_done) piece_cut <= 1'b0;
    else if (stop_rising || error_rising) piece_cut <= 1'b1;
  end

  // Count the credit of the active piece. A stage completion reaches it a
  // cycle late; at the piece's start the staged slots already include any
  // completion before that cycle, and one in that cycle follows next.
  logic active_staged;
  always_ff @(posedge clk) active_staged <= rc_stage_done[active];

  always_ff @(posedge clk) begin
    if (rst || state == T_IDLE) credit <= '0;
    else if (state == T_PREPARE) credit <= {rc_ready_slots[active], 10'd0};
    else credit <= credit + (active_staged && !piece_write ? 13'd1024 : 13'd0)
                          - ((state == T_DATA && out_push && prefetch_valid) ? 13'd1 : 13'd0);
  end

  // keep output room one entry ahead
  always_ff @(posedge clk) begin
    if (rst || out_flush) out_room <= 1'b0;
    else out_room <= (out_free == 2'd2) || (out_free == 2'd1 && !out_push) || (d2h_valid && d2h_ready && !out_push);
  end

  assign out_flush      = (state == T_ABORT);
  assign prefetch_flush = (state == T_ABORT) || (state == T_PIECE_END && (stopping || data_error)) || (state == T_IDLE);
  assign quiet          = (state == T_IDLE) && inflight == 0 && !request_hold;

  logic unused;
  assign unused = ^{out_full, prefetch_full};

  // report handshakes and results
  always_comb begin
    wc_xmit_ack  = 1'b0;
    wc_xmit_done = 1'b0;
    wc_xmit_ok   = d2h_ok || state == T_SETUP;
    sdb_taken    = (state == T_IDLE) && !abort && !piece_cut && sdb_enable && sdb_any;
    sdb_failed   = (state == T_SDB_WAIT) && d2h_done && !d2h_ok;
    rc_complete  = '0;
    rc_link_fail = '0;
    if (state == T_WRITER && !abort && wc_xmit_req && !wc_xmit_activate) wc_xmit_ack = 1'b1;
    if (state == T_RECV && wc_piece_open && wc_xmit_req && wc_xmit_activate) wc_xmit_ack = 1'b1;
    if (piece_write && (state == T_SETUP_WAIT || state == T_ACTIVATE_WAIT) && d2h_done) wc_xmit_done = 1'b1;
    if (piece_write && piece_direct && state == T_SETUP) wc_xmit_done = 1'b1;
    if (state == T_PIECE_END && data_outstanding == 0 && inflight == 0 && !request_hold) begin
      if (data_error && !stopping) rc_link_fail[active] = 1'b1;
      else if (!stopping && rc_send_left[active] == 0) rc_complete[active] = 1'b1;
    end
  end

endmodule
