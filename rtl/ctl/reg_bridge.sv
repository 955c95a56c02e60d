// Register bus bridge, ctl50 to core90

module reg_bridge (
  input  logic        clk_ctl,
  input  logic        rst_ctl,
  input  logic        req,
  input  logic        write,
  input  logic [19:0] addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic        error,
  output logic [31:0] rdata,

  input  logic        clk_core,
  input  logic        rst_core,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [19:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

endmodule
