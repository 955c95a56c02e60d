// Channel serial port master

module media_serial (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [23:0] frame,
  input  logic [7:0]  divider,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        ser_clk,
  output logic        ser_cs_n,
  output logic        ser_mosi,
  input  logic        ser_miso
);

  localparam int FRAME_BITS = 24;

  logic [23:0] shift;
  logic [15:0] captured;
  logic [4:0]  bits_left;
  logic [7:0]  half_timer;
  logic        half_done;
  logic        closing;

  assign half_done = (half_timer == divider);

  // Mode 0: the clock idles low, the channel samples ser_mosi on the rising
  // edge and drives ser_miso after the falling edge.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy       <= 1'b0;
      closing    <= 1'b0;
      ser_clk    <= 1'b0;
      ser_cs_n   <= 1'b1;
      ser_mosi   <= 1'b0;
      shift      <= '0;
      captured   <= '0;
      read_data  <= '0;
      bits_left  <= '0;
      half_timer <= '0;
    end else if (!busy) begin
      if (start) begin
        busy       <= 1'b1;
        closing    <= 1'b0;
        ser_cs_n   <= 1'b0;
        ser_mosi   <= frame[FRAME_BITS-1];
        shift      <= {frame[FRAME_BITS-2:0], 1'b0};
        bits_left  <= 5'(FRAME_BITS);
        half_timer <= '0;
      end
    end else begin
      half_timer <= half_done ? '0 : half_timer + 1'b1;

      if (half_done) begin
        if (closing) begin
          // chip select rises half a period after the last falling edge
          busy      <= 1'b0;
          ser_cs_n  <= 1'b1;
          ser_mosi  <= 1'b0;
          read_data <= captured;
        end else if (!ser_clk) begin
          ser_clk  <= 1'b1;
          captured <= {captured[14:0], ser_miso};
        end else begin
          ser_clk   <= 1'b0;
          bits_left <= bits_left - 1'b1;
          if (bits_left == 5'd1) begin
            closing <= 1'b1;
          end else begin
            ser_mosi <= shift[FRAME_BITS-1];
            shift    <= {shift[FRAME_BITS-2:0], 1'b0};
          end
        end
      end
    end
  end

endmodule
