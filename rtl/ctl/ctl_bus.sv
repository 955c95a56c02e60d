// ctl50 register bus, two masters

module ctl_bus #(
  parameter int MASTERS = 2
) (
  input  logic                    clk,
  input  logic                    rst,

  // masters, each holds its request until its ack
  input  logic [MASTERS-1:0]        master_req,
  input  logic [MASTERS-1:0]        master_write,
  input  logic [MASTERS-1:0][31:0]  master_addr,
  input  logic [MASTERS-1:0][31:0]  master_wdata,
  input  logic [MASTERS-1:0]        master_reset,
  output logic [MASTERS-1:0]        master_ack,
  output logic                      master_error,
  output logic [31:0]               master_rdata,

  // ctl50 registers
  output logic                    local_valid,
  output logic                    local_write,
  output logic [11:0]             local_addr,
  output logic [31:0]             local_wdata,
  input  logic                    local_ack,
  input  logic                    local_error,
  input  logic [31:0]             local_rdata,

  // bridge to core90
  output logic                    bridge_req,
  output logic                    bridge_write,
  output logic [19:0]             bridge_addr,
  output logic [31:0]             bridge_wdata,
  input  logic                    bridge_ack,
  input  logic                    bridge_error,
  input  logic [31:0]             bridge_rdata
);

  localparam int OWNER_BITS = (MASTERS > 1) ? $clog2(MASTERS) : 1;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_LOCAL,
    BUS_BRIDGE
  } bus_state_t;

  bus_state_t            state;
  logic [OWNER_BITS-1:0] owner;
  logic [OWNER_BITS-1:0] last_owner;
  logic                  discard;
  logic                  found;
  logic [OWNER_BITS-1:0] pick;

  // round robin, starting after the last owner
  always_comb begin
    found = 1'b0;
    pick = last_owner;
    for (int offset = 1; offset <= MASTERS; offset++) begin
      logic [OWNER_BITS-1:0] candidate;
      candidate = OWNER_BITS'((int'(last_owner) + offset) % MASTERS);
      if (!found && master_req[candidate] && !master_reset[candidate]) begin
        found = 1'b1;
        pick = candidate;
      end
    end
  end

  // window decode
  logic [31:0] pick_addr;
  logic        pick_local;
  logic        pick_bridge;

  assign pick_addr = master_addr[pick];
  assign pick_local = pick_addr[31:12] == 20'h1_0000;
  assign pick_bridge = pick_addr[31:20] == 12'h200 && pick_addr[19:16] <= 4'd6;

  // one set of access fields serves both targets
  logic        access_write;
  logic [19:0] access_addr;
  logic [31:0] access_wdata;

  assign local_write = access_write;
  assign local_addr = access_addr[11:0];
  assign local_wdata = access_wdata;
  assign bridge_write = access_write;
  assign bridge_addr = access_addr[19:0];
  assign bridge_wdata = access_wdata;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= BUS_IDLE;
      owner <= '0;
      last_owner <= OWNER_BITS'(MASTERS - 1);
      discard <= 1'b0;
      master_ack <= '0;
      master_error <= 1'b0;
      master_rdata <= '0;
      local_valid <= 1'b0;
      bridge_req <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      master_ack <= '0;
      local_valid <= 1'b0;

      case (state)
        // a master drops its request the cycle after its ack, so skip that cycle
        BUS_IDLE: begin
          if (found && master_ack == '0) begin
            owner <= pick;
            last_owner <= pick;
            discard <= 1'b0;
            access_write <= master_write[pick];
            access_addr <= pick_addr[19:0];
            access_wdata <= master_wdata[pick];
            if (pick_local) begin
              local_valid <= 1'b1;
              state <= BUS_LOCAL;
            end else if (pick_bridge) begin
              bridge_req <= 1'b1;
              state <= BUS_BRIDGE;
            end else begin
              master_ack[pick] <= 1'b1;
              master_error <= 1'b1;
              master_rdata <= '0;
            end
          end
        end

        BUS_LOCAL: begin
          if (local_ack) begin
            master_ack[owner] <= !discard && !master_reset[owner];
            master_error <= local_error;
            master_rdata <= local_rdata;
            state <= BUS_IDLE;
          end
        end

        BUS_BRIDGE: begin
          if (bridge_ack) begin
            bridge_req <= 1'b0;
            master_ack[owner] <= !discard && !master_reset[owner];
            master_error <= bridge_error;
            master_rdata <= bridge_rdata;
            state <= BUS_IDLE;
          end
        end

        default: state <= BUS_IDLE;
      endcase

      // a master reset during its access still lets the access finish, but
      // the answer must not reach the restarted master
      if (state != BUS_IDLE && master_reset[owner]) discard <= 1'b1;
    end
  end

endmodule
