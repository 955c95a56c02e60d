// Core90 register decode and event queue

module core_regs
  import hdc_pkg::*;
#(
  parameter int UNITS = 6,
  parameter int SOURCES = 6,
  parameter int EVENT_DEPTH_LOG2 = 9
) (
  input  logic        clk,
  input  logic        rst,

  // from the bridge
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [19:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  // unit register ports, index = region
  output logic [UNITS-1:0]        unit_valid,
  output logic                    unit_write,
  output logic [15:0]             unit_addr,
  output logic [31:0]             unit_wdata,
  input  logic [UNITS-1:0]        unit_ack,
  input  logic [UNITS-1:0]        unit_error,
  input  logic [UNITS-1:0][31:0]  unit_rdata,

  // unit events, index = source
  input  logic [SOURCES-1:0]       event_valid,
  input  logic [SOURCES-1:0][31:0] event_data,
  output logic [SOURCES-1:0]       event_ready,

  input  logic [EPOCH_BITS-1:0]    epoch
);

  localparam logic [31:0] DEVICE_ID = 32'h4844_4301;
  localparam logic [31:0] EVENT_EMPTY = 32'hF000_0000;
  localparam int EVENT_DEPTH = 1 << EVENT_DEPTH_LOG2;

  // system registers
  localparam logic [15:0] SYS_EVENT_COUNT = 16'h0000;
  localparam logic [15:0] SYS_EVENT_POP   = 16'h0004;
  localparam logic [15:0] SYS_EPOCH       = 16'h0008;
  localparam logic [15:0] SYS_DEVICE_ID   = 16'h000C;
  localparam logic [15:0] SYS_SCRATCH     = 16'h0010;

  // event intake, one register a source
  // Each source hands its event to its own register, so a source's ready
  // never depends on the other sources or on the queue in the same cycle.
  logic [SOURCES-1:0]       held_valid;
  logic [SOURCES-1:0][31:0] held_data;
  logic [SOURCES-1:0]       held_taken;

  assign event_ready = ~held_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held_valid <= '0;
      held_data <= '0;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        if (held_taken[source]) held_valid[source] <= 1'b0;
        if (event_valid[source] && !held_valid[source]) begin
          held_valid[source] <= 1'b1;
          held_data[source] <= event_data[source];
        end
      end
    end
  end

  // event queue, one held event a cycle in turn
  logic [31:0] event_memory [EVENT_DEPTH];
  logic [EVENT_DEPTH_LOG2:0] event_head;
  logic [EVENT_DEPTH_LOG2:0] event_tail;
  logic [EVENT_DEPTH_LOG2:0] event_count;
  logic [$clog2(SOURCES)-1:0] event_turn;
  logic [$clog2(SOURCES)-1:0] event_pick;
  logic event_found;
  logic event_push;

  assign event_count = event_tail - event_head;

  always_comb begin
    event_found = 1'b0;
    event_pick = event_turn;
    for (int offset = 0; offset < SOURCES; offset++) begin
      logic [$clog2(SOURCES)-1:0] candidate;
      candidate = $clog2(SOURCES)'((int'(event_turn) + offset) % SOURCES);
      if (!event_found && held_valid[candidate]) begin
        event_found = 1'b1;
        event_pick = candidate;
      end
    end
  end

  assign event_push = event_found && !event_count[EVENT_DEPTH_LOG2];

  always_comb begin
    held_taken = '0;
    if (event_push) held_taken[event_pick] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (event_push) event_memory[event_tail[EVENT_DEPTH_LOG2-1:0]] <= held_data[event_pick];
  end

  // register access
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_UNIT,
    ACCESS_EVENT
  } access_state_t;

  access_state_t access_state;
  logic [3:0] region;
  logic [4:0] unit_wait;
  logic [31:0] scratch;
  logic [31:0] event_word;
  logic        event_held;

  assign region = reg_addr[19:16];

  always_ff @(posedge clk) begin
    event_word <= event_memory[event_head[EVENT_DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
      unit_valid <= '0;
      unit_write <= 1'b0;
      unit_addr <= '0;
      unit_wdata <= '0;
      unit_wait <= '0;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
      scratch <= '0;
      event_held <= 1'b0;
      event_head <= '0;
      event_tail <= '0;
      event_turn <= '0;
    end else begin
      unit_valid <= '0;
      reg_ack <= 1'b0;

      if (event_push) begin
        event_tail <= event_tail + 1'b1;
        event_turn <= (event_pick == SOURCES[$clog2(SOURCES)-1:0] - 1'b1) ? '0 : event_pick + 1'b1;
      end

      case (access_state)
        ACCESS_IDLE: begin
          if (reg_valid) begin
            unit_write <= reg_write;
            unit_addr <= reg_addr[15:0];
            unit_wdata <= reg_wdata;
            unit_wait <= '0;
            if (int'(region) < UNITS) begin
              unit_valid[region[$clog2(UNITS)-1:0]] <= 1'b1;
              access_state <= ACCESS_UNIT;
            end else if (region == REGION_SYSTEM[3:0]) begin
              reg_ack <= 1'b1;
              reg_error <= 1'b0;
              reg_rdata <= '0;
              case (reg_addr[15:0])
                SYS_EVENT_COUNT: begin
                  if (reg_write) reg_error <= 1'b1;
                  else reg_rdata <= 32'(event_count);
                end
                SYS_EVENT_POP: begin
                  if (reg_write) reg_error <= 1'b1;
                  else begin
                    reg_ack <= 1'b0;
                    event_held <= event_count != '0;
                    access_state <= ACCESS_EVENT;
                  end
                end
                SYS_EPOCH: begin
                  if (reg_write) reg_error <= 1'b1;
                  else reg_rdata <= 32'(epoch);
                end
                SYS_DEVICE_ID: begin
                  if (reg_write) reg_error <= 1'b1;
                  else reg_rdata <= DEVICE_ID;
                end
                SYS_SCRATCH: begin
                  if (reg_write) scratch <= reg_wdata;
                  reg_rdata <= scratch;
                end
                default: reg_error <= 1'b1;
              endcase
            end else begin
              reg_ack <= 1'b1;
              reg_error <= 1'b1;
              reg_rdata <= '0;
            end
          end
        end

        // a unit must answer within 16 cycles
        ACCESS_UNIT: begin
          if (unit_ack[region[$clog2(UNITS)-1:0]]) begin
            reg_ack <= 1'b1;
            reg_error <= unit_error[region[$clog2(UNITS)-1:0]];
            reg_rdata <= unit_rdata[region[$clog2(UNITS)-1:0]];
            access_state <= ACCESS_IDLE;
          end else if (unit_wait == 5'(REG_ACK_LIMIT + 4)) begin
            reg_ack <= 1'b1;
            reg_error <= 1'b1;
            reg_rdata <= '0;
            access_state <= ACCESS_IDLE;
          end else begin
            unit_wait <= unit_wait + 1'b1;
          end
        end

        // Judge emptiness at decode, when the head word is read. An event
        // pushed in the decode cycle lands in the head slot at the same edge
        // as that read, so it waits for the next pop.
        ACCESS_EVENT: begin
          reg_ack <= 1'b1;
          reg_error <= 1'b0;
          if (event_held) begin
            reg_rdata <= event_word;
            event_head <= event_head + 1'b1;
          end else begin
            reg_rdata <= EVENT_EMPTY;
          end
          access_state <= ACCESS_IDLE;
        end

        default: access_state <= ACCESS_IDLE;
      endcase
    end
  end

endmodule
