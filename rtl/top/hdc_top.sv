// Archival drive controller top level

module hdc_top
  import hdc_pkg::*;
#(
  parameter int    ACTUATORS = 2,
  parameter bit    GOLDEN = 1'b0,
  parameter string FIRMWARE_HEX = "firmware.hex"
) (
  // 25 MHz oscillator
  input  logic        osc_clk,

  // SATA PHY
  input  logic        phy_tx_clk,
  output logic [15:0] phy_tx_data,
  output logic [1:0]  phy_tx_k,
  input  logic        phy_rx_clk,
  input  logic [15:0] phy_rx_data,
  input  logic [1:0]  phy_rx_k,
  output logic        phy_reset_n,
  input  logic        phy_ready,
  input  logic        phy_comreset,
  input  logic        phy_comwake,
  input  logic        phy_rx_idle,
  output logic        phy_send_cominit,
  output logic        phy_send_comwake,

  // manufacturing UART
  input  logic        uart_rx,
  output logic        uart_tx,

  // read channel 0
  input  logic        ch0_nrz_clk,
  input  logic [7:0]  ch0_nrz_rd,
  output logic [7:0]  ch0_nrz_wr,
  output logic        ch0_read_gate,
  output logic        ch0_write_gate,
  input  logic        ch0_sector_pulse,
  input  logic        ch0_index_pulse,
  input  logic        ch0_ready,
  input  logic        ch0_fault,
  output logic        ch0_reset_n,
  output logic        ch0_ser_clk,
  output logic        ch0_ser_cs_n,
  output logic        ch0_ser_mosi,
  input  logic        ch0_ser_miso,

  // read channel 1
  input  logic        ch1_nrz_clk,
  input  logic [7:0]  ch1_nrz_rd,
  output logic [7:0]  ch1_nrz_wr,
  output logic        ch1_read_gate,
  output logic        ch1_write_gate,
  input  logic        ch1_sector_pulse,
  input  logic        ch1_index_pulse,
  input  logic        ch1_ready,
  input  logic        ch1_fault,
  output logic        ch1_reset_n,
  output logic        ch1_ser_clk,
  output logic        ch1_ser_cs_n,
  output logic        ch1_ser_mosi,
  input  logic        ch1_ser_miso,

  // SDRAM
  output logic        sd_clk,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_a,
  output logic [3:0]  sd_dqm,
  inout  wire  [31:0] sd_dq,

  // configuration flash
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n
);

  localparam int UNITS = 6;
  localparam int SOURCES = 6;

  // clocks and resets
  logic       clk_ctl, clk_core, clk_sdram, clk_sdram_shift, clk_tx, clk_rx;
  logic [1:0] clk_nrz;
  logic       rst_ctl, rst_core, rst_sdram, rst_tx, rst_rx;
  logic [1:0] rst_nrz;
  logic [31:0] clock_status;
  logic       rx_clock_lost;

  clk_rst u_clk_rst (
    .osc_clk         (osc_clk),
    .phy_tx_clk      (phy_tx_clk),
    .phy_rx_clk      (phy_rx_clk),
    .nrz_clk_pin     ({ch1_nrz_clk, ch0_nrz_clk}),
    .clk_ctl         (clk_ctl),
    .clk_core        (clk_core),
    .clk_sdram       (clk_sdram),
    .clk_sdram_shift (clk_sdram_shift),
    .clk_tx          (clk_tx),
    .clk_rx          (clk_rx),
    .clk_nrz         (clk_nrz),
    .rst_ctl         (rst_ctl),
    .rst_core        (rst_core),
    .rst_sdram       (rst_sdram),
    .rst_tx          (rst_tx),
    .rst_rx          (rst_rx),
    .rst_nrz         (rst_nrz),
    .clock_status    (clock_status),
    .rx_clock_lost   (rx_clock_lost)
  );

  // control core and register bus
  logic        bridge_req, bridge_write, bridge_ack, bridge_error;
  logic [19:0] bridge_addr;
  logic [31:0] bridge_wdata, bridge_rdata;

  ctl_subsystem #(.FIRMWARE_HEX(FIRMWARE_HEX), .GOLDEN(GOLDEN)) u_ctl (
    .clk          (clk_ctl),
    .rst          (rst_ctl),
    .uart_rx      (uart_rx),
    .uart_tx      (uart_tx),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (flash_miso),
    .flash_wp_n   (flash_wp_n),
    .flash_hold_n (flash_hold_n),
    .bridge_req   (bridge_req),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_error (bridge_error),
    .bridge_rdata (bridge_rdata),
    .clock_status (clock_status)
  );

  logic        core_reg_valid, core_reg_write, core_reg_ack, core_reg_error;
  logic [19:0] core_reg_addr;
  logic [31:0] core_reg_wdata, core_reg_rdata;

  reg_bridge u_bridge (
    .clk_ctl   (clk_ctl),
    .rst_ctl   (rst_ctl),
    .req       (bridge_req),
    .write     (bridge_write),
    .addr      (bridge_addr),
    .wdata     (bridge_wdata),
    .ack       (bridge_ack),
    .error     (bridge_error),
    .rdata     (bridge_rdata),
    .clk_core  (clk_core),
    .rst_core  (rst_core),
    .reg_valid (core_reg_valid),
    .reg_write (core_reg_write),
    .reg_addr  (core_reg_addr),
    .reg_wdata (core_reg_wdata),
    .reg_ack   (core_reg_ack),
    .reg_error (core_reg_error),
    .reg_rdata (core_reg_rdata)
  );

  logic [UNITS-1:0]         unit_valid, unit_ack, unit_error;
  logic                     unit_write;
  logic [15:0]              unit_addr;
  logic [31:0]              unit_wdata;
  logic [UNITS-1:0][31:0]   unit_rdata;
  logic [SOURCES-1:0]       event_valid, event_ready;
  logic [SOURCES-1:0][31:0] event_data;
  logic [EPOCH_BITS-1:0]    epoch;

  core_regs #(.UNITS(UNITS), .SOURCES(SOURCES)) u_core_regs (
    .clk         (clk_core),
    .rst         (rst_core),
    .reg_valid   (core_reg_valid),
    .reg_write   (core_reg_write),
    .reg_addr    (core_reg_addr),
    .reg_wdata   (core_reg_wdata),
    .reg_ack     (core_reg_ack),
    .reg_error   (core_reg_error),
    .reg_rdata   (core_reg_rdata),
    .unit_valid  (unit_valid),
    .unit_write  (unit_write),
    .unit_addr   (unit_addr),
    .unit_wdata  (unit_wdata),
    .unit_ack    (unit_ack),
    .unit_error  (unit_error),
    .unit_rdata  (unit_rdata),
    .event_valid (event_valid),
    .event_data  (event_data),
    .event_ready (event_ready),
    .epoch       (epoch)
  );

  // recovery events leave through the link's own event port with source 5
  assign event_valid[EVENT_RECOVERY] = 1'b0;
  assign event_data[EVENT_RECOVERY]  = '0;

  // SATA link and transport
  logic        h2d_valid, h2d_last, h2d_good, h2d_ready;
  logic [31:0] h2d_data;
  logic        d2h_valid, d2h_last, d2h_ready, d2h_done, d2h_ok;
  logic [31:0] d2h_data;
  logic        abort_req, abort_done;

  sata_link u_link (
    .clk_tx           (clk_tx),
    .rst_tx           (rst_tx),
    .phy_tx_data      (phy_tx_data),
    .phy_tx_k         (phy_tx_k),
    .clk_rx           (clk_rx),
    .rst_rx           (rst_rx),
    .phy_rx_data      (phy_rx_data),
    .phy_rx_k         (phy_rx_k),
    .phy_reset_n      (phy_reset_n),
    .phy_ready        (phy_ready),
    .phy_comreset     (phy_comreset),
    .phy_comwake      (phy_comwake),
    .phy_rx_idle      (phy_rx_idle),
    .phy_send_cominit (phy_send_cominit),
    .phy_send_comwake (phy_send_comwake),
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .rx_clock_lost    (rx_clock_lost),
    .ctl_reset        (rst_ctl),
    .reg_valid        (unit_valid[REGION_LINK]),
    .reg_write        (unit_write),
    .reg_addr         (unit_addr),
    .reg_wdata        (unit_wdata),
    .reg_ack          (unit_ack[REGION_LINK]),
    .reg_error        (unit_error[REGION_LINK]),
    .reg_rdata        (unit_rdata[REGION_LINK]),
    .event_valid      (event_valid[EVENT_LINK]),
    .event_data       (event_data[EVENT_LINK]),
    .event_ready      (event_ready[EVENT_LINK]),
    .h2d_valid        (h2d_valid),
    .h2d_data         (h2d_data),
    .h2d_last         (h2d_last),
    .h2d_good         (h2d_good),
    .h2d_ready        (h2d_ready),
    .d2h_valid        (d2h_valid),
    .d2h_data         (d2h_data),
    .d2h_last         (d2h_last),
    .d2h_ready        (d2h_ready),
    .d2h_done         (d2h_done),
    .d2h_ok           (d2h_ok),
    .abort_req        (abort_req),
    .abort_done       (abort_done),
    .epoch            (epoch)
  );

  // cache command ports and buffer buses
  logic       [CACHE_CLIENTS-1:0]       cache_cmd_valid, cache_cmd_ready, cache_rsp_valid;
  cache_cmd_t [CACHE_CLIENTS-1:0]       cache_cmd;
  cache_rsp_t                           cache_rsp;

  logic [BUF_ALLOCATORS-1:0]            alloc_req, alloc_gnt, release_req;
  logic [4:0]                           alloc_slot;
  logic [BUF_ALLOCATORS-1:0][4:0]       release_slot;
  logic [BUF_WRITERS-1:0]               wr_req, wr_gnt;
  logic [BUF_WRITERS-1:0][4:0]          wr_slot;
  logic [BUF_WRITERS-1:0][9:0]          wr_addr;
  logic [BUF_WRITERS-1:0][63:0]         wr_data;
  logic [BUF_READERS-1:0]               rd_req, rd_gnt, rd_valid;
  logic [BUF_READERS-1:0][4:0]          rd_slot;
  logic [BUF_READERS-1:0][9:0]          rd_addr;
  logic [63:0]                          rd_data;

  // SDRAM cache controller
  sdram_cache u_cache (
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .clk_sdram       (clk_sdram),
    .clk_sdram_shift (clk_sdram_shift),
    .rst_sdram       (rst_sdram),
    .epoch           (epoch),
    .reg_valid       (unit_valid[REGION_CACHE]),
    .reg_write       (unit_write),
    .reg_addr        (unit_addr),
    .reg_wdata       (unit_wdata),
    .reg_ack         (unit_ack[REGION_CACHE]),
    .reg_error       (unit_error[REGION_CACHE]),
    .reg_rdata       (unit_rdata[REGION_CACHE]),
    .event_valid     (event_valid[EVENT_CACHE]),
    .event_data      (event_data[EVENT_CACHE]),
    .event_ready     (event_ready[EVENT_CACHE]),
    .cmd_valid       (cache_cmd_valid),
    .cmd             (cache_cmd),
    .cmd_ready       (cache_cmd_ready),
    .rsp_valid       (cache_rsp_valid),
    .rsp             (cache_rsp),
    .buf_wr_req      (wr_req[BUF_CLIENT_CACHE]),
    .buf_wr_slot     (wr_slot[BUF_CLIENT_CACHE]),
    .buf_wr_addr     (wr_addr[BUF_CLIENT_CACHE]),
    .buf_wr_data     (wr_data[BUF_CLIENT_CACHE]),
    .buf_wr_gnt      (wr_gnt[BUF_CLIENT_CACHE]),
    .buf_rd_req      (rd_req[BUF_CLIENT_CACHE]),
    .buf_rd_slot     (rd_slot[BUF_CLIENT_CACHE]),
    .buf_rd_addr     (rd_addr[BUF_CLIENT_CACHE]),
    .buf_rd_gnt      (rd_gnt[BUF_CLIENT_CACHE]),
    .buf_rd_valid    (rd_valid[BUF_CLIENT_CACHE]),
    .buf_rd_data     (rd_data),
    .sd_clk          (sd_clk),
    .sd_cke          (sd_cke),
    .sd_cs_n         (sd_cs_n),
    .sd_ras_n        (sd_ras_n),
    .sd_cas_n        (sd_cas_n),
    .sd_we_n         (sd_we_n),
    .sd_ba           (sd_ba),
    .sd_a            (sd_a),
    .sd_dqm          (sd_dqm),
    .sd_dq           (sd_dq)
  );

  // channel pins as arrays
  logic [1:0][7:0] nrz_rd_pin, nrz_wr_pin;
  logic [1:0]      read_gate_pin, write_gate_pin, sector_pulse_pin, index_pulse_pin;
  logic [1:0]      chan_ready_pin, chan_fault_pin, chan_reset_n_pin;
  logic [1:0]      ser_clk_pin, ser_cs_n_pin, ser_mosi_pin, ser_miso_pin;

  assign nrz_rd_pin       = {ch1_nrz_rd, ch0_nrz_rd};
  assign sector_pulse_pin = {ch1_sector_pulse, ch0_sector_pulse};
  assign index_pulse_pin  = {ch1_index_pulse, ch0_index_pulse};
  assign chan_ready_pin   = {ch1_ready, ch0_ready};
  assign chan_fault_pin   = {ch1_fault, ch0_fault};
  assign ser_miso_pin     = {ch1_ser_miso, ch0_ser_miso};

  assign {ch1_nrz_wr, ch0_nrz_wr}         = nrz_wr_pin;
  assign {ch1_read_gate, ch0_read_gate}   = read_gate_pin;
  assign {ch1_write_gate, ch0_write_gate} = write_gate_pin;
  assign {ch1_reset_n, ch0_reset_n}       = chan_reset_n_pin;
  assign {ch1_ser_clk, ch0_ser_clk}       = ser_clk_pin;
  assign {ch1_ser_cs_n, ch0_ser_cs_n}     = ser_cs_n_pin;
  assign {ch1_ser_mosi, ch0_ser_mosi}     = ser_mosi_pin;

  if (GOLDEN) begin : g_golden

    // shell alone: no engine, buffer or media path
    assign unit_ack[REGION_ENGINE]   = unit_valid[REGION_ENGINE];
    assign unit_error[REGION_ENGINE] = 1'b1;
    assign unit_rdata[REGION_ENGINE] = '0;
    assign unit_ack[REGION_BUFFER]   = unit_valid[REGION_BUFFER];
    assign unit_error[REGION_BUFFER] = 1'b1;
    assign unit_rdata[REGION_BUFFER] = '0;
    assign event_valid[EVENT_ENGINE] = 1'b0;
    assign event_data[EVENT_ENGINE]  = '0;

    assign h2d_ready  = 1'b1;
    assign d2h_valid  = 1'b0;
    assign d2h_data   = '0;
    assign d2h_last   = 1'b0;
    assign abort_done = abort_req;

    assign cache_cmd_valid[CACHE_CLIENT_ENGINE] = 1'b0;
    assign cache_cmd[CACHE_CLIENT_ENGINE]       = '0;
    assign wr_gnt   = '0;
    assign rd_gnt   = '0;
    assign rd_valid = '0;
    assign rd_data  = '0;
    assign alloc_req[BUF_ALLOC_ENGINE]    = 1'b0;
    assign release_req[BUF_ALLOC_ENGINE]  = 1'b0;
    assign release_slot[BUF_ALLOC_ENGINE] = '0;
    assign alloc_gnt  = '0;
    assign alloc_slot = '0;
    assign wr_req[BUF_CLIENT_ENGINE]  = 1'b0;
    assign wr_slot[BUF_CLIENT_ENGINE] = '0;
    assign wr_addr[BUF_CLIENT_ENGINE] = '0;
    assign wr_data[BUF_CLIENT_ENGINE] = '0;
    assign rd_req[BUF_CLIENT_ENGINE]  = 1'b0;
    assign rd_slot[BUF_CLIENT_ENGINE] = '0;
    assign rd_addr[BUF_CLIENT_ENGINE] = '0;

  end else begin : g_variant

    // queued DMA engine
    dma_engine u_engine (
      .clk              (clk_core),
      .rst              (rst_core),
      .reg_valid        (unit_valid[REGION_ENGINE]),
      .reg_write        (unit_write),
      .reg_addr         (unit_addr),
      .reg_wdata        (unit_wdata),
      .reg_ack          (unit_ack[REGION_ENGINE]),
      .reg_error        (unit_error[REGION_ENGINE]),
      .reg_rdata        (unit_rdata[REGION_ENGINE]),
      .event_valid      (event_valid[EVENT_ENGINE]),
      .event_data       (event_data[EVENT_ENGINE]),
      .event_ready      (event_ready[EVENT_ENGINE]),
      .h2d_valid        (h2d_valid),
      .h2d_data         (h2d_data),
      .h2d_last         (h2d_last),
      .h2d_good         (h2d_good),
      .h2d_ready        (h2d_ready),
      .d2h_valid        (d2h_valid),
      .d2h_data         (d2h_data),
      .d2h_last         (d2h_last),
      .d2h_ready        (d2h_ready),
      .d2h_done         (d2h_done),
      .d2h_ok           (d2h_ok),
      .abort_req        (abort_req),
      .abort_done       (abort_done),
      .epoch            (epoch),
      .buf_alloc_req    (alloc_req[BUF_ALLOC_ENGINE]),
      .buf_alloc_gnt    (alloc_gnt[BUF_ALLOC_ENGINE]),
      .buf_alloc_slot   (alloc_slot),
      .buf_release_req  (release_req[BUF_ALLOC_ENGINE]),
      .buf_release_slot (release_slot[BUF_ALLOC_ENGINE]),
      .buf_wr_req       (wr_req[BUF_CLIENT_ENGINE]),
      .buf_wr_slot      (wr_slot[BUF_CLIENT_ENGINE]),
      .buf_wr_addr      (wr_addr[BUF_CLIENT_ENGINE]),
      .buf_wr_data      (wr_data[BUF_CLIENT_ENGINE]),
      .buf_wr_gnt       (wr_gnt[BUF_CLIENT_ENGINE]),
      .buf_rd_req       (rd_req[BUF_CLIENT_ENGINE]),
      .buf_rd_slot      (rd_slot[BUF_CLIENT_ENGINE]),
      .buf_rd_addr      (rd_addr[BUF_CLIENT_ENGINE]),
      .buf_rd_gnt       (rd_gnt[BUF_CLIENT_ENGINE]),
      .buf_rd_valid     (rd_valid[BUF_CLIENT_ENGINE]),
      .buf_rd_data      (rd_data),
      .cache_cmd_valid  (cache_cmd_valid[CACHE_CLIENT_ENGINE]),
      .cache_cmd        (cache_cmd[CACHE_CLIENT_ENGINE]),
      .cache_cmd_ready  (cache_cmd_ready[CACHE_CLIENT_ENGINE]),
      .cache_rsp_valid  (cache_rsp_valid[CACHE_CLIENT_ENGINE]),
      .cache_rsp        (cache_rsp)
    );

    // banked sector buffer
    sector_buffer u_buffer (
      .clk          (clk_core),
      .rst          (rst_core),
      .reg_valid    (unit_valid[REGION_BUFFER]),
      .reg_write    (unit_write),
      .reg_addr     (unit_addr),
      .reg_wdata    (unit_wdata),
      .reg_ack      (unit_ack[REGION_BUFFER]),
      .reg_error    (unit_error[REGION_BUFFER]),
      .reg_rdata    (unit_rdata[REGION_BUFFER]),
      .alloc_req    (alloc_req),
      .alloc_gnt    (alloc_gnt),
      .alloc_slot   (alloc_slot),
      .release_req  (release_req),
      .release_slot (release_slot),
      .wr_req       (wr_req),
      .wr_slot      (wr_slot),
      .wr_addr      (wr_addr),
      .wr_data      (wr_data),
      .wr_gnt       (wr_gnt),
      .rd_req       (rd_req),
      .rd_slot      (rd_slot),
      .rd_addr      (rd_addr),
      .rd_gnt       (rd_gnt),
      .rd_valid     (rd_valid),
      .rd_data      (rd_data)
    );

  end

  // media path per actuator
  for (genvar a = 0; a < 2; a++) begin : g_actuator

    localparam int REGION = (a == 0) ? REGION_MEDIA0 : REGION_MEDIA1;
    localparam int SOURCE = (a == 0) ? EVENT_MEDIA0 : EVENT_MEDIA1;
    localparam int CODE   = (a == 0) ? BUF_CLIENT_CODE0 : BUF_CLIENT_CODE1;
    localparam int ALLOC  = (a == 0) ? BUF_ALLOC_MEDIA0 : BUF_ALLOC_MEDIA1;
    localparam int CLIENT = (a == 0) ? CACHE_CLIENT_MEDIA0 : CACHE_CLIENT_MEDIA1;

    if (!GOLDEN && a < ACTUATORS) begin : g_present

      logic        page_wr_en, page_commit, page_available;
      logic [12:0] page_wr_index;
      logic [7:0]  page_wr_data;
      logic        enc_page_ready, enc_page_release;
      logic [12:0] enc_rd_index;
      logic [7:0]  enc_rd_data;
      logic        dec_dest_valid, dec_dest_ready, dec_done_valid, dec_done_ready;
      logic [4:0]  dec_dest_slot;
      logic [47:0] dec_dest_lba;
      logic [15:0] dec_done_status;
      logic        enc_src_valid, enc_src_ready, enc_src_done;
      logic [4:0]  enc_src_slot;
      logic        fmt_cmd_valid, fmt_cmd_ready, fmt_sts_valid, fmt_sts_ready;
      format_cmd_t fmt_cmd;
      format_sts_t fmt_sts;

      media_seq #(.ACTUATOR(a)) u_media (
        .clk              (clk_core),
        .rst              (rst_core),
        .reg_valid        (unit_valid[REGION]),
        .reg_write        (unit_write),
        .reg_addr         (unit_addr),
        .reg_wdata        (unit_wdata),
        .reg_ack          (unit_ack[REGION]),
        .reg_error        (unit_error[REGION]),
        .reg_rdata        (unit_rdata[REGION]),
        .event_valid      (event_valid[SOURCE]),
        .event_data       (event_data[SOURCE]),
        .event_ready      (event_ready[SOURCE]),
        .buf_alloc_req    (alloc_req[ALLOC]),
        .buf_alloc_gnt    (alloc_gnt[ALLOC]),
        .buf_alloc_slot   (alloc_slot),
        .buf_release_req  (release_req[ALLOC]),
        .buf_release_slot (release_slot[ALLOC]),
        .cache_cmd_valid  (cache_cmd_valid[CLIENT]),
        .cache_cmd        (cache_cmd[CLIENT]),
        .cache_cmd_ready  (cache_cmd_ready[CLIENT]),
        .cache_rsp_valid  (cache_rsp_valid[CLIENT]),
        .cache_rsp        (cache_rsp),
        .dec_dest_valid   (dec_dest_valid),
        .dec_dest_slot    (dec_dest_slot),
        .dec_dest_lba     (dec_dest_lba),
        .dec_dest_ready   (dec_dest_ready),
        .dec_done_valid   (dec_done_valid),
        .dec_done_status  (dec_done_status),
        .dec_done_ready   (dec_done_ready),
        .enc_src_valid    (enc_src_valid),
        .enc_src_slot     (enc_src_slot),
        .enc_src_ready    (enc_src_ready),
        .enc_src_done     (enc_src_done),
        .fmt_cmd_valid    (fmt_cmd_valid),
        .fmt_cmd          (fmt_cmd),
        .fmt_cmd_ready    (fmt_cmd_ready),
        .fmt_sts_valid    (fmt_sts_valid),
        .fmt_sts          (fmt_sts),
        .fmt_sts_ready    (fmt_sts_ready),
        .epoch            (epoch),
        .chan_ready       (chan_ready_pin[a]),
        .chan_fault       (chan_fault_pin[a]),
        .rst_nrz          (rst_nrz[a]),
        .ser_clk          (ser_clk_pin[a]),
        .ser_cs_n         (ser_cs_n_pin[a]),
        .ser_mosi         (ser_mosi_pin[a]),
        .ser_miso         (ser_miso_pin[a]),
        .chan_reset_n     (chan_reset_n_pin[a])
      );

      rs_decoder u_decoder (
        .clk_nrz        (clk_nrz[a]),
        .rst_nrz        (rst_nrz[a]),
        .page_wr_en     (page_wr_en),
        .page_wr_index  (page_wr_index),
        .page_wr_data   (page_wr_data),
        .page_commit    (page_commit),
        .page_available (page_available),
        .clk_core       (clk_core),
        .rst_core       (rst_core),
        .dest_valid     (dec_dest_valid),
        .dest_slot      (dec_dest_slot),
        .dest_lba       (dec_dest_lba),
        .dest_ready     (dec_dest_ready),
        .buf_wr_req     (wr_req[CODE]),
        .buf_wr_slot    (wr_slot[CODE]),
        .buf_wr_addr    (wr_addr[CODE]),
        .buf_wr_data    (wr_data[CODE]),
        .buf_wr_gnt     (wr_gnt[CODE]),
        .done_valid     (dec_done_valid),
        .done_status    (dec_done_status),
        .done_ready     (dec_done_ready)
      );

      rs_encoder u_encoder (
        .clk_core      (clk_core),
        .rst_core      (rst_core),
        .src_valid     (enc_src_valid),
        .src_slot      (enc_src_slot),
        .src_ready     (enc_src_ready),
        .src_done      (enc_src_done),
        .buf_rd_req    (rd_req[CODE]),
        .buf_rd_slot   (rd_slot[CODE]),
        .buf_rd_addr   (rd_addr[CODE]),
        .buf_rd_gnt    (rd_gnt[CODE]),
        .buf_rd_valid  (rd_valid[CODE]),
        .buf_rd_data   (rd_data),
        .clk_nrz       (clk_nrz[a]),
        .rst_nrz       (rst_nrz[a]),
        .page_ready    (enc_page_ready),
        .page_rd_index (enc_rd_index),
        .page_rd_data  (enc_rd_data),
        .page_release  (enc_page_release)
      );

      formatter u_formatter (
        .clk_nrz          (clk_nrz[a]),
        .rst_nrz          (rst_nrz[a]),
        .nrz_rd           (nrz_rd_pin[a]),
        .nrz_wr           (nrz_wr_pin[a]),
        .read_gate        (read_gate_pin[a]),
        .write_gate       (write_gate_pin[a]),
        .sector_pulse     (sector_pulse_pin[a]),
        .index_pulse      (index_pulse_pin[a]),
        .chan_ready       (chan_ready_pin[a]),
        .chan_fault       (chan_fault_pin[a]),
        .page_wr_en       (page_wr_en),
        .page_wr_index    (page_wr_index),
        .page_wr_data     (page_wr_data),
        .page_commit      (page_commit),
        .page_available   (page_available),
        .enc_page_ready   (enc_page_ready),
        .enc_rd_index     (enc_rd_index),
        .enc_rd_data      (enc_rd_data),
        .enc_page_release (enc_page_release),
        .clk_core         (clk_core),
        .rst_core         (rst_core),
        .cmd_valid        (fmt_cmd_valid),
        .cmd              (fmt_cmd),
        .cmd_ready        (fmt_cmd_ready),
        .sts_valid        (fmt_sts_valid),
        .sts              (fmt_sts),
        .sts_ready        (fmt_sts_ready)
      );

    end else begin : g_absent

      // absent channel: idle pins, no bus traffic, register window answers error
      assign nrz_wr_pin[a]       = '0;
      assign read_gate_pin[a]    = 1'b0;
      assign write_gate_pin[a]   = 1'b0;
      assign chan_reset_n_pin[a] = 1'b0;
      assign ser_clk_pin[a]      = 1'b0;
      assign ser_cs_n_pin[a]     = 1'b1;
      assign ser_mosi_pin[a]     = 1'b0;

      assign unit_ack[REGION]    = unit_valid[REGION];
      assign unit_error[REGION]  = 1'b1;
      assign unit_rdata[REGION]  = '0;
      assign event_valid[SOURCE] = 1'b0;
      assign event_data[SOURCE]  = '0;

      assign alloc_req[ALLOC]    = 1'b0;
      assign release_req[ALLOC]  = 1'b0;
      assign release_slot[ALLOC] = '0;
      assign cache_cmd_valid[CLIENT] = 1'b0;
      assign cache_cmd[CLIENT]   = '0;
      assign wr_req[CODE]  = 1'b0;
      assign wr_slot[CODE] = '0;
      assign wr_addr[CODE] = '0;
      assign wr_data[CODE] = '0;
      assign rd_req[CODE]  = 1'b0;
      assign rd_slot[CODE] = '0;
      assign rd_addr[CODE] = '0;

    end

  end

endmodule
