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

  // commands {op, flag, frame, lba}
  input  logic        cmd_valid,
  input  logic [66:0] cmd_data,
  output logic        cmd_pop,

  // responses
  output logic        rsp_push,
  output logic [56:0] rsp_data,
  input  logic [4:0]  rsp_level,

  // STORE data from the buffer
  input  logic        store_valid,
  input  logic [63:0] store_data,
  input  logic [5:0]  store_level,
  output logic        store_pop,

  // STAGE data to the buffer
  output logic        stage_push,
  output logic [63:0] stage_data,
  input  logic        stage_open,
  input  logic [5:0]  stage_level,

  // SDRAM sequencer
  input  logic        seq_ready,
  output logic        req_valid,
  output logic        req_write,
  output logic [1:0]  req_bank,
  output logic [12:0] req_row,
  output logic [8:0]  req_column,
  output logic [6:0]  req_bursts,
  input  logic        req_ready,
  input  logic        req_done,
  output logic        req_cancel,
  output logic        wr_burst_ready,
  input  logic        wr_take,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_mask,
  output logic        rd_burst_ready,
  input  logic        rd_issue,
  input  logic        rd_valid,
  input  logic [31:0] rd_data
);

  localparam logic [FRAME_BITS-1:0] NO_FRAME = '1;
  localparam int RSP_DEPTH = 16;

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

  typedef struct packed {
    logic                  valid;
    logic                  reserved;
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

  function automatic entry_t released(input logic [PIN_BITS-1:0] pins);
    return entry(pins, frame_state_t'((pins == 0) ? FRAME_FREE : FRAME_RETIRED));
  endfunction

  function automatic logic readable(input frame_state_t state);
    return state == FRAME_VALID || state == FRAME_DIRTY ||
           state == FRAME_WRITING || state == FRAME_RETIRED;
  endfunction

  // fast ops change only the frame state table
  function automatic logic fast_op(input cache_op_t op);
    return op == CACHE_NOP || op == CACHE_WB_START || op == CACHE_DISCARD ||
           op == CACHE_PIN || op == CACHE_UNPIN || op == CACHE_READ_STATE;
  endfunction

  // ---------------------------------------------------------------------
  // frame state table, port A writes and port B reads

  (* no_rw_check *) entry_t table_memory [FRAMES];

  logic                  table_write;
  logic [FRAME_BITS-1:0] table_write_frame;
  entry_t                table_write_value;
  logic                  table_read;
  logic [FRAME_BITS-1:0] table_read_frame;
  entry_t                table_read_raw;
  entry_t                table_read_data;
  logic [FRAME_BITS-1:0] read_frame_1;
  logic [FRAME_BITS-1:0] read_frame_2;
  logic                  scan_read;
  logic [FRAME_BITS-1:0] scan_frame;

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

  always_ff @(posedge clk) begin
    if (late_write) table_memory[late_frame] <= late_value;
  end

  always_ff @(posedge clk) begin
    table_read_raw <= table_memory[table_read_frame];
  end

  // the table output is slow, so register it before use
  always_ff @(posedge clk) begin
    table_read_data <= table_read_raw;
    read_frame_1 <= table_read_frame;
    read_frame_2 <= read_frame_1;
  end

  // values of the last three cycles are missing from a read in flight
  logic                  written_1;
  logic [FRAME_BITS-1:0] written_frame_1;
  entry_t                written_value_1;
  entry_t                written_value_2;
  entry_t                read_value;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) written_1 <= 1'b0;
    else written_1 <= late_valid;
  end

  always_ff @(posedge clk) begin
    written_frame_1 <= late_frame;
    written_value_1 <= late_value;
    written_value_2 <= written_value_1;
  end

  // Compare one cycle early so that the bypass is a plain select. The
  // write being decided is compared per source, with no select in front.
  logic apply_frame;
  logic apply_other;
  logic bypass_0;
  logic bypass_1;
  logic bypass_2;


  always_comb begin
    if (bypass_0) read_value = late_value;
    else if (bypass_1) read_value = written_value_1;
    else if (bypass_2) read_value = written_value_2;
    else read_value = table_read_data;
  end

  // ---------------------------------------------------------------------
  // counts, reported with every response

  logic [14:0] frames_free;
  logic [14:0] frames_dirty;
  logic [1:0]  free_change;
  logic [1:0]  dirty_change;
  logic        count_clear;

  // count one cycle after the write, as +1, -1 or nothing
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      free_change <= '0;
      dirty_change <= '0;
      count_clear <= 1'b0;
      frames_free <= '0;
      frames_dirty <= '0;
    end else begin
      count_clear <= late_write && !late_count;
      free_change <= '0;
      dirty_change <= '0;
      if (late_write && late_count) begin
        free_change <= {late_value.state == FRAME_FREE, late_old == FRAME_FREE};
        dirty_change <= {late_value.state == FRAME_DIRTY, late_old == FRAME_DIRTY};
      end
      if (count_clear) begin
        frames_free <= 15'(SECTOR_FRAMES);
        frames_dirty <= '0;
      end else begin
        if (free_change == 2'b10) frames_free <= frames_free + 15'd1;
        if (free_change == 2'b01) frames_free <= frames_free - 15'd1;
        if (dirty_change == 2'b10) frames_dirty <= frames_dirty + 15'd1;
        if (dirty_change == 2'b01) frames_dirty <= frames_dirty - 15'd1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // free frame finder, reads port B when the pipeline does not

  logic                  free_ready;
  logic [FRAME_BITS-1:0] free_frame;
  logic                  free_take;
  logic                  scan_enable;
  logic                  scan_check_1;
  logic                  scan_check_2;
  logic                  scan_found;

  // A frame found here can be taken by the pipeline before it is used, so
  // the allocator reads its state again before it takes it.
  assign scan_read = scan_enable && !table_read && !free_ready && !scan_check_1 && !scan_check_2;
  assign scan_found = scan_check_2 && table_read_data.state == FRAME_FREE;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scan_frame <= '0;
      scan_check_1 <= 1'b0;
      scan_check_2 <= 1'b0;
      free_ready <= 1'b0;
      free_frame <= '0;
    end else begin
      scan_check_1 <= scan_read;
      scan_check_2 <= scan_check_1;
      if (scan_read) begin
        scan_frame <= (scan_frame == FRAME_BITS'(SECTOR_FRAMES - 1)) ? '0 : scan_frame + 1'b1;
      end
      if (free_take) begin
        free_ready <= 1'b0;
      end else if (scan_found) begin
        free_ready <= 1'b1;
        free_frame <= read_frame_2;
      end
    end
  end

  // ---------------------------------------------------------------------
  // fast path: issue, table read, execute, one op per cycle

  cache_op_t             head_op;
  logic                  head_flag;
  logic [FRAME_BITS-1:0] head_frame;
  logic [47:0]           head_lba;

  assign head_op = cache_op_t'(cmd_data[66:63]);
  assign head_flag = cmd_data[62];
  assign head_frame = cmd_data[61:48];
  assign head_lba = cmd_data[47:0];

  logic                  fast_issue;
  logic                  fast_read;
  logic                  fast_select;
  logic                  fast_exec;
  logic                  walk_active;
  logic                  walk_clear;
  logic [FRAME_BITS-1:0] aux_frame;
  logic                  walk_issue;
  logic                  walk_read;
  logic                  walk_select;
  logic                  walk_exec;
  cache_op_t             fast_read_op;
  cache_op_t             fast_select_op;
  logic [FRAME_BITS-1:0] fast_exec_frame;
  logic                  pipe_empty;
  logic                  fsm_idle;
  logic                  fsm_take;
  logic                  response_room;

  // Five ops can be in flight and this flag is a cycle old, so keep six
  // places in the response FIFO.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) response_room <= 1'b0;
    else response_room <= rsp_level <= 5'(RSP_DEPTH - 6);
  end
  assign pipe_empty = !fast_read && !fast_select && !fast_exec && !late_valid;
  assign fast_issue = fsm_idle && cmd_valid && fast_op(head_op) && response_room && !core_down;
  assign fsm_take = fsm_idle && cmd_valid && !fast_op(head_op) && pipe_empty && !core_down;
  assign walk_issue = walk_active;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fast_read <= 1'b0;
      fast_select <= 1'b0;
      fast_exec <= 1'b0;
      walk_read <= 1'b0;
      walk_select <= 1'b0;
      walk_exec <= 1'b0;
    end else begin
      fast_read <= fast_issue || walk_issue;
      fast_select <= fast_read;
      fast_exec <= fast_select;
      walk_read <= walk_issue;
      walk_select <= walk_read;
      walk_exec <= walk_select;
    end
  end

  // The op is decoded while its value is selected, and executed in the
  // next cycle on the registered value. The one case the register cannot
  // hold is the op right before on the same frame, whose result is still
  // in late_value, so that one is taken from there.
  entry_t read_value_q;
  logic   bypass_exec;
  logic   exec_wb_start;
  logic   exec_discard;
  logic   exec_pin;
  logic   exec_unpin;
  logic   exec_read_state;
  logic   fast_reserved;

  always_ff @(posedge clk) begin
    fast_read_op <= head_op;
    fast_select_op <= fast_read_op;
    fast_exec_frame <= read_frame_2;
    read_value_q <= read_value;
    exec_wb_start <= fast_select_op == CACHE_WB_START;
    exec_discard <= fast_select_op == CACHE_DISCARD;
    exec_pin <= fast_select_op == CACHE_PIN;
    exec_unpin <= fast_select_op == CACHE_UNPIN;
    exec_read_state <= fast_select_op == CACHE_READ_STATE;
    fast_reserved <= read_frame_2 >= FRAME_BITS'(SECTOR_FRAMES);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) bypass_exec <= 1'b0;
    else bypass_exec <= fast_exec && fast_exec_frame == read_frame_2;
  end

  // execute a fast op
  entry_t exec_value;
  entry_t fast_new;
  logic   fast_ok;
  logic   fast_changes;

  assign exec_value = bypass_exec ? late_value : read_value_q;

  always_comb begin
    fast_new = exec_value;
    fast_ok = 1'b0;
    if (exec_wb_start && exec_value.state == FRAME_DIRTY) begin
      fast_ok = 1'b1;
      fast_new.state = FRAME_WRITING;
    end
    if (exec_discard && exec_value.state == FRAME_FILL_HOST) begin
      fast_ok = 1'b1;
      fast_new = entry(6'd0, FRAME_FREE);
    end
    if (exec_pin && exec_value.state != FRAME_FREE && exec_value.state != FRAME_FILL_HOST &&
        exec_value.state != FRAME_ERROR && exec_value.pins != '1) begin
      fast_ok = 1'b1;
      fast_new.pins = exec_value.pins + 1'b1;
    end
    if (exec_unpin && exec_value.pins != '0) begin
      fast_ok = 1'b1;
      fast_new.pins = exec_value.pins - 1'b1;
      if (exec_value.state == FRAME_RETIRED && exec_value.pins == 6'd1) fast_new.state = FRAME_FREE;
    end
    if (exec_read_state) fast_ok = 1'b1;
    if (fast_reserved) begin
      fast_ok = 1'b0;
      fast_new = exec_value;
    end

    // every successful op except READ_STATE changes the entry
    fast_changes = fast_ok && !exec_read_state;

    // the table walks: clear everything, or end what a core90 reset cut
    if (walk_exec) begin
      fast_changes = 1'b1;
      fast_new = entry(6'd0, FRAME_FREE);
      if (!walk_clear) begin
        case (exec_value.state)
          FRAME_FILL_MEDIA: fast_new.state = FRAME_ERROR;
          FRAME_WRITING: fast_new.state = FRAME_DIRTY;
          FRAME_VALID, FRAME_DIRTY, FRAME_ERROR: fast_new.state = exec_value.state;
          default: ;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------
  // command being run by the state machine

  cache_op_t             op;
  logic                  op_flag;
  logic [FRAME_BITS-1:0] op_frame;
  logic [47:0]           op_lba;
  entry_t                frame_value;
  frame_state_t          other_state;
  logic [FRAME_BITS-1:0] other_frame;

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
  logic                  scanned_match;
  logic [FRAME_BITS-1:0] scanned_frame;
  logic [14:0]           home_distance;
  logic [14:0]           scan_distance;
  logic                  found;
  logic                  searched;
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
  logic [14:0]           entry_position;
  logic                  entry_clear;
  logic                  entry_move;
  map_entry_t            entry_value;

  // the entry to write: empty, the scanned entry moving back, or the command's,
  // copied every cycle and steady long before the sequencer takes it
  always_ff @(posedge clk) begin
    if (entry_clear) entry_value <= '0;
    else if (entry_move) entry_value <= scanned;
    else entry_value <= {1'b1, 1'b0, op_frame, op_lba};
  end
  logic                  remove_entry;

  // response fields
  logic                  reply_ok;
  logic [FRAME_BITS-1:0] reply_frame;
  entry_t                reply_value;
  logic                  reply_dropped;
  logic                  reply_fault;
  logic                  reply_status;

  // data moves
  typedef enum logic [2:0] {
    MOVE_STAGE_DATA,
    MOVE_STAGE_SIDE,
    MOVE_STORE_DATA,
    MOVE_STORE_SIDE,
    MOVE_GROUP,
    MOVE_ENTRY,
    MOVE_CLEAR,
    MOVE_SIDE_LBA
  } move_t;

  move_t       move;
  logic [1:0]  move_step;
  logic [2:0]  write_word;
  logic [3:0]  read_word;
  logic [7:0]  reads_pending;
  logic [31:0] read_low;
  logic        store_high;
  logic [9:0]  drain_count;
  logic [47:0] side_lba;
  logic        cancelled;
  logic        data_move;

  typedef enum logic [5:0] {
    P_POWER_UP,
    P_WALK,
    P_CLEAR_MAP,
    P_IDLE,
    P_FRAME_WAIT,
    P_FRAME_SELECT,
    P_FRAME,
    P_EVICT_LBA,
    P_FIND,
    P_FIND_CHECK,
    P_HOME,
    P_SCAN,
    P_SCAN_CHECK,
    P_GROUP,
    P_SHIFT_HOME,
    P_SHIFT_DISTANCE,
    P_SHIFT,
    P_SHIFT_NEXT,
    P_LOOKED,
    P_OTHER_WAIT,
    P_OTHER_SELECT,
    P_OTHER,
    P_ALLOC,
    P_ALLOC_READ,
    P_ALLOC_WAIT,
    P_ALLOC_SELECT,
    P_ALLOC_CHECK,
    P_APPLY_FRAME,
    P_APPLY_OTHER,
    P_ENTRY_WAIT,
    P_MOVE,
    P_MOVE_WAIT,
    P_DRAIN,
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

  assign fsm_idle = state[P_IDLE] && !sweep_pending;

  // whether the command's frame is in a state its op accepts
  always_ff @(posedge clk) begin
    case (op)
      CACHE_STAGE: frame_fits <= readable(read_value.state);
      CACHE_STORE: frame_fits <= read_value.state == FRAME_FILL_HOST || read_value.state == FRAME_FILL_MEDIA;
      CACHE_COMMIT: frame_fits <= read_value.state == FRAME_FILL_HOST;
      CACHE_FILL_DONE: frame_fits <= read_value.state == FRAME_FILL_MEDIA;
      CACHE_WB_DONE: frame_fits <= read_value.state == FRAME_WRITING;
      CACHE_EVICT: frame_fits <= (read_value.state == FRAME_VALID || read_value.state == FRAME_ERROR) &&
                                 read_value.pins == '0;
      default: frame_fits <= 1'b0;
    endcase
  end

  // home of the entry being moved, and of the command's LBA, hashed once
  // into a register when the command is taken
  logic [14:0] home;
  logic [14:0] op_home;

  assign home = map_home(scanned.lba);

  // ---------------------------------------------------------------------
  // table port use by state

  assign apply_frame = state[P_APPLY_FRAME] && change_frame;
  assign apply_other = state[P_APPLY_OTHER] && change_other;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bypass_0 <= 1'b0;
      bypass_1 <= 1'b0;
      bypass_2 <= 1'b0;
    end else begin
      bypass_0 <= (fast_exec && fast_exec_frame == read_frame_1) ||
                  (apply_frame && op_frame == read_frame_1) ||
                  (apply_other && other_frame == read_frame_1);
      bypass_1 <= late_valid && late_frame == read_frame_1;
      bypass_2 <= written_1 && written_frame_1 == read_frame_1;
    end
  end

  always_comb begin
    table_write = 1'b0;
    table_value = 1'b0;
    table_write_frame = op_frame;
    table_write_value = change_frame_value;
    count_update = 1'b1;
    count_old = frame_value.state;


    if (fast_exec) begin
      table_value = 1'b1;
      table_write = fast_changes;
      table_write_frame = fast_exec_frame;
      table_write_value = fast_new;
      count_old = exec_value.state;
      count_update = !(walk_exec && walk_clear);
    end

    unique case (1'b1)
      state[P_APPLY_FRAME]: begin
        table_write = change_frame;
        table_value = change_frame;
        table_write_frame = op_frame;
        table_write_value = change_frame_value;
        count_old = frame_value.state;
      end
      state[P_APPLY_OTHER]: begin
        table_write = change_other;
        table_value = change_other;
        table_write_frame = other_frame;
        table_write_value = change_other_value;
        count_old = other_state;
      end
      default: ;
    endcase
  end

  assign free_take = state[P_ALLOC] && free_ready;

  // Reads come from the command at the head, from aux_frame (the walk, the
  // frame the map held, a free frame to check), or else from the finder.
  logic head_read;
  logic aux_read;

  assign head_read = fast_issue || fsm_take;
  assign aux_read = walk_issue || state[P_LOOKED] || state[P_ALLOC_READ];
  assign table_read = head_read || aux_read;
  assign table_read_frame = head_read ? head_frame : (aux_read ? aux_frame : scan_frame);
  assign scan_enable = !state[P_POWER_UP] && !(walk_active && walk_clear);

  // ---------------------------------------------------------------------
  // SDRAM addresses

  logic [1:0]  move_bank;
  logic [12:0] move_row;
  logic [8:0]  move_column;
  logic [6:0]  move_bursts;
  logic        move_write;

  always_comb begin
    move_bank = {op_frame[0], move_step[0]};
    move_row = op_frame[13:1];
    move_column = '0;
    move_bursts = 7'd64;
    move_write = 1'b0;
    case (move)
      MOVE_STAGE_DATA, MOVE_STORE_DATA: begin
        move_write = move == MOVE_STORE_DATA;
      end
      MOVE_STAGE_SIDE, MOVE_STORE_SIDE, MOVE_SIDE_LBA: begin
        move_bank = {op_frame[8], op_frame[7]};
        move_row = {7'h7F, 1'b0, op_frame[13:9]};
        move_column = {op_frame[6:0], 2'b00};
        move_bursts = 7'd1;
        move_write = move == MOVE_STORE_SIDE;
      end
      MOVE_GROUP: begin
        move_bank = {scan_position[9], scan_position[8]};
        move_row = {8'hFF, scan_position[14:10]};
        move_column = {scan_position[7:3], 4'b0000};
        move_bursts = 7'd2;
      end
      MOVE_ENTRY: begin
        move_bank = {entry_position[9], entry_position[8]};
        move_row = {8'hFF, entry_position[14:10]};
        move_column = {entry_position[7:0], 1'b0};
        move_bursts = 7'd1;
        move_write = 1'b1;
      end
      MOVE_CLEAR: begin
        move_bank = {clear_row[0], clear_row[1]};
        move_row = {8'hFF, clear_row[6:2]};
        move_write = 1'b1;
      end
      default: ;
    endcase
  end

  assign req_valid = state[P_MOVE];
  assign req_write = move_write;
  assign req_bank = move_bank;
  assign req_row = move_row;
  assign req_column = move_column;
  assign req_bursts = move_bursts;
  assign data_move = move == MOVE_STAGE_DATA || move == MOVE_STAGE_SIDE ||
                     move == MOVE_STORE_DATA || move == MOVE_STORE_SIDE;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) req_cancel <= 1'b0;
    else req_cancel <= data_move && (cancelled || core_down);
  end

  // Decide a cycle ahead whether a burst can start, so that no FIFO level
  // reaches the sequencer directly. The STAGE margin covers a READ issued in
  // this cycle and reported in the next.
  logic [6:0] stage_free_words;
  logic       store_ready;
  logic       stage_ready;

  assign stage_free_words = 7'd64 - {stage_level, 1'b0};
  assign rd_burst_ready = (move == MOVE_GROUP) || (move == MOVE_SIDE_LBA) || stage_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      store_ready <= 1'b0;
      stage_ready <= 1'b0;
    end else begin
      if (move == MOVE_STORE_SIDE)
        store_ready <= !core_down && (store_pop ? store_level >= 6'd3 : store_level >= 6'd2);
      else
        store_ready <= !core_down && (store_pop ? store_level >= 6'd5 : store_level >= 6'd4);
      stage_ready <= stage_open && !core_down && {1'b0, stage_free_words} >=
                     reads_pending + 8'd18;
    end
  end

  // write data source
  always_comb begin
    wr_data = '0;
    wr_mask = 4'h0;
    wr_burst_ready = 1'b1;
    store_pop = 1'b0;
    case (move)
      MOVE_STORE_DATA: begin
        wr_data = store_high ? store_data[63:32] : store_data[31:0];
        wr_burst_ready = store_ready;
        store_pop = wr_take && store_high;
      end
      MOVE_STORE_SIDE: begin
        wr_data = store_high ? store_data[63:32] : store_data[31:0];
        wr_mask = write_word[2] ? 4'hF : 4'h0;
        wr_burst_ready = store_ready;
        store_pop = wr_take && store_high && !write_word[2];
      end
      MOVE_ENTRY: begin
        wr_data = write_word[0] ? entry_value[63:32] : entry_value[31:0];
        wr_mask = (write_word[2:1] == 2'd0) ? 4'h0 : 4'hF;
      end
      default: ;
    endcase
    if (state[P_DRAIN]) store_pop = store_valid;
  end

  always_comb begin
    stage_push = 1'b0;
    stage_data = {rd_data, read_low};
    if (rd_valid && read_word[0]) begin
      if (move == MOVE_STAGE_DATA) stage_push = 1'b1;
      if (move == MOVE_STAGE_SIDE && read_word[3:2] == 2'd0) stage_push = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid && move == MOVE_SIDE_LBA) begin
      if (read_word == 4'd0) side_lba[31:0] <= rd_data;
      if (read_word == 4'd1) side_lba[47:32] <= rd_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_low <= rd_data;
      if (move == MOVE_GROUP && read_word[0]) group_memory[read_word[3:1]] <= {rd_data, read_low};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_word <= '0;
      read_word <= '0;
      store_high <= 1'b0;
      reads_pending <= '0;
    end else if (state[P_MOVE]) begin
      write_word <= '0;
      read_word <= '0;
      store_high <= 1'b0;
      reads_pending <= '0;
    end else begin
      if (wr_take) begin
        write_word <= write_word + 3'd1;
        store_high <= !store_high;
      end
      if (rd_valid) read_word <= read_word + 4'd1;
      reads_pending <= reads_pending + (rd_issue ? 8'd8 : 8'd0) - (rd_valid ? 8'd1 : 8'd0);
    end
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
      clear_row <= '0;
      op <= CACHE_NOP;
      op_flag <= 1'b0;
      op_frame <= '0;
      op_lba <= '0;
      op_reserved <= 1'b0;
      op_home <= '0;
      frame_value <= '0;
      other_state <= FRAME_FREE;
      other_frame <= '0;
      scan_position <= '0;
      hole_position <= '0;
      scan_steps <= '0;
      scanned_home <= '0;
      scanned_valid <= 1'b0;
      scanned_match <= 1'b0;
      scanned_frame <= '0;
      home_distance <= '0;
      scan_distance <= '0;
      group_loaded <= 1'b0;
      group_number <= '0;
      found <= 1'b0;
      searched <= 1'b0;
      found_position <= '0;
      found_frame <= '0;
      insert_position <= '0;
      map_fault <= 1'b0;
      change_frame <= 1'b0;
      change_frame_value <= '0;
      change_other <= 1'b0;
      change_other_value <= '0;
      change_entry <= 1'b0;
      entry_position <= '0;
      entry_clear <= 1'b0;
      entry_move <= 1'b0;
      remove_entry <= 1'b0;
      reply_ok <= 1'b0;
      reply_frame <= '0;
      reply_value <= '0;
      reply_dropped <= 1'b0;
      reply_fault <= 1'b0;
      reply_status <= 1'b0;
      move <= MOVE_CLEAR;
      move_step <= '0;
      drain_count <= '0;
      cancelled <= 1'b0;
    end else begin
      if (core_down && !state[P_POWER_UP] && !walk_clear &&
          !state[P_CLEAR_MAP]) begin
        sweep_pending <= 1'b1;
      end
      if (core_down) cancelled <= 1'b1;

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
              clear_row <= '0;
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
          clear_row <= clear_row + 7'd1;
          if (clear_row == '1) begin
            reply_status <= 1'b1;
            state <= hot(P_RESPOND);
          end else begin
            state <= hot(P_MOVE);
          end
        end

        // take a command that needs more than the table
        state[P_IDLE]: begin
          reply_status <= 1'b0;
          reply_dropped <= 1'b0;
          reply_fault <= 1'b0;
          change_frame <= 1'b0;
          change_other <= 1'b0;
          change_entry <= 1'b0;
          entry_clear <= 1'b0;
          entry_move <= 1'b0;
          remove_entry <= 1'b0;
          found <= 1'b0;
          searched <= 1'b0;
          map_fault <= 1'b0;
          group_loaded <= 1'b0;
          cancelled <= core_down;
          if (sweep_pending && pipe_empty) begin
            sweep_pending <= 1'b0;
            walk_active <= 1'b1;
            aux_frame <= '0;
            state <= hot(P_WALK);
          end else if (fsm_take) begin
            op <= head_op;
            op_flag <= head_flag;
            op_frame <= head_frame;
            op_lba <= head_lba;
            op_reserved <= head_frame >= FRAME_BITS'(SECTOR_FRAMES);
            op_home <= map_home(head_lba);
            reply_frame <= head_frame;
            state <= hot(P_FRAME_WAIT);
          end
        end

        // the table value is selected and registered before it is used
        state[P_FRAME_WAIT]: state <= hot(P_FRAME_SELECT);

        state[P_FRAME_SELECT]: state <= hot(P_FRAME);

        // decide from the state of the command's frame, checked a cycle
        // earlier in frame_fits
        state[P_FRAME]: begin
          frame_value <= read_value_q;
          reply_value <= read_value_q;
          reply_ok <= 1'b0;
          state <= hot(P_RESPOND);
          if (op == CACHE_PROBE || op == CACHE_ALLOC_MEDIA) begin
            state <= hot(P_HOME);
          end else if (op == CACHE_ALLOC_HOST) begin
            state <= hot(P_ALLOC);
          end else if (!op_reserved) begin
            case (op)
              CACHE_STAGE: begin
                if (frame_fits) begin
                  move <= MOVE_STAGE_DATA;
                  move_step <= '0;
                  state <= hot(P_MOVE);
                end
              end
              CACHE_STORE: begin
                if (frame_fits) begin
                  move <= MOVE_STORE_DATA;
                  move_step <= '0;
                  state <= hot(P_MOVE);
                end else begin
                  drain_count <= '0;
                  state <= hot(P_DRAIN);
                end
              end
              CACHE_COMMIT, CACHE_FILL_DONE, CACHE_WB_DONE: if (frame_fits) state <= hot(P_HOME);
              CACHE_EVICT: begin
                if (frame_fits) begin
                  move <= MOVE_SIDE_LBA;
                  after_entry <= hot(P_EVICT_LBA);
                  state <= hot(P_MOVE);
                end
              end
              default: ;
            endcase
          end
        end

        // EVICT looks the frame up by the LBA its side record holds
        state[P_EVICT_LBA]: begin
          op_lba <= side_lba;
          op_home <= map_home(side_lba);
          state <= hot(P_HOME);
        end

        // Search the whole map for an entry that names the frame, for an
        // EVICT whose side record LBA does not lead to it (a fill cut before
        // its STORE leaves an older side record).
        state[P_FIND]: begin
          scanned_valid <= scanned.valid;
          scanned_match <= scanned.frame == op_frame;
          scanned_frame <= scanned.frame;
          if (!group_loaded || group_number != scan_position[14:3]) begin
            after_group <= hot(P_FIND);
            state <= hot(P_GROUP);
          end else begin
            state <= hot(P_FIND_CHECK);
          end
        end

        state[P_FIND_CHECK]: begin
          state <= hot(P_FIND);
          scan_position <= scan_position + 15'd1;
          if (scanned_valid && scanned_match) begin
            found <= 1'b1;
            found_position <= scan_position;
            found_frame <= op_frame;
            scan_position <= scan_position;
            state <= hot(P_LOOKED);
          end else if (scan_position == '1) begin
            state <= hot(P_LOOKED);
          end
        end

        // map lookup from the home entry of the LBA
        state[P_HOME]: begin
          scan_position <= op_home;
          scan_steps <= '0;
          state <= hot(P_SCAN);
        end

        // read the entry and compare its LBA, then act on it
        state[P_SCAN]: begin
          scanned_valid <= scanned.valid;
          scanned_match <= scanned.lba == op_lba;
          scanned_frame <= scanned.frame;
          if (!group_loaded || group_number != scan_position[14:3]) begin
            after_group <= hot(P_SCAN);
            state <= hot(P_GROUP);
          end else begin
            state <= hot(P_SCAN_CHECK);
          end
        end

        state[P_SCAN_CHECK]: begin
          state <= hot(P_SCAN);
          if (!scanned_valid) begin
            insert_position <= scan_position;
            state <= hot(P_LOOKED);
          end else if (scanned_match) begin
            found <= 1'b1;
            found_position <= scan_position;
            found_frame <= scanned_frame;
            aux_frame <= scanned_frame;
            state <= hot(P_LOOKED);
          end else if (scan_steps == 9'(SCAN_LIMIT - 1)) begin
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
          state <= hot(P_SHIFT);
        end

        state[P_SHIFT]: begin
          if (!scanned.valid) begin
            change_entry <= 1'b1;
            entry_position <= hole_position;
            entry_clear <= 1'b1;
            after_entry <= hot(P_RESPOND);
            move <= MOVE_ENTRY;
            state <= hot(P_MOVE);
          end else if (scan_steps == 9'(SCAN_LIMIT - 1)) begin
            reply_fault <= 1'b1;
            state <= hot(P_RESPOND);
          end else if (home_distance != 15'd0 && home_distance <= scan_distance) begin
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
            case (op)
              CACHE_PROBE: begin
                if (found) begin
                  state <= hot(P_OTHER_WAIT);
                end else begin
                  reply_frame <= NO_FRAME;
                  reply_value <= '0;
                  state <= hot(P_RESPOND);
                end
              end
              CACHE_ALLOC_MEDIA: begin
                if (found) state <= hot(P_OTHER_WAIT);
                else state <= hot(P_ALLOC);
              end
              CACHE_COMMIT: begin
                change_frame <= 1'b1;
                change_frame_value <= entry(frame_value.pins, FRAME_DIRTY);
                change_entry <= 1'b1;
                entry_position <= found ? found_position : insert_position;
                reply_ok <= 1'b1;
                reply_value <= entry(frame_value.pins, FRAME_DIRTY);
                if (found) state <= hot(P_OTHER_WAIT);
              end
              CACHE_FILL_DONE: begin
                change_frame <= 1'b1;
                reply_ok <= 1'b1;
                if (found && found_frame == op_frame) begin
                  change_frame_value <= entry(frame_value.pins, frame_state_t'(op_flag ? FRAME_VALID : FRAME_ERROR));
                  reply_value <= entry(frame_value.pins, frame_state_t'(op_flag ? FRAME_VALID : FRAME_ERROR));
                end else begin
                  change_frame_value <= released(frame_value.pins);
                  reply_value <= released(frame_value.pins);
                  reply_dropped <= 1'b1;
                end
              end
              CACHE_WB_DONE: begin
                change_frame <= 1'b1;
                reply_ok <= 1'b1;
                if (found && found_frame == op_frame) begin
                  change_frame_value <= entry(frame_value.pins, frame_state_t'(op_flag ? FRAME_VALID : FRAME_DIRTY));
                  reply_value <= entry(frame_value.pins, frame_state_t'(op_flag ? FRAME_VALID : FRAME_DIRTY));
                end else begin
                  change_frame_value <= released(frame_value.pins);
                  reply_value <= released(frame_value.pins);
                end
              end
              CACHE_EVICT: begin
                change_frame <= 1'b1;
                change_frame_value <= entry(6'd0, FRAME_FREE);
                reply_value <= entry(6'd0, FRAME_FREE);
                reply_ok <= 1'b1;
                if (found && found_frame == op_frame) begin
                  remove_entry <= 1'b1;
                end else if (!searched) begin
                  change_frame <= 1'b0;
                  reply_ok <= 1'b0;
                  searched <= 1'b1;
                  found <= 1'b0;
                  scan_position <= '0;
                  state <= hot(P_FIND);
                end
              end
              default: state <= hot(P_RESPOND);
            endcase
          end
        end

        state[P_OTHER_WAIT]: state <= hot(P_OTHER_SELECT);

        state[P_OTHER_SELECT]: state <= hot(P_OTHER);

        // the frame the map held for the LBA
        state[P_OTHER]: begin
          other_state <= read_value_q.state;
          reply_frame <= other_frame;
          state <= hot(P_APPLY_FRAME);
          case (op)
            CACHE_PROBE: begin
              reply_value <= read_value_q;
              reply_ok <= 1'b1;
              if (op_flag) begin
                if (read_value_q.pins == '1) begin
                  reply_ok <= 1'b0;
                end else begin
                  change_other <= 1'b1;
                  change_other_value <= entry(read_value_q.pins + 1'b1, read_value_q.state);
                  reply_value <= entry(read_value_q.pins + 1'b1, read_value_q.state);
                end
              end
            end
            CACHE_ALLOC_MEDIA: begin
              reply_value <= read_value_q;
              reply_ok <= 1'b0;
              state <= hot(P_RESPOND);
            end
            CACHE_COMMIT: begin
              reply_frame <= op_frame;
              if (read_value_q.state == FRAME_VALID || read_value_q.state == FRAME_DIRTY ||
                  read_value_q.state == FRAME_ERROR) begin
                change_other <= 1'b1;
                change_other_value <= released(read_value_q.pins);
              end
            end
            default: state <= hot(P_RESPOND);
          endcase
        end

        // take a free frame, checking that it is still free
        state[P_ALLOC]: begin
          if (free_ready) begin
            other_frame <= free_frame;
            aux_frame <= free_frame;
            state <= hot(P_ALLOC_READ);
          end else if (frames_free == '0) begin
            reply_ok <= 1'b0;
            reply_frame <= NO_FRAME;
            reply_value <= '0;
            state <= hot(P_RESPOND);
          end
        end

        state[P_ALLOC_READ]: state <= hot(P_ALLOC_WAIT);

        state[P_ALLOC_WAIT]: state <= hot(P_ALLOC_SELECT);

        state[P_ALLOC_SELECT]: state <= hot(P_ALLOC_CHECK);

        state[P_ALLOC_CHECK]: begin
          if (read_value_q.state != FRAME_FREE) begin
            state <= hot(P_ALLOC);
          end else begin
            op_frame <= other_frame;
            frame_value <= read_value_q;
            reply_frame <= other_frame;
            reply_ok <= 1'b1;
            change_frame <= 1'b1;
            state <= hot(P_APPLY_FRAME);
            if (op == CACHE_ALLOC_MEDIA) begin
              change_frame_value <= entry(PIN_BITS'(op_flag), FRAME_FILL_MEDIA);
              reply_value <= entry(PIN_BITS'(op_flag), FRAME_FILL_MEDIA);
              change_entry <= 1'b1;
              entry_position <= insert_position;
            end else begin
              change_frame_value <= entry(6'd0, FRAME_FILL_HOST);
              reply_value <= entry(6'd0, FRAME_FILL_HOST);
            end
          end
        end

        // write the changes: frame, other frame, map entry, removal
        state[P_APPLY_FRAME]: state <= hot(P_APPLY_OTHER);

        state[P_APPLY_OTHER]: begin
          if (change_entry) begin
            move <= MOVE_ENTRY;
            after_entry <= hot(P_RESPOND);
            state <= hot(P_MOVE);
          end else if (remove_entry) begin
            hole_position <= found_position;
            scan_position <= found_position + 15'd1;
            scan_steps <= '0;
            state <= hot(P_SHIFT_HOME);
          end else begin
            state <= hot(P_RESPOND);
          end
        end

        // one SDRAM request
        state[P_MOVE]: begin
          if (req_ready) state <= hot(P_MOVE_WAIT);
          else if (data_move && (cancelled || core_down)) state <= hot(P_IDLE);
        end

        state[P_MOVE_WAIT]: begin
          if (req_done) state <= hot(P_ENTRY_WAIT);
        end

        // wait for read data still in flight, then go on
        state[P_ENTRY_WAIT]: begin
          if (reads_pending == 0) begin
            case (move)
              MOVE_STAGE_DATA: begin
                move_step <= move_step + 2'd1;
                if (move_step == 2'd1) move <= MOVE_STAGE_SIDE;
                state <= (cancelled || core_down) ? hot(P_IDLE) : hot(P_MOVE);
              end
              MOVE_STORE_DATA: begin
                move_step <= move_step + 2'd1;
                if (move_step == 2'd1) move <= MOVE_STORE_SIDE;
                state <= (cancelled || core_down) ? hot(P_IDLE) : hot(P_MOVE);
              end
              MOVE_STAGE_SIDE, MOVE_STORE_SIDE: begin
                reply_ok <= 1'b1;
                state <= (cancelled || core_down) ? hot(P_IDLE) : hot(P_RESPOND);
              end
              MOVE_GROUP: begin
                group_loaded <= 1'b1;
                state <= after_entry;
              end
              default: state <= after_entry;
            endcase
          end
        end

        // a refused STORE still empties its data from the FIFO
        state[P_DRAIN]: begin
          if (core_down) begin
            state <= hot(P_IDLE);
          end else if (store_valid) begin
            drain_count <= drain_count + 10'd1;
            if (drain_count == 10'(SIDE_WORD_GUARD)) state <= hot(P_RESPOND);
          end
        end

        state[P_RESPOND]: begin
          if (core_down && !reply_status) begin
            state <= hot(P_IDLE);
          end else if (rsp_level < 5'(RSP_DEPTH) || core_down) begin
            state <= hot(P_IDLE);
          end
        end

        default: state <= hot(P_IDLE);
      endcase

    end
  end

  assign cmd_pop = fast_issue || fsm_take;

  // ---------------------------------------------------------------------
  // responses, in command order

  logic fast_push;
  logic fast_reply_ok;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fast_push <= 1'b0;
      fast_reply_ok <= 1'b0;
    end else begin
      fast_push <= fast_exec && !walk_exec;
      fast_reply_ok <= fast_ok;
    end
  end

  assign rsp_push = fast_push || (state[P_RESPOND] && !core_down && rsp_level < 5'(RSP_DEPTH));

  // a refused fast op leaves the value as it was, so late_value answers both
  always_comb begin
    if (fast_push) begin
      rsp_data = {1'b0, 1'b0, 1'b0, fast_reply_ok, late_value, late_frame,
                  frames_free, frames_dirty};
    end else begin
      rsp_data = {reply_status, reply_dropped, reply_fault, reply_ok, reply_value,
                  reply_frame, frames_free, frames_dirty};
    end
  end

endmodule
