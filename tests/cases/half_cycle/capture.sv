// Falling-edge pad capture

module capture (
  input  logic       phy_rx_clk,
  input  logic [1:0] phy_rx_data,
  input  logic       select,
  output logic [1:0] word
);

  (* syn_useioff = 1 *) logic [1:0] pad_word;
  logic [1:0] rx_word;

  always_ff @(negedge phy_rx_clk) pad_word <= phy_rx_data;

  // take the pad word on the next rising edge
`ifdef LOGIC_BETWEEN
  always_ff @(posedge phy_rx_clk) rx_word <= select ? pad_word : ~pad_word;
`else
  always_ff @(posedge phy_rx_clk) rx_word <= pad_word;
`endif

  always_ff @(posedge phy_rx_clk) word <= rx_word ^ {1'b0, select};

endmodule
