// Encoder smoke test

`timescale 1ps / 1ps

module tb_encoder;
  import hdc_pkg::*;

  import "DPI-C" function void model_encode(input byte unsigned payload[], output byte unsigned stream[]);
  import "DPI-C" function int model_generator(input int degree);

  localparam int CORE_HALF = 5556;
  localparam int NRZ_HALF = 6250;

  logic clk_core = 1'b0;
  logic clk_nrz = 1'b0;
  logic rst_core = 1'b1;
  logic rst_nrz = 1'b1;

  always #CORE_HALF clk_core = ~clk_core;
  always #NRZ_HALF clk_nrz = ~clk_nrz;

  logic        src_valid = 1'b0;
  logic [4:0]  src_slot = '0;
  logic        src_ready;
  logic        src_done;
  logic        buf_rd_req;
  logic [4:0]  buf_rd_slot;
  logic [9:0]  buf_rd_addr;
  logic        buf_rd_gnt;
  logic        buf_rd_valid;
  logic [63:0] buf_rd_data;
  logic        page_ready;
  logic [12:0] page_rd_index = '0;
  logic [7:0]  page_rd_data;
  logic        page_release = 1'b0;

  rs_encoder dut (.*);

  int errors = 0;

  // buffer read client with random grants and the fixed read latency
  logic [63:0] slots [SLOTS][SIDE_WORD_GUARD + 1];
  logic [BUF_READ_LATENCY-1:0] pipe_valid = '0;
  logic [63:0] pipe_data [BUF_READ_LATENCY];
  int grant_percent = 60;

  logic grant_roll = 1'b0;

  always @(negedge clk_core) grant_roll <= ($urandom % 100) < grant_percent;

  assign buf_rd_gnt = buf_rd_req && grant_roll;
  assign buf_rd_valid = pipe_valid[BUF_READ_LATENCY-1];
  assign buf_rd_data = pipe_data[BUF_READ_LATENCY-1];

  always @(posedge clk_core) begin
    pipe_valid <= {pipe_valid[BUF_READ_LATENCY-2:0], buf_rd_gnt};
    pipe_data[0] <= buf_rd_gnt ? slots[buf_rd_slot][buf_rd_addr] : 64'hx;
    for (int i = 1; i < BUF_READ_LATENCY; i++) pipe_data[i] <= pipe_data[i-1];
  end

  // expected pages in hand-off order
  byte unsigned expected [$][STREAM_BYTES + 1];
  int sources_done = 0;
  int pages_checked = 0;
  int release_delay = 0;

  always @(posedge clk_core) if (src_done) sources_done++;

  task automatic fill_slot(input int slot, input int seed_source);
    byte unsigned payload [PAYLOAD_BYTES];
    byte unsigned stream [STREAM_BYTES];
    byte unsigned page [STREAM_BYTES + 1];
    for (int w = 0; w < SLOT_WORDS; w++) slots[slot][w] = {$urandom, $urandom};
    slots[slot][SIDE_WORD_LBA] = {$urandom, $urandom};
    slots[slot][SIDE_WORD_GUARD] = {$urandom, $urandom};
    for (int b = 0; b < SECTOR_BYTES; b++) payload[b] = slots[slot][b / 8][8 * (b % 8) +: 8];
    for (int b = 0; b < 4; b++) begin
      payload[LBA_TAG_OFFSET + b] = slots[slot][SIDE_WORD_LBA][8 * b +: 8];
      payload[GUARD_OFFSET + b] = slots[slot][SIDE_WORD_GUARD][8 * b +: 8];
    end
    model_encode(payload, stream);
    for (int i = 0; i < STREAM_BYTES; i++) page[i] = stream[i];
    page[STREAM_BYTES] = byte'(seed_source);
    expected.push_back(page);
  endtask

  // drive and sample on the falling edge, away from the DUT's own edge
  task automatic give_source(input int slot);
    @(negedge clk_core);
    src_valid = 1'b1;
    src_slot = 5'(slot);
    while (!src_ready) @(negedge clk_core);
    @(negedge clk_core);
    src_valid = 1'b0;
  endtask

  // drain pages on the nrz side and compare them with the model
  initial begin
    forever begin
      @(negedge clk_nrz);
      if (page_ready && expected.size() != 0 && !rst_nrz) begin
        byte unsigned page [STREAM_BYTES + 1];
        int mismatches;
        page = expected.pop_front();
        mismatches = 0;
        // an index set in one cycle returns its byte two cycles later
        for (int i = 0; i <= STREAM_BYTES + 1; i++) begin
          if (i <= STREAM_BYTES) page_rd_index = 13'(i);
          @(negedge clk_nrz);
          if (i >= 1 && page_rd_data !== page[i - 1]) begin
            if (mismatches < 5)
              $display("  page %0d byte %0d: got %02x, expected %02x", pages_checked, i - 1,
                       page_rd_data, page[i - 1]);
            mismatches++;
          end
        end
        if (mismatches != 0) errors++;
        $display("page %0d: %0d byte mismatches", pages_checked, mismatches);
        pages_checked++;
        repeat (release_delay) @(negedge clk_nrz);
        page_release = 1'b1;
        @(negedge clk_nrz);
        page_release = 1'b0;
      end
    end
  end

  initial begin
    int source;
    $display("encoder: generator check");
    for (int j = 0; j < RS_N - RS_K; j++) begin
      if (int'(dut.GENERATOR[8*j +: 8]) != model_generator(j)) begin
        $display("  g[%0d]: rtl %02x, model %02x", j, dut.GENERATOR[8*j +: 8], model_generator(j));
        errors++;
      end
    end
    if (model_generator(RS_N - RS_K) != 1) errors++;

    repeat (4) @(posedge clk_core);
    rst_core = 1'b0;
    rst_nrz = 1'b0;
    repeat (10) @(posedge clk_core);

    // back to back with a slow reader, so both pages fill
    $display("encoder: six sectors back to back, slow drain");
    release_delay = 2000;
    source = 0;
    for (int s = 0; s < 6; s++) begin
      fill_slot(s, source);
      give_source(s);
      source++;
    end
    wait (pages_checked == 6);
    if (sources_done != 6) begin
      $display("  src_done seen %0d times, expected 6", sources_done);
      errors++;
    end

    // an nrz reset in the middle of a fill loses that page only
    $display("encoder: nrz reset during a fill");
    release_delay = 0;
    fill_slot(7, source);
    void'(expected.pop_back());
    give_source(7);
    source++;
    repeat (1500) @(posedge clk_core);
    rst_nrz = 1'b1;
    repeat (20) @(posedge clk_nrz);
    rst_nrz = 1'b0;
    wait (sources_done == 7);
    repeat (6000) @(posedge clk_core);
    if (page_ready) begin
      $display("  page_ready raised for a page cut by the reset");
      errors++;
    end
    for (int s = 8; s < 10; s++) begin
      fill_slot(s, source);
      give_source(s);
      source++;
    end
    wait (pages_checked == 8);
    repeat (100) @(posedge clk_nrz);

    // full grants give one byte per clock
    $display("encoder: timing at full grant rate");
    grant_percent = 100;
    begin
      time started;
      int cycles;
      fill_slot(11, source);
      started = $time;
      give_source(11);
      source++;
      cycles = 0;
      while (!page_ready) begin
        @(posedge clk_core);
        cycles++;
      end
      $display("  page ready %0d core90 cycles after the source was taken", cycles);
      if (cycles > 4760) begin
        $display("  encoder slower than one byte per cycle");
        errors++;
      end
      wait (pages_checked == 9);
      $display("  sector encoded and drained in %0d ns", ($time - started) / 1000);
    end

    if (errors != 0) $fatal(1, "encoder: FAIL, %0d errors", errors);
    $display("encoder: PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "encoder: FAIL, timeout");
  end

endmodule
