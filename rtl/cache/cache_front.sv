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
  output logic [66:0] command_data,
  input  logic        command_open,
  input  logic        command_flushing,
  input  logic        response_valid,
  input  logic [56:0] response_data,
  output logic        response_pop,
  output logic        store_push,
  output logic [63:0] store_data,
  input  logic [5:0]  store_level,
  input  logic        stage_valid,
  input  logic [63:0] stage_data,
  output logic        stage_pop
);

  localparam int FIRMWARE = CACHE_CLIENTS;
  localparam int OUTSTANDING = 16;
  localparam int STORE_QUEUE = 4;
  localparam int STORE_FIFO_DEPTH = 32;
  localparam int LAST_WORD = SIDE_WORD_GUARD;
  localparam logic [FRAME_BITS-1:0] NO_FRAME = '1;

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

  typedef struct packed {
    logic                  local_reply;
    logic                  stage;
    logic [1:0]            client;
    cache_op_t             op;
    logic [7:0]            seq;
    logic [4:0]            slot;
    logic [FRAME_BITS-1:0] frame;
  } pending_t;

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
  // outstanding commands, oldest first

  (* ram_style = "distributed" *) pending_t pending_memory [OUTSTANDING];
  logic [3:0] pending_tail;
  logic [4:0] pending_count;
  pending_t   head;
  logic       pending_push;
  pending_t   pending_new;
  logic       pending_pop;

  always_ff @(posedge clk) begin
    if (pending_push) pending_memory[pending_tail] <= pending_new;
  end

  // keep the oldest entry in a register, read ahead of its pop
  logic       head_stage_open_next;
  logic       head_stage_open;
  pending_t   head_next;
  logic [3:0] pending_after_head;
  logic       pending_any;

  always_comb begin
    head_next = head;
    if (pending_push && (pending_count == 0 || (pending_count == 5'd1 && pending_pop)))
      head_next = pending_new;
    else if (pending_pop)
      head_next = pending_memory[pending_after_head];
  end

  always_ff @(posedge clk) head <= head_next;

  assign head_stage_open_next = head_next.stage &&
                                (pending_push || (pending_count > 5'd1) ||
                                 (pending_count == 5'd1 && !pending_pop));

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_after_head <= 4'd1;
      pending_tail <= '0;
      pending_count <= '0;
      pending_any <= 1'b0;
    end else begin
      if (pending_push) pending_tail <= pending_tail + 4'd1;
      if (pending_pop) begin
        pending_after_head <= pending_after_head + 4'd1;
      end
      pending_count <= pending_count + 5'(pending_push) - 5'(pending_pop);
      pending_any <= pending_push || (pending_count > 5'd1) || (pending_count == 5'd1 && !pending_pop);
    end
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
  logic [1:0] pick;
  logic       take;
  cache_cmd_t chosen;
  logic       chosen_local;

  always_comb begin
    queue_ready = queue_count != 0 && (!queue_store[0] || !store_full);
    pick_firmware = firmware_pending && (!queue_ready || !firmware_last);
    pick = pick_firmware ? 2'(FIRMWARE) : queue_client[0];

    take = !rst && link_state == LINK_RUN && command_open && (queue_ready || firmware_pending) &&
           !pending_count[4];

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
  assign command_data = {chosen.op, chosen.flag, chosen.frame, chosen.lba};
  // firmware moves are refused, so only a client's STORE enters the queue
  assign store_accept = queue_pop && queue_store[0];

  assign pending_push = take;
  assign pending_new = {chosen_local, !chosen_local && chosen.op == CACHE_STAGE, pick, chosen.op,
                        chosen.seq, chosen.slot, chosen.frame};

  always_ff @(posedge clk) begin
    if (rst) firmware_last <= 1'b0;
    else if (take) firmware_last <= pick_firmware;
  end

  // ---------------------------------------------------------------------
  // STAGE data into the slot of the oldest command

  logic [9:0]       stage_words;
  logic [1:0][63:0] skid_data;
  logic [1:0]       skid_count;
  logic             skid_take;

  // Two registers between the crossing and the write bus, so that the bus
  // grant never reaches the FIFO's read pointer in the same cycle.
  assign skid_take = stage_valid && skid_count != 2'd2 && link_state == LINK_RUN;
  assign stage_pop = skid_take;

  always_ff @(posedge clk) begin
    if (rst || link_state != LINK_RUN) begin
      skid_count <= '0;
    end else begin
      if (buf_wr_gnt) skid_data[0] <= skid_data[1];
      if (skid_take) skid_data[skid_count - 2'(buf_wr_gnt)] <= stage_data;
      skid_count <= skid_count + 2'(skid_take) - 2'(buf_wr_gnt);
    end
  end

  // the request comes from registers and two LUT levels, because the bus
  // grant that answers it is used again in this cycle
  logic stage_open;
  logic stage_complete;

  // The bus request is a register, set from the next values of what it
  // needs, because the buffer's grant comes back into its cycle.
  logic       stage_request;
  logic       link_run_next;
  logic [1:0] skid_count_next;
  logic       stage_open_next;

  assign buf_wr_req = stage_request;

  assign buf_wr_slot = head.slot;
  assign buf_wr_addr = stage_words;
  assign buf_wr_data = skid_data[0];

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
  // responses from the sdram125 side

  logic                  reply_status;
  logic                  reply_dropped;
  logic                  reply_fault;
  logic                  reply_ok;
  frame_state_t          reply_state;
  logic [PIN_BITS-1:0]   reply_pins;
  logic [FRAME_BITS-1:0] reply_frame;
  logic [14:0]           reply_free;
  logic [14:0]           reply_dirty;

  assign {reply_status, reply_dropped, reply_fault, reply_ok, reply_pins, reply_state,
          reply_frame, reply_free, reply_dirty} = response_data;

  // one event register keeps the events of this source in order
  logic        event_push;
  logic [31:0] event_new;
  logic        event_room;

  assign event_room = !event_valid || event_ready;

  // firmware response queue
  (* ram_style = "distributed" *) logic [31:0] answer_memory [16];
  logic [3:0]  answer_head;
  logic [3:0]  answer_tail;
  logic [4:0]  answer_count;
  logic        answer_empty;
  logic        answer_push;
  logic [31:0] answer_new;
  logic        answer_pop;

  // deliver the oldest command's answer
  logic          deliver;
  logic          deliver_ok;
  frame_state_t  deliver_state;
  logic [PIN_BITS-1:0]   deliver_pins;
  logic [FRAME_BITS-1:0] deliver_frame;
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

  logic link_run;
  logic link_lost;
  logic reply_plain;
  logic reply_event;
  logic deliver_reply;

  always_comb begin
    link_run = link_state == LINK_RUN;
    link_lost = link_state == LINK_LOST;

    // a status reply only reports the counts, and a reply that raises an
    // event waits for the event register
    reply_plain = response_valid && !reply_status;
    reply_event = reply_dropped || reply_fault;
    deliver_reply = link_run && pending_any && !head.local_reply && reply_plain &&
                    (event_room || !reply_event) &&
                    (!reply_ok || !head.stage || stage_complete);

    deliver = (link_lost && pending_any) || (link_run && pending_any && head.local_reply &&
               !(response_valid && reply_status)) || deliver_reply;
    response_pop = link_run && ((response_valid && reply_status) || deliver_reply);

    deliver_ok = deliver_reply && reply_ok;
    deliver_state = deliver_reply ? reply_state : FRAME_ERROR;
    deliver_pins = deliver_reply ? reply_pins : '0;
    deliver_frame = deliver_reply ? reply_frame : head.frame;

    // events, the answer's own first, then cache-lost, then free-low
    lost_taken = 1'b0;
    low_taken = 1'b0;
    event_push = 1'b0;
    event_new = {4'(EVENT_CACHE), EVENT_FREE_LOW, 9'd0, frames_free};
    if (deliver_reply && reply_event) begin
      event_push = 1'b1;
      event_new = {4'(EVENT_CACHE), reply_dropped ? EVENT_FILL_DROPPED : EVENT_MAP_FAULT, 10'd0,
                   reply_frame};
    end else if (lost_event && event_room) begin
      event_push = 1'b1;
      lost_taken = 1'b1;
      event_new = {4'(EVENT_CACHE), EVENT_CACHE_LOST, 24'd0};
    end else if (free_below && !free_was_low && event_room) begin
      event_push = 1'b1;
      low_taken = 1'b1;
    end
  end

  assign pending_pop = deliver;

  // next values of what the STAGE bus request needs
  always_comb begin
    link_run_next = !rst && (link_state == LINK_WAIT || link_state == LINK_RUN) && !flushing;
    skid_count_next = (rst || link_state != LINK_RUN) ? 2'd0 :
                      skid_count + 2'(skid_take) - 2'(buf_wr_gnt);
    if (link_state != LINK_RUN || deliver) stage_open_next = 1'b1;
    else if (buf_wr_gnt) stage_open_next = stage_words < 10'(LAST_WORD);
    else stage_open_next = stage_open;
  end

  // A new head waits a cycle after a delivery, so that the request needs
  // the registered head flag only.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_stage_open <= 1'b0;
      stage_request <= 1'b0;
    end else begin
      head_stage_open <= head_stage_open_next;
      stage_request <= !deliver && head_stage_open && link_run_next && skid_count_next != 2'd0 &&
                       stage_open_next;
    end
  end
  assign answer_push = deliver && head.client == 2'(FIRMWARE);
  assign answer_new = {2'b00, deliver_frame, 2'b00, deliver_pins, deliver_state, deliver_ok, head.op};

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= '0;
      rsp <= '0;
      stage_words <= '0;
      stage_open <= 1'b1;
      stage_complete <= 1'b0;
      frames_free <= '0;
      frames_dirty <= '0;
      free_was_low <= 1'b0;
      counts_known <= 1'b0;
    end else begin
      rsp_valid <= '0;
      if (deliver && head.client != 2'(FIRMWARE)) begin
        rsp_valid[head.client] <= 1'b1;
        rsp <= {head.op, head.seq, deliver_frame, deliver_state, deliver_pins, deliver_ok};
      end

      if (link_state != LINK_RUN || deliver) begin
        stage_words <= '0;
        stage_open <= 1'b1;
        stage_complete <= 1'b0;
      end else if (buf_wr_gnt) begin
        stage_words <= stage_words + 10'd1;
        stage_open <= stage_words < 10'(LAST_WORD);
        stage_complete <= stage_words == 10'(LAST_WORD);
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
        LINK_LOST: begin
          if (pending_count == 0 || (pending_count == 5'd1 && deliver)) link_state <= LINK_WAIT;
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
    if (answer_push) answer_memory[answer_tail] <= answer_new;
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
    if (access_hit[3]) read_value |= answer_empty ? RESPONSE_EMPTY : answer_memory[answer_head];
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
