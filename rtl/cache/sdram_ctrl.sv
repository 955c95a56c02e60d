// SDRAM sequencer

module sdram_ctrl #(
  parameter int POWER_UP_CYCLES  = 25_000,
  parameter int REFRESH_INTERVAL = 960
) (
  input  logic        clk,
  input  logic        rst,
  output logic        ready,

  // map port: short requests, served ahead of a copy
  input  logic        map_valid,
  input  logic        map_write,
  input  logic [1:0]  map_bank,
  input  logic [12:0] map_row,
  input  logic [8:0]  map_column,
  input  logic [6:0]  map_bursts,
  output logic        map_taken,
  output logic        map_done,
  input  logic [63:0] map_wr_word,
  input  logic [31:0] map_wr_masks,
  output logic        map_rd_valid,

  // copy port: one row of up to 64 bursts, closed and reopened around map
  // requests and refreshes
  input  logic        copy_valid,
  input  logic        copy_write,
  input  logic [1:0]  copy_bank,
  input  logic [12:0] copy_row,
  input  logic [8:0]  copy_column,
  input  logic [6:0]  copy_bursts,
  output logic        copy_taken,
  output logic        copy_done,
  input  logic        copy_cancel,
  input  logic        copy_wr_ready,
  input  logic [63:0] copy_wr_word,
  input  logic [31:0] copy_wr_masks,
  output logic        copy_word_taken,
  input  logic        copy_rd_ready,
  output logic        copy_rd_issue,
  output logic        copy_rd_valid,

  output logic [31:0] rd_data,

  // pad registers
  output logic        pad_cke,
  output logic [3:0]  pad_command,
  output logic [1:0]  pad_ba,
  output logic [12:0] pad_a,
  output logic [3:0]  pad_dqm,
  output logic [31:0] pad_dq_out,
  output logic        pad_dq_drive,
  input  logic [31:0] pad_dq_in
);

  // timing of the assumed part, in 8 ns cycles
  localparam int T_RCD = 3;
  localparam int T_RP  = 3;
  localparam int T_RAS = 6;
  localparam int T_RFC = 8;
  localparam int T_WR  = 2;
  localparam int T_MRD = 2;
  localparam int CAS_LATENCY = 3;
  localparam int INIT_REFRESHES = 8;
  localparam int BURST = 8;

  // Read data reaches the input registers CL + 1 cycles after the pad
  // register launches the READ, which is one cycle after pad_command.
  localparam int CAPTURE = CAS_LATENCY + 2;

  // burst length 8, sequential, CL3, burst writes
  localparam logic [12:0] MODE_REGISTER = 13'h033;

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  typedef enum logic [3:0] {
    S_POWER_UP,
    S_INIT_PRECHARGE,
    S_INIT_REFRESH,
    S_INIT_MODE,
    S_IDLE,
    S_ACTIVATE,
    S_BURST,
    S_DATA,
    S_RECOVER,
    S_PRECHARGE,
    S_REFRESH
  } seq_state_t;

  seq_state_t state;
  logic [14:0] power_count;
  logic        power_done;
  logic [3:0]  wait_count;
  logic [2:0]  active_count;
  logic        wait_zero;
  logic        active_zero;
  logic [3:0]  init_refreshes;

  // the start-up wait has a counter of its own, so that the command waits
  // compare four bits
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      power_count <= 15'(POWER_UP_CYCLES);
      power_done <= POWER_UP_CYCLES == 0;
    end else if (!power_done) begin
      power_count <= power_count - 15'd1;
      power_done <= power_count == 15'd1;
    end
  end

  // refresh bookkeeping
  logic [9:0]  refresh_timer;
  logic [3:0]  refresh_pending;
  logic        refresh_taken;
  logic        refresh_due;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      refresh_timer <= '0;
      refresh_pending <= '0;
    end else begin
      if (refresh_timer == 10'(REFRESH_INTERVAL - 1)) refresh_timer <= '0;
      else refresh_timer <= refresh_timer + 10'd1;

      if (refresh_timer == 10'(REFRESH_INTERVAL - 1) && !refresh_taken)
        refresh_pending <= refresh_pending + 4'd1;
      else if (refresh_taken && refresh_timer != 10'(REFRESH_INTERVAL - 1))
        refresh_pending <= refresh_pending - 4'd1;
    end
  end

  // A refresh takes eight cycles in S_REFRESH, so this flag a cycle late is
  // up to date again when S_IDLE looks at it after one.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) refresh_due <= 1'b0;
    else refresh_due <= refresh_pending != 0;
  end

  // The copy request keeps its place here while a map request or a refresh
  // has its row closed, and goes on from the next burst when it reopens.
  logic        copy_open;
  logic        copy_job_write;
  logic [1:0]  copy_job_bank;
  logic [12:0] copy_job_row;
  logic [8:0]  copy_job_column;
  logic [6:0]  copy_job_bursts;
  logic        copy_bursts_done;

  logic        map_job_write;
  logic [1:0]  map_job_bank;
  logic [8:0]  map_job_column;
  logic [6:0]  map_job_bursts;
  logic        map_bursts_done;

  // the row open belongs to the map port
  logic        serving_map;
  logic [2:0]  beat;
  logic        burst_write;

  // The map request is registered on the way in, to keep the pipeline's
  // request select out of the pad decision. A request is taken in S_IDLE and
  // reported a cycle later by a register. Its copy here is still up in the
  // cycle after the take, which S_IDLE never sees, because a taken request
  // leaves S_IDLE.
  logic        map_asked;
  logic        map_ask_write;
  logic [1:0]  map_ask_bank;
  logic [12:0] map_ask_row;
  logic [8:0]  map_ask_column;
  logic [6:0]  map_ask_bursts;
  logic [31:0] map_ask_masks;
  logic        map_take;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) map_asked <= 1'b0;
    else map_asked <= map_valid && !map_taken;
  end

  always_ff @(posedge clk) begin
    map_ask_write <= map_write;
    map_ask_bank <= map_bank;
    map_ask_row <= map_row;
    map_ask_column <= map_column;
    map_ask_bursts <= map_bursts;
    map_ask_masks <= map_wr_masks;
  end

  assign map_take = (state == S_IDLE) && map_asked && !refresh_due;

  // Every reason to close the row is a register, so that the burst decision
  // is a few gates on registers and the two readiness inputs.
  logic refresh_urgent;
  logic map_waiting;
  logic close_row;
  logic job_write;
  logic job_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      refresh_urgent <= 1'b0;
      map_waiting <= 1'b0;
    end else begin
      refresh_urgent <= refresh_pending >= 4'd2;
      map_waiting <= map_asked && !map_take;
    end
  end

  assign job_write = serving_map ? map_job_write : copy_job_write;
  assign close_row = serving_map ? map_bursts_done
                                 : (copy_bursts_done || copy_cancel || refresh_urgent || map_waiting);
  assign job_ready = serving_map || (copy_job_write ? copy_wr_ready : copy_rd_ready);

  // The burst decision is made a cycle ahead into registers. Its inputs
  // change only between bursts, and the copy port's readiness keeps a
  // margin for the cycle this adds.
  logic burst_ok;
  logic close_now;
  logic burst_go;
  logic read_now;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      burst_ok <= 1'b0;
      close_now <= 1'b0;
    end else begin
      burst_ok <= !close_row && job_ready;
      close_now <= close_row;
    end
  end

  assign burst_go = (state == S_BURST) && burst_ok;
  assign read_now = burst_go && !job_write;

  // A write burst takes a 64-bit word on every even beat and sends its high
  // half on the odd beat from a register. The copy port learns of each
  // word it gave a cycle later.
  logic        word_take;
  logic [31:0] word_high;

  assign word_take = (burst_go && job_write) || (state == S_DATA && burst_write && !beat[0]);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) copy_word_taken <= 1'b0;
    else copy_word_taken <= word_take && !serving_map;
  end

  // Write recovery runs from the last write word on the pins, which the
  // pad register shows a cycle later: T_WR - 1 more cycles to PRECHARGE.
  logic [1:0] write_hold;
  logic       write_recovered;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) write_hold <= '0;
    else if (pad_dq_drive) write_hold <= 2'(T_WR - 1);
    else if (write_hold != 0) write_hold <= write_hold - 2'd1;
  end

  assign write_recovered = write_hold == 0 && !pad_dq_drive;

  // each request names the masks of its eight words; beat is 0 in S_BURST
  logic [31:0] map_job_masks;
  logic [31:0] copy_job_masks;
  logic [63:0] job_wr_word;
  logic [31:0] job_wr_masks;
  logic [3:0]  job_wr_mask;

  assign job_wr_word = serving_map ? map_wr_word : copy_wr_word;
  assign job_wr_masks = serving_map ? map_job_masks : copy_job_masks;
  assign job_wr_mask = job_wr_masks[4 * beat +: 4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= S_POWER_UP;
      wait_count <= '0;
      wait_zero <= 1'b1;
      map_taken <= 1'b0;
      copy_taken <= 1'b0;
      active_count <= '0;
      active_zero <= 1'b1;
      init_refreshes <= '0;
      ready <= 1'b0;
      map_done <= 1'b0;
      copy_done <= 1'b0;
      refresh_taken <= 1'b0;
      serving_map <= 1'b0;
      copy_open <= 1'b0;
      copy_job_write <= 1'b0;
      copy_job_bank <= '0;
      copy_job_row <= '0;
      copy_job_column <= '0;
      copy_job_bursts <= '0;
      copy_job_masks <= '0;
      copy_bursts_done <= 1'b1;
      map_job_write <= 1'b0;
      map_job_bank <= '0;
      map_job_column <= '0;
      map_job_bursts <= '0;
      map_job_masks <= '0;
      map_bursts_done <= 1'b1;
      beat <= '0;
      burst_write <= 1'b0;
      pad_cke <= 1'b0;
      pad_command <= CMD_NOP;
      pad_ba <= '0;
      pad_a <= '0;
      pad_dqm <= '1;
      pad_dq_out <= '0;
      word_high <= '0;
      pad_dq_drive <= 1'b0;
    end else begin
      map_done <= 1'b0;
      copy_done <= 1'b0;
      map_taken <= 1'b0;
      copy_taken <= 1'b0;
      refresh_taken <= 1'b0;
      pad_cke <= 1'b1;
      pad_command <= CMD_NOP;
      pad_dq_drive <= 1'b0;
      pad_dqm <= '0;
      // Each timed command loads its wait from the pad register in the cycle
      // after it leaves, one cycle short, so that no state decision selects
      // a count. The branch that sends the command clears the zero flag.
      case (pad_command)
        CMD_ACTIVE: begin
          wait_count <= 4'(T_RCD - 2);
          wait_zero <= T_RCD == 2;
          active_count <= 3'(T_RAS - 2);
          active_zero <= T_RAS == 2;
        end
        CMD_PRECHARGE: begin
          wait_count <= 4'(T_RP - 2);
          wait_zero <= T_RP == 2;
        end
        CMD_REFRESH: begin
          wait_count <= 4'(T_RFC - 2);
          wait_zero <= T_RFC == 2;
        end
        CMD_MODE: begin
          wait_count <= 4'(T_MRD - 2);
          wait_zero <= T_MRD == 2;
        end
        default: begin
          if (!wait_zero) begin
            wait_count <= wait_count - 4'd1;
            wait_zero <= wait_count == 4'd1;
          end
        end
      endcase
      if (!active_zero && pad_command != CMD_ACTIVE) begin
        active_count <= active_count - 3'd1;
        active_zero <= active_count == 3'd1;
      end

      case (state)
        // power-up: NOP with CKE high, precharge all, refreshes, mode
        S_POWER_UP: begin
          pad_dqm <= '1;
          if (power_done) begin
            pad_command <= CMD_PRECHARGE;
            pad_a <= 13'h0400;
            wait_zero <= 1'b0;
            state <= S_INIT_PRECHARGE;
          end
        end

        S_INIT_PRECHARGE: begin
          pad_dqm <= '1;
          if (wait_zero) begin
            pad_command <= CMD_REFRESH;
            wait_zero <= 1'b0;
            init_refreshes <= 4'd1;
            state <= S_INIT_REFRESH;
          end
        end

        S_INIT_REFRESH: begin
          pad_dqm <= '1;
          if (wait_zero) begin
            if (init_refreshes == 4'(INIT_REFRESHES)) begin
              pad_command <= CMD_MODE;
              pad_ba <= '0;
              pad_a <= MODE_REGISTER;
              wait_zero <= 1'b0;
              state <= S_INIT_MODE;
            end else begin
              pad_command <= CMD_REFRESH;
              wait_zero <= 1'b0;
              init_refreshes <= init_refreshes + 4'd1;
            end
          end
        end

        S_INIT_MODE: begin
          if (wait_zero) begin
            ready <= 1'b1;
            state <= S_IDLE;
          end
        end

        // refresh first, then a map request, then the copy left open, then a
        // new copy
        S_IDLE: begin
          if (refresh_due) begin
            pad_command <= CMD_REFRESH;
            refresh_taken <= 1'b1;
            wait_zero <= 1'b0;
            state <= S_REFRESH;
          end else if (map_asked) begin
            map_taken <= 1'b1;
            serving_map <= 1'b1;
            map_job_write <= map_ask_write;
            map_job_bank <= map_ask_bank;
            map_job_column <= map_ask_column;
            map_job_bursts <= map_ask_bursts;
            map_job_masks <= map_ask_masks;
            map_bursts_done <= 1'b0;
            pad_command <= CMD_ACTIVE;
            pad_ba <= map_ask_bank;
            pad_a <= map_ask_row;
            wait_zero <= 1'b0;
            state <= S_ACTIVATE;
          end else if (copy_open && (copy_bursts_done || copy_cancel)) begin
            copy_open <= 1'b0;
            copy_done <= 1'b1;
          end else if (copy_open || copy_valid) begin
            serving_map <= 1'b0;
            if (!copy_open) begin
              copy_taken <= 1'b1;
              copy_open <= 1'b1;
              copy_job_write <= copy_write;
              copy_job_bank <= copy_bank;
              copy_job_row <= copy_row;
              copy_job_column <= copy_column;
              copy_job_bursts <= copy_bursts;
              copy_job_masks <= copy_wr_masks;
              copy_bursts_done <= 1'b0;
            end
            pad_command <= CMD_ACTIVE;
            pad_ba <= copy_open ? copy_job_bank : copy_bank;
            pad_a <= copy_open ? copy_job_row : copy_row;
            wait_zero <= 1'b0;
            state <= S_ACTIVATE;
          end
        end

        S_ACTIVATE: begin
          if (wait_zero) state <= S_BURST;
        end

        // start the next burst, wait for data or room, or close the row
        S_BURST: begin
          if (burst_go) begin
            pad_command <= job_write ? CMD_WRITE : CMD_READ;
            if (serving_map) begin
              pad_ba <= map_job_bank;
              pad_a <= {4'd0, map_job_column};
              map_job_column <= map_job_column + 9'(BURST);
              map_job_bursts <= map_job_bursts - 7'd1;
              map_bursts_done <= map_job_bursts == 7'd1;
            end else begin
              pad_ba <= copy_job_bank;
              pad_a <= {4'd0, copy_job_column};
              copy_job_column <= copy_job_column + 9'(BURST);
              copy_job_bursts <= copy_job_bursts - 7'd1;
              copy_bursts_done <= copy_job_bursts == 7'd1;
            end
            burst_write <= job_write;
            if (job_write) begin
              pad_dq_out <= job_wr_word[31:0];
              word_high <= job_wr_word[63:32];
              pad_dqm <= job_wr_mask;
              pad_dq_drive <= 1'b1;
            end
            beat <= 3'd1;
            state <= S_DATA;
          end else if (close_now) begin
            state <= S_RECOVER;
          end
        end

        S_DATA: begin
          if (burst_write) begin
            pad_dq_out <= beat[0] ? word_high : job_wr_word[31:0];
            if (!beat[0]) word_high <= job_wr_word[63:32];
            pad_dqm <= job_wr_mask;
            pad_dq_drive <= 1'b1;
          end
          beat <= beat + 3'd1;
          if (beat == 3'd7) state <= S_BURST;
        end

        // write recovery and tRAS, then close the row
        S_RECOVER: begin
          if (write_recovered && active_zero) begin
            pad_command <= CMD_PRECHARGE;
            pad_ba <= serving_map ? map_job_bank : copy_job_bank;
            pad_a <= 13'h0000;
            wait_zero <= 1'b0;
            state <= S_PRECHARGE;
          end
        end

        // a map request ends here; a copy ends in S_IDLE, which sees its
        // bursts done or its cancel
        S_PRECHARGE: begin
          if (wait_zero) begin
            if (serving_map) map_done <= 1'b1;
            serving_map <= 1'b0;
            state <= S_IDLE;
          end
        end

        S_REFRESH: begin
          if (wait_zero) state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // read data follows each READ by a fixed number of cycles, marked with
  // the port that issued it
  logic [CAPTURE + BURST - 1:0] read_line;
  logic [CAPTURE + BURST - 1:0] map_line;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_line <= '0;
      map_line <= '0;
      map_rd_valid <= 1'b0;
      copy_rd_valid <= 1'b0;
    end else begin
      read_line <= {read_line[CAPTURE + BURST - 2:0], read_now};
      map_line <= {map_line[CAPTURE + BURST - 2:0], read_now && serving_map};
      map_rd_valid <= |map_line[CAPTURE + BURST - 1:CAPTURE];
      copy_rd_valid <= |(read_line[CAPTURE + BURST - 1:CAPTURE] & ~map_line[CAPTURE + BURST - 1:CAPTURE]);
    end
  end

  always_ff @(posedge clk) rd_data <= pad_dq_in;

  // a READ is reported the cycle after it leaves, which is early enough
  assign copy_rd_issue = read_line[0] && !map_line[0];

endmodule
