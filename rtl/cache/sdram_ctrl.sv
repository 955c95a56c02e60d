// SDRAM sequencer

module sdram_ctrl #(
  parameter int POWER_UP_CYCLES  = 25_000,
  parameter int REFRESH_INTERVAL = 960
) (
  input  logic        clk,
  input  logic        rst,
  output logic        ready,

  // transfer request, one row, bursts of 8 words
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [1:0]  req_bank,
  input  logic [12:0] req_row,
  input  logic [8:0]  req_column,
  input  logic [6:0]  req_bursts,
  output logic        req_ready,
  output logic        req_done,
  input  logic        cancel,

  // write data, taken one word per cycle through a burst
  input  logic        wr_burst_ready,
  output logic        wr_take,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_mask,

  // read data
  input  logic        rd_burst_ready,
  output logic        rd_issue,
  output logic        rd_valid,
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
  logic [14:0] wait_count;
  logic [2:0]  active_count;
  logic        wait_zero;
  logic        active_zero;
  logic [3:0]  init_refreshes;

  // refresh bookkeeping
  logic [9:0]  refresh_timer;
  logic [3:0]  refresh_pending;
  logic        refresh_taken;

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

  // request being served
  logic        job_write;
  logic [1:0]  job_bank;
  logic [12:0] job_row;
  logic [8:0]  job_column;
  logic [6:0]  job_bursts;
  logic        job_open;
  logic        bursts_done;
  logic [2:0]  beat;
  logic        burst_write;

  // next burst can go now
  logic        burst_go;
  logic        must_close;

  // closing reasons from registers only, to keep the burst decision short
  logic refresh_urgent;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) refresh_urgent <= 1'b0;
    else refresh_urgent <= refresh_pending >= 4'd2;
  end

  assign must_close = bursts_done || cancel || refresh_urgent;
  assign burst_go = !must_close && (job_write ? wr_burst_ready : rd_burst_ready);

  assign wr_take = ((state == S_BURST) && burst_go && job_write) ||
                   ((state == S_DATA) && burst_write);
  logic read_now;

  assign read_now = (state == S_BURST) && burst_go && !job_write;
  assign req_ready = (state == S_IDLE) && req_valid && (refresh_pending == 0);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= S_POWER_UP;
      wait_count <= 15'(POWER_UP_CYCLES);
      wait_zero <= POWER_UP_CYCLES == 0;
      active_count <= '0;
      active_zero <= 1'b1;
      init_refreshes <= '0;
      ready <= 1'b0;
      req_done <= 1'b0;
      refresh_taken <= 1'b0;
      job_open <= 1'b0;
      job_write <= 1'b0;
      job_bank <= '0;
      job_row <= '0;
      job_column <= '0;
      job_bursts <= '0;
      bursts_done <= 1'b1;
      beat <= '0;
      burst_write <= 1'b0;
      pad_cke <= 1'b0;
      pad_command <= CMD_NOP;
      pad_ba <= '0;
      pad_a <= '0;
      pad_dqm <= '1;
      pad_dq_out <= '0;
      pad_dq_drive <= 1'b0;
    end else begin
      req_done <= 1'b0;
      refresh_taken <= 1'b0;
      pad_cke <= 1'b1;
      pad_command <= CMD_NOP;
      pad_dq_drive <= 1'b0;
      pad_dqm <= '0;
      // the counts being zero are kept in registers, so that no state
      // decision waits for a 15-bit compare
      if (!wait_zero) begin
        wait_count <= wait_count - 15'd1;
        wait_zero <= wait_count == 15'd1;
      end
      if (!active_zero) begin
        active_count <= active_count - 3'd1;
        active_zero <= active_count == 3'd1;
      end

      case (state)
        // power-up: NOP with CKE high, precharge all, refreshes, mode
        S_POWER_UP: begin
          pad_dqm <= '1;
          if (wait_zero) begin
            pad_command <= CMD_PRECHARGE;
            pad_a <= 13'h0400;
            wait_count <= 15'(T_RP - 1);
            wait_zero <= 15'(T_RP - 1) == 15'd0;
            state <= S_INIT_PRECHARGE;
          end
        end

        S_INIT_PRECHARGE: begin
          pad_dqm <= '1;
          if (wait_zero) begin
            pad_command <= CMD_REFRESH;
            wait_count <= 15'(T_RFC - 1);
            wait_zero <= 15'(T_RFC - 1) == 15'd0;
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
              wait_count <= 15'(T_MRD - 1);
              wait_zero <= 15'(T_MRD - 1) == 15'd0;
              state <= S_INIT_MODE;
            end else begin
              pad_command <= CMD_REFRESH;
              wait_count <= 15'(T_RFC - 1);
              wait_zero <= 15'(T_RFC - 1) == 15'd0;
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

        // refresh first, then take a request
        S_IDLE: begin
          if (refresh_pending != 0) begin
            pad_command <= CMD_REFRESH;
            refresh_taken <= 1'b1;
            wait_count <= 15'(T_RFC - 1);
            wait_zero <= 15'(T_RFC - 1) == 15'd0;
            state <= S_REFRESH;
          end else if (req_valid) begin
            job_write <= req_write;
            job_bank <= req_bank;
            job_row <= req_row;
            job_column <= req_column;
            job_bursts <= req_bursts;
            bursts_done <= 1'b0;
            job_open <= 1'b1;
            pad_command <= CMD_ACTIVE;
            pad_ba <= req_bank;
            pad_a <= req_row;
            wait_count <= 15'(T_RCD - 1);
            wait_zero <= 15'(T_RCD - 1) == 15'd0;
            active_count <= 3'(T_RAS - 1);
            active_zero <= T_RAS == 1;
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
            pad_ba <= job_bank;
            pad_a <= {4'd0, job_column};
            job_column <= job_column + 9'(BURST);
            job_bursts <= job_bursts - 7'd1;
            bursts_done <= job_bursts == 7'd1;
            burst_write <= job_write;
            if (job_write) begin
              pad_dq_out <= wr_data;
              pad_dqm <= wr_mask;
              pad_dq_drive <= 1'b1;
            end
            beat <= 3'd1;
            state <= S_DATA;
          end else if (must_close) begin
            wait_count <= job_write ? 15'(T_WR - 1) : 15'd0;
            wait_zero <= !job_write || T_WR == 1;
            state <= S_RECOVER;
          end
        end

        S_DATA: begin
          if (burst_write) begin
            pad_dq_out <= wr_data;
            pad_dqm <= wr_mask;
            pad_dq_drive <= 1'b1;
          end
          beat <= beat + 3'd1;
          if (beat == 3'd7) state <= S_BURST;
        end

        // write recovery and tRAS, then close the row
        S_RECOVER: begin
          if (wait_zero && active_zero) begin
            pad_command <= CMD_PRECHARGE;
            pad_ba <= job_bank;
            pad_a <= 13'h0000;
            wait_count <= 15'(T_RP - 1);
            wait_zero <= 15'(T_RP - 1) == 15'd0;
            state <= S_PRECHARGE;
          end
        end

        S_PRECHARGE: begin
          if (wait_zero) begin
            if (!bursts_done && !cancel) begin
              // reopen after the refresh that closed the row
              pad_command <= CMD_REFRESH;
              refresh_taken <= 1'b1;
              wait_count <= 15'(T_RFC - 1);
              wait_zero <= 15'(T_RFC - 1) == 15'd0;
              state <= S_REFRESH;
            end else begin
              job_open <= 1'b0;
              req_done <= 1'b1;
              state <= S_IDLE;
            end
          end
        end

        S_REFRESH: begin
          if (wait_zero) begin
            if (job_open) begin
              pad_command <= CMD_ACTIVE;
              pad_ba <= job_bank;
              pad_a <= job_row;
              wait_count <= 15'(T_RCD - 1);
              wait_zero <= 15'(T_RCD - 1) == 15'd0;
              active_count <= 3'(T_RAS - 1);
              active_zero <= T_RAS == 1;
              state <= S_ACTIVATE;
            end else begin
              state <= S_IDLE;
            end
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // read data follows each READ by a fixed number of cycles
  logic [CAPTURE + BURST - 1:0] read_line;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_line <= '0;
      rd_valid <= 1'b0;
    end else begin
      read_line <= {read_line[CAPTURE + BURST - 2:0], read_now};
      rd_valid <= |read_line[CAPTURE + BURST - 1:CAPTURE];
    end
  end

  always_ff @(posedge clk) rd_data <= pad_dq_in;

  // a READ is reported the cycle after it leaves, which is early enough
  assign rd_issue = read_line[0];

endmodule
