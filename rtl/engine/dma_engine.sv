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

  localparam int READERS      = 3;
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

  // find the lowest set bit
  function automatic logic [4:0] lowest_index(input logic [31:0] vector);
    logic [31:0] lowest;
    logic [4:0]  index;
    lowest = vector & (~vector + 1'b1);
    index  = '0;
    for (int b = 0; b < 5; b++)
      for (int t = 0; t < 32; t++)
        if (((t >> b) & 1) != 0) index[b] = index[b] | lowest[t];
    return index;
  endfunction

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

  logic [31:0] tag_open, tag_write, tag_through, tag_direct, tag_failing, tag_assigned, tag_waiting;
  logic [31:0] pending;
  logic        pending_any;
  logic [31:0] done_event;
  logic [3:0]  reason_memory [32];
  logic [2:0]  owner_memory [32];
  // Keep tag info in block RAM, one copy per loader, read while the
  // loader's request waits for its grant.
  (* ram_style = "block" *) logic [16:0] read_info [32];
  (* ram_style = "block" *) logic [64:0] write_info [32];
  logic [16:0] read_info_q;
  logic [64:0] write_info_q;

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
  logic        applied_direct;

  logic [20:0] ring_memory [32 * RING_DEPTH];
  logic [4:0]  ring_head [32];
  logic [4:0]  ring_tail [32];
  logic [6:0]  ring_pushed [32];
  logic [6:0]  ring_popped [32];
  logic [31:0] ring_nonempty;
  logic [RING_CLIENTS-1:0] ring_avail;
  logic        td_ring_checked;
  logic        sweeping;
  logic [4:0]  sweep_tag;

  logic [RING_CLIENTS-1:0]      ring_request;
  logic [RING_CLIENTS-1:0][4:0] ring_request_tag;
  logic [RING_CLIENTS-1:0]      ring_grant;
  logic [RING_CLIENTS-1:0]      ring_valid;
  logic [20:0]                  ring_raw;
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
  logic [READERS-1:0]       rc_direct;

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
  logic        host_valid, host_last, host_good, host_ready;
  logic [31:0] host_data;
  logic        wc_event_valid, wc_event_last, wc_event_ready;
  logic [6:0]  wc_ring_frames;
  logic        wc_direct;
  logic [13:0] wc_event_frame;
  logic [4:0]  wc_event_tag;

  logic        retry_tick;
  logic [15:0] retry_count;
  teardown_state_t teardown;
  logic [1:0]  request_reader;
  logic        abort_active;
  logic        abort_seen;
  logic        abort_start;
  logic        transmit_quiet;
  logic [7:0]  cmd_outstanding;
  logic        abort_all_busy;
  logic        abort_all_taken;
  logic        abort_all_event;
  logic        abort_all_finished;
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
  logic [15:0] commit_count;
  logic [15:0] sent_count;

  // read one tag's status
  logic [4:0]  status_tag;
  logic [31:0] status_word;
  assign status_tag  = reg_addr[6:2];
  assign status_word = {5'd0, tag_direct[status_tag], tag_waiting[status_tag], tag_failing[status_tag], tag_assigned[status_tag],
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
        R_COMMITS:      read_value = {16'd0, commit_count};
        R_SENT:         read_value = {16'd0, sent_count};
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

  // tick the STAGE retry interval
  always_ff @(posedge clk) begin
    if (rst || retry_count == 0) retry_count <= cfg_retry;
    else retry_count <= retry_count - 1'b1;
  end
  assign retry_tick = (retry_count == 0);

  // queue mailbox words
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
    P_HEAD, P_DECODE, P_LOOKUP, P_EXTEND, P_COMMAND, P_LBA_LOW, P_LBA_HIGH, P_INSTALL, P_EXTENT, P_HELD, P_SUM, P_CHECK,
    P_PLACE, P_RELEASE, P_REFUSED
  } parser_state_t;

  parser_state_t parser;
  logic [31:0] parse_word;
  logic [1:0]  parse_op;
  logic [3:0]  parse_epoch;
  logic [4:0]  parse_tag;
  logic        parse_write;
  logic        parse_through;
  logic        parse_direct;
  logic        parse_accept;
  logic [16:0] parse_frames;
  logic [31:0] parse_lba_low;
  logic [4:0]  parse_extents;
  logic [3:0]  parse_refusal;
  logic        parse_fits;
  logic [7:0]  parse_held_q;
  logic [6:0]  parse_ring_q;
  logic [7:0]  parse_context_q;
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
  logic        queue_room;
  logic        tag_closing;
  logic        tag_usable;
  assign parser_go     = mailbox_valid && !abort_active && !sweeping;
  assign parse_current = (parse_epoch == epoch) && !abort_active;
  // The flags of the parsed tag are registered. They lag a cycle, which the
  // parser tolerates: only it opens tags, and a tag that starts failing is
  // seen long before teardown empties its ring.
  logic parse_open, parse_failing, parse_waiting, parse_tag_write;
  always_ff @(posedge clk) begin
    parse_open      <= tag_open[parse_tag];
    parse_failing   <= tag_failing[parse_tag];
    parse_waiting   <= tag_waiting[parse_tag];
    parse_tag_write <= tag_write[parse_tag];
  end

  assign tag_closing   = parse_open && parse_failing;
  assign tag_usable    = parse_open && !parse_failing && !parse_waiting && (parse_tag_write == parse_write);

  // count the frames the tag holds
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
  end

  // request tag updates
  always_comb begin
    parser_update        = 1'b0;
    parser_update_kind   = U_NONE;
    parser_update_reason = '0;
    case (parser)
      P_COMMAND: begin
        if (parse_current && parse_op == OP_COMPLETE_TAG && parse_waiting) begin
          parser_update      = 1'b1;
          parser_update_kind = U_COMPLETE;
        end
        if (parse_current && parse_op == OP_FAIL_TAG && parse_open && !parse_failing) begin
          parser_update        = 1'b1;
          parser_update_kind   = U_FAIL;
          parser_update_reason = REASON_FIRMWARE;
        end
      end
      P_INSTALL: begin
        if (parse_current && !parse_open && queue_room) begin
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
      parse_direct  <= 1'b0;
      parse_accept  <= 1'b0;
      parse_frames  <= '0;
      parse_lba_low <= '0;
      parse_extents <= '0;
      parse_refusal <= '0;
      parse_fits    <= 1'b0;
      parse_held_q  <= '0;
      parse_ring_q  <= '0;
      parse_context_q <= '0;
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
          parse_direct  <= parse_word[18];
          parse_frames  <= (parse_word[15:0] == 0) ? 17'h10000 : {1'b0, parse_word[15:0]};
          parse_extents <= parse_word[4:0];
          parse_accept  <= 1'b0;
          parser        <= (parse_word[31:30] == OP_NEW_TAG) ? P_LBA_LOW : P_LOOKUP;
        end

        // wait for the new tag's flags
        P_LOOKUP: parser <= (parse_op == OP_EXTEND) ? P_EXTEND : P_COMMAND;

        P_EXTEND: begin
          parse_accept  <= parse_current && tag_usable;
          parse_refusal <= !parse_current ? REFUSE_STALE
                         : (parse_open && parse_tag_write != parse_write) ? REFUSE_DIRECTION
                         : REFUSE_TAG_STATE;
          parser <= P_EXTENT;
        end

        // take a FAIL_TAG of a closing tag quietly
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
          if (!(parse_current && (tag_closing || (!parse_open && !queue_room))) && (!parser_update || parser_granted)) begin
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
          parse_ring_q    <= ring_pushed[parse_tag] - ring_popped[parse_tag];
          parse_context_q <= context_held;
          parse_entries_q <= ring_tail[parse_tag] - ring_head[parse_tag];
          parser          <= P_SUM;
        end

        P_SUM: begin
          parse_held_q <= 8'(parse_ring_q) + parse_context_q;
          parser       <= P_CHECK;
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

  // write tag info with the install
  logic [16:0] install_frames;
  logic [47:0] install_lba;
  always_ff @(posedge clk) begin
    install_frames <= parse_frames;
    install_lba    <= {parse_word[15:0], parse_lba_low};
    if (applied == U_INSTALL) begin
      read_info[applied_tag]  <= install_frames;
      write_info[applied_tag] <= {install_frames, install_lba};
    end
  end

  // ------------------------------------------------------------------
  // scatter ring


  always_ff @(posedge clk) begin
    if (ring_push) ring_memory[{ring_push_tag, ring_tail[ring_push_tag][3:0]}] <= ring_push_entry;
  end

  // grant one ring pop per cycle
  logic [2:0] ring_grant_id;
  logic       ring_grant_valid;
  logic [4:0] ring_grant_tag;
  logic [4:0] ring_read_tag;
  logic [4:0] ring_read_head;
  logic       ring_pop;
  logic       ring_pop_empties;
  logic       ring_data_valid;
  logic [4:0] ring_data_tag;
  logic [2:0] ring_data_id;
  logic [4:0] ring_pop_tag;
  logic [2:0] ring_pop_id;

  // Choose a cycle ahead from last cycle's requests, so no grant path is
  // combinational. Fixed priority is enough because a client asks once per
  // extent. A grant is always the choice, so the next choice and the pop's
  // client follow the choice alone and only the pop flag waits for the live
  // requests.
  logic [RING_CLIENTS-1:0] ring_choice;
  logic [RING_CLIENTS-1:0] ring_choice_next;
  logic [RING_CLIENTS-1:0] ring_waiting;
  logic [RING_CLIENTS-1:0] ring_request_seen;
  always_ff @(posedge clk) ring_request_seen <= rst ? '0 : ring_request;

  always_comb begin
    ring_grant = sweeping ? '0 : (ring_choice & ring_request);
    ring_read_tag = '0;
    for (int k = 0; k < RING_CLIENTS; k++) if (ring_choice[k]) ring_read_tag = ring_request_tag[k];
    ring_waiting     = ring_request_seen & ~ring_choice;
    ring_choice_next = ring_waiting & (~ring_waiting + 1'b1);
  end

  // The pop takes two cycles: the granted tag is registered, then its head
  // is read, used as the address and advanced. Data follows a cycle later.
  assign ring_read_head = ring_head[ring_pop_tag];

  always_ff @(posedge clk) begin
    ring_raw  <= ring_memory[{ring_pop_tag, ring_read_head[3:0]}];
    ring_read <= ring_raw;
  end

  // The pointer and frame-count tables have one writer each and sit in LUT
  // RAM, so they are cleared by a sweep after reset rather than by the reset.
  always_ff @(posedge clk) begin
    if (sweeping) begin
      ring_head[sweep_tag]   <= '0;
      ring_popped[sweep_tag] <= '0;
    end else begin
      if (ring_pop) ring_head[ring_pop_tag] <= ring_read_head + 1'b1;
      if (ring_data_valid) ring_popped[ring_data_tag] <= ring_popped[ring_data_tag] + ring_read[20:14];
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
      ring_pop         <= 1'b0;
      ring_pop_empties <= 1'b0;
      ring_pop_tag     <= '0;
      ring_pop_id      <= '0;
      ring_grant_valid <= 1'b0;
      ring_data_valid  <= 1'b0;
      ring_data_tag    <= '0;
      ring_data_id     <= '0;
      ring_grant_id    <= '0;
      ring_grant_tag   <= '0;
      ring_nonempty    <= '0;
    end else begin
      if (sweeping) begin
        sweep_tag <= sweep_tag + 1'b1;
        if (sweep_tag == 5'd31) sweeping <= 1'b0;
      end
      ring_pop         <= (ring_grant != 0);
      ring_pop_tag     <= ring_read_tag;
      for (int k = 0; k < RING_CLIENTS; k++) if (ring_choice[k]) ring_pop_id <= 3'(k);
      ring_grant_valid <= ring_pop;
      ring_grant_tag   <= ring_pop_tag;
      ring_grant_id    <= ring_pop_id;
      ring_data_valid  <= ring_grant_valid;
      ring_data_tag    <= ring_grant_tag;
      ring_data_id     <= ring_grant_id;
      ring_choice      <= ring_choice_next;
      // The pop that takes the last entry is known while the head is read,
      // unless a push to the same tag lands meanwhile. The flag clears a
      // cycle later; the tag's only consumer waits that long for its data.
      ring_pop_empties <= ring_pop && (ring_read_head + 1'b1 == ring_tail[ring_pop_tag])
                          && !(ring_push && ring_push_tag == ring_pop_tag);
      if (ring_grant_valid && ring_pop_empties) ring_nonempty[ring_grant_tag] <= 1'b0;
      if (ring_push) ring_nonempty[ring_push_tag] <= 1'b1;
    end
  end

  // Availability per client is registered. It can be stale for one cycle
  // after the client's own pop, and a grant needs the request in two
  // consecutive cycles, so an empty ring is never popped.
  always_ff @(posedge clk) begin
    for (int k = 0; k < RING_CLIENTS; k++) ring_avail[k] <= ring_nonempty[ring_request_tag[k]];
  end

  always_comb begin
    ring_valid = '0;
    if (ring_data_valid) ring_valid[ring_data_id] = 1'b1;
  end

  // ------------------------------------------------------------------
  // tag queues towards the contexts

  logic       read_queue_valid, write_queue_valid;
  logic [4:0] read_queue_tag, write_queue_tag;
  logic       read_queue_pop, write_queue_pop;
  logic       read_queue_push, write_queue_push;
  logic       read_queue_full, write_queue_full;
  logic [5:0] read_queue_free, write_queue_free;

  // Every install queues its tag. An entry whose tag is closed, failing or
  // already loaded is dropped when it reaches the head.
  always_ff @(posedge clk) queue_room <= (read_queue_free > 6'd3) && (write_queue_free > 6'd3);
  assign read_queue_push  = (applied == U_INSTALL) && !applied_write;
  assign write_queue_push = (applied == U_INSTALL) && applied_write;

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

  // read the queue heads' tag info
  always_ff @(posedge clk) begin
    read_info_q  <= read_info[read_queue_tag];
    write_info_q <= write_info[write_queue_tag];
  end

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

  // The head is judged one cycle and taken the next, and its pop is a
  // register too, so a head is used only after a cycle without a pop. A tag
  // cannot close in that cycle unless it was already failing, which the
  // judgement has seen.
  logic read_take, write_take;
  logic read_head_valid, write_head_valid;
  logic read_head_seen, write_head_seen;
  logic read_candidate_q, write_candidate_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_head_seen    <= 1'b0;
      write_head_seen   <= 1'b0;
      read_candidate_q  <= 1'b0;
      write_candidate_q <= 1'b0;
    end else begin
      read_head_seen    <= read_queue_valid && !read_queue_pop && !read_take;
      write_head_seen   <= write_queue_valid && !write_queue_pop && !write_take;
      read_candidate_q  <= read_candidate;
      write_candidate_q <= write_candidate;
    end
  end

  assign read_head_valid     = read_head_seen && read_queue_valid && !read_queue_pop && !abort_active;
  assign write_head_valid    = write_head_seen && write_queue_valid && !write_queue_pop && !abort_active;
  // hold loads while a kill is on its way
  logic killing_any;
  assign killing_any         = (teardown == D_KILL) || (rc_kill != 0) || wc_kill;
  assign read_loader_update  = read_head_valid && read_candidate_q && free_reader_found;
  assign write_loader_update = write_head_valid && write_candidate_q && !wc_busy;
  assign read_take           = read_head_valid && (!read_candidate_q || read_loader_granted);
  assign write_take          = write_head_valid && (!write_candidate_q || write_loader_granted);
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
    if (read_loader_granted) rc_load[request_reader] = 1'b1;
  end

  // ------------------------------------------------------------------
  // contexts

  for (genvar c = 0; c < READERS; c++) begin : g_reader
    dma_read_context #(.SLOT_LIMIT(READ_SLOT_LIMIT)) u_context (
      .clk           (clk),
      .rst           (rst),
      .load          (rc_load[c]),
      .load_tag      (read_queue_tag),
      .load_direct   (tag_direct[read_queue_tag]),
      .direct        (rc_direct[c]),
      .load_frames   (read_info_q),
      .kill          (rc_kill[c]),
      .retry_tick    (retry_tick),
      .busy          (rc_busy[c]),
      .tag           (rc_tag[c]),
      .failed        (rc_failed[c]),
      .fail_reason   (rc_reason[c]),
      .held_frames   (rc_held[c]),
      .ring_avail    (ring_avail[c]),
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
    always_ff @(posedge clk) rc_stop[c] <= tag_failing[rc_tag[c]] || rc_kill[c] || rc_failed[c];
  end

  dma_write_context u_write (
    .clk            (clk),
    .rst            (rst),
    .load           (wc_load),
    .load_tag       (write_queue_tag),
    .load_direct    (tag_direct[write_queue_tag]),
    .direct         (wc_direct),
    .load_frames    (write_info_q[64:48]),
    .load_lba       (write_info_q[47:0]),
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
    .ring_avail     (ring_avail[WRITER]),
    .ring_frames    (wc_ring_frames),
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
    .h2d_valid      (host_valid),
    .h2d_data       (host_data),
    .h2d_last       (host_last),
    .h2d_good       (host_good),
    .h2d_ready      (wc_h2d_ready),
    .event_valid    (wc_event_valid),
    .event_tag      (wc_event_tag),
    .event_frame    (wc_event_frame),
    .event_last     (wc_event_last),
    .event_ready    (wc_event_ready)
  );
  assign ring_request_tag[WRITER] = wc_tag;

  // register the write tag's ring frames
  always_ff @(posedge clk) wc_ring_frames <= ring_pushed[wc_tag] - ring_popped[wc_tag];

  // ------------------------------------------------------------------
  // transmit side

  logic        sdb_taken, sdb_failed;
  logic [31:0] sdb_mask;

  dma_transmit #(.READERS(READERS), .SLOT_LIMIT(READ_SLOT_LIMIT)) u_transmit (
    .clk              (clk),
    .rst              (rst),
    .abort            (abort_active),
    .abort_all_done   (abort_all_finished),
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
    .rc_direct        (rc_direct),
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
    .wc_direct        (wc_direct),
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

  // Host words pass a two-entry register stage first, so that h2d_ready
  // depends on its count alone and the link's logic behind it starts from
  // a register.
  logic [1:0]       host_count;
  logic [1:0][33:0] host_stage;
  logic             host_push;
  logic             host_pop;
  logic             host_place;

  assign h2d_ready = !rst && host_count != 2'd2;
  assign host_valid = host_count != 2'd0;
  assign {host_last, host_good, host_data} = host_stage[0];
  assign host_push = h2d_valid && h2d_ready;
  assign host_pop = host_valid && host_ready;
  assign host_place = host_count[1] || (host_count[0] && !host_pop);

  always_ff @(posedge clk) begin
    if (rst) host_count <= '0;
    else host_count <= host_count + 2'(host_push) - 2'(host_pop);
    if (host_pop) host_stage[0] <= host_stage[1];
    if (host_push) host_stage[host_place] <= {h2d_last, h2d_good, h2d_data};
  end

  // Data FIS payload goes to the write context while it expects it. A FIS
  // that arrives before the DMA Setup or Activate outcome is held, not lost.
  // The rest of a FIS that the context left on a kill is dropped quietly, so
  // that it never reaches the next tag.
  logic host_in_fis;
  logic unexpected_flag;
  assign host_ready = wc_receiving ? wc_h2d_ready : (abort_active || !wc_expecting || host_in_fis);

  always_ff @(posedge clk) begin
    if (rst || abort_active) host_in_fis <= 1'b0;
    else if (host_pop) host_in_fis <= !host_last;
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

  // One release per cycle, registered on its way out. The pool accepts every
  // release, so a slot is the pool's again from the cycle after. The client
  // is chosen a cycle ahead from last cycle's requests.
  logic [HOLDERS-1:0]      release_valid_all, release_seen, release_choice, release_choice_next, release_grant;
  logic [HOLDERS-1:0][4:0] release_slot_all;
  logic [HOLDERS-1:0]      release_waiting;

  assign release_valid_all = {wc_release_valid, rc_release_valid};
  assign release_slot_all  = {wc_release_slot, rc_release_slot};
  assign release_grant     = release_choice & release_valid_all;
  assign wc_release_ready  = release_grant[WRITER];
  assign rc_release_ready  = release_grant[READERS-1:0];
  assign release_waiting   = release_seen & ~release_grant & ~release_choice;
  assign release_choice_next = release_waiting & (~release_waiting + 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      release_seen     <= '0;
      release_choice   <= '0;
      buf_release_req  <= 1'b0;
      buf_release_slot <= '0;
    end else begin
      release_seen     <= release_valid_all;
      release_choice   <= release_choice_next;
      buf_release_req  <= (release_grant != 0);
      for (int k = 0; k < HOLDERS; k++) if (release_choice[k]) buf_release_slot <= release_slot_all[k];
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

  logic [CMD_CLIENTS-1:0] cmd_choice;
  logic [CMD_CLIENTS-1:0] cmd_choice_next;
  logic [CMD_CLIENTS-1:0] cmd_waiting;

  // pick round robin above the last client served
  logic [CMD_CLIENTS-1:0] cmd_above;
  logic [CMD_CLIENTS-1:0] cmd_upper;

  // The next choice looks at last cycle's requests and the grant needs the
  // live request. A client may be chosen again at once, so teardown issues
  // one release per cycle; a client that has just stopped wastes one cycle.
  logic [CMD_CLIENTS-1:0] cmd_request_seen;
  always_ff @(posedge clk) cmd_request_seen <= rst ? '0 : cmd_request;

  always_comb begin
    cmd_grant       = cmd_load ? (cmd_choice & cmd_request) : '0;
    cmd_waiting     = cmd_request_seen;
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

  // route responses by their sequence field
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
  logic        no_open_tags;
  logic        td_settle;
  logic [4:0]  td_next;
  logic [2:0]  td_owner;
  logic [3:0]  td_reason;
  logic        td_owner_busy;
  logic        td_fail_note;
  logic        td_next_valid;
  logic        td_next_pending;
  logic [13:0] td_next_frame;
  logic [6:0]  td_next_left;
  logic        td_extent_end;
  logic [1:0]  td_wait;
  logic        td_update;
  update_t     td_update_kind;
  logic        td_granted;

  // The search for the next tag to tear down is registered. A close takes
  // two cycles to show in it, which D_SETTLE waits out.
  always_ff @(posedge clk) begin
    td_found     <= ((tag_failing & tag_open) != 0);
    td_next      <= lowest_index(tag_failing & tag_open);
    no_open_tags <= (tag_open == 0);
  end

  assign td_owner      = owner_memory[td_tag];
  always_ff @(posedge clk) td_reason <= reason_memory[td_tag];
  // The owner counts only while it still holds this tag: a context freed by
  // the kill may already have taken the next tag from the loader.
  always_ff @(posedge clk)
    td_owner_busy <= (td_owner == 3'(WRITER)) ? (wc_busy && wc_tag == td_tag)
                   : (rc_busy[td_owner[1:0]] && rc_tag[td_owner[1:0]] == td_tag);

  // register the kill lines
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

  // The next extent is read while the current one is released, so the ring's
  // latency is not paid once per extent.
  assign ring_request[TEARDOWN]     = (teardown == D_RING
                                       || (teardown == D_RELEASE && !td_next_valid && !td_next_pending))
                                      && ring_avail[TEARDOWN];
  assign td_extent_end              = (td_left == 0) || (td_left == 7'd1 && cmd_grant[TEARDOWN]);
  assign ring_request_tag[TEARDOWN] = td_tag;
  assign td_cmd_valid               = (teardown == D_RELEASE) && (td_left != 0);
  assign td_fail_note               = (teardown == D_CLOSE) && td_granted && !abort_active
                                      && td_reason != REASON_DONE && td_reason != REASON_THROUGH;

  always_comb begin
    td_update      = 1'b0;
    td_update_kind = U_NONE;
    if (teardown == D_KILL && td_wait == 0 && tag_assigned[td_tag] && !td_owner_busy) begin
      td_update      = 1'b1;
      td_update_kind = U_UNASSIGN;
    end
    if (teardown == D_CLOSE) begin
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
      td_ring_checked <= 1'b0;
      td_settle       <= 1'b0;
      td_next_valid   <= 1'b0;
      td_next_pending <= 1'b0;
      td_next_frame   <= '0;
      td_next_left    <= '0;
      td_wait         <= '0;
    end else begin
      case (teardown)
        D_IDLE: begin
          td_ring_checked <= 1'b0;
          td_wait         <= 2'd3;
          td_next_valid   <= 1'b0;
          td_next_pending <= 1'b0;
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
          td_ring_checked <= 1'b1;
          if (!ring_avail[TEARDOWN] && td_ring_checked) teardown <= D_CLOSE;
          else if (ring_grant[TEARDOWN]) teardown <= D_EXTENT;
        end
        D_EXTENT: begin
          if (ring_valid[TEARDOWN]) begin
            td_frame        <= ring_read[13:0];
            td_left         <= ring_read[20:14];
            td_next_pending <= 1'b0;
            teardown        <= D_RELEASE;
          end
        end
        D_RELEASE: begin
          if (ring_grant[TEARDOWN]) td_next_pending <= 1'b1;
          if (ring_valid[TEARDOWN]) td_next_pending <= 1'b0;
          if (ring_valid[TEARDOWN] && !td_extent_end) begin
            td_next_valid <= 1'b1;
            td_next_frame <= ring_read[13:0];
            td_next_left  <= ring_read[20:14];
          end

          if (td_extent_end && td_next_valid) begin
            td_frame      <= td_next_frame;
            td_left       <= td_next_left;
            td_next_valid <= 1'b0;
          end else if (td_extent_end && ring_valid[TEARDOWN]) begin
            td_frame <= ring_read[13:0];
            td_left  <= ring_read[20:14];
          end else if (td_extent_end) begin
            td_left  <= '0;
            teardown <= (td_next_pending || ring_grant[TEARDOWN]) ? D_EXTENT : D_RING;
          end else if (cmd_grant[TEARDOWN]) begin
            td_frame <= td_frame + 1'b1;
            td_left  <= td_left - 1'b1;
          end
        end
        D_CLOSE: begin
          if (td_granted) teardown <= D_SETTLE;
        end
        // the close reaches the tag table a cycle after its grant and the
        // registered search a cycle after that
        D_SETTLE: begin
          td_settle <= !td_settle;
          if (td_settle) teardown <= D_IDLE;
        end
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

  // Every source's request and payload are registered, the choice among
  // them is made a cycle ahead, and a request is ignored for one cycle after
  // its grant while the source catches up.
  localparam int SRC_TEARDOWN = 0;
  localparam int SRC_PARSER   = 1;
  localparam int SRC_WLOAD    = 2;
  localparam int SRC_RLOAD    = 3;
  localparam int SRC_WDONE    = 4;
  localparam int SRC_RDONE    = 5;
  localparam int SRC_WFAIL    = SRC_RDONE + READERS;
  localparam int SRC_RFAIL    = SRC_WFAIL + 1;
  localparam int UPDATE_SOURCES = SRC_RFAIL + READERS;

  logic [UPDATE_SOURCES-1:0] source_want, source_request, source_granted_last, source_effective;
  logic [UPDATE_SOURCES-1:0] source_choice, source_choice_next, source_grant;
  update_t                   source_kind [UPDATE_SOURCES];
  logic [4:0]                source_tag [UPDATE_SOURCES];
  logic [3:0]                source_reason [UPDATE_SOURCES];
  update_t                   request_kind [UPDATE_SOURCES];
  logic [4:0]                request_tag [UPDATE_SOURCES];
  logic [3:0]                request_reason [UPDATE_SOURCES];
  logic                      request_write, request_through, request_direct;
  logic [READERS-1:0]        done_flag_taken, link_flag_taken;

  always_comb begin
    for (int i = 0; i < UPDATE_SOURCES; i++) begin
      source_want[i]   = 1'b0;
      source_kind[i]   = U_NONE;
      source_tag[i]    = '0;
      source_reason[i] = '0;
    end
    source_want[SRC_TEARDOWN]   = td_update;
    source_kind[SRC_TEARDOWN]   = td_update_kind;
    source_tag[SRC_TEARDOWN]    = td_tag;
    source_want[SRC_PARSER]     = parser_update;
    source_kind[SRC_PARSER]     = parser_update_kind;
    source_tag[SRC_PARSER]      = parse_tag;
    source_reason[SRC_PARSER]   = parser_update_reason;
    source_want[SRC_WLOAD]      = write_loader_update;
    source_kind[SRC_WLOAD]      = U_ASSIGN;
    source_tag[SRC_WLOAD]       = write_queue_tag;
    source_want[SRC_RLOAD]      = read_loader_update;
    source_kind[SRC_RLOAD]      = U_ASSIGN;
    source_tag[SRC_RLOAD]       = read_queue_tag;
    source_want[SRC_WDONE]      = writer_done_request;
    source_kind[SRC_WDONE]      = U_DONE;
    source_tag[SRC_WDONE]       = wc_tag;
    source_reason[SRC_WDONE]    = tag_through[wc_tag] ? REASON_THROUGH : REASON_DONE;
    source_want[SRC_WFAIL]      = writer_fail_request;
    source_kind[SRC_WFAIL]      = U_FAIL;
    source_tag[SRC_WFAIL]       = wc_tag;
    source_reason[SRC_WFAIL]    = wc_reason;
    for (int c = 0; c < READERS; c++) begin
      source_want[SRC_RDONE + c]   = rc_done_flag[c];
      source_kind[SRC_RDONE + c]   = U_DONE;
      source_tag[SRC_RDONE + c]    = rc_tag[c];
      source_reason[SRC_RDONE + c] = REASON_DONE;
      source_want[SRC_RFAIL + c]   = reader_fail_request[c] || rc_link_flag[c];
      source_kind[SRC_RFAIL + c]   = U_FAIL;
      source_tag[SRC_RFAIL + c]    = rc_tag[c];
      source_reason[SRC_RFAIL + c] = rc_link_flag[c] ? REASON_LINK : rc_reason[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      source_request      <= '0;
      source_granted_last <= '0;
      source_choice       <= '0;
    end else begin
      source_request      <= source_want;
      source_granted_last <= source_grant;
      source_choice       <= source_choice_next;
    end
    for (int i = 0; i < UPDATE_SOURCES; i++) begin
      request_kind[i]   <= source_kind[i];
      request_tag[i]    <= source_tag[i];
      request_reason[i] <= source_reason[i];
    end
    request_reader  <= free_reader;
    request_write   <= parse_write;
    request_through <= parse_write && parse_through;
    request_direct  <= parse_direct;
  end

  // hold loads during a kill
  logic [UPDATE_SOURCES-1:0] source_blocked;
  always_comb begin
    source_blocked = '0;
    source_blocked[SRC_WLOAD] = killing_any;
    source_blocked[SRC_RLOAD] = killing_any;
    source_effective   = source_request & ~source_granted_last & ~source_blocked;
    source_grant       = source_choice & source_effective;
    source_choice_next = (source_effective & ~source_grant) & ~((source_effective & ~source_grant) - 1'b1);
  end

  always_comb begin
    update         = U_NONE;
    update_tag     = '0;
    update_reason  = '0;
    update_owner   = '0;
    update_write   = request_write;
    update_through = request_through;
    // select one-hot, without a priority chain
    for (int i = 0; i < UPDATE_SOURCES; i++) begin
      update_tag    = update_tag | (request_tag[i] & {5{source_choice[i]}});
      update_reason = update_reason | (request_reason[i] & {4{source_choice[i]}});
      update        = update_t'(update | (request_kind[i] & {3{source_grant[i]}}));
    end
    update_owner = source_choice[SRC_WLOAD] ? 3'(WRITER) : {1'b0, request_reader};

    td_granted           = source_grant[SRC_TEARDOWN];
    parser_granted       = source_grant[SRC_PARSER];
    write_loader_granted = source_grant[SRC_WLOAD];
    read_loader_granted  = source_grant[SRC_RLOAD];
    done_flag_taken      = source_grant[SRC_RDONE +: READERS];
    link_flag_taken      = source_grant[SRC_RFAIL +: READERS] & rc_link_flag;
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

  // apply the chosen update
  always_ff @(posedge clk) begin
    if (rst) begin
      applied         <= U_NONE;
      applied_tag     <= '0;
      applied_reason  <= '0;
      applied_owner   <= '0;
      applied_write   <= 1'b0;
      applied_through <= 1'b0;
      applied_direct  <= 1'b0;
    end else begin
      applied         <= update;
      applied_tag     <= update_tag;
      applied_reason  <= update_reason;
      applied_owner   <= update_owner;
      applied_write   <= update_write;
      applied_through <= update_through;
      applied_direct  <= request_direct;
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
    // a non-queued command is completed by firmware's Register FIS instead
    if (((applied == U_DONE && applies && applied_reason == REASON_DONE) || applied == U_COMPLETE)
        && !tag_direct[applied_tag])
      pending_next[applied_tag] = 1'b1;
    if (abort_start) pending_next = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_open       <= '0;
      tag_write      <= '0;
      tag_through    <= '0;
      tag_direct     <= '0;
      tag_failing    <= '0;
      tag_assigned   <= '0;
      tag_waiting    <= '0;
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
          tag_direct[applied_tag]   <= applied_direct;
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


      // A cycle behind the mask, and low in any cycle that clears bits, so
      // the flag never claims a completion the mask no longer holds.
      pending     <= pending_next;
      pending_any <= (pending != 0) && !sdb_taken && (pending_clear == 0) && !abort_start;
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
  assign abort_finishing = abort_active && !abort_done && no_open_tags && teardown == D_IDLE && !td_found && contexts_idle
                           && transmit_quiet && cmd_outstanding == 0 && !cache_cmd_valid;

  // the registered search needs two cycles to see the tags just marked
  logic [1:0] abort_all_age;
  assign abort_all_finished = abort_all_busy && abort_all_age == 0 && !abort_all_request && teardown == D_IDLE
                              && !td_found;

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_active   <= 1'b0;
      abort_seen     <= 1'b0;
      abort_done     <= 1'b0;
      abort_all_busy <= 1'b0;
      abort_all_age  <= '0;
      abort_all_event <= 1'b0;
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

      if (abort_all_request) begin
        abort_all_busy <= 1'b1;
        abort_all_age  <= 2'd2;
      end else begin
        if (abort_all_age != 0) abort_all_age <= abort_all_age - 1'b1;
        if (abort_all_finished) abort_all_busy <= 1'b0;
      end
      if (abort_all_finished) abort_all_event <= 1'b1;
      else if (abort_all_taken) abort_all_event <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // events

  logic [HOLDERS-1:0] starving_now, starving_before, starving_flag;
  logic               done_event_found;
  logic [31:0]        failed_event;
  logic [3:0]         failed_reason [32];
  logic               failed_found;
  logic               failed_gap;
  logic               failed_taken;
  logic [4:0]         failed_tag;
  logic               recovery_event;
  logic               recovery_taken;
  logic               unexpected_pending;
  logic               unexpected_taken;
  logic               starve_taken;
  logic [2:0]         starve_index;
  logic               starve_found;

  assign starving_now    = {wc_starving, rc_starving};
  assign unexpected_flag = host_pop && !wc_receiving && !host_in_fis && !abort_active;

  always_comb begin

    starve_found = 1'b0;
    starve_index = '0;
    for (int k = HOLDERS - 1; k >= 0; k--) begin
      if (starving_flag[k]) begin
        starve_found = 1'b1;
        starve_index = 3'(k);
      end
    end
  end

  // The completion-event search is registered; it sits out the cycle after
  // each taken event, while it still shows the bit just cleared.
  logic done_event_gap;
  always_ff @(posedge clk) begin
    done_event_found <= (done_event != 0) && !done_event_taken;
    done_event_tag   <= lowest_index(done_event);
    done_event_gap   <= done_event_taken;
  end

  // Tag-failed events wait here, so that a full event queue never holds a
  // teardown. A recovery drops them with the tags.
  always_ff @(posedge clk) begin
    if (rst || abort_start) failed_event <= '0;
    else begin
      if (failed_taken) failed_event[failed_tag] <= 1'b0;
      if (td_fail_note) failed_event[td_tag] <= 1'b1;
    end
    if (td_fail_note) failed_reason[td_tag] <= (td_reason == 0) ? REASON_ABORTED : td_reason;
    failed_found <= (failed_event != 0) && !failed_taken;
    failed_tag   <= lowest_index(failed_event);
    failed_gap   <= failed_taken;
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
    failed_taken       = 1'b0;
    wc_event_ready     = 1'b0;
    parser_event_ready = 1'b0;
    done_event_taken   = 1'b0;
    starve_taken       = 1'b0;
    abort_all_taken    = 1'b0;
    unexpected_taken   = 1'b0;
    recovery_taken     = 1'b0;
    if (wc_event_valid) begin
      event_next     = {EV_COMMIT, wc_event_tag, 4'd0, wc_event_last, wc_event_frame};
      wc_event_ready = event_load;
    end else if (failed_found && !failed_gap) begin
      event_next   = {EV_TAG_FAILED, failed_tag, 15'd0, failed_reason[failed_tag]};
      failed_taken = event_load;
    end else if (done_event_found && !done_event_gap) begin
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
    end else if (abort_all_event && failed_event == 0 && !failed_gap) begin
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
      for (int k = 0; k < HOLDERS; k++) if (starve_taken && starve_index == 3'(k)) starving_flag[k] <= 1'b0;

      if (unexpected_flag) unexpected_pending <= 1'b1;
      else if (unexpected_taken) unexpected_pending <= 1'b0;

      if (abort_finishing) recovery_event <= 1'b1;
      else if (recovery_taken) recovery_event <= 1'b0;
    end
  end

  // tie off unused levels and fields
  logic unused;
  assign unused = ^{read_queue_full, write_queue_full, read_queue_free, write_queue_free,
                    cache_rsp.frame, cache_rsp.pins, cache_rsp.seq[4:0]};

  // ------------------------------------------------------------------
  // count commits and sent frames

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
