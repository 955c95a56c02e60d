// Self-test of the netlist cell models

`timescale 1ps / 1ps

module tb_cells;

  int failures = 0;
  int checks = 0;

  task automatic expect_equal(input string what, input logic [127:0] got, input logic [127:0] wanted);
    checks++;
    if (got !== wanted) begin
      failures++;
      if (failures <= 20)
        $display("cells: FAIL %s at %0t ps: %h, expected %h", what, $time, got, wanted);
    end
  endtask

  logic clk = 1'b0;
  always #5000 clk = !clk;

  // flip-flop variants against the yosys model, which starts at its set or
  // reset value and knows no X merging
  localparam int VARIANTS = 14;

  logic [VARIANTS-1:0] reset;
  logic [VARIANTS-1:0] enable;
  logic [VARIANTS-1:0] data;
  wire  [VARIANTS-1:0] q_model;
  wire  [VARIANTS-1:0] q_yosys;

  for (genvar v = 0; v < VARIANTS; v++) begin : g_flop
    localparam SRMODE = (v % 2) ? "ASYNC" : "LSR_OVER_CE";
    localparam REGSET = ((v / 2) % 2) ? "SET" : "RESET";
    localparam CEMUX = (v / 4 == 0) ? "1" : (v / 4 == 1) ? "CE" : (v / 4 == 2) ? "INV" : "CE";
    localparam CLKMUX = (v >= 12) ? "INV" : "CLK";

    netlist_ff #(.CEMUX(CEMUX), .CLKMUX(CLKMUX), .SRMODE(SRMODE), .REGSET(REGSET)) u_model (
      .CLK(clk), .LSR(reset[v]), .CE(enable[v]), .DI(data[v]), .M(1'b0), .Q(q_model[v]));
    TRELLIS_FF #(.CEMUX(CEMUX), .CLKMUX(CLKMUX), .SRMODE(SRMODE), .REGSET(REGSET)) u_yosys (
      .CLK(clk), .LSR(reset[v]), .CE(enable[v]), .DI(data[v]), .M(1'b0), .Q(q_yosys[v]));
  end

  // memories in every shape, RTL against netlist
  logic [5:0]  write_enable;
  logic [13:0] write_address;
  logic [35:0] write_data;
  logic [13:0] read_address;
  logic        single_write;
  wire  [69:0] shapes_rtl;
  wire  [69:0] shapes_netlist;
  wire  [8:0]  single_rtl;
  wire  [8:0]  single_netlist;

  memory_shapes u_shapes_rtl (
    .clk(clk), .write_enable(write_enable), .write_address(write_address), .write_data(write_data),
    .read_address(read_address), .read_data(shapes_rtl), .single_write(single_write), .single_data(single_rtl));
  memory_shapes_netlist u_shapes_netlist (
    .clk(clk), .write_enable(write_enable), .write_address(write_address), .write_data(write_data),
    .read_address(read_address), .read_data(shapes_netlist), .single_write(single_write), .single_data(single_netlist));

  // a buffer bank with its chip-select decode, output register and clear
  logic        bank_group;
  logic [2:0]  bank_select;
  logic [8:0]  bank_write_address;
  logic [31:0] bank_data;
  logic [8:0]  bank_read_address;
  logic        bank_clear;
  wire  [31:0] bank_rtl;
  wire  [31:0] bank_netlist;

  buffer_bank #(.SELECT(5)) u_bank_rtl (
    .clk(clk), .wr_group(bank_group), .wr_select(bank_select), .wr_addr(bank_write_address),
    .wr_data(bank_data), .rd_addr(bank_read_address), .rd_clear(bank_clear), .rd_data(bank_rtl));
  buffer_bank_netlist u_bank_netlist (
    .clk(clk), .wr_group(bank_group), .wr_select(bank_select), .wr_addr(bank_write_address),
    .wr_data(bank_data), .rd_addr(bank_read_address), .rd_clear(bank_clear), .rd_data(bank_netlist));

  initial begin
    int seed;
    bit compare_bank;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    compare_bank = 1'b0;

    reset = '0;
    enable = '0;
    data = '0;
    write_enable = '0;
    write_address = '0;
    write_data = '0;
    read_address = '0;
    single_write = 1'b0;
    bank_group = 1'b0;
    bank_select = 3'd0;
    bank_write_address = '0;
    bank_data = '0;
    bank_read_address = '0;
    bank_clear = 1'b0;

    // flops start unknown before their first reset
    #1000;
    expect_equal("flops before reset", q_model, {VARIANTS{1'bx}});

    // reset every flop, then random traffic
    $display("cells: flip-flops, 2,000 cycles");
    reset = '1;
    @(negedge clk);
    @(negedge clk);
    reset = '0;
    // Inputs change a quarter period after the falling edge, away from both
    // edges, because the flops with an inverted clock take the falling one.
    repeat (2000) begin
      @(negedge clk);
      #100;
      expect_equal("flops at the falling edge", q_model, q_yosys);
      #2400;
      reset = $urandom() & $urandom() & $urandom();
      enable = $urandom();
      data = $urandom();
      #1000;
      expect_equal("flops after an input change", q_model, q_yosys);
      @(posedge clk);
      #100;
      expect_equal("flops at the rising edge", q_model, q_yosys);
    end

    // unknown enable merges, unknown reset gives X unless the result agrees
    reset = '0;
    enable = {VARIANTS{1'bx}};
    data = q_model;
    @(negedge clk);
    #100;
    for (int v = 4; v < VARIANTS; v++) expect_equal("flop hold under an unknown enable", q_model[v], data[v]);
    data = ~q_model;
    @(negedge clk);
    #100;
    for (int v = 4; v < VARIANTS; v++) expect_equal("flop load under an unknown enable", q_model[v], 1'bx);
    enable = '1;
    data = '0;
    @(negedge clk);
    reset = {VARIANTS{1'bx}};
    data = '1;
    @(negedge clk);
    #100;
    for (int v = 0; v < 8; v++)
      expect_equal("flop under an unknown reset", q_model[v], ((v / 2) % 2) ? 1'b1 : 1'bx);

    // memories: every word of the initial contents, then random traffic
    $display("cells: memories, initial contents");
    for (int address = 0; address < 16384; address++) begin
      @(negedge clk);
      read_address = address;
      write_address = address;
      @(negedge clk);
      expect_equal("initial contents", shapes_netlist, shapes_rtl);
      expect_equal("single port initial contents", single_netlist, single_rtl);
    end

    $display("cells: memories and buffer bank, 20,000 cycles");
    for (int address = 0; address < 512; address++) begin
      @(negedge clk);
      bank_group = 1'b1;
      bank_select = 3'd5;
      bank_write_address = address;
      bank_data = $urandom();
    end
    compare_bank = 1'b1;
    repeat (20000) begin
      @(negedge clk);
      expect_equal("memory read data", shapes_netlist, shapes_rtl);
      expect_equal("single port read data", single_netlist, single_rtl);
      if (compare_bank) expect_equal("buffer bank read data", bank_netlist, bank_rtl);
      write_enable = $urandom();
      write_address = $urandom();
      write_data = {$urandom(), $urandom()};
      read_address = ($urandom() % 4 == 0) ? write_address : $urandom();
      single_write = $urandom();
      bank_group = $urandom();
      bank_select = $urandom();
      bank_write_address = $urandom();
      bank_data = $urandom();
      bank_read_address = ($urandom() % 4 == 0) ? bank_write_address : $urandom();
      bank_clear = ($urandom() % 8 == 0);
    end

    $display("cells: %0d passed, %0d failed", checks - failures, failures);
    if (failures > 0) $fatal(1, "cells: models disagree");
    $finish;
  end

endmodule
