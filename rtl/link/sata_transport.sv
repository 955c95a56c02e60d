// SATA transport, command queue and link registers

module sata_transport
  import hdc_pkg::*;
  import sata_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // receive FIFO, read side
  input  logic        rx_valid,
  input  logic [35:0] rx_data,
  output logic        rx_ready,
  input  logic        rx_flushing,

  // transmit FIFO, write side
  output logic        tx_valid,
  output logic [35:0] tx_data,
  input  logic        tx_ready,
  input  logic        tx_flushing,

  // link reports, read side
  input  logic        report_valid,
  input  logic [3:0]  report_data,
  output logic        report_ready,

  // engine
  output logic        h2d_valid,
  output logic [31:0] h2d_data,
  output logic        h2d_last,
  output logic        h2d_good,
  input  logic        h2d_ready,
  input  logic        d2h_valid,
  input  logic [31:0] d2h_data,
  input  logic        d2h_last,
  output logic        d2h_ready,
  output logic        d2h_done,
  output logic        d2h_ok,

  // recovery sequencer
  input  logic        abort_req,
  input  logic        host_open,
  input  logic        signature_req,
  output logic        signature_queued,
  output logic        signature_sof,
  output logic        signature_end,
  output logic        signature_ok,
  input  logic [EPOCH_BITS-1:0] epoch,
  input  logic        recovery_busy,
  input  logic [2:0]  recovery_cause,
  input  logic [31:0] recovery_time,
  input  logic [31:0] signature_time,
  input  logic        announce_abort,
  input  logic        announce_recovered,
  input  logic        announce_signature,

  // status from the other domains, synchronized
  input  logic        phy_ready,
  input  logic        phy_rx_idle,
  input  logic        link_up,
  input  logic [2:0]  oob_state,
  input  logic [6:0]  recovery_state,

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
  input  logic        event_ready
);

  // transmit owners
  localparam logic [1:0] OWNER_ENGINE = 2'd0;
  localparam logic [1:0] OWNER_FIRMWARE = 2'd1;
  localparam logic [1:0] OWNER_SIGNATURE = 2'd2;
  localparam logic [1:0] OWNER_NONE = 2'd3;
  localparam int OWNER_DEPTH = 4;

  // queue and buffer sizes
  localparam int COMMAND_WORDS = 512;
  localparam int ENTRY_WORDS = 6;
  localparam int FIRMWARE_WORDS = 512;

  logic abort_start;
  logic abort_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) abort_last <= 1'b0;
    else abort_last <= abort_req;
  end

  assign abort_start = abort_req && !abort_last;

  // ------------------------------------------------------------------
  // receive side

  typedef enum logic [2:0] {
    RX_IDLE,
    RX_PAYLOAD,
    RX_FINAL,
    RX_COMMAND,
    RX_SKIP
  } rx_state_t;

  rx_state_t   rx_state;
  logic        rx_first;
  logic        rx_command;
  logic        rx_marker;
  logic        rx_marker_good;

  // the front end marks the first dword of a Register FIS in bit 35
  assign rx_first = rx_data[32];
  assign rx_command = rx_data[35];
  assign rx_marker = rx_data[33];
  assign rx_marker_good = rx_data[34];

  // Payload goes to the engine through a hold register, so that a flush
  // can still mark the last word handed over, and then a two-entry output.
  // The output takes a word whenever its spare entry is empty, so the pop
  // decision sees a register there and not the engine's ready.
  logic        hold_valid;
  logic [31:0] hold_data;
  logic        hold_last;
  logic        hold_good;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic        spare_last;
  logic        spare_good;
  logic        hold_moves;
  logic        head_is_payload;
  logic        out_taken;

  assign head_is_payload = rx_state == RX_PAYLOAD && rx_valid && !rx_marker;
  assign hold_moves = !spare_valid && hold_valid && (hold_last || head_is_payload);
  assign out_taken = h2d_valid && h2d_ready;

  // command queue in one EBR
  logic [31:0] command_ram [COMMAND_WORDS];
  logic [9:0]  command_write;
  logic [9:0]  command_read;
  logic [2:0]  command_count;
  logic        command_control;
  logic [15:0] command_sequence;
  logic        command_ram_write;
  logic [8:0]  command_ram_address;
  logic [31:0] command_ram_data;
  logic [31:0] command_head;
  logic [9:0]  command_level;
  logic        command_room;

  assign command_level = command_write - command_read;

  // Room is registered to keep the carry chain out of the pop decision. Its
  // margin of two entries covers the commit it may not have seen yet.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) command_room <= 1'b1;
    else command_room <= command_level <= 10'(COMMAND_WORDS - 2 * ENTRY_WORDS);
  end

  // refused FIS report
  logic        refused;
  logic [8:0]  refused_info;
  logic        crc_error;
  logic        command_added;

  // The state and register updates below use these head terms and not the
  // pop itself, which keeps the FIFO head out of a long decode chain.
  logic        pop_rx;
  logic        head_start;
  logic        head_end;
  logic        head_word;
  logic        command_taken;
  logic        payload_taken;

  assign head_start = rx_valid && rx_first;
  assign head_end = rx_valid && rx_marker;
  assign head_word = rx_valid && !rx_marker;
  assign command_taken = !rx_command || !host_open || command_room;
  assign payload_taken = !hold_valid || !spare_valid;

  always_comb begin
    pop_rx = 1'b0;
    case (rx_state)
      RX_IDLE: pop_rx = rx_valid && command_taken;
      RX_PAYLOAD: pop_rx = head_end || (head_word && payload_taken);
      RX_COMMAND, RX_SKIP: pop_rx = rx_valid;
      default: pop_rx = 1'b0;
    endcase
  end

  assign rx_ready = pop_rx;


  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rx_state <= RX_IDLE;
      hold_valid <= 1'b0;
      hold_data <= '0;
      hold_last <= 1'b0;
      hold_good <= 1'b0;
      spare_valid <= 1'b0;
      spare_data <= '0;
      spare_last <= 1'b0;
      spare_good <= 1'b0;
      h2d_valid <= 1'b0;
      h2d_data <= '0;
      h2d_last <= 1'b0;
      h2d_good <= 1'b0;
      command_write <= '0;
      command_count <= '0;
      command_control <= 1'b0;
      command_sequence <= '0;
      refused <= 1'b0;
      refused_info <= '0;
      crc_error <= 1'b0;
      command_added <= 1'b0;
    end else begin
      refused <= 1'b0;
      crc_error <= 1'b0;
      command_added <= 1'b0;

      // engine output, head and spare entry
      if (out_taken || !h2d_valid) begin
        if (spare_valid) begin
          h2d_valid <= 1'b1;
          h2d_data <= spare_data;
          h2d_last <= spare_last;
          h2d_good <= spare_good;
        end else begin
          h2d_valid <= hold_moves;
          h2d_data <= hold_data;
          h2d_last <= hold_last;
          h2d_good <= hold_good;
        end
      end
      if (hold_moves) hold_valid <= 1'b0;
      if (hold_moves && h2d_valid && !out_taken) begin
        spare_valid <= 1'b1;
        spare_data <= hold_data;
        spare_last <= hold_last;
        spare_good <= hold_good;
      end else if (out_taken || !h2d_valid) begin
        spare_valid <= 1'b0;
      end

      // a bad FIS is refused whatever its type
      if (head_end && rx_state != RX_FINAL && !rx_marker_good) begin
        refused <= 1'b1;
        refused_info <= rx_data[8:0];
        crc_error <= rx_data[8];
      end

      case (rx_state)
        RX_IDLE: begin
          if (head_start && command_taken) begin
            if (!host_open) begin
              rx_state <= RX_SKIP;
            end else if (rx_command) begin
              rx_state <= RX_COMMAND;
              command_control <= !rx_data[15];
              command_count <= 3'd1;
            end else begin
              rx_state <= RX_PAYLOAD;
            end
          end
        end

        RX_PAYLOAD: begin
          if (rx_flushing) begin
            // the FIS ends with a bad verdict on the last word handed over
            if (hold_valid) begin
              hold_last <= 1'b1;
              hold_good <= 1'b0;
              rx_state <= RX_FINAL;
            end else begin
              rx_state <= RX_IDLE;
            end
          end else if (head_end) begin
            if (hold_valid) begin
              hold_last <= 1'b1;
              hold_good <= rx_marker_good;
              rx_state <= RX_FINAL;
            end else begin
              rx_state <= RX_IDLE;
            end
          end else if (head_word && payload_taken) begin
            hold_valid <= 1'b1;
            hold_data <= rx_data[31:0];
            hold_last <= 1'b0;
            hold_good <= 1'b0;
          end
        end

        RX_FINAL: begin
          if (hold_moves) rx_state <= RX_IDLE;
        end

        RX_COMMAND: begin
          if (rx_flushing) begin
            rx_state <= RX_IDLE;
          end else if (head_end) begin
            rx_state <= RX_IDLE;
            if (rx_marker_good && command_count == 3'(REG_H2D_DWORDS)) begin
              command_write <= command_write + 10'(ENTRY_WORDS);
              command_sequence <= command_sequence + 1'b1;
              command_added <= 1'b1;
            end
          end else if (head_word) begin
            if (command_count != 3'(REG_H2D_DWORDS)) command_count <= command_count + 1'b1;
          end
        end

        RX_SKIP: begin
          if (rx_flushing || head_end) rx_state <= RX_IDLE;
        end

        default: rx_state <= RX_IDLE;
      endcase

      // an abort drops the FIS in progress without a last word
      if (abort_start) begin
        rx_state <= RX_IDLE;
        hold_valid <= 1'b0;
        spare_valid <= 1'b0;
        h2d_valid <= 1'b0;
      end
    end
  end

  // command queue write port, with the data path free of enables: FIS dwords
  // go to the slot after the header, the header goes last
  logic command_header;

  assign command_header = rx_state == RX_COMMAND && rx_marker;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      command_ram_write <= 1'b0;
      command_ram_address <= '0;
      command_ram_data <= '0;
    end else begin
      command_ram_write <= rx_state == RX_IDLE ? head_start && rx_command && host_open && command_room :
                           rx_state == RX_COMMAND &&
                           (head_end ? rx_marker_good && command_count == 3'(REG_H2D_DWORDS) :
                                       head_word && command_count != 3'(REG_H2D_DWORDS));
      command_ram_address <= command_header ? command_write[8:0] :
                             command_write[8:0] + 9'(rx_state == RX_COMMAND ? command_count : 3'd0) + 9'd1;
      command_ram_data <= command_header ? {command_control ? 4'd2 : 4'd1, epoch, 8'd0, command_sequence} :
                                           rx_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (command_ram_write) command_ram[command_ram_address] <= command_ram_data;
    command_head <= command_ram[command_read[8:0]];
  end

  // ------------------------------------------------------------------
  // transmit side

  typedef enum logic [2:0] {
    TX_IDLE,
    TX_SIGNATURE,
    TX_FIRMWARE,
    TX_ENGINE,
    TX_DROP
  } tx_state_t;

  tx_state_t   tx_state;
  logic [2:0]  signature_index;
  logic [31:0] signature_dword;
  logic        engine_first;

  // Register Device-to-Host FIS with the device signature
  always_comb begin
    case (signature_index)
      3'd0: signature_dword = {8'h01, 8'h50, 8'h00, FIS_REG_D2H};
      3'd1: signature_dword = 32'h0000_0001;
      3'd3: signature_dword = 32'h0000_0001;
      default: signature_dword = 32'h0000_0000;
    endcase
  end

  // owner of each FIS between the transmit FIFO and its report
  logic [1:0]  owner [OWNER_DEPTH];
  logic [1:0]  owner_write;
  logic [1:0]  owner_read;
  logic [2:0]  owner_count;
  logic        owner_push;
  logic [1:0]  owner_push_value;
  logic        owner_pop;
  logic [1:0]  owner_head;
  logic        owner_room;
  logic        owner_cancel;
  logic        fis_open;

  assign owner_head = owner[owner_read];

  // firmware FIS buffer in one EBR
  logic [31:0] firmware_ram [FIRMWARE_WORDS];
  logic [9:0]  firmware_count;
  logic [8:0]  firmware_index;
  logic [31:0] firmware_dword;
  logic        firmware_primed;
  logic        firmware_send;
  logic        firmware_busy;
  logic        firmware_done;
  tx_result_t  firmware_result;
  logic        firmware_ram_write;
  logic [8:0]  firmware_ram_address;
  logic [31:0] firmware_ram_data;
  logic        firmware_sent;
  logic [8:0]  firmware_last;
  logic        firmware_first;
  logic        firmware_final;

  always_ff @(posedge clk) begin
    if (firmware_ram_write) firmware_ram[firmware_ram_address] <= firmware_ram_data;
    firmware_dword <= firmware_ram[firmware_index];
  end

  // report decode, paused while an outcome is held
  logic        held_valid;
  logic [1:0]  held_owner;
  tx_result_t  held_result;
  logic        held_flushed;
  logic        report_take;
  logic        report_end;
  logic        report_sof;
  logic        report_retry;
  tx_result_t  report_result;

  assign report_take = report_valid && !held_valid;
  assign report_ready = report_take;
  assign report_end = report_take && report_data[3:2] == REPORT_END;
  assign report_sof = report_take && report_data[3:2] == REPORT_SIG_SOF;
  assign report_retry = report_take && report_data[3:2] == REPORT_R_ERR_RETRY;
  assign report_result = tx_result_t'(report_data[1:0]);
  assign signature_sof = report_sof;

  // FISes already in the flushed FIFO end as aborted, one per cycle
  logic flush_unwind;

  assign flush_unwind = tx_flushing && owner_count != 3'd0 && !held_valid;
  assign owner_pop = (report_end && owner_count != 3'd0) || flush_unwind;

  // The owner is queued with the first dword, so a report that comes while
  // the FIS is still being written (DMAT, SYNC) finds it. The outcome of
  // that FIS is held until the transport has stopped writing it.
  logic        head_open;
  logic        deliver;
  logic [1:0]  deliver_owner;
  tx_result_t  deliver_result;
  logic        deliver_flushed;

  assign head_open = fis_open && !owner_push && owner_count == 3'd1;
  assign deliver = held_valid ? !fis_open : owner_pop && !head_open;
  assign deliver_owner = held_valid ? held_owner : owner_head;
  assign deliver_result = held_valid ? held_result : flush_unwind ? TX_ABORTED : report_result;
  assign deliver_flushed = held_valid ? held_flushed : flush_unwind;

  // engine handshake, dropped while an abort runs
  logic engine_write;

  assign engine_write = tx_state == TX_ENGINE && d2h_valid && tx_ready && !abort_req;
  assign d2h_ready = engine_write || abort_req;

  always_comb begin
    tx_valid = 1'b0;
    tx_data = '0;
    case (tx_state)
      TX_SIGNATURE: begin
        tx_valid = 1'b1;
        tx_data = {1'b0, signature_index == 3'd0, signature_index == 3'd4, signature_index == 3'd0,
                   signature_dword};
      end
      TX_FIRMWARE: begin
        tx_valid = firmware_primed;
        tx_data = {2'b00, firmware_final, firmware_first,
                   firmware_dword};
      end
      TX_ENGINE: begin
        tx_valid = d2h_valid && !abort_req;
        tx_data = {2'b00, d2h_last, engine_first, d2h_data};
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tx_state <= TX_IDLE;
      signature_index <= '0;
      engine_first <= 1'b0;
      firmware_index <= '0;
      firmware_last <= '0;
      firmware_primed <= 1'b0;
      firmware_first <= 1'b0;
      firmware_final <= 1'b0;
      firmware_sent <= 1'b0;
      signature_queued <= 1'b0;
      owner_push <= 1'b0;
      owner_push_value <= OWNER_ENGINE;
      owner_cancel <= 1'b0;
      fis_open <= 1'b0;
    end else begin
      signature_queued <= 1'b0;
      owner_push <= 1'b0;
      owner_cancel <= 1'b0;
      firmware_sent <= 1'b0;

      case (tx_state)
        TX_IDLE: begin
          firmware_index <= '0;
          firmware_last <= 9'(firmware_count - 1'b1);
          firmware_primed <= 1'b0;
          signature_index <= '0;
          engine_first <= 1'b1;
          if (owner_room && !tx_flushing && !owner_push) begin
            if (signature_req && !signature_queued) tx_state <= TX_SIGNATURE;
            else if (host_open && firmware_send && !firmware_busy) tx_state <= TX_FIRMWARE;
            else if (host_open && d2h_valid && !abort_req) tx_state <= TX_ENGINE;
          end
        end

        TX_SIGNATURE: begin
          if (tx_flushing) begin
            tx_state <= TX_IDLE;
            fis_open <= 1'b0;
          end else if (tx_ready) begin
            signature_index <= signature_index + 1'b1;
            if (signature_index == 3'd0) begin
              owner_push <= 1'b1;
              owner_push_value <= OWNER_SIGNATURE;
              fis_open <= 1'b1;
            end
            if (signature_index == 3'd4) begin
              tx_state <= TX_IDLE;
              fis_open <= 1'b0;
              signature_queued <= 1'b1;
            end
          end
        end

        TX_FIRMWARE: begin
          if (tx_flushing) begin
            tx_state <= TX_IDLE;
            fis_open <= 1'b0;
          end else if (firmware_primed && tx_ready) begin
            firmware_primed <= 1'b0;
            firmware_index <= firmware_index + 1'b1;
            if (firmware_first) begin
              owner_push <= 1'b1;
              owner_push_value <= OWNER_FIRMWARE;
              firmware_sent <= 1'b1;
              fis_open <= 1'b1;
            end
            if (firmware_final) begin
              tx_state <= TX_IDLE;
              fis_open <= 1'b0;
            end
          end else begin
            firmware_primed <= 1'b1;
            firmware_first <= firmware_index == 9'd0;
            firmware_final <= firmware_index == firmware_last;
          end
        end

        TX_ENGINE: begin
          // An engine FIS cut by an abort is reported to no one, as its
          // rest is dropped.
          if (abort_req) begin
            tx_state <= TX_IDLE;
            owner_cancel <= fis_open;
            fis_open <= 1'b0;
          end else if (tx_flushing) begin
            tx_state <= TX_DROP;
            fis_open <= 1'b0;
          end else if (engine_write) begin
            engine_first <= 1'b0;
            if (engine_first) begin
              owner_push <= 1'b1;
              owner_push_value <= OWNER_ENGINE;
              fis_open <= 1'b1;
            end
            if (d2h_last) begin
              tx_state <= TX_IDLE;
              fis_open <= 1'b0;
            end
          end
        end

        // An engine FIS cut by a flush waits for the abort that comes with
        // every flush, which then drops the rest of it.
        TX_DROP: begin
          if (abort_req) tx_state <= TX_IDLE;
        end

        default: tx_state <= TX_IDLE;
      endcase
    end
  end

  // owner queue, and the outcome of each FIS
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      owner_write <= '0;
      owner_read <= '0;
      owner_count <= '0;
      owner_room <= 1'b1;
      d2h_done <= 1'b0;
      d2h_ok <= 1'b0;
      signature_end <= 1'b0;
      signature_ok <= 1'b0;
      firmware_done <= 1'b0;
      firmware_result <= TX_OK;
      held_valid <= 1'b0;
      held_owner <= OWNER_NONE;
      held_result <= TX_OK;
      held_flushed <= 1'b0;
    end else begin
      d2h_done <= 1'b0;
      signature_end <= 1'b0;

      if (owner_push) begin
        owner[owner_write] <= owner_push_value;
        owner_write <= owner_write + 1'b1;
      end
      if (owner_cancel) owner[owner_write - 1'b1] <= OWNER_NONE;
      if (owner_pop) owner_read <= owner_read + 1'b1;
      owner_count <= owner_count + 3'(owner_push) - 3'(owner_pop);

      // registered with a margin of one, for the push it may not have seen
      owner_room <= owner_count + 3'(owner_push) - 3'(owner_pop) <= 3'(OWNER_DEPTH - 2);

      // hold the outcome of a FIS still being written
      if (owner_pop && head_open) begin
        held_valid <= 1'b1;
        held_owner <= owner_head;
        held_result <= flush_unwind ? TX_ABORTED : report_result;
        held_flushed <= flush_unwind;
      end else if (held_valid && deliver) begin
        held_valid <= 1'b0;
      end

      if (firmware_sent) firmware_done <= 1'b0;

      if (deliver) begin
        case (deliver_owner)
          // A transmit flush starts a few cycles ahead of its abort when
          // tx75 resets. The engine gets no d2h_done for the FISes it cuts,
          // so that it sees the same abort whichever comes first.
          OWNER_ENGINE: begin
            d2h_done <= !abort_req && !tx_flushing && !deliver_flushed;
            d2h_ok <= deliver_result == TX_OK;
          end
          OWNER_FIRMWARE: begin
            firmware_done <= 1'b1;
            firmware_result <= deliver_result;
          end
          OWNER_SIGNATURE: begin
            signature_end <= 1'b1;
            signature_ok <= !deliver_flushed && deliver_result == TX_OK;
          end
          default: ;
        endcase
      end
    end
  end

  // ------------------------------------------------------------------
  // registers

  localparam logic [15:0] REG_LINK_STATUS     = 16'h0000;
  localparam logic [15:0] REG_COMMAND         = 16'h0004;
  localparam logic [15:0] REG_COMMAND_LEVEL   = 16'h0008;
  localparam logic [15:0] REG_CRC_ERRORS      = 16'h0010;
  localparam logic [15:0] REG_RERR            = 16'h0014;
  localparam logic [15:0] REG_RECOVERY_CAUSE  = 16'h0018;
  localparam logic [15:0] REG_RECOVERY_TIME   = 16'h001C;
  localparam logic [15:0] REG_SIGNATURE_TIME  = 16'h0020;
  localparam logic [15:0] REG_PHY_STATUS      = 16'h0024;
  localparam logic [15:0] REG_FIS_DATA        = 16'h0040;
  localparam logic [15:0] REG_FIS_SEND        = 16'h0044;
  localparam logic [15:0] REG_FIS_STATUS      = 16'h0048;

  logic        signature_seen;
  logic [15:0] crc_errors;
  logic [15:0] rerr_sent;
  logic [15:0] rerr_received;
  logic        access;
  logic        access_write;
  logic [31:0] access_data;
  logic        command_pop;
  logic        clear_crc_errors;
  logic        clear_rerr;
  logic        firmware_append;
  logic        firmware_start;
  logic        firmware_refused;
  logic        firmware_discard;
  logic        firmware_broken;

  // Register the access with its offset already decoded, and answer in the
  // next cycle. Whether the command queue holds a word is kept in a
  // register as well. It is cleared for the cycle after a pop or a
  // recovery, because it still compares the pointers from before them.
  // A new entry's header is written a cycle after the write pointer moves,
  // so the queue shows the entry only from a copy of the pointer taken a
  // cycle later, when the head word already reads the header.
  logic [11:0] access_hit;
  logic        command_any;
  logic [9:0]  command_shown;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      access <= 1'b0;
      access_write <= 1'b0;
      access_data <= '0;
      access_hit <= '0;
      command_any <= 1'b0;
      command_shown <= '0;
    end else begin
      access <= reg_valid;
      if (reg_valid) begin
        access_write <= reg_write;
        access_data <= reg_wdata;
        access_hit <= {reg_addr == REG_FIS_STATUS, reg_addr == REG_FIS_SEND, reg_addr == REG_FIS_DATA,
                       reg_addr == REG_PHY_STATUS, reg_addr == REG_SIGNATURE_TIME,
                       reg_addr == REG_RECOVERY_TIME, reg_addr == REG_RECOVERY_CAUSE,
                       reg_addr == REG_RERR, reg_addr == REG_CRC_ERRORS,
                       reg_addr == REG_COMMAND_LEVEL, reg_addr == REG_COMMAND,
                       reg_addr == REG_LINK_STATUS};
      end
      command_shown <= command_write;
      command_any <= command_shown != command_read && !command_pop && !announce_abort;
    end
  end

  logic        answer_error;
  logic [31:0] answer_data;

  always_comb begin
    answer_error = 1'b0;
    answer_data = '0;
    command_pop = 1'b0;
    clear_crc_errors = 1'b0;
    clear_rerr = 1'b0;
    firmware_append = 1'b0;
    firmware_start = 1'b0;
    firmware_refused = 1'b0;
    firmware_discard = 1'b0;

    unique case (1'b1)
      access_hit[0]: begin
        answer_error = access_write;
        answer_data = {19'd0, recovery_busy, epoch, 3'd0, rx_flushing, tx_flushing, signature_seen,
                       link_up, phy_ready};
      end
      access_hit[1]: begin
        answer_error = access_write;
        command_pop = !access_write && command_any;
        answer_data = command_pop ? command_head : 32'h0000_0000;
      end
      access_hit[2]: begin
        answer_error = access_write;
        answer_data = {22'd0, command_shown - command_read};
      end
      access_hit[3]: begin
        clear_crc_errors = access_write;
        answer_data = {16'd0, crc_errors};
      end
      access_hit[4]: begin
        clear_rerr = access_write;
        answer_data = {rerr_received, rerr_sent};
      end
      access_hit[5]: begin
        answer_error = access_write;
        answer_data = {29'd0, recovery_cause};
      end
      access_hit[6]: begin
        answer_error = access_write;
        answer_data = recovery_time;
      end
      access_hit[7]: begin
        answer_error = access_write;
        answer_data = signature_time;
      end
      access_hit[8]: begin
        answer_error = access_write;
        answer_data = {17'd0, recovery_state, 4'd0, oob_state, phy_rx_idle};
      end
      access_hit[9]: begin
        answer_error = !access_write || firmware_busy || firmware_send || recovery_busy ||
                       firmware_broken || firmware_count == 10'(FIRMWARE_WORDS);
        firmware_append = !answer_error;
        firmware_refused = access_write && answer_error;
      end
      access_hit[10]: begin
        answer_error = !access_write || firmware_busy || firmware_send || recovery_busy ||
                       firmware_broken || firmware_count == 10'd0;
        firmware_start = !answer_error;
        firmware_discard = access_write && firmware_broken;
      end
      access_hit[11]: begin
        answer_error = access_write;
        answer_data = {11'd0, firmware_broken, firmware_result, firmware_done, firmware_busy || firmware_send,
                       6'd0, firmware_count};
      end
      default: answer_error = 1'b1;
    endcase

    if (!access) begin
      command_pop = 1'b0;
      clear_crc_errors = 1'b0;
      clear_rerr = 1'b0;
      firmware_append = 1'b0;
      firmware_start = 1'b0;
      firmware_refused = 1'b0;
      firmware_discard = 1'b0;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
      command_read <= '0;
      signature_seen <= 1'b0;
      crc_errors <= '0;
      rerr_sent <= '0;
      rerr_received <= '0;
      firmware_count <= '0;
      firmware_send <= 1'b0;
      firmware_busy <= 1'b0;
      firmware_broken <= 1'b0;
      firmware_ram_write <= 1'b0;
      firmware_ram_address <= '0;
      firmware_ram_data <= '0;
    end else begin
      reg_ack <= access;
      reg_error <= access && answer_error;
      reg_rdata <= access && !access_write ? answer_data : 32'd0;
      firmware_ram_write <= 1'b0;

      if (command_pop) command_read <= command_read + 1'b1;

      if (announce_signature) signature_seen <= 1'b1;
      else if (announce_abort) signature_seen <= 1'b0;

      // counters, saturating
      if (clear_crc_errors) crc_errors <= '0;
      else if (crc_error && crc_errors != '1) crc_errors <= crc_errors + 1'b1;
      if (clear_rerr) begin
        rerr_sent <= '0;
        rerr_received <= '0;
      end else begin
        if (refused && rerr_sent != '1) rerr_sent <= rerr_sent + 1'b1;
        if ((report_retry || report_end && report_result == TX_R_ERR) && rerr_received != '1)
          rerr_received <= rerr_received + 1'b1;
      end

      // firmware FIS buffer
      if (firmware_append) begin
        firmware_ram_write <= 1'b1;
        firmware_ram_address <= firmware_count[8:0];
        firmware_ram_data <= access_data;
        firmware_count <= firmware_count + 1'b1;
      end
      if (firmware_start) firmware_send <= 1'b1;
      if (firmware_sent) begin
        firmware_send <= 1'b0;
        firmware_busy <= 1'b1;
      end
      if (deliver && deliver_owner == OWNER_FIRMWARE) begin
        firmware_busy <= 1'b0;
        firmware_count <= '0;
      end

      // A FIS that lost a dword is never sent. A refused FIS_DATA write, or
      // an abort that empties a FIS still being written, breaks the buffer
      // until the next FIS_SEND, which is refused and empties it.
      if (firmware_refused) firmware_broken <= 1'b1;
      if (firmware_discard) begin
        firmware_broken <= 1'b0;
        firmware_count <= '0;
      end

      // recovery discards the buffer and the queue
      if (announce_abort) begin
        firmware_send <= 1'b0;
        firmware_count <= '0;
        command_read <= command_write;
        if (firmware_count != 10'd0 && !firmware_send && !firmware_busy && !firmware_start)
          firmware_broken <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // events

  logic pending_abort;
  logic pending_recovered;
  logic pending_signature;
  logic pending_phy_ready;
  logic pending_phy_lost;
  logic pending_refused;
  logic pending_command;
  logic pending_firmware;
  logic [7:0] abort_argument;
  logic [8:0] refused_argument;
  logic [1:0] firmware_argument;
  logic phy_ready_last;
  logic event_free;

  assign event_free = !event_valid || event_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pending_abort <= 1'b0;
      pending_recovered <= 1'b0;
      pending_signature <= 1'b0;
      pending_phy_ready <= 1'b0;
      pending_phy_lost <= 1'b0;
      pending_refused <= 1'b0;
      pending_command <= 1'b0;
      pending_firmware <= 1'b0;
      abort_argument <= '0;
      refused_argument <= '0;
      firmware_argument <= '0;
      phy_ready_last <= 1'b0;
      event_valid <= 1'b0;
      event_data <= '0;
    end else begin
      phy_ready_last <= phy_ready;

      // post the next pending event
      if (event_valid && event_ready) event_valid <= 1'b0;
      if (event_free) begin
        if (pending_abort) begin
          event_valid <= 1'b1;
          event_data <= {4'(EVENT_RECOVERY), 4'd0, 16'd0, abort_argument};
          pending_abort <= 1'b0;
        end else if (pending_recovered) begin
          event_valid <= 1'b1;
          event_data <= {4'(EVENT_RECOVERY), 4'd1, 16'd0, epoch, 4'd0};
          pending_recovered <= 1'b0;
        end else if (pending_signature) begin
          event_valid <= 1'b1;
          event_data <= {4'(EVENT_RECOVERY), 4'd2, 24'd0};
          pending_signature <= 1'b0;
        end else if (pending_phy_ready) begin
          event_valid <= 1'b1;
          event_data <= {4'(EVENT_LINK), 4'd0, 24'd0};
          pending_phy_ready <= 1'b0;
        end else if (pending_phy_lost) begin
          event_valid <= 1'b1;
          event_data <= {4'(EVENT_LINK), 4'd1, 24'd0};
          pending_phy_lost <= 1'b0;
        end else if (pending_refused) begin
          event_valid <= 1'b1;
          event_data <= {4'(EVENT_LINK), 4'd2, 15'd0, refused_argument};
          pending_refused <= 1'b0;
        end else if (pending_command) begin
          event_valid <= 1'b1;
          event_data <= {4'(EVENT_LINK), 4'd3, 8'd0, command_sequence - 1'b1};
          pending_command <= 1'b0;
        end else if (pending_firmware) begin
          event_valid <= 1'b1;
          event_data <= {4'(EVENT_LINK), 4'd4, 22'd0, firmware_argument};
          pending_firmware <= 1'b0;
        end
      end

      // collect new ones, merging repeats while firmware is behind
      if (announce_abort) begin
        pending_abort <= 1'b1;
        abort_argument <= {epoch, 1'b0, recovery_cause};
      end
      if (announce_recovered) pending_recovered <= 1'b1;
      if (announce_signature) pending_signature <= 1'b1;
      if (phy_ready && !phy_ready_last) pending_phy_ready <= 1'b1;
      if (!phy_ready && phy_ready_last) pending_phy_lost <= 1'b1;
      if (refused) begin
        pending_refused <= 1'b1;
        refused_argument <= refused_info;
      end
      if (command_added) pending_command <= 1'b1;
      if (deliver && deliver_owner == OWNER_FIRMWARE) begin
        pending_firmware <= 1'b1;
        firmware_argument <= deliver_result;
      end
    end
  end

endmodule
