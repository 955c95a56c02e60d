// Register bus bridge, ctl50 to core90

module reg_bridge #(
  parameter int TIMEOUT = 256
) (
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

  typedef enum logic [1:0] {
    CTL_IDLE,
    CTL_REQUEST,
    CTL_RETURN
  } ctl_state_t;

  // ctl50 side
  ctl_state_t ctl_state;
  logic        request_level;
  logic        request_write;
  logic [19:0] request_addr;
  logic [31:0] request_wdata;
  logic        ack_level_sync;
  logic [$clog2(TIMEOUT+1)-1:0] wait_count;

  // core90 side, declared here because both sides read them
  logic        ack_level;
  logic        response_error;
  logic [31:0] response_rdata;

  cdc_sync u_ack_sync (.clk(clk_ctl), .rst(rst_ctl), .async_in(ack_level), .sync_out(ack_level_sync));

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      ctl_state <= CTL_RETURN;
      request_level <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
      wait_count <= '0;
      ack <= 1'b0;
      error <= 1'b0;
      rdata <= '0;
    end else begin
      ack <= 1'b0;
      case (ctl_state)
        CTL_IDLE: begin
          if (req && !ack) begin
            request_level <= 1'b1;
            request_write <= write;
            request_addr <= addr;
            request_wdata <= wdata;
            wait_count <= '0;
            ctl_state <= CTL_REQUEST;
          end
        end

        // response data is stable while the acknowledge level is high
        CTL_REQUEST: begin
          if (ack_level_sync) begin
            ack <= 1'b1;
            error <= response_error;
            rdata <= response_rdata;
            request_level <= 1'b0;
            ctl_state <= CTL_RETURN;
          end else if (wait_count == TIMEOUT[$bits(wait_count)-1:0]) begin
            ack <= 1'b1;
            error <= 1'b1;
            rdata <= '0;
            request_level <= 1'b0;
            ctl_state <= CTL_RETURN;
          end else begin
            wait_count <= wait_count + 1'b1;
          end
        end

        // wait for the far side to drop its acknowledge, or a late answer
        // to a timed-out access could be taken for the next one
        CTL_RETURN: begin
          if (!ack_level_sync) ctl_state <= CTL_IDLE;
        end

        default: ctl_state <= CTL_IDLE;
      endcase
    end
  end

  // core90 side
  logic request_sync;
  logic request_seen;
  logic busy;

  // reset to 1 so that a request already raised when core90 leaves reset
  // is not taken: it has been or will be answered by the timeout
  cdc_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk(clk_core), .rst(rst_core), .async_in(request_level), .sync_out(request_sync)
  );

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      request_seen <= 1'b1;
      busy <= 1'b0;
      ack_level <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= '0;
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      request_seen <= request_sync;
      reg_valid <= 1'b0;

      // start on the rising request level
      if (request_sync && !request_seen && !ack_level && !busy) begin
        reg_valid <= 1'b1;
        reg_write <= request_write;
        reg_addr <= request_addr;
        reg_wdata <= request_wdata;
        busy <= 1'b1;
      end

      if (busy && reg_ack) begin
        response_error <= reg_error;
        response_rdata <= reg_rdata;
        ack_level <= 1'b1;
        busy <= 1'b0;
      end

      if (ack_level && !request_sync) ack_level <= 1'b0;
    end
  end

endmodule
