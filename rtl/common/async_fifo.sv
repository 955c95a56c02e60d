// Dual-clock FIFO

module async_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic [DEPTH_LOG2:0] wr_level,
  output logic             wr_flushing,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic [DEPTH_LOG2:0] rd_level,
  output logic             rd_flushing
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] value;
    value[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // flush handshake
  // Either reset flushes both sides, each side taking the other's reset at its
  // own clock edge. The write side stays closed until the read side has
  // finished its flush, so no word written after a reset can meet a stale
  // read pointer.
  logic rd_flush;
  logic wr_flush;

  reset_pair u_flush (
    .clk_lead(rd_clk), .rst_lead_in(rd_rst), .rst_lead(rd_flush),
    .clk_follow(wr_clk), .rst_follow_in(wr_rst), .rst_follow(wr_flush)
  );

  assign wr_flushing = wr_flush;
  assign rd_flushing = rd_flush;

  // storage and pointers
  logic [WIDTH-1:0] memory [DEPTH];
  logic [DEPTH_LOG2:0] wr_ptr;
  logic [DEPTH_LOG2:0] wr_ptr_gray;
  logic [DEPTH_LOG2:0] rd_ptr_gray_sync;
  logic [DEPTH_LOG2:0] rd_ptr_at_wr;
  logic [DEPTH_LOG2:0] rd_ptr;
  logic [DEPTH_LOG2:0] rd_ptr_gray_out;
  logic [DEPTH_LOG2:0] wr_ptr_gray_sync;
  logic [DEPTH_LOG2:0] wr_ptr_at_rd;
  logic                fetch;
  logic                out_valid;
  logic [WIDTH-1:0]    out_data;

  // write side

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_ptr_sync (
    .clk(wr_clk), .rst(wr_flush), .async_in(rd_ptr_gray_out), .sync_out(rd_ptr_gray_sync)
  );

  // Full and empty are compared in Gray code, which leaves the conversion
  // back to binary out of the handshake paths. Full is the read pointer a
  // whole depth behind: its two top Gray bits inverted.
  logic wr_full;

  assign rd_ptr_at_wr = from_gray(rd_ptr_gray_sync);
  assign wr_level = wr_ptr - rd_ptr_at_wr;
  assign wr_full = wr_ptr_gray == {~rd_ptr_gray_sync[DEPTH_LOG2 -: 2], rd_ptr_gray_sync[DEPTH_LOG2-2:0]};
  assign wr_ready = !wr_flush && !wr_full;

  always_ff @(posedge wr_clk or posedge wr_flush) begin
    if (wr_flush) begin
      wr_ptr <= '0;
      wr_ptr_gray <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_ptr <= wr_ptr + 1'b1;
      wr_ptr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_valid && wr_ready) memory[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;
  end

  // read side

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_ptr_sync (
    .clk(rd_clk), .rst(rd_flush), .async_in(wr_ptr_gray), .sync_out(wr_ptr_gray_sync)
  );

  assign wr_ptr_at_rd = from_gray(wr_ptr_gray_sync);

  // fetch into the output register whenever it is empty or being taken
  assign fetch = !rd_flush && (wr_ptr_gray_sync != rd_ptr_gray_out) && (!out_valid || rd_ready);

  always_ff @(posedge rd_clk or posedge rd_flush) begin
    if (rd_flush) begin
      rd_ptr <= '0;
      rd_ptr_gray_out <= '0;
      out_valid <= 1'b0;
    end else begin
      if (fetch) begin
        rd_ptr <= rd_ptr + 1'b1;
        rd_ptr_gray_out <= to_gray(rd_ptr + 1'b1);
      end
      if (fetch) out_valid <= 1'b1;
      else if (rd_ready) out_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (fetch) out_data <= memory[rd_ptr[DEPTH_LOG2-1:0]];
  end

  assign rd_valid = out_valid && !rd_flush;
  assign rd_data = out_data;
  assign rd_level = (wr_ptr_at_rd - rd_ptr) + {{DEPTH_LOG2{1'b0}}, out_valid};

endmodule
