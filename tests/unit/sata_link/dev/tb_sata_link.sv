// Link smoke testbench

`timescale 1ns / 1ps

module tb_sata_link;
  import hdc_pkg::*;
  import sata_pkg::*;

  // clocks: the host runs 0.2 % faster than the device transmit clock
  logic clk_tx = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_core = 1'b0;

  always #6.667 clk_tx = !clk_tx;
  bit rx_stop = 1'b0;

  always #6.653 if (!rx_stop) clk_rx = !clk_rx;
  always #5.556 clk_core = !clk_core;

  logic rst_tx = 1'b1;
  logic rst_rx = 1'b1;
  logic rst_core = 1'b1;
  logic ctl_reset = 1'b1;
  logic rx_clock_lost = 1'b0;

  // PHY pins
  logic [15:0] phy_tx_data;
  logic [1:0]  phy_tx_k;
  logic [15:0] phy_rx_data = '0;
  logic [1:0]  phy_rx_k = '0;
  logic        phy_reset_n;
  logic        phy_ready = 1'b0;
  logic        phy_comreset = 1'b0;
  logic        phy_comwake = 1'b0;
  logic        phy_send_cominit;
  logic        phy_send_comwake;

  // register port, events, engine
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;
  logic        event_valid;
  logic [31:0] event_data;
  logic        h2d_valid;
  logic [31:0] h2d_data;
  logic        h2d_last;
  logic        h2d_good;
  logic        h2d_ready = 1'b0;
  logic        d2h_valid = 1'b0;
  logic [31:0] d2h_data = '0;
  logic        d2h_last = 1'b0;
  logic        d2h_ready;
  logic        d2h_done;
  logic        d2h_ok;
  logic        abort_req;
  logic        abort_done = 1'b0;
  logic [EPOCH_BITS-1:0] epoch;

  sata_link dut (
    .clk_tx, .rst_tx, .phy_tx_data, .phy_tx_k,
    .clk_rx, .rst_rx, .phy_rx_data, .phy_rx_k,
    .phy_reset_n, .phy_ready, .phy_comreset, .phy_comwake, .phy_rx_idle(1'b0),
    .phy_send_cominit, .phy_send_comwake,
    .clk_core, .rst_core, .rx_clock_lost, .ctl_reset,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_error, .reg_rdata,
    .event_valid, .event_data, .event_ready(1'b1),
    .h2d_valid, .h2d_data, .h2d_last, .h2d_good, .h2d_ready,
    .d2h_valid, .d2h_data, .d2h_last, .d2h_ready, .d2h_done, .d2h_ok,
    .abort_req, .abort_done, .epoch
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("  FAIL %s (t=%0t)", what, $time);
    end
  endtask

  // ------------------------------------------------------------------
  // host receive side, on the device transmit clock

  typedef enum int {
    D_NONE, D_ALIGN, D_CONT, D_SYNC, D_X_RDY, D_R_RDY, D_SOF, D_EOF, D_HOLD, D_HOLDA, D_WTRM,
    D_R_IP, D_R_OK, D_R_ERR, D_DMAT, D_PMNAK, D_OTHER
  } dev_line_t;

  function automatic dev_line_t decode(input logic [31:0] value);
    case (value)
      PRIM_ALIGN: return D_ALIGN;
      PRIM_CONT:  return D_CONT;
      PRIM_SYNC:  return D_SYNC;
      PRIM_X_RDY: return D_X_RDY;
      PRIM_R_RDY: return D_R_RDY;
      PRIM_SOF:   return D_SOF;
      PRIM_EOF:   return D_EOF;
      PRIM_HOLD:  return D_HOLD;
      PRIM_HOLDA: return D_HOLDA;
      PRIM_WTRM:  return D_WTRM;
      PRIM_R_IP:  return D_R_IP;
      PRIM_R_OK:  return D_R_OK;
      PRIM_R_ERR: return D_R_ERR;
      PRIM_DMAT:  return D_DMAT;
      PRIM_PMNAK: return D_PMNAK;
      default:    return D_OTHER;
    endcase
  endfunction

  dev_line_t   dev_line = D_NONE;
  logic        dev_cont = 1'b0;
  logic        dev_in_frame = 1'b0;
  logic        dev_frame_end = 1'b0;
  logic        dev_frame_good = 1'b0;
  logic [15:0] dev_descrambler;
  logic [31:0] dev_crc;
  logic [31:0] dev_frame [$];
  int          dev_align_gap = 0;
  int          dev_max_gap = 0;
  int          dev_cont_count = 0;
  int          dev_hold_count = 0;
  time         dev_sof_time = 0;

  typedef logic [31:0] fis_t [$];
  fis_t        dev_fises [$];
  bit          dev_fis_good [$];

  logic [15:0] low_word;
  logic        low_k;
  logic        have_low = 1'b0;
  logic        host_holding = 1'b0;
  int          hold_dwords = 0;
  int          hold_overrun = 0;

  task automatic device_dword(input logic [31:0] value, input logic is_primitive);
    dev_line_t code;
    // a gap across a tx75 reset does not count, the transmitter was down
    if (rst_tx) dev_align_gap = 0;
    else if (!(is_primitive && value == PRIM_ALIGN) && phy_ready) begin
      dev_align_gap++;
      if (dev_align_gap > dev_max_gap) dev_max_gap = dev_align_gap;
    end
    if (is_primitive) begin
      code = decode(value);
      if (code == D_ALIGN) begin
        dev_align_gap = 0;
        return;
      end
      if (code == D_CONT) begin
        dev_cont = 1'b1;
        dev_cont_count++;
        return;
      end
      dev_cont = 1'b0;
      dev_line = code;
      if (code == D_HOLD) dev_hold_count++;
      if (code == D_SOF) begin
        dev_in_frame = 1'b1;
        dev_sof_time = $time;
        dev_descrambler = SCRAMBLE_SEED;
        dev_crc = CRC_SEED;
        dev_frame.delete();
      end else if (code == D_EOF && dev_in_frame) begin
        dev_in_frame = 1'b0;
        dev_frame_good = dev_crc == 32'd0 && dev_frame.size() > 0;
        if (dev_frame.size() > 0) void'(dev_frame.pop_back());
        dev_fises.push_back(dev_frame);
        dev_fis_good.push_back(dev_frame_good);
        dev_frame_end = 1'b1;
      end
    end else if (!dev_cont && dev_in_frame) begin
      logic [31:0] plain;
      plain = value ^ scramble_mask(dev_descrambler);
      dev_descrambler = scramble_step(dev_descrambler);
      dev_crc = crc_next(dev_crc, plain);
      dev_frame.push_back(plain);
      if (host_holding && hold_dwords > 24) hold_overrun++;
    end
  endtask

  always @(posedge clk_tx) begin
    if (phy_tx_k[0]) begin
      low_word <= phy_tx_data;
      low_k <= 1'b1;
      have_low <= 1'b1;
      check(phy_tx_k[1] == 1'b0, "K flag only on byte 0");
    end else if (have_low) begin
      have_low <= 1'b0;
      device_dword({phy_tx_data, low_word}, low_k);
    end else begin
      low_word <= phy_tx_data;
      low_k <= 1'b0;
      have_low <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // host transmit side and link state machine, on the recovered clock

  typedef enum int {
    H_IDLE, H_X_RDY, H_SOF, H_DATA, H_CRC, H_EOF, H_WTRM, H_R_RDY, H_R_IP, H_END
  } host_state_t;

  host_state_t host_state = H_IDLE;
  fis_t        host_queue [$];
  bit          host_bad_crc [$];
  fis_t        host_fis;
  bit          host_corrupt;
  int          host_index;
  logic [15:0] host_scrambler;
  logic [31:0] host_crc;
  logic [31:0] host_dword = PRIM_ALIGN;
  logic        host_is_primitive = 1'b1;
  logic        host_phase = 1'b0;
  int          host_align = 0;
  logic [31:0] host_last_primitive = '0;
  int          host_repeat = 0;
  string       host_result = "";
  int          host_results = 0;
  int          collisions = 0;
  int          force_r_err = 0;
  bit          host_answer_bad;
  bit          stress = 1'b0;
  bit          use_cont = 1'b1;
  int          host_sent_hold = 0;
  int          dmat_after = 0;
  int          sync_after = 0;

  function automatic logic [31:0] host_primitive(input logic [31:0] value, input bit allow_cont,
                                                 output logic is_primitive);
    is_primitive = 1'b1;
    if (value == host_last_primitive && allow_cont && use_cont) begin
      host_repeat++;
      if (host_repeat == 3) return PRIM_CONT;
      if (host_repeat > 3) begin
        is_primitive = 1'b0;
        return $urandom;
      end
      return value;
    end
    host_last_primitive = value;
    host_repeat = 1;
    return value;
  endfunction

  task automatic host_step();
    logic [31:0] value;
    logic        is_primitive;
    value = PRIM_SYNC;
    is_primitive = 1'b1;

    // an ALIGN pair does not end a CONT run, so an idle host sends SYNC
    // again only when its link restarts
    if (host_align >= 254) begin
      host_dword = PRIM_ALIGN;
      host_is_primitive = 1'b1;
      host_align = (host_align == 255) ? 0 : host_align + 1;
      return;
    end
    host_align++;

    case (host_state)
      H_IDLE: begin
        host_holding = 1'b0;
        if (dev_line == D_X_RDY) begin
          host_state = H_R_RDY;
          value = PRIM_R_RDY;
        end else if (host_queue.size() != 0 && dev_line == D_SYNC) begin
          host_state = H_X_RDY;
          value = PRIM_X_RDY;
        end
        value = host_primitive(value, 1'b1, is_primitive);
      end
      H_X_RDY: begin
        if (dev_line == D_R_RDY) begin
          host_fis = host_queue.pop_front();
          host_corrupt = host_bad_crc.pop_front();
          host_state = H_DATA;
          host_index = 0;
          host_scrambler = SCRAMBLE_SEED;
          host_crc = CRC_SEED;
          value = PRIM_SOF;
        end else if (dev_line == D_X_RDY) begin
          // the host backs off as the standard requires
          collisions++;
          host_state = H_R_RDY;
          value = host_primitive(PRIM_R_RDY, 1'b1, is_primitive);
        end else begin
          value = host_primitive(PRIM_X_RDY, 1'b1, is_primitive);
        end
      end
      H_DATA: begin
        if (dev_line == D_SYNC) begin
          host_state = H_IDLE;
          host_result = "aborted";
          host_results++;
        end else if (dev_line == D_HOLD) begin
          value = PRIM_HOLDA;
        end else if (stress && ($urandom % 16) == 0) begin
          value = PRIM_HOLD;
          host_sent_hold++;
        end else begin
          is_primitive = 1'b0;
          value = host_fis[host_index] ^ scramble_mask(host_scrambler);
          host_scrambler = scramble_step(host_scrambler);
          host_crc = crc_next(host_crc, host_fis[host_index]);
          host_index++;
          if (host_index == host_fis.size()) host_state = H_CRC;
        end
        if (is_primitive) host_last_primitive = value;
      end
      H_CRC: begin
        is_primitive = 1'b0;
        value = (host_corrupt ? ~host_crc : host_crc) ^ scramble_mask(host_scrambler);
        host_state = H_EOF;
      end
      H_EOF: begin
        value = PRIM_EOF;
        host_state = H_WTRM;
        host_last_primitive = value;
      end
      H_WTRM: begin
        if (dev_line == D_R_OK || dev_line == D_R_ERR || dev_line == D_SYNC) begin
          host_result = dev_line == D_R_OK ? "ok" : dev_line == D_R_ERR ? "error" : "aborted";
          host_results++;
          host_state = H_IDLE;
          value = host_primitive(PRIM_SYNC, 1'b1, is_primitive);
        end else begin
          value = host_primitive(PRIM_WTRM, 1'b1, is_primitive);
        end
      end
      H_R_RDY: begin
        if (dev_in_frame || dev_frame_end) begin
          host_state = H_R_IP;
          value = PRIM_R_IP;
        end else if (dev_line != D_X_RDY) begin
          host_state = H_IDLE;
        end else begin
          value = host_primitive(PRIM_R_RDY, 1'b1, is_primitive);
        end
      end
      H_R_IP: begin
        if (dev_frame_end) begin
          dev_frame_end = 1'b0;
          dmat_after = 0;
          host_holding = 1'b0;
          host_answer_bad = !dev_frame_good || force_r_err > 0;
          if (force_r_err > 0) force_r_err--;
          host_state = H_END;
          value = host_answer_bad ? PRIM_R_ERR : PRIM_R_OK;
        end else if (dev_line == D_SYNC) begin
          host_holding = 1'b0;
          host_state = H_IDLE;
        end else if (sync_after > 0 && dev_in_frame && dev_frame.size() >= sync_after) begin
          // abort the device FIS, as a host link does on an internal error
          sync_after = 0;
          host_holding = 1'b0;
          host_state = H_IDLE;
          value = host_primitive(PRIM_SYNC, 1'b1, is_primitive);
        end else if (dmat_after > 0 && dev_in_frame && dev_frame.size() >= dmat_after) begin
          host_holding = 1'b0;
          value = host_primitive(PRIM_DMAT, 1'b1, is_primitive);
        end else if (stress && (host_holding ? ($urandom % 8) != 0 : ($urandom % 64) == 0)) begin
          if (!host_holding) hold_dwords = 0;
          host_holding = 1'b1;
          hold_dwords++;
          value = host_primitive(PRIM_HOLD, 1'b1, is_primitive);
        end else begin
          host_holding = 1'b0;
          value = host_primitive(dev_line == D_HOLD ? PRIM_HOLDA : PRIM_R_IP, 1'b1, is_primitive);
        end
      end
      H_END: begin
        if (dev_line == D_SYNC) begin
          host_state = H_IDLE;
        end else begin
          value = host_primitive(host_answer_bad ? PRIM_R_ERR : PRIM_R_OK, 1'b1, is_primitive);
        end
      end
      default: host_state = H_IDLE;
    endcase

    host_dword = value;
    host_is_primitive = is_primitive;
  endtask

  // restart the host link whenever the PHY is not ready
  always @(posedge clk_rx) begin
    if (!host_phase) begin
      if (phy_ready) host_step();
      else begin
        if (host_state inside {H_X_RDY, H_DATA, H_CRC, H_EOF, H_WTRM}) begin
          host_result = "aborted";
          host_results++;
        end
        host_state = H_IDLE;
        host_last_primitive = '0;
        host_repeat = 0;
        host_dword = PRIM_ALIGN;
        host_is_primitive = 1'b1;
      end
      phy_rx_data <= host_dword[15:0];
      phy_rx_k <= {1'b0, host_is_primitive};
    end else begin
      phy_rx_data <= host_dword[31:16];
      phy_rx_k <= 2'b00;
    end
    host_phase <= !host_phase;
  end

  // ------------------------------------------------------------------
  // engine model

  fis_t  h2d_fises [$];
  bit    h2d_good_list [$];
  fis_t  h2d_current;
  fis_t  d2h_queue [$];
  int    d2h_index = 0;
  int    d2h_results [$];
  int    h2d_ready_percent = 100;
  int    abort_delay = 2000;
  int    abort_count = 0;
  int    aborts_seen = 0;
  int    d2h_gap_percent = 0;
  int    d2h_done_count = 0;

  always @(posedge clk_core) begin
    h2d_ready <= ($urandom % 100) < h2d_ready_percent;
    if (h2d_valid && h2d_ready) begin
      h2d_current.push_back(h2d_data);
      if (h2d_last) begin
        h2d_fises.push_back(h2d_current);
        h2d_good_list.push_back(h2d_good);
        h2d_current.delete();
      end
    end

    // d2h source, with gaps
    if (d2h_valid && d2h_ready) begin
      d2h_index++;
      if (d2h_last) begin
        void'(d2h_queue.pop_front());
        d2h_index = 0;
      end
    end
    if (abort_req) begin
      d2h_queue.delete();
      d2h_index = 0;
      h2d_current.delete();
    end
    if (d2h_queue.size() != 0 && ($urandom % 100) >= d2h_gap_percent) begin
      d2h_valid <= 1'b1;
      d2h_data <= d2h_queue[0][d2h_index];
      d2h_last <= d2h_index == d2h_queue[0].size() - 1;
    end else begin
      d2h_valid <= 1'b0;
    end
    if (d2h_done) begin
      d2h_results.push_back(d2h_ok);
      d2h_done_count++;
    end

    // abort handshake, four-phase
    if (abort_req && !abort_done) begin
      if (abort_count == 0) aborts_seen++;
      abort_count++;
      if (abort_count >= abort_delay) abort_done <= 1'b1;
    end else if (!abort_req) begin
      abort_done <= 1'b0;
      abort_count = 0;
    end
  end

  // events
  logic [31:0] events [$];
  bit          saw_cominit = 1'b0;

  always @(posedge phy_send_cominit) saw_cominit = 1'b1;

  always @(posedge clk_core) begin
    if (event_valid) events.push_back(event_data);
  end

  function automatic bit event_seen(input logic [31:0] mask, input logic [31:0] value);
    foreach (events[i]) if ((events[i] & mask) == value) return 1'b1;
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // firmware model

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error);
    int wait_cycles;
    @(posedge clk_core);
    reg_valid <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    @(posedge clk_core);
    reg_valid <= 1'b0;
    wait_cycles = 0;
    while (!reg_ack) begin
      @(posedge clk_core);
      wait_cycles++;
      if (wait_cycles > 16) begin
        check(0, "register answer within 16 cycles");
        break;
      end
    end
    rdata = reg_rdata;
    error = reg_error;
    @(posedge clk_core);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bit error;
    reg_access(1'b0, address, 32'd0, value, error);
    check(!error, $sformatf("read of %h answered", address));
  endtask

  task automatic reg_write_ok(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    reg_access(1'b1, address, value, ignored, error);
    check(!error, $sformatf("write of %h answered", address));
  endtask

  // ------------------------------------------------------------------
  // PHY out-of-band model

  // answer every COMINIT, dropping ready until the handshake ends
  int cominit_count = 0;
  int handshake_requests = 0;
  bit phy_mute = 1'b0;
  time ready_time = 0;

  always @(posedge phy_ready) ready_time = $time;

  always @(posedge clk_core) if (dut.request_cominit) handshake_requests++;

  // end of each FIFO flush, as the recovery sequencer sees it
  bit  flush_pending = 1'b0;
  time flush_end_time = 0;

  always @(posedge clk_core) begin
    if (dut.flush) flush_pending <= 1'b1;
    else if (flush_pending && dut.flush_clear) begin
      flush_pending <= 1'b0;
      flush_end_time <= $time;
    end
  end

  // length of each out-of-band request, in core90 cycles
  int cominit_cycles = 0;
  int comwake_cycles = 0;
  int cominit_width = 0;
  int comwake_width = 0;
  int cominit_widths [$];
  time cominit_starts [$];

  always @(posedge clk_core) begin
    if (phy_send_cominit) begin
      if (cominit_cycles == 0) cominit_starts.push_back($time);
      cominit_cycles++;
    end else if (cominit_cycles != 0) begin
      cominit_width = cominit_cycles;
      cominit_widths.push_back(cominit_cycles);
      cominit_cycles = 0;
    end
    if (phy_send_comwake) comwake_cycles++;
    else if (comwake_cycles != 0) begin
      comwake_width = comwake_cycles;
      comwake_cycles = 0;
    end
  end

  // COMINIT requests as the PHY takes them, lengths in tx75 cycles
  int phy_request_cycles = 0;
  int phy_requests [$];

  always @(posedge clk_tx) begin
    if (phy_send_cominit) phy_request_cycles++;
    else if (phy_request_cycles != 0) begin
      phy_requests.push_back(phy_request_cycles);
      phy_request_cycles = 0;
    end
  end

  // low time before each COMINIT rise, in core90 cycles
  longint core_cycle = 0;
  int     cominit_low = 0;
  bit     cominit_before = 1'b0;
  int     cominit_rises = 0;
  int     short_lows = 0;
  int     rise_lows [$];
  longint rise_cycles [$];
  longint pulse_ends [$];
  longint request_cycles [$];
  longint comreset_cycles [$];

  always @(posedge clk_core) begin
    core_cycle++;
    if (phy_send_cominit && !cominit_before) begin
      cominit_rises++;
      rise_lows.push_back(cominit_low);
      rise_cycles.push_back(core_cycle);
      if (cominit_low < 32) begin
        short_lows++;
        if (short_lows <= 8) $display("  COMINIT raised after %0d low cycles (t=%0t)", cominit_low, $time);
      end
    end
    if (!phy_send_cominit && cominit_before) pulse_ends.push_back(core_cycle);
    cominit_low = phy_send_cominit ? 0 : cominit_low + 1;
    cominit_before = phy_send_cominit;
    if (dut.request_cominit) request_cycles.push_back(core_cycle);
    if (dut.u_oob.comreset) comreset_cycles.push_back(core_cycle);
  end

  function automatic void clear_requests();
    phy_requests.delete();
    rise_lows.delete();
    rise_cycles.delete();
    pulse_ends.delete();
    request_cycles.delete();
    comreset_cycles.delete();
  endfunction

  // 32 core90 cycles are 26.7 tx75 cycles
  function automatic bit request_length_ok(input int cycles);
    return cycles == 26 || cycles == 27;
  endfunction

  always begin
    wait (phy_send_cominit);
    cominit_count++;
    phy_ready = 1'b0;
    wait (!phy_send_cominit);
    wait (!phy_mute);
    #500;
    phy_comwake = 1'b1;
    #300;
    phy_comwake = 1'b0;
    wait (phy_send_comwake);
    #1000;
    phy_ready = 1'b1;
  end

  task automatic wait_host_results(input int count, input int timeout_ns);
    int start;
    int waited;
    start = host_results;
    waited = 0;
    while (host_results < start + count && waited < timeout_ns) begin
      #100;
      waited += 100;
    end
  endtask

  task automatic wait_dev_fises(input int count, input int timeout_ns);
    int waited;
    waited = 0;
    while (dev_fises.size() < count && waited < timeout_ns) begin
      #100;
      waited += 100;
    end
  endtask

  // the standard's worked example: WRITE SECTORS, LBA 234567h, 2 sectors
  function automatic fis_t command_fis();
    fis_t fis;
    fis.push_back(32'h00308027);
    fis.push_back(32'hE1234567);
    fis.push_back(32'h0);
    fis.push_back(32'h2);
    fis.push_back(32'h0);
    return fis;
  endfunction

  function automatic fis_t data_fis(input int dwords, input int seed);
    fis_t fis;
    fis.push_back(32'h0000_0046);
    for (int i = 0; i < dwords; i++) fis.push_back(32'(seed * 65536 + i) ^ 32'hA5A5_0000);
    return fis;
  endfunction

  function automatic fis_t register_fis(input int seed);
    fis_t fis;
    fis.push_back(32'h0040_0034);
    for (int i = 1; i < 5; i++) fis.push_back(32'(seed));
    return fis;
  endfunction

  function automatic fis_t set_device_bits_fis();
    fis_t fis;
    fis.push_back(32'h0000_40A1);
    fis.push_back(32'h0000_0001);
    return fis;
  endfunction

  function automatic string list_text(input int items [$]);
    string text;
    text = "";
    foreach (items[i]) text = {text, i == 0 ? "" : " ", $sformatf("%0d", items[i])};
    return items.size() == 0 ? "none" : text;
  endfunction

  // write a FIS into the firmware buffer and queue it
  task automatic send_firmware_fis(input fis_t fis, output bit refused);
    logic [31:0] ignored;
    bit          error;
    refused = 1'b0;
    foreach (fis[i]) begin
      reg_access(1'b1, 16'h0040, fis[i], ignored, error);
      refused |= error;
    end
    reg_access(1'b1, 16'h0044, 32'h1, ignored, error);
    refused |= error;
  endtask

  // poll FIS_STATUS until the FIS is done
  task automatic wait_firmware_done(input int timeout_ns, output logic [31:0] status);
    int waited;
    waited = 0;
    forever begin
      reg_read(16'h0048, status);
      if (status[17] && !status[16]) break;
      if (waited >= timeout_ns) break;
      #500;
      waited += 500;
    end
  endtask

  // poll LINK_STATUS until the signature is sent and the recovery over
  task automatic wait_link_open(input int timeout_ns, output bit open);
    logic [31:0] status;
    int          waited;
    waited = 0;
    open = 1'b0;
    forever begin
      reg_read(16'h0000, status);
      if (status[2] && !status[12] && !abort_req) begin
        open = 1'b1;
        break;
      end
      if (waited >= timeout_ns) break;
      #500;
      waited += 500;
    end
  endtask

  // bring the link back with a COMRESET, so that a failed step does not
  // spoil the steps after it
  task automatic restart_link();
    logic [31:0] status;
    bit          open;
    bit          refused;
    $display("  COMRESET to restart the link");
    phy_mute = 1'b0;
    dmat_after = 0;
    sync_after = 0;
    d2h_queue.delete();
    phy_ready = 1'b0;
    phy_comreset = 1'b1;
    #1000;
    phy_comreset = 1'b0;
    wait_link_open(300000, open);
    check(open, "link open again after the restarting COMRESET");

    // clear a broken firmware buffer, whose FIS_SEND answers with an error
    reg_read(16'h0048, status);
    if (status[20]) reg_access(1'b1, 16'h0044, 32'h1, status, refused);
    dev_fises.delete();
    dev_fis_good.delete();
    d2h_results.delete();
  endtask

  // ------------------------------------------------------------------
  // COMINIT spacing

  // Stopping the recovered clock holds the flush, which moves the
  // sequencer's COMINIT request against the first pulse. The offset counts
  // from the first low cycle after that pulse.
  task automatic drop_phy_ready(input real delay_ns, input real pause_ns, input real hold_ns,
                                output int offset, output bit good, output bit merged);
    int start_errors;
    start_errors = errors;
    #(delay_ns);
    clear_requests();
    phy_mute = 1'b1;
    phy_ready = 1'b0;
    rx_stop = 1'b1;
    #(pause_ns);
    rx_stop = 1'b0;
    #(hold_ns - pause_ns);

    // count what the PHY and core90 saw
    offset = (pulse_ends.size() != 0 && request_cycles.size() != 0) ?
             int'(request_cycles[0] - pulse_ends[0]) : 9999;
    merged = phy_requests.size() == 1 && phy_requests[0] > 40;
    check(request_cycles.size() == 1, "one COMINIT request from the sequencer");
    check(phy_requests.size() == 2 && phy_request_cycles == 0, "PHY sees exactly two requests");
    foreach (phy_requests[i])
      check(request_length_ok(phy_requests[i]), $sformatf("request %0d of 32 core90 cycles", i));
    check(rise_lows.size() == 2, "two rises on core90");
    foreach (rise_lows[i])
      check(rise_lows[i] >= 32, $sformatf("rise %0d after at least 32 low cycles", i));
    good = errors == start_errors;
    phy_mute = 1'b0;
  endtask

  function automatic string offset_text(input int offset);
    if (offset == 9999) return "no request";
    if (offset < -1) return $sformatf("request %0d cycles before the first pulse ended", -offset);
    if (offset == -1) return "request in the last cycle of the first pulse";
    return $sformatf("request %0d cycles after the first pulse", offset);
  endfunction

  // raise a COMINIT pulse with a long COMRESET, then cut it with a COMRESET
  // that link_oob sees from cycle start of the pulse for length cycles
  task automatic cut_cominit(input int start, input int length, output int seen_start,
                             output int seen_length, output bit good, output bit merged);
    int start_errors;
    start_errors = errors;
    clear_requests();

    // raise a full pulse
    phy_comreset = 1'b1;
    #1000;
    phy_comreset = 1'b0;
    wait (phy_send_cominit);

    // two core90 cycles of synchronizer
    repeat (start - 2) @(posedge clk_core);
    #1;
    phy_comreset = 1'b1;
    repeat (length) @(posedge clk_core);
    #1;
    phy_comreset = 1'b0;
    #1600;

    // drop the long COMRESET and count the cut
    while (comreset_cycles.size() != 0 && rise_cycles.size() != 0 && comreset_cycles[0] < rise_cycles[0])
      void'(comreset_cycles.pop_front());
    seen_start = (comreset_cycles.size() != 0 && rise_cycles.size() != 0) ?
                 int'(comreset_cycles[0] - rise_cycles[0]) : -1;
    seen_length = comreset_cycles.size();
    merged = phy_requests.size() == 1 && phy_requests[0] > 40;
    check(phy_requests.size() == 2 && phy_request_cycles == 0, "PHY sees the cut request and a new one");
    if (phy_requests.size() == 2) check(request_length_ok(phy_requests[1]), "new request of 32 core90 cycles");
    check(rise_lows.size() == 2, "two rises on core90");
    if (rise_lows.size() == 2) check(rise_lows[1] >= 32, "new rise after at least 32 low cycles");
    good = errors == start_errors;
  endtask

  // ------------------------------------------------------------------
  // command queue pops against a new entry

  // These steps drive and sample 1 ns after each core90 edge, so that the
  // cycle of each register access and of each commit is counted exactly.
  longint      queue_cycle = 0;
  longint      queue_commits [$];
  logic [31:0] queue_words [$];
  logic [15:0] queue_base;
  int          queue_entry = 0;
  int          queue_index = 0;
  int          queue_promised = 0;
  int          queue_checks = 0;
  longint      queue_fault_cycles [$];
  string       queue_fault_texts [$];

  task automatic queue_check(input bit condition, input string what);
    queue_checks++;
    check(condition, what);
  endtask

  // step to 1 ns after the next edge and note a commit, which the
  // transport flags in the cycle after the end marker leaves the FIFO
  task automatic queue_step();
    @(posedge clk_core);
    #1;
    queue_cycle++;
    if (dut.u_transport.command_added) queue_commits.push_back(queue_cycle - 1);
  endtask

  // read with reg_valid in the current cycle, then wait for the answer
  task automatic queue_read(input logic [15:0] address, output logic [31:0] value, output longint cycle);
    reg_valid <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= address;
    cycle = queue_cycle;
    queue_step();
    reg_valid <= 1'b0;
    queue_step();
    queue_check(reg_ack && !reg_error, $sformatf("read of %h answered two cycles after reg_valid", address));
    value = reg_rdata;
    queue_step();
  endtask

  // READ FPDMA QUEUED with the entry number in every dword
  function automatic fis_t queue_fis(input int entry);
    fis_t fis;
    fis.push_back({8'(entry), 8'h60, 8'h80, 8'h27});
    for (int i = 1; i < 5; i++) fis.push_back(32'hA500_0000 | (32'(i) << 16) | 32'(entry & 16'hFFFF));
    return fis;
  endfunction

  // name the word of this test that a wrong answer holds
  function automatic string queue_word_text(input logic [31:0] value);
    for (int n = queue_entry; n >= 0; n--)
      for (int i = 0; i < 6; i++)
        if (queue_words[n * 6 + i] == value)
          return n == queue_entry ? $sformatf("word %0d of this entry", i) :
                                    $sformatf("word %0d of entry %0d, %0d entries older", i, n, queue_entry - n);
    return $sformatf("%h, no word of this test", value);
  endfunction

  function automatic string queue_offset_text(input int offset);
    if (offset == 9999) return "no commit";
    return offset > 0 ? $sformatf("+%0d", offset) : $sformatf("%0d", offset);
  endfunction

  // score a COMMAND answer against the entry being read
  task automatic queue_score(input logic [31:0] value, input longint cycle);
    int    base;
    int    later;
    string text;
    base = queue_entry * 6;
    text = "";
    if (value == 32'd0) begin
      if (queue_index != 0 && queue_index != 6) text = $sformatf("empty word after %0d words of the entry", queue_index);
      else if (queue_promised != 0) text = "empty word after COMMAND_LEVEL showed the entry";
    end else if (queue_index < 6 && value == queue_words[base + queue_index]) begin
      queue_index++;
    end else begin
      later = -1;
      for (int i = queue_index + 1; i < 6; i++) if (value == queue_words[base + i]) later = i;
      if (queue_index == 6) text = $sformatf("%s after the whole entry", queue_word_text(value));
      else text = $sformatf("%s where word %0d was due", queue_word_text(value), queue_index);
      if (later >= 0) queue_index = later + 1;
    end
    if (queue_promised > 0) queue_promised--;
    queue_checks++;
    if (text != "") begin
      queue_fault_cycles.push_back(cycle);
      queue_fault_texts.push_back({"COMMAND ", text});
    end
  endtask

  // COMMAND_LEVEL counts only words that the next COMMAND reads return
  task automatic queue_level(input logic [31:0] value, input longint cycle);
    int    level;
    bit    good;
    level = int'(value[9:0]);
    good = value[31:10] == '0 && (queue_index == 0 ? level == 0 || level == 6 : level == 6 - queue_index);
    queue_checks++;
    if (!good) begin
      queue_fault_cycles.push_back(cycle);
      queue_fault_texts.push_back($sformatf("COMMAND_LEVEL %0d with %0d of 6 words read", value, queue_index));
    end
    queue_promised = level;
  endtask

  // Send one entry and read COMMAND, or COMMAND_LEVEL and then COMMAND,
  // first with reg_valid delay cycles after the host's EOF and then one
  // read after the other. The offset is that of the first read from the
  // cycle in which the end marker left the receive FIFO.
  task automatic queue_send(input int delay, input bit level_first, output int offset,
                            output logic [31:0] first_value, output bit good);
    fis_t        fis;
    int          start_errors;
    int          start_results;
    longint      trigger;
    longint      first_cycle;
    longint      cycle;
    logic [31:0] value;
    int          left;

    start_errors = errors;
    fis = queue_fis(queue_entry);
    queue_words.push_back({4'd1, epoch, 8'd0, queue_base + 16'(queue_entry)});
    foreach (fis[i]) queue_words.push_back(fis[i]);
    queue_index = 0;
    queue_promised = 0;
    queue_commits.delete();
    queue_fault_cycles.delete();
    queue_fault_texts.delete();
    start_results = host_results;
    host_queue.push_back(fis);
    host_bad_crc.push_back(1'b0);

    // count from the cycle in which the host state machine passes its EOF
    for (int i = 0; i < 4000 && host_state != H_WTRM; i++) queue_step();
    queue_check(host_state == H_WTRM, $sformatf("entry %0d: host sent its EOF", queue_entry));
    trigger = queue_cycle;
    while (queue_cycle < trigger + delay) queue_step();

    // first read, then COMMAND until the entry is out
    if (level_first) begin
      queue_read(16'h0008, value, first_cycle);
      queue_level(value, first_cycle);
    end else begin
      queue_read(16'h0004, value, first_cycle);
      queue_score(value, first_cycle);
    end
    first_value = value;
    for (int reads = 0; queue_index < 6 && reads < 24; reads++) begin
      queue_read(16'h0004, value, cycle);
      queue_score(value, cycle);
    end

    // nothing is left, and a stray word is popped so the next entry starts clean
    queue_read(16'h0008, value, cycle);
    queue_level(value, cycle);
    left = int'(value[9:0]);
    for (int i = 0; i < left; i++) queue_read(16'h0004, value, cycle);
    queue_read(16'h0004, value, cycle);
    queue_score(value, cycle);

    // one commit and the host's R_OK
    for (int i = 0; i < 4000 && host_results == start_results; i++) queue_step();
    queue_check(host_results == start_results + 1 && host_result == "ok",
                $sformatf("entry %0d answered R_OK", queue_entry));
    queue_check(queue_commits.size() == 1, $sformatf("entry %0d committed once (%0d)", queue_entry, queue_commits.size()));
    queue_check(queue_index == 6, $sformatf("entry %0d: all 6 words read in order", queue_entry));
    offset = queue_commits.size() != 0 ? int'(first_cycle - queue_commits[0]) : 9999;
    foreach (queue_fault_texts[i])
      check(0, $sformatf("entry %0d, first read %s at %s: %s at %s", queue_entry,
                         level_first ? string'("COMMAND_LEVEL") : string'("COMMAND"), queue_offset_text(offset),
                         queue_fault_texts[i],
                         queue_offset_text(queue_commits.size() != 0 ? int'(queue_fault_cycles[i] - queue_commits[0]) : 9999)));
    good = errors == start_errors;
    queue_entry++;
  endtask

  // ------------------------------------------------------------------
  // test sequence

  logic [31:0] value;
  bit          error;
  fis_t        fis;
  time         t_detect;
  int          start_cominits;
  int          start_requests;

  initial begin
    automatic logic [15:0] scrambler = SCRAMBLE_SEED;
    automatic logic [31:0] crc = CRC_SEED;
    automatic logic [31:0] scrambler_first [8] = '{32'hC2D2768D, 32'h1F26B368, 32'hA508436C,
                                                    32'h3452D354, 32'h8A559502, 32'hBB1ABE1B,
                                                    32'hFA56B73D, 32'h53F60B1B};
    automatic logic [31:0] reg_fis [5] = '{32'h00308027, 32'hE1234567, 32'h0, 32'h2, 32'h0};
    automatic logic [31:0] reg_crc [5] = '{32'h11E353FD, 32'h0F656DA7, 32'h3D14369C,
                                           32'h92D0D681, 32'h319FFF6F};
    automatic logic [31:0] reg_scrambled [6] = '{32'hC2E2F6AA, 32'hFE05F60F, 32'hA508436C,
                                                 32'h3452D356, 32'h8A559502, 32'h8A854174};

    // codec against the standard's worked examples
    $display("codec: scrambler and CRC examples");
    for (int i = 0; i < 8; i++) begin
      check(scramble_mask(scrambler) == scrambler_first[i], $sformatf("scrambler dword %0d", i));
      scrambler = scramble_step(scrambler);
    end
    scrambler = SCRAMBLE_SEED;
    for (int i = 0; i < 5; i++) begin
      crc = crc_next(crc, reg_fis[i]);
      check(crc == reg_crc[i], $sformatf("CRC after dword %0d", i));
      check((reg_fis[i] ^ scramble_mask(scrambler)) == reg_scrambled[i], $sformatf("scrambled dword %0d", i));
      scrambler = scramble_step(scrambler);
    end
    check((crc ^ scramble_mask(scrambler)) == reg_scrambled[5], "scrambled CRC");
    check(crc_next(crc, crc) == 32'd0, "CRC residue");

    // power-up
    $display("power-up: out-of-band sequence and signature");
    #100;
    rst_core = 1'b0;
    ctl_reset = 1'b0;
    #50;
    rst_tx = 1'b0;
    rst_rx = 1'b0;
    wait (phy_ready);
    wait_dev_fises(1, 20000);
    check(dev_fises.size() == 1, "signature received");
    if (dev_fises.size() == 1) begin
      fis = dev_fises.pop_front();
      check(dev_fis_good.pop_front(), "signature CRC");
      check(fis.size() == 5 && fis[0] == 32'h0150_0034 && fis[1] == 32'h1 && fis[2] == 0 &&
            fis[3] == 32'h1 && fis[4] == 0, "signature content");
    end
    #2000;
    reg_read(16'h0000, value);
    check(value[2:0] == 3'b111, "PHY ready, link up and signature sent");
    check(value[12] == 1'b0, "no recovery in progress");
    reg_read(16'h0020, value);
    $display("  SIGNATURE_TIME %0d cycles", value);
    check(event_seen(32'hFF00_0000, 32'h5200_0000), "signature event");
    $display("  COMINIT %0d and COMWAKE %0d core90 cycles", cominit_width, comwake_width);
    check(cominit_width == 32 && comwake_width == 32, "out-of-band requests 32 cycles long");

    // command from the host
    $display("command: Register Host-to-Device FIS into the command queue");
    fis.delete();
    foreach (reg_fis[i]) fis.push_back(reg_fis[i]);
    host_queue.push_back(fis);
    host_bad_crc.push_back(1'b0);
    wait (host_state == H_WTRM);
    t_detect = $time;
    wait (dut.u_transport.command_added);
    $display("  entry complete %0.1f core90 cycles after the EOF left the host", real'($time - t_detect) / 11.111);
    check(real'($time - t_detect) <= 20 * 11.111, "entry within 20 cycles of EOF");
    wait_host_results(1, 20000);
    check(host_result == "ok", "command answered R_OK");
    #500;
    reg_read(16'h0008, value);
    check(value == 32'd6, "six words queued");
    reg_read(16'h0004, value);
    check(value == {4'd1, 4'd0, 8'd0, 16'd0}, "entry header");
    for (int i = 0; i < 5; i++) begin
      reg_read(16'h0004, value);
      check(value == reg_fis[i], $sformatf("entry word %0d", i + 1));
    end
    reg_read(16'h0004, value);
    check(value == 32'd0, "empty word");
    check(event_seen(32'hFF00_0000, 32'h0300_0000), "command event");

    // host-to-device Data FIS with flow control both ways
    $display("receive: Data FIS of 8,192 bytes with HOLD from both sides");
    stress = 1'b1;
    h2d_ready_percent = 20;
    host_queue.push_back(data_fis(2048, 1));
    host_bad_crc.push_back(1'b0);
    wait_host_results(1, 400000);
    check(host_result == "ok", "Data FIS answered R_OK");
    for (int i = 0; i < 500 && h2d_fises.size() == 0; i++) #100;
    check(h2d_fises.size() == 1, "one payload at the engine");
    if (h2d_fises.size() == 1) begin
      fis = h2d_fises.pop_front();
      check(h2d_good_list.pop_front(), "payload verdict good");
      check(fis.size() == 2048, "payload length");
      for (int i = 0; i < fis.size(); i++)
        if (fis[i] != (32'(65536 + i) ^ 32'hA5A5_0000)) begin
          check(0, $sformatf("payload word %0d", i));
          break;
        end
    end
    check(dev_hold_count > 0, "device sent HOLD");
    $display("  device HOLDs %0d, host HOLDs %0d", dev_hold_count, host_sent_hold);

    // bad CRC
    $display("receive: Data FIS with a bad CRC");
    h2d_ready_percent = 100;
    host_queue.push_back(data_fis(100, 2));
    host_bad_crc.push_back(1'b1);
    wait_host_results(1, 50000);
    check(host_result == "error", "bad CRC answered R_ERR");
    #2000;
    check(h2d_fises.size() == 1 && h2d_good_list[0] == 1'b0, "engine sees the bad verdict");
    h2d_fises.delete();
    h2d_good_list.delete();
    reg_read(16'h0010, value);
    check(value == 32'd1, "CRC_ERRORS counts it");
    check(event_seen(32'hFF00_0100, 32'h0200_0100), "FIS refused event with bad CRC");

    // device-to-host Data FIS from the engine, with gaps and host HOLD
    $display("transmit: Data FIS from the engine with gaps and HOLD");
    d2h_gap_percent = 40;
    dev_fises.delete();
    dev_fis_good.delete();
    d2h_queue.push_back(data_fis(2048, 3));
    wait_dev_fises(1, 400000);
    #3000;
    check(dev_fises.size() == 1, "host received the Data FIS");
    if (dev_fises.size() == 1) begin
      fis = dev_fises.pop_front();
      check(dev_fis_good.pop_front(), "Data FIS CRC");
      check(fis.size() == 2049 && fis[0] == 32'h46, "Data FIS length");
      for (int i = 1; i < fis.size(); i++)
        if (fis[i] != (32'(3 * 65536 + i - 1) ^ 32'hA5A5_0000)) begin
          check(0, $sformatf("Data FIS word %0d", i));
          break;
        end
    end
    check(d2h_results.size() == 1 && d2h_results[0] == 1, "engine told d2h_ok");
    d2h_results.delete();
    check(hold_overrun == 0, "device stops within 24 dwords of HOLD");
    stress = 1'b0;

    // firmware FIS, refused twice
    $display("transmit: firmware FIS sent again after R_ERR");
    force_r_err = 2;
    reg_write_ok(16'h0040, 32'h0040_0034);
    for (int i = 0; i < 4; i++) reg_write_ok(16'h0040, 32'h0);
    reg_write_ok(16'h0044, 32'h1);
    wait_dev_fises(3, 50000);
    #2000;
    check(dev_fises.size() == 3, "three copies on the line");
    dev_fises.delete();
    dev_fis_good.delete();
    reg_read(16'h0048, value);
    check(value[16] == 1'b0 && value[17] == 1'b1 && value[19:18] == 2'd0, "firmware FIS ended OK");
    reg_read(16'h0014, value);
    check(value[31:16] == 16'd2, "two R_ERR received");

    // X_RDY collision
    $display("collision: host command against a Set Device Bits FIS");
    fis.delete();
    fis.push_back(32'h0000_40A1);
    fis.push_back(32'h0000_0001);
    host_queue.push_back(command_fis());
    host_bad_crc.push_back(1'b0);
    wait (host_state == H_X_RDY);
    d2h_queue.push_back(fis);
    wait_host_results(1, 50000);
    #2000;
    check(collisions > 0, "X_RDY collision happened");
    check(dev_fises.size() == 1 && dev_fises[0].size() == 2, "host received the Set Device Bits FIS");
    check(host_result == "ok", "host command delivered after the collision");
    reg_read(16'h0008, value);
    check(value == 32'd6, "command queued after the collision");
    for (int i = 0; i < 6; i++) reg_read(16'h0004, value);
    dev_fises.delete();
    dev_fis_good.delete();
    d2h_results.delete();

    // register errors
    $display("registers: errors");
    reg_access(1'b0, 16'h0100, 0, value, error);
    check(error, "unmapped address");
    reg_access(1'b1, 16'h0000, 0, value, error);
    check(error, "write to a read-only register");
    reg_access(1'b0, 16'h0040, 0, value, error);
    check(error, "read of a write-only register");

    // receive reset in the middle of a host Data FIS
    $display("reset: rx75 alone in the middle of a received Data FIS");
    h2d_ready_percent = 100;
    host_queue.push_back(data_fis(2048, 4));
    host_bad_crc.push_back(1'b0);
    wait (host_state == H_DATA && host_index > 600);
    rst_rx = 1'b1;
    #200;
    @(posedge clk_rx);
    rst_rx = 1'b0;
    wait_host_results(1, 100000);
    #3000;
    check(host_result != "ok", "cut FIS not answered R_OK");
    check(h2d_fises.size() == 1 && h2d_good_list[0] == 1'b0, "engine sees the cut FIS end bad");
    h2d_fises.delete();
    h2d_good_list.delete();
    host_queue.push_back(command_fis());
    host_bad_crc.push_back(1'b0);
    wait_host_results(1, 50000);
    check(host_result == "ok", "link works after the rx75 reset");
    #1000;
    reg_read(16'h0008, value);
    check(value == 32'd6, "command queued after the rx75 reset");
    for (int i = 0; i < 6; i++) reg_read(16'h0004, value);

    // COMRESET in the middle of a device Data FIS
    $display("recovery: COMRESET in the middle of a transmitted Data FIS");
    d2h_gap_percent = 0;
    events.delete();
    d2h_queue.push_back(data_fis(2048, 5));
    wait (dev_in_frame && dev_frame.size() > 300);
    reg_write_ok(16'h0040, 32'h0040_0034);
    phy_ready = 1'b0;
    phy_comreset = 1'b1;
    t_detect = $time;
    #1000;
    phy_comreset = 1'b0;
    check(abort_req, "abort requested");
    check(epoch == 4'd1, "epoch advanced");
    dev_fises.delete();
    dev_fis_good.delete();
    wait_dev_fises(1, 100000);
    $display("  signature %0t ns after COMRESET", ($time - t_detect) / 1000);
    check(dev_fises.size() == 1 && dev_fises[0].size() == 5 && dev_fises[0][0] == 32'h0150_0034,
          "next FIS is the signature");
    check(d2h_results.size() == 0, "no d2h_done for the aborted FIS");
    #30000;
    check(!abort_req, "abort finished");

    // a firmware FIS that the abort cut is never sent in part
    do reg_read(16'h0000, value); while (value[12]);
    reg_access(1'b1, 16'h0040, 32'h0, value, error);
    check(error, "FIS_DATA refused after an abort emptied a FIS being written");
    reg_read(16'h0048, value);
    check(value[20] && value[9:0] == 10'd0, "FIS_STATUS shows the buffer broken and empty");
    reg_access(1'b1, 16'h0044, 32'h1, value, error);
    check(error, "FIS_SEND of the broken FIS refused");
    reg_read(16'h0048, value);
    check(!value[20], "FIS_SEND cleared the broken mark");
    for (int i = 0; i < 5; i++) reg_write_ok(16'h0040, i == 0 ? 32'h0040_0034 : 32'h0);
    reg_write_ok(16'h0044, 32'h1);
    wait_dev_fises(2, 50000);
    check(dev_fises.size() == 2 && dev_fises[1].size() == 5 && dev_fises[1][0] == 32'h0040_0034,
          "the next firmware FIS goes out whole");
    reg_read(16'h001C, value);
    $display("  RECOVERY_TIME %0d cycles, abort_done after %0d", value, abort_delay);
    check(value >= 32'(abort_delay) && value < 32'(abort_delay + 20), "RECOVERY_TIME");
    reg_read(16'h0018, value);
    check(value == 32'd0, "cause COMRESET");
    check(event_seen(32'hFF00_00FF, 32'h5000_0010), "abort event, cause 0, epoch 1");
    check(event_seen(32'hFF00_00F0, 32'h5100_0010), "recovered event");
    check(event_seen(32'hFF00_0000, 32'h5200_0000), "signature event after recovery");
    reg_read(16'h0020, value);
    $display("  SIGNATURE_TIME %0d cycles", value);
    check(value < 32'd9000, "signature within 100 us of PHY ready");

    // transmit clock lost in the middle of a device Data FIS
    $display("reset: tx75 alone in the middle of a transmitted Data FIS");
    events.delete();
    d2h_results.delete();
    dev_fises.delete();
    dev_fis_good.delete();
    d2h_queue.push_back(data_fis(2048, 6));
    wait (dev_in_frame && dev_frame.size() > 200);
    rst_tx = 1'b1;
    #300;
    @(posedge clk_tx);
    rst_tx = 1'b0;
    wait_dev_fises(1, 100000);
    check(dev_fises.size() == 1 && dev_fises[0].size() == 5 && dev_fises[0][0] == 32'h0150_0034,
          "next complete FIS is the signature");
    #5000;
    check(epoch == 4'd2, "epoch advanced for the lost transmit clock");
    reg_read(16'h0018, value);
    check(value == 32'd2, "cause transmit clock lost");
    check(d2h_results.size() == 0, "no d2h_done for the cut FIS, the abort covers it");
    check(event_seen(32'hFF00_00FF, 32'h5000_0022), "abort event, cause 2, epoch 2");
    check(cominit_count == 3, "COMINIT requested after the flush");

    // transmit clock lost with a Set Device Bits FIS queued behind a received Data FIS
    $display("reset: tx75 alone with a Set Device Bits FIS waiting to be sent");
    wait (!abort_req);
    wait (dut.u_recovery.host_open);
    #2000;
    d2h_results.delete();
    dev_fises.delete();
    dev_fis_good.delete();
    host_queue.push_back(data_fis(2048, 7));
    host_bad_crc.push_back(1'b0);
    wait (host_state == H_DATA && host_index > 100);
    fis.delete();
    fis.push_back(32'h0000_40A1);
    fis.push_back(32'h0000_0001);
    d2h_queue.push_back(fis);
    wait (dut.u_transport.owner_count != 0);
    rst_tx = 1'b1;
    #300;
    @(posedge clk_tx);
    rst_tx = 1'b0;
    wait_dev_fises(1, 100000);
    check(dev_fises.size() == 1 && dev_fises[0].size() == 5 && dev_fises[0][0] == 32'h0150_0034,
          "next complete FIS is the signature");
    #5000;
    check(epoch == 4'd3, "epoch advanced for the second lost transmit clock");
    check(d2h_results.size() == 0, "no d2h_done for the Set Device Bits FIS, the abort covers it");
    h2d_fises.delete();
    h2d_good_list.delete();

    // end of a control reset
    $display("recovery: end of a ctl50 reset");
    wait (!abort_req);
    #1000;
    saw_cominit = 1'b0;
    dev_fises.delete();
    dev_fis_good.delete();
    ctl_reset = 1'b1;
    #200;
    ctl_reset = 1'b0;
    #3000;
    check(epoch == 4'd4, "epoch advanced again");
    reg_read(16'h0018, value);
    check(value == 32'd3, "cause control reset");
    check(aborts_seen == 4, $sformatf("abort requested (%0d aborts)", aborts_seen));
    check(saw_cominit, "COMINIT requested");
    wait_dev_fises(1, 100000);
    check(dev_fises.size() == 1 && dev_fises[0].size() == 5 && dev_fises[0][0] == 32'h0150_0034,
          "signature after the handshake that ends the ctl50 reset");
    host_queue.push_back(command_fis());
    host_bad_crc.push_back(1'b0);
    wait_host_results(1, 50000);
    check(host_result == "ok", "command taken after the ctl50 reset");
    #1000;
    reg_read(16'h0008, value);
    check(value == 32'd6, "command queued after the ctl50 reset");
    for (int i = 0; i < 6; i++) reg_read(16'h0004, value);

    // receive clock lost while the host idles in CONT filler
    $display("recovery: receive clock lost with the host line in CONT");
    wait (!abort_req);
    #2000;
    check(dut.u_rx.line_state == RX_SYNC, "host line idle in SYNC");
    check(dut.u_rx.continued, "host line in CONT filler");
    dev_fises.delete();
    dev_fis_good.delete();
    events.delete();
    saw_cominit = 1'b0;
    rx_stop = 1'b1;
    rst_rx = 1'b1;
    rx_clock_lost = 1'b1;
    t_detect = $time;
    #1000;
    reg_access(1'b1, 16'h0040, 32'h0040_0034, value, error);
    check(error, "FIS_DATA refused while recovery runs");
    #2000;
    rx_stop = 1'b0;
    repeat (40) @(posedge clk_rx);
    rx_clock_lost = 1'b0;
    repeat (2) @(posedge clk_rx);
    rst_rx = 1'b0;
    wait_dev_fises(1, 100000);
    $display("  signature %0t ns after the clock stopped", ($time - t_detect) / 1000);
    #2000;
    check(dev_fises.size() == 1 && dev_fises[0].size() == 5 && dev_fises[0][0] == 32'h0150_0034,
          "signature after the receive clock returned");
    check(saw_cominit, "COMINIT requested");
    check(epoch == 4'd5, "epoch advanced for the lost receive clock");
    reg_read(16'h0018, value);
    check(value == 32'd1, "cause receive clock lost");
    check(event_seen(32'hFF00_00FF, 32'h5000_0051), "abort event, cause 1, epoch 5");
    check(event_seen(32'hFF00_0000, 32'h5200_0000), "signature event");
    wait (!abort_req);
    do reg_read(16'h0000, value); while (value[12]);
    reg_access(1'b1, 16'h0040, 32'h0, value, error);
    check(error, "FIS_DATA still refused after the recovery, the FIS lost its first dword");
    reg_access(1'b1, 16'h0044, 32'h1, value, error);
    check(error, "FIS_SEND of that FIS refused");
    check(dev_fises.size() == 1, "no FIS but the signature on the line");
    host_queue.push_back(command_fis());
    host_bad_crc.push_back(1'b0);
    wait_host_results(1, 50000);
    check(host_result == "ok", "command taken after the receive clock returned");
    #1000;
    reg_read(16'h0008, value);
    check(value == 32'd6, "command queued after the receive clock returned");
    for (int i = 0; i < 6; i++) reg_read(16'h0004, value);

    check(dev_max_gap <= 254, "at most 254 dwords between ALIGN pairs");
    // PHY ready lost while the line is up
    $display("recovery: PHY ready lost while the line is up");
    wait (!abort_req);
    #2000;
    dev_fises.delete();
    dev_fis_good.delete();
    events.delete();
    start_cominits = cominit_count;
    start_requests = handshake_requests;
    phy_ready = 1'b0;
    wait_dev_fises(1, 100000);
    #2000;
    check(dev_fises.size() == 1 && dev_fises[0].size() == 5 && dev_fises[0][0] == 32'h0150_0034,
          "signature after the PHY came back");
    check(cominit_count > start_cominits, "COMINIT at the loss");
    check(handshake_requests - start_requests == 1, "COMINIT requested again after the flush");
    check(epoch == 4'd6, "epoch advanced for the lost PHY");
    reg_read(16'h0018, value);
    check(value == 32'd4, "cause PHY ready lost");
    check(event_seen(32'hFF00_00FF, 32'h5000_0064), "abort event, cause 4, epoch 6");
    check(aborts_seen == 6, $sformatf("abort requested (%0d aborts)", aborts_seen));

    // core90 reset alone
    $display("reset: core90 alone");
    wait (!abort_req);
    dev_fises.delete();
    dev_fis_good.delete();
    rst_core = 1'b1;
    #200;
    @(posedge clk_core);
    rst_core = 1'b0;
    check(epoch == 4'd0, "epoch back to 0");
    wait (!phy_reset_n);
    phy_ready = 1'b0;
    begin
      int held = 0;
      while (!phy_reset_n) begin
        @(posedge clk_core);
        held++;
      end
      check(held == 256, $sformatf("PHY reset held for 256 core90 cycles (%0d)", held));
    end
    wait (phy_ready);
    wait_dev_fises(1, 50000);
    check(dev_fises.size() == 1 && dev_fises[0].size() == 5 && dev_fises[0][0] == 32'h0150_0034,
          "signature after the core90 reset");
    host_queue.push_back(command_fis());
    host_bad_crc.push_back(1'b0);
    wait_host_results(1, 50000);
    #1000;
    reg_read(16'h0008, value);
    check(value == 32'd6, "command queued after the core90 reset");
    reg_read(16'h0004, value);
    check(value == {4'd1, 4'd0, 8'd0, 16'd0}, "sequence restarts at 0");

    // outcomes after a host DMAT, each to its own owner
    begin
      bit          open;
      bit          refused;
      int          start_errors;
      int          dmat_firmware [2] = '{8, 40};
      int          dmat_engine [3] = '{237, 700, 1337};
      logic [31:0] status;

      wait_link_open(100000, open);
      check(open, "link open before the DMAT steps");
      abort_delay = 500;

      foreach (dmat_firmware[k]) begin
        $display("transmit: host DMAT after %0d dwords of a firmware Data FIS of 129 dwords",
                 dmat_firmware[k]);
        start_errors = errors;
        events.delete();
        dev_fises.delete();
        dev_fis_good.delete();
        d2h_results.delete();
        dmat_after = dmat_firmware[k];
        send_firmware_fis(data_fis(128, 30 + k), refused);
        check(!refused, "firmware Data FIS written and queued");
        wait_dev_fises(1, 50000);
        check(dev_fises.size() == 1 && dev_fis_good[0] && dev_fises[0].size() < 129,
              "frame cut short by DMAT with a good CRC");
        wait_firmware_done(50000, status);
        $display("  FIS_STATUS %h", status);
        check(status[17] && !status[16] && status[19:18] == 2'd3, "FIS_STATUS done with result DMAT");
        check(event_seen(32'hFF00_0003, 32'h0400_0003), "firmware FIS done event with result DMAT");

        events.delete();
        dev_fises.delete();
        dev_fis_good.delete();
        send_firmware_fis(register_fis(k), refused);
        check(!refused, "next firmware FIS written and queued");
        wait_dev_fises(1, 50000);
        check(dev_fises.size() == 1 && dev_fises[0].size() == 5, "next firmware FIS on the line");
        wait_firmware_done(50000, status);
        $display("  FIS_STATUS %h", status);
        check(status[17] && !status[16] && status[19:18] == 2'd0, "next firmware FIS done with R_OK");
        check(event_seen(32'hFF00_0003, 32'h0400_0000), "firmware FIS done event with R_OK");
        check(d2h_results.size() == 0, "no d2h_done for firmware FISes");
        if (errors != start_errors) restart_link();
      end

      foreach (dmat_engine[k]) begin
        $display("transmit: host DMAT after %0d dwords of an engine Data FIS", dmat_engine[k]);
        start_errors = errors;
        dev_fises.delete();
        dev_fis_good.delete();
        d2h_results.delete();
        dmat_after = dmat_engine[k];
        d2h_queue.push_back(data_fis(2048, 40 + k));
        wait_dev_fises(1, 100000);
        for (int i = 0; i < 1000 && d2h_queue.size() != 0; i++) #100;
        check(d2h_queue.size() == 0, "engine port took the whole FIS");
        #3000;
        check(dev_fises.size() == 1 && dev_fis_good[0] && dev_fises[0].size() < 2049,
              "frame cut short by DMAT with a good CRC");
        $display("  d2h_done %0d times, d2h_ok %s", d2h_results.size(), list_text(d2h_results));
        check(d2h_results.size() == 1 && d2h_results[0] == 0, "engine told the FIS ended without R_OK");

        d2h_queue.push_back(set_device_bits_fis());
        wait_dev_fises(2, 50000);
        #3000;
        $display("  d2h_done %0d times, d2h_ok %s", d2h_results.size(), list_text(d2h_results));
        check(dev_fises.size() == 2 && dev_fises[1].size() == 2, "Set Device Bits FIS on the line");
        check(d2h_results.size() == 2 && d2h_results[1] == 1, "Set Device Bits FIS told R_OK");

        send_firmware_fis(register_fis(k), refused);
        check(!refused, "firmware FIS written and queued");
        wait_firmware_done(50000, status);
        $display("  FIS_STATUS %h", status);
        check(status[17] && !status[16] && status[19:18] == 2'd0, "firmware FIS done with R_OK");
        check(d2h_results.size() == 2, "no d2h_done for the firmware FIS");
        if (errors != start_errors) restart_link();
      end

      // a host SYNC before the last dword of the FIS is queued
      $display("transmit: host SYNC after 300 dwords of an engine Data FIS");
      start_errors = errors;
      dev_fises.delete();
      dev_fis_good.delete();
      d2h_results.delete();
      sync_after = 300;
      d2h_queue.push_back(data_fis(2048, 50));
      for (int i = 0; i < 1000 && d2h_queue.size() != 0; i++) #100;
      check(d2h_queue.size() == 0, "engine port took the whole FIS");
      #3000;
      check(dev_fises.size() == 0, "no complete frame on the line");
      $display("  d2h_done %0d times, d2h_ok %s", d2h_results.size(), list_text(d2h_results));
      check(d2h_results.size() == 1 && d2h_results[0] == 0, "engine told the FIS ended without R_OK");
      d2h_queue.push_back(set_device_bits_fis());
      wait_dev_fises(1, 50000);
      #3000;
      check(d2h_results.size() == 2 && d2h_results[1] == 1, "Set Device Bits FIS told R_OK");
      send_firmware_fis(register_fis(60), refused);
      check(!refused, "firmware FIS written and queued");
      wait_firmware_done(50000, status);
      $display("  FIS_STATUS %h", status);
      check(status[17] && !status[16] && status[19:18] == 2'd0, "firmware FIS done with R_OK");
      if (errors != start_errors) restart_link();

      $display("transmit: host SYNC after 8 dwords of a firmware Data FIS of 129 dwords");
      start_errors = errors;
      dev_fises.delete();
      dev_fis_good.delete();
      d2h_results.delete();
      sync_after = 8;
      send_firmware_fis(data_fis(128, 61), refused);
      check(!refused, "firmware Data FIS written and queued");
      wait_firmware_done(50000, status);
      $display("  FIS_STATUS %h", status);
      check(status[17] && !status[16] && status[19:18] == 2'd2, "FIS_STATUS done with result aborted");
      check(dev_fises.size() == 0, "no complete frame on the line");
      send_firmware_fis(register_fis(62), refused);
      check(!refused, "next firmware FIS written and queued");
      wait_firmware_done(50000, status);
      $display("  FIS_STATUS %h", status);
      check(status[17] && !status[16] && status[19:18] == 2'd0, "next firmware FIS done with R_OK");
      check(d2h_results.size() == 0, "no d2h_done for firmware FISes");
      if (errors != start_errors) restart_link();
    end

    // two COMINIT requests after a fall of phy_ready
    for (int busy = 0; busy < 2; busy++) begin
      bit  open;
      int  start_errors;
      time fall_time;

      $display("recovery: COMINIT requests after a fall of phy_ready, line %s", busy ? "busy" : "idle");
      start_errors = errors;
      wait_link_open(100000, open);
      check(open, "link open before the fall");
      #2000;
      dev_fises.delete();
      dev_fis_good.delete();
      if (busy) begin
        d2h_queue.push_back(data_fis(2048, 70));
        wait (dev_in_frame && dev_frame.size() > 300);
      end
      cominit_widths.delete();
      cominit_starts.delete();
      phy_mute = 1'b1;
      phy_ready = 1'b0;
      fall_time = $time;
      #20000;
      $display("  %0d pulses of %s core90 cycles, flush finished %0d ns after the fall",
               cominit_widths.size(), list_text(cominit_widths), flush_end_time - fall_time);
      foreach (cominit_starts[i]) $display("  pulse %0d starts %0d ns after the fall", i, cominit_starts[i] - fall_time);
      check(cominit_widths.size() == 2, "two COMINIT pulses");
      foreach (cominit_widths[i]) check(cominit_widths[i] == 32, $sformatf("pulse %0d 32 cycles long", i));
      check(flush_end_time > fall_time, "flush finished after the fall");
      if (cominit_starts.size() == 2) check(cominit_starts[1] > flush_end_time, "second pulse after the flush");
      phy_mute = 1'b0;
      wait_link_open(200000, open);
      check(open, "link open after the PHY returned");
      check(dev_fises.size() >= 1 && dev_fises[0].size() == 5 && dev_fises[0][0] == 32'h0150_0034,
            "signature after the PHY returned");
      if (errors != start_errors) restart_link();
    end

    // falls of phy_ready at random moments, seen from the PHY
    begin
      bit          open;
      bit          good;
      bit          merged;
      bit          busy;
      int          offset;
      int unsigned seed;
      int unsigned state;
      int          failed = 0;
      int          merges = 0;
      int          places [4] = '{0, 0, 0, 0};
      real         delay_ns;
      real         pause_ns;

      for (int start = 0; start < 4; start++) begin
        seed = $urandom;
        state = seed | 1;
        $display("recovery: 12 falls of phy_ready at random moments, seed %0d", seed);
        for (int fall = 0; fall < 12; fall++) begin
          // step the xorshift generator of this start
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          busy = state[31];
          delay_ns = real'(state % 4_000_000) / 1000.0;
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pause_ns = real'(state % 600_000) / 1000.0;

          wait_link_open(200000, open);
          check(open, "link open before the fall");
          if (busy) begin
            d2h_queue.push_back(data_fis(2048, 90 + fall));
            wait (dev_in_frame && dev_frame.size() > 16);
          end
          drop_phy_ready(delay_ns, pause_ns, 20000.0, offset, good, merged);
          $display("  fall %0d, line %s, %0.3f ns late, receive clock stopped %0.3f ns: %s, PHY saw %0d (%s tx75 cycles), low %s core90 cycles",
                   fall, busy ? "busy" : "idle", delay_ns, pause_ns, offset_text(offset),
                   phy_requests.size(), list_text(phy_requests), list_text(rise_lows));
          places[offset < -1 ? 0 : offset == -1 ? 1 : offset < 32 ? 2 : 3]++;
          if (merged) merges++;
          if (!good) failed++;
          wait_link_open(200000, open);
          check(open, "link open after the PHY returned");
          if (!good || !open) restart_link();
        end
      end
      $display("  48 falls: %0d failed, %0d merged into one request; requests during the pulse %0d, in its last cycle %0d, in the 32 cycles after it %0d, later %0d",
               failed, merges, places[0], places[1], places[2], places[3]);
    end

    // the sequencer's request moved over the end of the first pulse
    begin
      bit  open;
      bit  good;
      bit  merged;
      int  offset;
      int  points [int];
      int  failures [int];
      int  merges = 0;
      int  failed = 0;
      int  missing = 0;
      int  count = 0;

      $display("recovery: COMINIT request swept over the end of the first pulse, receive clock stopped 90 to 500 ns");
      for (int pause = 90; pause <= 500; pause += 2) begin
        wait_link_open(200000, open);
        check(open, "link open before the fall");
        drop_phy_ready(1000.0, real'(pause), 3000.0, offset, good, merged);
        count++;
        if (!points.exists(offset)) begin
          points[offset] = 0;
          failures[offset] = 0;
        end
        points[offset]++;
        if (!good) begin
          failures[offset]++;
          failed++;
        end
        if (merged) merges++;
        wait_link_open(200000, open);
        check(open, "link open after the PHY returned");
        if (!good || !open) restart_link();
      end
      for (int k = -40; k < 80; k++)
        if (points.exists(k)) $display("  %s: %0d points, %0d failed", offset_text(k), points[k], failures[k]);
      for (int k = -1; k < 32; k++) if (!points.exists(k)) missing++;
      $display("  %0d points: %0d failed, %0d merged into one request, %0d of the offsets -1 to 31 not reached",
               count, failed, merges, missing);
      check(missing == 0, "sweep reaches the last pulse cycle and every cycle of the low after it");
    end

    // a COMRESET ending during or just after a COMINIT pulse
    begin
      bit    open;
      bit    good;
      bit    merged;
      int    seen_start;
      int    seen_length;
      int    lengths [3] = '{1, 2, 8};
      int    failed;
      int    merges;

      $display("recovery: COMRESET cutting a COMINIT pulse, ending 20 to 44 cycles after its rise");
      phy_mute = 1'b1;
      foreach (lengths[i]) begin
        failed = 0;
        merges = 0;
        for (int last = 20; last <= 44; last++) begin
          cut_cominit(last - lengths[i] + 1, lengths[i], seen_start, seen_length, good, merged);
          if (seen_start != last - lengths[i] + 1 || seen_length != lengths[i])
            check(0, $sformatf("COMRESET seen from cycle %0d for %0d cycles, meant %0d for %0d",
                               seen_start, seen_length, last - lengths[i] + 1, lengths[i]));
          if (!good) begin
            failed++;
            $display("  COMRESET from cycle %0d for %0d: PHY saw %0d (%s tx75 cycles), low %s core90 cycles",
                     seen_start, seen_length, phy_requests.size(), list_text(phy_requests), list_text(rise_lows));
          end
          if (merged) merges++;
        end
        $display("  COMRESET of %0d cycles: %0d of 25 end points failed, %0d merged into one request",
                 lengths[i], failed, merges);
      end
      phy_mute = 1'b0;
      wait_link_open(300000, open);
      check(open, "link open after the COMRESET sweep");
      if (!open) restart_link();
    end

    // COMRESET whose transmit flush may land on an ALIGN pair
    //
    // The PHY's ready and COMRESET pins are independent, and the cut that
    // the fall of phy_ready causes and the flush that the COMRESET causes
    // reach tx75 with different delays. The sweep therefore moves the fall
    // of phy_ready over the 8 dwords before a pair and raises phy_comreset
    // 0 to 30 half-dwords ahead of it, so that the flush lands on the pair
    // whatever the two delays are.
    begin
      bit  open;
      int  start_errors;
      int  misses;
      time sof_time;
      string where;

      $display("recovery: COMRESET swept over the dwords before an ALIGN pair in a Data FIS");
      for (int lead = 0; lead <= 30; lead += 2) begin
        misses = 0;
        for (int step = 0; step < 16; step++) begin
          start_errors = errors;
          where = $sformatf("COMRESET %0d and PHY ready fall %0d half-dwords before the pair",
                            16 - step + lead, 16 - step);
          wait_link_open(100000, open);
          check(open, "link open before the COMRESET");
          #1000;
          d2h_results.delete();
          d2h_queue.push_back(data_fis(2048, 80 + step));

          // place the COMRESET, then the fall of phy_ready, by tx75 cycles
          wait (dev_in_frame && dev_frame.size() > 8 && dev_align_gap == 230);
          repeat (32 + step - lead) @(posedge clk_tx);
          phy_comreset = 1'b1;
          repeat (lead) @(posedge clk_tx);
          phy_ready = 1'b0;
          dev_in_frame = 1'b0;
          dev_fises.delete();
          dev_fis_good.delete();
          #1000;
          phy_comreset = 1'b0;

          // the signature, then the end of the recovery
          wait (phy_ready);
          wait_dev_fises(1, 100000);
          sof_time = dev_sof_time;
          if (dev_fises.size() == 0 || dev_fises[0].size() != 5 || dev_fises[0][0] != 32'h0150_0034 ||
              !dev_fis_good[0])
            check(0, $sformatf("%s: next frame is the signature", where));
          else
            check(sof_time - ready_time < 100us, $sformatf("%s: signature SOF within 100 us", where));
          wait_link_open(100000, open);
          check(open, $sformatf("%s: recovery ended", where));
          check(d2h_results.size() == 0, "no d2h_done for the cut FIS");
          if (errors != start_errors) begin
            misses++;
            restart_link();
          end
        end
        $display("  COMRESET %0d half-dwords ahead of the fall: %0d of 16 timings failed", lead, misses);
      end
    end

    // COMMAND and COMMAND_LEVEL read around the commit of an entry
    //
    // The cycles from the host's EOF to the commit move with the phase of
    // the receive clock, so each offset from -4 to +10 is aimed at from the
    // latency of the entry before and, when missed, from a latency drawn
    // between the least and the most seen so far.
    // The sweep repeats until one has run entirely after the queue went
    // round, so that every slot it reads holds a word of an older entry.
    begin
      bit          open;
      bit          good;
      bit          wrapped;
      bit          reached;
      bit          sweep_wrapped;
      int          offset;
      int          delay;
      int          aim;
      int          latency;
      int          latency_low;
      int          latency_high;
      int          failed;
      int          missed;
      int          sweep_first;
      int          sweep_failed;
      int          sweeps;
      int          slot;
      int          command_reads [64];
      int          command_empty [64];
      int          command_header [64];
      int          level_reads [64];
      int          level_zero [64];
      int          level_full [64];
      logic [31:0] first_value;
      logic [31:0] header;

      $display("command queue: COMMAND and COMMAND_LEVEL read in every cycle around the commit of an entry");
      foreach (command_reads[k]) begin
        command_reads[k] = 0;
        command_empty[k] = 0;
        command_header[k] = 0;
        level_reads[k] = 0;
        level_zero[k] = 0;
        level_full[k] = 0;
      end
      wait_link_open(200000, open);
      queue_check(open, "link open before the command queue sweep");

      // empty the queue
      reg_read(16'h0008, value);
      for (int i = 0; i < int'(value[9:0]); i++) reg_read(16'h0004, value);
      reg_read(16'h0004, value);
      queue_check(value == 32'd0, "command queue empty before the sweep");

      // take the sequence number from one entry read at leisure
      events.delete();
      fis = command_fis();
      host_queue.push_back(fis);
      host_bad_crc.push_back(1'b0);
      wait_host_results(1, 50000);
      queue_check(host_result == "ok", "first command answered R_OK");
      #1000;
      reg_read(16'h0004, header);
      queue_check(header[31:16] == {4'd1, epoch, 8'd0}, "first entry header with kind 1 and the epoch");
      queue_check(event_seen(32'hFFFF_FFFF, {16'h0300, header[15:0]}),
                  "command event with the first entry's sequence number");
      for (int i = 0; i < 5; i++) begin
        reg_read(16'h0004, value);
        queue_check(value == fis[i], $sformatf("first entry word %0d", i + 1));
      end
      queue_base = header[15:0] + 1'b1;
      $display("  first entry has sequence number %0d", header[15:0]);

      // sweep the first read over the commit
      latency = 12;
      latency_low = 9999;
      latency_high = -9999;
      failed = 0;
      sweeps = 0;
      sweep_wrapped = 1'b0;
      while (!sweep_wrapped && sweeps < 6) begin
        sweep_wrapped = queue_entry * 6 >= 512;
        sweep_first = queue_entry;
        sweep_failed = 0;
        missed = 0;
        for (int target = -4; target <= 10; target++) begin
          for (int kind = 0; kind < 2; kind++) begin
            reached = 1'b0;
            for (int attempt = 0; attempt < 16 && !reached; attempt++) begin
              wrapped = queue_entry * 6 >= 512;
              aim = latency;
              if (attempt > 0 && latency_high > latency_low)
                aim = latency_low + int'($urandom % 32'(latency_high - latency_low + 1));
              delay = aim + target < 0 ? 0 : aim + target;
              queue_send(delay, kind == 1, offset, first_value, good);
              if (!good) sweep_failed++;
              if (offset != 9999) begin
                latency = delay - offset;
                if (latency < latency_low) latency_low = latency;
                if (latency > latency_high) latency_high = latency;
              end
              reached = offset == target;

              // tally the first read by its offset once the queue has gone round
              slot = offset + 16;
              if (wrapped && slot >= 0 && slot < 64) begin
                if (kind == 0) begin
                  command_reads[slot]++;
                  if (first_value == 32'd0) command_empty[slot]++;
                  if (first_value == queue_words[(queue_entry - 1) * 6]) command_header[slot]++;
                end else begin
                  level_reads[slot]++;
                  if (first_value == 32'd0) level_zero[slot]++;
                  if (first_value == 32'd6) level_full[slot]++;
                end
              end
            end
            if (!reached) missed++;
          end
        end
        failed += sweep_failed;
        sweeps++;
        $display("  sweep %0d: entries %0d to %0d, %0d failed, %0d of 30 offsets missed%s",
                 sweeps, sweep_first, queue_entry - 1, sweep_failed, missed,
                 sweep_wrapped ? string'(", queue gone round before it") : string'(""));
      end

      // outcome of the first read by offset
      for (int k = 0; k < 64; k++)
        if (command_reads[k] != 0 || level_reads[k] != 0)
          $display("  offset %s: COMMAND %0d (empty %0d, header %0d, other %0d), COMMAND_LEVEL %0d (0 words %0d, 6 words %0d, other %0d)",
                   queue_offset_text(k - 16), command_reads[k], command_empty[k], command_header[k],
                   command_reads[k] - command_empty[k] - command_header[k], level_reads[k], level_zero[k],
                   level_full[k], level_reads[k] - level_zero[k] - level_full[k]);
      $display("  %0d entries in %0d sweeps, %0d failed, %0d words through the 512-word queue, %0d checks",
               queue_entry, sweeps, failed, queue_entry * 6, queue_checks);
      $display("  commit %0d to %0d cycles after the host state machine passed its EOF", latency_low, latency_high);
      queue_check(sweep_wrapped && missed == 0, "every offset from -4 to +10 reached by both first reads after the wrap");
    end

    $display("COMINIT spacing: %0d rises in the run, %0d after fewer than 32 low core90 cycles",
             cominit_rises, short_lows);
    check(short_lows == 0, "every COMINIT rise after at least 32 low core90 cycles");

    $display("summary: %0d checks failed, device CONT %0d, at most %0d dwords between ALIGNs",
             errors, dev_cont_count, dev_max_gap);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("FAIL watchdog");
    $fatal(1);
  end

endmodule
