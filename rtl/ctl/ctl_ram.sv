// Control core RAM

module ctl_ram #(
  parameter string FIRMWARE_HEX = "firmware.hex",
  parameter int    ADDR_BITS = 13
) (
  input  logic                 clk,

  // instruction port
  input  logic [ADDR_BITS-1:0] fetch_addr,
  output logic [31:0]          fetch_data,

  // data port
  input  logic [ADDR_BITS-1:0] data_addr,
  input  logic [3:0]           data_write,
  input  logic [31:0]          data_wdata,
  output logic [31:0]          data_rdata
);

  // The core takes the fetch word only in a cycle with no store, so a read
  // against a write on the other port never matters. Without no_rw_check yosys
  // doubles the EBR count to model that collision.
  (* no_rw_check *) logic [31:0] memory [1 << ADDR_BITS];

  initial $readmemh(FIRMWARE_HEX, memory);

  always_ff @(posedge clk) begin
    fetch_data <= memory[fetch_addr];
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (data_write[lane]) memory[data_addr][8*lane +: 8] <= data_wdata[8*lane +: 8];
    end
    data_rdata <= memory[data_addr];
  end

endmodule
