// Two-entry register stage

module link_skid #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // in_ready depends on the count alone, which cuts the path from the
  // consumer back into the FIFO read port
  logic [1:0]       count;
  logic [WIDTH-1:0] second;
  logic             push;
  logic             pop;

  assign in_ready = !clear && count != 2'd2;
  assign out_valid = !clear && count != 2'd0;
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count <= '0;
      out_data <= '0;
      second <= '0;
    end else if (clear) begin
      count <= '0;
    end else begin
      case ({push, pop})
        2'b10: begin
          if (count == 2'd0) out_data <= in_data;
          else second <= in_data;
          count <= count + 1'b1;
        end
        2'b01: begin
          out_data <= second;
          count <= count - 1'b1;
        end
        2'b11: begin
          if (count == 2'd1) out_data <= in_data;
          else begin
            out_data <= second;
            second <= in_data;
          end
        end
        default: ;
      endcase
    end
  end

endmodule
