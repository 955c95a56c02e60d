// Engine synchronous FIFO

module dma_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  output logic                  full,
  output logic [DEPTH_LOG2:0]   free,

  input  logic                  pop,
  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    memory [DEPTH];
  logic [DEPTH_LOG2:0] wr_ptr;
  logic [DEPTH_LOG2:0] rd_ptr;
  logic [DEPTH_LOG2:0] stored;
  logic                fetch;

  // The output register is refilled whenever it empties or is popped, so
  // the memory read stays synchronous and maps to block or LUT RAM.
  assign stored = wr_ptr - rd_ptr;
  assign fetch  = (stored != 0) && (!out_valid || pop);
  assign full   = (stored == DEPTH[DEPTH_LOG2:0]);
  assign free   = DEPTH[DEPTH_LOG2:0] - stored;

  // write the memory
  always_ff @(posedge clk) begin
    if (push && !full) memory[wr_ptr[DEPTH_LOG2-1:0]] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (rst) wr_ptr <= '0;
    else if (push && !full) wr_ptr <= wr_ptr + 1'b1;
  end

  // refill the output register
  always_ff @(posedge clk) begin
    if (fetch) out_data <= memory[rd_ptr[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr    <= '0;
      out_valid <= 1'b0;
    end else if (fetch) begin
      rd_ptr    <= rd_ptr + 1'b1;
      out_valid <= 1'b1;
    end else if (pop) begin
      out_valid <= 1'b0;
    end
  end

endmodule
