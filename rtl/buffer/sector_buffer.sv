// Banked sector buffer

module sector_buffer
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

  // slot pool
  input  logic [BUF_ALLOCATORS-1:0]       alloc_req,
  output logic [BUF_ALLOCATORS-1:0]       alloc_gnt,
  output logic [4:0]                      alloc_slot,
  input  logic [BUF_ALLOCATORS-1:0]       release_req,
  input  logic [BUF_ALLOCATORS-1:0][4:0]  release_slot,

  // shared write bus
  input  logic [BUF_WRITERS-1:0]          wr_req,
  input  logic [BUF_WRITERS-1:0][4:0]     wr_slot,
  input  logic [BUF_WRITERS-1:0][9:0]     wr_addr,
  input  logic [BUF_WRITERS-1:0][63:0]    wr_data,
  output logic [BUF_WRITERS-1:0]          wr_gnt,

  // shared read bus
  input  logic [BUF_READERS-1:0]          rd_req,
  input  logic [BUF_READERS-1:0][4:0]     rd_slot,
  input  logic [BUF_READERS-1:0][9:0]     rd_addr,
  output logic [BUF_READERS-1:0]          rd_gnt,
  output logic [BUF_READERS-1:0]          rd_valid,
  output logic [63:0]                     rd_data
);

  // The access port waits this many cycles for an idle bus cycle and then
  // takes one, so that a register access always answers within 16 cycles.
  localparam int ACCESS_PATIENCE = 8;
  localparam int LAST_WORD = SIDE_WORD_GUARD;

  localparam logic [15:0] REG_SLOTS_FREE     = 16'h0000;
  localparam logic [15:0] REG_SLOTS_HELD     = 16'h0004;
  localparam logic [15:0] REG_ACCESS_ADDRESS = 16'h0008;
  localparam logic [15:0] REG_ACCESS_LOW     = 16'h000C;
  localparam logic [15:0] REG_ACCESS_HIGH    = 16'h0010;
  localparam logic [15:0] REG_OWNERSHIP      = 16'h0014;

  // Round robin: client i is granted when it requests and none of the
  // clients ahead of it does.
  function automatic logic [3:0] grant_from(input logic [3:0] request, input logic [15:0] ahead);
    logic [3:0] grant;
    for (int i = 0; i < 4; i++) grant[i] = request[i] && !(|(request & ahead[i * 4 +: 4]));
    return grant;
  endfunction

  // masks after a grant to client last: counting from the client after it,
  // client j is ahead of client i when it comes first
  function automatic logic [15:0] ahead_after(input logic [1:0] last);
    logic [15:0] ahead;
    ahead = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (2'(2'(j) - last - 2'd1) < 2'(2'(i) - last - 2'd1)) ahead[i * 4 + j] = 1'b1;
      end
    end
    return ahead;
  endfunction

  // index of a one-hot choice, from its upper three bits
  function automatic logic [1:0] index_of(input logic [3:1] onehot);
    return {onehot[3] || onehot[2], onehot[3] || onehot[1]};
  endfunction

  function automatic logic [1:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [1:0] pick;
    pick = last;
    for (int step = 4; step >= 1; step--) begin
      if (request[2'(last + 2'(step))]) pick = 2'(last + 2'(step));
    end
    return pick;
  endfunction

  // Lowest set bit of 32, from groups of four so that the search stays
  // about five LUT levels deep
  function automatic logic [4:0] lowest_of(input logic [31:0] bits);
    logic [7:0]       group_any;
    logic [7:0]       group_first;
    logic [7:0][1:0]  local_number;
    logic [4:0]       number;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[4 * g +: 4];
      local_number[g] = {!bits[4 * g] && !bits[4 * g + 1],
                         !bits[4 * g] && (bits[4 * g + 1] || !bits[4 * g + 2])};
    end
    for (int g = 0; g < 8; g++) group_first[g] = group_any[g] && !(|(group_any & 8'((1 << g) - 1)));
    number = '0;
    for (int g = 0; g < 8; g++) begin
      if (group_first[g]) number = number | {3'(g), local_number[g]};
    end
    return number;
  endfunction

  // ---------------------------------------------------------------------
  // slot pool

  logic [SLOTS-1:0]      slot_free;
  logic [BUF_ALLOCATORS-1:0][SLOTS-1:0] holds;
  logic [BUF_ALLOCATORS-1:0][4:0] held;
  logic [1:0]            alloc_last;
  logic [BUF_ALLOCATORS-1:0] release_ok;

  // The allocation is decided a cycle ahead from the live requests and
  // registered, and it counts only while the request is still held. The
  // allocator granted in this cycle takes part at the lowest priority, and
  // the shown slot counts as taken only when its grant is real. The lowest
  // free slot is searched from registers both with and without the shown
  // slot, and the live request only selects between the two, so that it
  // stays out of the search. During reset the decision uses the reset state,
  // so that a request held through the reset is granted in the first cycle
  // after it.
  logic [BUF_ALLOCATORS-1:0] alloc_choice;
  logic [SLOTS-1:0]          alloc_mask;
  logic                      alloc_offered;
  logic [BUF_ALLOCATORS-1:0] alloc_shown;
  logic [1:0]                alloc_pick;
  logic [BUF_ALLOCATORS-1:0] alloc_taking;
  logic                      alloc_taken;
  logic [SLOTS-1:0]          free_after;
  (* keep *) logic [4:0]     free_lowest;
  (* keep *) logic [4:0]     free_kept_lowest;
  logic [4:0]                free_next;
  logic [BUF_ALLOCATORS-1:0] under_quota;
  (* keep *) logic [BUF_ALLOCATORS-1:0] room_one;
  (* keep *) logic [BUF_ALLOCATORS-1:0] room_two;
  logic [BUF_ALLOCATORS-1:0][2:0] below_limit;
  logic [BUF_ALLOCATORS-1:0] released;
  logic [BUF_ALLOCATORS-1:0][4:0] held_next;
  logic [BUF_ALLOCATORS-1:0] alloc_eligible;
  logic [BUF_ALLOCATORS-1:0] alloc_next;
  logic [1:0]                alloc_next_pick;
  logic                      alloc_decide;

  function automatic int quota_of(input int allocator);
    return (allocator == BUF_ALLOC_ENGINE) ? ENGINE_SLOT_QUOTA : MEDIA_SLOT_QUOTA;
  endfunction

  assign alloc_shown = alloc_choice & {BUF_ALLOCATORS{!rst}};
  assign alloc_taking = alloc_shown & alloc_req;
  assign alloc_taken = |alloc_taking;
  assign alloc_gnt = alloc_taking;

  // decode the shown slot instead of registering its mask, to save LUTs
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) alloc_mask[slot] = alloc_slot == 5'(slot);
  end

  // The quotas add up to no more than the slots, so an allocator under its
  // quota always finds a free slot. The decision therefore does not wait for
  // the search.
  if (ENGINE_SLOT_QUOTA + 2 * MEDIA_SLOT_QUOTA > SLOTS) begin : g_quota_check
    $error("slot quotas exceed the pool");
  end

  // Search both candidates from registers. Their results are kept as nets,
  // because synthesis otherwise moves the live request into the search and
  // puts it seven LUT levels deep.
  always_comb begin
    free_after = rst ? '1 : (slot_free & ~(alloc_mask & {SLOTS{alloc_offered}}));
    free_lowest = lowest_of(free_after);
    free_kept_lowest = lowest_of(rst ? '1 : slot_free);
  end

  // Select with the live request last. The quota flags are kept as nets for
  // the same reason as the search results.
  always_comb begin
    free_next = alloc_taken ? free_lowest : free_kept_lowest;
    for (int i = 0; i < BUF_ALLOCATORS; i++) begin
      room_one[i] = released[i] ? below_limit[i][2] : below_limit[i][1];
      room_two[i] = released[i] ? below_limit[i][1] : below_limit[i][0];
      under_quota[i] = rst || (alloc_taking[i] ? room_two[i] : room_one[i]);
      alloc_eligible[i] = alloc_req[i] && under_quota[i];
    end
    alloc_next_pick = round_robin({1'b0, alloc_eligible}, rst ? 2'd2 : alloc_last);
    alloc_decide = |alloc_eligible;
    for (int i = 0; i < BUF_ALLOCATORS; i++) alloc_next[i] = alloc_decide && alloc_next_pick == 2'(i);
  end

  always_ff @(posedge clk) begin
    alloc_choice <= alloc_next;
    alloc_pick <= alloc_next_pick;
    alloc_slot <= free_next;
    alloc_offered <= alloc_decide;
  end

  // Check releases against the holder. Each allocator's held slots are kept
  // as a bit mask, so the check is one bit select, and the update of a
  // slot needs no lookup at all.
  always_comb begin
    for (int i = 0; i < BUF_ALLOCATORS; i++) begin
      release_ok[i] = release_req[i] && holds[i][release_slot[i]];
      held_next[i] = held[i] + 5'(alloc_taking[i]) - 5'(release_ok[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free <= '1;
      holds <= '0;
      held <= '0;
      below_limit <= '1;

      // keep the choice shown after reset as the last one
      alloc_last <= alloc_decide ? alloc_next_pick : 2'd2;
    end else begin
      // Bit k of below_limit is set when the count after this cycle's grant
      // is below the quota plus k - 1. The release of this cycle picks the
      // bit in the next cycle from its register, because the release check
      // is a 32-way bit select that leaves no time for a compare after it.
      for (int i = 0; i < BUF_ALLOCATORS; i++) begin
        held[i] <= held_next[i];
        for (int k = 0; k < 3; k++) begin
          below_limit[i][k] <= alloc_taking[i] ? held[i] < 5'(quota_of(i) + k - 2)
                                               : held[i] < 5'(quota_of(i) + k - 1);
        end
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int i = 0; i < BUF_ALLOCATORS; i++) begin
          if (release_req[i] && release_slot[i] == 5'(slot) && holds[i][slot]) begin
            slot_free[slot] <= 1'b1;
            holds[i][slot] <= 1'b0;
          end
        end
        if (alloc_mask[slot] && alloc_taken) begin
          slot_free[slot] <= 1'b0;
          holds[alloc_pick][slot] <= 1'b1;
        end
      end
      if (alloc_decide) alloc_last <= alloc_next_pick;
    end
  end

  // ---------------------------------------------------------------------
  // register access port state

  logic        access_read_pending;
  logic        access_write_pending;
  logic [3:0]  access_wait;
  logic        access_turn;
  logic [4:0]  access_slot;
  logic [9:0]  access_word;
  logic [31:0] access_low;
  logic [31:0] access_high;

  // ---------------------------------------------------------------------
  // bus grants

  // Each bus decides one cycle ahead from the live requests and registers
  // its choice, so every grant leaves a register. The client granted in
  // this cycle takes part at the lowest priority, on the guess that it shows
  // its next word in the next cycle, and a choice counts only while its
  // client still requests. A wrong guess leaves a cycle idle that no other
  // client had asked for in time. The word, slot and address are taken
  // from the client in the grant cycle.
  logic [1:0]  write_last;
  logic        write_blocked;
  logic [3:0]  write_next;
  logic        write_access_next;
  logic [3:0]  write_choice;
  logic        access_write_gnt;
  logic [3:0]  write_grant;
  logic        write_any;
  logic [1:0]  read_last;
  logic        read_blocked;
  logic [3:0]  read_next;
  logic        read_access_next;
  logic [3:0]  read_choice;
  logic        access_read_gnt;
  logic [3:0]  read_grant;
  logic        read_any;
  logic        access_force;

  assign access_force = (access_write_pending || access_read_pending) &&
                        access_wait == 4'(ACCESS_PATIENCE - 1);

  // the clients are blocked for one decision when the access port's wait
  // has run out
  always_comb begin
    write_next = grant_from(wr_req, ahead_after(rst ? 2'd3 : write_last)) & {4{!write_blocked}};
    write_access_next = !rst && access_write_pending && (!(|wr_req) || access_turn);
    read_next = grant_from(rd_req, ahead_after(rst ? 2'd3 : read_last)) & {4{!read_blocked}};
    read_access_next = !rst && access_read_pending && (!(|rd_req) || access_turn);
  end

  always_ff @(posedge clk) begin
    write_choice <= write_next;
    read_choice <= read_next;
    if (rst) begin
      access_write_gnt <= 1'b0;
      access_read_gnt <= 1'b0;
      write_blocked <= 1'b0;
      read_blocked <= 1'b0;

      // keep the choices shown after reset as the last ones
      write_last <= (|write_next) ? index_of(write_next[3:1]) : 2'd3;
      read_last <= (|read_next) ? index_of(read_next[3:1]) : 2'd3;
    end else begin
      access_write_gnt <= write_access_next;
      access_read_gnt <= read_access_next;
      if (|write_next) write_last <= index_of(write_next[3:1]);
      write_blocked <= access_write_pending && access_force && !write_access_next;
      if (|read_next) read_last <= index_of(read_next[3:1]);
      read_blocked <= access_read_pending && access_force && !read_access_next;
    end
  end

  assign write_grant = write_choice & wr_req & {4{!rst}};
  assign write_any = |write_grant;
  assign wr_gnt = write_grant;
  assign read_grant = read_choice & rd_req & {4{!rst}};
  assign read_any = |read_grant;
  assign rd_gnt = read_grant;

  // ---------------------------------------------------------------------
  // write bus

  logic [4:0]  write_slot;
  logic [9:0]  write_addr;
  logic [63:0] write_data;
  logic [3:0]  write_group;
  logic [1:0]  write_pick;

  // The granted word is selected with the registered choice, and only the
  // bank enables wait for the live request. It is registered here and
  // written into the banks in the next cycle, so that no client's routing
  // reaches the EBR inputs.
  always_comb begin
    write_slot = access_write_gnt ? access_slot : '0;
    write_addr = access_write_gnt ? access_word : '0;
    write_data = access_write_gnt ? {access_high, access_low} : '0;
    for (int g = 0; g < 4; g++) begin
      write_group[g] = access_write_gnt && access_slot[4:3] == 2'(g) && !access_word[9];
    end
    for (int i = 0; i < BUF_WRITERS; i++) begin
      write_slot = write_slot | (wr_slot[i] & {5{write_choice[i]}});
      write_addr = write_addr | (wr_addr[i] & {10{write_choice[i]}});
      write_data = write_data | (wr_data[i] & {64{write_choice[i]}});
      for (int g = 0; g < 4; g++) begin
        write_group[g] = write_group[g] ||
                         (write_grant[i] && wr_slot[i][4:3] == 2'(g) && !wr_addr[i][9]);
      end
    end
    write_pick = index_of(write_choice[3:1]);
  end

  // the granted write, for the banks, the side records and owner checks
  logic        wa_valid;
  logic        wa_access;
  logic [1:0]  wa_client;
  logic [4:0]  wa_slot;
  logic [9:0]  wa_addr;
  logic [63:0] wa_data;
  logic [3:0]  wa_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      wa_valid <= 1'b0;
      wa_access <= 1'b0;
      wa_group <= '0;
    end else begin
      wa_valid <= write_any || access_write_gnt;
      wa_access <= access_write_gnt;
      wa_group <= write_group;
    end
    wa_client <= write_pick;
    wa_slot <= write_slot;
    wa_addr <= write_addr;
    wa_data <= write_data;
  end

  // ---------------------------------------------------------------------
  // read bus

  logic [4:0]  read_slot;
  logic [9:0]  read_addr;
  logic [1:0]  read_pick;

  always_comb begin
    read_slot = access_read_gnt ? access_slot : '0;
    read_addr = access_read_gnt ? access_word : '0;
    for (int i = 0; i < BUF_READERS; i++) begin
      read_slot = read_slot | (rd_slot[i] & {5{read_choice[i]}});
      read_addr = read_addr | (rd_addr[i] & {10{read_choice[i]}});
    end
    read_pick = index_of(read_choice[3:1]);
  end

  logic        ra_valid;
  logic        ra_access;
  logic [1:0]  ra_client;
  logic [4:0]  ra_slot;
  logic [9:0]  ra_addr;

  // A read granted in the cycle after the write of its word meets that
  // write at the EBR, so the written word is carried along and replaces
  // what the bank returns.
  logic        ra_forward;
  logic [63:0] ra_forward_data;

  always_ff @(posedge clk) begin
    ra_forward <= (read_any || access_read_gnt) && (|wa_group) && wa_slot == read_slot &&
                  wa_addr == read_addr;
    ra_forward_data <= wa_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ra_valid <= 1'b0;
      ra_access <= 1'b0;
    end else begin
      ra_valid <= read_any || access_read_gnt;
      ra_access <= access_read_gnt;
    end
    ra_client <= read_pick;
    ra_slot <= read_slot;
    ra_addr <= read_addr;
  end

  // ---------------------------------------------------------------------
  // banks, a slot is two banks side by side

  logic [BANKS-1:0][31:0] bank_data;

  logic [63:0]            bank_word;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int SLOT = b / 2;

    buffer_bank #(.SELECT(SLOT % 8)) u_bank (
      .clk       (clk),
      .wr_group  (wa_group[SLOT / 8]),
      .wr_select (wa_slot[2:0]),
      .wr_addr   (wa_addr[8:0]),
      .wr_data   (wa_data[32 * (b % 2) +: 32]),
      .rd_addr   (read_addr[8:0]),
      .rd_clear  (!(ra_valid && (ra_slot == 5'(SLOT)) && !ra_addr[9])),
      .rd_data   (bank_data[b])
    );
  end

  // only the slot that was read drives non-zero data
  always_comb begin
    bank_word = '0;
    for (int s = 0; s < SLOTS; s++) begin
      bank_word = bank_word | {bank_data[2 * s + 1], bank_data[2 * s]};
    end
  end

  // side records, words 512 and 513 of each slot
  (* ram_style = "distributed" *) logic [63:0] side_memory [SLOTS * 2];
  logic        wa_side;
  logic        ra_side;

  assign wa_side = (wa_addr == 10'(SIDE_WORD_LBA)) || (wa_addr == 10'(SIDE_WORD_GUARD));
  assign ra_side = (ra_addr == 10'(SIDE_WORD_LBA)) || (ra_addr == 10'(SIDE_WORD_GUARD));

  always_ff @(posedge clk) begin
    if (wa_valid && wa_side) side_memory[{wa_slot, wa_addr[0]}] <= wa_data;
  end

  // ---------------------------------------------------------------------
  // read data, three cycles after the grant

  logic        rb_valid;
  logic        rb_access;
  logic [1:0]  rb_client;
  logic [63:0] rb_side_data;
  logic        rb_forward;
  logic [63:0] rb_forward_data;
  logic [BUF_READERS-1:0] rc_valid;
  logic        rc_access;
  logic [63:0] rc_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_valid <= 1'b0;
      rb_access <= 1'b0;
    end else begin
      rb_valid <= ra_valid && !ra_access;
      rb_access <= ra_valid && ra_access;
    end
    rb_client <= ra_client;
    rb_side_data <= ra_side ? side_memory[{ra_slot, ra_addr[0]}] : '0;
    rb_forward <= ra_forward;
    rb_forward_data <= ra_forward_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rc_valid <= '0;
      rc_access <= 1'b0;
    end else begin
      for (int i = 0; i < BUF_READERS; i++) rc_valid[i] <= rb_valid && (rb_client == 2'(i));
      rc_access <= rb_access;
    end
    rc_data <= rb_forward ? rb_forward_data : (bank_word | rb_side_data);
  end

  assign rd_valid = rc_valid;
  assign rd_data = rc_data;

  // ---------------------------------------------------------------------
  // owner bookkeeping, checked two cycles after the grant

  // Owners are forgotten a cycle after the release, and a release of a slot
  // its allocator did not hold is found from the same registers.
  logic [BUF_ALLOCATORS-1:0]      release_asked;
  logic [BUF_ALLOCATORS-1:0][4:0] released_slot;
  logic                           release_bad;
  logic [1:0]                     release_bad_client;
  logic [4:0]                     release_bad_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_asked <= '0;
      released <= '0;
    end else begin
      release_asked <= release_req;
      released <= release_ok;
    end
    released_slot <= release_slot;
  end

  always_comb begin
    release_bad = 1'b0;
    release_bad_client = '0;
    release_bad_slot = '0;
    for (int i = 0; i < BUF_ALLOCATORS; i++) begin
      if (release_asked[i] && !released[i]) begin
        release_bad = 1'b1;
        release_bad_client = 2'(i);
        release_bad_slot = released_slot[i];
      end
    end
  end

  logic [SLOTS-1:0]      writer_claimed;
  logic [SLOTS-1:0][1:0] writer_owner;
  logic [SLOTS-1:0]      reader_claimed;
  logic [SLOTS-1:0][1:0] reader_owner;
  logic [4:0]            violation;
  logic [4:0]            violation_slot;
  logic [2:0]            violation_client;
  logic [4:0]            found;
  logic [4:0]            found_slot;
  logic [2:0]            found_client;
  logic                  violation_clear;
  logic [4:0]            violation_clear_bits;
  logic [3:0]            write_found;
  logic [3:0]            read_found;
  logic [4:0]            write_found_slot;
  logic [4:0]            read_found_slot;
  logic [1:0]            write_found_client;
  logic [1:0]            read_found_client;
  logic                  release_found;
  logic [4:0]            release_found_slot;
  logic [1:0]            release_found_client;

  // register each bus's findings first, to keep the slot lookups short
  always_ff @(posedge clk) begin
    write_found <= '0;
    read_found <= '0;
    if (wa_valid && !wa_access) begin
      write_found[0] <= !slot_free[wa_slot] && writer_claimed[wa_slot] &&
                       (writer_owner[wa_slot] != wa_client);
      write_found[2] <= slot_free[wa_slot];
      write_found[3] <= wa_addr > 10'(LAST_WORD);
    end
    if (ra_valid && !ra_access) begin
      read_found[1] <= !slot_free[ra_slot] && reader_claimed[ra_slot] &&
                      (reader_owner[ra_slot] != ra_client);
      read_found[2] <= slot_free[ra_slot];
      read_found[3] <= ra_addr > 10'(LAST_WORD);
    end
    write_found_slot <= wa_slot;
    write_found_client <= wa_client;
    read_found_slot <= ra_slot;
    read_found_client <= ra_client;
    release_found <= release_bad;
    release_found_slot <= release_bad_slot;
    release_found_client <= release_bad_client;
  end

  always_comb begin
    found = {release_found, write_found | read_found};
    if (write_found != '0) begin
      found_slot = write_found_slot;
      found_client = {1'b0, write_found_client};
    end else if (read_found != '0) begin
      found_slot = read_found_slot;
      found_client = {1'b1, read_found_client};
    end else begin
      found_slot = release_found_slot;
      found_client = {1'b0, release_found_client};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writer_claimed <= '0;
      reader_claimed <= '0;
      writer_owner <= '0;
      reader_owner <= '0;
      violation <= '0;
      violation_slot <= '0;
      violation_client <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (wa_valid && !wa_access && wa_slot == 5'(slot) && !slot_free[slot] && !writer_claimed[slot]) begin
          writer_claimed[slot] <= 1'b1;
          writer_owner[slot] <= wa_client;
        end
        if (ra_valid && !ra_access && ra_slot == 5'(slot) && !slot_free[slot] && !reader_claimed[slot]) begin
          reader_claimed[slot] <= 1'b1;
          reader_owner[slot] <= ra_client;
        end
      end
      for (int i = 0; i < BUF_ALLOCATORS; i++) begin
        if (released[i]) begin
          writer_claimed[released_slot[i]] <= 1'b0;
          reader_claimed[released_slot[i]] <= 1'b0;
        end
      end
      if (violation == '0 && found != '0) begin
        violation_slot <= found_slot;
        violation_client <= found_client;
      end
      violation <= (violation & ~(violation_clear ? violation_clear_bits : 5'd0)) | found;
    end
  end

  // ---------------------------------------------------------------------
  // register port

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_FETCH,
    PORT_STORE
  } port_state_t;

  port_state_t port_state;
  logic        fetch_granted;

  // Register the access and decode its offset before it is acted on, so
  // that the answer logic starts from registers. Every answer comes a cycle
  // later for it.
  logic        access_valid;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [5:0]  access_hit;
  logic        access_word_bad;

  always_ff @(posedge clk) begin
    if (rst) access_valid <= 1'b0;
    else access_valid <= reg_valid;
    access_write <= reg_write;
    access_wdata <= reg_wdata;
    access_hit <= {reg_addr == REG_OWNERSHIP, reg_addr == REG_ACCESS_HIGH,
                   reg_addr == REG_ACCESS_LOW, reg_addr == REG_ACCESS_ADDRESS,
                   reg_addr == REG_SLOTS_HELD, reg_addr == REG_SLOTS_FREE};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_state <= PORT_IDLE;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
      access_read_pending <= 1'b0;
      access_write_pending <= 1'b0;
      access_wait <= '0;
      access_turn <= 1'b0;
      access_slot <= '0;
      access_word <= '0;
      access_word_bad <= 1'b0;
      access_low <= '0;
      access_high <= '0;
      fetch_granted <= 1'b0;
      violation_clear <= 1'b0;
      violation_clear_bits <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      violation_clear <= 1'b0;

      // the access port's own cycle after waiting
      if (write_access_next || read_access_next) access_turn <= 1'b0;
      else if (access_force) access_turn <= 1'b1;

      // Count the wait from the register access itself, two cycles before
      // the request, because the grant leaves a register one cycle after
      // the decision.
      if (access_read_pending || access_write_pending) access_wait <= access_wait + 4'd1;
      else access_wait <= '0;

      case (port_state)
        PORT_IDLE: begin
          if (access_valid) begin
            reg_ack <= 1'b1;
            reg_rdata <= '0;
            reg_error <= access_hit == '0;

            // read-only registers
            if (access_hit[0] || access_hit[1]) reg_error <= access_write;
            if (access_hit[0] && !access_write) reg_rdata <= slot_free;
            if (access_hit[1] && !access_write) begin
              reg_rdata <= {17'd0, held[BUF_ALLOC_MEDIA1][2:0], 1'b0,
                            held[BUF_ALLOC_MEDIA0][2:0], 3'd0, held[BUF_ALLOC_ENGINE]};
            end

            // slot word access
            if (access_hit[2]) begin
              if (access_write) begin
                access_slot <= access_wdata[14:10];
                access_word <= access_wdata[9:0];
                access_word_bad <= access_wdata[9:0] > 10'(LAST_WORD);
              end else begin
                reg_rdata <= {17'd0, access_slot, access_word};
              end
            end
            if (access_hit[3]) begin
              if (access_write) begin
                access_low <= access_wdata;
              end else if (access_word_bad) begin
                reg_error <= 1'b1;
              end else begin
                reg_ack <= 1'b0;
                access_read_pending <= 1'b1;
                access_wait <= 4'd2;
                fetch_granted <= 1'b0;
                port_state <= PORT_FETCH;
              end
            end
            if (access_hit[4]) begin
              if (!access_write) begin
                reg_rdata <= access_high;
              end else if (access_word_bad) begin
                reg_error <= 1'b1;
              end else begin
                reg_ack <= 1'b0;
                access_high <= access_wdata;
                access_write_pending <= 1'b1;
                access_wait <= 4'd2;
                port_state <= PORT_STORE;
              end
            end

            // ownership flags, write one to clear
            if (access_hit[5]) begin
              if (access_write) begin
                violation_clear <= 1'b1;
                violation_clear_bits <= access_wdata[4:0];
              end else begin
                reg_rdata <= {13'd0, violation_client, 3'd0, violation_slot, 3'd0, violation};
              end
            end
          end
        end

        PORT_FETCH: begin
          if (read_access_next) begin
            access_read_pending <= 1'b0;
            fetch_granted <= 1'b1;
          end
          if (fetch_granted && rc_access) begin
            access_low <= rc_data[31:0];
            access_high <= rc_data[63:32];
            reg_rdata <= rc_data[31:0];
            reg_ack <= 1'b1;
            fetch_granted <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end

        PORT_STORE: begin
          if (write_access_next) access_write_pending <= 1'b0;
          if (access_write_gnt) begin
            reg_ack <= 1'b1;
            port_state <= PORT_IDLE;
          end
        end

        default: port_state <= PORT_IDLE;
      endcase
    end
  end

endmodule
