// Sector buffer smoke test

`timescale 1ns / 1ps

module tb_sector_buffer;
  import hdc_pkg::*;

  int unsigned seed = 1;
  int cycles = 20000;
  int failures = 0;
  int checked = 0;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.555 clk = ~clk;

  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;
  logic [BUF_ALLOCATORS-1:0]      alloc_req = '0;
  logic [BUF_ALLOCATORS-1:0]      alloc_gnt;
  logic [4:0]                     alloc_slot;
  logic [BUF_ALLOCATORS-1:0]      release_req = '0;
  logic [BUF_ALLOCATORS-1:0][4:0] release_slot = '0;
  logic [BUF_WRITERS-1:0]         wr_req = '0;
  logic [BUF_WRITERS-1:0][4:0]    wr_slot = '0;
  logic [BUF_WRITERS-1:0][9:0]    wr_addr = '0;
  logic [BUF_WRITERS-1:0][63:0]   wr_data = '0;
  logic [BUF_WRITERS-1:0]         wr_gnt;
  logic [BUF_READERS-1:0]         rd_req = '0;
  logic [BUF_READERS-1:0][4:0]    rd_slot = '0;
  logic [BUF_READERS-1:0][9:0]    rd_addr = '0;
  logic [BUF_READERS-1:0]         rd_gnt;
  logic [BUF_READERS-1:0]         rd_valid;
  logic [63:0]                    rd_data;

  sector_buffer dut (.*);

  function automatic void expect_equal(string what, longint got, longint want);
    checked++;
    if (got != want) begin
      failures++;
      if (failures <= 30) $display("FAIL at %0.1f us: %s: got %0h, expected %0h",
                                   $realtime / 1000.0, what, got, want);
    end
  endfunction

  // reference contents, and reads waiting for their data
  logic [63:0] model [SLOTS][514];
  logic        written [SLOTS][514];
  typedef struct {
    int          client;
    int          due;
    logic [63:0] data;
    bit          defined;
  } read_t;
  read_t reads [$];
  int    cycle = 0;
  int    write_grants [BUF_WRITERS];
  int    read_grants [BUF_READERS];
  int    write_wanted [BUF_WRITERS];
  int    read_wanted [BUF_READERS];
  bit    traffic = 1'b0;
  bit    saturate = 1'b0;

  // slot pool model
  bit    held [SLOTS];
  int    holder [SLOTS];
  int    held_count [BUF_ALLOCATORS];

  always @(posedge clk) begin
    if (!rst) begin
      cycle++;

      // reads take the contents before this cycle's writes
      for (int i = 0; i < BUF_READERS; i++) begin
        if (rd_req[i]) read_wanted[i]++;
        if (rd_gnt[i]) begin
          automatic read_t r;
          automatic bit collides = 1'b0;
          read_grants[i]++;
          for (int w = 0; w < BUF_WRITERS; w++)
            if (wr_gnt[w] && wr_slot[w] == rd_slot[i] && wr_addr[w] == rd_addr[i]) collides = 1'b1;
          r.client = i;
          r.due = cycle + BUF_READ_LATENCY;
          r.data = rd_addr[i] <= 10'd513 ? model[rd_slot[i]][rd_addr[i]] : 64'd0;
          r.defined = !collides && (rd_addr[i] > 10'd513 || written[rd_slot[i]][rd_addr[i]]);
          reads.push_back(r);
        end
      end
      if ($countones(rd_gnt) > 1) begin
        failures++;
        $display("FAIL: two read grants in one cycle");
      end
      if ($countones(wr_gnt) > 1) begin
        failures++;
        $display("FAIL: two write grants in one cycle");
      end
      for (int i = 0; i < BUF_WRITERS; i++) begin
        if (wr_req[i]) write_wanted[i]++;
        if (wr_gnt[i]) begin
          write_grants[i]++;
          if (wr_addr[i] <= 10'd513) begin
            model[wr_slot[i]][wr_addr[i]] = wr_data[i];
            written[wr_slot[i]][wr_addr[i]] = 1'b1;
          end
        end
      end

      // data three cycles after the grant, on the right client
      if (reads.size() != 0 && reads[0].due == cycle) begin
        automatic read_t r = reads.pop_front();
        expect_equal("read valid on the granted client", rd_valid, 64'd1 << r.client);
        if (r.defined) expect_equal("read data", rd_data, r.data);
      end else begin
        expect_equal("no read valid without a grant", rd_valid, 0);
      end

      // allocations: one per cycle, a free slot, under the quota
      if ($countones(alloc_gnt) > 1) begin
        failures++;
        $display("FAIL: two allocation grants in one cycle");
      end
      for (int i = 0; i < BUF_ALLOCATORS; i++) begin
        if (alloc_gnt[i]) begin
          expect_equal("allocated slot was free", held[alloc_slot], 0);
          held[alloc_slot] = 1'b1;
          holder[alloc_slot] = i;
          held_count[i]++;
          expect_equal("quota", held_count[i] <= (i == 0 ? ENGINE_SLOT_QUOTA : MEDIA_SLOT_QUOTA), 1);
        end
      end
      for (int i = 0; i < BUF_ALLOCATORS; i++) begin
        if (release_req[i] && held[release_slot[i]] && holder[release_slot[i]] == i) begin
          held[release_slot[i]] = 1'b0;
          held_count[i]--;
        end
      end
    end
  end

  // writers and readers: random slots and words, holding each request until its grant
  task automatic writer(input int client);
    while (traffic) begin
      @(negedge clk);
      if (!wr_req[client] && (saturate || $urandom_range(3) != 0)) begin
        wr_req[client] = 1'b1;
        wr_slot[client] = 5'($urandom_range(SLOTS - 2));
        wr_addr[client] = 10'($urandom_range(515));
        wr_data[client] = {$urandom, $urandom};
      end
      @(posedge clk);
      if (wr_gnt[client]) begin
        @(negedge clk);
        wr_req[client] = 1'b0;
      end
    end
    wr_req[client] = 1'b0;
  endtask

  task automatic reader(input int client);
    while (traffic) begin
      @(negedge clk);
      if (!rd_req[client] && (saturate || $urandom_range(3) != 0)) begin
        rd_req[client] = 1'b1;
        rd_slot[client] = 5'($urandom_range(SLOTS - 1));
        rd_addr[client] = 10'($urandom_range(515));
      end
      @(posedge clk);
      if (rd_gnt[client]) begin
        @(negedge clk);
        rd_req[client] = 1'b0;
      end
    end
    rd_req[client] = 1'b0;
  endtask

  // allocators take and give back slots at random, each request held until
  // its grant
  task automatic allocator(input int client);
    int mine [$];
    bit granted = 1'b1;
    while (traffic) begin
      @(negedge clk);
      release_req[client] = 1'b0;
      if (granted || !alloc_req[client]) alloc_req[client] = $urandom_range(2) == 0;
      granted = 1'b0;
      if (mine.size() != 0 && $urandom_range(2) == 0) begin
        automatic int k = $urandom_range(mine.size() - 1);
        release_req[client] = 1'b1;
        release_slot[client] = 5'(mine[k]);
        mine.delete(k);
      end
      @(posedge clk);
      if (alloc_gnt[client]) begin
        mine.push_back(alloc_slot);
        granted = 1'b1;
      end
    end
    @(negedge clk);
    alloc_req[client] = 1'b0;
    release_req[client] = 1'b0;
    foreach (mine[k]) begin
      release_req[client] = 1'b1;
      release_slot[client] = 5'(mine[k]);
      @(negedge clk);
    end
    release_req[client] = 1'b0;
  endtask

  // register port, answered within 16 cycles
  int worst_answer = 0;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value, output logic error);
    int waited = 0;
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    reg_valid = 1'b0;
    while (!reg_ack && waited < REG_ACK_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited > worst_answer) worst_answer = waited;
    expect_equal($sformatf("register answer at %h", address), reg_ack, 1);
    value = reg_rdata;
    error = reg_error;
  endtask

  task automatic access_port_checks(input int count);
    logic [31:0] value;
    logic error;
    for (int n = 0; n < count; n++) begin
      automatic int slot = SLOTS - 1;
      automatic int word = $urandom_range(513);
      automatic logic [63:0] data = {$urandom, $urandom};
      reg_access(1, 16'h0008, {17'd0, 5'(slot), 10'(word)}, value, error);
      reg_access(1, 16'h000C, data[31:0], value, error);
      reg_access(1, 16'h0010, data[63:32], value, error);
      expect_equal("access write", error, 0);
      repeat (2) @(negedge clk);
      model[slot][word] = data;
      written[slot][word] = 1'b1;
      // the writers stay out of the last slot, which is the access port's
      reg_access(0, 16'h000C, 0, value, error);
      expect_equal("access read low", value, data[31:0]);
      reg_access(0, 16'h0010, 0, value, error);
      expect_equal("access read high", value, data[63:32]);
    end
    reg_access(1, 16'h0008, {17'd0, 5'd3, 10'd600}, value, error);
    reg_access(0, 16'h000C, 0, value, error);
    expect_equal("word beyond the side record refused", error, 1);
    reg_access(0, 16'h0100, 0, value, error);
    expect_equal("unmapped register refused", error, 1);
    reg_access(1, 16'h0000, 0, value, error);
    expect_equal("write to SLOTS_FREE refused", error, 1);
  endtask

  // ---------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    logic error;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("cycles=%d", cycles)) ;
    void'($urandom(seed));
    $display("sector_buffer smoke test, seed %0d, %0d cycles", seed, cycles);
    for (int s = 0; s < SLOTS; s++) for (int w = 0; w < 514; w++) written[s][w] = 1'b0;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // slot words written and read back through every path
    traffic = 1'b1;
    fork
      writer(0); writer(1); writer(2); writer(3);
      reader(0); reader(1); reader(2); reader(3);
      allocator(0); allocator(1); allocator(2);
      begin
        access_port_checks(20);
        repeat (cycles) @(posedge clk);
        traffic = 1'b0;
      end
    join
    $display("random traffic: %0d checks, %0d failures, register answers within %0d cycles",
             checked, failures, worst_answer);

    // every client requesting every cycle: fair shares, register port still answers
    for (int i = 0; i < 4; i++) begin
      write_grants[i] = 0; read_grants[i] = 0; write_wanted[i] = 0; read_wanted[i] = 0;
    end
    worst_answer = 0;
    saturate = 1'b1;
    traffic = 1'b1;
    fork
      writer(0); writer(1); writer(2); writer(3);
      reader(0); reader(1); reader(2); reader(3);
      begin
        access_port_checks(10);
        repeat (2000) @(posedge clk);
        traffic = 1'b0;
      end
    join
    for (int i = 0; i < 4; i++) begin
      $display("client %0d: %0d write grants, %0d read grants", i, write_grants[i], read_grants[i]);
    end
    expect_equal("register answer under full load", worst_answer < REG_ACK_LIMIT, 1);
    $display("full load: register answers within %0d cycles", worst_answer);
    repeat (10) @(posedge clk);

    // the engine is granted exactly its quota while it holds its request,
    // one slot in every cycle from the cycle after the request
    begin
      automatic int taken [$];
      automatic int taken_cycle [$];
      @(negedge clk);
      alloc_req[0] = 1'b1;
      for (int n = 0; n < 200; n++) begin
        @(posedge clk);
        if (alloc_gnt[0]) begin
          taken.push_back(alloc_slot);
          taken_cycle.push_back(n);
        end
      end
      @(negedge clk);
      alloc_req[0] = 1'b0;
      expect_equal("engine slots held at its quota", taken.size(), ENGINE_SLOT_QUOTA);
      foreach (taken[k]) begin
        expect_equal("engine granted in every cycle", taken_cycle[k], k + 1);
        expect_equal("engine granted the lowest free slot", taken[k], k);
      end
      $display("quota: the engine got %0d slots in 200 cycles", taken.size());
      foreach (taken[k]) begin
        release_req[0] = 1'b1;
        release_slot[0] = 5'(taken[k]);
        @(negedge clk);
      end
      release_req[0] = 1'b0;
      repeat (4) @(posedge clk);
    end

    // a choice whose request is dropped leaves its slot to the next grant
    @(negedge clk);
    alloc_req[1] = 1'b1;
    @(negedge clk);
    alloc_req[1] = 1'b0;
    alloc_req[2] = 1'b1;
    @(posedge clk);
    expect_equal("no grant after a dropped request", alloc_gnt, 0);
    @(posedge clk);
    expect_equal("grant after a dropped choice", alloc_gnt, 3'b100);
    expect_equal("slot of a dropped choice granted next", alloc_slot, 0);
    $display("pool: after a dropped choice, allocator 2 got slot %0d", alloc_slot);
    release_slot[2] = alloc_slot;
    @(negedge clk);
    alloc_req[2] = 1'b0;
    release_req[2] = 1'b1;
    @(negedge clk);
    release_req[2] = 1'b0;
    repeat (4) @(posedge clk);

    // a second writer on a held slot is flagged
    reg_access(1, 16'h0014, 32'h1F, value, error);
    @(negedge clk);
    alloc_req[1] = 1'b1;
    do @(posedge clk); while (!alloc_gnt[1]);
    begin
      automatic int slot = alloc_slot;
      @(negedge clk);
      alloc_req[1] = 1'b0;
      for (int c = 2; c <= 3; c++) begin
        @(negedge clk);
        wr_req[c] = 1'b1; wr_slot[c] = 5'(slot); wr_addr[c] = 10'd7; wr_data[c] = 64'(c);
        do @(posedge clk); while (!wr_gnt[c]);
        @(negedge clk);
        wr_req[c] = 1'b0;
      end
      repeat (4) @(posedge clk);
      reg_access(0, 16'h0014, 0, value, error);
      expect_equal("second writer flagged", value[0], 1);
      expect_equal("flagged slot", value[12:8], slot);
      @(negedge clk);
      release_req[1] = 1'b1; release_slot[1] = 5'(slot);
      @(negedge clk);
      release_req[1] = 1'b0;
    end
    reg_access(0, 16'h0000, 0, value, error);
    expect_equal("every slot free at the end", value, 32'hFFFF_FFFF);

    // reset in the middle of traffic, then a request in the first cycle after it
    traffic = 1'b1;
    saturate = 1'b0;
    fork
      writer(0); reader(1);
      begin
        repeat (200) @(posedge clk);
        @(negedge clk);
        rst = 1'b1;
        reads.delete();
        repeat (3) @(negedge clk);
        expect_equal("no grant in reset", (|wr_gnt) || (|rd_gnt) || (|alloc_gnt), 0);
        rst = 1'b0;
        for (int i = 0; i < BUF_ALLOCATORS; i++) held_count[i] = 0;
        for (int s = 0; s < SLOTS; s++) held[s] = 1'b0;
        traffic = 1'b0;
      end
    join
    @(negedge clk);
    alloc_req[2] = 1'b1;
    @(posedge clk);
    expect_equal("no allocation in the cycle of the request", alloc_gnt[2], 0);
    @(posedge clk);
    expect_equal("allocation in the cycle after the request", alloc_gnt[2], 1);
    @(negedge clk);
    alloc_req[2] = 1'b0;

    // requests held through a reset are granted round-robin from the engine
    repeat (4) @(negedge clk);
    rst = 1'b1;
    alloc_req = '1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int i = 0; i < BUF_ALLOCATORS; i++) held_count[i] = 0;
    for (int s = 0; s < SLOTS; s++) held[s] = 1'b0;
    begin
      automatic int order [$];
      automatic int slots [$];
      repeat (4) begin
        @(posedge clk);
        for (int i = 0; i < BUF_ALLOCATORS; i++) begin
          if (alloc_gnt[i]) begin
            order.push_back(i);
            slots.push_back(alloc_slot);
          end
        end
      end
      @(negedge clk);
      alloc_req = '0;
      expect_equal("grants in the first four cycles after reset", order.size(), 4);
      foreach (order[k]) expect_equal("round robin from the engine after reset", order[k], k % 3);
      $display("reset: allocators granted in the order %p", order);
      foreach (order[k]) begin
        release_req[order[k]] = 1'b1;
        release_slot[order[k]] = 5'(slots[k]);
        @(negedge clk);
        release_req = '0;
      end
    end

    // bus requests held through a reset are granted round-robin from client 0,
    // on a word above the side record so that nothing is written
    repeat (4) @(negedge clk);
    rst = 1'b1;
    reads.delete();
    for (int c = 0; c < 4; c++) begin
      wr_slot[c] = 5'd31; wr_addr[c] = 10'd600; wr_data[c] = '0;
      rd_slot[c] = 5'd31; rd_addr[c] = 10'd600;
    end
    wr_req = '1;
    rd_req = '1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    begin
      automatic int write_order [$];
      automatic int read_order [$];
      repeat (4) begin
        @(posedge clk);
        for (int c = 0; c < 4; c++) begin
          if (wr_gnt[c]) write_order.push_back(c);
          if (rd_gnt[c]) read_order.push_back(c);
        end
      end
      @(negedge clk);
      wr_req = '0;
      rd_req = '0;
      expect_equal("write grants in the first four cycles after reset", write_order.size(), 4);
      expect_equal("read grants in the first four cycles after reset", read_order.size(), 4);
      foreach (write_order[k]) expect_equal("write round robin from client 0 after reset", write_order[k], k);
      foreach (read_order[k]) expect_equal("read round robin from client 0 after reset", read_order[k], k);
      $display("reset: writers granted in the order %p, readers %p", write_order, read_order);
    end

    repeat (10) @(posedge clk);
    $display("%0d checks", checked);
    if (failures == 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("0 passed, 1 failed (%0d failures)", failures);
      $fatal(1, "smoke test failed");
    end
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $display("0 passed, 1 failed (time-out)");
    $fatal(1, "smoke test timed out");
  end

endmodule
