// Decoder outputs after reset, four-state

`timescale 1ns / 1ps

module tb_reset_x;

  logic        clk_nrz = 1'b0;
  logic        rst_nrz = 1'b1;
  logic        clk_core = 1'b0;
  logic        rst_core = 1'b1;
  logic        page_wr_en = 1'b0;
  logic [12:0] page_wr_index = '0;
  logic [7:0]  page_wr_data = '0;
  logic        page_commit = 1'b0;
  logic        page_available;
  logic        dest_valid = 1'b0;
  logic [4:0]  dest_slot = '0;
  logic [47:0] dest_lba = '0;
  logic        dest_ready;
  logic        buf_wr_req;
  logic [4:0]  buf_wr_slot;
  logic [9:0]  buf_wr_addr;
  logic [63:0] buf_wr_data;
  logic        buf_wr_gnt = 1'b0;
  logic        done_valid;
  logic [15:0] done_status;
  logic        done_ready = 1'b1;
  int          errors = 0;

  always #6.25 clk_nrz = !clk_nrz;
  always #5.556 clk_core = !clk_core;

  rs_decoder u_dut (.*);

  // check every control output on each core90 edge
  task automatic check_controls(input string phase);
    if ((^{page_available, dest_ready, buf_wr_req, done_valid}) === 1'bx) begin
      $display("FAIL %s: unknown control output at %0t (available %b, dest_ready %b, req %b, done %b)",
               phase, $time, page_available, dest_ready, buf_wr_req, done_valid);
      errors++;
    end
  endtask

  initial begin
    $display("reset: both domains held for 20 cycles");
    repeat (20) @(posedge clk_core);
    check_controls("in reset");
    @(posedge clk_nrz) rst_nrz <= 1'b0;
    @(posedge clk_core) rst_core <= 1'b0;

    $display("reset: released, idle for 50 cycles with a destination offered");
    dest_valid <= 1'b1;
    repeat (50) begin
      @(posedge clk_core);
      check_controls("after reset");
    end
    if (dest_ready !== 1'b0) begin
      $display("FAIL: destination ready without a committed page");
      errors++;
    end
    if (page_available !== 1'b1) begin
      $display("FAIL: no free page after reset");
      errors++;
    end

    $display("reset: core90 alone in the middle of a fill");
    fork
      begin
        for (int i = 0; i < 300; i++) begin
          @(posedge clk_nrz);
          page_wr_en <= 1'b1;
          page_wr_index <= 13'(i);
          page_wr_data <= 8'(i);
        end
        @(posedge clk_nrz) page_wr_en <= 1'b0;
      end
      begin
        repeat (100) @(posedge clk_core);
        rst_core <= 1'b1;
        repeat (3) @(posedge clk_core);
        rst_core <= 1'b0;
      end
    join
    repeat (50) begin
      @(posedge clk_core);
      check_controls("after the core90 reset");
    end

    if (errors != 0) begin
      $display("rs_decoder reset check: %0d failures", errors);
      $fatal(1);
    end
    $display("rs_decoder reset check: pass");
    $finish;
  end

endmodule
