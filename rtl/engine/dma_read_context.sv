// Engine read context

module dma_read_context
  import hdc_pkg::*;
#(
  parameter int SLOT_LIMIT = 6
) (
  input  logic               clk,
  input  logic               rst,

  // tag load and teardown
  input  logic               load,
  input  logic [4:0]         load_tag,
  input  logic               load_direct,
  input  logic [16:0]        load_frames,
  input  logic               kill,
  input  logic               retry_tick,
  output logic               busy,
  output logic [4:0]         tag,
  output logic               direct,
  output logic               failed,
  output logic [3:0]         fail_reason,
  output logic [7:0]         held_frames,

  // scatter ring
  input  logic               ring_avail,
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

  // cache commands
  output logic               cmd_valid,
  output cache_op_t          cmd_op,
  output logic [13:0]        cmd_frame,
  output logic [4:0]         cmd_slot,
  input  logic               cmd_ready,
  input  logic               rsp_valid,
  input  logic               rsp_ok,
  input  frame_state_t       rsp_state,

  // transmit side
  input  logic               sending,
  output logic [16:0]        send_left,
  output logic [16:0]        total_frames,
  output logic [2:0]         ready_slots,
  output logic               stage_done,
  output logic               send_ready,
  output logic [4:0]         send_slot,
  input  logic               send_next,
  input  logic               drain
);

  localparam int QUEUE_LOG2 = 3;
  localparam int QUEUE = 1 << QUEUE_LOG2;

  typedef enum logic [3:0] {
    ST_IDLE, ST_NEXT, ST_EXTENT, ST_ALLOC, ST_STAGE, ST_WAIT, ST_DELAY,
    ST_HOLD, ST_KILL, ST_PURGE
  } stage_state_t;

  stage_state_t state;

  logic [4:0]          slot_of [QUEUE];
  logic [13:0]         frame_of [QUEUE];
  logic [QUEUE_LOG2:0] tail_ptr, staged_ptr, request_ptr, drained_ptr, freed_ptr;
  logic [QUEUE_LOG2:0] entries;
  logic [16:0]         stage_left;
  logic [13:0]         next_frame;
  logic [6:0]          run_left;
  logic [4:0]          stage_slot;
  logic [13:0]         stage_frame;
  logic                killing;
  logic                free_phase;
  logic                free_unpin;
  logic                own_cmd_valid;
  cache_op_t           own_cmd_op;
  logic                own_cmd_ready;

  assign busy        = (state != ST_IDLE);
  assign entries     = tail_ptr - freed_ptr;
  assign held_frames = 8'(run_left) + 8'(entries);
  assign ready_slots = 3'(staged_ptr - drained_ptr);
  assign stage_done  = (state == ST_WAIT) && rsp_valid && rsp_ok && !killing;
  // Slot room may lag a cycle, because it only matters back in ST_NEXT.
  // stage_more and run_empty are kept exact with their counts.
  logic stage_more;
  logic slot_room;
  logic run_empty;

  always_ff @(posedge clk) slot_room <= (entries < SLOT_LIMIT[QUEUE_LOG2:0]);

  assign starving    = (state == ST_NEXT) && !killing && stage_more && run_empty && !ring_avail;
  assign ring_req    = (state == ST_NEXT) && !killing && !kill && stage_more && run_empty && ring_avail && slot_room;
  assign alloc_req   = (state == ST_ALLOC);

  // free each drained slot, then unpin its frame
  assign free_unpin    = (freed_ptr != drained_ptr) && free_phase;
  assign release_valid = (freed_ptr != drained_ptr) && !free_phase;
  assign release_slot  = slot_of[freed_ptr[QUEUE_LOG2-1:0]];

  // give unpins the command port first
  assign own_cmd_valid = (state == ST_STAGE && !killing) || (state == ST_PURGE && freed_ptr == tail_ptr && !run_empty);
  assign own_cmd_op    = (state == ST_STAGE) ? CACHE_STAGE : CACHE_UNPIN;
  assign cmd_valid     = free_unpin || own_cmd_valid;
  assign cmd_op        = free_unpin ? CACHE_UNPIN : own_cmd_op;
  assign cmd_frame     = free_unpin ? frame_of[freed_ptr[QUEUE_LOG2-1:0]]
                       : (state == ST_STAGE) ? stage_frame : next_frame;
  assign cmd_slot      = stage_slot;
  assign own_cmd_ready = cmd_ready && !free_unpin;

  // stage frames ahead of the transmit side
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= ST_IDLE;
      tag         <= '0;
      direct      <= 1'b0;
      killing     <= 1'b0;
      failed      <= 1'b0;
      fail_reason <= '0;
      stage_left  <= '0;
      stage_more  <= 1'b0;
      total_frames <= '0;
      run_left    <= '0;
      run_empty   <= 1'b1;
      next_frame  <= '0;
      tail_ptr    <= '0;
      staged_ptr  <= '0;
      stage_slot  <= '0;
      stage_frame <= '0;
    end else begin
      if (kill && busy) killing <= 1'b1;

      case (state)
        ST_IDLE: begin
          killing <= 1'b0;
          failed  <= 1'b0;
          if (load) begin
            tag          <= load_tag;
            direct       <= load_direct;
            stage_left   <= load_frames;
            stage_more   <= 1'b1;
            total_frames <= load_frames;
            run_left     <= '0;
            run_empty    <= 1'b1;
            tail_ptr     <= '0;
            staged_ptr   <= '0;
            state        <= ST_NEXT;
          end
        end

        ST_NEXT: begin
          if (ring_gnt) state <= ST_EXTENT;
          else if (killing || kill) state <= ST_KILL;
          else if (!stage_more) state <= ST_HOLD;
          else if (slot_room && !run_empty) state <= ST_ALLOC;
        end

        ST_EXTENT: begin
          if (ring_valid) begin
            next_frame <= ring_frame;
            run_left   <= ring_run;
            run_empty  <= (ring_run == 0);
            state      <= ST_NEXT;
          end
        end

        ST_ALLOC: begin
          if (alloc_gnt) begin
            slot_of[tail_ptr[QUEUE_LOG2-1:0]]  <= alloc_slot;
            frame_of[tail_ptr[QUEUE_LOG2-1:0]] <= next_frame;
            stage_slot  <= alloc_slot;
            stage_frame <= next_frame;
            next_frame  <= next_frame + 1'b1;
            run_left    <= run_left - 1'b1;
            run_empty   <= (run_left == 7'd1);
            stage_left  <= stage_left - 1'b1;
            stage_more  <= (stage_left != 17'd1);
            tail_ptr    <= tail_ptr + 1'b1;
            state       <= (killing || kill) ? ST_NEXT : ST_STAGE;
          end
        end

        ST_STAGE: begin
          if (own_cmd_ready) state <= ST_WAIT;
          else if (killing || kill) state <= ST_NEXT;
        end

        ST_WAIT: begin
          if (rsp_valid) begin
            if (rsp_ok) begin
              staged_ptr <= staged_ptr + 1'b1;
              state      <= ST_NEXT;
            end else if (rsp_state == FRAME_FILL_MEDIA || rsp_state == FRAME_FILL_HOST) begin
              state <= ST_DELAY;
            end else begin
              failed      <= 1'b1;
              fail_reason <= (rsp_state == FRAME_ERROR) ? 4'd2 : 4'd8;
              state       <= ST_HOLD;
            end
          end
        end

        // retry at the next shared tick, at most one interval later
        ST_DELAY: begin
          if (killing || kill) state <= ST_NEXT;
          else if (retry_tick) state <= ST_STAGE;
        end

        ST_HOLD: begin
          if (killing || kill) state <= ST_KILL;
        end

        // Every entry still queued counts as drained once the transmit side
        // has let go, so the release path frees its slot and pin.
        ST_KILL: begin
          if (!sending) state <= ST_PURGE;
        end

        ST_PURGE: begin
          if (freed_ptr == tail_ptr) begin
            if (run_empty) state <= ST_IDLE;
            else if (cmd_ready && !free_unpin) begin
              next_frame <= next_frame + 1'b1;
              run_left   <= run_left - 1'b1;
              run_empty  <= (run_left == 7'd1);
            end
          end
        end

        default: state <= ST_IDLE;
      endcase
    end
  end

  // track drained and freed entries
  always_ff @(posedge clk) begin
    if (rst) begin
      request_ptr <= '0;
      drained_ptr <= '0;
      freed_ptr   <= '0;
      free_phase  <= 1'b0;
      send_left   <= '0;
    end else if (state == ST_IDLE) begin
      request_ptr <= '0;
      drained_ptr <= '0;
      freed_ptr   <= '0;
      free_phase  <= 1'b0;
      if (load) send_left <= load_frames;
    end else begin
      if (send_next) request_ptr <= request_ptr + 1'b1;

      if (state == ST_KILL && !sending) drained_ptr <= tail_ptr;
      else if (drain) begin
        drained_ptr <= drained_ptr + 1'b1;
        send_left   <= send_left - 1'b1;
      end

      if (release_valid && release_ready) free_phase <= 1'b1;
      if (free_unpin && cmd_ready) begin
        free_phase <= 1'b0;
        freed_ptr  <= freed_ptr + 1'b1;
      end
    end
  end

  // register the next slot for the transmit side
  always_ff @(posedge clk) begin
    if (rst) begin
      send_ready <= 1'b0;
      send_slot  <= '0;
    end else begin
      send_ready <= (request_ptr != staged_ptr) && !killing && busy;
      send_slot  <= slot_of[request_ptr[QUEUE_LOG2-1:0]];
    end
  end

endmodule
