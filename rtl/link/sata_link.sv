// SATA link and transport

module sata_link
  import hdc_pkg::*;
(
  // PHY transmit word clock
  input  logic        clk_tx,
  input  logic        rst_tx,
  output logic [15:0] phy_tx_data,
  output logic [1:0]  phy_tx_k,

  // PHY recovered clock
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic [15:0] phy_rx_data,
  input  logic [1:0]  phy_rx_k,

  // PHY control and out-of-band status, asynchronous
  output logic        phy_reset_n,
  input  logic        phy_ready,
  input  logic        phy_comreset,
  input  logic        phy_comwake,
  input  logic        phy_rx_idle,
  output logic        phy_send_cominit,
  output logic        phy_send_comwake,

  // core90
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        rx_clock_lost,
  input  logic        ctl_reset,

  // register port
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  // events
  output logic        event_valid,
  output logic [31:0] event_data,
  input  logic        event_ready,

  // received Data FIS payload to the engine
  output logic        h2d_valid,
  output logic [31:0] h2d_data,
  output logic        h2d_last,
  output logic        h2d_good,
  input  logic        h2d_ready,

  // engine FIS to transmit
  input  logic        d2h_valid,
  input  logic [31:0] d2h_data,
  input  logic        d2h_last,
  output logic        d2h_ready,
  output logic        d2h_done,
  output logic        d2h_ok,

  // recovery
  output logic        abort_req,
  input  logic        abort_done,
  output logic [EPOCH_BITS-1:0] epoch
);

  // pad registers in the IOLOGIC
  // nextpnr packs a flop into the pad's IOLOGIC when it carries syn_useioff
  // and drives or samples the pad alone.
  (* syn_useioff = 1 *) logic [15:0] rx_pad_word;
  (* syn_useioff = 1 *) logic [1:0]  rx_pad_k;
  (* syn_useioff = 1 *) logic [15:0] tx_pad_word;
  (* syn_useioff = 1 *) logic [1:0]  tx_pad_k;
  logic [15:0] rx_word;
  logic [1:0]  rx_k;
  logic [15:0] tx_word;
  logic [1:0]  tx_k;

  // Sample the receive word on the falling edge, half a period after the
  // PHY launches it, because the clock reaches the pad register through a
  // global line later than the word does. nextpnr times the pad register
  // as a rising-edge source, so the half-period path to rx_word is a direct
  // connection and its routed delay is checked by tools/check_half_cycle.py.
  always_ff @(negedge clk_rx) begin
    rx_pad_word <= phy_rx_data;
    rx_pad_k <= phy_rx_k;
  end

  always_ff @(posedge clk_rx or posedge rst_rx) begin
    if (rst_rx) begin
      rx_word <= '0;
      rx_k <= '0;
    end else begin
      rx_word <= rx_pad_word;
      rx_k <= rx_pad_k;
    end
  end

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      tx_pad_word <= '0;
      tx_pad_k <= '0;
    end else begin
      tx_pad_word <= tx_word;
      tx_pad_k <= tx_k;
    end
  end

  assign phy_tx_data = tx_pad_word;
  assign phy_tx_k = tx_pad_k;

  // synchronizers into core90
  logic phy_ready_core;
  logic comreset_core;
  logic comwake_core;
  logic rx_idle_core;
  logic link_up_tx;
  logic link_up_core;

  cdc_sync #(.WIDTH(5)) u_pins_core (
    .clk(clk_core), .rst(rst_core),
    .async_in({phy_ready, phy_comreset, phy_comwake, phy_rx_idle, link_up_tx}),
    .sync_out({phy_ready_core, comreset_core, comwake_core, rx_idle_core, link_up_core})
  );

  // a lost clock or a control reset counts from its start only
  logic rx_lost_core;
  logic tx_lost_core;
  logic ctl_reset_core;

  cdc_sync #(.WIDTH(3), .RESET_VALUE(3'b111)) u_causes_core (
    .clk(clk_core), .rst(rst_core),
    .async_in({rx_clock_lost, rst_tx, ctl_reset}),
    .sync_out({rx_lost_core, tx_lost_core, ctl_reset_core})
  );

  // FIFO flush, core90 side
  logic flush;
  logic flush_seen;
  logic flush_clear;
  logic rx_fifo_rd_flushing;
  logic rx_fifo_wr_flushing;
  logic tx_fifo_rd_flushing;
  logic tx_fifo_wr_flushing;
  logic line_wr_flushing;
  logic line_rd_flushing;
  logic report_wr_flushing;
  logic report_rd_flushing;
  logic [4:0] far_flushing;

  // far sides read as flushing until their synchronizer has filled
  cdc_sync #(.WIDTH(5), .RESET_VALUE(5'b11111)) u_flush_core (
    .clk(clk_core), .rst(rst_core),
    .async_in({rx_fifo_wr_flushing, tx_fifo_rd_flushing, line_wr_flushing, line_rd_flushing,
               report_wr_flushing}),
    .sync_out(far_flushing)
  );

  assign flush_seen = &far_flushing && rx_fifo_rd_flushing && tx_fifo_wr_flushing && report_rd_flushing;
  assign flush_clear = ~|far_flushing && !rx_fifo_rd_flushing && !tx_fifo_wr_flushing && !report_rd_flushing;

  // synchronizers into tx75
  logic phy_ready_tx;
  logic hold_request_rx;
  logic hold_request_tx;
  logic host_open;
  logic host_open_tx;

  cdc_sync #(.WIDTH(3), .RESET_VALUE(3'b010)) u_levels_tx (
    .clk(clk_tx), .rst(rst_tx),
    .async_in({phy_ready, hold_request_rx, host_open}),
    .sync_out({phy_ready_tx, hold_request_tx, host_open_tx})
  );

  // receive FIFO, rx75 to core90
  logic        rx_fifo_wr_valid;
  logic [35:0] rx_fifo_wr_data;
  logic        rx_fifo_wr_ready;
  logic [9:0]  rx_fifo_wr_level;
  logic [9:0]  rx_fifo_rd_level;
  logic        rx_fifo_out_valid;
  logic [35:0] rx_fifo_out_data;
  logic        rx_fifo_out_ready;
  logic        rx_fifo_rd_valid;
  logic [35:0] rx_fifo_rd_data;
  logic        rx_fifo_rd_ready;

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) u_rx_fifo (
    .wr_clk(clk_rx), .wr_rst(rst_rx),
    .wr_valid(rx_fifo_wr_valid), .wr_data(rx_fifo_wr_data), .wr_ready(rx_fifo_wr_ready),
    .wr_level(rx_fifo_wr_level), .wr_flushing(rx_fifo_wr_flushing),
    .rd_clk(clk_core), .rd_rst(rst_core || flush),
    .rd_valid(rx_fifo_out_valid), .rd_data(rx_fifo_out_data), .rd_ready(rx_fifo_out_ready),
    .rd_level(rx_fifo_rd_level), .rd_flushing(rx_fifo_rd_flushing)
  );

  // the EBR output is slow, so its head is registered before use
  link_skid #(.WIDTH(36)) u_rx_skid (
    .clk(clk_core), .rst(rst_core), .clear(rx_fifo_rd_flushing),
    .in_valid(rx_fifo_out_valid), .in_data(rx_fifo_out_data), .in_ready(rx_fifo_out_ready),
    .out_valid(rx_fifo_rd_valid), .out_data(rx_fifo_rd_data), .out_ready(rx_fifo_rd_ready)
  );

  // transmit FIFO, core90 to tx75
  logic        tx_fifo_wr_valid;
  logic [35:0] tx_fifo_wr_data;
  logic        tx_fifo_wr_ready;
  logic        tx_fifo_in_valid;
  logic [35:0] tx_fifo_in_data;
  logic        tx_fifo_in_ready;
  logic [9:0]  tx_fifo_wr_level;
  logic [9:0]  tx_fifo_rd_level;
  logic        tx_fifo_out_valid;
  logic [35:0] tx_fifo_out_data;
  logic        tx_fifo_out_ready;
  logic        tx_fifo_rd_valid;
  logic [35:0] tx_fifo_rd_data;
  logic        tx_fifo_rd_ready;

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) u_tx_fifo (
    .wr_clk(clk_core), .wr_rst(rst_core || flush),
    .wr_valid(tx_fifo_in_valid), .wr_data(tx_fifo_in_data), .wr_ready(tx_fifo_in_ready),
    .wr_level(tx_fifo_wr_level), .wr_flushing(tx_fifo_wr_flushing),
    .rd_clk(clk_tx), .rd_rst(rst_tx),
    .rd_valid(tx_fifo_out_valid), .rd_data(tx_fifo_out_data), .rd_ready(tx_fifo_out_ready),
    .rd_level(tx_fifo_rd_level), .rd_flushing(tx_fifo_rd_flushing)
  );

  // The FIFO's full flag comes from a Gray decode and a subtraction, so the
  // transport writes through a register stage, and that stage writes only
  // while a registered room flag, one place short of full, allows it.
  logic tx_fifo_room;
  logic tx_fifo_in_taken;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) tx_fifo_room <= 1'b0;
    else tx_fifo_room <= tx_fifo_wr_level <= 10'd510;
  end

  link_skid #(.WIDTH(36)) u_tx_in_skid (
    .clk(clk_core), .rst(rst_core), .clear(tx_fifo_wr_flushing),
    .in_valid(tx_fifo_wr_valid), .in_data(tx_fifo_wr_data), .in_ready(tx_fifo_wr_ready),
    .out_valid(tx_fifo_in_taken), .out_data(tx_fifo_in_data), .out_ready(tx_fifo_room)
  );

  assign tx_fifo_in_valid = tx_fifo_in_taken && tx_fifo_room;

  link_skid #(.WIDTH(36)) u_tx_skid (
    .clk(clk_tx), .rst(rst_tx), .clear(tx_fifo_rd_flushing),
    .in_valid(tx_fifo_out_valid), .in_data(tx_fifo_out_data), .in_ready(tx_fifo_out_ready),
    .out_valid(tx_fifo_rd_valid), .out_data(tx_fifo_rd_data), .out_ready(tx_fifo_rd_ready)
  );

  // line state FIFO, rx75 to tx75
  // The sequencer's flush reaches the rx75 end through a synchronizer, so
  // the receive front end sees the flush flag change at an rx75 edge.
  logic       flush_rx;

  cdc_sync u_flush_rx (.clk(clk_rx), .rst(rst_rx), .async_in(flush), .sync_out(flush_rx));

  logic       line_wr_valid;
  logic [7:0] line_wr_data;
  logic       line_wr_ready;
  logic [4:0] line_wr_level;
  logic [4:0] line_rd_level;
  logic       line_rd_valid;
  logic [7:0] line_rd_data;
  logic       line_rd_ready;

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) u_line_fifo (
    .wr_clk(clk_rx), .wr_rst(rst_rx || flush_rx),
    .wr_valid(line_wr_valid), .wr_data(line_wr_data), .wr_ready(line_wr_ready),
    .wr_level(line_wr_level), .wr_flushing(line_wr_flushing),
    .rd_clk(clk_tx), .rd_rst(rst_tx),
    .rd_valid(line_rd_valid), .rd_data(line_rd_data), .rd_ready(line_rd_ready),
    .rd_level(line_rd_level), .rd_flushing(line_rd_flushing)
  );

  // transmit reports, tx75 to core90
  logic       report_wr_valid;
  logic [3:0] report_wr_data;
  logic       report_wr_ready;
  logic [3:0] report_wr_level;
  logic [3:0] report_rd_level;
  logic       report_rd_valid;
  logic [3:0] report_rd_data;
  logic       report_rd_ready;

  async_fifo #(.WIDTH(4), .DEPTH_LOG2(3)) u_report_fifo (
    .wr_clk(clk_tx), .wr_rst(rst_tx),
    .wr_valid(report_wr_valid), .wr_data(report_wr_data), .wr_ready(report_wr_ready),
    .wr_level(report_wr_level), .wr_flushing(report_wr_flushing),
    .rd_clk(clk_core), .rd_rst(rst_core || flush),
    .rd_valid(report_rd_valid), .rd_data(report_rd_data), .rd_ready(report_rd_ready),
    .rd_level(report_rd_level), .rd_flushing(report_rd_flushing)
  );

  // FIFO levels the link does not use
  logic unused_levels;

  assign unused_levels = ^{rx_fifo_rd_level, tx_fifo_rd_level, line_wr_level, line_rd_level,
                           report_wr_level, report_rd_level, tx_fifo_in_ready};

  // receive front end, rx75
  sata_rx u_rx (
    .clk           (clk_rx),
    .rst           (rst_rx),
    .rx_word       (rx_word),
    .rx_k          (rx_k),
    .fifo_valid    (rx_fifo_wr_valid),
    .fifo_data     (rx_fifo_wr_data),
    .fifo_ready    (rx_fifo_wr_ready),
    .fifo_level    (rx_fifo_wr_level),
    .fifo_flushing (rx_fifo_wr_flushing),
    .line_valid    (line_wr_valid),
    .line_data     (line_wr_data),
    .line_ready    (line_wr_ready),
    .line_flushing (line_wr_flushing),
    .hold_request  (hold_request_rx)
  );

  // link state machine, tx75
  sata_tx u_tx (
    .clk             (clk_tx),
    .rst             (rst_tx),
    .phy_ready       (phy_ready_tx),
    .accept_host     (host_open_tx),
    .hold_request    (hold_request_tx),
    .fifo_valid      (tx_fifo_rd_valid),
    .fifo_data       (tx_fifo_rd_data),
    .fifo_ready      (tx_fifo_rd_ready),
    .fifo_flushing   (tx_fifo_rd_flushing),
    .line_valid      (line_rd_valid),
    .line_data       (line_rd_data),
    .line_ready      (line_rd_ready),
    .line_flushing   (line_rd_flushing),
    .report_valid    (report_wr_valid),
    .report_data     (report_wr_data),
    .report_ready    (report_wr_ready),
    .report_flushing (report_wr_flushing),
    .tx_word         (tx_word),
    .tx_k            (tx_k),
    .link_up         (link_up_tx)
  );

  // out-of-band sequence, core90
  logic [2:0] oob_state;
  logic       request_cominit;
  logic       handshake_done;
  logic       line_lost;

  link_oob u_oob (
    .clk          (clk_core),
    .rst          (rst_core),
    .comreset     (comreset_core),
    .comwake      (comwake_core),
    .phy_ready    (phy_ready_core),
    .request_cominit (request_cominit),
    .phy_reset_n  (phy_reset_n),
    .send_cominit (phy_send_cominit),
    .send_comwake (phy_send_comwake),
    .handshake_done (handshake_done),
    .line_lost    (line_lost),
    .state_code   (oob_state)
  );

  // The sequencer takes the line as ready only once the out-of-band
  // sequence has finished, and not in the cycle of its own COMINIT request,
  // which link_oob has not yet acted on.
  logic line_ready;

  assign line_ready = phy_ready_core && handshake_done && !request_cominit;

  // recovery sequencer, core90
  logic        signature_req;
  logic        signature_queued;
  logic        signature_sof;
  logic        signature_end;
  logic        signature_ok;
  logic        recovery_busy;
  logic [2:0]  recovery_cause;
  logic [31:0] recovery_time;
  logic [31:0] signature_time;
  logic        announce_abort;
  logic        announce_recovered;
  logic        announce_signature;
  logic [6:0]  recovery_state;

  link_recovery u_recovery (
    .clk                (clk_core),
    .rst                (rst_core),
    .comreset           (comreset_core),
    .rx_lost            (rx_lost_core),
    .tx_lost            (tx_lost_core),
    .ctl_reset          (ctl_reset_core),
    .phy_lost           (line_lost),
    .phy_ready          (line_ready),
    .abort_req          (abort_req),
    .abort_done         (abort_done),
    .flush              (flush),
    .flush_seen         (flush_seen),
    .flush_clear        (flush_clear),
    .signature_req      (signature_req),
    .signature_queued   (signature_queued),
    .signature_sof      (signature_sof),
    .signature_end      (signature_end),
    .signature_ok       (signature_ok),
    .epoch              (epoch),
    .host_open          (host_open),
    .busy               (recovery_busy),
    .cause              (recovery_cause),
    .recovery_time      (recovery_time),
    .signature_time     (signature_time),
    .announce_abort     (announce_abort),
    .announce_recovered (announce_recovered),
    .announce_signature (announce_signature),
    .request_cominit    (request_cominit),
    .state_code         (recovery_state)
  );

  // transport, command queue and registers, core90
  sata_transport u_transport (
    .clk                (clk_core),
    .rst                (rst_core),
    .rx_valid           (rx_fifo_rd_valid),
    .rx_data            (rx_fifo_rd_data),
    .rx_ready           (rx_fifo_rd_ready),
    .rx_flushing        (rx_fifo_rd_flushing),
    .tx_valid           (tx_fifo_wr_valid),
    .tx_data            (tx_fifo_wr_data),
    .tx_ready           (tx_fifo_wr_ready),
    .tx_flushing        (tx_fifo_wr_flushing),
    .report_valid       (report_rd_valid),
    .report_data        (report_rd_data),
    .report_ready       (report_rd_ready),
    .h2d_valid          (h2d_valid),
    .h2d_data           (h2d_data),
    .h2d_last           (h2d_last),
    .h2d_good           (h2d_good),
    .h2d_ready          (h2d_ready),
    .d2h_valid          (d2h_valid),
    .d2h_data           (d2h_data),
    .d2h_last           (d2h_last),
    .d2h_ready          (d2h_ready),
    .d2h_done           (d2h_done),
    .d2h_ok             (d2h_ok),
    .abort_req          (abort_req),
    .host_open          (host_open),
    .signature_req      (signature_req),
    .signature_queued   (signature_queued),
    .signature_sof      (signature_sof),
    .signature_end      (signature_end),
    .signature_ok       (signature_ok),
    .epoch              (epoch),
    .recovery_busy      (recovery_busy),
    .recovery_cause     (recovery_cause),
    .recovery_time      (recovery_time),
    .signature_time     (signature_time),
    .announce_abort     (announce_abort),
    .announce_recovered (announce_recovered),
    .announce_signature (announce_signature),
    .phy_ready          (phy_ready_core),
    .phy_rx_idle        (rx_idle_core),
    .link_up            (link_up_core),
    .oob_state          (oob_state),
    .recovery_state     (recovery_state),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_error          (reg_error),
    .reg_rdata          (reg_rdata),
    .event_valid        (event_valid),
    .event_data         (event_data),
    .event_ready        (event_ready)
  );

endmodule
