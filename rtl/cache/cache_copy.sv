// Cache copy engine

module cache_copy
  import hdc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        core_down,

  // jobs {kind, tag, value, frame}, in command order
  input  logic        job_push,
  input  logic [28:0] job_data,
  output logic        job_room,
  output logic        idle,

  // is a frame named by a job not yet finished
  input  logic                  query_start,
  input  logic [FRAME_BITS-1:0] query_frame,
  output logic                  query_done,
  output logic                  query_busy,

  // answers {tag, ok, value, frame}
  output logic        answer_valid,
  output logic [27:0] answer_data,
  input  logic        answer_taken,

  // STORE data from the buffer
  input  logic        store_valid,
  input  logic [63:0] store_data,
  input  logic [5:0]  store_level,
  output logic        store_pop,

  // STAGE data to the buffer, with the command's tag
  output logic        stage_push,
  output logic [67:0] stage_data,
  input  logic        stage_open,
  input  logic [5:0]  stage_level,

  // copy port of the sequencer
  output logic        req_valid,
  output logic        req_write,
  output logic [1:0]  req_bank,
  output logic [12:0] req_row,
  output logic [8:0]  req_column,
  output logic [6:0]  req_bursts,
  input  logic        req_taken,
  input  logic        req_done,
  output logic        req_cancel,
  output logic        wr_burst_ready,
  input  logic        word_taken,
  output logic [63:0] wr_word,
  output logic [31:0] wr_masks,
  output logic        rd_burst_ready,
  input  logic        rd_issue,
  input  logic        rd_valid,
  input  logic [31:0] rd_data
);

  localparam logic [1:0] KIND_STAGE = 2'd0;
  localparam logic [1:0] KIND_STORE = 2'd1;
  localparam logic [1:0] KIND_DRAIN = 2'd2;

  // ---------------------------------------------------------------------
  // job queue, 16 places, with a second copy of the frames for the query

  (* ram_style = "distributed" *) logic [28:0] job_memory [16];
  (* ram_style = "distributed" *) logic [FRAME_BITS-1:0] frame_memory [16];
  logic [4:0] job_head;
  logic [4:0] job_tail;
  logic [4:0] job_count;
  logic       job_any;
  logic       job_take;

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_memory[job_tail[3:0]] <= job_data;
      frame_memory[job_tail[3:0]] <= job_data[FRAME_BITS-1:0];
    end
  end

  // the fast path can have five jobs on their way and the flag is a cycle
  // old, so keep seven places
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      job_head <= '0;
      job_tail <= '0;
      job_count <= '0;
      job_any <= 1'b0;
      job_room <= 1'b0;
    end else if (core_down) begin
      job_head <= job_tail;
      job_count <= '0;
      job_any <= 1'b0;
      job_room <= 1'b0;
    end else begin
      if (job_push) job_tail <= job_tail + 5'd1;
      if (job_take) job_head <= job_head + 5'd1;
      job_count <= job_count + 5'(job_push) - 5'(job_take);
      job_any <= job_push || job_count > 5'd1 || (job_count == 5'd1 && !job_take);
      job_room <= job_count <= 5'd9;
    end
  end

  // ---------------------------------------------------------------------
  // job being copied

  typedef enum logic [3:0] {
    C_IDLE,
    C_LOAD,
    C_REQUEST,
    C_WAIT,
    C_FLUSH,
    C_DRAIN,
    C_ANSWER
  } copy_state_t;

  typedef enum logic [1:0] {
    MOVE_DATA_LOW,
    MOVE_DATA_HIGH,
    MOVE_SIDE
  } move_t;

  copy_state_t           state;
  move_t                 move;
  logic [1:0]            kind;
  logic [3:0]            tag;
  logic [8:0]            value;
  logic [FRAME_BITS-1:0] frame;
  logic                  active;
  logic                  writing;
  logic [1:0]            write_word;
  logic [3:0]            read_word;
  logic [7:0]            reads_pending;
  logic                  reads_idle;
  logic [31:0]           read_low;
  logic [9:0]            drain_count;

  logic [28:0] job_head_data;

  assign job_head_data = job_memory[job_head[3:0]];

  logic [1:0][63:0] hold;
  logic [1:0]       hold_count;
  logic             hold_use;
  logic             drain_use;
  assign job_take = state == C_IDLE && job_any && !core_down;
  assign idle = state == C_IDLE && !job_any;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= C_IDLE;
      move <= MOVE_DATA_LOW;
      kind <= KIND_STAGE;
      tag <= '0;
      value <= '0;
      frame <= '0;
      active <= 1'b0;
      writing <= 1'b0;
      drain_count <= '0;
      answer_valid <= 1'b0;
    end else begin
      if (answer_taken) answer_valid <= 1'b0;

      case (state)
        C_IDLE: begin
          active <= 1'b0;
          move <= MOVE_DATA_LOW;
          drain_count <= '0;
          if (job_take) begin
            {kind, tag, value, frame} <= job_head_data;
            active <= 1'b1;
            state <= C_LOAD;
          end
        end

        C_LOAD: begin
          writing <= kind == KIND_STORE;
          state <= (kind == KIND_DRAIN) ? C_DRAIN : C_REQUEST;
        end

        C_REQUEST: begin
          if (req_taken) state <= C_WAIT;
          else if (core_down) state <= C_IDLE;
        end

        C_WAIT: begin
          if (req_done) state <= C_FLUSH;
        end

        // wait for read data still in flight, then the next request
        C_FLUSH: begin
          if (reads_idle) begin
            if (core_down) begin
              state <= C_IDLE;
            end else if (move == MOVE_SIDE) begin
              state <= C_ANSWER;
            end else begin
              move <= (move == MOVE_DATA_LOW) ? MOVE_DATA_HIGH : MOVE_SIDE;
              state <= C_REQUEST;
            end
          end
        end

        // a refused STORE still empties its words from the FIFO
        C_DRAIN: begin
          if (core_down) begin
            state <= C_IDLE;
          end else if (drain_use) begin
            drain_count <= drain_count + 10'd1;
            if (drain_count == 10'(SIDE_WORD_GUARD)) state <= C_ANSWER;
          end
        end

        // one answer register, taken when the response FIFO has a turn free
        C_ANSWER: begin
          if (core_down) begin
            state <= C_IDLE;
          end else if (!answer_valid || answer_taken) begin
            answer_valid <= 1'b1;
            answer_data <= {tag, kind != KIND_DRAIN, value, frame};
            state <= C_IDLE;
          end
        end

        default: state <= C_IDLE;
      endcase

      if (core_down) answer_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // query: compare the frame with the job being copied and every job
  // waiting, one per cycle, reading and comparing in separate cycles

  logic [4:0]            query_index;
  logic [4:0]            query_end;
  logic                  query_running;
  logic                  query_compare;
  logic                  query_last;
  logic [FRAME_BITS-1:0] query_entry;
  logic [FRAME_BITS-1:0] query_against;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      query_running <= 1'b0;
      query_compare <= 1'b0;
      query_last <= 1'b0;
      query_done <= 1'b0;
      query_busy <= 1'b0;
      query_index <= '0;
      query_end <= '0;
      query_entry <= '0;
      query_against <= '0;
    end else begin
      query_done <= query_last;
      query_last <= 1'b0;
      query_compare <= 1'b0;
      if (query_compare && query_entry == query_against) query_busy <= 1'b1;
      if (query_start) begin
        query_running <= 1'b1;
        query_busy <= active && frame == query_frame;
        query_index <= job_head;
        query_end <= job_tail;
        query_against <= query_frame;
      end else if (query_running) begin
        if (query_index == query_end) begin
          query_running <= 1'b0;
          query_last <= 1'b1;
        end else begin
          query_entry <= frame_memory[query_index[3:0]];
          query_compare <= 1'b1;
          query_index <= query_index + 5'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // SDRAM addresses: the frame's two rows, then its side record

  always_comb begin
    req_valid = state == C_REQUEST && !core_down;
    req_write = writing;
    req_bank = {frame[0], move == MOVE_DATA_HIGH};
    req_row = frame[13:1];
    req_column = '0;
    req_bursts = 7'd64;
    if (move == MOVE_SIDE) begin
      req_bank = {frame[8], frame[7]};
      req_row = {7'h7F, 1'b0, frame[13:9]};
      req_column = {frame[6:0], 2'b00};
      req_bursts = 7'd1;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) req_cancel <= 1'b0;
    else req_cancel <= core_down;
  end

  // STORE words pass through two holding registers, which the FIFO refills
  // from their registered count, so that the sequencer's take never reaches
  // the FIFO's read pointer in the same cycle.
  assign store_pop = store_valid && hold_count != 2'd2 && !core_down;

  // a refused STORE's words leave one per cycle, whatever the sequencer does
  assign drain_use = hold_count != 2'd0;

  // the side burst's words 2 and 3 belong to the next frame
  always_comb begin
    hold_use = word_taken;
    if (move == MOVE_SIDE) hold_use = word_taken && !write_word[1];
    if (state == C_DRAIN) hold_use = drain_use;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hold_count <= '0;
    end else if (core_down) begin
      hold_count <= '0;
    end else begin
      hold_count <= hold_count + 2'(store_pop) - 2'(hold_use);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_use) hold[0] <= hold[1];
    if (store_pop) hold[1'(hold_count - 2'(hold_use))] <= store_data;
  end

  // Decide whether a burst can start three cycles ahead of the sequencer's
  // use. A data burst asks for two words more than it takes, the ones the
  // burst before may still take in those cycles; the side burst follows no
  // burst of its own request. The STAGE margin covers the READs reported
  // late and the FIFO level seen late.
  logic [5:0] stage_level_seen;
  logic [6:0] stage_free_words;
  logic [7:0] stage_needed;
  logic [6:0] store_words;
  logic       store_ready;
  logic       stage_ready;

  assign rd_burst_ready = stage_ready;
  assign wr_burst_ready = store_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_level_seen <= '1;
      stage_free_words <= '0;
      stage_needed <= '1;
      store_words <= '0;
      store_ready <= 1'b0;
      stage_ready <= 1'b0;
    end else begin
      stage_level_seen <= stage_level;
      stage_free_words <= 7'd64 - {stage_level_seen, 1'b0};
      stage_needed <= reads_pending + 8'd20;
      store_words <= 7'(store_level) + 7'(hold_count);
      store_ready <= !core_down && store_words >= ((move == MOVE_SIDE) ? 7'd2 : 7'd6);
      stage_ready <= stage_open && !core_down && {1'b0, stage_free_words} >= stage_needed;
    end
  end

  // The side record's LBA (word 512, bits 47:0) is the pipeline's own and
  // is never written here, so its bytes are masked. Words 4 to 7 of the
  // side burst belong to the next frame.
  assign wr_word = hold[0];
  assign wr_masks = (move == MOVE_SIDE) ? 32'hFFFF_003F : 32'h0;

  // STAGE words leave from a register, because the FIFO's write enable
  // reaches every cell of its memory
  always_ff @(posedge clk or posedge rst) begin
    if (rst) stage_push <= 1'b0;
    else stage_push <= rd_valid && read_word[0] && (move != MOVE_SIDE || read_word[3:2] == 2'd0);
  end

  always_ff @(posedge clk) stage_data <= {tag, rd_data, read_low};

  always_ff @(posedge clk) begin
    if (rd_valid) read_low <= rd_data;
  end

  // No READ follows the end of a request, so a cycle late is soon enough.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) reads_idle <= 1'b1;
    else reads_idle <= reads_pending == 0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_word <= '0;
      read_word <= '0;
      reads_pending <= '0;
    end else if (state == C_REQUEST) begin
      write_word <= '0;
      read_word <= '0;
      reads_pending <= '0;
    end else begin
      if (word_taken) write_word <= write_word + 2'd1;
      if (rd_valid) read_word <= read_word + 4'd1;
      reads_pending <= reads_pending + (rd_issue ? 8'd8 : 8'd0) - (rd_valid ? 8'd1 : 8'd0);
    end
  end

endmodule
