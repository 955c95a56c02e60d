// Manufacturing UART port

module ctl_uart #(
  parameter int CLOCK_HZ = 50_000_000,
  parameter int BAUD = 115_200,
  parameter int GAP_LIMIT_HZ = 100
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        uart_rx,
  output logic        uart_tx,

  // register bus master
  output logic        bus_req,
  output logic        bus_write,
  output logic [31:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic        bus_error,
  input  logic [31:0] bus_rdata,

  output logic        busy
);

  // 50 MHz / 434 = 115,207 baud, 0.006 % fast
  localparam int DIVISOR = (CLOCK_HZ + BAUD / 2) / BAUD;
  localparam int GAP_LIMIT = CLOCK_HZ / GAP_LIMIT_HZ;
  localparam int TIMER_BITS = $clog2(DIVISOR);
  localparam int GAP_BITS = $clog2(GAP_LIMIT + 1);

  localparam logic [7:0] CHAR_READ  = 8'h52;
  localparam logic [7:0] CHAR_WRITE = 8'h57;
  localparam logic [7:0] CHAR_DATA  = 8'h44;
  localparam logic [7:0] CHAR_OK    = 8'h4B;
  localparam logic [7:0] CHAR_ERROR = 8'h45;

  // receive line, idle high
  logic rx_line;

  cdc_sync #(.RESET_VALUE(1'b1)) u_rx_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (uart_rx),
    .sync_out (rx_line)
  );

  // receiver
  typedef enum logic [1:0] {
    RX_IDLE,
    RX_START,
    RX_DATA,
    RX_STOP
  } rx_state_t;

  rx_state_t             rx_state;
  logic [TIMER_BITS-1:0] rx_timer;
  logic [2:0]            rx_count;
  logic [7:0]            rx_shift;
  logic                  rx_valid;
  logic [7:0]            rx_byte;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rx_state <= RX_IDLE;
      rx_timer <= '0;
      rx_count <= '0;
      rx_shift <= '0;
      rx_valid <= 1'b0;
      rx_byte <= '0;
    end else begin
      rx_valid <= 1'b0;
      rx_timer <= rx_timer + 1'b1;

      case (rx_state)
        RX_IDLE: begin
          rx_timer <= '0;
          if (!rx_line) rx_state <= RX_START;
        end

        // check the start bit in its middle, then sample one bit time apart
        RX_START: begin
          if (rx_timer == TIMER_BITS'(DIVISOR / 2 - 1)) begin
            rx_timer <= '0;
            rx_count <= '0;
            rx_state <= rx_line ? RX_IDLE : RX_DATA;
          end
        end

        RX_DATA: begin
          if (rx_timer == TIMER_BITS'(DIVISOR - 1)) begin
            rx_timer <= '0;
            rx_shift <= {rx_line, rx_shift[7:1]};
            rx_count <= rx_count + 1'b1;
            if (rx_count == 3'd7) rx_state <= RX_STOP;
          end
        end

        // a byte without its stop bit is dropped
        RX_STOP: begin
          if (rx_timer == TIMER_BITS'(DIVISOR - 1)) begin
            rx_valid <= rx_line;
            rx_byte <= rx_shift;
            rx_state <= RX_IDLE;
          end
        end

        default: rx_state <= RX_IDLE;
      endcase
    end
  end

  // transmitter
  logic                  tx_busy;
  logic                  tx_start;
  logic [7:0]            tx_byte;
  logic [9:0]            tx_shift;
  logic [3:0]            tx_count;
  logic [TIMER_BITS-1:0] tx_timer;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tx_busy <= 1'b0;
      tx_shift <= '1;
      tx_count <= '0;
      tx_timer <= '0;
      uart_tx <= 1'b1;
    end else begin
      if (!tx_busy) begin
        uart_tx <= 1'b1;
        if (tx_start) begin
          tx_busy <= 1'b1;
          tx_shift <= {1'b1, tx_byte, 1'b0};
          tx_count <= '0;
          tx_timer <= '0;
        end
      end else begin
        uart_tx <= tx_shift[0];
        if (tx_timer == TIMER_BITS'(DIVISOR - 1)) begin
          tx_timer <= '0;
          tx_shift <= {1'b1, tx_shift[9:1]};
          tx_count <= tx_count + 1'b1;
          if (tx_count == 4'd9) tx_busy <= 1'b0;
        end else begin
          tx_timer <= tx_timer + 1'b1;
        end
      end
    end
  end

  // request parser
  typedef enum logic [2:0] {
    REQUEST_COMMAND,
    REQUEST_ADDRESS,
    REQUEST_DATA,
    REQUEST_ACCESS,
    REQUEST_REPLY
  } request_state_t;

  request_state_t        state;
  logic [1:0]            byte_count;
  logic [GAP_BITS-1:0]   gap;
  logic [39:0]           reply;
  logic [2:0]            reply_left;

  assign busy = state != REQUEST_COMMAND;
  assign tx_byte = reply[7:0];
  assign tx_start = state == REQUEST_REPLY && !tx_busy && reply_left != 3'd0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= REQUEST_COMMAND;
      byte_count <= '0;
      gap <= '0;
      reply <= '0;
      reply_left <= '0;
      bus_req <= 1'b0;
      bus_write <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else begin
      if (rx_valid) gap <= '0;
      else if (gap != GAP_BITS'(GAP_LIMIT)) gap <= gap + 1'b1;

      case (state)
        REQUEST_COMMAND: begin
          byte_count <= '0;
          if (rx_valid) begin
            bus_write <= rx_byte == CHAR_WRITE;
            if (rx_byte == CHAR_READ || rx_byte == CHAR_WRITE) begin
              state <= REQUEST_ADDRESS;
            end else begin
              reply <= {32'd0, CHAR_ERROR};
              reply_left <= 3'd1;
              state <= REQUEST_REPLY;
            end
          end
        end

        // little-endian fields
        REQUEST_ADDRESS: begin
          if (rx_valid) begin
            bus_addr <= {rx_byte, bus_addr[31:8]};
            byte_count <= byte_count + 1'b1;
            if (byte_count == 2'd3) begin
              if (bus_write) state <= REQUEST_DATA;
              else begin
                bus_req <= 1'b1;
                state <= REQUEST_ACCESS;
              end
            end
          end else if (gap == GAP_BITS'(GAP_LIMIT)) begin
            state <= REQUEST_COMMAND;
          end
        end

        REQUEST_DATA: begin
          if (rx_valid) begin
            bus_wdata <= {rx_byte, bus_wdata[31:8]};
            byte_count <= byte_count + 1'b1;
            if (byte_count == 2'd3) begin
              bus_req <= 1'b1;
              state <= REQUEST_ACCESS;
            end
          end else if (gap == GAP_BITS'(GAP_LIMIT)) begin
            state <= REQUEST_COMMAND;
          end
        end

        REQUEST_ACCESS: begin
          if (bus_ack) begin
            bus_req <= 1'b0;
            state <= REQUEST_REPLY;
            if (bus_error) begin
              reply <= {32'd0, CHAR_ERROR};
              reply_left <= 3'd1;
            end else if (bus_write) begin
              reply <= {32'd0, CHAR_OK};
              reply_left <= 3'd1;
            end else begin
              reply <= {bus_rdata, CHAR_DATA};
              reply_left <= 3'd5;
            end
          end
        end

        // bytes that arrive while a reply is pending are dropped
        REQUEST_REPLY: begin
          if (tx_start) begin
            reply <= {8'd0, reply[39:8]};
            reply_left <= reply_left - 1'b1;
          end else if (reply_left == 3'd0 && !tx_busy) begin
            state <= REQUEST_COMMAND;
          end
        end

        default: state <= REQUEST_COMMAND;
      endcase
    end
  end

endmodule
