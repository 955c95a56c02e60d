// Encoder page RAM

module rs_enc_page #(
  parameter int DEPTH = 9426,
  parameter int ADDR_BITS = 14
) (
  input  logic                 wr_clk,
  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [7:0]           wr_data,

  input  logic                 rd_clk,
  input  logic [ADDR_BITS-1:0] rd_addr,
  output logic [7:0]           rd_data
);

  logic [7:0] memory [DEPTH];
  logic [7:0] rd_raw;

  always_ff @(posedge wr_clk) begin
    if (wr_en) memory[wr_addr] <= wr_data;
  end

  // second stage lands in the EBR output register
  always_ff @(posedge rd_clk) begin
    rd_raw  <= memory[rd_addr];
    rd_data <= rd_raw;
  end

endmodule
