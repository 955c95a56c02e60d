// SDRAM model, 512 Mbit x32 SDR

`timescale 1ps / 1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */

package sdram_checks;

  // checks, counted by kind
  typedef enum int {
    CHECK_STARTUP,
    CHECK_INIT,
    CHECK_STATE,
    CHECK_TRCD,
    CHECK_TRP,
    CHECK_TRAS,
    CHECK_TRC,
    CHECK_TRRD,
    CHECK_TWR,
    CHECK_TMRD,
    CHECK_TRFC,
    CHECK_REFRESH,
    CHECK_MODE,
    CHECK_CLOCK,
    CHECK_SETUP,
    CHECK_BUS,
    CHECK_KINDS
  } check_t;

  function automatic string check_name(check_t kind);
    case (kind)
      CHECK_STARTUP: return "start-up";
      CHECK_INIT:    return "init sequence";
      CHECK_STATE:   return "bank state";
      CHECK_TRCD:    return "tRCD";
      CHECK_TRP:     return "tRP";
      CHECK_TRAS:    return "tRAS";
      CHECK_TRC:     return "tRC";
      CHECK_TRRD:    return "tRRD";
      CHECK_TWR:     return "tWR";
      CHECK_TMRD:    return "tMRD";
      CHECK_TRFC:    return "tRFC";
      CHECK_REFRESH: return "refresh";
      CHECK_MODE:    return "mode register";
      CHECK_CLOCK:   return "clock period";
      CHECK_SETUP:   return "input setup or hold";
      CHECK_BUS:     return "data bus";
      default:       return "other";
    endcase
  endfunction

endpackage

module sdram_model
  import sdram_checks::*;
#(
  // part figures in ps, assumed for a typical 512 Mbit x32 part at 125 MHz
  parameter real T_RCD     = 18_000,
  parameter real T_RP      = 18_000,
  parameter real T_RAS     = 42_000,
  parameter real T_RAS_MAX = 100.0e6,
  parameter real T_RC      = 60_000,
  parameter real T_RRD     = 12_000,
  parameter real T_RFC     = 60_000,
  parameter real T_REFI    = 7_812_500,
  parameter real T_RETAIN  = 64.0e9,
  parameter real T_STARTUP = 200.0e6,
  parameter real T_CK_CL2  = 10_000,
  parameter real T_CK_CL3  = 7_500,
  parameter real T_IS      = 1_500,
  parameter real T_IH      = 800,
  parameter real T_AC_CL2  = 6_000,
  parameter real T_AC_CL3  = 5_400,
  parameter real T_OH      = 2_500,
  parameter real T_LZ      = 1_000,
  parameter real T_HZ      = 5_400,
  parameter int  T_WR_CLOCKS  = 2,
  parameter int  T_MRD_CLOCKS = 2,
  // refreshes that may be owed at any time before the rate check fires
  parameter int  REFRESH_DEBT = 8,
  // round trip of the board and pads that the simulation leaves out
  parameter real BOARD_DELAY = 4_000,
  // unwritten words read as a pattern of their address instead of zero
  parameter bit  UNWRITTEN_PATTERN = 1'b1
) (
  input  logic        sd_clk,
  input  logic        sd_cke,
  input  logic        sd_cs_n,
  input  logic        sd_ras_n,
  input  logic        sd_cas_n,
  input  logic        sd_we_n,
  input  logic [1:0]  sd_ba,
  input  logic [12:0] sd_a,
  input  logic [3:0]  sd_dqm,
  inout  wire  [31:0] sd_dq
);

  localparam int BANKS = 4;
  localparam int ROWS = 8192;
  localparam int COLUMNS = 512;

  int check_count [CHECK_KINDS];
  int violations = 0;
  int reported = 0;

  // traffic counters for the testbench
  longint activates = 0;
  longint reads = 0;
  longint writes = 0;
  longint words_read = 0;
  longint words_written = 0;
  longint refreshes = 0;
  longint resets_seen = 0;

  function automatic void fail(check_t kind, string message);
    check_count[kind]++;
    violations++;
    reported++;
    if (reported <= 50)
      $display("sdram_model: ERROR at %0.3f ns: %s: %s", $realtime / 1000.0, check_name(kind), message);
    else if (reported == 51)
      $display("sdram_model: further errors are counted but not printed");
  endfunction

  function automatic int check_total(check_t kind);
    return check_count[kind];
  endfunction

  // sparse storage, word address {bank, row, column}
  logic [31:0] memory [bit [23:0]];

  function automatic bit [23:0] word_address(logic [1:0] bank, logic [12:0] row, logic [8:0] column);
    return {bank, row, column};
  endfunction

  function automatic logic [31:0] stored(bit [23:0] address);
    if (memory.exists(address)) return memory[address];
    if (!UNWRITTEN_PATTERN) return '0;
    return {address[7:0], address[23:0]} ^ 32'h6A09_E667;
  endfunction

  // backdoor access for scenarios
  function automatic logic [31:0] peek(bit [23:0] address);
    return stored(address);
  endfunction

  function automatic void poke(bit [23:0] address, logic [31:0] data);
    memory[address] = data;
  endfunction

  // mode register
  int  cas_latency = 3;
  int  burst_length = 1;
  bit  full_page = 1'b0;
  bit  interleaved = 1'b0;
  bit  single_write = 1'b0;

  // bank state
  bit          bank_active [BANKS];
  logic [12:0] bank_row [BANKS];
  real         bank_activated [BANKS];
  real         bank_closed [BANKS];
  int          bank_written_cycle [BANKS];
  bit          bank_auto_close [BANKS];
  int          bank_close_cycle [BANKS];

  // power-up and refresh
  typedef enum int {
    INIT_WAIT,
    INIT_PRECHARGE,
    INIT_REFRESH,
    INIT_DONE
  } init_t;

  init_t init_state = INIT_WAIT;
  bit    startup_started = 1'b0;
  real   startup_time = 0;
  int    init_refreshes = 0;
  real   ready_time = 0;
  longint refreshes_since_ready = 0;
  bit    debt_reported = 1'b0;
  real   row_refreshed [ROWS];
  int    refresh_row = 0;
  real   last_refresh = -1.0e18;
  int    last_mode_cycle = -1000;
  real   last_activate = -1.0e18;

  function automatic bit initialised();
    return init_state == INIT_DONE;
  endfunction

  // clock
  int  cycle = 0;
  real last_edge = -1.0e18;
  bit  cke_sampled = 1'b0;

  // bursts: the read that runs now, the one it cut, and the write
  typedef struct {
    bit          valid;
    logic [1:0]  bank;
    logic [12:0] row;
    logic [8:0]  column;
    int          first;
    int          length;
    int          stop;
  } burst_t;

  localparam int READ_QUEUE = 8;

  burst_t read_queue [READ_QUEUE];
  int     read_newest = 0;
  burst_t write_now;
  logic [3:0] dqm_history [4];

  // column of beat n of a burst
  function automatic logic [8:0] beat_column(logic [8:0] start, int beat);
    logic [8:0] offset;
    logic [8:0] block;
    if (full_page) return start + 9'(beat);
    block = 9'(burst_length - 1);
    if (interleaved) offset = (start & block) ^ 9'(beat);
    else offset = ((start & block) + 9'(beat)) & block;
    return (start & ~block) | offset;
  endfunction

  function automatic bit beat_of(burst_t burst, int at, output bit [23:0] address);
    int beat;
    address = '0;
    if (!burst.valid || at < burst.first || at >= burst.stop) return 1'b0;
    beat = at - burst.first;
    if (beat >= burst.length) return 1'b0;
    address = word_address(burst.bank, burst.row, beat_column(burst.column, beat));
    return 1'b1;
  endfunction

  // read beat captured at edge number at; the newest burst that has started wins
  function automatic bit read_beat(int at, output bit [23:0] address);
    address = '0;
    for (int age = 0; age < READ_QUEUE; age++) begin
      int slot;
      slot = (read_newest - age) & (READ_QUEUE - 1);
      if (read_queue[slot].valid && at >= read_queue[slot].first) return beat_of(read_queue[slot], at, address);
    end
    return 1'b0;
  endfunction

  // data pins, driven only for reads
  logic [31:0] drive_data = '0;
  logic        drive_on = 1'b0;

  assign sd_dq = drive_on ? drive_data : 'z;

  // input change times, checked at the next edge so that an asynchronous
  // reset of the pads, which also drops CKE, is not taken for a hold error
  real command_changed = 0;
  real command_after_edge = 1.0e18;
  real data_changed = 0;
  real data_after_edge = 1.0e18;
  bit  data_sampled = 1'b0;

  always @(sd_cke or sd_cs_n or sd_ras_n or sd_cas_n or sd_we_n or sd_ba or sd_a or sd_dqm) begin
    command_changed = $realtime;
    if ($realtime - last_edge < command_after_edge) command_after_edge = $realtime - last_edge;
  end

  always @(sd_dq) begin
    if (!drive_on) begin
      data_changed = $realtime;
      if ($realtime - last_edge < data_after_edge) data_after_edge = $realtime - last_edge;
    end
  end

  // Drive the read beats of the next edge. Every time is shifted by the board
  // round trip, and between the hold of one beat and the access time of the
  // next the pins carry a wrong word, so a capture outside the window fails.
  task automatic drive_window(bit this_beat, bit next_beat, logic [31:0] next_data, real access);
    real elapsed;
    logic [31:0] scrambled;
    scrambled = next_data ^ ($urandom() | 32'h1);
    elapsed = 0;
    #(BOARD_DELAY);
    if (next_beat && !this_beat) begin
      #(T_LZ);
      elapsed = T_LZ;
      drive_data = scrambled;
      drive_on = 1'b1;
    end
    if (this_beat) begin
      #(T_OH - elapsed);
      elapsed = T_OH;
      drive_data = scrambled;
    end
    if (next_beat) begin
      #(access - elapsed);
      drive_data = next_data;
    end else if (this_beat) begin
      #(T_HZ - elapsed);
      drive_on = 1'b0;
    end
  endtask

  // power-up state, also after the controller drops CKE
  task automatic restart(string reason);
    if (init_state == INIT_DONE) begin
      resets_seen++;
      $display("sdram_model: %0.3f ns: %s, contents dropped, init sequence expected",
               $realtime / 1000.0, reason);
      memory.delete();
    end
    init_state = INIT_WAIT;
    startup_started = 1'b0;
    init_refreshes = 0;
    debt_reported = 1'b0;
    for (int k = 0; k < READ_QUEUE; k++) read_queue[k].valid = 1'b0;
    write_now.valid = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      bank_active[b] = 1'b0;
      bank_auto_close[b] = 1'b0;
    end
  endtask

  initial begin
    for (int k = 0; k < CHECK_KINDS; k++) check_count[k] = 0;
    for (int b = 0; b < BANKS; b++) begin
      bank_active[b] = 1'b0;
      bank_row[b] = '0;
      bank_activated[b] = -1.0e18;
      bank_closed[b] = -1.0e18;
      bank_written_cycle[b] = -1000;
      bank_auto_close[b] = 1'b0;
      bank_close_cycle[b] = 0;
    end
    for (int r = 0; r < ROWS; r++) row_refreshed[r] = 0;
    for (int k = 0; k < 4; k++) dqm_history[k] = '1;
    for (int k = 0; k < READ_QUEUE; k++) read_queue[k] = '{default: '0};
    write_now = '{default: '0};
  end

  // close a bank whose auto-precharge has started
  task automatic settle_banks();
    for (int b = 0; b < BANKS; b++) begin
      if (bank_auto_close[b] && cycle >= bank_close_cycle[b]) begin
        bank_auto_close[b] = 1'b0;
        bank_active[b] = 1'b0;
        bank_closed[b] = $realtime;
      end
    end
  endtask

  function automatic bit all_idle();
    for (int b = 0; b < BANKS; b++)
      if (bank_active[b] || bank_auto_close[b]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic real latest_close();
    real latest = -1.0e18;
    for (int b = 0; b < BANKS; b++)
      if (bank_closed[b] > latest) latest = bank_closed[b];
    return latest;
  endfunction

  task automatic check_gap(check_t kind, real since, real minimum, string what);
    if ($realtime - since < minimum)
      fail(kind, $sformatf("%s %0.0f ps apart, %0.0f ps needed", what, $realtime - since, minimum));
  endtask

  // close a bank by PRECHARGE
  task automatic precharge_bank(int b);
    if (bank_auto_close[b]) begin
      fail(CHECK_STATE, $sformatf("PRECHARGE of bank %0d during its auto-precharge", b));
      return;
    end
    if (!bank_active[b]) return;
    if ($realtime - bank_activated[b] < T_RAS)
      fail(CHECK_TRAS, $sformatf("bank %0d closed %0.0f ps after ACTIVE", b, $realtime - bank_activated[b]));
    if ($realtime - bank_activated[b] > T_RAS_MAX)
      fail(CHECK_TRAS, $sformatf("bank %0d open for %0.0f ns", b, ($realtime - bank_activated[b]) / 1000.0));
    if (cycle - bank_written_cycle[b] < T_WR_CLOCKS)
      fail(CHECK_TWR, $sformatf("bank %0d closed %0d clocks after write data", b, cycle - bank_written_cycle[b]));
    bank_active[b] = 1'b0;
    bank_closed[b] = $realtime;
  endtask

  // stop the read output from an edge on
  task automatic cut_read(int stop);
    for (int k = 0; k < READ_QUEUE; k++)
      if (read_queue[k].valid && read_queue[k].stop > stop) read_queue[k].stop = stop;
  endtask

  task automatic cut_read_bank(bit all, logic [1:0] bank, int stop);
    for (int k = 0; k < READ_QUEUE; k++)
      if (read_queue[k].valid && (all || read_queue[k].bank == bank) && read_queue[k].stop > stop)
        read_queue[k].stop = stop;
  endtask

  task automatic cut_write();
    write_now.valid = 1'b0;
  endtask

  // take the write data of this edge
  task automatic write_beat();
    bit [23:0]   address;
    logic [31:0] word;
    int          b;
    if (!beat_of(write_now, cycle, address)) return;
    if ($realtime - data_changed < T_IS)
      fail(CHECK_SETUP, $sformatf("write data changed %0.0f ps before the clock edge", $realtime - data_changed));
    data_sampled = 1'b1;
    word = stored(address);
    for (int i = 0; i < 4; i++)
      if (!sd_dqm[i]) word[8*i +: 8] = sd_dq[8*i +: 8];
    memory[address] = word;
    words_written++;
    b = int'(address[23:22]);
    bank_written_cycle[b] = cycle;
    if (cycle - write_now.first == write_now.length - 1) write_now.valid = 1'b0;
  endtask

  // one clock edge
  always @(posedge sd_clk) begin : clock_edge
    logic [3:0]  command;
    bit [23:0]   address;
    bit          this_beat;
    bit          next_beat;
    logic [31:0] next_data;
    bit [23:0]   next_address;
    real         period;
    real         access;
    bit          running;

    period = $realtime - last_edge;
    cycle++;

    // a stopped clock means the controller lost its clock and starts again
    if (init_state == INIT_DONE && period > 1_000_000)
      restart($sformatf("clock stopped for %0.0f ns", period / 1000.0));

    // check inputs only between two edges that both see CKE high
    running = sd_cke && cke_sampled && startup_started;
    if (running && $realtime - command_changed < T_IS)
      fail(CHECK_SETUP, $sformatf("command pins changed %0.0f ps before the clock edge", $realtime - command_changed));
    if (running && command_after_edge < T_IH)
      fail(CHECK_SETUP, $sformatf("command pins changed %0.0f ps after the clock edge", command_after_edge));
    if (running && data_sampled && data_after_edge < T_IH)
      fail(CHECK_SETUP, $sformatf("write data changed %0.0f ps after the clock edge", data_after_edge));
    command_after_edge = 1.0e18;
    data_after_edge = 1.0e18;
    data_sampled = 1'b0;
    last_edge = $realtime;

    if (init_state == INIT_DONE && running && period < (cas_latency == 2 ? T_CK_CL2 : T_CK_CL3))
      fail(CHECK_CLOCK, $sformatf("period %0.0f ps is below tCK for CL%0d", period, cas_latency));

    dqm_history[cycle & 3] = sd_dqm;
    settle_banks();

    // CKE low: the controller is in reset, every command is ignored
    cke_sampled = sd_cke;
    if (!sd_cke) begin
      if (init_state == INIT_DONE) restart("CKE low");
      drive_on = 1'b0;
    end else begin
      if (!startup_started) begin
        startup_started = 1'b1;
        startup_time = $realtime;
      end
      if (init_state == INIT_WAIT && $realtime - startup_time >= T_STARTUP) init_state = INIT_PRECHARGE;

      // the command comes first, because a command that cuts a write burst
      // also drops the data word on this edge
      command = {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n};
      if (command[3] == 1'b0 && command != 4'b0111) decode(command);
      write_beat();
    end

    // read output for the next edge
    this_beat = read_beat(cycle, address) && !dqm_mask(cycle);
    next_beat = read_beat(cycle + 1, next_address) && !dqm_mask(cycle + 1) && cke_sampled;
    next_data = next_beat ? stored(next_address) : '0;
    if (this_beat) words_read++;
    access = cas_latency == 2 ? T_AC_CL2 : T_AC_CL3;
    if (this_beat || next_beat)
      fork
        drive_window(this_beat, next_beat, next_data, access);
      join_none
  end

  // a beat is masked when DQM was high two edges before it; the mask of the
  // next edge is the one sampled at the previous edge
  function automatic bit dqm_mask(int at);
    return dqm_history[(at - 2) & 3] == 4'hF;
  endfunction

  // commands
  task automatic decode(logic [3:0] command);
    int b;
    b = int'(sd_ba);

    // nothing but NOP and DESELECT before the start-up time; the command is ignored
    if (init_state == INIT_WAIT) begin
      fail(CHECK_STARTUP, $sformatf("command %b %0.0f ns into the %0.0f ns start-up", command,
           ($realtime - startup_time) / 1000.0, T_STARTUP / 1000.0));
      return;
    end

    // tMRD covers every command after a mode register write
    if (cycle - last_mode_cycle < T_MRD_CLOCKS)
      fail(CHECK_TMRD, $sformatf("command %0d clocks after the mode register write", cycle - last_mode_cycle));

    case (command)
      // ACTIVE
      4'b0011: begin
        if (init_state != INIT_DONE) fail(CHECK_INIT, "ACTIVE before the mode register is set");
        if (bank_active[b] || bank_auto_close[b]) begin
          fail(CHECK_STATE, $sformatf("ACTIVE to open bank %0d", b));
          return;
        end
        check_gap(CHECK_TRP, bank_closed[b], T_RP, $sformatf("PRECHARGE and ACTIVE of bank %0d", b));
        check_gap(CHECK_TRC, bank_activated[b], T_RC, $sformatf("two ACTIVEs of bank %0d", b));
        check_gap(CHECK_TRRD, last_activate, T_RRD, "ACTIVEs of two banks");
        check_gap(CHECK_TRFC, last_refresh, T_RFC, "REFRESH and ACTIVE");
        bank_active[b] = 1'b1;
        bank_row[b] = sd_a;
        bank_activated[b] = $realtime;
        last_activate = $realtime;
        activates++;
      end

      // READ and WRITE, A10 selects auto-precharge
      4'b0101, 4'b0100: begin
        bit write;
        burst_t burst;
        bit [23:0] pending;
        string name;
        write = command == 4'b0100;
        if (write) name = "WRITE";
        else name = "READ";
        if (!bank_active[b] || bank_auto_close[b]) begin
          fail(CHECK_STATE, $sformatf("%s to bank %0d, which is not open", name, b));
          return;
        end
        check_gap(CHECK_TRCD, bank_activated[b], T_RCD, $sformatf("ACTIVE and %s of bank %0d", name, b));
        if ($realtime - row_refreshed[bank_row[b]] > T_RETAIN)
          fail(CHECK_REFRESH, $sformatf("row %0d used after it lost its data", bank_row[b]));
        burst.valid = 1'b1;
        burst.bank = sd_ba;
        burst.row = bank_row[b];
        burst.column = sd_a[8:0];
        burst.length = full_page ? 32'h7FFF_FFFF : burst_length;
        if (write && single_write) burst.length = 1;
        burst.stop = 32'h7FFF_FFFF;
        cut_write();
        if (write) begin
          // the last read beat before the write data and the first beat in
          // its place must be masked, or both sides drive the pins
          if ((read_beat(cycle - 1, pending) && !dqm_mask(cycle - 1)) ||
              (read_beat(cycle, pending) && !dqm_mask(cycle)))
            fail(CHECK_BUS, "WRITE while read data is still on the pins");
          cut_read(cycle);
          burst.first = cycle;
          write_now = burst;
          writes++;
        end else begin
          cut_read(cycle + cas_latency);
          burst.first = cycle + cas_latency;
          read_newest = (read_newest + 1) & (READ_QUEUE - 1);
          read_queue[read_newest] = burst;
          reads++;
        end
        if (sd_a[10]) begin
          bank_auto_close[b] = 1'b1;
          if (full_page) fail(CHECK_MODE, "auto-precharge with a full-page burst");
          if (write) bank_close_cycle[b] = cycle + burst.length - 1 + T_WR_CLOCKS;
          else bank_close_cycle[b] = cycle + burst.length;
        end
      end

      // PRECHARGE, A10 for all banks
      4'b0010: begin
        if (sd_a[10]) begin
          for (int k = 0; k < BANKS; k++) precharge_bank(k);
          if (init_state == INIT_PRECHARGE) init_state = INIT_REFRESH;
        end else begin
          precharge_bank(b);
        end
        cut_read_bank(sd_a[10], sd_ba, cycle + cas_latency);
        if (write_now.valid && (sd_a[10] || write_now.bank == sd_ba)) cut_write();
      end

      // BURST TERMINATE
      4'b0110: begin
        cut_read(cycle + cas_latency);
        cut_write();
      end

      // AUTO REFRESH
      4'b0001: begin
        if (init_state == INIT_PRECHARGE)
          fail(CHECK_INIT, "REFRESH before the first PRECHARGE ALL");
        if (!all_idle()) fail(CHECK_STATE, "REFRESH with a bank open");
        check_gap(CHECK_TRP, latest_close(), T_RP, "PRECHARGE and REFRESH");
        check_gap(CHECK_TRFC, last_refresh, T_RFC, "two REFRESHes");
        if (init_state == INIT_DONE && $realtime - row_refreshed[refresh_row] > T_RETAIN)
          fail(CHECK_REFRESH, $sformatf("row %0d refreshed after %0.3f ms", refresh_row,
               ($realtime - row_refreshed[refresh_row]) / 1.0e9));
        row_refreshed[refresh_row] = $realtime;
        refresh_row = (refresh_row + 1) % ROWS;
        last_refresh = $realtime;
        refreshes++;
        if (init_state == INIT_REFRESH) init_refreshes++;
        if (init_state == INIT_DONE) refreshes_since_ready++;
      end

      // LOAD MODE REGISTER
      4'b0000: begin
        if (!all_idle()) fail(CHECK_STATE, "mode register write with a bank open");
        if (init_state == INIT_PRECHARGE || (init_state == INIT_REFRESH && init_refreshes < 2))
          fail(CHECK_INIT, $sformatf("mode register written after %0d refreshes of the init sequence",
               init_refreshes));
        check_gap(CHECK_TRP, latest_close(), T_RP, "PRECHARGE and mode register write");
        check_gap(CHECK_TRFC, last_refresh, T_RFC, "REFRESH and mode register write");
        load_mode(sd_ba, sd_a);
        last_mode_cycle = cycle;
        if (init_state != INIT_DONE) begin
          init_state = INIT_DONE;
          ready_time = $realtime;
          refreshes_since_ready = 0;
          for (int r = 0; r < ROWS; r++) row_refreshed[r] = $realtime;
          $display("sdram_model: %0.3f ns: initialised, CL%0d, burst %0s", $realtime / 1000.0,
                   cas_latency, full_page ? "full page" : $sformatf("%0d", burst_length));
        end
      end

      default: fail(CHECK_STATE, $sformatf("reserved command %b", command));
    endcase
  endtask

  task automatic load_mode(logic [1:0] bank, logic [12:0] mode);
    if (bank != 2'b00) fail(CHECK_MODE, "BA not zero in a mode register write");
    if (mode[12:10] != 3'b000 || mode[8:7] != 2'b00)
      fail(CHECK_MODE, $sformatf("reserved mode bits set in %h", mode));
    case (mode[6:4])
      3'b010: cas_latency = 2;
      3'b011: cas_latency = 3;
      default: fail(CHECK_MODE, $sformatf("CAS latency code %b", mode[6:4]));
    endcase
    full_page = 1'b0;
    case (mode[2:0])
      3'b000: burst_length = 1;
      3'b001: burst_length = 2;
      3'b010: burst_length = 4;
      3'b011: burst_length = 8;
      3'b111: begin
        burst_length = COLUMNS;
        full_page = 1'b1;
      end
      default: fail(CHECK_MODE, $sformatf("burst length code %b", mode[2:0]));
    endcase
    interleaved = mode[3];
    if (full_page && interleaved) fail(CHECK_MODE, "interleaved full-page burst");
    single_write = mode[9];
  endtask

  // refresh rate: the refreshes owed since initialisation
  always @(posedge sd_clk) begin : refresh_rate
    longint owed;
    if (init_state == INIT_DONE && cke_sampled) begin
      owed = longint'(($realtime - ready_time) / T_REFI);
      if (owed - refreshes_since_ready > longint'(REFRESH_DEBT)) begin
        if (!debt_reported)
          fail(CHECK_REFRESH, $sformatf("%0d refreshes owed, at most %0d may be postponed",
               owed - refreshes_since_ready, REFRESH_DEBT));
        debt_reported = 1'b1;
      end else begin
        debt_reported = 1'b0;
      end
    end
  end

  // summary for the testbench
  function automatic void report();
    $display("sdram_model: %0d activates, %0d reads, %0d writes, %0d refreshes, %0d violations",
             activates, reads, writes, refreshes, violations);
    for (int k = 0; k < CHECK_KINDS; k++)
      if (check_count[k] != 0) $display("sdram_model:   %s: %0d", check_name(check_t'(k)), check_count[k]);
  endfunction

endmodule
