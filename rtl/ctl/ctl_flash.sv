// Configuration flash port

module ctl_flash #(
  parameter logic [3:0] RESET_DIVIDER = 4'd3
) (
  input  logic        clk,
  input  logic        rst,

  // register side
  input  logic        control_write,
  input  logic        data_write,
  input  logic [11:0] wdata,
  output logic [31:0] control,
  output logic        busy,
  output logic [7:0]  last_byte,

  // pins, the clock leaves through USRMCLK
  output logic        flash_clock,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n
);

  logic       select;
  logic       protect_released;
  logic [3:0] divider;
  logic [3:0] half_count;
  logic [2:0] bit_index;
  logic [6:0] shift;
  logic       miso_sample;

  assign control = {20'd0, divider, 6'd0, protect_released, select};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      select <= 1'b0;
      protect_released <= 1'b0;
      divider <= RESET_DIVIDER;
      half_count <= '0;
      bit_index <= '0;
      shift <= '0;
      busy <= 1'b0;
      last_byte <= '0;
      flash_clock <= 1'b0;
      flash_cs_n <= 1'b1;
      flash_mosi <= 1'b0;
      flash_wp_n <= 1'b0;
      miso_sample <= 1'b0;
    end else begin
      miso_sample <= flash_miso;
      flash_cs_n <= !select;
      flash_wp_n <= protect_released;

      if (control_write && !busy) begin
        select <= wdata[0];
        protect_released <= wdata[1];
        divider <= wdata[11:8];
      end

      // load a byte, first bit out before the first rising edge (mode 0)
      if (data_write && !busy) begin
        busy <= 1'b1;
        shift <= wdata[6:0];
        flash_mosi <= wdata[7];
        bit_index <= '0;
        half_count <= '0;
      end

      // each half period lasts divider + 1 cycles
      if (busy) begin
        if (half_count == divider) begin
          half_count <= '0;
          flash_clock <= !flash_clock;

          // Sample MISO as the clock falls, from the flop that saw the end of
          // the high phase, so the pin delay of USRMCLK adds to the margin.
          if (flash_clock) begin
            shift <= {shift[5:0], miso_sample};
            flash_mosi <= shift[6];
            bit_index <= bit_index + 1'b1;
            if (bit_index == 3'd7) begin
              busy <= 1'b0;
              last_byte <= {shift, miso_sample};
            end
          end
        end else begin
          half_count <= half_count + 1'b1;
        end
      end
    end
  end

  assign flash_hold_n = 1'b1;

endmodule
