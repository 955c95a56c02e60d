// Queued DMA engine

module dma_engine
  import hdc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // register port
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  // events
  output logic        event_valid,
  output logic [31:0] event_data,
  input  logic        event_ready,

  // received Data FIS payload
  input  logic        h2d_valid,
  input  logic [31:0] h2d_data,
  input  logic        h2d_last,
  input  logic        h2d_good,
  output logic        h2d_ready,

  // FIS to transmit
  output logic        d2h_valid,
  output logic [31:0] d2h_data,
  output logic        d2h_last,
  input  logic        d2h_ready,
  input  logic        d2h_done,
  input  logic        d2h_ok,

  // recovery
  input  logic        abort_req,
  output logic        abort_done,
  input  logic [EPOCH_BITS-1:0] epoch,

  // buffer slot pool
  output logic        buf_alloc_req,
  input  logic        buf_alloc_gnt,
  input  logic [4:0]  buf_alloc_slot,
  output logic        buf_release_req,
  output logic [4:0]  buf_release_slot,

  // buffer write client
  output logic        buf_wr_req,
  output logic [4:0]  buf_wr_slot,
  output logic [9:0]  buf_wr_addr,
  output logic [63:0] buf_wr_data,
  input  logic        buf_wr_gnt,

  // buffer read client
  output logic        buf_rd_req,
  output logic [4:0]  buf_rd_slot,
  output logic [9:0]  buf_rd_addr,
  input  logic        buf_rd_gnt,
  input  logic        buf_rd_valid,
  input  logic [63:0] buf_rd_data,

  // cache controller
  output logic        cache_cmd_valid,
  output cache_cmd_t  cache_cmd,
  input  logic        cache_cmd_ready,
  input  logic        cache_rsp_valid,
  input  cache_rsp_t  cache_rsp
);

  localparam int READERS      = 4;
  localparam int WRITER       = READERS;
  localparam int HOLDERS      = READERS + 1;
  localparam int TEARDOWN     = READERS + 1;
  localparam int PARSER       = READERS + 2;
  localparam int CMD_CLIENTS  = READERS + 3;
  localparam int RING_CLIENTS = READERS + 2;
  localparam int READ_SLOT_LIMIT = (ENGINE_SLOT_QUOTA - 4) / READERS;
  localparam int RING_DEPTH   = 16;

  // descriptor ops
  localparam logic [1:0] OP_NEW_TAG      = 2'd0;
  localparam logic [1:0] OP_EXTEND       = 2'd1;
  localparam logic [1:0] OP_COMPLETE_TAG = 2'd2;
  localparam logic [1:0] OP_FAIL_TAG     = 2'd3;

  // event types, bits 27:24
  localparam logic [3:0] EV_TAG_DONE   = 4'd1;
  localparam logic [3:0] EV_COMMIT     = 4'd2;
  localparam logic [3:0] EV_TAG_FAILED = 4'd3;
  localparam logic [3:0] EV_RING_EMPTY = 4'd4;
  localparam logic [3:0] EV_REFUSED    = 4'd5;
  localparam logic [3:0] EV_ABORT_DONE = 4'd6;
  localparam logic [3:0] EV_UNEXPECTED = 4'd7;

  // failure reasons
  localparam logic [3:0] REASON_LINK     = 4'd3;
  localparam logic [3:0] REASON_CAP      = 4'd4;
  localparam logic [3:0] REASON_FIRMWARE = 4'd6;
  localparam logic [3:0] REASON_ABORTED  = 4'd7;
  localparam logic [3:0] REASON_THROUGH  = 4'd14;
  localparam logic [3:0] REASON_DONE     = 4'd15;

  // refusal reasons
  localparam logic [3:0] REFUSE_STALE     = 4'd1;
  localparam logic [3:0] REFUSE_TAG_STATE = 4'd2;
  localparam logic [3:0] REFUSE_DIRECTION = 4'd3;

  // teardown sequence
  typedef enum logic [2:0] {D_IDLE, D_KILL, D_RING, D_EXTENT, D_RELEASE, D_CLOSE, D_SETTLE} teardown_state_t;

  // tag updates, one per cycle
  typedef enum logic [2:0] {
    U_NONE, U_INSTALL, U_ASSIGN, U_FAIL, U_DONE, U_COMPLETE, U_UNASSIGN, U_CLOSE
  } update_t;

  // ------------------------------------------------------------------
  // shared declarations

  logic        cfg_auto_activate;
  logic        cfg_offsets;
  logic        cfg_sdb_enable;
  logic [2:0]  cfg_start_slots;
  logic [15:0] cfg_piece;
  logic [15:0] cfg_retry;
  logic        abort_all_request;
  logic [31:0] pending_clear;

  logic        mailbox_push;
  logic        mailbox_full;
  logic [9:0]  mailbox_free;
  logic        mailbox_valid;
  logic [31:0] mailbox_word;
  logic        mailbox_pop;

  logic [31:0] tag_open, tag_write, tag_through, tag_failing, tag_assigned, tag_waiting;
  logic [31:0] in_read_queue, in_write_queue;
  logic [31:0] pending;
  logic        pending_any;
  logic [31:0] done_event;
  logic [3:0]  reason_memory [32];
  logic [2:0]  owner_memory [32];
  logic [16:0] info_frames [32];
  logic [47:0] info_lba [32];

  update_t     update;
  logic [4:0]  update_tag;
  logic [3:0]  update_reason;
  logic [2:0]  update_owner;
  logic        update_write;
  logic        update_through;
  update_t     applied;
  logic [4:0]  applied_tag;
  logic [3:0]  applied_reason;
  logic [2:0]  applied_owner;
  logic        applied_write;
  logic        applied_through;

  logic [20:0] ring_memory [32 * RING_DEPTH];
  logic [4:0]  ring_head [32];
  logic [4:0]  ring_tail [32];
  logic [6:0]  ring_pushed [32];
  logic [6:0]  ring_popped [32];
  logic [31:0] ring_nonempty;
  logic        sweeping;
  logic [4:0]  sweep_tag;

  logic [RING_CLIENTS-1:0]      ring_request;
  logic [RING_CLIENTS-1:0][4:0] ring_request_tag;
  logic [RING_CLIENTS-1:0]      ring_grant;
  logic [RING_CLIENTS-1:0]      ring_valid;
  logic [20:0]                  ring_read;
  logic                         ring_push;
  logic [4:0]                   ring_push_tag;
  logic [20:0]                  ring_push_entry;

  logic [READERS-1:0]       rc_load, rc_kill, rc_busy, rc_failed, rc_starving;
  logic [READERS-1:0][4:0]  rc_tag;
  logic [READERS-1:0][3:0]  rc_reason;
  logic [READERS-1:0][7:0]  rc_held;
  logic [READERS-1:0]       rc_alloc_req, rc_alloc_gnt;
  logic [READERS-1:0]       rc_release_valid, rc_release_ready;
  logic [READERS-1:0][4:0]  rc_release_slot;
  logic [READERS-1:0]       rc_cmd_valid, rc_cmd_ready, rc_rsp_valid;
  cache_op_t [READERS-1:0]  rc_cmd_op;
  logic [READERS-1:0][13:0] rc_cmd_frame;
  logic [READERS-1:0][4:0]  rc_cmd_slot;
  logic [READERS-1:0]       rc_sending, rc_send_ready, rc_send_next, rc_drain;
  logic [READERS-1:0][16:0] rc_send_left, rc_total_frames;
  logic [READERS-1:0][2:0]  rc_ready_slots;
  logic [READERS-1:0]       rc_stage_done;
  logic [READERS-1:0][4:0]  rc_send_slot;
  logic [READERS-1:0]       rc_complete, rc_link_fail, rc_stop;
  logic [READERS-1:0]       rc_done_flag, rc_link_flag;

  logic        wc_load, wc_kill, wc_busy, wc_failed, wc_complete, wc_starving;
  logic [4:0]  wc_tag;
  logic [3:0]  wc_reason;
  logic [7:0]  wc_held;
  logic        wc_alloc_req, wc_alloc_gnt;
  logic        wc_release_valid, wc_release_ready;
  logic [4:0]  wc_release_slot;
  logic        wc_cmd_valid, wc_cmd_ready, wc_rsp_valid;
  cache_op_t   wc_cmd_op;
  logic [13:0] wc_cmd_frame;
  logic [4:0]  wc_cmd_slot;
  logic [47:0] wc_cmd_lba;
  logic        wc_xmit_req, wc_xmit_activate, wc_setup_auto, wc_xmit_ack, wc_xmit_done, wc_xmit_ok;
  logic [16:0] wc_setup_offset, wc_setup_frames;
  logic        wc_piece_open, wc_receiving, wc_expecting;
  logic        wc_h2d_ready;
  logic        wc_event_valid, wc_event_last, wc_event_ready;
  logic [13:0] wc_event_frame;

  logic        retry_tick;
  logic [15:0] retry_count;
  teardown_state_t teardown;
  logic        abort_active;
  logic        abort_seen;
  logic        abort_start;
  logic        transmit_quiet;
  logic [7:0]  cmd_outstanding;
  logic        abort_all_busy;
  logic [4:0]  slots_held;

  // ------------------------------------------------------------------
  // register port

  localparam logic [15:0] R_CONFIG       = 16'h0000;
  localparam logic [15:0] R_READ_START   = 16'h0004;
  localparam logic [15:0] R_PIECE        = 16'h0008;
  localparam logic [15:0] R_STAGE_RETRY  = 16'h000C;
  localparam logic [15:0] R_MAILBOX      = 16'h0010;
  localparam logic [15:0] R_MAILBOX_FREE = 16'h0014;
  localparam logic [15:0] R_COMMAND      = 16'h0018;
  localparam logic [15:0] R_STATUS       = 16'h001C;
  localparam logic [15:0] R_OPEN         = 16'h0020;
  localparam logic [15:0] R_PENDING      = 16'h0024;
  localparam logic [15:0] R_THROUGH_WAIT = 16'h0028;
  localparam logic [15:0] R_RELEASE_ERR  = 16'h002C;
  localparam logic [15:0] R_COMMITS      = 16'h0030;
  localparam logic [15:0] R_SENT         = 16'h0034;

  logic [15:0] release_errors;
  logic [31:0] commit_count;
  logic [31:0] sent_count;

  // tag status words read one tag at a time
  logic [4:0]  status_tag;
  logic [31:0] status_word;
  assign status_tag  = reg_addr[6:2];
  assign status_word = {6'd0, tag_waiting[status_tag], tag_failing[status_tag], tag_assigned[status_tag],
                        tag_through[status_tag], tag_write[status_tag], tag_open[status_tag],
                        reason_memory[status_tag], 3'd0, ring_tail[status_tag] - ring_head[status_tag],
                        1'b0, ring_pushed[status_tag] - ring_popped[status_tag]};

  logic [31:0] read_value;
  logic        read_error;

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (reg_addr[15:7] == 9'h002) begin
      read_value = status_word;
    end else begin
      case (reg_addr)
        R_CONFIG:       read_value = {29'd0, cfg_sdb_enable, cfg_offsets, cfg_auto_activate};
        R_READ_START:   read_value = {29'd0, cfg_start_slots};
        R_PIECE:        read_value = {16'd0, cfg_piece};
        R_STAGE_RETRY:  read_value = {16'd0, cfg_retry};
        R_MAILBOX_FREE: read_value = {22'd0, mailbox_free};
        R_STATUS:       read_value = {11'd0, slots_held, 4'd0, epoch, 5'd0, abort_all_busy, abort_done, abort_active};
        R_OPEN:         read_value = tag_open;
        R_PENDING:      read_value = pending;
        R_THROUGH_WAIT: read_value = tag_waiting;
        R_RELEASE_ERR:  read_value = {16'd0, release_errors};
        R_COMMITS:      read_value = commit_count;
        R_SENT:         read_value = sent_count;
        default:        read_error = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack           <= 1'b0;
      reg_error         <= 1'b0;
      reg_rdata         <= '0;
      cfg_auto_activate <= 1'b0;
      cfg_offsets       <= 1'b0;
      cfg_sdb_enable    <= 1'b1;
      cfg_start_slots   <= 3'd4;
      cfg_piece         <= 16'd16;
      cfg_retry         <= 16'd256;
      abort_all_request <= 1'b0;
      pending_clear     <= '0;
      mailbox_push      <= 1'b0;
    end else begin
      reg_ack           <= reg_valid;
      reg_error         <= 1'b0;
      reg_rdata         <= '0;
      abort_all_request <= 1'b0;
      pending_clear     <= '0;
      mailbox_push      <= 1'b0;
      if (reg_valid && reg_write) begin
        case (reg_addr)
          R_CONFIG: begin
            cfg_auto_activate <= reg_wdata[0];
            cfg_offsets       <= reg_wdata[1];
            cfg_sdb_enable    <= reg_wdata[2];
          end
          R_READ_START:  cfg_start_slots <= reg_wdata[2:0];
          R_PIECE:       cfg_piece <= reg_wdata[15:0];
          R_STAGE_RETRY: cfg_retry <= reg_wdata[15:0];
          R_MAILBOX: begin
            if (mailbox_full) reg_error <= 1'b1;
            else mailbox_push <= 1'b1;
          end
          R_COMMAND:     abort_all_request <= reg_wdata[0];
          R_PENDING:     pending_clear <= reg_wdata;
          default:       reg_error <= 1'b1;
        endcase
      end else if (reg_valid) begin
        reg_rdata <= read_value;
        reg_error <= read_error;
      end
    end
  end

  // one tick per retry interval, shared by the read contexts
  always_ff @(posedge clk) begin
    if (rst || retry_count == 0) retry_count <= cfg_retry;
    else retry_count <= retry_count - 1'b1;
  end
  assign retry_tick = (retry_count == 0);

  // mailbox, one word per register write
  logic [31:0] mailbox_in;
  always_ff @(posedge clk) if (reg_valid) mailbox_in <= reg_wdata;

  dma_fifo #(.WIDTH(32), .DEPTH_LOG2(9)) u_mailbox (
    .clk       (clk),
    .rst       (rst),
    .push      (mailbox_push),
    .push_data (mailbox_in),
    .full      (mailbox_full),
    .free      (mailbox_free),
    .pop       (mailbox_pop),
    .out_valid (mailbox_valid),
    .out_data  (mailbox_word)
  );

  // ------------------------------------------------------------------
  // descriptor parser

  typedef enum logic [3:0] {
    P_HEAD, P_DECODE, P_EXTEND, P_COMMAND, P_LBA_LOW, P_LBA_HIGH, P_INSTALL, P_EXTENT, P_HELD, P_CHECK,
    P_PLACE, P_RELEASE, P_REFUSED
  } parser_state_t;

  parser_state_t parser;
  logic [31:0] parse_word;
  logic [1:0]  parse_op;
  logic [3:0]  parse_epoch;
  logic [4:0]  parse_tag;
  logic        parse_write;
  logic        parse_through;
  logic        parse_accept;
  logic [16:0] parse_frames;
  logic [31:0] parse_lba_low;
  logic [4:0]  parse_extents;
  logic [3:0]  parse_refusal;
  logic        parse_fits;
  logic [7:0]  parse_held_q;
  logic [4:0]  parse_entries_q;
  logic [13:0] release_frame;
  logic [15:0] release_left;
  logic        parser_cmd_valid, parser_cmd_ready;
  logic        parser_event_valid, parser_event_ready;
  logic        parser_update;
  update_t     parser_update_kind;
  logic [3:0]  parser_update_reason;
  logic        parser_granted;

  logic        parser_go;
  logic        parse_current;
  logic        tag_closing;
  logic        tag_usable;
  assign parser_go     = mailbox_valid && !abort_active && !sweeping;
  assign parse_current = (parse_epoch == epoch) && !abort_active;
  assign tag_closing   = tag_open[parse_tag] && tag_failing[parse_tag];
  assign tag_usable    = tag_open[parse_tag] && !tag_failing[parse_tag] && !tag_waiting[parse_tag]
                         && (tag_write[parse_tag] == parse_write);

  // frames the tag holds: its ring plus its context
  logic [7:0]  parse_held;
  logic [7:0]  context_held;
  logic [2:0]  parse_owner;
  logic [15:0] extent_run;
  assign parse_owner = owner_memory[parse_tag];
  assign extent_run  = parse_word[29:14];
  always_comb begin
    context_held = '0;
    if (tag_assigned[parse_tag]) begin
      if (parse_owner == 3'(WRITER)) context_held = wc_held;
      else context_held = rc_held[parse_owner[1:0]];
    end
    parse_held = 8'(ring_pushed[parse_tag] - ring_popped[parse_tag]) + context_held;
  end

  // requests for the tag update port, all from registered decode
  always_comb begin
    parser_update        = 1'b0;
    parser_update_kind   = U_NONE;
    parser_update_reason = '0;
    case (parser)
      P_COMMAND: begin
        if (parse_current && parse_op == OP_COMPLETE_TAG && tag_waiting[parse_tag]) begin
          parser_update      = 1'b1;
          parser_update_kind = U_COMPLETE;
        end
        if (parse_current && parse_op == OP_FAIL_TAG && tag_open[parse_tag] && !tag_failing[parse_tag]) begin
          parser_update        = 1'b1;
          parser_update_kind   = U_FAIL;
          parser_update_reason = REASON_FIRMWARE;
        end
      end
      P_INSTALL: begin
        if (parse_current && !tag_open[parse_tag]) begin
          parser_update      = 1'b1;
          parser_update_kind = U_INSTALL;
        end
      end
      P_PLACE: begin
        if (parse_accept && parse_current && tag_usable && !parse_fits) begin
          parser_update        = 1'b1;
          parser_update_kind   = U_FAIL;
          parser_update_reason = REASON_CAP;
        end
      end
      default: ;
    endcase
  end

  assign mailbox_pop     = parser_go && (parser == P_HEAD || parser == P_LBA_LOW || parser == P_LBA_HIGH
                                         || (parser == P_EXTENT && parse_extents != 0));
  assign ring_push       = (parser == P_PLACE) && parse_accept && parse_current && tag_usable && parse_fits;
  assign ring_push_tag   = parse_tag;
  assign ring_push_entry = {parse_word[20:14], parse_word[13:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      parser        <= P_HEAD;
      parse_word    <= '0;
      parse_op      <= '0;
      parse_epoch   <= '0;
      parse_tag     <= '0;
      parse_write   <= 1'b0;
      parse_through <= 1'b0;
      parse_accept  <= 1'b0;
      parse_frames  <= '0;
      parse_lba_low <= '0;
      parse_extents <= '0;
      parse_refusal <= '0;
      parse_fits    <= 1'b0;
      parse_held_q  <= '0;
      parse_entries_q <= '0;
      release_frame <= '0;
      release_left  <= '0;
    end else begin
      if (mailbox_pop) parse_word <= mailbox_word;

      case (parser)
        P_HEAD: begin
          if (mailbox_pop) parser <= P_DECODE;
        end

        P_DECODE: begin
          parse_op      <= parse_word[31:30];
          parse_epoch   <= parse_word[29:26];
          parse_tag     <= parse_word[25:21];
          parse_write   <= parse_word[20];
          parse_through <= parse_word[19];
          parse_frames  <= (parse_word[15:0] == 0) ? 17'h10000 : {1'b0, parse_word[15:0]};
          parse_extents <= parse_word[4:0];
          parse_accept  <= 1'b0;
          case (parse_word[31:30])
            OP_NEW_TAG: parser <= P_LBA_LOW;
            OP_EXTEND:  parser <= P_EXTEND;
            default:    parser <= P_COMMAND;
          endcase
        end

        P_EXTEND: begin
          parse_accept  <= parse_current && tag_usable;
          parse_refusal <= !parse_current ? REFUSE_STALE
                         : (tag_open[parse_tag] && tag_write[parse_tag] != parse_write) ? REFUSE_DIRECTION
                         : REFUSE_TAG_STATE;
          parser <= P_EXTENT;
        end

        // FAIL_TAG of a tag that is already being closed is taken quietly
        P_COMMAND: begin
          parse_refusal <= parse_current ? REFUSE_TAG_STATE : REFUSE_STALE;
          if (parser_update) begin
            if (parser_granted) parser <= P_HEAD;
          end else if (parse_op == OP_FAIL_TAG && parse_current && tag_closing) parser <= P_HEAD;
          else parser <= P_REFUSED;
        end

        P_LBA_LOW: begin
          if (mailbox_pop) begin
            parse_lba_low <= mailbox_word;
            parser        <= P_LBA_HIGH;
          end
        end

        P_LBA_HIGH: begin
          if (mailbox_pop) begin
            parse_extents <= mailbox_word[20:16];
            parser        <= P_INSTALL;
          end
        end

        // a tag that is still being closed is waited for, not refused
        P_INSTALL: begin
          parse_refusal <= parse_current ? REFUSE_TAG_STATE : REFUSE_STALE;
          if (!(parse_current && tag_closing) && (!parser_update || parser_granted)) begin
            parse_accept <= parser_update;
            parser       <= P_EXTENT;
          end
        end

        P_EXTENT: begin
          if (parse_extents == 0) parser <= parse_accept ? P_HEAD : P_REFUSED;
          else if (mailbox_pop) begin
            parse_extents <= parse_extents - 1'b1;
            parser        <= P_HELD;
          end
        end

        P_HELD: begin
          parse_held_q    <= parse_held;
          parse_entries_q <= ring_tail[parse_tag] - ring_head[parse_tag];
          parser          <= P_CHECK;
        end

        P_CHECK: begin
          parse_fits <= (extent_run != 0) && (extent_run <= 16'(TAG_FILL_CAP))
                        && ({8'd0, parse_held_q} + extent_run <= 16'(TAG_FILL_CAP))
                        && (parse_entries_q < 5'(RING_DEPTH));
          parser <= P_PLACE;
        end

        // An extent that cannot be placed is released. Past the cap the tag
        // fails; a tag that failed or went stale meanwhile just drops it.
        P_PLACE: begin
          if (ring_push) parser <= P_EXTENT;
          else if (!parser_update || parser_granted) begin
            if (parse_accept) begin
              parse_accept  <= 1'b0;
              parse_refusal <= '0;
            end
            release_frame <= parse_word[13:0];
            release_left  <= extent_run;
            parser        <= P_RELEASE;
          end
        end

        P_RELEASE: begin
          if (release_left == 0) parser <= P_EXTENT;
          else if (parser_cmd_ready) begin
            release_frame <= release_frame + 1'b1;
            release_left  <= release_left - 1'b1;
          end
        end

        P_REFUSED: begin
          if (parse_refusal == 0 || parser_event_ready) parser <= P_HEAD;
        end

        default: parser <= P_HEAD;
      endcase
    end
  end

  assign parser_cmd_valid   = (parser == P_RELEASE) && (release_left != 0);
  assign parser_event_valid = (parser == P_REFUSED) && (parse_refusal != 0);

  // tag info
  always_ff @(posedge clk) begin
    if (update == U_INSTALL) begin
      info_frames[update_tag] <= parse_frames;
      info_lba[update_tag]    <= {parse_word[15:0], parse_lba_low};
    end
  end

  // ------------------------------------------------------------------
  // scatter ring


  always_ff @(posedge clk) begin
    if (ring_push) ring_memory[{ring_push_tag, ring_tail[ring_push_tag][3:0]}] <= ring_push_entry;
  end

  // grant one ring read per cycle, data one cycle later
  logic [2:0] ring_grant_id;
  logic       ring_grant_valid;
  logic [4:0] ring_grant_tag;
  logic [4:0] ring_read_tag;
  logic [4:0] ring_read_head;

  // The choice is made a cycle ahead from the requests, and a client that
  // still requests when chosen is served, so no grant path is combinational.
  logic [RING_CLIENTS-1:0] ring_choice;
  logic [RING_CLIENTS-1:0] ring_choice_next;
  logic [RING_CLIENTS-1:0] ring_waiting;

  // Fixed priority is enough here, because a client asks once per extent.
  always_comb begin
    ring_grant = sweeping ? '0 : (ring_choice & ring_request);
    ring_read_tag = '0;
    for (int k = 0; k < RING_CLIENTS; k++) if (ring_choice[k]) ring_read_tag = ring_request_tag[k];
    ring_waiting     = ring_request & ~ring_grant;
    ring_choice_next = ring_waiting & (~ring_waiting + 1'b1);
  end

  assign ring_read_head = ring_head[ring_read_tag];

  always_ff @(posedge clk) begin
    ring_read <= ring_memory[{ring_read_tag, ring_read_head[3:0]}];
  end

  // The pointer and frame-count tables have one writer each and sit in LUT
  // RAM, so they are cleared by a sweep after reset rather than by the reset.
  always_ff @(posedge clk) begin
    if (sweeping) begin
      ring_head[sweep_tag]   <= '0;
      ring_popped[sweep_tag] <= '0;
    end else begin
      if (ring_grant != 0) ring_head[ring_read_tag] <= ring_read_head + 1'b1;
      if (ring_grant_valid) ring_popped[ring_grant_tag] <= ring_popped[ring_grant_tag] + ring_read[20:14];
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      ring_tail[sweep_tag]   <= '0;
      ring_pushed[sweep_tag] <= '0;
    end else if (ring_push) begin
      ring_tail[ring_push_tag]   <= ring_tail[ring_push_tag] + 1'b1;
      ring_pushed[ring_push_tag] <= ring_pushed[ring_push_tag] + ring_push_entry[20:14];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping         <= 1'b1;
      sweep_tag        <= '0;
      ring_choice      <= '0;
      ring_grant_valid <= 1'b0;
      ring_grant_id    <= '0;
      ring_grant_tag   <= '0;
      ring_nonempty    <= '0;
    end else begin
      if (sweeping) begin
        sweep_tag <= sweep_tag + 1'b1;
        if (sweep_tag == 5'd31) sweeping <= 1'b0;
      end
      ring_grant_valid <= (ring_grant != 0);
      ring_grant_tag   <= ring_read_tag;
      ring_choice      <= ring_choice_next;
      for (int k = 0; k < RING_CLIENTS; k++) if (ring_grant[k]) ring_grant_id <= 3'(k);
      // cleared a cycle after the pop; the tag's only consumer waits that long for the data
      if (ring_grant_valid && ring_head[ring_grant_tag] == ring_tail[ring_grant_tag]) ring_nonempty[ring_grant_tag] <= 1'b0;
      if (ring_push) ring_nonempty[ring_push_tag] <= 1'b1;
    end
  end

  always_comb begin
    ring_valid = '0;
    if (ring_grant_valid) ring_valid[ring_grant_id] = 1'b1;
  end

  // ------------------------------------------------------------------
  // tag queues towards the contexts

  logic       read_queue_valid, write_queue_valid;
  logic [4:0] read_queue_tag, write_queue_tag;
  logic       read_queue_pop, write_queue_pop;
  logic       read_queue_push, write_queue_push;
  logic       read_queue_full, write_queue_full;
  logic [5:0] read_queue_free, write_queue_free;

  assign read_queue_push  = (applied == U_INSTALL) && !applied_write && !in_read_queue[applied_tag];
  assign write_queue_push = (applied == U_INSTALL) && applied_write && !in_write_queue[applied_tag];

  dma_fifo #(.WIDTH(5), .DEPTH_LOG2(5)) u_read_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (read_queue_push),
    .push_data (applied_tag),
    .full      (read_queue_full),
    .free      (read_queue_free),
    .pop       (read_queue_pop),
    .out_valid (read_queue_valid),
    .out_data  (read_queue_tag)
  );

  dma_fifo #(.WIDTH(5), .DEPTH_LOG2(5)) u_write_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (write_queue_push),
    .push_data (applied_tag),
    .full      (write_queue_full),
    .free      (write_queue_free),
    .pop       (write_queue_pop),
    .out_valid (write_queue_valid),
    .out_data  (write_queue_tag)
  );

  // load the oldest waiting tag into a free context
  logic       read_candidate, write_candidate;
  logic       read_loader_update, write_loader_update;
  logic       read_loader_granted, write_loader_granted;
  logic       free_reader_found;
  logic [1:0] free_reader;

  always_comb begin
    free_reader_found = 1'b0;
    free_reader       = '0;
    for (int c = READERS - 1; c >= 0; c--) begin
      if (!rc_busy[c]) begin
        free_reader_found = 1'b1;
        free_reader       = 2'(c);
      end
    end
  end

  assign read_candidate  = tag_open[read_queue_tag] && !tag_assigned[read_queue_tag]
                           && !tag_failing[read_queue_tag] && !tag_write[read_queue_tag];
  assign write_candidate = tag_open[write_queue_tag] && !tag_assigned[write_queue_tag]
                           && !tag_failing[write_queue_tag] && tag_write[write_queue_tag]
                           && !tag_waiting[write_queue_tag];

  // A head is taken one cycle and popped the next, so the pop is a register
  // and the head is ignored while its pop is pending.
  logic read_take, write_take;
  logic read_head_valid, write_head_valid;
  assign read_head_valid     = read_queue_valid && !read_queue_pop && !abort_active;
  assign write_head_valid    = write_queue_valid && !write_queue_pop && !abort_active;
  // no load while a kill is on its way, or it could stop the new tag
  logic killing_any;
  assign killing_any         = (teardown == D_KILL) || (rc_kill != 0) || wc_kill;
  assign read_loader_update  = read_head_valid && read_candidate && free_reader_found && !killing_any;
  assign write_loader_update = write_head_valid && write_candidate && !wc_busy && !killing_any;
  assign read_take           = read_head_valid && (!read_candidate || read_loader_granted);
  assign write_take          = write_head_valid && (!write_candidate || write_loader_granted);
  assign wc_load             = write_loader_granted;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_queue_pop  <= 1'b0;
      write_queue_pop <= 1'b0;
    end else begin
      read_queue_pop  <= read_take;
      write_queue_pop <= write_take;
    end
  end

  always_comb begin
    rc_load = '0;
    if (read_loader_granted) rc_load[free_reader] = 1'b1;
  end

  // ------------------------------------------------------------------
  // contexts

  for (genvar c = 0; c < READERS; c++) begin : g_reader
    dma_read_context #(.SLOT_LIMIT(READ_SLOT_LIMIT)) u_context (
      .clk           (clk),
      .rst           (rst),
      .load          (rc_load[c]),
      .load_tag      (read_queue_tag),
      .load_frames   (info_frames[read_queue_tag]),
      .kill          (rc_kill[c]),
      .retry_tick    (retry_tick),
      .busy          (rc_busy[c]),
      .tag           (rc_tag[c]),
      .failed        (rc_failed[c]),
      .fail_reason   (rc_reason[c]),
      .held_frames   (rc_held[c]),
      .ring_avail    (ring_nonempty[rc_tag[c]]),
      .ring_req      (ring_request[c]),
      .ring_gnt      (ring_grant[c]),
      .ring_valid    (ring_valid[c]),
      .ring_frame    (ring_read[13:0]),
      .ring_run      (ring_read[20:14]),
      .starving      (rc_starving[c]),
      .alloc_req     (rc_alloc_req[c]),
      .alloc_gnt     (rc_alloc_gnt[c]),
      .alloc_slot    (buf_alloc_slot),
      .release_valid (rc_release_valid[c]),
      .release_slot  (rc_release_slot[c]),
      .release_ready (rc_release_ready[c]),
      .cmd_valid     (rc_cmd_valid[c]),
      .cmd_op        (rc_cmd_op[c]),
      .cmd_frame     (rc_cmd_frame[c]),
      .cmd_slot      (rc_cmd_slot[c]),
      .cmd_ready     (rc_cmd_ready[c]),
      .rsp_valid     (rc_rsp_valid[c]),
      .rsp_ok        (cache_rsp.ok),
      .rsp_state     (cache_rsp.state),
      .sending       (rc_sending[c]),
      .send_left     (rc_send_left[c]),
      .total_frames  (rc_total_frames[c]),
      .ready_slots   (rc_ready_slots[c]),
      .stage_done    (rc_stage_done[c]),
      .send_ready    (rc_send_ready[c]),
      .send_slot     (rc_send_slot[c]),
      .send_next     (rc_send_next[c]),
      .drain         (rc_drain[c])
    );
    assign ring_request_tag[c] = rc_tag[c];
    assign rc_stop[c] = tag_failing[rc_tag[c]] || rc_kill[c] || rc_failed[c];
  end

  dma_write_context u_write (
    .clk            (clk),
    .rst            (rst),
    .load           (wc_load),
    .load_tag       (write_queue_tag),
    .load_frames    (info_frames[write_queue_tag]),
    .load_lba       (info_lba[write_queue_tag]),
    .kill           (wc_kill),
    .abort          (abort_active),
    .busy           (wc_busy),
    .tag            (wc_tag),
    .failed         (wc_failed),
    .fail_reason    (wc_reason),
    .complete       (wc_complete),
    .held_frames    (wc_held),
    .auto_activate  (cfg_auto_activate),
    .offsets_enable (cfg_offsets),
    .piece_sectors  (cfg_piece),
    .ring_avail     (ring_nonempty[wc_tag]),
    .ring_frames    (ring_pushed[wc_tag] - ring_popped[wc_tag]),
    .ring_req       (ring_request[WRITER]),
    .ring_gnt       (ring_grant[WRITER]),
    .ring_valid     (ring_valid[WRITER]),
    .ring_frame     (ring_read[13:0]),
    .ring_run       (ring_read[20:14]),
    .starving       (wc_starving),
    .alloc_req      (wc_alloc_req),
    .alloc_gnt      (wc_alloc_gnt),
    .alloc_slot     (buf_alloc_slot),
    .release_valid  (wc_release_valid),
    .release_slot   (wc_release_slot),
    .release_ready  (wc_release_ready),
    .buf_wr_req     (buf_wr_req),
    .buf_wr_slot    (buf_wr_slot),
    .buf_wr_addr    (buf_wr_addr),
    .buf_wr_data    (buf_wr_data),
    .buf_wr_gnt     (buf_wr_gnt),
    .cmd_valid      (wc_cmd_valid),
    .cmd_op         (wc_cmd_op),
    .cmd_frame      (wc_cmd_frame),
    .cmd_slot       (wc_cmd_slot),
    .cmd_lba        (wc_cmd_lba),
    .cmd_ready      (wc_cmd_ready),
    .rsp_valid      (wc_rsp_valid),
    .rsp_op         (cache_rsp.op),
    .rsp_ok         (cache_rsp.ok),
    .xmit_req       (wc_xmit_req),
    .xmit_activate  (wc_xmit_activate),
    .setup_auto     (wc_setup_auto),
    .setup_offset   (wc_setup_offset),
    .setup_frames   (wc_setup_frames),
    .xmit_ack       (wc_xmit_ack),
    .xmit_done      (wc_xmit_done),
    .xmit_ok        (wc_xmit_ok),
    .piece_open     (wc_piece_open),
    .receiving      (wc_receiving),
    .expecting      (wc_expecting),
    .h2d_valid      (h2d_valid),
    .h2d_data       (h2d_data),
    .h2d_last       (h2d_last),
    .h2d_good       (h2d_good),
    .h2d_ready      (wc_h2d_ready),
    .event_valid    (wc_event_valid),
    .event_frame    (wc_event_frame),
    .event_last     (wc_event_last),
    .event_ready    (wc_event_ready)
  );
  assign ring_request_tag[WRITER] = wc_tag;

  // ------------------------------------------------------------------
  // transmit side

  logic        sdb_taken, sdb_failed;
  logic [31:0] sdb_mask;

  dma_transmit #(.READERS(READERS)) u_transmit (
    .clk              (clk),
    .rst              (rst),
    .abort            (abort_active),
    .quiet            (transmit_quiet),
    .offsets_enable   (cfg_offsets),
    .piece_sectors    (cfg_piece),
    .start_slots      (cfg_start_slots),
    .sdb_enable       (cfg_sdb_enable),
    .sdb_pending      (pending),
    .sdb_any          (pending_any),
    .sdb_taken        (sdb_taken),
    .sdb_failed       (sdb_failed),
    .sdb_mask         (sdb_mask),
    .rc_busy          (rc_busy),
    .rc_stop          (rc_stop),
    .rc_tag           (rc_tag),
    .rc_send_left     (rc_send_left),
    .rc_total_frames  (rc_total_frames),
    .rc_ready_slots   (rc_ready_slots),
    .rc_stage_done    (rc_stage_done),
    .rc_send_ready    (rc_send_ready),
    .rc_send_slot     (rc_send_slot),
    .rc_sending       (rc_sending),
    .rc_send_next     (rc_send_next),
    .rc_drain         (rc_drain),
    .rc_complete      (rc_complete),
    .rc_link_fail     (rc_link_fail),
    .wc_tag           (wc_tag),
    .wc_xmit_req      (wc_xmit_req),
    .wc_xmit_activate (wc_xmit_activate),
    .wc_setup_auto    (wc_setup_auto),
    .wc_setup_offset  (wc_setup_offset),
    .wc_setup_frames  (wc_setup_frames),
    .wc_piece_open    (wc_piece_open),
    .wc_xmit_ack      (wc_xmit_ack),
    .wc_xmit_done     (wc_xmit_done),
    .wc_xmit_ok       (wc_xmit_ok),
    .buf_rd_req       (buf_rd_req),
    .buf_rd_slot      (buf_rd_slot),
    .buf_rd_addr      (buf_rd_addr),
    .buf_rd_gnt       (buf_rd_gnt),
    .buf_rd_valid     (buf_rd_valid),
    .buf_rd_data      (buf_rd_data),
    .d2h_valid        (d2h_valid),
    .d2h_data         (d2h_data),
    .d2h_last         (d2h_last),
    .d2h_ready        (d2h_ready),
    .d2h_done         (d2h_done),
    .d2h_ok           (d2h_ok)
  );

  // Data FIS payload goes to the write context while it expects it. A FIS
  // that arrives before the DMA Setup or Activate outcome is held, not lost.
  logic unexpected_open;
  logic unexpected_flag;
  assign h2d_ready = !rst && (wc_receiving ? wc_h2d_ready : (abort_active || !wc_expecting));

  always_ff @(posedge clk) begin
    if (rst) unexpected_open <= 1'b0;
    else if (h2d_valid && h2d_ready && !wc_receiving) unexpected_open <= !h2d_last;
  end

  // ------------------------------------------------------------------
  // slot pool

  logic               alloc_owner_valid;
  logic [2:0]         alloc_owner;
  logic [HOLDERS-1:0] alloc_request;
  assign alloc_request = {wc_alloc_req, rc_alloc_req};
  assign buf_alloc_req = alloc_owner_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_owner_valid <= 1'b0;
      alloc_owner       <= '0;
    end else if (alloc_owner_valid) begin
      if (buf_alloc_gnt) alloc_owner_valid <= 1'b0;
    end else begin
      for (int k = HOLDERS - 1; k >= 0; k--) begin
        if (alloc_request[k]) begin
          alloc_owner_valid <= 1'b1;
          alloc_owner       <= 3'(k);
        end
      end
    end
  end

  always_comb begin
    rc_alloc_gnt = '0;
    wc_alloc_gnt = 1'b0;
    if (alloc_owner_valid && buf_alloc_gnt) begin
      if (alloc_owner == 3'(WRITER)) wc_alloc_gnt = 1'b1;
      else rc_alloc_gnt[alloc_owner[1:0]] = 1'b1;
    end
  end

  // one release per cycle, the pool accepts every one
  always_comb begin
    buf_release_req  = 1'b0;
    buf_release_slot = '0;
    rc_release_ready = '0;
    wc_release_ready = 1'b0;
    if (wc_release_valid) begin
      buf_release_req  = 1'b1;
      buf_release_slot = wc_release_slot;
      wc_release_ready = 1'b1;
    end else begin
      for (int c = READERS - 1; c >= 0; c--) begin
        if (rc_release_valid[c]) begin
          buf_release_req     = 1'b1;
          buf_release_slot    = rc_release_slot[c];
          rc_release_ready    = '0;
          rc_release_ready[c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) slots_held <= '0;
    else slots_held <= slots_held + ((buf_alloc_req && buf_alloc_gnt) ? 5'd1 : 5'd0)
                                  - (buf_release_req ? 5'd1 : 5'd0);
  end

  // ------------------------------------------------------------------
  // cache command port

  logic [CMD_CLIENTS-1:0]       cmd_request;
  logic [CMD_CLIENTS-1:0]       cmd_grant;
  cache_op_t [CMD_CLIENTS-1:0]  cmd_op_of;
  logic [CMD_CLIENTS-1:0][13:0] cmd_frame_of;
  logic [CMD_CLIENTS-1:0][4:0]  cmd_slot_of;
  logic                         cmd_load;

  logic        td_cmd_valid;
  logic [13:0] td_frame;
  logic [4:0]  td_tag;

  always_comb begin
    for (int c = 0; c < READERS; c++) begin
      cmd_request[c]  = rc_cmd_valid[c];
      cmd_op_of[c]    = rc_cmd_op[c];
      cmd_frame_of[c] = rc_cmd_frame[c];
      cmd_slot_of[c]  = rc_cmd_slot[c];
    end
    cmd_request[WRITER]    = wc_cmd_valid;
    cmd_op_of[WRITER]      = wc_cmd_op;
    cmd_frame_of[WRITER]   = wc_cmd_frame;
    cmd_slot_of[WRITER]    = wc_cmd_slot;
    cmd_request[TEARDOWN]  = td_cmd_valid;
    cmd_op_of[TEARDOWN]    = tag_write[td_tag] ? CACHE_DISCARD : CACHE_UNPIN;
    cmd_frame_of[TEARDOWN] = td_frame;
    cmd_slot_of[TEARDOWN]  = '0;
    cmd_request[PARSER]    = parser_cmd_valid;
    cmd_op_of[PARSER]      = parse_write ? CACHE_DISCARD : CACHE_UNPIN;
    cmd_frame_of[PARSER]   = release_frame;
    cmd_slot_of[PARSER]    = '0;
  end

  assign cmd_load = !cache_cmd_valid || cache_cmd_ready;

  // chosen a cycle ahead, as for the ring
  logic [CMD_CLIENTS-1:0] cmd_choice;
  logic [CMD_CLIENTS-1:0] cmd_choice_next;
  logic [CMD_CLIENTS-1:0] cmd_waiting;

  // round robin: the lowest waiting client above the last one served, else
  // the lowest waiting client
  logic [CMD_CLIENTS-1:0] cmd_above;
  logic [CMD_CLIENTS-1:0] cmd_upper;

  always_comb begin
    cmd_grant       = cmd_load ? (cmd_choice & cmd_request) : '0;
    cmd_waiting     = cmd_request & ~cmd_grant;
    cmd_upper       = cmd_waiting & cmd_above;
    cmd_choice_next = (cmd_upper != 0) ? (cmd_upper & (~cmd_upper + 1'b1))
                                       : (cmd_waiting & (~cmd_waiting + 1'b1));
  end

  assign rc_cmd_ready     = cmd_grant[READERS-1:0];
  assign wc_cmd_ready     = cmd_grant[WRITER];
  assign parser_cmd_ready = cmd_grant[PARSER];

  always_ff @(posedge clk) begin
    if (rst) begin
      cache_cmd_valid <= 1'b0;
      cache_cmd       <= '0;
      cmd_above       <= '0;
      cmd_choice      <= '0;
    end else if (cmd_load) begin
      cmd_choice      <= cmd_choice_next;
      cache_cmd_valid <= (cmd_grant != 0);
      for (int k = 0; k < CMD_CLIENTS; k++) begin
        if (cmd_choice[k]) begin
          cache_cmd.op    <= cmd_op_of[k];
          cache_cmd.seq   <= {3'(k), 5'd0};
          cache_cmd.slot  <= cmd_slot_of[k];
          cache_cmd.frame <= cmd_frame_of[k];
          cache_cmd.lba   <= (k == WRITER) ? wc_cmd_lba : 48'd0;
          cache_cmd.flag  <= 1'b0;
          if (cmd_grant[k]) cmd_above <= ~(((CMD_CLIENTS)'(2) << k) - 1'b1);
        end
      end
    end
  end

  // responses come back in order; the sequence field names the requester
  always_comb begin
    rc_rsp_valid = '0;
    wc_rsp_valid = 1'b0;
    if (cache_rsp_valid) begin
      if (cache_rsp.seq[7:5] == 3'(WRITER)) wc_rsp_valid = 1'b1;
      else if (cache_rsp.seq[7:5] < 3'(READERS) && cache_rsp.op == CACHE_STAGE)
        rc_rsp_valid[cache_rsp.seq[6:5]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_outstanding <= '0;
      release_errors  <= '0;
    end else begin
      cmd_outstanding <= cmd_outstanding + ((cache_cmd_valid && cache_cmd_ready) ? 8'd1 : 8'd0)
                                         - (cache_rsp_valid ? 8'd1 : 8'd0);
      if (cache_rsp_valid && !cache_rsp.ok && (cache_rsp.op == CACHE_UNPIN || cache_rsp.op == CACHE_DISCARD))
        release_errors <= release_errors + 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // teardown: stop the owning context, empty the ring, close the tag

  logic [6:0]  td_left;
  logic        td_found;
  logic [4:0]  td_next;
  logic [2:0]  td_owner;
  logic [3:0]  td_reason;
  logic        td_owner_busy;
  logic        td_event_valid, td_event_ready;
  logic        td_event_posted;
  logic [1:0]  td_wait;
  logic        td_update;
  update_t     td_update_kind;
  logic        td_granted;

  always_comb begin
    td_found = 1'b0;
    td_next  = '0;
    for (int t = 31; t >= 0; t--) begin
      if (tag_failing[t] && tag_open[t]) begin
        td_found = 1'b1;
        td_next  = 5'(t);
      end
    end
  end

  assign td_owner      = owner_memory[td_tag];
  assign td_reason     = reason_memory[td_tag];
  // The owner counts only while it still holds this tag: a context freed by
  // the kill may already have taken the next tag from the loader.
  always_ff @(posedge clk)
    td_owner_busy <= (td_owner == 3'(WRITER)) ? (wc_busy && wc_tag == td_tag)
                   : (rc_busy[td_owner[1:0]] && rc_tag[td_owner[1:0]] == td_tag);

  // kill lines are registered, so they reach the contexts a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      rc_kill <= '0;
      wc_kill <= 1'b0;
    end else begin
      rc_kill <= '0;
      wc_kill <= 1'b0;
      if (teardown == D_KILL && tag_assigned[td_tag]) begin
        if (td_owner == 3'(WRITER)) wc_kill <= (wc_tag == td_tag);
        else rc_kill[td_owner[1:0]] <= (rc_tag[td_owner[1:0]] == td_tag);
      end
    end
  end

  assign ring_request[TEARDOWN]     = (teardown == D_RING) && ring_nonempty[td_tag];
  assign ring_request_tag[TEARDOWN] = td_tag;
  assign td_cmd_valid               = (teardown == D_RELEASE) && (td_left != 0);
  assign td_event_valid             = (teardown == D_CLOSE) && !td_event_posted && !abort_active
                                      && td_reason != REASON_DONE && td_reason != REASON_THROUGH;

  always_comb begin
    td_update      = 1'b0;
    td_update_kind = U_NONE;
    if (teardown == D_KILL && td_wait == 0 && tag_assigned[td_tag] && !td_owner_busy) begin
      td_update      = 1'b1;
      td_update_kind = U_UNASSIGN;
    end
    if (teardown == D_CLOSE && !td_event_valid) begin
      td_update      = 1'b1;
      td_update_kind = U_CLOSE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      teardown        <= D_IDLE;
      td_tag          <= '0;
      td_frame        <= '0;
      td_left         <= '0;
      td_event_posted <= 1'b0;
      td_wait         <= '0;
    end else begin
      case (teardown)
        D_IDLE: begin
          td_event_posted <= 1'b0;
          td_wait         <= 2'd3;
          if (td_found) begin
            td_tag   <= td_next;
            teardown <= D_KILL;
          end
        end
        // the kill and the owner's busy flag are both registered, so the
        // owner is looked at only once both have caught up with the new tag
        D_KILL: begin
          if (td_wait != 0) td_wait <= td_wait - 1'b1;
          else if (!tag_assigned[td_tag] || td_granted) teardown <= D_RING;
        end
        D_RING: begin
          if (!ring_nonempty[td_tag]) teardown <= D_CLOSE;
          else if (ring_grant[TEARDOWN]) teardown <= D_EXTENT;
        end
        D_EXTENT: begin
          if (ring_valid[TEARDOWN]) begin
            td_frame <= ring_read[13:0];
            td_left  <= ring_read[20:14];
            teardown <= D_RELEASE;
          end
        end
        D_RELEASE: begin
          if (td_left == 0) teardown <= D_RING;
          else if (cmd_grant[TEARDOWN]) begin
            td_frame <= td_frame + 1'b1;
            td_left  <= td_left - 1'b1;
          end
        end
        D_CLOSE: begin
          if (td_event_valid && td_event_ready) td_event_posted <= 1'b1;
          if (td_granted) teardown <= D_SETTLE;
        end
        // the close reaches the tag table one cycle after its grant
        D_SETTLE: teardown <= D_IDLE;
        default: teardown <= D_IDLE;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // tag update port: teardown, parser, loaders, completions, failures

  // Requests from the contexts are registered. One that repeats while its
  // update is in flight applies as a no-op, because the tag is then failing.
  logic [READERS-1:0] reader_fail_request;
  logic               writer_fail_request;
  logic               writer_done_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      reader_fail_request <= '0;
      writer_fail_request <= 1'b0;
      writer_done_request <= 1'b0;
    end else begin
      for (int c = 0; c < READERS; c++)
        reader_fail_request[c] <= rc_busy[c] && rc_failed[c] && tag_assigned[rc_tag[c]] && !tag_failing[rc_tag[c]];
      writer_fail_request <= wc_busy && wc_failed && tag_assigned[wc_tag] && !tag_failing[wc_tag];
      writer_done_request <= wc_busy && wc_complete && tag_assigned[wc_tag] && !tag_failing[wc_tag];
    end
  end

  logic [READERS-1:0] done_flag_taken, link_flag_taken;

  always_comb begin
    update               = U_NONE;
    update_tag           = '0;
    update_reason        = '0;
    update_owner         = '0;
    update_write         = parse_write;
    update_through       = parse_write && parse_through;
    td_granted           = 1'b0;
    parser_granted       = 1'b0;
    read_loader_granted  = 1'b0;
    write_loader_granted = 1'b0;
    done_flag_taken      = '0;
    link_flag_taken      = '0;

    if (td_update) begin
      update     = td_update_kind;
      update_tag = td_tag;
      td_granted = 1'b1;
    end else if (parser_update) begin
      update         = parser_update_kind;
      update_tag     = parse_tag;
      update_reason  = parser_update_reason;
      parser_granted = 1'b1;
    end else if (write_loader_update) begin
      update               = U_ASSIGN;
      update_tag           = write_queue_tag;
      update_owner         = 3'(WRITER);
      write_loader_granted = 1'b1;
    end else if (read_loader_update) begin
      update              = U_ASSIGN;
      update_tag          = read_queue_tag;
      update_owner        = {1'b0, free_reader};
      read_loader_granted = 1'b1;
    end else if (writer_done_request) begin
      update        = U_DONE;
      update_tag    = wc_tag;
      update_reason = tag_through[wc_tag] ? REASON_THROUGH : REASON_DONE;
    end else if (rc_done_flag != 0) begin
      for (int c = READERS - 1; c >= 0; c--) begin
        if (rc_done_flag[c]) begin
          update          = U_DONE;
          update_tag      = rc_tag[c];
          update_reason   = REASON_DONE;
          done_flag_taken = '0;
          done_flag_taken[c] = 1'b1;
        end
      end
    end else if (writer_fail_request) begin
      update        = U_FAIL;
      update_tag    = wc_tag;
      update_reason = wc_reason;
    end else if ((reader_fail_request | rc_link_flag) != 0) begin
      for (int c = READERS - 1; c >= 0; c--) begin
        if (reader_fail_request[c] || rc_link_flag[c]) begin
          update          = U_FAIL;
          update_tag      = rc_tag[c];
          update_reason   = rc_link_flag[c] ? REASON_LINK : rc_reason[c];
          link_flag_taken = '0;
          link_flag_taken[c] = 1'b1;
        end
      end
    end
  end

  // latch the transmit side's pulses until the update port takes them
  always_ff @(posedge clk) begin
    if (rst) begin
      rc_done_flag <= '0;
      rc_link_flag <= '0;
    end else begin
      rc_done_flag <= (rc_done_flag & ~done_flag_taken) | rc_complete;
      rc_link_flag <= (rc_link_flag & ~link_flag_taken) | rc_link_fail;
    end
  end

  // second stage: apply the chosen update to the tag table
  always_ff @(posedge clk) begin
    if (rst) begin
      applied         <= U_NONE;
      applied_tag     <= '0;
      applied_reason  <= '0;
      applied_owner   <= '0;
      applied_write   <= 1'b0;
      applied_through <= 1'b0;
    end else begin
      applied         <= update;
      applied_tag     <= update_tag;
      applied_reason  <= update_reason;
      applied_owner   <= update_owner;
      applied_write   <= update_write;
      applied_through <= update_through;
    end
  end

  logic applies;
  assign applies = tag_open[applied_tag] && !tag_failing[applied_tag];

  always_ff @(posedge clk) begin
    if (applied == U_INSTALL || ((applied == U_FAIL || applied == U_DONE) && applies))
      reason_memory[applied_tag] <= (applied == U_INSTALL) ? 4'd0 : applied_reason;
    if (applied == U_ASSIGN) owner_memory[applied_tag] <= applied_owner;
  end

  logic [31:0] pending_next;
  logic        done_event_taken;
  logic [4:0]  done_event_tag;

  always_comb begin
    pending_next = (pending & ~(sdb_taken ? pending : 32'd0) & ~pending_clear)
                   | (sdb_failed ? sdb_mask : 32'd0);
    if ((applied == U_DONE && applies && applied_reason == REASON_DONE) || applied == U_COMPLETE)
      pending_next[applied_tag] = 1'b1;
    if (abort_start) pending_next = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_open       <= '0;
      tag_write      <= '0;
      tag_through    <= '0;
      tag_failing    <= '0;
      tag_assigned   <= '0;
      tag_waiting    <= '0;
      in_read_queue  <= '0;
      in_write_queue <= '0;
      pending        <= '0;
      pending_any    <= 1'b0;
      done_event     <= '0;
    end else begin

      // Abort-all and recovery mark every open tag; teardown finds the
      // reason unset and reports the tag as aborted. Recovery keeps marking
      // while it lasts, so a tag installed in its first cycle is caught too.
      if (abort_all_request || abort_start || abort_active) tag_failing <= tag_failing | tag_open;

      case (applied)
        U_INSTALL: begin
          tag_open[applied_tag]     <= 1'b1;
          tag_write[applied_tag]    <= applied_write;
          tag_through[applied_tag]  <= applied_through;
          tag_failing[applied_tag]  <= abort_active;
          tag_assigned[applied_tag] <= 1'b0;
          tag_waiting[applied_tag]  <= 1'b0;
        end
        U_ASSIGN:   tag_assigned[applied_tag] <= 1'b1;
        U_FAIL:     if (applies) tag_failing[applied_tag] <= 1'b1;
        U_DONE:     if (applies) tag_failing[applied_tag] <= 1'b1;
        U_COMPLETE: begin
          tag_waiting[applied_tag] <= 1'b0;
          tag_open[applied_tag]    <= 1'b0;
          done_event[applied_tag]  <= 1'b1;
        end
        U_UNASSIGN: tag_assigned[applied_tag] <= 1'b0;
        U_CLOSE: begin
          tag_failing[applied_tag]  <= 1'b0;
          tag_assigned[applied_tag] <= 1'b0;
          if (!abort_active && td_reason == REASON_THROUGH) tag_waiting[applied_tag] <= 1'b1;
          else begin
            tag_open[applied_tag]    <= 1'b0;
            tag_waiting[applied_tag] <= 1'b0;
          end
          if (!abort_active && td_reason == REASON_DONE) done_event[applied_tag] <= 1'b1;
        end
        default: ;
      endcase

      if (read_queue_push) in_read_queue[applied_tag] <= 1'b1;
      if (write_queue_push) in_write_queue[applied_tag] <= 1'b1;
      if (read_queue_pop) in_read_queue[read_queue_tag] <= 1'b0;
      if (write_queue_pop) in_write_queue[write_queue_tag] <= 1'b0;

      pending     <= pending_next;
      pending_any <= (pending_next != 0);
      if (done_event_taken) done_event[done_event_tag] <= 1'b0;
      if (abort_start) done_event <= '0;
    end
  end

  // ------------------------------------------------------------------
  // recovery abort, four-phase with the link

  logic contexts_idle;
  logic abort_finishing;
  assign abort_start     = abort_req && !abort_seen;
  assign contexts_idle   = (rc_busy == 0) && !wc_busy;
  assign abort_finishing = abort_active && !abort_done && tag_open == 0 && teardown == D_IDLE && contexts_idle
                           && transmit_quiet && cmd_outstanding == 0 && !cache_cmd_valid;

  logic abort_all_finished;
  logic abort_all_taken;
  assign abort_all_finished = abort_all_busy && !abort_all_request && teardown == D_IDLE && !td_found;

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_active   <= 1'b0;
      abort_seen     <= 1'b0;
      abort_done     <= 1'b0;
      abort_all_busy <= 1'b0;
    end else begin
      if (abort_start) begin
        abort_active <= 1'b1;
        abort_seen   <= 1'b1;
      end
      if (abort_finishing) abort_done <= 1'b1;
      if (abort_done && !abort_req) begin
        abort_done   <= 1'b0;
        abort_active <= 1'b0;
        abort_seen   <= 1'b0;
      end

      if (abort_all_request) abort_all_busy <= 1'b1;
      else if (abort_all_taken) abort_all_busy <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // events

  logic [HOLDERS-1:0] starving_now, starving_before, starving_flag;
  logic               done_event_found;
  logic               recovery_event;
  logic               recovery_taken;
  logic               unexpected_pending;
  logic               unexpected_taken;
  logic               starve_taken;
  logic [2:0]         starve_index;
  logic               starve_found;

  assign starving_now    = {wc_starving, rc_starving};
  assign unexpected_flag = h2d_valid && h2d_ready && !wc_receiving && !unexpected_open && !abort_active;

  always_comb begin
    done_event_found = 1'b0;
    done_event_tag   = '0;
    for (int t = 31; t >= 0; t--) begin
      if (done_event[t]) begin
        done_event_found = 1'b1;
        done_event_tag   = 5'(t);
      end
    end
    starve_found = 1'b0;
    starve_index = '0;
    for (int k = HOLDERS - 1; k >= 0; k--) begin
      if (starving_flag[k]) begin
        starve_found = 1'b1;
        starve_index = 3'(k);
      end
    end
  end

  logic        event_load;
  logic        event_next_valid;
  logic [27:0] event_next;
  logic [4:0]  starve_tag;

  assign event_load = !event_valid || event_ready;
  assign starve_tag = (starve_index == 3'(WRITER)) ? wc_tag : rc_tag[starve_index[1:0]];

  always_comb begin
    event_next_valid   = 1'b1;
    event_next         = '0;
    td_event_ready     = 1'b0;
    wc_event_ready     = 1'b0;
    parser_event_ready = 1'b0;
    done_event_taken   = 1'b0;
    starve_taken       = 1'b0;
    abort_all_taken    = 1'b0;
    unexpected_taken   = 1'b0;
    recovery_taken     = 1'b0;
    if (td_event_valid) begin
      event_next     = {EV_TAG_FAILED, td_tag, 15'd0, (td_reason == 0) ? REASON_ABORTED : td_reason};
      td_event_ready = event_load;
    end else if (wc_event_valid) begin
      event_next     = {EV_COMMIT, wc_tag, 4'd0, wc_event_last, wc_event_frame};
      wc_event_ready = event_load;
    end else if (done_event_found) begin
      event_next       = {EV_TAG_DONE, done_event_tag, 19'd0};
      done_event_taken = event_load;
    end else if (parser_event_valid) begin
      event_next         = {EV_REFUSED, parse_tag, 3'd0, parse_op, parse_write, 9'd0, parse_refusal};
      parser_event_ready = event_load;
    end else if (starve_found) begin
      event_next   = {EV_RING_EMPTY, starve_tag, 19'd0};
      starve_taken = event_load;
    end else if (unexpected_pending) begin
      event_next       = {EV_UNEXPECTED, 24'd0};
      unexpected_taken = event_load;
    end else if (abort_all_finished) begin
      event_next      = {EV_ABORT_DONE, 24'd0};
      abort_all_taken = event_load;
    end else if (recovery_event) begin
      event_next     = {EV_ABORT_DONE, 23'd0, 1'b1};
      recovery_taken = event_load;
    end else begin
      event_next_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid        <= 1'b0;
      event_data         <= '0;
      starving_before    <= '0;
      starving_flag      <= '0;
      unexpected_pending <= 1'b0;
      recovery_event     <= 1'b0;
    end else begin
      if (event_load) begin
        event_valid <= event_next_valid;
        event_data  <= {4'(EVENT_ENGINE), event_next};
      end

      starving_before <= starving_now;
      for (int k = 0; k < HOLDERS; k++) if (starving_now[k] && !starving_before[k]) starving_flag[k] <= 1'b1;
      if (starve_taken) starving_flag[starve_index] <= 1'b0;

      if (unexpected_flag) unexpected_pending <= 1'b1;
      else if (unexpected_taken) unexpected_pending <= 1'b0;

      if (abort_finishing) recovery_event <= 1'b1;
      else if (recovery_taken) recovery_event <= 1'b0;
    end
  end

  // queue levels and response fields the engine has no use for
  logic unused;
  assign unused = ^{read_queue_full, write_queue_full, read_queue_free, write_queue_free,
                    cache_rsp.frame, cache_rsp.pins, cache_rsp.seq[4:0]};

  // ------------------------------------------------------------------
  // counters

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_count <= '0;
      sent_count   <= '0;
    end else begin
      if (wc_event_valid && wc_event_ready) commit_count <= commit_count + 1'b1;
      if (rc_drain != 0) sent_count <= sent_count + 1'b1;
    end
  end

endmodule
