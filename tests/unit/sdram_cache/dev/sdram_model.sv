// SDR SDRAM model with timing checks

`timescale 1ns / 1ps

module sdram_model #(
  parameter int CAS_LATENCY = 3,
  parameter int T_RCD = 3,
  parameter int T_RP = 3,
  parameter int T_RAS = 6,
  parameter int T_RFC = 8,
  parameter int T_WR = 2,
  parameter int T_MRD = 2,
  parameter int POWER_UP_CYCLES = 200,
  parameter int REFRESH_WINDOW = 1024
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

  int errors = 0;
  int refreshes = 0;
  int reads = 0;
  int writes = 0;
  longint cycle = 0;

  logic [31:0] memory [bit [24:0]];

  logic [3:0]  row_open;
  logic [12:0] row [4];
  longint      activated [4];
  longint      precharged [4];
  longint      last_write_data [4];
  longint      last_refresh;
  longint      mode_set;
  longint      high_since;
  logic        mode_ok;
  int          init_refreshes;
  logic        precharged_all;

  // read data pipeline: words appear CL edges after the READ and stay one cycle
  logic [31:0] out_word [16];
  logic        out_valid [16];
  logic [31:0] drive_word;
  logic        drive;

  assign sd_dq = drive ? drive_word : 'z;

  // burst being transferred
  int          burst_left;
  logic        burst_write;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_column;
  int          burst_index;

  function automatic bit [24:0] cell_index(input logic [1:0] bank, input logic [12:0] r, input logic [8:0] column);
    return {bank, r, column[8:0]};
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("sdram model: at %0.1f us: %s", $realtime / 1000.0, what);
  endtask

  initial begin
    row_open = '0;
    mode_ok = 1'b0;
    init_refreshes = 0;
    precharged_all = 1'b0;
    last_refresh = 0;
    high_since = -1;
    burst_left = 0;
    drive = 1'b0;
    for (int i = 0; i < 16; i++) out_valid[i] = 1'b0;
    for (int b = 0; b < 4; b++) begin
      activated[b] = -100;
      precharged[b] = -100;
      last_write_data[b] = -100;
    end
  end

  always @(posedge sd_clk) begin
    logic [3:0] command;
    command = {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n};
    cycle++;

    // shift read data out
    drive <= out_valid[0];
    drive_word <= out_word[0];
    for (int i = 0; i < 15; i++) begin
      out_valid[i] = out_valid[i + 1];
      out_word[i] = out_word[i + 1];
    end
    out_valid[15] = 1'b0;

    if (!sd_cke) begin
      high_since = -1;
      mode_ok = 1'b0;
      init_refreshes = 0;
      precharged_all = 1'b0;
      row_open = '0;
    end else begin
      if (high_since < 0) high_since = cycle;

      // data beats of the burst in progress
      if (burst_left > 0 && !(command == 4'b0101 || command == 4'b0100)) begin
        logic [8:0] column;
        column = {burst_column[8:3], 3'(burst_column[2:0] + 3'(burst_index))};
        if (burst_write) begin
          logic [31:0] word;
          word = memory.exists(cell_index(burst_bank, row[burst_bank], column)) ?
                 memory[cell_index(burst_bank, row[burst_bank], column)] : 32'h0;
          for (int b = 0; b < 4; b++) if (!sd_dqm[b]) word[8*b +: 8] = sd_dq[8*b +: 8];
          memory[cell_index(burst_bank, row[burst_bank], column)] = word;
          last_write_data[burst_bank] = cycle;
        end
        burst_index++;
        burst_left--;
      end

      case (command)
        4'b0111, 4'b1111, 4'b1110, 4'b1101, 4'b1100, 4'b1011, 4'b1010, 4'b1001, 4'b1000: ;

        4'b0010: begin
          // precharge
          if (cycle - high_since < POWER_UP_CYCLES) fail("precharge before the power-up wait");
          for (int b = 0; b < 4; b++) begin
            if (sd_a[10] || sd_ba == 2'(b)) begin
              if (row_open[b] && cycle - activated[b] < T_RAS) fail("tRAS");
              if (row_open[b] && cycle - last_write_data[b] <= T_WR) fail("tWR");
              row_open[b] = 1'b0;
              precharged[b] = cycle;
            end
          end
          if (sd_a[10]) precharged_all = 1'b1;
        end

        4'b0001: begin
          // auto refresh
          if (row_open != 0) fail("refresh with a row open");
          for (int b = 0; b < 4; b++) if (cycle - precharged[b] < T_RP) fail("tRP before refresh");
          if (cycle - last_refresh < T_RFC) fail("tRFC");
          if (!mode_ok) init_refreshes++;
          else if (cycle - last_refresh > REFRESH_WINDOW) fail($sformatf("refresh gap of %0d cycles", cycle - last_refresh));
          last_refresh = cycle;
          refreshes++;
        end

        4'b0000: begin
          // load mode register
          if (!precharged_all || init_refreshes < 2) fail("mode register before precharge and refreshes");
          if (sd_a != 13'h033) fail($sformatf("mode register %h", sd_a));
          if (cycle - last_refresh < T_RFC) fail("tRFC before mode");
          mode_ok = 1'b1;
          mode_set = cycle;
          last_refresh = cycle;
        end

        4'b0011: begin
          // activate
          if (!mode_ok) fail("activate before initialization");
          else if (cycle - mode_set < T_MRD) fail("tMRD");
          if (row_open[sd_ba]) fail("activate on an open bank");
          if (cycle - precharged[sd_ba] < T_RP) fail("tRP");
          if (cycle - last_refresh < T_RFC) fail("tRFC before activate");
          row_open[sd_ba] = 1'b1;
          row[sd_ba] = sd_a;
          activated[sd_ba] = cycle;
        end

        4'b0101, 4'b0100: begin
          // read or write, burst of 8, a new command ends the previous burst
          if (!row_open[sd_ba]) fail("column command to a closed bank");
          if (cycle - activated[sd_ba] < T_RCD) fail("tRCD");
          if (sd_a[10]) fail("auto precharge not expected");
          burst_write = command == 4'b0100;
          burst_bank = sd_ba;
          burst_column = sd_a[8:0];
          burst_index = 0;
          burst_left = 8;
          if (burst_write) begin
            logic [31:0] word;
            word = memory.exists(cell_index(sd_ba, row[sd_ba], sd_a[8:0])) ?
                   memory[cell_index(sd_ba, row[sd_ba], sd_a[8:0])] : 32'h0;
            for (int b = 0; b < 4; b++) if (!sd_dqm[b]) word[8*b +: 8] = sd_dq[8*b +: 8];
            memory[cell_index(sd_ba, row[sd_ba], sd_a[8:0])] = word;
            last_write_data[sd_ba] = cycle;
            burst_index = 1;
            burst_left = 7;
            writes++;
          end else begin
            for (int k = 0; k < 8; k++) begin
              logic [8:0] column;
              column = {sd_a[8:3], 3'(sd_a[2:0] + 3'(k))};
              out_word[CAS_LATENCY - 1 + k] = memory.exists(cell_index(sd_ba, row[sd_ba], column)) ?
                                              memory[cell_index(sd_ba, row[sd_ba], column)] : 32'hDEAD_BEEF;
              out_valid[CAS_LATENCY - 1 + k] = 1'b1;
            end
            burst_index = 8;
            burst_left = 0;
            reads++;
          end
        end

        default: fail($sformatf("unexpected command %b", command));
      endcase
    end
  end

  // the controller must never drive while the model does
  always @(negedge sd_clk) begin
    if (drive && $countones(sd_dq ^ drive_word) != 0 && !$isunknown(drive_word))
      fail("data bus contention");
  end

endmodule
