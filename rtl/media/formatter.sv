// Formatter and channel port

module formatter
  import hdc_pkg::*;
(
  input  logic        clk_nrz,
  input  logic        rst_nrz,

  // channel data port
  input  logic [7:0]  nrz_rd,
  output logic [7:0]  nrz_wr,
  output logic        read_gate,
  output logic        write_gate,
  input  logic        sector_pulse,
  input  logic        index_pulse,
  input  logic        chan_ready,
  input  logic        chan_fault,

  // decoder page
  output logic        page_wr_en,
  output logic [12:0] page_wr_index,
  output logic [7:0]  page_wr_data,
  output logic        page_commit,
  input  logic        page_available,

  // encoder page
  input  logic        enc_page_ready,
  output logic [12:0] enc_rd_index,
  input  logic [7:0]  enc_rd_data,
  output logic        enc_page_release,

  // commands and status, core90
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        cmd_valid,
  input  format_cmd_t cmd,
  output logic        cmd_ready,
  output logic        sts_valid,
  output format_sts_t sts,
  input  logic        sts_ready
);

  localparam int PREAMBLE_BYTES = 16;
  localparam int SYNC_BYTES = 4;
  localparam int PAD_BYTES = 4;
  localparam int WRITE_BYTES = PREAMBLE_BYTES + SYNC_BYTES + STREAM_BYTES + PAD_BYTES;
  localparam int SOURCE_INDEX = STREAM_BYTES;
  localparam int SHADOW_DEPTH = 16;
  localparam int DOWN_CYCLES = 32;
  localparam int PULSE_TIMEOUT_LOG2 = 16;

  // Sync search. A mark whose last byte reaches the pins in byte time k after
  // read_gate rises there is seen with search_count = k + SEARCH_DELAY.
  localparam int SEARCH_DELAY = 6;
  localparam int SEARCH_WINDOW = 64;

  // Encoder page read latency is 2, so the write path asks 2 bytes ahead.
  localparam int ENC_LATENCY = 2;
  localparam int STREAM_START = PREAMBLE_BYTES + SYNC_BYTES;

  typedef struct packed {
    logic [7:0]  source;
    media_op_t   op;
    logic [47:0] lba;
  } fmt_entry_t;

  typedef struct packed {
    media_op_t   op;
    logic [47:0] lba;
  } shadow_entry_t;

  // core90 side

  logic        cmd_fifo_ready;
  logic        cmd_flushing_core;
  logic        cmd_flushing_nrz;
  logic        cmd_avail;
  fmt_entry_t  cmd_entry;
  logic        cmd_take;
  logic        cmd_push;
  fmt_entry_t  cmd_push_entry;

  logic        sts_avail;
  format_sts_t sts_fifo_data;
  logic        sts_flushing_core;
  logic        sts_take;
  logic        sts_fifo_ready;
  logic        sts_flushing_nrz;
  logic        sts_push;
  format_sts_t sts_push_entry;

  logic [3:0]  cmd_wr_level;
  logic [3:0]  cmd_rd_level;
  logic [3:0]  sts_wr_level;
  logic [3:0]  sts_rd_level;

  async_fifo #(.WIDTH($bits(fmt_entry_t)), .DEPTH_LOG2(3)) u_cmd_fifo (
    .wr_clk      (clk_core),
    .wr_rst      (rst_core),
    .wr_valid    (cmd_push),
    .wr_data     (cmd_push_entry),
    .wr_ready    (cmd_fifo_ready),
    .wr_level    (cmd_wr_level),
    .wr_flushing (cmd_flushing_core),
    .rd_clk      (clk_nrz),
    .rd_rst      (rst_nrz),
    .rd_valid    (cmd_avail),
    .rd_data     (cmd_entry),
    .rd_ready    (cmd_take),
    .rd_level    (cmd_rd_level),
    .rd_flushing (cmd_flushing_nrz)
  );

  async_fifo #(.WIDTH($bits(format_sts_t)), .DEPTH_LOG2(3)) u_sts_fifo (
    .wr_clk      (clk_nrz),
    .wr_rst      (rst_nrz),
    .wr_valid    (sts_push),
    .wr_data     (sts_push_entry),
    .wr_ready    (sts_fifo_ready),
    .wr_level    (sts_wr_level),
    .wr_flushing (sts_flushing_nrz),
    .rd_clk      (clk_core),
    .rd_rst      (rst_core),
    .rd_valid    (sts_avail),
    .rd_data     (sts_fifo_data),
    .rd_ready    (sts_take),
    .rd_level    (sts_rd_level),
    .rd_flushing (sts_flushing_core)
  );

  // verilator lint_off UNUSEDSIGNAL
  // The shadow queue counts outstanding commands, and the nrz side sees a
  // flush through its job reset, so these FIFO outputs are not needed.
  logic unused_fifo;
  assign unused_fifo = ^{cmd_wr_level, cmd_rd_level, sts_wr_level, sts_rd_level,
                         sts_flushing_nrz};
  // verilator lint_on UNUSEDSIGNAL

  // Every accepted command is kept in the shadow queue until its status is
  // delivered. A flush of either FIFO loses the commands and statuses inside,
  // so the remaining shadow entries are answered ABORTED from here.
  shadow_entry_t shadow [SHADOW_DEPTH];
  shadow_entry_t shadow_in;
  shadow_entry_t shadow_out;
  logic [3:0]  shadow_head;
  logic [3:0]  shadow_tail;
  logic [4:0]  shadow_count;
  logic        shadow_full;
  logic        shadow_pop;
  logic        flushing;
  logic        drain;
  logic [5:0]  down_count;
  logic        nrz_down;
  logic [7:0]  write_source;
  logic        accept;

  assign shadow_in.op  = cmd.op;
  assign shadow_in.lba = cmd.lba;
  assign shadow_out    = shadow[shadow_head];
  assign flushing    = cmd_flushing_core || sts_flushing_core;
  logic [4:0]  shadow_count_next;

  assign shadow_count_next = shadow_count + 5'(accept) - 5'(shadow_pop);

  // An accepted command waits one cycle or more in a register before the
  // FIFO, which keeps the FIFO's ready path out of the shadow counters. While
  // the nrz side stays down, commands are taken and answered ABORTED.
  logic cmd_held;

  assign cmd_ready = !rst_core && !shadow_full && (drain ? nrz_down : !cmd_held);
  assign accept    = cmd_valid && cmd_ready;
  assign cmd_push  = cmd_held && !drain && cmd_fifo_ready;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      cmd_held <= 1'b0;
    end else if (accept && !drain) begin
      cmd_held                <= 1'b1;
      cmd_push_entry.source   <= write_source;
      cmd_push_entry.op       <= cmd.op;
      cmd_push_entry.lba      <= cmd.lba;
    end else if (cmd_push || drain) begin
      cmd_held <= 1'b0;
    end
  end

  // status output register
  logic status_load;

  assign status_load = !sts_valid || sts_ready;
  assign shadow_pop  = status_load && (shadow_count != 5'd0) && (drain || sts_avail);
  assign sts_take    = status_load && !drain && sts_avail;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      shadow_head    <= '0;
      shadow_tail    <= '0;
      shadow_count   <= '0;
      drain          <= 1'b1;
      down_count     <= '0;
      nrz_down       <= 1'b0;
      shadow_full    <= 1'b0;
      write_source   <= '0;
      sts_valid      <= 1'b0;
      sts            <= '0;
    end else begin
      // watch for a flush of either crossing
      if (flushing) begin
        drain <= 1'b1;
        if (down_count == 6'(DOWN_CYCLES - 1)) nrz_down <= 1'b1;
        else down_count <= down_count + 1'b1;
      end else begin
        down_count <= '0;
        nrz_down   <= 1'b0;
        if (shadow_count == 5'd0) drain <= 1'b0;
      end

      // queue accepted commands
      if (accept) begin
        shadow_tail <= shadow_tail + 1'b1;
        if (cmd.op == MEDIA_WRITE) write_source <= write_source + 1'b1;
      end
      shadow_count <= shadow_count_next;
      shadow_full  <= (shadow_count_next == 5'(SHADOW_DEPTH));

      // deliver one status per command
      if (status_load) sts_valid <= 1'b0;
      if (shadow_pop) begin
        shadow_head <= shadow_head + 1'b1;
        sts_valid   <= 1'b1;
        if (drain) begin
          sts.op     <= shadow_out.op;
          sts.status <= FORMAT_ABORTED;
          sts.lba    <= shadow_out.lba;
        end else begin
          sts <= sts_fifo_data;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept) shadow[shadow_tail] <= shadow_in;
  end

  // nrz side

  // A core90 reset flushes both FIFOs, so the job in progress has no owner
  // left. The job logic therefore resets with either domain, the position
  // with nrz alone. The command FIFO's nrz-side flush is that reset, and it
  // takes a core90 reset at an nrz edge.
  logic job_rst;

  assign job_rst = cmd_flushing_nrz;

  // pad registers, placed in the IOLOGIC of each pin
  (* syn_useioff *) logic [7:0] nrz_rd_pad;
  (* syn_useioff *) logic [7:0] nrz_wr_pad;
  (* syn_useioff *) logic       read_gate_pad;
  (* syn_useioff *) logic       write_gate_pad;

  logic [7:0] wr_byte;
  logic       wr_gate;
  logic       rd_gate;

  // Sample the read byte on the falling edge, for the same clock insertion
  // as the PHY's receive word. rx_byte takes it directly, and the routed
  // delay of that half-period path is checked by tools/check_half_cycle.py.
  always_ff @(negedge clk_nrz) begin
    nrz_rd_pad <= nrz_rd;
  end

  always_ff @(posedge clk_nrz or posedge job_rst) begin
    if (job_rst) begin
      nrz_wr_pad     <= '0;
      read_gate_pad  <= 1'b0;
      write_gate_pad <= 1'b0;
    end else begin
      nrz_wr_pad     <= wr_byte;
      read_gate_pad  <= rd_gate;
      write_gate_pad <= wr_gate;
    end
  end

  assign nrz_wr     = nrz_wr_pad;
  assign read_gate  = read_gate_pad;
  assign write_gate = write_gate_pad;

  // status pins are asynchronous to the NRZ clock
  logic pulse_sync;
  logic ready_sync;
  logic fault_sync;
  logic index_sync;

  cdc_sync #(.WIDTH(4)) u_pins (
    .clk      (clk_nrz),
    .rst      (rst_nrz),
    .async_in ({sector_pulse, index_pulse, chan_ready, chan_fault}),
    .sync_out ({pulse_sync, index_sync, ready_sync, fault_sync})
  );

  logic pulse_last;
  logic pulse_edge;
  logic index_last;
  logic index_edge;

  always_ff @(posedge clk_nrz or posedge rst_nrz) begin
    if (rst_nrz) begin
      pulse_last <= 1'b0;
      index_last <= 1'b0;
    end else begin
      pulse_last <= pulse_sync;
      index_last <= index_sync;
    end
  end

  assign pulse_edge = pulse_sync && !pulse_last;
  assign index_edge = index_sync && !index_last;

  // receive pipeline and sync mark distance
  logic [7:0] rx_byte;
  logic [7:0] rx_d1;
  logic [7:0] rx_d2;
  logic [7:0] rx_d3;
  logic [3:0] byte_distance [4];
  logic       sync_match;

  function automatic logic [3:0] popcount8(input logic [7:0] value);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 8; i++) count = count + 4'(value[i]);
    return count;
  endfunction

  always_ff @(posedge clk_nrz) begin
    rx_byte <= nrz_rd_pad;
    rx_d1   <= rx_byte;
    rx_d2   <= rx_d1;
    rx_d3   <= rx_d2;

    // first mark byte is the oldest
    byte_distance[0] <= popcount8(rx_d3 ^ SYNC_MARK[31:24]);
    byte_distance[1] <= popcount8(rx_d2 ^ SYNC_MARK[23:16]);
    byte_distance[2] <= popcount8(rx_d1 ^ SYNC_MARK[15:8]);
    byte_distance[3] <= popcount8(rx_byte ^ SYNC_MARK[7:0]);
    sync_match <= (6'(byte_distance[0]) + 6'(byte_distance[1]) + 6'(byte_distance[2])
                   + 6'(byte_distance[3])) <= 6'(SYNC_MAX_BIT_ERRORS);
  end

  // sector sequencer
  typedef enum logic [3:0] {
    FMT_IDLE,
    FMT_DECIDE,
    FMT_WAIT,
    FMT_SEARCH,
    FMT_READ,
    FMT_READ_PAD,
    FMT_WRITE,
    FMT_REPORT
  } fmt_state_t;

  typedef enum logic [1:0] {
    PAGE_UNKNOWN,
    PAGE_READING,
    PAGE_KNOWN,
    PAGE_SETTLE
  } page_check_t;

  fmt_state_t  state;
  fmt_entry_t  job;
  format_status_t result;
  logic [47:0] position;
  logic        position_valid;
  logic        at_target;
  logic        passed;
  logic [PULSE_TIMEOUT_LOG2-1:0] pulse_timer;
  logic        pulse_timeout;
  logic [1:0]  revolutions;
  logic [6:0]  search_count;
  logic [12:0] byte_count;
  logic        active;
  logic        release_page;

  // encoder page check
  page_check_t page_check;
  logic [1:0]  check_timer;
  logic [7:0]  page_source;
  logic [7:0]  expect_source;
  logic        expect_valid;
  logic [7:0]  source_gap;
  logic        page_stale;
  logic        page_match;

  assign cmd_take = (state == FMT_IDLE) && cmd_avail;
  assign sts_push = (state == FMT_REPORT) && sts_fifo_ready;
  assign active   = (state == FMT_SEARCH) || (state == FMT_READ) || (state == FMT_READ_PAD)
                    || (state == FMT_WRITE);
  assign pulse_timeout = &pulse_timer;

  always_comb begin
    sts_push_entry.op     = job.op;
    sts_push_entry.status = result;
    sts_push_entry.lba    = job.lba;
  end

  // position tracking
  always_ff @(posedge clk_nrz or posedge rst_nrz) begin
    if (rst_nrz) begin
      position       <= '0;
      position_valid <= 1'b0;
    end else if (cmd_take && cmd_entry.op == MEDIA_SET_POSITION) begin
      position       <= cmd_entry.lba;
      position_valid <= 1'b1;
    end else if (pulse_edge) begin
      position <= position + 1'b1;
    end
  end

  assign passed = (job.lba < position);

  always_ff @(posedge clk_nrz) begin
    at_target <= (position == job.lba);
  end

  always_ff @(posedge clk_nrz or posedge job_rst) begin
    if (job_rst) begin
      state        <= FMT_IDLE;
      job          <= '0;
      result       <= FORMAT_OK;
      pulse_timer  <= '0;
      revolutions  <= '0;
      search_count <= '0;
      byte_count   <= '0;
      release_page <= 1'b0;
      page_commit  <= 1'b0;
    end else begin
      release_page <= 1'b0;
      page_commit  <= 1'b0;

      if (pulse_edge || state != FMT_WAIT) pulse_timer <= '0;
      else if (!pulse_timeout) pulse_timer <= pulse_timer + 1'b1;

      if (state != FMT_WAIT) revolutions <= '0;
      else if (index_edge && revolutions != 2'd2) revolutions <= revolutions + 1'b1;

      case (state)
        FMT_IDLE: begin
          if (cmd_take) begin
            job   <= cmd_entry;
            state <= FMT_DECIDE;
          end
        end

        // one cycle for at_target to follow the new job
        FMT_DECIDE: begin
          if (job.op == MEDIA_SET_POSITION) begin
            result <= FORMAT_OK;
            state  <= FMT_REPORT;
          end else if (!position_valid || job.op == MEDIA_NONE) begin
            result <= FORMAT_NOT_READY;
            state  <= FMT_REPORT;
          end else if (passed) begin
            result <= FORMAT_MISSED;
            state  <= FMT_REPORT;
          end else begin
            state <= FMT_WAIT;
          end
        end

        // A target not reached within a revolution is not on this track.
        FMT_WAIT: begin
          if (fault_sync || pulse_timeout) begin
            result <= FORMAT_FAULT;
            state  <= FMT_REPORT;
          end else if (revolutions == 2'd2) begin
            result <= FORMAT_MISSED;
            state  <= FMT_REPORT;
          end else if (pulse_edge && at_target) begin
            if (!ready_sync) begin
              result <= FORMAT_NOT_READY;
              state  <= FMT_REPORT;
            end else if (job.op == MEDIA_READ) begin
              if (page_available) begin
                search_count <= '0;
                state        <= FMT_SEARCH;
              end else begin
                result <= FORMAT_NOT_READY;
                state  <= FMT_REPORT;
              end
            end else begin
              if (page_match) begin
                byte_count <= '0;
                state      <= FMT_WRITE;
              end else begin
                result <= FORMAT_NOT_READY;
                state  <= FMT_REPORT;
              end
            end
          end
        end

        FMT_SEARCH: begin
          search_count <= search_count + 1'b1;
          if (sync_match && search_count >= 7'(SEARCH_DELAY)) begin
            byte_count <= 13'd1;
            state      <= FMT_READ;
          end else if (search_count == 7'(SEARCH_DELAY + SEARCH_WINDOW - 1)) begin
            result <= FORMAT_NO_SYNC;
            state  <= FMT_REPORT;
          end
        end

        FMT_READ: begin
          byte_count <= byte_count + 1'b1;
          if (byte_count == 13'(STREAM_BYTES - 1)) begin
            byte_count <= '0;
            state      <= FMT_READ_PAD;
          end
        end

        FMT_READ_PAD: begin
          byte_count <= byte_count + 1'b1;
          if (byte_count == 13'(PAD_BYTES - 1)) begin
            page_commit <= 1'b1;
            result      <= FORMAT_OK;
            state       <= FMT_REPORT;
          end
        end

        FMT_WRITE: begin
          byte_count <= byte_count + 1'b1;
          if (byte_count == 13'(WRITE_BYTES - 1)) begin
            release_page <= 1'b1;
            result       <= FORMAT_OK;
            state        <= FMT_REPORT;
          end
        end

        FMT_REPORT: begin
          if (sts_push) state <= FMT_IDLE;
        end

        default: state <= FMT_IDLE;
      endcase

      // a channel fault cuts the sector at once
      if (active && fault_sync) begin
        result       <= FORMAT_FAULT;
        state        <= FMT_REPORT;
        page_commit  <= 1'b0;
        release_page <= (state == FMT_WRITE);
      end
    end
  end

  // read gate, registered like the write gate so both rise together
  always_ff @(posedge clk_nrz or posedge job_rst) begin
    if (job_rst) rd_gate <= 1'b0;
    else rd_gate <= ((state == FMT_SEARCH) || (state == FMT_READ) || (state == FMT_READ_PAD))
                    && !fault_sync;
  end

  // decoder page writes, byte 0 is the one right after the mark
  always_ff @(posedge clk_nrz or posedge job_rst) begin
    if (job_rst) begin
      page_wr_en <= 1'b0;
    end else begin
      page_wr_en <= ((state == FMT_SEARCH) && sync_match && search_count >= 7'(SEARCH_DELAY))
                    || (state == FMT_READ);
    end
  end

  always_ff @(posedge clk_nrz) begin
    page_wr_index <= (state == FMT_READ) ? byte_count : 13'd0;
    page_wr_data  <= rx_d1;
  end

  // write stream
  always_ff @(posedge clk_nrz or posedge job_rst) begin
    if (job_rst) begin
      wr_gate <= 1'b0;
      wr_byte <= '0;
    end else begin
      wr_gate <= (state == FMT_WRITE) && !fault_sync;
      if (state != FMT_WRITE || byte_count < 13'(PREAMBLE_BYTES)) begin
        wr_byte <= 8'h00;
      end else if (byte_count < 13'(STREAM_START)) begin
        case (byte_count[1:0])
          2'd0:    wr_byte <= SYNC_MARK[31:24];
          2'd1:    wr_byte <= SYNC_MARK[23:16];
          2'd2:    wr_byte <= SYNC_MARK[15:8];
          default: wr_byte <= SYNC_MARK[7:0];
        endcase
      end else if (byte_count < 13'(STREAM_START + STREAM_BYTES)) begin
        wr_byte <= enc_rd_data;
      end else begin
        wr_byte <= 8'h00;
      end
    end
  end

  // encoder page address, ahead of the stream by the read latency
  always_ff @(posedge clk_nrz) begin
    if (state == FMT_WRITE && byte_count >= 13'(STREAM_START - ENC_LATENCY - 1))
      enc_rd_index <= byte_count - 13'(STREAM_START - ENC_LATENCY - 1);
    else if (state == FMT_WRITE)
      enc_rd_index <= '0;
    else
      enc_rd_index <= 13'(SOURCE_INDEX);
  end

  // Encoder page check. Each page carries the number of the source it was
  // encoded from, and each WRITE the number of its own source. Pages older
  // than the current WRITE belong to WRITEs that already failed, and are
  // released here so they never reach the media.
  assign source_gap   = expect_source - page_source;
  assign page_stale   = expect_valid && (source_gap != 8'd0) && !source_gap[7];
  assign page_match   = enc_page_ready && (page_check == PAGE_KNOWN)
                        && (page_source == job.source);

  always_ff @(posedge clk_nrz or posedge job_rst) begin
    if (job_rst) begin
      page_check       <= PAGE_UNKNOWN;
      check_timer      <= '0;
      page_source    <= '0;
      expect_source  <= '0;
      expect_valid     <= 1'b0;
      enc_page_release <= 1'b0;
    end else begin
      enc_page_release <= 1'b0;

      if (cmd_take && cmd_entry.op == MEDIA_WRITE) begin
        expect_source <= cmd_entry.source;
        expect_valid    <= 1'b1;
      end else if (state == FMT_REPORT && job.op == MEDIA_WRITE) begin
        expect_source <= job.source + 1'b1;
      end

      case (page_check)
        PAGE_UNKNOWN: begin
          check_timer <= '0;
          if (enc_page_ready && state != FMT_WRITE) page_check <= PAGE_READING;
        end

        // the index has been at SOURCE_INDEX for a cycle already
        PAGE_READING: begin
          check_timer <= check_timer + 1'b1;
          if (check_timer == 2'(ENC_LATENCY)) begin
            page_source <= enc_rd_data;
            page_check    <= PAGE_KNOWN;
          end
        end

        PAGE_KNOWN: begin
          if (release_page) begin
            enc_page_release <= 1'b1;
            check_timer      <= '0;
            page_check       <= PAGE_SETTLE;
          end else if (page_stale && state != FMT_WRITE) begin
            enc_page_release <= 1'b1;
            check_timer      <= '0;
            page_check       <= PAGE_SETTLE;
          end
        end

        // page_ready follows a release one cycle later
        PAGE_SETTLE: begin
          check_timer <= check_timer + 1'b1;
          if (check_timer == 2'd1) page_check <= PAGE_UNKNOWN;
        end

        default: page_check <= PAGE_UNKNOWN;
      endcase

      if (!enc_page_ready && page_check != PAGE_SETTLE) page_check <= PAGE_UNKNOWN;
    end
  end

endmodule
