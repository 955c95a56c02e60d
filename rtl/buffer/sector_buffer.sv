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

  // Round robin from registered masks: client i is granted when it requests
  // and none of the clients ahead of it does. The access port takes its turn
  // with masks that block every client. The grant is then two LUT levels.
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

  function automatic logic [1:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [1:0] pick;
    pick = last;
    for (int step = 4; step >= 1; step--) begin
      if (request[2'(last + 2'(step))]) pick = 2'(last + 2'(step));
    end
    return pick;
  endfunction

  // ---------------------------------------------------------------------
  // slot pool

  logic [SLOTS-1:0]      slot_free;
  logic [SLOTS-1:0][1:0] slot_holder;
  logic [BUF_ALLOCATORS-1:0][4:0] held;
  logic [1:0]            alloc_last;
  logic [BUF_ALLOCATORS-1:0] alloc_eligible;
  logic [1:0]            alloc_pick;
  logic                  alloc_any;
  logic [BUF_ALLOCATORS-1:0] release_ok;
  logic                  release_bad;
  logic [1:0]            release_bad_client;
  logic [4:0]            release_bad_slot;

  // The lowest free slot is found a cycle ahead. The register cannot be
  // stale except for the slot just granted, so the pool skips a cycle after
  // each grant.
  logic [4:0] lowest_free;
  logic       any_free;
  logic       alloc_hold;

  always_comb begin
    lowest_free = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) lowest_free = 5'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_slot <= '0;
      any_free <= 1'b0;
      alloc_hold <= 1'b0;
    end else begin
      alloc_slot <= lowest_free;
      any_free <= |slot_free;
      alloc_hold <= alloc_any;
    end
  end

  // quotas and round robin over allocators
  always_comb begin
    for (int i = 0; i < BUF_ALLOCATORS; i++) begin
      alloc_eligible[i] = alloc_req[i] &&
        (held[i] < 5'((i == BUF_ALLOC_ENGINE) ? ENGINE_SLOT_QUOTA : MEDIA_SLOT_QUOTA));
    end
    alloc_pick = round_robin({1'b0, alloc_eligible}, alloc_last);
    alloc_any = !rst && (|alloc_eligible) && any_free && !alloc_hold;
    for (int i = 0; i < BUF_ALLOCATORS; i++) begin
      alloc_gnt[i] = alloc_any && (alloc_pick == 2'(i));
    end
  end

  // check releases against the holder
  always_comb begin
    release_bad = 1'b0;
    release_bad_client = '0;
    release_bad_slot = '0;
    for (int i = 0; i < BUF_ALLOCATORS; i++) begin
      release_ok[i] = release_req[i] && !slot_free[release_slot[i]] &&
                      (slot_holder[release_slot[i]] == 2'(i));
      if (release_req[i] && !release_ok[i]) begin
        release_bad = 1'b1;
        release_bad_client = 2'(i);
        release_bad_slot = release_slot[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free <= '1;
      slot_holder <= '0;
      held <= '0;
      alloc_last <= 2'd2;
    end else begin
      for (int i = 0; i < BUF_ALLOCATORS; i++) begin
        held[i] <= held[i] + 5'(alloc_gnt[i]) - 5'(release_ok[i]);
        if (release_ok[i]) slot_free[release_slot[i]] <= 1'b1;
      end
      if (alloc_any) begin
        slot_free[alloc_slot] <= 1'b0;
        slot_holder[alloc_slot] <= alloc_pick;
        alloc_last <= alloc_pick;
      end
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
  // requests registered at the buffer's edge

  // A client granted in one cycle shows its next request in these registers
  // only a cycle later, so it sits out the cycle after each grant.
  logic [BUF_WRITERS-1:0]       wr_req_q;
  logic [BUF_WRITERS-1:0]       wr_gnt_q;
  logic [BUF_WRITERS-1:0][4:0]  wr_slot_q;
  logic [BUF_WRITERS-1:0][9:0]  wr_addr_q;
  logic [BUF_WRITERS-1:0][63:0] wr_data_q;
  logic [BUF_WRITERS-1:0][3:0]  wr_group_q;
  logic [BUF_READERS-1:0]       rd_req_q;
  logic [BUF_READERS-1:0]       rd_gnt_q;
  logic [BUF_READERS-1:0][4:0]  rd_slot_q;
  logic [BUF_READERS-1:0][9:0]  rd_addr_q;
  logic [BUF_WRITERS-1:0]       write_eligible;
  logic [BUF_READERS-1:0]       read_eligible;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_req_q <= '0;
      wr_gnt_q <= '0;
      rd_req_q <= '0;
      rd_gnt_q <= '0;
    end else begin
      wr_req_q <= wr_req;
      wr_gnt_q <= wr_gnt;
      rd_req_q <= rd_req;
      rd_gnt_q <= rd_gnt;
    end
    wr_slot_q <= wr_slot;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
    rd_slot_q <= rd_slot;
    rd_addr_q <= rd_addr;
  end

  // decode each client's bank group before the select
  for (genvar i = 0; i < BUF_WRITERS; i++) begin : g_client
    for (genvar g = 0; g < 4; g++) begin : g_group
      always_ff @(posedge clk) wr_group_q[i][g] <= wr_slot[i][4:3] == 2'(g) && !wr_addr[i][9];
    end
  end

  assign write_eligible = wr_req_q & ~wr_gnt_q;
  assign read_eligible = rd_req_q & ~rd_gnt_q;

  // ---------------------------------------------------------------------
  // write bus

  logic [15:0] write_ahead;
  logic [1:0]  write_last;
  logic [1:0]  write_pick;
  logic [3:0]  write_grant;
  logic        write_any;
  logic        access_write_gnt;
  logic [4:0]  write_slot;
  logic [9:0]  write_addr;
  logic [63:0] write_data;
  logic [3:0]  write_group;

  always_comb begin
    write_grant = grant_from(write_eligible, write_ahead);
    access_write_gnt = !rst && access_write_pending && (!(|write_eligible) || access_turn);
    write_any = !rst && (|write_grant);
    wr_gnt = write_grant & {4{!rst}};
    write_pick = '0;
    for (int i = 0; i < BUF_WRITERS; i++) if (write_grant[i]) write_pick = 2'(i);
  end

  // bus into the banks, registered inside the EBRs, with each client's bank
  // group decoded before the select
  always_comb begin
    write_slot = access_write_gnt ? access_slot : '0;
    write_addr = access_write_gnt ? access_word : '0;
    write_data = access_write_gnt ? {access_high, access_low} : '0;
    for (int g = 0; g < 4; g++) begin
      write_group[g] = access_write_gnt && access_slot[4:3] == 2'(g) && !access_word[9];
    end
    for (int i = 0; i < BUF_WRITERS; i++) begin
      write_slot = write_slot | (wr_slot_q[i] & {5{write_grant[i]}});
      write_addr = write_addr | (wr_addr_q[i] & {10{write_grant[i]}});
      write_data = write_data | (wr_data_q[i] & {64{write_grant[i]}});
      write_group = write_group | (wr_group_q[i] & {4{write_grant[i]}});
    end
  end

  // keep the granted write for the side records and owner checks
  logic        wa_valid;
  logic        wa_access;
  logic [1:0]  wa_client;
  logic [4:0]  wa_slot;
  logic [9:0]  wa_addr;
  logic [63:0] wa_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      wa_valid <= 1'b0;
      wa_access <= 1'b0;
      write_ahead <= ahead_after(2'd3);
      write_last <= 2'd3;
    end else begin
      wa_valid <= write_any || access_write_gnt;
      wa_access <= access_write_gnt;
      if (write_any) write_last <= write_pick;
      if (access_write_pending && access_wait == 4'(ACCESS_PATIENCE - 1) && !access_write_gnt)
        write_ahead <= '1;
      else if (write_any) write_ahead <= ahead_after(write_pick);
      else if (access_write_gnt) write_ahead <= ahead_after(write_last);
    end
    wa_client <= write_pick;
    wa_slot <= write_slot;
    wa_addr <= write_addr;
    wa_data <= write_data;
  end

  // ---------------------------------------------------------------------
  // read bus

  logic [15:0] read_ahead;
  logic [1:0]  read_last;
  logic [1:0]  read_pick;
  logic [3:0]  read_grant;
  logic        read_any;
  logic        access_read_gnt;
  logic [4:0]  read_slot;
  logic [9:0]  read_addr;

  always_comb begin
    read_grant = grant_from(read_eligible, read_ahead);
    access_read_gnt = !rst && access_read_pending && (!(|read_eligible) || access_turn);
    read_any = !rst && (|read_grant);
    rd_gnt = read_grant & {4{!rst}};
    read_pick = '0;
    for (int i = 0; i < BUF_READERS; i++) if (read_grant[i]) read_pick = 2'(i);
    read_slot = access_read_gnt ? access_slot : '0;
    read_addr = access_read_gnt ? access_word : '0;
    for (int i = 0; i < BUF_READERS; i++) begin
      read_slot = read_slot | (rd_slot_q[i] & {5{read_grant[i]}});
      read_addr = read_addr | (rd_addr_q[i] & {10{read_grant[i]}});
    end
  end

  logic        ra_valid;
  logic        ra_access;
  logic [1:0]  ra_client;
  logic [4:0]  ra_slot;
  logic [9:0]  ra_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      ra_valid <= 1'b0;
      ra_access <= 1'b0;
      read_ahead <= ahead_after(2'd3);
      read_last <= 2'd3;
    end else begin
      ra_valid <= read_any || access_read_gnt;
      ra_access <= access_read_gnt;
      if (read_any) read_last <= read_pick;
      if (access_read_pending && access_wait == 4'(ACCESS_PATIENCE - 1) && !access_read_gnt)
        read_ahead <= '1;
      else if (read_any) read_ahead <= ahead_after(read_pick);
      else if (access_read_gnt) read_ahead <= ahead_after(read_last);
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
      .wr_group  (write_group[SLOT / 8]),
      .wr_select (write_slot[2:0]),
      .wr_addr   (write_addr[8:0]),
      .wr_data   (write_data[32 * (b % 2) +: 32]),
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
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rc_valid <= '0;
      rc_access <= 1'b0;
    end else begin
      for (int i = 0; i < BUF_READERS; i++) rc_valid[i] <= rb_valid && (rb_client == 2'(i));
      rc_access <= rb_access;
    end
    rc_data <= bank_word | rb_side_data;
  end

  assign rd_valid = rc_valid;
  assign rd_data = rc_data;

  // ---------------------------------------------------------------------
  // owner bookkeeping, checked two cycles after the grant

  // owners are forgotten a cycle after the release
  logic [BUF_ALLOCATORS-1:0]      released;
  logic [BUF_ALLOCATORS-1:0][4:0] released_slot;

  always_ff @(posedge clk) begin
    if (rst) released <= '0;
    else released <= release_ok;
    released_slot <= release_slot;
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
      if (wa_valid && !wa_access && !slot_free[wa_slot] && !writer_claimed[wa_slot]) begin
        writer_claimed[wa_slot] <= 1'b1;
        writer_owner[wa_slot] <= wa_client;
      end
      if (ra_valid && !ra_access && !slot_free[ra_slot] && !reader_claimed[ra_slot]) begin
        reader_claimed[ra_slot] <= 1'b1;
        reader_owner[ra_slot] <= ra_client;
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
      if (access_write_gnt || access_read_gnt) access_turn <= 1'b0;
      else if ((access_write_pending || access_read_pending) &&
               access_wait == 4'(ACCESS_PATIENCE - 1)) access_turn <= 1'b1;

      // wait count for the access port
      if ((access_read_pending && !access_read_gnt) || (access_write_pending && !access_write_gnt))
        access_wait <= access_wait + 4'd1;
      else
        access_wait <= '0;

      case (port_state)
        PORT_IDLE: begin
          if (reg_valid) begin
            reg_ack <= 1'b1;
            reg_rdata <= '0;
            case (reg_addr)
              REG_SLOTS_FREE: begin
                if (reg_write) reg_error <= 1'b1;
                else reg_rdata <= slot_free;
              end
              REG_SLOTS_HELD: begin
                if (reg_write) reg_error <= 1'b1;
                else reg_rdata <= {17'd0, held[BUF_ALLOC_MEDIA1][2:0], 1'b0,
                                   held[BUF_ALLOC_MEDIA0][2:0], 3'd0, held[BUF_ALLOC_ENGINE]};
              end
              REG_ACCESS_ADDRESS: begin
                if (reg_write) begin
                  access_slot <= reg_wdata[14:10];
                  access_word <= reg_wdata[9:0];
                end else begin
                  reg_rdata <= {17'd0, access_slot, access_word};
                end
              end
              REG_ACCESS_LOW: begin
                if (reg_write) begin
                  access_low <= reg_wdata;
                end else if (access_word > 10'(LAST_WORD)) begin
                  reg_error <= 1'b1;
                end else begin
                  reg_ack <= 1'b0;
                  access_read_pending <= 1'b1;
                  fetch_granted <= 1'b0;
                  port_state <= PORT_FETCH;
                end
              end
              REG_ACCESS_HIGH: begin
                if (!reg_write) begin
                  reg_rdata <= access_high;
                end else if (access_word > 10'(LAST_WORD)) begin
                  reg_error <= 1'b1;
                end else begin
                  reg_ack <= 1'b0;
                  access_high <= reg_wdata;
                  access_write_pending <= 1'b1;
                  port_state <= PORT_STORE;
                end
              end
              REG_OWNERSHIP: begin
                if (reg_write) begin
                  violation_clear <= 1'b1;
                  violation_clear_bits <= reg_wdata[4:0];
                end else begin
                  reg_rdata <= {13'd0, violation_client, 3'd0, violation_slot, 3'd0, violation};
                end
              end
              default: reg_error <= 1'b1;
            endcase
          end
        end

        PORT_FETCH: begin
          if (access_read_gnt) begin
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
          if (access_write_gnt) begin
            access_write_pending <= 1'b0;
            reg_ack <= 1'b1;
            port_state <= PORT_IDLE;
          end
        end

        default: port_state <= PORT_IDLE;
      endcase
    end
  end

endmodule
