// Control core subsystem

module ctl_subsystem #(
  parameter string FIRMWARE_HEX = "firmware.hex",
  parameter bit    GOLDEN = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  // manufacturing UART
  input  logic        uart_rx,
  output logic        uart_tx,

  // configuration flash, clock through USRMCLK
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n,

  // bridge to the core90 register bus
  output logic        bridge_req,
  output logic        bridge_write,
  output logic [19:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata,

  // clock and reset status, ctl50
  input  logic [31:0] clock_status
);

  localparam int RAM_ADDR_BITS = 13;
  localparam int MASTER_CORE = 0;
  localparam int MASTER_UART = 1;
  localparam logic [31:0] SYSTEM_ID = GOLDEN ? 32'h4844_4347 : 32'h4844_4350;

  // core reset, from the domain reset or held by CORE_HOLD
  logic core_hold;
  logic core_reset;

  assign core_reset = rst || core_hold;

  // core and RAM
  logic [RAM_ADDR_BITS-1:0] fetch_addr;
  logic [31:0]              fetch_data;
  logic [RAM_ADDR_BITS-1:0] ram_addr;
  logic [3:0]               ram_write;
  logic [31:0]              ram_wdata;
  logic [31:0]              ram_rdata;
  logic [RAM_ADDR_BITS-1:0] protect_limit;
  logic [63:0]              cycle_count;

  logic [1:0]        master_req, master_write, master_reset, master_ack;
  logic [1:0][31:0]  master_addr, master_wdata;
  logic              master_error;
  logic [31:0]       master_rdata;

  ctl_core #(.RAM_ADDR_BITS(RAM_ADDR_BITS)) u_core (
    .clk           (clk),
    .rst           (core_reset),
    .fetch_addr    (fetch_addr),
    .fetch_data    (fetch_data),
    .ram_addr      (ram_addr),
    .ram_write     (ram_write),
    .ram_wdata     (ram_wdata),
    .ram_rdata     (ram_rdata),
    .protect_limit (protect_limit),
    .cycle_count   (cycle_count),
    .bus_req       (master_req[MASTER_CORE]),
    .bus_write     (master_write[MASTER_CORE]),
    .bus_addr      (master_addr[MASTER_CORE]),
    .bus_wdata     (master_wdata[MASTER_CORE]),
    .bus_ack       (master_ack[MASTER_CORE]),
    .bus_error     (master_error),
    .bus_rdata     (master_rdata)
  );

  // The core resets synchronously, so its store enables are masked here until
  // the reset has taken effect.
  ctl_ram #(.FIRMWARE_HEX(FIRMWARE_HEX), .ADDR_BITS(RAM_ADDR_BITS)) u_ram (
    .clk        (clk),
    .fetch_addr (fetch_addr),
    .fetch_data (fetch_data),
    .data_addr  (ram_addr),
    .data_write (core_reset ? 4'd0 : ram_write),
    .data_wdata (ram_wdata),
    .data_rdata (ram_rdata)
  );

  // UART master
  logic uart_busy;

  ctl_uart u_uart (
    .clk       (clk),
    .rst       (rst),
    .uart_rx   (uart_rx),
    .uart_tx   (uart_tx),
    .bus_req   (master_req[MASTER_UART]),
    .bus_write (master_write[MASTER_UART]),
    .bus_addr  (master_addr[MASTER_UART]),
    .bus_wdata (master_wdata[MASTER_UART]),
    .bus_ack   (master_ack[MASTER_UART]),
    .bus_error (master_error),
    .bus_rdata (master_rdata),
    .busy      (uart_busy)
  );

  // register bus
  logic        local_valid, local_write, local_ack, local_error;
  logic [11:0] local_addr;
  logic [31:0] local_wdata, local_rdata;

  assign master_reset = {1'b0, core_reset};

  ctl_bus #(.MASTERS(2)) u_bus (
    .clk          (clk),
    .rst          (rst),
    .master_req   (master_req),
    .master_write (master_write),
    .master_addr  (master_addr),
    .master_wdata (master_wdata),
    .master_reset (master_reset),
    .master_ack   (master_ack),
    .master_error (master_error),
    .master_rdata (master_rdata),
    .local_valid  (local_valid),
    .local_write  (local_write),
    .local_addr   (local_addr),
    .local_wdata  (local_wdata),
    .local_ack    (local_ack),
    .local_error  (local_error),
    .local_rdata  (local_rdata),
    .bridge_req   (bridge_req),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_error (bridge_error),
    .bridge_rdata (bridge_rdata)
  );

  // ctl50 registers and flash port
  /* verilator lint_off UNUSEDSIGNAL */
  // only USRMCLK loads it, and USRMCLK exists only in synthesis
  logic flash_clock;
  /* verilator lint_on UNUSEDSIGNAL */

  ctl_regs #(.SYSTEM_ID(SYSTEM_ID), .PROTECT_BITS(RAM_ADDR_BITS)) u_regs (
    .clk           (clk),
    .rst           (rst),
    .valid         (local_valid),
    .write         (local_write),
    .addr          (local_addr),
    .wdata         (local_wdata),
    .ack           (local_ack),
    .error         (local_error),
    .rdata         (local_rdata),
    .clock_status  (clock_status),
    .uart_busy     (uart_busy),
    .core_hold     (core_hold),
    .protect_limit (protect_limit),
    .cycle_count   (cycle_count),
    .flash_clock   (flash_clock),
    .flash_cs_n    (flash_cs_n),
    .flash_mosi    (flash_mosi),
    .flash_miso    (flash_miso),
    .flash_wp_n    (flash_wp_n),
    .flash_hold_n  (flash_hold_n)
  );

  // The configuration clock pin is reached only through USRMCLK, which has no
  // simulation model here; a testbench watches flash_clock instead.
`ifdef SYNTHESIS
  USRMCLK u_flash_clock (
    .USRMCLKI  (flash_clock),
    .USRMCLKTS (1'b0)
  );
`endif

endmodule
