// Cache pipeline

module cache_pipe
  import hdc_pkg::*;
#(
  parameter int SCAN_LIMIT = 256
) (
  input  logic        clk,
  input  logic        rst,

  // the core90 side is in reset and the crossings are flushing
  input  logic        core_flushing,

  // commands {tag, op, flag, frame, lba}
  input  logic        cmd_valid,
  input  logic [70:0] cmd_data,
  output logic        cmd_pop,

  // responses {tag, status, dropped, fault, ok, pins, state, frame, free, dirty}
  output logic        rsp_push,
  output logic [60:0] rsp_data,
  input  logic [4:0]  rsp_level,

  // copy engine
  output logic                  copy_push,
  output logic [28:0]           copy_job,
  input  logic                  copy_room,
  input  logic                  copy_idle,
  output logic                  query_start,
  output logic [FRAME_BITS-1:0] query_frame,
  input  logic                  query_done,
  input  logic                  query_busy,
  input  logic                  copy_answer_valid,
  input  logic [27:0]           copy_answer,
  output logic                  copy_answer_taken,

  // map port of the SDRAM sequencer
  input  logic        seq_ready,
  output logic        req_valid,
  output logic        req_write,
  output logic [1:0]  req_bank,
  output logic [12:0] req_row,
  output logic [8:0]  req_column,
  output logic [6:0]  req_bursts,
  input  logic        req_taken,
  input  logic        req_done,
  output logic [63:0] wr_word,
  output logic [31:0] wr_masks,
  input  logic        rd_valid,
  input  logic [31:0] rd_data
);

  localparam logic [FRAME_BITS-1:0] NO_FRAME = '1;
  localparam int RSP_DEPTH = 16;
  localparam int TABLE_BANKS = 8;
  localparam int ROWS = FRAMES / TABLE_BANKS;
  localparam int SCAN_ROWS = SECTOR_FRAMES / TABLE_BANKS;
  localparam int FREE_DEPTH = 16;

  localparam logic [1:0] KIND_STAGE = 2'd0;
  localparam logic [1:0] KIND_STORE = 2'd1;
  localparam logic [1:0] KIND_DRAIN = 2'd2;

  // The flush flag is a reset inside the FIFOs, so it is only ever used
  // here as the asynchronous set of this flop.
  logic core_down;

  always_ff @(posedge clk or posedge core_flushing) begin
    if (core_flushing) core_down <= 1'b1;
    else core_down <= 1'b0;
  end

  typedef struct packed {
    logic [PIN_BITS-1:0] pins;
    frame_state_t        state;
  } entry_t;

  // bit 62 is set while a superseded frame of the LBA is still being
  // written to media
  typedef struct packed {
    logic                  valid;
    logic                  held;
    logic [FRAME_BITS-1:0] frame;
    logic [47:0]           lba;
  } map_entry_t;

  // Each home bit is the parity of a fixed set of LBA bits. The sets are
  // worked out once, by folding masks instead of bits, so that every home
  // bit becomes one balanced XOR instead of a chain of folding steps.
  function automatic logic [14:0][47:0] home_sets();
    logic [62:0][47:0] value;
    for (int k = 0; k < 63; k++) value[k] = (k >= 15) ? 48'(1) << (k - 15) : 48'd0;
    for (int k = 62; k >= 15; k--) begin
      value[k - 14] = value[k - 14] ^ value[k];
      value[k - 15] = value[k - 15] ^ value[k];
    end
    return value[14:0];
  endfunction

  localparam logic [14:0][47:0] HOME_SETS = home_sets();

  function automatic logic [14:0] map_home(input logic [47:0] lba);
    logic [14:0] home;
    for (int h = 0; h < 15; h++) home[h] = ^(lba & HOME_SETS[h]);
    return home;
  endfunction

  function automatic entry_t entry(input logic [PIN_BITS-1:0] pins, input frame_state_t state);
    return {pins, state};
  endfunction

  function automatic entry_t released(input logic [PIN_BITS-1:0] pins, input logic unpinned);
    return entry(pins, frame_state_t'(unpinned ? FRAME_FREE : FRAME_RETIRED));
  endfunction

  // a failed fill that loses its map entry stays in error for its readers,
  // so that none of them can stage it
  function automatic entry_t released_failed(input logic [PIN_BITS-1:0] pins,
                                             input logic unpinned);
    return entry(pins, frame_state_t'(unpinned ? FRAME_FREE : FRAME_ERROR));
  endfunction

  function automatic logic readable(input frame_state_t state);
    return state == FRAME_VALID || state == FRAME_DIRTY ||
           state == FRAME_WRITING || state == FRAME_RETIRED;
  endfunction

  // ---------------------------------------------------------------------
  // frame state table: eight banks, frame f in bank f[2:0] at row f[13:3],
  // so that the free-frame finder reads eight frames at once

  logic [10:0]           table_read_row;
  logic                  table_write;
  logic [FRAME_BITS-1:0] table_write_frame;
  entry_t                table_write_value;
  logic                  table_read;
  logic [FRAME_BITS-1:0] table_read_frame;
  entry_t                table_read_data;
  logic [FRAME_BITS-1:0] read_frame_1;
  logic [FRAME_BITS-1:0] read_frame_2;
  logic [FRAME_BITS-1:0] read_frame_3;
  logic                  scan_read;
  logic [10:0]           scan_row;

  // Every write is decided in one cycle and done in the next, from registers,
  // because the decision is too slow to reach the EBR in the same cycle. An
  // op in flight that writes nothing still passes its value on, so the bypass
  // below only has to compare frame numbers.
  logic                  table_value;
  frame_state_t          count_old;
  logic                  count_update;
  logic                  late_valid;
  logic                  late_write;
  logic [FRAME_BITS-1:0] late_frame;
  entry_t                late_value;
  frame_state_t          late_old;
  logic                  late_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      late_valid <= 1'b0;
      late_write <= 1'b0;
      late_count <= 1'b0;
    end else begin
      late_valid <= table_value;
      late_write <= table_write;
      late_count <= count_update;
    end
  end

  always_ff @(posedge clk) begin
    late_frame <= table_write_frame;
    late_value <= table_write_value;
    late_old <= count_old;
  end

  // What the ops test of a value, decoded from each source before the
  // select rather than after it.
  typedef struct packed {
    logic fill_host;
    logic fill_media;
    logic dirty;
    logic writing;
    logic readable;
    logic evictable;
    logic pinnable;
    logic unpinned;
    logic full;
    logic last_reader;
    logic free;
  } value_flags_t;

  function automatic value_flags_t flags_of(input entry_t e);
    value_flags_t f;
    f.fill_host = e.state == FRAME_FILL_HOST;
    f.fill_media = e.state == FRAME_FILL_MEDIA;
    f.dirty = e.state == FRAME_DIRTY;
    f.writing = e.state == FRAME_WRITING;
    f.readable = readable(e.state);
    f.evictable = (e.state == FRAME_VALID || e.state == FRAME_ERROR) && e.pins == '0;
    f.pinnable = e.state != FRAME_FREE && e.state != FRAME_FILL_HOST && e.state != FRAME_ERROR &&
                 e.pins != '1;
    f.unpinned = e.pins == '0;
    f.full = e.pins == '1;
    f.last_reader = e.state == FRAME_RETIRED && e.pins == 6'd1;
    f.free = e.state == FRAME_FREE;
    return f;
  endfunction

  // The EBR output is slow, so it is copied into a register before the bank
  // is selected, and the entry selected is registered again.
  logic [TABLE_BANKS-1:0][$bits(entry_t)-1:0] bank_held;

  for (genvar b = 0; b < TABLE_BANKS; b++) begin : g_bank
    (* no_rw_check *) entry_t memory [ROWS];
    entry_t raw;
    entry_t held;

    always_ff @(posedge clk) begin
      if (late_write && late_frame[2:0] == 3'(b)) memory[late_frame[13:3]] <= late_value;
    end

    always_ff @(posedge clk) begin
      raw <= memory[table_read_row];
      held <= raw;
    end

    assign bank_held[b] = held;
  end

  always_ff @(posedge clk) begin
    table_read_data <= bank_held[read_frame_2[2:0]];
    read_frame_1 <= table_read_frame;
    read_frame_2 <= read_frame_1;
    read_frame_3 <= read_frame_2;
  end

  // values of the last four cycles are missing from a read in flight
  logic                  written_1;
  logic [FRAME_BITS-1:0] written_frame_1;
  entry_t                written_value_1;
  entry_t                written_value_2;
  entry_t                written_value_3;
  value_flags_t          written_flags_1;
  value_flags_t          written_flags_2;
  value_flags_t          written_flags_3;
  entry_t                read_value;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) written_1 <= 1'b0;
    else written_1 <= late_valid;
  end

  always_ff @(posedge clk) begin
    written_frame_1 <= late_frame;
    written_value_1 <= late_value;
    written_value_2 <= written_value_1;
    written_value_3 <= written_value_2;
    written_flags_1 <= flags_of(late_value);
    written_flags_2 <= written_flags_1;
    written_flags_3 <= written_flags_2;
  end

  // Compare two cycles early, newest write first, so that the bypass is a
  // one-hot select of registers. The state machine's own writes need no
  // bypass: it reads nothing it writes, and the next command reads the table
  // three cycles after the last write.
  logic apply_frame;
  logic apply_other;
  logic bypass_0;
  logic bypass_1;
  logic bypass_2;
  logic bypass_3;
  logic bypass_none;

  always_comb begin
    read_value = ({$bits(entry_t){bypass_0}} & late_value) |
                 ({$bits(entry_t){bypass_1}} & written_value_1) |
                 ({$bits(entry_t){bypass_2}} & written_value_2) |
                 ({$bits(entry_t){bypass_3}} & written_value_3) |
                 ({$bits(entry_t){bypass_none}} & table_read_data);
  end

  value_flags_t read_flags;

  always_comb begin
    read_flags = ({$bits(value_flags_t){bypass_0}} & flags_of(late_value)) |
                 ({$bits(value_flags_t){bypass_1}} & written_flags_1) |
                 ({$bits(value_flags_t){bypass_2}} & written_flags_2) |
                 ({$bits(value_flags_t){bypass_3}} & written_flags_3) |
                 ({$bits(value_flags_t){bypass_none}} & flags_of(table_read_data));
  end

  // ---------------------------------------------------------------------
  // counts, reported with every response

  logic [14:0]           frames_free;
  logic [14:0]           frames_dirty;
  logic [14:0]           free_next;
  logic [14:0]           dirty_next;
  logic                  freed;
  logic [FRAME_BITS-1:0] freed_frame;

  // Count straight from the delayed write, and answer with the next value.
  // An answer then holds its own op's change, which is still in the late
  // registers when a fast op's answer is taken.
  always_comb begin
    free_next = frames_free;
    dirty_next = frames_dirty;
    if (late_write && !late_count) begin
      free_next = 15'(SECTOR_FRAMES);
      dirty_next = '0;
    end else if (late_write) begin
      if (late_value.state == FRAME_FREE && late_old != FRAME_FREE) free_next = frames_free + 15'd1;
      if (late_value.state != FRAME_FREE && late_old == FRAME_FREE) free_next = frames_free - 15'd1;
      if (late_value.state == FRAME_DIRTY && late_old != FRAME_DIRTY) dirty_next = frames_dirty + 15'd1;
      if (late_value.state != FRAME_DIRTY && late_old == FRAME_DIRTY) dirty_next = frames_dirty - 15'd1;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frames_free <= '0;
      frames_dirty <= '0;
      freed <= 1'b0;
    end else begin
      frames_free <= free_next;
      frames_dirty <= dirty_next;
      freed <= late_write && late_count && late_value.state == FRAME_FREE && late_old != FRAME_FREE;
    end
  end

  always_ff @(posedge clk) freed_frame <= late_frame;

  logic none_free;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) none_free <= 1'b1;
    else none_free <= frames_free == '0;
  end

  // ---------------------------------------------------------------------
  // free frames: a queue of 16, fed by every frame a command frees and by a
  // finder that reads eight table entries at a time

  (* ram_style = "distributed" *) logic [FRAME_BITS-1:0] free_memory [FREE_DEPTH];
  logic [4:0]            free_head;
  logic [4:0]            free_tail;
  logic [4:0]            free_count;
  logic                  free_full;
  logic                  free_any;
  logic                  free_take;
  logic                  free_push;
  logic [FRAME_BITS-1:0] free_push_frame;
  logic [FRAME_BITS-1:0] free_frame;
  logic                  scan_enable;
  logic                  scan_wanted;
  logic                  scan_check_1;
  logic                  scan_check_2;
  logic                  scan_check_3;
  logic [10:0]           scan_row_1;
  logic [10:0]           scan_row_2;
  logic [10:0]           scan_row_3;
  logic [TABLE_BANKS-1:0]      scan_mask;
  logic [TABLE_BANKS-1:0]      push_mask;
  logic [10:0]           push_row;
  logic [2:0]            push_bank;
  logic                  push_load;
  logic                  push_step;

  assign free_frame = free_memory[free_head[3:0]];
  assign free_any = free_count != 0;

  // a frame freed by a command goes first, then one the finder found
  assign push_step = push_mask != 0 && !freed && !free_full;
  assign free_push = (freed || push_step) && !free_full;
  assign free_push_frame = freed ? freed_frame : {push_row, push_bank};

  always_comb begin
    push_bank = '0;
    for (int b = TABLE_BANKS - 1; b >= 0; b--) if (push_mask[b]) push_bank = 3'(b);
  end

  always_ff @(posedge clk) begin
    if (free_push) free_memory[free_tail[3:0]] <= free_push_frame;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      free_head <= '0;
      free_tail <= '0;
      free_count <= '0;
      free_full <= 1'b0;
    end else begin
      if (free_push) free_tail <= free_tail + 5'd1;
      if (free_take) free_head <= free_head + 5'd1;
      free_count <= free_count + 5'(free_push) - 5'(free_take);
      free_full <= free_count >= 5'(FREE_DEPTH - 2);
    end
  end

  // The finder reads a row whenever the pipeline leaves port B free. A row
  // with a free frame is handed to the pusher, and the reads behind it are
  // dropped and made again once the pusher is empty. The allocator reads
  // each frame's state again before it takes it.
  assign scan_read = scan_enable && scan_wanted && !table_read && push_mask == 0 && !push_load;
  assign push_load = scan_check_3 && scan_mask != 0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scan_row <= '0;
      scan_check_1 <= 1'b0;
      scan_check_2 <= 1'b0;
      scan_check_3 <= 1'b0;
      scan_wanted <= 1'b0;
      push_mask <= '0;
      push_row <= '0;
    end else begin
      scan_wanted <= free_count < 5'd8 && frames_free != 0;
      scan_check_1 <= scan_read && !push_load;
      scan_check_2 <= scan_check_1 && !push_load;
      scan_check_3 <= scan_check_2 && !push_load;
      if (push_load) begin
        push_mask <= scan_mask;
        push_row <= scan_row_3;
        scan_row <= (scan_row_3 == 11'(SCAN_ROWS - 1)) ? '0 : scan_row_3 + 11'd1;
      end else begin
        if (push_step) push_mask[push_bank] <= 1'b0;
        if (scan_read) scan_row <= (scan_row == 11'(SCAN_ROWS - 1)) ? '0 : scan_row + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    scan_row_1 <= scan_row;
    scan_row_2 <= scan_row_1;
    scan_row_3 <= scan_row_2;
    for (int b = 0; b < TABLE_BANKS; b++) scan_mask[b] <= bank_held[b][2:0] == FRAME_FREE;
  end

  // ---------------------------------------------------------------------
  // fast path: issue, table read, select, execute, write; one op per cycle

  // Commands wait in a queue of two, filled from its registered count, with
  // their class decoded. A fast op on the frame of the op issued in the cycle
  // before waits one cycle, so that its value comes through the bypass of
  // the select stage and the execute stage needs none.
  typedef struct packed {
    logic [3:0]            tag;
    cache_op_t             op;
    logic                  flag;
    logic [FRAME_BITS-1:0] frame;
    logic [47:0]           lba;
    logic                  fast;
    logic                  copy;
    logic                  wb_start;
    logic                  same;
  } issue_t;

  issue_t [1:0]          queue;
  logic                  fast_issue;
  logic [1:0]            queue_count;
  logic                  queue_load;
  logic                  issue_go;
  logic                  fast_last;
  logic [FRAME_BITS-1:0] loaded_frame;
  issue_t                incoming;

  always_comb begin
    incoming.tag = cmd_data[70:67];
    incoming.op = cache_op_t'(cmd_data[66:63]);
    incoming.flag = cmd_data[62];
    incoming.frame = cmd_data[61:48];
    incoming.lba = cmd_data[47:0];
    incoming.copy = incoming.op == CACHE_STAGE || incoming.op == CACHE_STORE;
    incoming.fast = incoming.op == CACHE_NOP || incoming.op == CACHE_DISCARD ||
                    incoming.op == CACHE_PIN || incoming.op == CACHE_UNPIN ||
                    incoming.op == CACHE_READ_STATE || incoming.copy;
    incoming.wb_start = incoming.op == CACHE_WB_START;
    incoming.same = incoming.frame == loaded_frame;
  end

  assign queue_load = cmd_valid && queue_count != 2'd2 && !core_down;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_count <= '0;
      fast_last <= 1'b0;
    end else begin
      if (core_down) queue_count <= '0;
      else queue_count <= queue_count + 2'(queue_load) - 2'(issue_go);
      fast_last <= fast_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_go) queue[0] <= queue[1];
    if (queue_load) begin
      queue[1'(queue_count - 2'(issue_go))] <= incoming;
      loaded_frame <= incoming.frame;
    end
  end

  logic                  head_valid;
  logic [3:0]            head_tag;
  cache_op_t             head_op;
  logic                  head_flag;
  logic [FRAME_BITS-1:0] head_frame;
  logic [47:0]           head_lba;

  assign head_valid = queue_count != 2'd0;
  assign head_tag = queue[0].tag;
  assign head_op = queue[0].op;
  assign head_flag = queue[0].flag;
  assign head_frame = queue[0].frame;
  assign head_lba = queue[0].lba;

  // With no superseded write-back running, WB_START needs no map lookup.
  logic writers_clear;
  logic head_fast;
  logic head_copy;

  assign head_copy = queue[0].copy;
  assign head_fast = queue[0].fast || (queue[0].wb_start && writers_clear);

  logic                  fast_read;
  logic                  fast_hold;
  logic                  fast_select;
  logic                  fast_exec;
  logic                  walk_active;
  logic                  walk_clear;
  logic [FRAME_BITS-1:0] aux_frame;
  logic                  walk_issue;
  logic                  walk_read;
  logic                  walk_hold;
  logic                  walk_select;
  logic                  walk_exec;
  cache_op_t             fast_read_op;
  cache_op_t             fast_hold_op;
  logic [3:0]            fast_read_tag;
  logic [3:0]            fast_hold_tag;
  logic [3:0]            fast_select_tag;
  logic [3:0]            exec_tag;
  logic [FRAME_BITS-1:0] fast_exec_frame;
  logic                  pipe_empty;
  logic                  fsm_idle;
  logic                  fsm_take;
  logic                  response_room;

  // The room flags are two cycles old and the FIFO write has a register of
  // its own. Five fast ops, a copy answer, the register and the cycle of lag
  // can be on their way when a fast op issues, and three pushes when another
  // answer is pushed.
  logic       answer_room;
  logic [4:0] response_level;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      response_level <= '0;
      response_room <= 1'b0;
      answer_room <= 1'b0;
    end else begin
      response_level <= rsp_level;
      response_room <= response_level <= 5'(RSP_DEPTH - 9);
      answer_room <= response_level <= 5'(RSP_DEPTH - 4);
    end
  end
  // the fast path will be empty in the next cycle
  always_ff @(posedge clk or posedge rst) begin
    if (rst) pipe_empty <= 1'b0;
    else pipe_empty <= !fast_issue && !walk_issue && !fast_read && !fast_hold && !fast_select &&
                       !table_value;
  end
  assign fast_issue = fsm_idle && head_valid && head_fast && response_room &&
                      (!head_copy || copy_room) && !(queue[0].same && fast_last) && !core_down;
  assign fsm_take = fsm_idle && head_valid && !head_fast && pipe_empty && !core_down;
  assign issue_go = fast_issue || fsm_take;
  assign walk_issue = walk_active;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fast_read <= 1'b0;
      fast_hold <= 1'b0;
      fast_select <= 1'b0;
      fast_exec <= 1'b0;
      walk_read <= 1'b0;
      walk_hold <= 1'b0;
      walk_select <= 1'b0;
      walk_exec <= 1'b0;
    end else begin
      fast_read <= fast_issue || walk_issue;
      fast_hold <= fast_read;
      fast_select <= fast_hold;
      fast_exec <= fast_select;
      walk_read <= walk_issue;
      walk_hold <= walk_read;
      walk_select <= walk_hold;
      walk_exec <= walk_select;
    end
  end

  // The op is decoded a stage ahead. While its value is selected, the
  // value's state is decoded and its reader count stepped both ways into
  // registers, so that the execute stage only selects among them.
  logic                select_wb_start;
  logic                select_discard;
  logic                select_pin;
  logic                select_unpin;
  logic                select_read_state;
  logic                select_stage;
  logic                select_store;
  logic                select_reserved;
  logic                exec_wb_start;
  logic                exec_discard;
  logic                exec_pin;
  logic                exec_unpin;
  logic                exec_read_state;
  logic                exec_stage;
  logic                exec_store;
  logic                exec_reserved;
  entry_t              read_value_q;
  entry_t              exec_value;
  logic [PIN_BITS-1:0] pins_up;
  logic [PIN_BITS-1:0] pins_down;
  logic                ok_wb_start;
  logic                ok_discard;
  logic                ok_pin;
  logic                ok_unpin;
  logic                ok_stage;
  logic                ok_store;
  logic                was_last_reader;
  value_flags_t        value_flags;
  frame_state_t        walk_state;

  always_ff @(posedge clk) begin
    fast_read_op <= head_op;
    fast_hold_op <= fast_read_op;
    fast_read_tag <= head_tag;
    fast_hold_tag <= fast_read_tag;
    fast_select_tag <= fast_hold_tag;
    exec_tag <= fast_select_tag;
    fast_exec_frame <= read_frame_3;
    select_wb_start <= fast_hold_op == CACHE_WB_START;
    select_discard <= fast_hold_op == CACHE_DISCARD;
    select_pin <= fast_hold_op == CACHE_PIN;
    select_unpin <= fast_hold_op == CACHE_UNPIN;
    select_read_state <= fast_hold_op == CACHE_READ_STATE;
    select_stage <= fast_hold_op == CACHE_STAGE;
    select_store <= fast_hold_op == CACHE_STORE;
    select_reserved <= read_frame_2 >= FRAME_BITS'(SECTOR_FRAMES);
    exec_wb_start <= select_wb_start;
    exec_discard <= select_discard;
    exec_pin <= select_pin;
    exec_unpin <= select_unpin;
    exec_read_state <= select_read_state;
    exec_stage <= select_stage;
    exec_store <= select_store;
    exec_reserved <= select_reserved;
    read_value_q <= read_value;
    exec_value <= read_value;
    pins_up <= read_value.pins + 1'b1;
    pins_down <= read_value.pins - 1'b1;
    ok_wb_start <= select_wb_start && read_flags.dirty;
    ok_discard <= select_discard && read_flags.fill_host;
    ok_pin <= select_pin && read_flags.pinnable;
    ok_unpin <= select_unpin && !read_flags.unpinned;
    ok_stage <= select_stage && read_flags.readable;
    ok_store <= select_store && (read_flags.fill_host || read_flags.fill_media);
    was_last_reader <= read_flags.last_reader;
    value_flags <= read_flags;
  end

  // the state machine tests only some of the flags
  logic unused_flags;
  assign unused_flags = &{1'b0, value_flags.readable, value_flags.pinnable, value_flags.last_reader};

  // the table walks: clear everything, or end what a core90 reset cut
  always_ff @(posedge clk) begin
    walk_state <= FRAME_FREE;
    if (!walk_clear) begin
      case (read_value.state)
        FRAME_FILL_MEDIA: walk_state <= FRAME_ERROR;
        FRAME_WRITING: walk_state <= FRAME_DIRTY;
        FRAME_VALID, FRAME_DIRTY, FRAME_ERROR: walk_state <= read_value.state;
        default: ;
      endcase
    end
  end

  // execute a fast op
  entry_t fast_new;
  logic   fast_ok;
  logic   fast_changes;

  entry_t fast_result;

  always_comb begin
    fast_ok = !exec_reserved && (ok_wb_start || ok_discard || ok_pin || ok_unpin || ok_stage ||
                                 ok_store || exec_read_state);
    fast_changes = walk_exec || (!exec_reserved && (ok_wb_start || ok_discard || ok_pin || ok_unpin));

    if (walk_exec) fast_result = entry(6'd0, walk_state);
    else if (exec_wb_start) fast_result = entry(exec_value.pins, FRAME_WRITING);
    else if (exec_discard) fast_result = entry(6'd0, FRAME_FREE);
    else if (exec_pin) fast_result = entry(pins_up, exec_value.state);
    else if (exec_unpin) fast_result = entry(pins_down,
                                             frame_state_t'(was_last_reader ? FRAME_FREE : exec_value.state));
    else fast_result = exec_value;

    // a refused op passes the value on as it was, which also answers it
    fast_new = fast_changes ? fast_result : exec_value;
  end

  // ---------------------------------------------------------------------
  // command being run by the state machine

  logic                  op_probe;
  logic                  op_alloc_media;
  logic                  op_alloc_host;
  logic                  op_commit;
  logic                  op_fill_done;
  logic                  op_wb_start;
  logic                  op_wb_done;
  logic                  op_evict;
  logic [3:0]            op_tag;
  logic                  op_flag;
  logic [FRAME_BITS-1:0] op_frame;
  logic [47:0]           op_lba;
  entry_t                frame_value;
  logic                  frame_unpinned;
  frame_state_t          other_state;
  logic [FRAME_BITS-1:0] other_frame;

  // superseded frames still being written to media
  logic [6:0]            writers;
  logic                  writers_up;
  logic                  writers_down;

  // map scan
  logic [14:0]           scan_position;
  logic [14:0]           hole_position;
  logic [8:0]            scan_steps;
  logic                  group_loaded;
  logic [11:0]           group_number;
  (* ram_style = "distributed" *) logic [63:0] group_memory [8];
  map_entry_t            scanned;
  logic [14:0]           scanned_home;
  logic                  scanned_valid;
  logic [47:0]           scanned_lba;
  logic                  scanned_match;
  logic                  scanned_this;
  logic                  scan_last;
  logic                  scanned_held;
  logic [FRAME_BITS-1:0] scanned_frame;
  logic [14:0]           home_distance;
  logic [14:0]           scan_distance;
  logic                  shift_empty;
  logic                  shift_limit;
  logic                  shift_stay;
  logic                  found;
  logic                  found_held;
  logic                  found_this;
  logic [14:0]           found_position;
  logic [FRAME_BITS-1:0] found_frame;
  logic [14:0]           insert_position;
  logic                  map_fault;

  assign scanned = map_entry_t'(group_memory[scan_position[2:0]]);

  // pending changes of one op
  logic                  change_frame;
  entry_t                change_frame_value;
  logic                  change_other;
  entry_t                change_other_value;
  logic                  change_entry;
  logic                  change_side;
  logic [14:0]           entry_position;
  logic                  entry_clear;
  logic                  entry_move;
  logic                  entry_held;
  logic [FRAME_BITS-1:0] entry_frame;
  map_entry_t            entry_value;
  logic                  remove_entry;

  // the entry to write: empty, the scanned entry moving back, or the command's,
  // copied every cycle and steady long before the sequencer takes it
  always_ff @(posedge clk) begin
    if (entry_clear) entry_value <= '0;
    else if (entry_move) entry_value <= scanned;
    else entry_value <= {1'b1, entry_held, entry_frame, op_lba};
  end

  // response fields
  logic                  reply_ok;
  logic [FRAME_BITS-1:0] reply_frame;
  entry_t                reply_value;
  logic                  reply_dropped;
  logic                  reply_fault;
  logic                  reply_status;

  // map moves
  typedef enum logic [2:0] {
    MOVE_GROUP,
    MOVE_ENTRY,
    MOVE_CLEAR,
    MOVE_SIDE_LBA,
    MOVE_SIDE_WRITE
  } move_t;

  (* fsm_encoding = "none" *) move_t move;
  logic [4:0]  read_word;
  logic        reads_in;
  logic [31:0] read_low;
  logic [47:0] side_lba;

  typedef enum logic [5:0] {
    P_POWER_UP,
    P_WALK,
    P_CLEAR_MAP,
    P_IDLE,
    P_FRAME_WAIT,
    P_FRAME_HOLD,
    P_FRAME_SELECT,
    P_FRAME_CHECK,
    P_FRAME,
    P_SIDE_LBA,
    P_HOME,
    P_SCAN,
    P_SCAN_MATCH,
    P_SCAN_CHECK,
    P_GROUP,
    P_SHIFT_HOME,
    P_SHIFT_DISTANCE,
    P_SHIFT_COMPARE,
    P_SHIFT,
    P_SHIFT_NEXT,
    P_LOOKED,
    P_OTHER_WAIT,
    P_OTHER_HOLD,
    P_OTHER_SELECT,
    P_OTHER,
    P_ALLOC,
    P_ALLOC_READ,
    P_ALLOC_WAIT,
    P_ALLOC_HOLD,
    P_ALLOC_SELECT,
    P_ALLOC_CHECK,
    P_ALLOC_QUERY,
    P_APPLY_FRAME,
    P_APPLY_OTHER,
    P_APPLY_SIDE,
    P_MOVE,
    P_MOVE_WAIT,
    P_ENTRY_WAIT,
    P_RESPOND
  } pipe_state_t;

  // The state is kept one-hot, a bit per state, so that every test of it
  // is one bit and the next-state logic is an OR of terms.
  localparam int STATES = int'(P_RESPOND) + 1;
  typedef logic [STATES-1:0] state_hot_t;

  function automatic state_hot_t hot(input pipe_state_t value);
    return state_hot_t'(1) << value;
  endfunction

  state_hot_t            state;
  logic                  op_reserved;
  logic                  frame_fits;
  state_hot_t            after_group;
  state_hot_t            after_entry;
  logic                  sweep_pending;
  logic [6:0]            clear_row;
  logic                  candidate_free;
  logic                  query_finished;
  logic                  go_side;
  logic                  go_home;

  assign fsm_idle = state[P_IDLE] && !sweep_pending;

  // whether the command's frame is in a state its op accepts
  assign frame_fits = (op_commit && value_flags.fill_host) ||
                      (op_fill_done && value_flags.fill_media) ||
                      (op_wb_start && value_flags.dirty) || (op_wb_done && value_flags.writing) ||
                      (op_evict && value_flags.evictable);

  // home of the entry being moved, and of the command's LBA, hashed once
  // into a register when the command is taken
  logic [14:0] home;
  logic [14:0] op_home;

  assign home = map_home(scanned.lba);

  // ---------------------------------------------------------------------
  // table port use by state

  assign apply_frame = state[P_APPLY_FRAME] && change_frame;
  assign apply_other = state[P_APPLY_OTHER] && change_other;

  // Every source and the read move down fixed register chains, so each
  // compare can be made a cycle before its operands reach the read's stage.
  // It is made in two halves, which the bypass select joins.
  function automatic logic [1:0] halves(input logic [FRAME_BITS-1:0] a,
                                        input logic [FRAME_BITS-1:0] b);
    return {a[13:7] == b[13:7], a[6:0] == b[6:0]};
  endfunction

  logic [1:0] same_0;
  logic [1:0] same_1_fast;
  logic [1:0] same_1_frame;
  logic [1:0] same_1_other;
  logic [1:0] same_2;
  logic [1:0] same_3;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      same_0 <= '0;
      same_1_fast <= '0;
      same_1_frame <= '0;
      same_1_other <= '0;
      same_2 <= '0;
      same_3 <= '0;
    end else begin
      same_0 <= {2{fast_select}} & halves(read_frame_3, read_frame_1);
      same_1_fast <= {2{fast_exec}} & halves(fast_exec_frame, read_frame_1);
      same_1_frame <= {2{apply_frame}} & halves(op_frame, read_frame_1);
      same_1_other <= {2{apply_other}} & halves(other_frame, read_frame_1);
      same_2 <= {2{late_valid}} & halves(late_frame, read_frame_1);
      same_3 <= {2{written_1}} & halves(written_frame_1, read_frame_1);
    end
  end

  logic match_0;
  logic match_1;
  logic match_2;
  logic match_3;

  assign match_0 = &same_0;
  assign match_1 = &same_1_fast || &same_1_frame || &same_1_other;
  assign match_2 = &same_2;
  assign match_3 = &same_3;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bypass_0 <= 1'b0;
      bypass_1 <= 1'b0;
      bypass_2 <= 1'b0;
      bypass_3 <= 1'b0;
      bypass_none <= 1'b1;
    end else begin
      bypass_0 <= match_0;
      bypass_1 <= match_1 && !match_0;
      bypass_2 <= match_2 && !match_1 && !match_0;
      bypass_3 <= match_3 && !match_2 && !match_1 && !match_0;
      bypass_none <= !(match_0 || match_1 || match_2 || match_3);
    end
  end

  // The state machine writes only while the fast path is empty, so the two
  // sources are a plain select on fast_exec.
  logic                  fsm_write;
  logic [FRAME_BITS-1:0] fsm_write_frame;
  entry_t                fsm_write_value;
  frame_state_t          fsm_old;

  always_comb begin
    fsm_write = apply_frame || apply_other;
    fsm_write_frame = state[P_APPLY_OTHER] ? other_frame : op_frame;
    fsm_write_value = state[P_APPLY_OTHER] ? change_other_value : change_frame_value;
    fsm_old = state[P_APPLY_OTHER] ? other_state : frame_value.state;

    table_value = fast_exec || fsm_write;
    table_write = fast_exec ? fast_changes : fsm_write;
    table_write_frame = fast_exec ? fast_exec_frame : fsm_write_frame;
    table_write_value = fast_exec ? fast_new : fsm_write_value;
    count_old = fast_exec ? exec_value.state : fsm_old;
    count_update = !(walk_exec && walk_clear);
  end

  // Reads come from aux_frame (the walk, the frame the map held, a free
  // frame to check), from the command at the head, or else from the
  // finder. The head's row is read whenever the state machine is idle,
  // whether or not the command issues, so that the issue decision does not
  // steer the EBR address; a read nobody issued is dropped.
  logic head_read;
  logic aux_read;
  logic head_row;

  assign head_read = fast_issue || fsm_take;
  assign aux_read = walk_issue || state[P_LOOKED] || state[P_ALLOC_READ];
  assign head_row = fsm_idle && head_valid;
  assign table_read = aux_read || head_row;
  assign table_read_frame = head_read ? head_frame : aux_frame;
  assign table_read_row = aux_read ? aux_frame[13:3] : (head_row ? head_frame[13:3] : scan_row);
  assign scan_enable = !state[P_POWER_UP] && !walk_active && !state[P_WALK];

  assign free_take = state[P_ALLOC] && free_any;

  // the copy engine is asked about the frame a cycle after it is taken
  always_ff @(posedge clk or posedge rst) begin
    if (rst) query_start <= 1'b0;
    else query_start <= free_take;
  end

  assign query_frame = aux_frame;

  // ---------------------------------------------------------------------
  // SDRAM requests of the map port

  always_comb begin
    req_bank = {entry_position[9], entry_position[8]};
    req_row = {8'hFF, entry_position[14:10]};
    req_column = {entry_position[7:0], 1'b0};
    req_bursts = 7'd1;
    req_write = 1'b1;
    case (move)
      MOVE_GROUP: begin
        req_bank = {scan_position[9], scan_position[8]};
        req_row = {8'hFF, scan_position[14:10]};
        req_column = {scan_position[7:3], 4'b0000};
        req_bursts = 7'd2;
        req_write = 1'b0;
      end
      MOVE_CLEAR: begin
        req_bank = {clear_row[0], clear_row[1]};
        req_row = {8'hFF, clear_row[6:2]};
        req_column = '0;
        req_bursts = 7'd64;
      end
      MOVE_SIDE_LBA, MOVE_SIDE_WRITE: begin
        req_bank = {op_frame[8], op_frame[7]};
        req_row = {7'h7F, 1'b0, op_frame[13:9]};
        req_column = {op_frame[6:0], 2'b00};
        req_write = move == MOVE_SIDE_WRITE;
      end
      default: ;
    endcase
  end

  assign req_valid = state[P_MOVE];

  // The 64-bit word a write repeats, and the byte masks of the eight words
  // of its burst. A map entry is words 0 and 1. The side record write sets
  // bits 47:0 of word 512 and leaves the status beside them.
  always_comb begin
    wr_word = '0;
    wr_masks = '0;
    case (move)
      MOVE_ENTRY: begin
        wr_word = entry_value;
        wr_masks = 32'hFFFF_FF00;
      end
      MOVE_SIDE_WRITE: begin
        wr_word = {16'h0, op_lba};
        wr_masks = 32'hFFFF_FFC0;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_low <= rd_data;
      if (move == MOVE_GROUP && read_word[0]) group_memory[read_word[3:1]] <= {rd_data, read_low};
      if (move == MOVE_SIDE_LBA && read_word == 5'd0) side_lba[31:0] <= rd_data;
      if (move == MOVE_SIDE_LBA && read_word == 5'd1) side_lba[47:32] <= rd_data[15:0];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_word <= '0;
    end else if (state[P_MOVE]) begin
      read_word <= '0;
    end else begin
      if (rd_valid) read_word <= read_word + 5'd1;
    end
  end

  // every word a read asked for has arrived, seen a cycle late
  always_ff @(posedge clk or posedge rst) begin
    if (rst) reads_in <= 1'b0;
    else reads_in <= (move == MOVE_GROUP) ? read_word == 5'd16 :
                     (move == MOVE_SIDE_LBA) ? read_word == 5'd8 : 1'b1;
  end

  // The map is cleared once after reset, and the row count wraps back to
  // zero at its end.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) clear_row <= '0;
    else if (state[P_CLEAR_MAP]) clear_row <= clear_row + 7'd1;
  end

  // ---------------------------------------------------------------------
  // state machine

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= hot(P_POWER_UP);
      after_group <= hot(P_SCAN);
      after_entry <= hot(P_RESPOND);
      walk_active <= 1'b0;
      walk_clear <= 1'b0;
      aux_frame <= '0;
      sweep_pending <= 1'b0;
      op_probe <= 1'b0;
      op_alloc_media <= 1'b0;
      op_alloc_host <= 1'b0;
      op_commit <= 1'b0;
      op_fill_done <= 1'b0;
      op_wb_start <= 1'b0;
      op_wb_done <= 1'b0;
      op_evict <= 1'b0;
      op_tag <= '0;
      op_flag <= 1'b0;
      op_frame <= '0;
      op_lba <= '0;
      op_reserved <= 1'b0;
      op_home <= '0;
      frame_value <= '0;
      frame_unpinned <= 1'b1;
      other_state <= FRAME_FREE;
      other_frame <= '0;
      writers <= '0;
      writers_clear <= 1'b1;
      writers_up <= 1'b0;
      writers_down <= 1'b0;
      scan_position <= '0;
      hole_position <= '0;
      scan_steps <= '0;
      scanned_home <= '0;
      scanned_valid <= 1'b0;
      scanned_lba <= '0;
      scanned_match <= 1'b0;
      scanned_this <= 1'b0;
      scan_last <= 1'b0;
      scanned_held <= 1'b0;
      scanned_frame <= '0;
      home_distance <= '0;
      scan_distance <= '0;
      shift_empty <= 1'b0;
      shift_limit <= 1'b0;
      shift_stay <= 1'b0;
      group_loaded <= 1'b0;
      group_number <= '0;
      found <= 1'b0;
      found_held <= 1'b0;
      found_this <= 1'b0;
      found_position <= '0;
      found_frame <= '0;
      insert_position <= '0;
      map_fault <= 1'b0;
      change_frame <= 1'b0;
      change_frame_value <= '0;
      change_other <= 1'b0;
      change_other_value <= '0;
      change_entry <= 1'b0;
      change_side <= 1'b0;
      entry_position <= '0;
      entry_clear <= 1'b0;
      entry_move <= 1'b0;
      entry_held <= 1'b0;
      entry_frame <= '0;
      remove_entry <= 1'b0;
      reply_ok <= 1'b0;
      reply_frame <= '0;
      reply_value <= '0;
      reply_dropped <= 1'b0;
      reply_fault <= 1'b0;
      reply_status <= 1'b0;
      move <= MOVE_CLEAR;
      candidate_free <= 1'b0;
      query_finished <= 1'b0;
      go_side <= 1'b0;
      go_home <= 1'b0;
    end else begin
      if (core_down && !state[P_POWER_UP] && !walk_clear && !state[P_CLEAR_MAP]) begin
        sweep_pending <= 1'b1;
      end
      writers_clear <= writers == 0;
      if (free_take) query_finished <= 1'b0;
      else if (query_done) query_finished <= 1'b1;

      unique case (1'b1)
        // rebuild an empty table and map after power-up
        state[P_POWER_UP]: begin
          if (seq_ready) begin
            walk_active <= 1'b1;
            walk_clear <= 1'b1;
            aux_frame <= '0;
            state <= hot(P_WALK);
          end
        end

        // walk the table through the fast path, then clear the map or report
        state[P_WALK]: begin
          if (walk_active) begin
            aux_frame <= aux_frame + 1'b1;
            if (aux_frame == (walk_clear ? FRAME_BITS'(FRAMES - 1) : FRAME_BITS'(SECTOR_FRAMES - 1)))
              walk_active <= 1'b0;
          end else if (pipe_empty) begin
            if (walk_clear) begin
              walk_clear <= 1'b0;
              move <= MOVE_CLEAR;
              after_entry <= hot(P_CLEAR_MAP);
              state <= hot(P_MOVE);
            end else begin
              reply_status <= 1'b1;
              state <= hot(P_RESPOND);
            end
          end
        end

        state[P_CLEAR_MAP]: begin
          if (clear_row == '1) begin
            reply_status <= 1'b1;
            state <= hot(P_RESPOND);
          end else begin
            state <= hot(P_MOVE);
          end
        end

        // take a command that needs the map, or start the sweep once the
        // copies a core90 reset cut have gone
        state[P_IDLE]: begin
          reply_status <= 1'b0;
          reply_dropped <= 1'b0;
          reply_fault <= 1'b0;
          change_frame <= 1'b0;
          change_other <= 1'b0;
          change_entry <= 1'b0;
          change_side <= 1'b0;
          entry_clear <= 1'b0;
          entry_move <= 1'b0;
          entry_held <= 1'b0;
          remove_entry <= 1'b0;
          found <= 1'b0;
          found_held <= 1'b0;
          found_this <= 1'b0;
          map_fault <= 1'b0;
          group_loaded <= 1'b0;
          writers_up <= 1'b0;
          writers_down <= 1'b0;
          if (sweep_pending && pipe_empty && copy_idle && !core_down) begin
            sweep_pending <= 1'b0;
            walk_active <= 1'b1;
            writers <= '0;
            aux_frame <= '0;
            state <= hot(P_WALK);
          end else if (fsm_take) begin
            op_probe <= head_op == CACHE_PROBE;
            op_alloc_media <= head_op == CACHE_ALLOC_MEDIA;
            op_alloc_host <= head_op == CACHE_ALLOC_HOST;
            op_commit <= head_op == CACHE_COMMIT;
            op_fill_done <= head_op == CACHE_FILL_DONE;
            op_wb_start <= head_op == CACHE_WB_START;
            op_wb_done <= head_op == CACHE_WB_DONE;
            op_evict <= head_op == CACHE_EVICT;
            op_tag <= head_tag;
            op_flag <= head_flag;
            op_frame <= head_frame;
            op_lba <= head_lba;
            op_reserved <= head_frame >= FRAME_BITS'(SECTOR_FRAMES);
            op_home <= map_home(head_lba);
            entry_frame <= head_frame;
            reply_frame <= head_frame;
            state <= hot(P_FRAME_WAIT);
          end
        end

        // the table value is held, selected and registered before it is used
        state[P_FRAME_WAIT]: state <= hot(P_FRAME_HOLD);

        state[P_FRAME_HOLD]: state <= hot(P_FRAME_SELECT);

        state[P_FRAME_SELECT]: state <= hot(P_FRAME_CHECK);

        // check the state of the command's frame
        state[P_FRAME_CHECK]: begin
          frame_value <= read_value_q;
          frame_unpinned <= value_flags.unpinned;
          reply_value <= read_value_q;
          reply_ok <= 1'b0;
          go_side <= !op_reserved && frame_fits && (op_evict || op_wb_start);
          go_home <= op_probe || op_alloc_media ||
                     (!op_reserved && frame_fits && (op_commit || op_fill_done || op_wb_done));
          state <= hot(P_FRAME);
        end

        // and decide from it
        state[P_FRAME]: begin
          state <= hot(P_RESPOND);
          if (go_home) begin
            state <= hot(P_HOME);
          end else if (op_alloc_host) begin
            state <= hot(P_ALLOC);
          end else if (go_side) begin
            move <= MOVE_SIDE_LBA;
            after_entry <= hot(P_SIDE_LBA);
            state <= hot(P_MOVE);
          end
        end

        // EVICT and WB_START look the frame up by the LBA of its side record,
        // which this pipeline writes whenever it maps the frame
        state[P_SIDE_LBA]: begin
          op_lba <= side_lba;
          op_home <= map_home(side_lba);
          state <= hot(P_HOME);
        end

        // map lookup from the home entry of the LBA
        state[P_HOME]: begin
          scan_position <= op_home;
          scan_steps <= '0;
          state <= hot(P_SCAN);
        end

        // read the entry, compare its LBA, then act on it
        state[P_SCAN]: begin
          scanned_valid <= scanned.valid;
          scanned_lba <= scanned.lba;
          scanned_held <= scanned.held;
          scanned_frame <= scanned.frame;
          if (!group_loaded || group_number != scan_position[14:3]) begin
            after_group <= hot(P_SCAN);
            state <= hot(P_GROUP);
          end else begin
            state <= hot(P_SCAN_MATCH);
          end
        end

        state[P_SCAN_MATCH]: begin
          scanned_match <= scanned_lba == op_lba;
          scanned_this <= scanned_frame == op_frame;
          scan_last <= scan_steps == 9'(SCAN_LIMIT - 1);
          state <= hot(P_SCAN_CHECK);
        end

        state[P_SCAN_CHECK]: begin
          state <= hot(P_SCAN);
          if (!scanned_valid) begin
            insert_position <= scan_position;
            state <= hot(P_LOOKED);
          end else if (scanned_match) begin
            found <= 1'b1;
            found_held <= scanned_held;
            found_this <= scanned_this;
            found_position <= scan_position;
            found_frame <= scanned_frame;
            aux_frame <= scanned_frame;
            state <= hot(P_LOOKED);
          end else if (scan_last) begin
            map_fault <= 1'b1;
            state <= hot(P_LOOKED);
          end else begin
            scan_position <= scan_position + 15'd1;
            scan_steps <= scan_steps + 9'd1;
          end
        end

        // read the group of 8 entries that holds scan_position
        state[P_GROUP]: begin
          move <= MOVE_GROUP;
          group_number <= scan_position[14:3];
          group_loaded <= 1'b0;
          after_entry <= after_group;
          state <= hot(P_MOVE);
        end

        // backward shift after a removal
        state[P_SHIFT_HOME]: begin
          if (!group_loaded || group_number != scan_position[14:3]) begin
            after_group <= hot(P_SHIFT_HOME);
            state <= hot(P_GROUP);
          end else begin
            scanned_home <= home;
            state <= hot(P_SHIFT_DISTANCE);
          end
        end

        state[P_SHIFT_DISTANCE]: begin
          home_distance <= scanned_home - hole_position;
          scan_distance <= scan_position - hole_position;
          shift_empty <= !scanned.valid;
          shift_limit <= scan_steps == 9'(SCAN_LIMIT - 1);
          state <= hot(P_SHIFT_COMPARE);
        end

        // an entry stays where it is when its home lies between the hole
        // and itself
        state[P_SHIFT_COMPARE]: begin
          shift_stay <= home_distance != 15'd0 && home_distance <= scan_distance;
          state <= hot(P_SHIFT);
        end

        state[P_SHIFT]: begin
          if (shift_empty) begin
            change_entry <= 1'b1;
            entry_position <= hole_position;
            entry_clear <= 1'b1;
            after_entry <= hot(P_RESPOND);
            move <= MOVE_ENTRY;
            state <= hot(P_MOVE);
          end else if (shift_limit) begin
            reply_fault <= 1'b1;
            state <= hot(P_RESPOND);
          end else if (shift_stay) begin
            scan_position <= scan_position + 15'd1;
            scan_steps <= scan_steps + 9'd1;
            state <= hot(P_SHIFT_HOME);
          end else begin
            entry_position <= hole_position;
            entry_move <= 1'b1;
            after_entry <= hot(P_SHIFT_NEXT);
            move <= MOVE_ENTRY;
            state <= hot(P_MOVE);
          end
        end

        // the moved entry leaves a new hole behind it
        state[P_SHIFT_NEXT]: begin
          entry_move <= 1'b0;
          hole_position <= scan_position;
          scan_position <= scan_position + 15'd1;
          scan_steps <= scan_steps + 9'd1;
          state <= hot(P_SHIFT_HOME);
        end

        // act on the lookup
        state[P_LOOKED]: begin
          other_frame <= found_frame;
          state <= hot(P_APPLY_FRAME);
          if (map_fault) begin
            reply_fault <= 1'b1;
            state <= hot(P_RESPOND);
          end else begin
            unique case (1'b1)
              op_probe: begin
                if (found) begin
                  state <= hot(P_OTHER_WAIT);
                end else begin
                  reply_frame <= NO_FRAME;
                  reply_value <= '0;
                  state <= hot(P_RESPOND);
                end
              end
              op_alloc_media: begin
                if (found) state <= hot(P_OTHER_WAIT);
                else state <= hot(P_ALLOC);
              end
              op_commit: begin
                change_frame <= 1'b1;
                change_frame_value <= entry(frame_value.pins, FRAME_DIRTY);
                change_entry <= 1'b1;
                change_side <= 1'b1;
                entry_held <= found && found_held;
                entry_position <= found ? found_position : insert_position;
                reply_ok <= 1'b1;
                reply_value <= entry(frame_value.pins, FRAME_DIRTY);
                if (found) state <= hot(P_OTHER_WAIT);
              end
              op_fill_done: begin
                change_frame <= 1'b1;
                reply_ok <= 1'b1;
                if (found_this) begin
                  change_frame_value <= entry(frame_value.pins, frame_state_t'(op_flag ? FRAME_VALID : FRAME_ERROR));
                  reply_value <= entry(frame_value.pins, frame_state_t'(op_flag ? FRAME_VALID : FRAME_ERROR));
                end else if (op_flag) begin
                  change_frame_value <= released(frame_value.pins, frame_unpinned);
                  reply_value <= released(frame_value.pins, frame_unpinned);
                  reply_dropped <= 1'b1;
                end else begin
                  change_frame_value <= released_failed(frame_value.pins, frame_unpinned);
                  reply_value <= released_failed(frame_value.pins, frame_unpinned);
                  reply_dropped <= 1'b1;
                end
              end
              op_wb_done: begin
                change_frame <= 1'b1;
                reply_ok <= 1'b1;
                if (found_this) begin
                  change_frame_value <= entry(frame_value.pins, frame_state_t'(op_flag ? FRAME_VALID : FRAME_DIRTY));
                  reply_value <= entry(frame_value.pins, frame_state_t'(op_flag ? FRAME_VALID : FRAME_DIRTY));
                end else begin
                  // the last superseded write of the LBA has ended
                  change_frame_value <= released(frame_value.pins, frame_unpinned);
                  reply_value <= released(frame_value.pins, frame_unpinned);
                  writers_down <= 1'b1;
                  if (found && found_held) begin
                    change_entry <= 1'b1;
                    entry_position <= found_position;
                    entry_frame <= found_frame;
                  end
                end
              end
              op_wb_start: begin
                // refused while an older frame of the LBA is still writing
                if (found_this && !found_held) begin
                  change_frame <= 1'b1;
                  change_frame_value <= entry(frame_value.pins, FRAME_WRITING);
                  reply_ok <= 1'b1;
                  reply_value <= entry(frame_value.pins, FRAME_WRITING);
                end else begin
                  state <= hot(P_RESPOND);
                end
              end
              op_evict: begin
                change_frame <= 1'b1;
                change_frame_value <= entry(6'd0, FRAME_FREE);
                reply_value <= entry(6'd0, FRAME_FREE);
                reply_ok <= 1'b1;
                remove_entry <= found_this;
              end
              default: state <= hot(P_RESPOND);
            endcase
          end
        end

        state[P_OTHER_WAIT]: state <= hot(P_OTHER_HOLD);

        state[P_OTHER_HOLD]: state <= hot(P_OTHER_SELECT);

        state[P_OTHER_SELECT]: state <= hot(P_OTHER);

        // the frame the map held for the LBA
        state[P_OTHER]: begin
          other_state <= read_value_q.state;
          reply_frame <= other_frame;
          state <= hot(P_APPLY_FRAME);
          unique case (1'b1)
            op_probe: begin
              reply_value <= read_value_q;
              reply_ok <= 1'b1;
              if (op_flag) begin
                if (value_flags.full) begin
                  reply_ok <= 1'b0;
                end else begin
                  change_other <= 1'b1;
                  change_other_value <= entry(pins_up, read_value_q.state);
                  reply_value <= entry(pins_up, read_value_q.state);
                end
              end
            end
            op_alloc_media: begin
              reply_value <= read_value_q;
              reply_ok <= 1'b0;
              state <= hot(P_RESPOND);
            end
            op_commit: begin
              reply_frame <= op_frame;
              if (read_value_q.state == FRAME_VALID || value_flags.dirty) begin
                change_other <= 1'b1;
                change_other_value <= released(read_value_q.pins, value_flags.unpinned);
              end
              if (read_value_q.state == FRAME_ERROR) begin
                change_other <= 1'b1;
                change_other_value <= released_failed(read_value_q.pins, value_flags.unpinned);
              end
              // the new frame waits for the old one's write to media
              if (read_value_q.state == FRAME_WRITING) begin
                entry_held <= 1'b1;
                writers_up <= 1'b1;
              end
            end
            default: state <= hot(P_RESPOND);
          endcase
        end

        // take a free frame, checking that it is still free and that no copy
        // still names it
        state[P_ALLOC]: begin
          if (free_any) begin
            other_frame <= free_frame;
            aux_frame <= free_frame;
            state <= hot(P_ALLOC_READ);
          end else if (none_free) begin
            reply_ok <= 1'b0;
            reply_frame <= NO_FRAME;
            reply_value <= '0;
            state <= hot(P_RESPOND);
          end
        end

        state[P_ALLOC_READ]: state <= hot(P_ALLOC_WAIT);

        state[P_ALLOC_WAIT]: state <= hot(P_ALLOC_HOLD);

        state[P_ALLOC_HOLD]: state <= hot(P_ALLOC_SELECT);

        state[P_ALLOC_SELECT]: state <= hot(P_ALLOC_CHECK);

        state[P_ALLOC_CHECK]: begin
          candidate_free <= value_flags.free;
          frame_value <= read_value_q;
          state <= hot(P_ALLOC_QUERY);
        end

        state[P_ALLOC_QUERY]: begin
          if (query_finished) begin
            if (!candidate_free || query_busy) begin
              state <= hot(P_ALLOC);
            end else begin
              op_frame <= other_frame;
              entry_frame <= other_frame;
              reply_frame <= other_frame;
              reply_ok <= 1'b1;
              change_frame <= 1'b1;
              state <= hot(P_APPLY_FRAME);
              if (op_alloc_media) begin
                change_frame_value <= entry(PIN_BITS'(op_flag), FRAME_FILL_MEDIA);
                reply_value <= entry(PIN_BITS'(op_flag), FRAME_FILL_MEDIA);
                change_entry <= 1'b1;
                change_side <= 1'b1;
                entry_position <= insert_position;
              end else begin
                change_frame_value <= entry(6'd0, FRAME_FILL_HOST);
                reply_value <= entry(6'd0, FRAME_FILL_HOST);
              end
            end
          end
        end

        // write the changes: frame, other frame, map entry or removal, side
        // record
        state[P_APPLY_FRAME]: begin
          if (writers_up) writers <= writers + 7'd1;
          if (writers_down && writers != 0) writers <= writers - 7'd1;
          state <= hot(P_APPLY_OTHER);
        end

        state[P_APPLY_OTHER]: begin
          if (change_entry) begin
            move <= MOVE_ENTRY;
            after_entry <= hot(P_APPLY_SIDE);
            state <= hot(P_MOVE);
          end else if (remove_entry) begin
            hole_position <= found_position;
            scan_position <= found_position + 15'd1;
            scan_steps <= '0;
            state <= hot(P_SHIFT_HOME);
          end else begin
            state <= hot(P_APPLY_SIDE);
          end
        end

        state[P_APPLY_SIDE]: begin
          if (change_side) begin
            change_side <= 1'b0;
            move <= MOVE_SIDE_WRITE;
            after_entry <= hot(P_RESPOND);
            state <= hot(P_MOVE);
          end else begin
            state <= hot(P_RESPOND);
          end
        end

        // one SDRAM request
        state[P_MOVE]: begin
          if (req_taken) state <= hot(P_MOVE_WAIT);
        end

        state[P_MOVE_WAIT]: begin
          if (req_done) state <= hot(P_ENTRY_WAIT);
        end

        // wait for read data still on its way
        state[P_ENTRY_WAIT]: begin
          if (reads_in) begin
            if (move == MOVE_GROUP) group_loaded <= 1'b1;
            state <= after_entry;
          end
        end

        state[P_RESPOND]: begin
          if (core_down || answer_room) state <= hot(P_IDLE);
        end

        // one bit is always set, so the empty case needs no wide test
        default: ;
      endcase
    end
  end

  assign cmd_pop = queue_load;

  // ---------------------------------------------------------------------
  // responses: the fast path, the state machine and the copy engine's
  // answers, which wait for a cycle the other two leave free

  logic                  fast_push;
  logic                  fast_reply_ok;
  logic [3:0]            fast_tag;
  logic                  fsm_push;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fast_push <= 1'b0;
      fast_reply_ok <= 1'b0;
      copy_push <= 1'b0;
    end else begin
      fast_push <= fast_exec && !walk_exec && !(exec_stage && fast_ok) && !exec_store;
      fast_reply_ok <= fast_ok;
      copy_push <= fast_exec && !walk_exec && ((exec_stage && fast_ok) || exec_store);
    end
  end

  always_ff @(posedge clk) begin
    fast_tag <= exec_tag;
    copy_job <= {exec_stage ? KIND_STAGE : (fast_ok ? KIND_STORE : KIND_DRAIN), exec_tag,
                 exec_value, fast_exec_frame};
  end

  assign fsm_push = state[P_RESPOND] && !core_down && answer_room;
  assign copy_answer_taken = copy_answer_valid && !fast_push && !state[P_RESPOND] && !core_down &&
                             answer_room;

  // a refused fast op leaves the value as it was, so late_value answers both
  always_ff @(posedge clk or posedge rst) begin
    if (rst) rsp_push <= 1'b0;
    else rsp_push <= fast_push || fsm_push || copy_answer_taken;
  end

  always_ff @(posedge clk) begin
    if (fast_push) begin
      rsp_data <= {fast_tag, 1'b0, 1'b0, 1'b0, fast_reply_ok, late_value, late_frame,
                   free_next, dirty_next};
    end else if (state[P_RESPOND]) begin
      rsp_data <= {op_tag, reply_status, reply_dropped, reply_fault, reply_ok, reply_value,
                   reply_frame, free_next, dirty_next};
    end else begin
      rsp_data <= {copy_answer[27:24], 1'b0, 1'b0, 1'b0, copy_answer[23:0], free_next,
                   dirty_next};
    end
  end

endmodule
