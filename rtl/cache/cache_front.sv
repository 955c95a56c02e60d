// Cache front end

module cache_front
  import hdc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [EPOCH_BITS-1:0] epoch,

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

  // command ports
  input  logic       [CACHE_CLIENTS-1:0] cmd_valid,
  input  cache_cmd_t [CACHE_CLIENTS-1:0] cmd,
  output logic       [CACHE_CLIENTS-1:0] cmd_ready,
  output logic       [CACHE_CLIENTS-1:0] rsp_valid,
  output cache_rsp_t                     rsp,

  // buffer write client, STAGE data into the slot
  output logic        buf_wr_req,
  output logic [4:0]  buf_wr_slot,
  output logic [9:0]  buf_wr_addr,
  output logic [63:0] buf_wr_data,
  input  logic        buf_wr_gnt,

  // buffer read client, STORE data out of the slot
  output logic        buf_rd_req,
  output logic [4:0]  buf_rd_slot,
  output logic [9:0]  buf_rd_addr,
  input  logic        buf_rd_gnt,
  input  logic        buf_rd_valid,
  input  logic [63:0] buf_rd_data,

  // crossing FIFOs, core90 ends
  output logic        command_push,
  output logic [70:0] command_data,
  input  logic        command_open,
  input  logic        command_flushing,
  input  logic        response_valid,
  input  logic [60:0] response_data,
  output logic        response_pop,
  output logic        store_push,
  output logic [63:0] store_data,
  input  logic [5:0]  store_level,
  input  logic        stage_valid,
  input  logic [67:0] stage_data,
  output logic        stage_pop
);

  localparam int FIRMWARE = CACHE_CLIENTS;
  localparam int SOURCES = CACHE_CLIENTS + 1;
  localparam int OPEN = 16;
  localparam int STORE_QUEUE = 4;
  localparam int STORE_FIFO_DEPTH = 32;
  localparam int LAST_WORD = SIDE_WORD_GUARD;

  localparam logic [15:0] REG_COMMAND_LBA_LOW  = 16'h0000;
  localparam logic [15:0] REG_COMMAND_LBA_HIGH = 16'h0004;
  localparam logic [15:0] REG_COMMAND          = 16'h0008;
  localparam logic [15:0] REG_RESPONSE         = 16'h000C;
  localparam logic [15:0] REG_RESPONSE_LEVEL   = 16'h0010;
  localparam logic [15:0] REG_FRAMES_FREE      = 16'h0014;
  localparam logic [15:0] REG_FRAMES_DIRTY     = 16'h0018;
  localparam logic [15:0] REG_FREE_LOW         = 16'h001C;
  localparam logic [15:0] REG_STATUS           = 16'h0020;

  localparam logic [31:0] RESPONSE_EMPTY = 32'h8000_0000;

  localparam logic [3:0] EVENT_FREE_LOW     = 4'd0;
  localparam logic [3:0] EVENT_FILL_DROPPED = 4'd1;
  localparam logic [3:0] EVENT_MAP_FAULT    = 4'd2;
  localparam logic [3:0] EVENT_CACHE_LOST   = 4'd3;

  // ---------------------------------------------------------------------
  // link to the sdram125 side: running, or lost and answering with errors

  typedef enum logic [1:0] {
    LINK_WAIT,
    LINK_RUN,
    LINK_LOST
  } link_state_t;

  link_state_t link_state;

  // The flush flag is a reset inside the FIFOs, so it is only ever used
  // here as the asynchronous set of this flop.
  logic flushing;

  always_ff @(posedge clk or posedge command_flushing) begin
    if (command_flushing) flushing <= 1'b1;
    else flushing <= 1'b0;
  end

  // ---------------------------------------------------------------------
  // firmware command registers

  logic [47:0]           firmware_lba;
  logic                  firmware_pending;
  cache_op_t             firmware_op;
  logic                  firmware_flag;
  logic [EPOCH_BITS-1:0] firmware_epoch;
  logic [FRAME_BITS-1:0] firmware_frame;
  logic [4:0]            firmware_outstanding;

  // ---------------------------------------------------------------------
  // Open commands. Each taken command gets a free tag, which it carries to
  // sdram125 and back. The answers can come back in any order, and each
  // source keeps its tags in a queue of its own, so that its answers leave
  // in the order its commands were taken.

  // tag pool, filled with every tag after reset
  (* ram_style = "distributed" *) logic [3:0] pool_memory [OPEN];
  logic [3:0] pool_head;
  logic [3:0] pool_tail;
  logic [4:0] pool_count;
  logic       pool_any;
  logic       pool_filled;
  logic [3:0] pool_tag;
  logic       pool_return;
  logic [3:0] pool_returned;

  assign pool_tag = pool_memory[pool_head];

  // what the answer needs of the command, by tag
  (* ram_style = "distributed" *) logic [27:0] info_memory [OPEN];
  (* ram_style = "distributed" *) logic [4:0]  slot_memory [OPEN];
  (* ram_style = "distributed" *) logic [23:0] answer_memory [OPEN];
  logic [OPEN-1:0] is_stage;
  logic [OPEN-1:0] is_local;
  logic [OPEN-1:0] done;
  logic [OPEN-1:0] staged;
  logic [OPEN-1:0] good;
  logic [OPEN-1:0] raises;

  // tags of each source in the order taken
  logic [SOURCES-1:0][3:0] order_head;
  logic [SOURCES-1:0][3:0] order_tail;
  logic [SOURCES-1:0][4:0] order_count;
  logic [SOURCES-1:0]      order_any;
  logic [SOURCES-1:0][3:0] oldest;
  logic                    take;
  logic [1:0]              pick;

  for (genvar s = 0; s < SOURCES; s++) begin : g_order
    (* ram_style = "distributed" *) logic [3:0] memory [OPEN];

    always_ff @(posedge clk) begin
      if (take && pick == 2'(s)) memory[order_tail[s]] <= pool_tag;
    end

    assign oldest[s] = memory[order_head[s]];
  end

  // ---------------------------------------------------------------------
  // STORE slots waiting to be read into the crossing

  logic [STORE_QUEUE-1:0][4:0] store_slots;
  logic [2:0]                  store_count;
  logic                        store_accept;
  logic                        store_done;
  logic                        store_full;
  logic                        store_added;
  logic [4:0]                  store_added_slot;
  logic [2:0]                  store_booked;

  // ---------------------------------------------------------------------
  // command ports

  // The port that may hand over a command is chosen a cycle ahead, round
  // robin over the live requests, and cmd_ready leaves that register. The
  // client chosen last takes part at the lowest priority, in case it has a
  // next command. Commands are accepted one per cycle into a queue of two,
  // so they run in the order in which they were accepted.
  logic [CACHE_CLIENTS-1:0] port_token;
  logic [CACHE_CLIENTS-1:0] token_next;
  logic [1:0]               token_pick;
  logic [1:0]               token_last;
  logic                     queue_room;
  logic [1:0]               queue_count;
  logic [1:0][1:0]          queue_client;
  cache_cmd_t [1:0]         queue_cmd;
  logic [1:0]               queue_store;
  logic                     queue_pop;
  logic                     accept;
  logic [1:0]               accepted_client;
  cache_cmd_t               accepted;
  logic                     queue_place;

  assign queue_place = queue_count[1] || (queue_count[0] && !queue_pop);

  assign cmd_ready = port_token & {CACHE_CLIENTS{queue_room}};

  always_comb begin
    accept = |(cmd_valid & cmd_ready);
    accepted = '0;
    accepted_client = '0;
    for (int i = 0; i < CACHE_CLIENTS; i++) begin
      accepted = accepted | (cmd[i] & {$bits(cache_cmd_t){port_token[i]}});
      if (port_token[i]) accepted_client = 2'(i);
    end

    case (token_last)
      2'd0: token_pick = cmd_valid[1] ? 2'd1 : cmd_valid[2] ? 2'd2 : 2'd0;
      2'd1: token_pick = cmd_valid[2] ? 2'd2 : cmd_valid[0] ? 2'd0 : 2'd1;
      default: token_pick = cmd_valid[0] ? 2'd0 : cmd_valid[1] ? 2'd1 : 2'd2;
    endcase
    for (int i = 0; i < CACHE_CLIENTS; i++) begin
      token_next[i] = !rst && link_state == LINK_RUN && cmd_valid[i] && token_pick == 2'(i);
    end
  end

  always_ff @(posedge clk) begin
    port_token <= token_next;
    if (rst) begin
      token_last <= 2'd2;
      queue_count <= '0;
      queue_room <= 1'b0;
    end else begin
      if (|cmd_valid) token_last <= token_pick;
      queue_count <= queue_count + 2'(accept) - 2'(queue_pop);
      queue_room <= queue_count + 2'(accept) - 2'(queue_pop) < 2'd2;
    end
    if (queue_pop) begin
      queue_cmd[0] <= queue_cmd[1];
      queue_client[0] <= queue_client[1];
      queue_store[0] <= queue_store[1];
    end
    if (accept) begin
      queue_cmd[queue_place] <= accepted;
      queue_client[queue_place] <= accepted_client;
      queue_store[queue_place] <= accepted.op == CACHE_STORE;
    end
  end

  // ---------------------------------------------------------------------
  // command arbitration between the queue and firmware, in turn

  logic       queue_ready;
  logic       firmware_last;
  logic       pick_firmware;
  cache_cmd_t chosen;
  logic       chosen_local;

  always_comb begin
    queue_ready = queue_count != 0 && (!queue_store[0] || !store_full);
    pick_firmware = firmware_pending && (!queue_ready || !firmware_last);
    pick = pick_firmware ? 2'(FIRMWARE) : queue_client[0];

    take = !rst && link_state == LINK_RUN && command_open && (queue_ready || firmware_pending) &&
           pool_any;

    if (pick_firmware) begin
      chosen.op = firmware_op;
      chosen.seq = '0;
      chosen.slot = '0;
      chosen.frame = firmware_frame;
      chosen.lba = firmware_lba;
      chosen.flag = firmware_flag;
      // an old epoch, or a move without a slot, is refused here
      chosen_local = firmware_epoch != epoch || firmware_op == CACHE_STAGE ||
                     firmware_op == CACHE_STORE;
    end else begin
      chosen = queue_cmd[0];
      chosen_local = 1'b0;
    end

    queue_pop = take && !pick_firmware;
  end

  assign command_push = take && !chosen_local;
  assign command_data = {pool_tag, chosen.op, chosen.flag, chosen.frame, chosen.lba};
  // firmware moves are refused, so only a client's STORE enters the queue
  assign store_accept = queue_pop && queue_store[0];

  always_ff @(posedge clk) begin
    if (rst) firmware_last <= 1'b0;
    else if (take) firmware_last <= pick_firmware;
  end

  // record the taken command under its tag
  always_ff @(posedge clk) begin
    if (take) begin
      info_memory[pool_tag] <= {pick, chosen.op, chosen.seq, chosen.frame};
      slot_memory[pool_tag] <= chosen.slot;
    end
  end

  // ---------------------------------------------------------------------
  // answers from the sdram125 side

  logic [3:0]            reply_tag;
  logic                  reply_status;
  logic                  reply_dropped;
  logic                  reply_fault;
  logic                  reply_ok;
  frame_state_t          reply_state;
  logic [PIN_BITS-1:0]   reply_pins;
  logic [FRAME_BITS-1:0] reply_frame;
  logic [14:0]           reply_free;
  logic [14:0]           reply_dirty;
  logic                  reply_in;

  assign {reply_tag, reply_status, reply_dropped, reply_fault, reply_ok, reply_pins, reply_state,
          reply_frame, reply_free, reply_dirty} = response_data;

  // an answer is stored under its tag as it arrives, so the FIFO never waits
  assign response_pop = link_state == LINK_RUN && response_valid;
  assign reply_in = response_pop && !reply_status;

  always_ff @(posedge clk) begin
    if (reply_in) answer_memory[reply_tag] <= {reply_pins, reply_state, reply_frame, reply_dropped};
  end

  // ---------------------------------------------------------------------
  // STAGE data into the slot of its command, found by the tag it carries

  logic [1:0]       skid_count;
  logic [1:0][63:0] skid_data;
  logic [1:0][4:0]  skid_slot;
  logic [1:0][9:0]  skid_word;
  logic [1:0][3:0]  skid_tag;
  logic [1:0]       skid_last;
  logic             skid_take;
  logic [9:0]       stage_words;
  logic             stage_request;
  logic             link_run_next;
  logic [1:0]       skid_count_next;
  logic             staged_now;

  // Two registers between the crossing and the write bus, so that the bus
  // grant never reaches the FIFO's read pointer in the same cycle.
  assign skid_take = stage_valid && skid_count != 2'd2 && link_state == LINK_RUN;
  assign stage_pop = skid_take;

  always_ff @(posedge clk) begin
    if (rst || link_state != LINK_RUN) begin
      skid_count <= '0;
      stage_words <= '0;
    end else begin
      if (buf_wr_gnt) begin
        skid_data[0] <= skid_data[1];
        skid_slot[0] <= skid_slot[1];
        skid_word[0] <= skid_word[1];
        skid_tag[0] <= skid_tag[1];
        skid_last[0] <= skid_last[1];
      end
      if (skid_take) begin
        skid_data[skid_count - 2'(buf_wr_gnt)] <= stage_data[63:0];
        skid_slot[skid_count - 2'(buf_wr_gnt)] <= slot_memory[stage_data[67:64]];
        skid_word[skid_count - 2'(buf_wr_gnt)] <= stage_words;
        skid_tag[skid_count - 2'(buf_wr_gnt)] <= stage_data[67:64];
        skid_last[1'(skid_count - 2'(buf_wr_gnt))] <= stage_words == 10'(LAST_WORD);
        stage_words <= (stage_words == 10'(LAST_WORD)) ? 10'd0 : stage_words + 10'd1;
      end
      skid_count <= skid_count + 2'(skid_take) - 2'(buf_wr_gnt);
    end
  end

  // The bus request is a register, set from the next values of what it
  // needs, because the buffer's grant comes back into its cycle.
  always_comb begin
    link_run_next = !rst && (link_state == LINK_WAIT || link_state == LINK_RUN) && !flushing;
    skid_count_next = (rst || link_state != LINK_RUN) ? 2'd0 :
                      skid_count + 2'(skid_take) - 2'(buf_wr_gnt);
  end

  always_ff @(posedge clk) begin
    if (rst) stage_request <= 1'b0;
    else stage_request <= link_run_next && skid_count_next != 2'd0;
  end

  assign buf_wr_req = stage_request;
  assign buf_wr_slot = skid_slot[0];
  assign buf_wr_addr = skid_word[0];
  assign buf_wr_data = skid_data[0];
  assign staged_now = buf_wr_gnt && skid_last[0];

  // ---------------------------------------------------------------------
  // STORE data out of the slots, in command order

  logic [9:0] store_words;
  logic       store_open;
  logic       store_at_last;
  logic [2:0] store_in_flight;
  logic       store_room;

  // the words in the FIFO and in the read pipeline stay within its depth
  always_ff @(posedge clk) begin
    if (rst) store_room <= 1'b0;
    else store_room <= 7'(store_level) + 7'(store_in_flight) + 7'(buf_rd_gnt) < 7'(STORE_FIFO_DEPTH);
  end

  assign buf_rd_req = store_count != 0 && store_open && store_room && link_state == LINK_RUN;
  assign buf_rd_slot = store_slots[0];
  assign buf_rd_addr = store_words;
  assign store_push = buf_rd_valid;
  assign store_data = buf_rd_data;
  assign store_done = buf_rd_gnt && store_at_last;

  // a taken STORE joins the queue in the next cycle
  always_ff @(posedge clk) begin
    if (rst || link_state != LINK_RUN) begin
      store_count <= '0;
      store_words <= '0;
      store_open <= 1'b1;
      store_at_last <= 1'b0;
      store_in_flight <= '0;
      store_added <= 1'b0;
      store_added_slot <= '0;
      store_booked <= '0;
      store_full <= 1'b0;
    end else begin
      store_booked <= store_booked + 3'(store_accept) - 3'(store_done);
      store_full <= (store_booked == 3'(STORE_QUEUE) && !(store_done && !store_accept)) ||
                    (store_booked == 3'(STORE_QUEUE - 1) && store_accept && !store_done);
      store_added <= store_accept;
      store_added_slot <= chosen.slot;
      store_in_flight <= store_in_flight + 3'(buf_rd_gnt) - 3'(buf_rd_valid);
      if (buf_rd_gnt) begin
        store_words <= store_done ? 10'd0 : store_words + 10'd1;
        store_open <= store_done || store_words < 10'(LAST_WORD);
        store_at_last <= !store_done && store_words == 10'(LAST_WORD - 1);
      end
      if (store_done) begin
        for (int i = 0; i < STORE_QUEUE - 1; i++) store_slots[i] <= store_slots[i + 1];
      end
      if (store_added && store_done) store_slots[store_count - 3'd1] <= store_added_slot;
      else if (store_added) store_slots[store_count] <= store_added_slot;
      store_count <= store_count + 3'(store_added) - 3'(store_done);
    end
  end

  // ---------------------------------------------------------------------
  // delivery: each source's oldest command, once its answer is in and, for
  // a STAGE, its words are in the slot; one source per cycle, round robin

  // one event register keeps the events of this source in order
  logic        event_push;
  logic [31:0] event_new;
  logic        event_room;

  assign event_room = !event_valid || event_ready;

  logic link_run;
  logic link_lost;

  assign link_run = link_state == LINK_RUN;
  assign link_lost = link_state == LINK_LOST;

  // answer complete, by tag
  logic [OPEN-1:0] answer_ready;

  assign answer_ready = done & (~is_stage | ~good | staged | is_local);

  // A source's head was ready a cycle ago. The pick is registered and the
  // source's queue moves on a cycle after it, so a source just picked
  // waits two cycles for its next head.
  logic [SOURCES-1:0] head_ready;
  logic [SOURCES-1:0] head_raises;
  logic [SOURCES-1:0] head_local;
  logic               pick_valid;
  logic [1:0]         pick_source;
  logic [1:0]         pick_last;
  logic [3:0]         pick_tag;
  logic               deliver_valid;
  logic [1:0]         deliver_source;
  logic [3:0]         deliver_tag;
  logic               deliver_lost;
  logic               deliver_raises;
  logic               raise_busy;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      head_ready[s] <= !rst && order_any[s] && !(pick_valid && pick_source == 2'(s)) &&
                       !(deliver_valid && deliver_source == 2'(s)) &&
                       (link_lost || (link_run && answer_ready[oldest[s]]));
      head_raises[s] <= raises[oldest[s]] && !is_local[oldest[s]] && !link_lost;
      head_local[s] <= is_local[oldest[s]];
    end
  end

  // An answer that raises an event waits for the event register. The other
  // events wait while such an answer is ready, so that the event register
  // is free when the answer is delivered.
  logic answer_event_ahead;

  assign raise_busy = event_valid || (deliver_valid && deliver_raises);
  assign answer_event_ahead = |(head_ready & head_raises);

  always_comb begin
    logic [SOURCES-1:0] candidates;
    candidates = head_ready & ~(head_raises & {SOURCES{raise_busy}});
    pick_valid = candidates != 0;
    pick_source = pick_last;
    for (int k = SOURCES; k >= 1; k--) begin
      if (candidates[2'(pick_last + 2'(k))]) pick_source = 2'(pick_last + 2'(k));
    end
    pick_tag = oldest[pick_source];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_last <= '0;
      deliver_valid <= 1'b0;
      deliver_source <= '0;
      deliver_tag <= '0;
      deliver_lost <= 1'b0;
      deliver_raises <= 1'b0;
    end else begin
      if (pick_valid) pick_last <= pick_source;
      deliver_valid <= pick_valid;
      deliver_source <= pick_source;
      deliver_tag <= pick_tag;
      deliver_lost <= link_lost || head_local[pick_source];
      deliver_raises <= pick_valid && head_raises[pick_source];
    end
  end

  // the delivered answer, read under its tag
  logic [1:0]            deliver_client;
  cache_op_t             deliver_op;
  logic [7:0]            deliver_seq;
  logic [FRAME_BITS-1:0] deliver_frame;
  logic                  deliver_ok;
  frame_state_t          deliver_state;
  logic [PIN_BITS-1:0]   deliver_pins;
  logic                  deliver_dropped;

  always_comb begin
    {deliver_client, deliver_op, deliver_seq, deliver_frame} = info_memory[deliver_tag];
    {deliver_pins, deliver_state, deliver_frame, deliver_dropped} = answer_memory[deliver_tag];
    deliver_ok = good[deliver_tag];
    if (deliver_lost) begin
      deliver_frame = info_memory[deliver_tag][FRAME_BITS-1:0];
      deliver_ok = 1'b0;
      deliver_state = FRAME_ERROR;
      deliver_pins = '0;
      deliver_dropped = 1'b0;
    end
  end

  assign pool_return = deliver_valid;
  assign pool_returned = deliver_tag;

  // ---------------------------------------------------------------------
  // tag state

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= '0;
      staged <= '0;
      is_stage <= '0;
      is_local <= '0;
      good <= '0;
      raises <= '0;
    end else begin
      if (deliver_valid) begin
        done[deliver_tag] <= 1'b0;
        staged[deliver_tag] <= 1'b0;
      end
      if (take) begin
        done[pool_tag] <= chosen_local;
        is_local[pool_tag] <= chosen_local;
        is_stage[pool_tag] <= !chosen_local && chosen.op == CACHE_STAGE;
        staged[pool_tag] <= 1'b0;
      end
      if (reply_in) begin
        done[reply_tag] <= 1'b1;
        good[reply_tag] <= reply_ok;
        raises[reply_tag] <= reply_dropped || reply_fault;
      end
      if (staged_now) staged[skid_tag[0]] <= 1'b1;
    end
  end

  // tag pool and the sources' queues
  logic [4:0] pool_fill;

  always_ff @(posedge clk) begin
    if (pool_return) pool_memory[pool_tail] <= pool_returned;
    else if (!pool_filled) pool_memory[pool_fill[3:0]] <= pool_fill[3:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_head <= '0;
      pool_tail <= '0;
      pool_count <= '0;
      pool_any <= 1'b0;
      pool_fill <= '0;
      pool_filled <= 1'b0;
    end else if (!pool_filled) begin
      pool_fill <= pool_fill + 5'd1;
      if (pool_fill == 5'(OPEN - 1)) begin
        pool_filled <= 1'b1;
        pool_count <= 5'(OPEN);
        pool_any <= 1'b1;
      end
    end else begin
      if (take) pool_head <= pool_head + 4'd1;
      if (pool_return) pool_tail <= pool_tail + 4'd1;
      pool_count <= pool_count + 5'(pool_return) - 5'(take);
      pool_any <= pool_count + 5'(pool_return) - 5'(take) != 0;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (rst) begin
        order_head[s] <= '0;
        order_tail[s] <= '0;
        order_count[s] <= '0;
        order_any[s] <= 1'b0;
      end else begin
        if (take && pick == 2'(s)) order_tail[s] <= order_tail[s] + 4'd1;
        if (deliver_valid && deliver_source == 2'(s)) order_head[s] <= order_head[s] + 4'd1;
        order_count[s] <= order_count[s] + 5'(take && pick == 2'(s)) -
                          5'(deliver_valid && deliver_source == 2'(s));
        order_any[s] <= (take && pick == 2'(s)) || order_count[s] > 5'd1 ||
                        (order_count[s] == 5'd1 && !(deliver_valid && deliver_source == 2'(s)));
      end
    end
  end

  // ---------------------------------------------------------------------
  // answers out, counts and events

  // firmware response queue
  (* ram_style = "distributed" *) logic [31:0] firmware_answers [16];
  logic [3:0]  answer_head;
  logic [3:0]  answer_tail;
  logic [4:0]  answer_count;
  logic        answer_empty;
  logic        answer_push;
  logic [31:0] answer_new;
  logic        answer_pop;

  logic [14:0]   frames_free;
  logic [14:0]   frames_dirty;
  logic [14:0]   free_low;
  logic          free_was_low;
  logic          counts_known;
  logic          lost_event;
  logic          lost_taken;
  logic          low_taken;

  // The free-low comparison is registered, with the counts it was made on,
  // and raises its event a cycle late.
  logic free_below;

  always_ff @(posedge clk) begin
    if (rst) free_below <= 1'b0;
    else free_below <= counts_known && frames_free < free_low;
  end

  always_comb begin
    // events, the answer's own first, then cache-lost, then free-low
    lost_taken = 1'b0;
    low_taken = 1'b0;
    event_push = 1'b0;
    event_new = {4'(EVENT_CACHE), EVENT_FREE_LOW, 9'd0, frames_free};
    if (deliver_valid && deliver_raises) begin
      event_push = 1'b1;
      event_new = {4'(EVENT_CACHE), deliver_dropped ? EVENT_FILL_DROPPED : EVENT_MAP_FAULT, 10'd0,
                   deliver_frame};
    end else if (lost_event && event_room && !answer_event_ahead) begin
      event_push = 1'b1;
      lost_taken = 1'b1;
      event_new = {4'(EVENT_CACHE), EVENT_CACHE_LOST, 24'd0};
    end else if (free_below && !free_was_low && event_room && !answer_event_ahead) begin
      event_push = 1'b1;
      low_taken = 1'b1;
    end
  end

  assign answer_push = deliver_valid && deliver_source == 2'(FIRMWARE);
  assign answer_new = {2'b00, deliver_frame, 2'b00, deliver_pins, deliver_state, deliver_ok,
                       deliver_op};

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= '0;
      rsp <= '0;
      frames_free <= '0;
      frames_dirty <= '0;
      free_was_low <= 1'b0;
      counts_known <= 1'b0;
    end else begin
      rsp_valid <= '0;
      if (deliver_valid && deliver_source != 2'(FIRMWARE)) begin
        rsp_valid[deliver_client] <= 1'b1;
        rsp <= {deliver_op, deliver_seq, deliver_frame, deliver_state, deliver_pins, deliver_ok};
      end

      if (response_pop) begin
        frames_free <= reply_free;
        frames_dirty <= reply_dirty;
        counts_known <= 1'b1;
      end

      if (low_taken) free_was_low <= 1'b1;
      else if (frames_free >= free_low) free_was_low <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // link state

  always_ff @(posedge clk) begin
    if (rst) begin
      link_state <= LINK_WAIT;
      lost_event <= 1'b0;
    end else begin
      if (lost_taken) lost_event <= 1'b0;
      case (link_state)
        LINK_WAIT: if (!flushing) link_state <= LINK_RUN;
        LINK_RUN: begin
          if (flushing) begin
            lost_event <= 1'b1;
            link_state <= LINK_LOST;
          end
        end
        // every open command is answered, and the last answer has left
        LINK_LOST: begin
          if (order_any == '0 && !pick_valid && !deliver_valid) link_state <= LINK_WAIT;
        end
        default: link_state <= LINK_WAIT;
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // event port

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
      event_data <= '0;
    end else if (event_push) begin
      event_valid <= 1'b1;
      event_data <= event_new;
    end else if (event_ready) begin
      event_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // firmware answers

  always_ff @(posedge clk) begin
    if (answer_push) firmware_answers[answer_tail] <= answer_new;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_head <= '0;
      answer_tail <= '0;
      answer_count <= '0;
      answer_empty <= 1'b1;
    end else begin
      if (answer_push) answer_tail <= answer_tail + 4'd1;
      if (answer_pop) answer_head <= answer_head + 4'd1;
      answer_count <= answer_count + 5'(answer_push) - 5'(answer_pop);
      answer_empty <= !answer_push && (answer_count == 5'd0 || (answer_count == 5'd1 && answer_pop));
    end
  end

  // ---------------------------------------------------------------------
  // register port

  logic firmware_taken;
  logic answered;

  assign firmware_taken = take && pick_firmware;

  // Register the access and decode its offset before it is acted on, so
  // that the answer logic starts from registers. Every answer comes a cycle
  // later for it.
  logic        access_valid;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [8:0]  access_hit;

  always_ff @(posedge clk) begin
    if (rst) access_valid <= 1'b0;
    else access_valid <= reg_valid;
    access_write <= reg_write;
    access_wdata <= reg_wdata;
    access_hit <= {reg_addr == REG_STATUS, reg_addr == REG_FREE_LOW, reg_addr == REG_FRAMES_DIRTY,
                   reg_addr == REG_FRAMES_FREE, reg_addr == REG_RESPONSE_LEVEL,
                   reg_addr == REG_RESPONSE, reg_addr == REG_COMMAND,
                   reg_addr == REG_COMMAND_LBA_HIGH, reg_addr == REG_COMMAND_LBA_LOW};
  end

  // read data, an OR of the decoded registers
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (access_hit[0]) read_value |= firmware_lba[31:0];
    if (access_hit[1]) read_value |= {16'd0, firmware_lba[47:32]};
    if (access_hit[3]) read_value |= answer_empty ? RESPONSE_EMPTY : firmware_answers[answer_head];
    if (access_hit[4]) read_value |= {27'd0, answer_count};
    if (access_hit[5]) read_value |= {17'd0, frames_free};
    if (access_hit[6]) read_value |= {17'd0, frames_dirty};
    if (access_hit[7]) read_value |= {17'd0, free_low};
    if (access_hit[8]) read_value |= {30'd0, link_state == LINK_LOST, link_state == LINK_RUN};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
      firmware_lba <= '0;
      firmware_pending <= 1'b0;
      firmware_op <= CACHE_NOP;
      firmware_flag <= 1'b0;
      firmware_epoch <= '0;
      firmware_frame <= '0;
      firmware_outstanding <= '0;
      free_low <= 15'd256;
      answer_pop <= 1'b0;
      answered <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      answer_pop <= 1'b0;
      if (firmware_taken) firmware_pending <= 1'b0;
      answered <= answer_push;
      firmware_outstanding <= firmware_outstanding + 5'(firmware_taken) - 5'(answered);

      if (access_valid) begin
        reg_ack <= 1'b1;
        reg_rdata <= '0;
        reg_error <= access_hit == '0;

        if (!access_write) reg_rdata <= read_value;

        if (access_hit[0] && access_write) firmware_lba[31:0] <= access_wdata;
        if (access_hit[1] && access_write) firmware_lba[47:32] <= access_wdata[15:0];

        // refuse a command whose answer could not be queued
        if (access_hit[2]) begin
          if (!access_write || firmware_pending ||
              5'(answer_count) + firmware_outstanding >= 5'd16) begin
            reg_error <= 1'b1;
          end else begin
            firmware_pending <= 1'b1;
            firmware_op <= cache_op_t'(access_wdata[3:0]);
            firmware_flag <= access_wdata[4];
            firmware_epoch <= access_wdata[11:8];
            firmware_frame <= access_wdata[29:16];
          end
        end

        // the response queue and the levels and counts are read-only
        if (access_hit[3] || access_hit[4] || access_hit[5] || access_hit[6] || access_hit[8]) begin
          reg_error <= access_write;
        end
        if (access_hit[3] && !access_write && !answer_empty) answer_pop <= 1'b1;

        if (access_hit[7] && access_write) free_low <= access_wdata[14:0];
      end
    end
  end

endmodule
