// SDRAM stand-in

`timescale 1ps / 1ps

module sdram_model (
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

  // Read data leaves 5.4 ns after the clock edge (tAC) and is held until the
  // next beat replaces it, so a capture edge anywhere in that window works.
  localparam realtime ACCESS_TIME = 5400;
  localparam realtime HOLD_TIME = 2500;

  logic [31:0] memory [bit [23:0]];
  logic [12:0] open_row [4];
  logic [3:0]  row_open = '0;
  int          latency = 3;
  bit          mode_set = 1'b0;
  int          violations = 0;

  // read beats by edge, a ring longer than latency plus burst
  logic [31:0] beat_data  [16];
  logic        beat_valid [16];
  int unsigned edge_count = 0;

  logic [31:0] drive_data = '0;
  logic        drive_on = 1'b0;

  assign sd_dq = drive_on ? drive_data : 'z;

  // write burst in progress
  int          write_left = 0;
  logic [1:0]  write_bank;
  logic [8:0]  write_column;

  initial for (int i = 0; i < 16; i++) beat_valid[i] = 1'b0;

  function automatic bit [23:0] address(logic [1:0] bank, logic [12:0] row, logic [8:0] column);
    return {bank, row, column};
  endfunction

  task automatic fault(string text);
    violations++;
    $display("FAIL: sdram: %s at %0t", text, $realtime);
  endtask

  always @(posedge sd_clk) begin
    int slot;
    logic [31:0] value;
    logic [8:0]  column;

    // burst write beats after the first
    if (write_left > 0) begin
      value = memory.exists(address(write_bank, open_row[write_bank], write_column))
                ? memory[address(write_bank, open_row[write_bank], write_column)] : '0;
      for (int b = 0; b < 4; b++) if (!sd_dqm[b]) value[8*b +: 8] = sd_dq[8*b +: 8];
      memory[address(write_bank, open_row[write_bank], write_column)] = value;
      write_column = {write_column[8:3], write_column[2:0] + 3'd1};
      write_left--;
    end

    // commands
    if (sd_cke && !sd_cs_n) begin
      case ({sd_ras_n, sd_cas_n, sd_we_n})
        3'b011: begin
          if (row_open[sd_ba]) fault("ACTIVE on an open bank");
          row_open[sd_ba] = 1'b1;
          open_row[sd_ba] = sd_a;
        end
        3'b101, 3'b100: begin
          if (!mode_set) fault("access before LOAD MODE REGISTER");
          if (!row_open[sd_ba]) fault("access to a closed bank");
          for (int i = 0; i < 14; i++) beat_valid[(edge_count + latency - 1 + i) % 16] = 1'b0;
          write_left = 0;
          column = sd_a[8:0];
          if (sd_we_n) begin
            for (int i = 0; i < 8; i++) begin
              slot = (edge_count + latency - 1 + i) % 16;
              beat_valid[slot] = 1'b1;
              beat_data[slot] = memory.exists(address(sd_ba, open_row[sd_ba], {column[8:3], column[2:0] + 3'(i)}))
                                  ? memory[address(sd_ba, open_row[sd_ba], {column[8:3], column[2:0] + 3'(i)})]
                                  : 32'hDEAD_0000;
            end
          end else begin
            value = memory.exists(address(sd_ba, open_row[sd_ba], column))
                      ? memory[address(sd_ba, open_row[sd_ba], column)] : '0;
            for (int b = 0; b < 4; b++) if (!sd_dqm[b]) value[8*b +: 8] = sd_dq[8*b +: 8];
            memory[address(sd_ba, open_row[sd_ba], column)] = value;
            write_bank = sd_ba;
            write_column = {column[8:3], column[2:0] + 3'd1};
            write_left = 7;
          end
          if (sd_a[10]) row_open[sd_ba] = 1'b0;
        end
        3'b010: begin
          if (sd_a[10]) row_open = '0;
          else row_open[sd_ba] = 1'b0;
        end
        3'b001: begin
          if (row_open != '0) fault("AUTO REFRESH with a bank open");
        end
        3'b000: begin
          latency = int'(sd_a[6:4]);
          mode_set = 1'b1;
          if (sd_a[2:0] != 3'b011) fault("burst length other than 8");
        end
        default: ;
      endcase
    end

    // drive this edge's read beat after the access time
    slot = edge_count % 16;
    edge_count++;
    if (beat_valid[slot]) begin
      value = beat_data[slot];
      beat_valid[slot] = 1'b0;
      #(ACCESS_TIME);
      drive_data = value;
      drive_on = 1'b1;
    end else if (drive_on) begin
      #(HOLD_TIME);
      drive_on = 1'b0;
    end
  end

endmodule
