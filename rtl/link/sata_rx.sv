// SATA receive front end

module sata_rx
  import sata_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] rx_word,
  input  logic [1:0]  rx_k,

  // receive FIFO, write side
  output logic        fifo_valid,
  output logic [35:0] fifo_data,
  input  logic        fifo_ready,
  input  logic [9:0]  fifo_level,
  input  logic        fifo_flushing,

  // line state FIFO to the link, write side
  output logic        line_valid,
  output logic [7:0]  line_data,
  input  logic        line_ready,
  input  logic        line_flushing,

  output logic        hold_request
);

  // FIFO levels for HOLD, with hysteresis
  localparam int FIFO_DEPTH = 512;
  localparam int HOLD_FREE = 64;
  localparam int RESUME_FREE = 128;

  // lane alignment on the K28.5 of ALIGN
  logic [7:0]  last_high_byte;
  logic        last_k_high;
  logic        lane_high;
  logic [15:0] aligned_word;
  logic [1:0]  aligned_k;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      last_high_byte <= '0;
      last_k_high <= 1'b0;
      lane_high <= 1'b0;
      aligned_word <= '0;
      aligned_k <= '0;
    end else begin
      last_high_byte <= rx_word[15:8];
      last_k_high <= rx_k[1];
      if (rx_k[0] && rx_word[7:0] == K28_5) lane_high <= 1'b0;
      else if (rx_k[1] && rx_word[15:8] == K28_5) lane_high <= 1'b1;

      if (lane_high) begin
        aligned_word <= {rx_word[7:0], last_high_byte};
        aligned_k <= {rx_k[0], last_k_high};
      end else begin
        aligned_word <= rx_word;
        aligned_k <= rx_k;
      end
    end
  end

  // dword assembly, phase taken from the K character of each primitive
  logic        second_half;
  logic [15:0] low_word;
  logic [1:0]  low_k;
  logic        dword_valid;
  logic [31:0] dword;
  logic [3:0]  dword_k;
  logic        starts_primitive;

  assign starts_primitive = aligned_k[0] && (aligned_word[7:0] == K28_3 || aligned_word[7:0] == K28_5);

  // decode the dword as it is assembled, a cycle ahead of its use
  rx_line_t assembled_line;
  logic     assembled_align;
  logic     assembled_cont;

  always_comb begin
    assembled_align = 1'b0;
    assembled_cont = 1'b0;
    case ({aligned_word, low_word})
      PRIM_ALIGN:   begin assembled_line = RX_NONE; assembled_align = 1'b1; end
      PRIM_CONT:    begin assembled_line = RX_NONE; assembled_cont = 1'b1; end
      PRIM_SYNC:    assembled_line = RX_SYNC;
      PRIM_X_RDY:   assembled_line = RX_X_RDY;
      PRIM_R_RDY:   assembled_line = RX_R_RDY;
      PRIM_SOF:     assembled_line = RX_SOF;
      PRIM_HOLD:    assembled_line = RX_HOLD;
      PRIM_HOLDA:   assembled_line = RX_HOLDA;
      PRIM_EOF:     assembled_line = RX_EOF;
      PRIM_WTRM:    assembled_line = RX_WTRM;
      PRIM_R_IP:    assembled_line = RX_R_IP;
      PRIM_R_OK:    assembled_line = RX_R_OK;
      PRIM_R_ERR:   assembled_line = RX_R_ERR;
      PRIM_DMAT:    assembled_line = RX_DMAT;
      PRIM_PMREQ_P: assembled_line = RX_PMREQ;
      PRIM_PMREQ_S: assembled_line = RX_PMREQ;
      PRIM_PMACK:   assembled_line = RX_PMACK;
      PRIM_PMNAK:   assembled_line = RX_PMNAK;
      default:      assembled_line = RX_OTHER;
    endcase
  end

  rx_line_t received;
  logic     is_primitive;
  logic     is_data;
  logic     is_align;
  logic     is_cont;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      second_half <= 1'b0;
      low_word <= '0;
      low_k <= '0;
      dword_valid <= 1'b0;
      dword <= '0;
      dword_k <= '0;
      received <= RX_NONE;
      is_align <= 1'b0;
      is_cont <= 1'b0;
    end else begin
      dword_valid <= 1'b0;
      if (starts_primitive || !second_half) begin
        low_word <= aligned_word;
        low_k <= aligned_k;
        second_half <= 1'b1;
      end else begin
        dword <= {aligned_word, low_word};
        dword_k <= {aligned_k, low_k};
        dword_valid <= 1'b1;
        second_half <= 1'b0;
        received <= assembled_line;
        is_align <= assembled_align;
        is_cont <= assembled_cont;
      end
    end
  end

  assign is_primitive = dword_k == 4'b0001;
  assign is_data = dword_k == 4'b0000;

  // frame tracking, CONT expansion and descrambling
  // Data after CONT is filler until the next primitive other than ALIGN.
  logic        in_frame;
  logic        continued;
  rx_line_t    line_state;
  logic [15:0] descrambler;
  logic        link_down;

  logic        event_valid;
  logic        event_line_change;
  rx_line_t    event_line;
  logic        event_start;
  logic        event_content;
  logic [31:0] event_data;
  logic        event_end;
  logic        event_abort;
  logic        event_violation;

  assign link_down = fifo_flushing || line_flushing;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_frame <= 1'b0;
      continued <= 1'b0;
      line_state <= RX_NONE;
      descrambler <= SCRAMBLE_SEED;
      event_valid <= 1'b0;
      event_line_change <= 1'b0;
      event_line <= RX_NONE;
      event_start <= 1'b0;
      event_content <= 1'b0;
      event_data <= '0;
      event_end <= 1'b0;
      event_abort <= 1'b0;
      event_violation <= 1'b0;
    end else begin
      event_valid <= 1'b0;
      event_line_change <= 1'b0;
      event_start <= 1'b0;
      event_content <= 1'b0;
      event_end <= 1'b0;
      event_abort <= 1'b0;
      event_violation <= 1'b0;

      if (link_down) begin
        // end the frame when either FIFO closes
        if (in_frame) begin
          event_valid <= 1'b1;
          event_abort <= 1'b1;
        end
        in_frame <= 1'b0;
        continued <= 1'b0;
        line_state <= RX_NONE;
      end else if (dword_valid) begin
        event_valid <= 1'b1;

        if (is_primitive && is_cont) begin
          continued <= 1'b1;
        end else if (is_primitive && !is_align) begin
          continued <= 1'b0;
          if (received != line_state) begin
            event_line_change <= 1'b1;
            event_line <= received;
            line_state <= received;
          end

          // frame boundaries
          case (received)
            RX_SOF: begin
              event_abort <= in_frame;
              event_start <= 1'b1;
              in_frame <= 1'b1;
              descrambler <= SCRAMBLE_SEED;
            end
            RX_EOF: begin
              event_end <= in_frame;
              in_frame <= 1'b0;
            end
            RX_HOLD, RX_HOLDA: ;
            default: begin
              event_abort <= in_frame;
              in_frame <= 1'b0;
            end
          endcase
        end else if (is_data) begin
          if (!continued && in_frame) begin
            event_content <= 1'b1;
            event_data <= dword ^ scramble_mask(descrambler);
            descrambler <= scramble_step(descrambler);
            if (line_state != RX_DATA) begin
              event_line_change <= 1'b1;
              event_line <= RX_DATA;
              line_state <= RX_DATA;
            end
          end
        end else if (!is_primitive) begin
          event_violation <= in_frame;
        end
      end
    end
  end

  // FIS checks, CRC and FIFO writes
  // The newest content dword is held back, because the dword before EOF is
  // the CRC. Every FIS that reaches the FIFO ends with a marker entry that
  // carries the verdict. Data needs two free places, so one is always left
  // for the marker.
  logic        held_valid;
  logic [31:0] held_data;
  logic        held_first;
  logic [31:0] crc;
  logic [11:0] content_count;
  logic [7:0]  fis_type;
  logic        fis_known;
  logic        fis_faulty;
  logic        fis_written;
  logic        room_for_data;
  logic [11:0] type_limit;
  logic        crc_good;
  logic        length_good;
  logic        verdict;

  assign room_for_data = fifo_ready && (fifo_level < 10'(FIFO_DEPTH - 1));
  assign type_limit = (fis_type == FIS_DATA) ? 12'(DATA_FIS_DWORDS) : 12'(REG_H2D_DWORDS);
  assign crc_good = crc == 32'd0;

  // content_count includes the CRC dword at EOF
  always_comb begin
    if (fis_type == FIS_DATA) length_good = content_count >= 12'd3 && content_count <= 12'(DATA_FIS_DWORDS + 1);
    else length_good = content_count == 12'(REG_H2D_DWORDS + 1);
  end

  assign verdict = crc_good && fis_known && length_good && !fis_faulty;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held_valid <= 1'b0;
      held_data <= '0;
      held_first <= 1'b0;
      crc <= CRC_SEED;
      content_count <= '0;
      fis_type <= '0;
      fis_known <= 1'b0;
      fis_faulty <= 1'b0;
      fis_written <= 1'b0;
      fifo_valid <= 1'b0;
      fifo_data <= '0;
      line_valid <= 1'b0;
      line_data <= '0;
    end else begin
      fifo_valid <= 1'b0;
      line_valid <= 1'b0;

      if (event_valid) begin

        // start a new FIS
        if (event_start) begin
          held_valid <= 1'b0;
          crc <= CRC_SEED;
          content_count <= '0;
          fis_known <= 1'b0;
          fis_faulty <= 1'b0;
          fis_written <= 1'b0;
        end

        // content dword
        if (event_content) begin
          crc <= crc_next(crc, event_data);
          if (content_count != 12'hFFF) content_count <= content_count + 1'b1;
          if (content_count == 12'd0) begin
            fis_type <= event_data[7:0];
            fis_known <= event_data[7:0] == FIS_DATA || event_data[7:0] == FIS_REG_H2D;
          end

          // pass on the dword held back
          if (held_valid && fis_known) begin
            if (room_for_data && content_count <= type_limit) begin
              fifo_valid <= 1'b1;
              fifo_data <= {held_first && fis_type == FIS_REG_H2D, 2'b00, held_first, held_data};
              fis_written <= 1'b1;
            end else begin
              fis_faulty <= 1'b1;
            end
          end
          held_valid <= 1'b1;
          held_data <= event_data;
          held_first <= content_count == 12'd0;
        end

        if (event_violation) fis_faulty <= 1'b1;

        // end marker: [7:0] type, [8] bad CRC, [9] other fault
        if (event_end || event_abort) begin
          held_valid <= 1'b0;
          if ((fis_written || !fis_known) && content_count != 12'd0 && fifo_ready) begin
            fifo_valid <= 1'b1;
            fifo_data <= {1'b0, event_end && verdict, 1'b1, 1'b0, 22'd0,
                          !(fis_known && length_good && !fis_faulty && event_end), !crc_good || event_abort,
                          fis_type};
          end
        end

        // line state to the link, with the verdict on EOF
        if (event_line_change && line_ready) begin
          line_valid <= 1'b1;
          line_data <= {2'b00, event_line == RX_EOF && verdict, event_line};
        end
      end
    end
  end

  // HOLD request with hysteresis
  logic [9:0] free_places;

  assign free_places = 10'(FIFO_DEPTH) - fifo_level;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) hold_request <= 1'b1;
    else if (fifo_flushing) hold_request <= 1'b1;
    else if (free_places < 10'(HOLD_FREE)) hold_request <= 1'b1;
    else if (free_places >= 10'(RESUME_FREE)) hold_request <= 1'b0;
  end

endmodule
