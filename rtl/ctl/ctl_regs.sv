// ctl50 registers

module ctl_regs #(
  parameter logic [31:0] SYSTEM_ID = 32'h4844_4350,
  parameter int          PROTECT_BITS = 13,
  parameter int          CYCLES_PER_MICROSECOND = 50
) (
  input  logic        clk,
  input  logic        rst,

  // bus port, answered in the next cycle
  input  logic        valid,
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic        error,
  output logic [31:0] rdata,

  // status and control
  input  logic [31:0] clock_status,
  input  logic        uart_busy,
  output logic        core_hold,
  output logic [PROTECT_BITS-1:0] protect_limit,
  output logic [63:0] cycle_count,

  // flash pins
  output logic        flash_clock,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n
);

  localparam logic [11:0] REG_SYSTEM_ID     = 12'h000;
  localparam logic [11:0] REG_CLOCK_STATUS  = 12'h004;
  localparam logic [11:0] REG_CLOCK_LOST    = 12'h008;
  localparam logic [11:0] REG_MICROSECONDS  = 12'h00C;
  localparam logic [11:0] REG_CYCLE_LOW     = 12'h010;
  localparam logic [11:0] REG_CYCLE_HIGH    = 12'h014;
  localparam logic [11:0] REG_MILLISECONDS  = 12'h018;
  localparam logic [11:0] REG_IRQ_PENDING   = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h024;
  localparam logic [11:0] REG_SCRATCH0      = 12'h030;
  localparam logic [11:0] REG_SCRATCH1      = 12'h034;
  localparam logic [11:0] REG_CORE_HOLD     = 12'h038;
  localparam logic [11:0] REG_PROTECT       = 12'h03C;
  localparam logic [11:0] REG_FLASH_CONTROL = 12'h040;
  localparam logic [11:0] REG_FLASH_DATA    = 12'h044;

  // time bases
  logic [63:0] cycles;
  logic [31:0] cycle_high_latch;
  logic [5:0]  microsecond_prescale;
  logic [31:0] microseconds;
  logic [9:0]  millisecond_prescale;
  logic [31:0] milliseconds;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cycles <= '0;
      microsecond_prescale <= '0;
      microseconds <= '0;
      millisecond_prescale <= '0;
      milliseconds <= '0;
    end else begin
      cycles <= cycles + 64'd1;
      if (microsecond_prescale == 6'(CYCLES_PER_MICROSECOND - 1)) begin
        microsecond_prescale <= '0;
        microseconds <= microseconds + 32'd1;
        if (millisecond_prescale == 10'd999) begin
          millisecond_prescale <= '0;
          milliseconds <= milliseconds + 32'd1;
        end else begin
          millisecond_prescale <= millisecond_prescale + 10'd1;
        end
      end else begin
        microsecond_prescale <= microsecond_prescale + 6'd1;
      end
    end
  end

  // lost clocks, sticky
  logic [4:0]  clock_previous;
  logic [31:0] clock_lost;
  logic [31:0] clock_lost_set;

  assign clock_lost_set = {24'd0, clock_status[7:4] & ~clock_previous[4:1], 2'd0,
                           !clock_status[1] && clock_previous[0], 1'b0};

  // flash port
  logic        flash_control_write;
  logic        flash_data_write;
  logic [31:0] flash_control;
  logic        flash_busy;
  logic [7:0]  flash_byte;

  ctl_flash u_flash (
    .clk           (clk),
    .rst           (rst),
    .control_write (flash_control_write),
    .data_write    (flash_data_write),
    .wdata         (wdata[11:0]),
    .control       (flash_control),
    .busy          (flash_busy),
    .last_byte     (flash_byte),
    .flash_clock   (flash_clock),
    .flash_cs_n    (flash_cs_n),
    .flash_mosi    (flash_mosi),
    .flash_miso    (flash_miso),
    .flash_wp_n    (flash_wp_n),
    .flash_hold_n  (flash_hold_n)
  );

  // decode
  logic [31:0] irq_pending;
  logic [31:0] irq_enable;
  logic [31:0] scratch0;
  logic [31:0] scratch1;
  logic        read_only;
  logic        known;
  logic [31:0] read_value;

  assign irq_pending = {29'd0, uart_busy, 2'b00};
  assign cycle_count = cycles;

  always_comb begin
    known = 1'b1;
    read_only = 1'b0;
    read_value = '0;
    case (addr)
      REG_SYSTEM_ID: begin
        read_only = 1'b1;
        read_value = SYSTEM_ID;
      end
      REG_CLOCK_STATUS: begin
        read_only = 1'b1;
        read_value = clock_status;
      end
      REG_CLOCK_LOST:    read_value = clock_lost;
      REG_MICROSECONDS: begin
        read_only = 1'b1;
        read_value = microseconds;
      end
      REG_CYCLE_LOW: begin
        read_only = 1'b1;
        read_value = cycles[31:0];
      end
      REG_CYCLE_HIGH: begin
        read_only = 1'b1;
        read_value = cycle_high_latch;
      end
      REG_MILLISECONDS: begin
        read_only = 1'b1;
        read_value = milliseconds;
      end
      REG_IRQ_PENDING: begin
        read_only = 1'b1;
        read_value = irq_pending;
      end
      REG_IRQ_ENABLE:    read_value = irq_enable;
      REG_SCRATCH0:      read_value = scratch0;
      REG_SCRATCH1:      read_value = scratch1;
      REG_CORE_HOLD:     read_value = {31'd0, core_hold};
      REG_PROTECT:       read_value = 32'({protect_limit, 2'b00});
      REG_FLASH_CONTROL: read_value = flash_control;
      REG_FLASH_DATA:    read_value = {flash_busy, 23'd0, flash_byte};
      default:           known = 1'b0;
    endcase
  end

  // A flash write while a byte is shifting would corrupt it, so it is
  // refused with an error like a write to a full queue.
  logic refuse;
  logic accept_write;

  assign refuse = !known || (write && read_only) ||
                  (write && flash_busy && (addr == REG_FLASH_CONTROL || addr == REG_FLASH_DATA));
  assign accept_write = valid && write && !refuse;
  assign flash_control_write = accept_write && addr == REG_FLASH_CONTROL;
  assign flash_data_write = accept_write && addr == REG_FLASH_DATA;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ack <= 1'b0;
      error <= 1'b0;
      rdata <= '0;
      cycle_high_latch <= '0;
      clock_previous <= '0;
      clock_lost <= '0;
      irq_enable <= '0;
      scratch0 <= '0;
      scratch1 <= '0;
      core_hold <= 1'b0;
      protect_limit <= '0;
    end else begin
      ack <= valid;
      error <= valid && refuse;
      rdata <= (valid && !write && !refuse) ? read_value : 32'd0;

      clock_previous <= {clock_status[7:4], clock_status[1]};
      clock_lost <= clock_lost | clock_lost_set;

      if (valid && !write && addr == REG_CYCLE_LOW) cycle_high_latch <= cycles[63:32];

      if (accept_write) begin
        case (addr)
          REG_CLOCK_LOST: clock_lost <= (clock_lost & ~wdata) | clock_lost_set;
          REG_IRQ_ENABLE: irq_enable <= {29'd0, wdata[2:0]};
          REG_SCRATCH0:   scratch0 <= wdata;
          REG_SCRATCH1:   scratch1 <= wdata;
          REG_CORE_HOLD:  core_hold <= wdata[0];
          REG_PROTECT:    protect_limit <= wdata[PROTECT_BITS+1:2];
          default: ;
        endcase
      end
    end
  end

endmodule
