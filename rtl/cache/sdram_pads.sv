// SDRAM pad registers

`ifdef SYNTHESIS
// Port list of the ECP5 bidirectional pad, which the yosys black-box library
// read by the flow does not declare
(* blackbox *)
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);
endmodule
`endif

module sdram_pads #(
  parameter int DQ_DELAY = 0
) (
  input  logic        clk,
  input  logic        clk_shift,
  input  logic        rst,

  // from the sequencer, one cycle ahead of the pins
  input  logic        cke,
  input  logic [3:0]  command,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_drive,
  output logic [31:0] dq_in,

  // SDRAM pins
  output logic        sd_clk,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_a,
  output logic [3:0]  sd_dqm,
  inout  wire  [31:0] sd_dq
);

  // Every pad register is its own always block with keep, because yosys
  // would otherwise merge registers with equal inputs (the four byte masks,
  // the 32 drive enables) and a merged register cannot sit in 32 IOLOGICs.

  // command and address
  logic [19:0] control_next;
  logic [19:0] control_pin;

  assign control_next = {cke, command, ba, a};

  // hold CKE low and the command at deselect while in reset
  for (genvar i = 0; i < 20; i++) begin : g_control
    localparam logic IDLE = (i >= 15 && i <= 18);
    (* syn_useioff *) logic pad;

    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst) pad <= IDLE;
      else pad <= control_next[i];
    end

    assign control_pin[i] = pad;
  end

  assign sd_cke = control_pin[19];
  assign {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} = control_pin[18:15];
  assign sd_ba = control_pin[14:13];
  assign sd_a = control_pin[12:0];

  // byte masks
  for (genvar i = 0; i < 4; i++) begin : g_mask
    (* syn_useioff *) logic pad;

    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst) pad <= 1'b1;
      else pad <= dqm[i];
    end

    assign sd_dqm[i] = pad;
  end

  // data, registered out, registered tristate and registered in
  for (genvar i = 0; i < 32; i++) begin : g_data
    (* syn_useioff *) logic pad_out;
    (* syn_useioff *) logic pad_off;
    (* syn_useioff *) logic pad_in;
    logic               pin_in;
    logic               delayed_in;

    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst) pad_out <= 1'b0;
      else pad_out <= dq_out[i];
    end

    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst) pad_off <= 1'b1;
      else pad_off <= !dq_drive;
    end

    // share the output registers' reset, or the three cannot meet in one IOLOGIC
    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst) pad_in <= 1'b0;
      else pad_in <= delayed_in;
    end

`ifdef SYNTHESIS
    BB u_pad (.I(pad_out), .T(pad_off), .O(pin_in), .B(sd_dq[i]));

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DQ_DELAY)) u_delay (
      .A(pin_in), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(delayed_in), .CFLAG()
    );
`else
    assign sd_dq[i] = pad_off ? 1'bz : pad_out;
    assign pin_in = sd_dq[i];
    assign delayed_in = pin_in;
`endif

    assign dq_in[i] = pad_in;
  end

  // forwarded clock, the shifted phase leaves through an output DDR register
`ifdef SYNTHESIS
  ODDRX1F u_clock (.SCLK(clk_shift), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sd_clk));
`else
  assign sd_clk = clk_shift;
`endif

endmodule
