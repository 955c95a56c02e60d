// Interleaved Reed-Solomon decoder

module rs_decoder
  import hdc_pkg::*;
(
  // page fill from the formatter
  input  logic        clk_nrz,
  input  logic        rst_nrz,
  input  logic        page_wr_en,
  input  logic [12:0] page_wr_index,
  input  logic [7:0]  page_wr_data,
  input  logic        page_commit,
  output logic        page_available,

  // core90
  input  logic        clk_core,
  input  logic        rst_core,

  // destination of the next committed page
  input  logic        dest_valid,
  input  logic [4:0]  dest_slot,
  input  logic [47:0] dest_lba,
  output logic        dest_ready,

  // write the buffer
  output logic        buf_wr_req,
  output logic [4:0]  buf_wr_slot,
  output logic [9:0]  buf_wr_addr,
  output logic [63:0] buf_wr_data,
  input  logic        buf_wr_gnt,

  // sector status, side record layout
  output logic        done_valid,
  output logic [15:0] done_status,
  input  logic        done_ready
);

  // Keep stream byte i of page p in bank i mod 5 at word p * 1024 + i div 5.
  // Bytes i and i + 19 (a symbol pair) and any four consecutive bytes then
  // fall in different banks, and both pages fit in five EBRs.
  localparam int PAGE_BANKS = 5;
  localparam int BANK_ADDR_BITS = 11;
  localparam int PAIRS = RS_N / 2;
  localparam int GROUPS = PAYLOAD_BYTES / 4;
  localparam int DATA_WORDS = SECTOR_BYTES / 8;
  localparam int FIFO_DEPTH = 16;

  typedef struct packed {
    logic [9:0] word;
    logic [2:0] bank;
  } location_t;

  // Divide by five with shifts and adds in two pipeline steps. The estimate
  // is low by at most one below 8192, and the second step corrects it.
  function automatic logic [9:0] quotient_estimate(input logic [12:0] index);
    logic [13:0] quotient;
    quotient = {1'b0, index} - {3'b000, index[12:2]};
    quotient = quotient + (quotient >> 4);
    quotient = quotient + (quotient >> 8);
    return quotient[11:2];
  endfunction

  function automatic location_t locate(input logic [12:0] index, input logic [9:0] estimate);
    logic [12:0] remainder;
    location_t location;
    remainder = index - ({1'b0, estimate, 2'b00} + {3'b000, estimate});
    location.word = estimate;
    if (remainder >= 13'd5) begin
      location.word = estimate + 10'd1;
      remainder = remainder - 13'd5;
    end
    location.bank = remainder[2:0];
    return location;
  endfunction

  function automatic logic [2:0] bank_add(input logic [2:0] bank, input logic [2:0] offset);
    logic [3:0] sum;
    sum = {1'b0, bank} + {1'b0, offset};
    if (sum >= 4'd5) sum = sum - 4'd5;
    return sum[2:0];
  endfunction

  // Restart both ends of the page handshake on either reset, so that a reset
  // on one side never leaves a toggle that reads as a commit. The core end
  // takes an nrz reset at a core90 edge, because the page state it clears
  // feeds core90 registers that only a core90 reset clears.
  logic page_rst_nrz;
  logic page_rst_core;

  reset_pair u_page_rst (
    .clk_lead(clk_nrz), .rst_lead_in(rst_nrz), .rst_lead(page_rst_nrz),
    .clk_follow(clk_core), .rst_follow_in(rst_core), .rst_follow(page_rst_core)
  );

  // track the pages on the nrz side
  logic [1:0]  page_free;
  logic        fill_page;
  logic [12:0] fill_count;
  logic [12:0] fill_count_now;
  logic        commit_accept;
  logic [3:0]  commit_delay;
  logic [3:0]  commit_delay_page;
  logic [1:0]  commit_pulse_nrz;
  logic [1:0]  release_pulse_nrz;
  logic        nrz_running;

  assign page_available = page_free[fill_page] && !page_rst_nrz;

  // Count a fill only from index 0 on a free page and commit it only with
  // every stream byte in, so that a fill cut by a reset is never decoded.
  always_comb begin
    fill_count_now = fill_count;
    if (page_wr_en) begin
      if (!page_available) fill_count_now = '0;
      else if (page_wr_index == 13'd0) fill_count_now = 13'd1;
      else fill_count_now = fill_count + 13'd1;
    end
  end

  assign commit_accept = page_commit && page_available && (fill_count_now == 13'(STREAM_BYTES));

  always_ff @(posedge clk_nrz or posedge page_rst_nrz) begin
    if (page_rst_nrz) begin
      page_free <= 2'b11;
      fill_page <= 1'b0;
      fill_count <= '0;
      commit_delay <= '0;
      commit_delay_page <= '0;
      nrz_running <= 1'b0;
    end else begin
      nrz_running <= 1'b1;
      fill_count <= page_commit ? 13'd0 : fill_count_now;
      for (int p = 0; p < 2; p++)
        if (release_pulse_nrz[p]) page_free[p] <= 1'b1;
      if (commit_accept) begin
        page_free[fill_page] <= 1'b0;
        fill_page <= !fill_page;
      end

      // hold the commit until the last byte is written
      commit_delay <= {commit_delay[2:0], commit_accept};
      commit_delay_page <= {commit_delay_page[2:0], fill_page};
    end
  end

  assign commit_pulse_nrz[0] = commit_delay[3] && !commit_delay_page[3];
  assign commit_pulse_nrz[1] = commit_delay[3] && commit_delay_page[3];

  // write the page
  logic        write1_valid;
  logic [12:0] write1_index;
  logic [7:0]  write1_data;
  logic        write1_page;
  logic        write2_valid;
  logic [12:0] write2_index;
  logic [9:0]  write2_estimate;
  logic [7:0]  write2_data;
  logic        write2_page;
  logic        write3_valid;
  location_t   write3_location;
  logic [7:0]  write3_data;
  logic        write3_page;

  always_ff @(posedge clk_nrz or posedge page_rst_nrz) begin
    if (page_rst_nrz) begin
      write1_valid <= 1'b0;
      write2_valid <= 1'b0;
      write3_valid <= 1'b0;
    end else begin
      write1_valid <= page_wr_en && page_available && (page_wr_index < 13'(STREAM_BYTES));
      write2_valid <= write1_valid;
      write3_valid <= write2_valid;
    end
  end

  always_ff @(posedge clk_nrz) begin
    write1_index <= page_wr_index;
    write1_data <= page_wr_data;
    write1_page <= fill_page;
    write2_index <= write1_index;
    write2_estimate <= quotient_estimate(write1_index);
    write2_data <= write1_data;
    write2_page <= write1_page;
    write3_location <= locate(write2_index, write2_estimate);
    write3_data <= write2_data;
    write3_page <= write2_page;
  end

  // cross the handshake
  logic [1:0] commit_pulse_core;
  logic [1:0] release_pulse_core;
  logic       nrz_running_core;

  for (genvar p = 0; p < 2; p++) begin : g_page_sync
    toggle_sync u_commit (
      .src_clk(clk_nrz), .src_rst(page_rst_nrz), .src_pulse(commit_pulse_nrz[p]),
      .dst_clk(clk_core), .dst_rst(page_rst_core), .dst_pulse(commit_pulse_core[p])
    );
    toggle_sync u_release (
      .src_clk(clk_core), .src_rst(page_rst_core), .src_pulse(release_pulse_core[p]),
      .dst_clk(clk_nrz), .dst_rst(page_rst_nrz), .dst_pulse(release_pulse_nrz[p])
    );
  end

  // Tell the core side through nrz_running that the handshake restarted
  // under its sector. It stays low through the whole reset, long enough for
  // the synchronizer.
  cdc_sync u_nrz_running (
    .clk(clk_core), .rst(rst_core), .async_in(nrz_running), .sync_out(nrz_running_core)
  );

  // track the pages on the core side
  logic [1:0] page_ready;
  logic       decode_page;
  logic       page_held;
  logic       page_done;
  logic       page_release;
  logic       accept;

  // A sector that finishes after the handshake restarted must not release a
  // page or move the pointer, so page_held falls with the handshake reset and
  // gates the release.
  always_ff @(posedge clk_core or posedge page_rst_core) begin
    if (page_rst_core) begin
      page_ready <= 2'b00;
      decode_page <= 1'b0;
      page_held <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++)
        if (commit_pulse_core[p]) page_ready[p] <= 1'b1;
      if (accept) page_held <= 1'b1;
      if (page_release) begin
        page_ready[decode_page] <= 1'b0;
        decode_page <= !decode_page;
        page_held <= 1'b0;
      end
    end
  end

  assign page_release = page_done && page_held;
  assign release_pulse_core[0] = page_release && !decode_page;
  assign release_pulse_core[1] = page_release && decode_page;

  // sequence the sector
  typedef enum logic [2:0] {
    S_IDLE,
    S_DECODE,
    S_FIX,
    S_DRAIN,
    S_FINISH,
    S_ABORT,
    S_DONE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        page_lost;
  logic        no_fixes;
  logic        fix_start;
  logic        drain_start;
  logic [4:0]  slot;
  logic [47:0] lba;
  logic        sector_fail;
  logic [8:0]  corrected_total;
  logic [4:0]  worst;
  logic [INTERLEAVES-1:0][4:0] fix_count;
  logic        decode_done;
  logic        fix_issue_done;
  logic        fix_empty;
  logic        drain_issue_done;
  logic        drain_empty;
  logic        output_empty;
  logic        all_written;
  logic        aborted;
  logic [15:0] status;
  logic [31:0] tag;
  logic [31:0] guard;
  logic        decode_flush;

  assign dest_ready = (state == S_IDLE) && page_ready[decode_page];
  assign accept = dest_valid && dest_ready;
  assign page_lost = !nrz_running_core;
  assign no_fixes = sector_fail || (corrected_total == 9'd0);
  assign decode_flush = (state == S_ABORT);

  always_comb begin
    state_next = state;
    case (state)
      S_IDLE:
        if (accept) state_next = S_DECODE;
      S_DECODE:
        if (page_lost) state_next = S_ABORT;
        else if (decode_done && no_fixes) state_next = S_DRAIN;
        else if (decode_done) state_next = S_FIX;
      S_FIX:
        if (page_lost) state_next = S_ABORT;
        else if (fix_issue_done && fix_empty) state_next = S_DRAIN;
      S_DRAIN:
        if (page_lost) state_next = S_ABORT;
        else if (drain_issue_done) state_next = S_FINISH;
      S_FINISH:
        if (all_written) state_next = S_DONE;
      S_ABORT:
        if (drain_empty && output_empty) state_next = S_DONE;
      S_DONE:
        if (done_valid && done_ready) state_next = S_IDLE;
      default:
        state_next = S_IDLE;
    endcase
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) state <= S_IDLE;
    else state <= state_next;
  end

  assign fix_start = (state_next == S_FIX) && (state != S_FIX);
  assign drain_start = (state_next == S_DRAIN) && (state != S_DRAIN);
  assign page_done = (state == S_FINISH) && all_written;

  always_ff @(posedge clk_core) begin
    if (state == S_IDLE && accept) begin
      slot <= dest_slot;
      lba <= dest_lba;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == S_IDLE) aborted <= 1'b0;
    else if (state == S_ABORT) aborted <= 1'b1;
  end

  // form the status
  always_comb begin
    status = '0;
    if (aborted) begin
      status[STATUS_UNCORRECTABLE] = 1'b1;
      status[STATUS_MEDIA_FAULT] = 1'b1;
    end else begin
      status[STATUS_CORRECTED_LSB +: 9] = sector_fail ? 9'd0 : corrected_total;
      status[STATUS_UNCORRECTABLE] = sector_fail;
      status[STATUS_LBA_MISMATCH] = (tag != lba[31:0]);
    end
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) done_valid <= 1'b0;
    else done_valid <= (state == S_DONE) && !(done_valid && done_ready);
  end

  always_ff @(posedge clk_core) done_status <= status;

  // page banks
  logic [PAGE_BANKS-1:0][BANK_ADDR_BITS-1:0] core_addr;
  logic [PAGE_BANKS-1:0]                      core_write;
  logic [PAGE_BANKS-1:0][7:0]                 core_wdata;
  logic [PAGE_BANKS-1:0][7:0]                 bank_out;
  logic [PAGE_BANKS-1:0][7:0]                 bank_data;

  for (genvar x = 0; x < PAGE_BANKS; x++) begin : g_bank
    // Give each clock its own port. A page belongs to one side at a time,
    // so the two ports never meet on one word.
    /* verilator lint_off MULTIDRIVEN */
    logic [7:0] memory [2 ** BANK_ADDR_BITS];
    /* verilator lint_on MULTIDRIVEN */

    always_ff @(posedge clk_nrz) begin
      if (write3_valid && write3_location.bank == 3'(x))
        memory[{write3_page, write3_location.word}] <= write3_data;
    end

    always_ff @(posedge clk_core) begin
      if (core_write[x]) memory[core_addr[x]] <= core_wdata[x];
      bank_out[x] <= memory[core_addr[x]];
    end

    always_ff @(posedge clk_core) bank_data[x] <= bank_out[x];
  end

  // read a symbol pair per clock
  typedef struct packed {
    logic       first;
    logic       last;
    logic [4:0] interleave;
    logic [2:0] high_bank;
    logic [2:0] low_bank;
  } syndrome_token_t;

  logic            syn_active;
  logic [4:0]      syn_interleave;
  logic [6:0]      syn_pair;
  location_t       syn_start;
  location_t       syn_high;
  location_t       syn_low;
  logic            syn_issue;
  logic            syn_may_start;
  logic [2:0]      syn_valid;
  syndrome_token_t syn_token1, syn_token2;
  logic            syn_first3;
  logic            syn_last3;
  logic [4:0]      syn_interleave3;
  logic [7:0]      syn_high_byte;
  logic [7:0]      syn_low_byte;
  logic [2*RS_T-1:0][7:0] syndrome;
  logic            syn_result;
  logic [4:0]      syn_result_interleave;
  logic            syn_out_valid;
  logic [4:0]      syn_out_interleave;
  logic [2*RS_T-1:0][7:0] syn_out;
  logic            ribm_idle;
  logic            ribm_start;

  // locate byte i + 19
  assign syn_low.bank = bank_add(syn_high.bank, 3'd4);
  assign syn_low.word = syn_high.word + ((syn_high.bank >= 3'd1) ? 10'd4 : 10'd3);

  // Start an interleave only while the solver is free and nothing waits for
  // it, so that finished syndromes are always taken at once.
  assign syn_may_start = !syn_out_valid && ribm_idle;
  assign syn_issue = syn_active && (syn_pair != 7'd0 || syn_may_start);

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      syn_active <= 1'b0;
    end else if (decode_flush) begin
      syn_active <= 1'b0;
    end else if (state == S_IDLE && accept) begin
      syn_active <= 1'b1;
    end else if (syn_issue && syn_pair == 7'(PAIRS - 1) && syn_interleave == 5'(INTERLEAVES - 1)) begin
      syn_active <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == S_IDLE) begin
      syn_interleave <= '0;
      syn_pair <= '0;
      syn_start <= {10'd0, 3'd1};
      syn_high <= '0;
    end else if (syn_issue) begin
      if (syn_pair == 7'(PAIRS - 1)) begin
        syn_pair <= '0;
        syn_interleave <= syn_interleave + 5'd1;

        // move to stream byte j + 1
        syn_high <= syn_start;
        syn_start.bank <= bank_add(syn_start.bank, 3'd1);
        syn_start.word <= syn_start.word + ((syn_start.bank == 3'd4) ? 10'd1 : 10'd0);
      end else begin
        syn_pair <= syn_pair + 7'd1;

        // step 38 bytes
        syn_high.bank <= bank_add(syn_high.bank, 3'd3);
        syn_high.word <= syn_high.word + ((syn_high.bank >= 3'd2) ? 10'd8 : 10'd7);
      end
    end
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      syn_valid <= '0;
      syn_result <= 1'b0;
    end else if (decode_flush) begin
      syn_valid <= '0;
      syn_result <= 1'b0;
    end else begin
      syn_valid <= {syn_valid[1:0], syn_issue};
      syn_result <= syn_valid[2] && syn_last3;
    end
  end

  always_ff @(posedge clk_core) begin
    syn_token1.first <= (syn_pair == 7'd0);
    syn_token1.last <= (syn_pair == 7'(PAIRS - 1));
    syn_token1.interleave <= syn_interleave;
    syn_token1.high_bank <= syn_high.bank;
    syn_token1.low_bank <= syn_low.bank;
    syn_token2 <= syn_token1;
    syn_first3 <= syn_token2.first;
    syn_last3 <= syn_token2.last;
    syn_interleave3 <= syn_token2.interleave;
    syn_high_byte <= bank_data[syn_token2.high_bank];
    syn_low_byte <= bank_data[syn_token2.low_bank];
    if (syn_valid[2] && syn_last3) syn_result_interleave <= syn_interleave3;
  end

  rs_dec_syndrome u_syndrome (
    .clk      (clk_core),
    .step     (syn_valid[2]),
    .first    (syn_first3),
    .high     (syn_high_byte),
    .low      (syn_low_byte),
    .syndrome (syndrome)
  );

  // hand the syndromes to the solver
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) syn_out_valid <= 1'b0;
    else if (decode_flush) syn_out_valid <= 1'b0;
    else if (syn_result) syn_out_valid <= 1'b1;
    else if (ribm_start) syn_out_valid <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (syn_result) begin
      syn_out <= syndrome;
      syn_out_interleave <= syn_result_interleave;
    end
  end

  // solve and search
  logic       ribm_result_valid;
  logic       ribm_take;
  logic [2*RS_T:0][7:0] ribm_result;
  logic [4:0] ribm_interleave;
  logic [4:0] ribm_degree;
  logic       ribm_degree_fail;

  assign ribm_start = syn_out_valid && ribm_idle;

  rs_dec_ribm u_ribm (
    .clk          (clk_core),
    .rst          (rst_core),
    .flush        (decode_flush),
    .start        (ribm_start),
    .syndrome     (syn_out),
    .idle         (ribm_idle),
    .result_valid (ribm_result_valid),
    .result_take  (ribm_take),
    .result       (ribm_result),
    .result_degree      (ribm_degree),
    .result_degree_fail (ribm_degree_fail)
  );

  always_ff @(posedge clk_core) begin
    if (ribm_start) ribm_interleave <= syn_out_interleave;
  end

  logic [1:0] entry_write;
  logic [1:0][8:0] entry_index;
  logic [1:0][7:0] entry_position;
  logic [1:0][7:0] entry_value;
  logic       final_valid;
  logic [4:0] final_interleave;
  logic [7:0] final_count;
  logic       final_fail;

  rs_dec_chien u_chien (
    .clk              (clk_core),
    .rst              (rst_core),
    .flush            (decode_flush),
    .load_valid       (ribm_result_valid),
    .load_result      (ribm_result),
    .load_degree      (ribm_degree),
    .load_degree_fail (ribm_degree_fail),
    .load_interleave  (ribm_interleave),
    .load_take        (ribm_take),
    .entry_write      (entry_write),
    .entry_index      (entry_index),
    .entry_position   (entry_position),
    .entry_value      (entry_value),
    .final_valid      (final_valid),
    .final_interleave (final_interleave),
    .final_count      (final_count),
    .final_fail       (final_fail)
  );

  // collect the verdicts
  always_ff @(posedge clk_core) begin
    if (state == S_IDLE) begin
      sector_fail <= 1'b0;
      corrected_total <= '0;
      worst <= '0;
      decode_done <= 1'b0;
    end else if (final_valid) begin
      if (final_fail) sector_fail <= 1'b1;
      corrected_total <= corrected_total + {1'b0, final_count};
      if (final_count[4:0] > worst) worst <= final_count[4:0];
      if (final_interleave == 5'(INTERLEAVES - 1)) decode_done <= 1'b1;
    end
    if (final_valid) fix_count[final_interleave] <= final_count[4:0];
  end

  // Keep entry n of interleave j at j * 16 + n. Both Chien lanes can find a
  // root in one clock, so each lane writes through its own port.
  (* no_rw_check *) logic [15:0] fix_list [512];

  logic        list_a_write;
  logic [8:0]  list_a_addr;
  logic [15:0] list_a_data;
  logic        list_b_write;
  logic [8:0]  list_b_addr;
  logic [15:0] list_b_data;
  logic [15:0] fix_list_out;

  logic        fix_active;
  logic [4:0]  fix_interleave;
  logic [4:0]  fix_entry;
  logic [4:0]  fix_left;
  logic        fix_last;
  logic        fix_issue;

  assign list_a_write = (state == S_DECODE) && entry_write[0];
  assign list_a_addr = entry_index[0];
  assign list_a_data = {entry_position[0], entry_value[0]};
  assign list_b_write = (state == S_DECODE) && entry_write[1];
  assign list_b_addr = (state == S_DECODE) ? entry_index[1] : {fix_interleave, fix_entry[3:0]};
  assign list_b_data = {entry_position[1], entry_value[1]};

  always_ff @(posedge clk_core) begin
    if (list_a_write) fix_list[list_a_addr] <= list_a_data;
  end

  always_ff @(posedge clk_core) begin
    if (list_b_write) fix_list[list_b_addr] <= list_b_data;
    fix_list_out <= fix_list[list_b_addr];
  end

  // locate each correction at 19 m + j
  localparam int QUEUE_DEPTH = 8;

  logic [4:0]  fix_valid;
  logic [4:0]  fix_interleave1, fix_interleave2;
  logic [7:0]  fix_position2;
  logic [7:0]  fix_value2, fix_value3, fix_value4, fix_value5;
  logic [12:0] list_position;
  logic [12:0] fix_index3, fix_index4;
  logic [9:0]  fix_estimate4;
  location_t   fix_location5;
  logic [3:0]  fix_credit;

  assign fix_issue = fix_active && (fix_left != 5'd0) && (fix_credit != 4'd0);
  assign fix_issue_done = !fix_active;
  assign fix_last = (fix_interleave == 5'(INTERLEAVES - 1));

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      fix_active <= 1'b0;
    end else if (state == S_ABORT) begin
      fix_active <= 1'b0;
    end else if (fix_start) begin
      fix_active <= 1'b1;
    end else if (fix_active && fix_left == 5'd0 && fix_last) begin
      fix_active <= 1'b0;
    end
  end

  // count down the entries left in each interleave
  always_ff @(posedge clk_core) begin
    if (fix_start) begin
      fix_interleave <= '0;
      fix_entry <= '0;
      fix_left <= fix_count[0];
    end else if (fix_issue) begin
      fix_entry <= fix_entry + 5'd1;
      fix_left <= fix_left - 5'd1;
    end else if (fix_active && fix_left == 5'd0 && !fix_last) begin
      fix_interleave <= fix_interleave + 5'd1;
      fix_entry <= '0;
      fix_left <= fix_count[fix_interleave + 5'd1];
    end
  end

  assign list_position = {5'd0, fix_position2};

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) fix_valid <= '0;
    else if (state == S_ABORT) fix_valid <= '0;
    else fix_valid <= {fix_valid[3:0], fix_issue};
  end

  always_ff @(posedge clk_core) begin
    fix_interleave1 <= fix_interleave;

    fix_interleave2 <= fix_interleave1;
    fix_position2 <= fix_list_out[15:8];
    fix_value2 <= fix_list_out[7:0];

    fix_value3 <= fix_value2;
    fix_index3 <= (list_position << 4) + (list_position << 1) + list_position + {8'd0, fix_interleave2};

    fix_value4 <= fix_value3;
    fix_index4 <= fix_index3;
    fix_estimate4 <= quotient_estimate(fix_index3);

    fix_value5 <= fix_value4;
    fix_location5 <= locate(fix_index4, fix_estimate4);
  end

  // Correct one byte per clock. A byte read comes back two clocks later and
  // is written in that clock, so a read that would meet the write on the
  // same bank waits a clock in the queue.
  typedef struct packed {
    location_t  location;
    logic [7:0] value;
  } fix_item_t;

  fix_item_t   fix_queue [QUEUE_DEPTH];
  logic [2:0]  queue_write_ptr;
  logic [2:0]  queue_read_ptr;
  logic [3:0]  queue_used;
  fix_item_t   queue_head;
  logic        queue_push;
  logic        queue_pop;
  logic [1:0]  rmw_valid;
  fix_item_t   rmw1, rmw2;
  logic        rmw_write;
  logic [7:0]  rmw_data;

  assign queue_head = fix_queue[queue_read_ptr];
  assign queue_push = fix_valid[4];
  assign rmw_write = rmw_valid[1];
  assign rmw_data = bank_data[rmw2.location.bank] ^ rmw2.value;
  assign queue_pop = (queue_used != 4'd0) && !(rmw_write && queue_head.location.bank == rmw2.location.bank);
  assign fix_empty = (fix_valid == 5'd0) && (queue_used == 4'd0) && (rmw_valid == 2'd0);

  always_ff @(posedge clk_core) begin
    if (queue_push) fix_queue[queue_write_ptr] <= {fix_location5, fix_value5};
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_used <= '0;
      rmw_valid <= '0;
    end else if (state == S_ABORT) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_used <= '0;
      rmw_valid <= '0;
    end else begin
      if (queue_push) queue_write_ptr <= queue_write_ptr + 3'd1;
      if (queue_pop) queue_read_ptr <= queue_read_ptr + 3'd1;
      queue_used <= queue_used + {3'd0, queue_push} - {3'd0, queue_pop};
      rmw_valid <= {rmw_valid[0], queue_pop};
    end
  end

  // count free queue places
  always_ff @(posedge clk_core) begin
    if (state == S_IDLE) fix_credit <= 4'(QUEUE_DEPTH);
    else fix_credit <= fix_credit - {3'd0, fix_issue} + {3'd0, queue_pop};
  end

  always_ff @(posedge clk_core) begin
    rmw1 <= queue_head;
    rmw2 <= rmw1;
  end

  // drain four bytes per clock
  logic         drain_active;
  logic [10:0]  drain_group;
  location_t    drain_at;
  logic         drain_issue;
  logic [4:0]   credit;
  logic         credit_take;
  logic [1:0]   credit_need;
  logic [1:0]   drain_valid;
  logic [10:0]  drain_group1, drain_group2;
  logic [2:0]   drain_bank1, drain_bank2;
  logic [3:0][7:0]   drain_byte;
  logic [31:0]  drain_bytes;
  logic [31:0]  word_low;
  logic         side_pending;
  logic         fifo_push;
  logic [63:0]  fifo_push_data;
  logic         fifo_pop;

  // reserve room per word, two for the side record
  assign credit_need = (drain_group == 11'(GROUPS - 2)) ? 2'd2 : 2'd1;
  assign drain_issue = drain_active && (drain_group[0] || credit >= {3'd0, credit_need});
  assign credit_take = drain_issue && !drain_group[0];
  assign drain_issue_done = !drain_active;
  assign drain_empty = (drain_valid == 2'd0) && !side_pending;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      drain_active <= 1'b0;
    end else if (state == S_ABORT) begin
      drain_active <= 1'b0;
    end else if (drain_start) begin
      drain_active <= 1'b1;
    end else if (drain_issue && drain_group == 11'(GROUPS - 1)) begin
      drain_active <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (drain_start) begin
      drain_group <= '0;
      drain_at <= '0;
    end else if (drain_issue) begin
      drain_group <= drain_group + 11'd1;

      // step four bytes
      drain_at.bank <= bank_add(drain_at.bank, 3'd4);
      drain_at.word <= drain_at.word + ((drain_at.bank >= 3'd1) ? 10'd1 : 10'd0);
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == S_IDLE) credit <= 5'(FIFO_DEPTH);
    else credit <= credit - (credit_take ? {3'd0, credit_need} : 5'd0) + {4'd0, fifo_pop};
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      drain_valid <= '0;
      side_pending <= 1'b0;
    end else begin
      drain_valid <= {drain_valid[0], drain_issue};
      side_pending <= drain_valid[1] && (drain_group2 == 11'(GROUPS - 1));
    end
  end

  always_ff @(posedge clk_core) begin
    drain_group1 <= drain_group;
    drain_bank1 <= drain_at.bank;
    drain_group2 <= drain_group1;
    drain_bank2 <= drain_bank1;
  end

  for (genvar k = 0; k < 4; k++) begin : g_drain_byte
    assign drain_byte[k] = bank_data[bank_add(drain_bank2, 3'(k))];
  end

  assign drain_bytes = {drain_byte[3], drain_byte[2], drain_byte[1], drain_byte[0]};

  always_ff @(posedge clk_core) begin
    if (drain_valid[1]) begin
      if (drain_group2 == 11'(GROUPS - 2)) tag <= drain_bytes;
      else if (drain_group2 == 11'(GROUPS - 1)) guard <= drain_bytes;
      else if (!drain_group2[0]) word_low <= drain_bytes;
    end
  end

  // push data words, then the side record
  always_comb begin
    fifo_push = 1'b0;
    fifo_push_data = {drain_bytes, word_low};
    if (drain_valid[1] && drain_group2[0] && drain_group2 < 11'(GROUPS - 2)) begin
      fifo_push = 1'b1;
    end else if (drain_valid[1] && drain_group2 == 11'(GROUPS - 1)) begin
      fifo_push = 1'b1;
      fifo_push_data = {status, lba[47:32], tag};
    end else if (side_pending) begin
      fifo_push = 1'b1;
      fifo_push_data = {27'd0, (sector_fail || aborted) ? 5'd0 : worst, guard};
    end
  end

  // write the buffer
  logic [63:0] fifo_memory [FIFO_DEPTH];
  logic [3:0]  fifo_write_ptr;
  logic [3:0]  fifo_read_ptr;
  logic [4:0]  fifo_used;
  logic [9:0]  out_word;

  assign fifo_pop = (fifo_used != 5'd0) && (!buf_wr_req || buf_wr_gnt);
  assign output_empty = (fifo_used == 5'd0) && !buf_wr_req;
  assign all_written = output_empty && (out_word == 10'(DATA_WORDS + 2));

  always_ff @(posedge clk_core) begin
    if (fifo_push) fifo_memory[fifo_write_ptr] <= fifo_push_data;
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
      fifo_used <= '0;
      buf_wr_req <= 1'b0;
    end else begin
      if (fifo_push) fifo_write_ptr <= fifo_write_ptr + 4'd1;
      if (fifo_pop) fifo_read_ptr <= fifo_read_ptr + 4'd1;
      fifo_used <= fifo_used + {4'd0, fifo_push} - {4'd0, fifo_pop};
      if (fifo_pop) buf_wr_req <= 1'b1;
      else if (buf_wr_gnt) buf_wr_req <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fifo_pop) buf_wr_data <= fifo_memory[fifo_read_ptr];
  end

  always_ff @(posedge clk_core) begin
    if (state == S_IDLE) out_word <= '0;
    else if (buf_wr_req && buf_wr_gnt) out_word <= out_word + 10'd1;
  end

  assign buf_wr_addr = out_word;
  assign buf_wr_slot = slot;

  // drive the core port of each bank
  always_comb begin
    for (int x = 0; x < PAGE_BANKS; x++) begin
      core_write[x] = 1'b0;
      core_wdata[x] = rmw_data;
      case (state)
        S_FIX: begin
          core_write[x] = rmw_write && (rmw2.location.bank == 3'(x));
          core_addr[x] = {decode_page, core_write[x] ? rmw2.location.word : queue_head.location.word};
        end
        S_DRAIN:
          core_addr[x] = {decode_page, drain_at.word + ((3'(x) < drain_at.bank) ? 10'd1 : 10'd0)};
        default:
          core_addr[x] = {decode_page, (3'(x) == syn_high.bank) ? syn_high.word : syn_low.word};
      endcase
    end
  end

endmodule
