// Engine write context

module dma_write_context
  import hdc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // tag load and teardown
  input  logic               load,
  input  logic [4:0]         load_tag,
  input  logic               load_direct,
  input  logic [16:0]        load_frames,
  input  logic [47:0]        load_lba,
  input  logic               kill,
  input  logic               abort,
  output logic               busy,
  output logic [4:0]         tag,
  output logic               direct,
  output logic               failed,
  output logic [3:0]         fail_reason,
  output logic               complete,
  output logic [7:0]         held_frames,

  // configuration
  input  logic               auto_activate,
  input  logic               offsets_enable,
  input  logic [15:0]        piece_sectors,

  // scatter ring
  input  logic               ring_avail,
  input  logic [6:0]         ring_frames,
  output logic               ring_req,
  input  logic               ring_gnt,
  input  logic               ring_valid,
  input  logic [13:0]        ring_frame,
  input  logic [6:0]         ring_run,
  output logic               starving,

  // slot pool
  output logic               alloc_req,
  input  logic               alloc_gnt,
  input  logic [4:0]         alloc_slot,
  output logic               release_valid,
  output logic [4:0]         release_slot,
  input  logic               release_ready,

  // buffer write client
  output logic               buf_wr_req,
  output logic [4:0]         buf_wr_slot,
  output logic [9:0]         buf_wr_addr,
  output logic [63:0]        buf_wr_data,
  input  logic               buf_wr_gnt,

  // cache commands
  output logic               cmd_valid,
  output cache_op_t          cmd_op,
  output logic [13:0]        cmd_frame,
  output logic [4:0]         cmd_slot,
  output logic [47:0]        cmd_lba,
  input  logic               cmd_ready,
  input  logic               rsp_valid,
  input  cache_op_t          rsp_op,
  input  logic               rsp_ok,

  // transmit side
  output logic               xmit_req,
  output logic               xmit_activate,
  output logic               setup_auto,
  output logic [16:0]        setup_offset,
  output logic [16:0]        setup_frames,
  input  logic               xmit_ack,
  input  logic               xmit_done,
  input  logic               xmit_ok,
  output logic               piece_open,
  output logic               receiving,
  output logic               expecting,

  // received Data FIS payload
  input  logic               h2d_valid,
  input  logic [31:0]        h2d_data,
  input  logic               h2d_last,
  input  logic               h2d_good,
  output logic               h2d_ready,

  // commit events
  output logic               event_valid,
  output logic [4:0]         event_tag,
  output logic [13:0]        event_frame,
  output logic               event_last,
  input  logic               event_ready
);

  localparam int SQ_LOG2 = 3;
  localparam int SQ = 1 << SQ_LOG2;
  localparam int SLOT_LIMIT = 4;
  localparam logic [SQ_LOG2:0] SQ_ROOM = (SQ_LOG2+1)'(SQ - 1);

  localparam logic [3:0] REASON_CRC      = 4'd1;
  localparam logic [3:0] REASON_LINK     = 4'd3;
  localparam logic [3:0] REASON_PROTOCOL = 4'd5;
  localparam logic [3:0] REASON_CACHE    = 4'd8;

  typedef enum logic [3:0] {
    W_IDLE, W_PIECE, W_SETUP_WAIT, W_ACTIVATE, W_ACTIVATE_WAIT, W_FIS, W_FIS_END,
    W_COMMITS, W_HOLD, W_DRAIN, W_SLOTS, W_FRAMES
  } write_state_t;

  typedef enum logic [1:0] {RX_DATA, RX_SIDE_LBA, RX_SIDE_GUARD, RX_STORE} rx_state_t;

  write_state_t state;
  rx_state_t    rx;

  // tag progress
  logic [16:0]  total_frames;
  logic [16:0]  unpieced;
  logic [16:0]  unstarted;
  logic [16:0]  commit_left;
  logic [26:0]  piece_dwords;
  logic [47:0]  next_lba;
  logic [47:0]  commit_lba;
  logic         killing;
  logic         fis_good;
  logic         overrun;
  logic         auto_latched;

  // extent, spare slot and current frame
  logic [13:0]  next_frame;
  logic [6:0]   run_left;
  logic         extent_pending;
  logic         spare_valid;
  logic [4:0]   spare_slot;
  logic         current_valid;
  logic         current_slot_held;
  logic         alloc_pending;
  logic [13:0]  current_frame;
  logic [4:0]   current_slot;
  logic [47:0]  current_lba;
  logic [9:0]   dword_index;
  logic [31:0]  low_dword;

  // store queue
  logic [13:0]      sq_frame [SQ];
  logic [4:0]       sq_slot [SQ];
  logic [SQ_LOG2:0] sq_tail, sq_issue, sq_stored, sq_released, sq_good, sq_head;
  logic             commit_busy;
  logic             commit_done;

  // queue words for the buffer
  logic         wq_push;
  logic [78:0]  wq_in;
  logic         wq_full;
  logic         wq_valid;
  logic [78:0]  wq_out;
  logic [2:0]   wq_free;

  dma_fifo #(.WIDTH(79), .DEPTH_LOG2(2)) u_write_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (wq_push),
    .push_data (wq_in),
    .full      (wq_full),
    .free      (wq_free),
    .pop       (buf_wr_gnt),
    .out_valid (wq_valid),
    .out_data  (wq_out)
  );

  assign buf_wr_req  = wq_valid;
  assign buf_wr_slot = wq_out[78:74];
  assign buf_wr_addr = wq_out[73:64];
  assign buf_wr_data = wq_out[63:0];

  logic wq_empty;
  assign wq_empty = !wq_valid && (wq_free == 3'd4);

  // A Data FIS of 8,192 bytes opens at most two frames beyond the current
  // one, so two frames in hand (or all that remain) let the next one start.
  logic       frames_ready;
  logic [7:0] frames_in_hand;

  always_ff @(posedge clk) begin
    frames_in_hand <= 8'(run_left) + 8'(ring_frames);
    frames_ready   <= (frames_in_hand >= 8'd2) || (17'(frames_in_hand) >= unstarted);
  end

  // size the next piece; unpieced only changes when a piece starts
  logic [16:0] piece_limit;
  logic [16:0] next_piece;
  always_ff @(posedge clk) begin
    piece_limit <= (piece_sectors == 0) ? 17'd1 : 17'(piece_sectors);
    next_piece  <= (offsets_enable && !direct && unpieced > piece_limit) ? piece_limit : unpieced;
  end

  logic [SQ_LOG2:0] sq_count;
  logic [2:0]       slots_held;
  assign sq_count    = sq_tail - sq_head;
  assign slots_held  = 3'(spare_valid) + 3'(current_slot_held) + 3'(sq_tail - sq_released);
  assign held_frames = 8'(run_left) + 8'(current_valid) + 8'(sq_count);
  assign busy        = (state != W_IDLE);

  assign xmit_req      = !killing && !failed && ((state == W_PIECE && unpieced != 0) || state == W_ACTIVATE) && frames_ready;
  assign xmit_activate = (state == W_ACTIVATE);
  assign setup_auto    = auto_activate && !direct;
  assign setup_offset  = total_frames - unpieced;
  assign setup_frames  = next_piece;
  assign piece_open    = (state == W_ACTIVATE || state == W_ACTIVATE_WAIT || state == W_FIS || state == W_FIS_END);
  assign receiving     = (state == W_FIS);
  assign expecting     = (state == W_SETUP_WAIT || state == W_ACTIVATE_WAIT);
  assign complete      = (state == W_HOLD) && (commit_left == 0) && !failed;

  assign ring_req  = busy && !killing && !kill && (run_left == 0) && (unstarted != 0) && !extent_pending && ring_avail;
  assign starving  = busy && !killing && (run_left == 0) && (unstarted != 0) && !extent_pending && !ring_avail;
  assign alloc_req = alloc_pending;

  // The slow parts of the take condition are registered. The room flags
  // keep one entry in hand, since at most one entry is added per cycle.
  logic rx_take;
  logic rx_drop;
  logic rx_excess;
  logic piece_more;
  logic wq_room;
  logic sq_room;

  always_ff @(posedge clk) begin
    wq_room <= (wq_free >= 3'd2) && !(wq_push && wq_free == 3'd2);
    sq_room <= (sq_count < SQ_ROOM - 1'b1);
  end

  assign rx_drop   = (state == W_FIS) && (killing || abort);
  assign rx_excess = (state == W_FIS) && !killing && !abort && !piece_more;
  assign rx_take   = (state == W_FIS) && !killing && !abort && piece_more && rx == RX_DATA
                     && current_valid && wq_room && sq_room;
  assign h2d_ready = rx_drop || rx_excess || rx_take;

  always_comb begin
    wq_push = 1'b0;
    wq_in   = {current_slot, 1'b0, dword_index[9:1], h2d_data, low_dword};
    if (rx == RX_SIDE_LBA) begin
      wq_push = !wq_full;
      wq_in   = {current_slot, 10'd512, 16'h0000, current_lba};
    end else if (rx == RX_SIDE_GUARD) begin
      wq_push = !wq_full;
      wq_in   = {current_slot, 10'd513, 64'h0};
    end else if (rx_take && h2d_valid && dword_index[0]) begin
      wq_push = 1'b1;
      wq_in   = {current_slot, 1'b0, dword_index[9:1], h2d_data, low_dword};
    end
  end

  // choose commit, store, then purge discards
  logic store_pending;
  logic commit_ready;
  logic purge_sq;
  logic purge_current;
  logic purge_run;
  assign store_pending = (sq_issue != sq_tail) && !killing;
  assign commit_ready  = !commit_busy && !commit_done && (sq_head != sq_good) && (sq_head != sq_stored) && !killing && !failed;
  assign purge_sq      = (state == W_FRAMES) && (sq_head != sq_tail);
  assign purge_current = (state == W_FRAMES) && (sq_head == sq_tail) && current_valid;
  assign purge_run     = (state == W_FRAMES) && (sq_head == sq_tail) && !current_valid && run_left != 0;

  always_comb begin
    cmd_valid = 1'b1;
    cmd_op    = CACHE_COMMIT;
    cmd_frame = sq_frame[sq_head[SQ_LOG2-1:0]];
    cmd_slot  = sq_slot[sq_issue[SQ_LOG2-1:0]];
    cmd_lba   = commit_lba;
    if (commit_ready) begin
      cmd_op = CACHE_COMMIT;
    end else if (store_pending) begin
      cmd_op    = CACHE_STORE;
      cmd_frame = sq_frame[sq_issue[SQ_LOG2-1:0]];
    end else if (purge_sq) begin
      cmd_op = CACHE_DISCARD;
    end else if (purge_current) begin
      cmd_op    = CACHE_DISCARD;
      cmd_frame = current_frame;
    end else if (purge_run) begin
      cmd_op    = CACHE_DISCARD;
      cmd_frame = next_frame;
    end else begin
      cmd_valid = 1'b0;
    end
  end

  // release stored slots, then all held when purging
  logic release_sq;
  logic release_current;
  logic release_spare;
  assign release_sq      = (sq_released != sq_stored) || (state == W_SLOTS && sq_released != sq_tail);
  assign release_current = (state == W_SLOTS) && !release_sq && current_slot_held;
  assign release_spare   = (state == W_SLOTS) && !release_sq && !current_slot_held && spare_valid;
  assign release_valid   = release_sq || release_current || release_spare;
  assign release_slot    = release_sq ? sq_slot[sq_released[SQ_LOG2-1:0]]
                         : release_current ? current_slot : spare_slot;

  assign event_valid = commit_done;

  // Hold the commit event apart from the tag, so that it outlives a
  // teardown. The next COMMIT waits for it, which keeps the events in order.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_done <= 1'b0;
      event_tag   <= '0;
      event_frame <= '0;
      event_last  <= 1'b0;
    end else begin
      if (commit_done && event_ready) commit_done <= 1'b0;
      if (rsp_valid && rsp_op == CACHE_COMMIT && rsp_ok) begin
        commit_done <= 1'b1;
        event_tag   <= tag;
        event_frame <= sq_frame[sq_head[SQ_LOG2-1:0]];
        event_last  <= (commit_left == 17'd1);
      end
    end
  end

  // run the tag's pieces
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= W_IDLE;
      tag          <= '0;
      direct       <= 1'b0;
      killing      <= 1'b0;
      failed       <= 1'b0;
      fail_reason  <= '0;
      total_frames <= '0;
      unpieced     <= '0;
      piece_dwords <= '0;
      piece_more   <= 1'b0;
      fis_good     <= 1'b0;
      auto_latched <= 1'b0;
    end else begin
      if (kill && busy) killing <= 1'b1;

      case (state)
        W_IDLE: begin
          killing <= 1'b0;
          failed  <= 1'b0;
          if (load) begin
            tag          <= load_tag;
            direct       <= load_direct;
            total_frames <= load_frames;
            unpieced     <= load_frames;
            piece_dwords <= '0;
            piece_more   <= 1'b0;
            state        <= W_PIECE;
          end
        end

        W_PIECE: begin
          if (xmit_ack) begin
            auto_latched <= auto_activate && !direct;
            piece_dwords <= {next_piece[16:0], 10'd0};
            piece_more   <= 1'b1;
            unpieced     <= unpieced - next_piece;
            state        <= W_SETUP_WAIT;
          end else if (killing || kill) state <= W_DRAIN;
          else if (failed) state <= W_HOLD;
          else if (unpieced == 0) state <= W_COMMITS;
        end

        // A kill or abort does not wait for the outcome, which a FIS cut by
        // the link never gets. The transmit side takes it on its own.
        W_SETUP_WAIT: begin
          if (killing || kill || abort) state <= W_DRAIN;
          else if (xmit_done) begin
            if (!xmit_ok) begin
              failed      <= 1'b1;
              fail_reason <= REASON_LINK;
              state       <= W_HOLD;
            end else state <= auto_latched ? W_FIS : W_ACTIVATE;
          end
        end

        W_ACTIVATE: begin
          if (killing || kill || abort) state <= W_DRAIN;
          else if (xmit_ack) state <= W_ACTIVATE_WAIT;
        end

        W_ACTIVATE_WAIT: begin
          if (killing || kill || abort) state <= W_DRAIN;
          else if (xmit_done) begin
            if (!xmit_ok) begin
              failed      <= 1'b1;
              fail_reason <= REASON_LINK;
              state       <= W_HOLD;
            end else state <= W_FIS;
          end
        end

        // A kill leaves at once as well, because the host may never send
        // the payload. The engine drops what is left of a FIS begun here.
        W_FIS: begin
          if (abort || killing || kill) state <= W_DRAIN;
          else if (h2d_valid && h2d_ready && h2d_last) begin
            fis_good <= h2d_good;
            state    <= killing ? W_DRAIN : W_FIS_END;
          end
        end

        // The verdict waits for the side record and store entry of a frame
        // that ended on the FIS's last dword, so that frame is covered too.
        W_FIS_END: begin
          if (killing || kill) state <= W_DRAIN;
          else if (rx == RX_DATA) begin
            if (!fis_good) begin
              failed      <= 1'b1;
              fail_reason <= REASON_CRC;
              state       <= W_HOLD;
            end else if (overrun) begin
              failed      <= 1'b1;
              fail_reason <= REASON_PROTOCOL;
              state       <= W_HOLD;
            end else if (!piece_more) state <= W_PIECE;
            else state <= W_ACTIVATE;
          end
        end

        W_COMMITS: begin
          if (killing || kill) state <= W_DRAIN;
          else if (failed || commit_left == 0) state <= W_HOLD;
        end

        W_HOLD: begin
          if (killing || kill) state <= W_DRAIN;
        end

        // The commit event may still wait for room in the event queue, and
        // the drain does not wait for it.
        W_DRAIN: begin
          if (wq_empty && rx == RX_DATA && !extent_pending && !alloc_pending
              && sq_stored == sq_issue && !commit_busy)
            state <= W_SLOTS;
        end

        W_SLOTS: begin
          if (!release_valid) state <= W_FRAMES;
        end

        W_FRAMES: begin
          if (!purge_sq && !purge_current && !purge_run) state <= W_IDLE;
        end

        default: state <= W_IDLE;
      endcase

      // catch refused stores and commits
      if (!failed && busy && !killing) begin
        if (rsp_valid && !rsp_ok && (rsp_op == CACHE_STORE || rsp_op == CACHE_COMMIT)) begin
          failed      <= 1'b1;
          fail_reason <= REASON_CACHE;
        end
      end

      if (rx_take && h2d_valid) begin
        piece_dwords <= piece_dwords - 1'b1;
        if (piece_dwords == 27'd1) piece_more <= 1'b0;
      end
    end
  end

  // receive payload into slots
  always_ff @(posedge clk) begin
    if (rst) begin
      rx            <= RX_DATA;
      current_valid <= 1'b0;
      current_slot_held <= 1'b0;
      alloc_pending <= 1'b0;
      current_frame <= '0;
      current_slot  <= '0;
      current_lba   <= '0;
      dword_index   <= '0;
      low_dword     <= '0;
      overrun       <= 1'b0;
      unstarted     <= '0;
      next_lba      <= '0;
      next_frame    <= '0;
      run_left      <= '0;
      extent_pending <= 1'b0;
      spare_valid   <= 1'b0;
      spare_slot    <= '0;
    end else if (state == W_IDLE) begin
      rx            <= RX_DATA;
      current_valid <= 1'b0;
      current_slot_held <= 1'b0;
      alloc_pending <= 1'b0;
      spare_valid   <= 1'b0;
      run_left      <= '0;
      overrun       <= 1'b0;
      extent_pending <= 1'b0;
      if (load) begin
        unstarted <= load_frames;
        next_lba  <= load_lba;
      end
    end else begin

      // fetch the next extent
      if (ring_req && ring_gnt) extent_pending <= 1'b1;
      if (ring_valid) begin
        extent_pending <= 1'b0;
        next_frame     <= ring_frame;
        run_left       <= ring_run;
      end

      // keep a spare slot; a request once raised is held until granted
      if (alloc_pending && alloc_gnt) begin
        alloc_pending <= 1'b0;
        spare_valid   <= 1'b1;
        spare_slot    <= alloc_slot;
      end else if (!alloc_pending && !spare_valid && unstarted != 0 && slots_held < 3'(SLOT_LIMIT)
                   && !killing && !kill && state != W_DRAIN && state != W_SLOTS && state != W_FRAMES) begin
        alloc_pending <= 1'b1;
      end

      // open the next frame
      if (!current_valid && rx == RX_DATA && spare_valid && run_left != 0 && unstarted != 0 && !killing
          && state != W_SLOTS && state != W_FRAMES) begin
        current_valid <= 1'b1;
        current_slot_held <= 1'b1;
        current_frame <= next_frame;
        current_slot  <= spare_slot;
        current_lba   <= next_lba;
        dword_index   <= '0;
        spare_valid   <= 1'b0;
        next_frame    <= next_frame + 1'b1;
        run_left      <= run_left - 1'b1;
        unstarted     <= unstarted - 1'b1;
        next_lba      <= next_lba + 1'b1;
      end

      // take payload dwords
      if (rx_excess && h2d_valid) overrun <= 1'b1;
      if (rx_take && h2d_valid) begin
        if (!dword_index[0]) low_dword <= h2d_data;
        dword_index <= dword_index + 1'b1;
        if (dword_index == 10'd1023) rx <= RX_SIDE_LBA;
      end

      // write the side record, then queue the store
      case (rx)
        RX_SIDE_LBA:   if (!wq_full) rx <= RX_SIDE_GUARD;
        RX_SIDE_GUARD: if (!wq_full) rx <= RX_STORE;
        RX_STORE: begin
          if (wq_empty) begin
            sq_frame[sq_tail[SQ_LOG2-1:0]] <= current_frame;
            sq_slot[sq_tail[SQ_LOG2-1:0]]  <= current_slot;
            current_valid <= 1'b0;
            current_slot_held <= 1'b0;
            rx            <= RX_DATA;
          end
        end
        default: ;
      endcase

      // drop what the purge released
      if (state == W_SLOTS && release_ready && !release_sq) begin
        if (release_current) current_slot_held <= 1'b0;
        if (release_spare) spare_valid <= 1'b0;
      end
      if (state == W_FRAMES && cmd_ready) begin
        if (purge_current) current_valid <= 1'b0;
        if (purge_run) begin
          next_frame <= next_frame + 1'b1;
          run_left   <= run_left - 1'b1;
        end
      end
    end
  end

  // advance the store queue
  always_ff @(posedge clk) begin
    if (rst || state == W_IDLE) begin
      sq_tail     <= '0;
      sq_issue    <= '0;
      sq_stored   <= '0;
      sq_released <= '0;
      sq_good     <= '0;
      sq_head     <= '0;
      commit_busy <= 1'b0;
      commit_left <= load_frames;
      if (load) commit_lba <= load_lba;
    end else begin
      if (rx == RX_STORE && wq_empty) sq_tail <= sq_tail + 1'b1;

      if (cmd_ready && cmd_valid && cmd_op == CACHE_STORE) sq_issue <= sq_issue + 1'b1;
      if (rsp_valid && rsp_op == CACHE_STORE) sq_stored <= sq_stored + 1'b1;
      if (release_sq && release_ready) sq_released <= sq_released + 1'b1;

      if (state == W_FIS_END && rx == RX_DATA && fis_good && !overrun && !killing && !kill) sq_good <= sq_tail;

      if (cmd_ready && commit_ready) commit_busy <= 1'b1;
      if (rsp_valid && rsp_op == CACHE_COMMIT) begin
        commit_busy <= 1'b0;
        if (rsp_ok) begin
          sq_head     <= sq_head + 1'b1;
          commit_left <= commit_left - 1'b1;
          commit_lba  <= commit_lba + 1'b1;
        end
      end

      if (state == W_FRAMES && cmd_ready && purge_sq) sq_head <= sq_head + 1'b1;
    end
  end

endmodule
