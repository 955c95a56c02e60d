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

  // pick one held event a cycle in turn
  // The picked word is written a cycle later, straight from its source
  // register, which keeps it until the end of that cycle. The full flag
  // counts that word as well and is registered from the next count.
  logic                      event_full;
  logic [SOURCES-1:0]        event_above;
  logic [SOURCES-1:0]        event_upper;
  logic [SOURCES-1:0]        event_pick;
  logic [SOURCES-1:0]        event_write_pick;
  logic                      event_pop;

  always_comb begin
    event_upper = held_valid & event_above;
    event_pick = '0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (event_upper != '0) begin
        if (event_upper[source]) event_pick = SOURCES'(1) << source;
      end else if (held_valid[source]) begin
        event_pick = SOURCES'(1) << source;
      end
    end
    held_taken = event_full ? '0 : event_pick;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      event_above <= '0;
      event_write_pick <= '0;
    end else begin
      event_write_pick <= held_taken;
      if (held_taken != '0) begin
        for (int source = 0; source < SOURCES; source++)
          event_above[source] <= (held_taken & ((SOURCES'(1) << source) - 1'b1)) != '0;
      end
    end
  end

  // write the picked event
  logic [31:0]               event_write_data;
  logic [31:0]               event_memory [EVENT_DEPTH];
  logic [EVENT_DEPTH_LOG2:0] event_head;
  logic [EVENT_DEPTH_LOG2:0] event_tail;
  logic [EVENT_DEPTH_LOG2:0] event_count;
  logic [EVENT_DEPTH_LOG2:0] event_count_next;
  logic                      event_push;

  always_comb begin
    event_write_data = '0;
    for (int source = 0; source < SOURCES; source++)
      event_write_data = event_write_data | (held_data[source] & {32{event_write_pick[source]}});
  end

  assign event_push = (event_write_pick != '0);
  assign event_count_next = event_count + (EVENT_DEPTH_LOG2 + 1)'(event_push) - (EVENT_DEPTH_LOG2 + 1)'(event_pop);

  // the next count's two top values, from compares of the present count
  logic event_to_full;
  logic event_to_last;
  assign event_to_full = (event_count == (EVENT_DEPTH_LOG2 + 1)'(EVENT_DEPTH) && !event_pop)
                         || (event_count == (EVENT_DEPTH_LOG2 + 1)'(EVENT_DEPTH - 1) && event_push && !event_pop);
  assign event_to_last = (event_count == (EVENT_DEPTH_LOG2 + 1)'(EVENT_DEPTH - 1) && event_push == event_pop)
                         || (event_count == (EVENT_DEPTH_LOG2 + 1)'(EVENT_DEPTH) && event_pop)
                         || (event_count == (EVENT_DEPTH_LOG2 + 1)'(EVENT_DEPTH - 2) && event_push && !event_pop);

  always_ff @(posedge clk) begin
    if (event_push) event_memory[event_tail[EVENT_DEPTH_LOG2-1:0]] <= event_write_data;
  end

  // register the request with its decode
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_UNIT,
    ACCESS_EVENT
  } access_state_t;

  access_state_t access_state;
  logic [UNITS-1:0] request_unit;
  logic             request_system;
  logic             request_write;
  logic [31:0]      request_wdata;
  logic [4:0]       request_offset;
  logic [4:0]       unit_wait;
  logic [31:0]      scratch;
  logic [31:0]      event_word;
  logic             event_filled;

  // A word counted in the cycle of the read is not yet readable, so the
  // pop looks at the count of that cycle, kept in event_filled.
  always_ff @(posedge clk) begin
    event_word <= event_memory[event_head[EVENT_DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
      request_unit <= '0;
      request_system <= 1'b0;
      request_write <= 1'b0;
      request_wdata <= '0;
      request_offset <= '0;
      unit_valid <= '0;
      unit_write <= 1'b0;
      unit_addr <= '0;
      unit_wdata <= '0;
      unit_wait <= '0;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
      scratch <= '0;
      event_head <= '0;
      event_tail <= '0;
      event_count <= '0;
      event_full <= 1'b0;
      event_filled <= 1'b0;
    end else begin
      unit_valid <= '0;
      reg_ack <= 1'b0;

      if (event_push) event_tail <= event_tail + 1'b1;
      if (event_pop) event_head <= event_head + 1'b1;
      event_count <= event_count_next;
      event_full <= event_to_full || (event_to_last && held_valid != '0 && !event_full);
      event_filled <= (event_count != '0);

      case (access_state)
        ACCESS_IDLE: begin
          if (reg_valid) begin
            for (int unit = 0; unit < UNITS; unit++)
              request_unit[unit] <= (reg_addr[19:16] == 4'(unit));
            request_system <= (reg_addr[19:16] == REGION_SYSTEM[3:0]);
            request_write <= reg_write;
            request_wdata <= reg_wdata;
            // one bit per system register, none for an unmapped offset
            request_offset[0] <= (reg_addr[15:0] == SYS_EVENT_COUNT);
            request_offset[1] <= (reg_addr[15:0] == SYS_EVENT_POP);
            request_offset[2] <= (reg_addr[15:0] == SYS_EPOCH);
            request_offset[3] <= (reg_addr[15:0] == SYS_DEVICE_ID);
            request_offset[4] <= (reg_addr[15:0] == SYS_SCRATCH);
            unit_write <= reg_write;
            unit_addr <= reg_addr[15:0];
            unit_wdata <= reg_wdata;
            unit_wait <= '0;
            access_state <= ACCESS_DECODE;
          end
        end

        ACCESS_DECODE: begin
          reg_rdata <= '0;
          reg_error <= 1'b0;
          if (request_unit != '0) begin
            unit_valid <= request_unit;
            access_state <= ACCESS_UNIT;
          end else if (request_system && request_offset[1] && !request_write) begin
            access_state <= ACCESS_EVENT;
          end else begin
            reg_ack <= 1'b1;
            access_state <= ACCESS_IDLE;
            if (!request_system || request_offset == '0 || (request_write && request_offset[1])) reg_error <= 1'b1;
            if (request_offset[0]) reg_rdata <= 32'(event_count);
            if (request_offset[2]) reg_rdata <= 32'(epoch);
            if (request_offset[3]) reg_rdata <= DEVICE_ID;
            if (request_offset[4]) begin
              reg_rdata <= scratch;
              if (request_write) scratch <= request_wdata;
            end
          end
        end

        // a unit must answer within 16 cycles
        ACCESS_UNIT: begin
          if ((unit_ack & request_unit) != '0) begin
            reg_ack <= 1'b1;
            reg_error <= (unit_error & request_unit) != '0;
            reg_rdata <= '0;
            for (int unit = 0; unit < UNITS; unit++)
              if (request_unit[unit]) reg_rdata <= unit_rdata[unit];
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

        // the queue head is read one cycle after the pop is decoded
        ACCESS_EVENT: begin
          reg_ack <= 1'b1;
          reg_error <= 1'b0;
          reg_rdata <= event_filled ? event_word : EVENT_EMPTY;
          access_state <= ACCESS_IDLE;
        end

        default: access_state <= ACCESS_IDLE;
      endcase
    end
  end

  assign event_pop = (access_state == ACCESS_EVENT) && event_filled;

endmodule
