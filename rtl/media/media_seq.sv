// Media sequencer

module media_seq
  import hdc_pkg::*;
#(
  parameter int ACTUATOR = 0
) (
  input  logic        clk,
  input  logic        rst,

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

  // buffer slot pool
  output logic        buf_alloc_req,
  input  logic        buf_alloc_gnt,
  input  logic [4:0]  buf_alloc_slot,
  output logic        buf_release_req,
  output logic [4:0]  buf_release_slot,

  // cache controller
  output logic        cache_cmd_valid,
  output cache_cmd_t  cache_cmd,
  input  logic        cache_cmd_ready,
  input  logic        cache_rsp_valid,
  input  cache_rsp_t  cache_rsp,

  // decoder
  output logic        dec_dest_valid,
  output logic [4:0]  dec_dest_slot,
  output logic [47:0] dec_dest_lba,
  input  logic        dec_dest_ready,
  input  logic        dec_done_valid,
  input  logic [15:0] dec_done_status,
  output logic        dec_done_ready,

  // encoder
  output logic        enc_src_valid,
  output logic [4:0]  enc_src_slot,
  input  logic        enc_src_ready,
  input  logic        enc_src_done,

  // formatter
  output logic        fmt_cmd_valid,
  output format_cmd_t fmt_cmd,
  input  logic        fmt_cmd_ready,
  input  logic        fmt_sts_valid,
  input  format_sts_t fmt_sts,
  output logic        fmt_sts_ready,

  // recovery epoch and channel state
  input  logic [EPOCH_BITS-1:0] epoch,
  input  logic        chan_ready,
  input  logic        chan_fault,
  input  logic        rst_nrz,

  // channel serial port and control pins
  output logic        ser_clk,
  output logic        ser_cs_n,
  output logic        ser_mosi,
  input  logic        ser_miso,
  output logic        chan_reset_n
);

  localparam int JOB_WORDS = 3;
  localparam int JOB_DEPTH_LOG2 = 4;
  localparam int JOB_DEPTH = 1 << JOB_DEPTH_LOG2;
  localparam int STAGE_RETRIES = 1024;
  localparam int RETRY_GAP = 64;
  localparam logic [3:0] EVENT_SOURCE = (ACTUATOR == 0) ? 4'(EVENT_MEDIA0) : 4'(EVENT_MEDIA1);
  localparam logic [3:0] EVENT_JOB_DONE = 4'd0;

  // register offsets
  localparam logic [15:0] REG_JOB             = 16'h0000;
  localparam logic [15:0] REG_JOB_SPACE       = 16'h0004;
  localparam logic [15:0] REG_POSITION_LOW    = 16'h0008;
  localparam logic [15:0] REG_POSITION_HIGH   = 16'h000C;
  localparam logic [15:0] REG_MEDIA_STATUS    = 16'h0010;
  localparam logic [15:0] REG_SERIAL_COMMAND  = 16'h0014;
  localparam logic [15:0] REG_SERIAL_STATUS   = 16'h0018;
  localparam logic [15:0] REG_CHANNEL_CONTROL = 16'h001C;
  localparam logic [15:0] REG_LAST_STATUS     = 16'h0020;

  typedef struct packed {
    logic                  write;
    logic [EPOCH_BITS-1:0] epoch;
    logic [7:0]            id;
    logic [47:0]           lba;
    logic [FRAME_BITS-1:0] frame;
  } job_t;

  typedef struct packed {
    job_t       job;
    logic [4:0] slot;
  } slot_job_t;

  typedef struct packed {
    logic       position;
    logic [3:0] generation;
    slot_job_t  entry;
  } issued_t;

  // job-done argument
  typedef struct packed {
    logic           refused;
    logic [8:0]     corrected;
    logic           mismatch;
    logic           uncorrectable;
    format_status_t status;
    logic [7:0]     id;
  } done_t;

  // requesters of the shared ports
  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_PREPARE,
    OWNER_STATUS,
    OWNER_DECODE
  } owner_t;

  // channel state

  logic ready_sync;
  logic fault_sync;
  logic nrz_rst_sync;

  cdc_sync #(.WIDTH(3), .RESET_VALUE(3'b001)) u_chan_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in ({chan_ready, chan_fault, rst_nrz}),
    .sync_out ({ready_sync, fault_sync, nrz_rst_sync})
  );

  // count the formatter's resets
  logic       nrz_rst_last;
  logic [3:0] nrz_generation;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      nrz_rst_last   <= 1'b1;
      nrz_generation <= '0;
    end else begin
      nrz_rst_last <= nrz_rst_sync;
      if (nrz_rst_sync && !nrz_rst_last) nrz_generation <= nrz_generation + 1'b1;
    end
  end

  // registers

  logic [15:0] job_word0;
  logic [31:0] job_word1;
  logic [1:0]  job_words;
  logic        job_push;
  job_t        job_push_data;
  logic        job_pop;
  job_t        job_head;
  logic        job_empty;
  logic        job_full;
  logic [JOB_DEPTH_LOG2:0] job_count;
  logic [5:0]  job_space;

  logic [31:0] position_low;
  logic [15:0] position_high;
  logic        position_pending;
  logic        position_sent;

  logic [23:0] serial_frame;
  logic        serial_start;
  logic        serial_busy;
  logic [15:0] serial_data;
  logic [7:0]  serial_divider;
  logic        channel_released;
  logic [15:0] last_status;
  logic        job_running;

  logic        access_write;
  logic        access_read;
  logic        word0_valid_op;

  logic        word_accept;

  assign access_write = reg_valid && reg_write;
  assign access_read  = reg_valid && !reg_write;
  assign word0_valid_op = (reg_wdata[31:28] == 4'(MEDIA_READ)) || (reg_wdata[31:28] == 4'(MEDIA_WRITE));

  always_comb begin
    job_push_data.write = (job_word0[15:12] == 4'(MEDIA_WRITE));
    job_push_data.epoch = job_word0[11:8];
    job_push_data.id    = job_word0[7:0];
    job_push_data.lba   = {reg_wdata[31:16], job_word1};
    job_push_data.frame = reg_wdata[FRAME_BITS-1:0];
  end

  assign word_accept = access_write && (reg_addr == REG_JOB) && (job_space != 6'd0)
                       && (job_words != 2'd0 || word0_valid_op);
  assign job_push = word_accept && (job_words == 2'd2);
  assign serial_start = access_write && (reg_addr == REG_SERIAL_COMMAND) && !serial_busy;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_ack          <= 1'b0;
      reg_error        <= 1'b0;
      reg_rdata        <= '0;
      job_word0        <= '0;
      job_word1        <= '0;
      job_words        <= '0;
      position_low     <= '0;
      position_high    <= '0;
      position_pending <= 1'b0;
      job_space        <= 6'(JOB_WORDS * JOB_DEPTH);
      serial_frame     <= '0;
      serial_divider   <= 8'd4;
      channel_released <= 1'b0;
    end else begin
      reg_ack   <= reg_valid;
      reg_error <= 1'b0;
      reg_rdata <= '0;

      if (position_sent) position_pending <= 1'b0;

      // free job words, three come back with every job taken
      job_space <= job_space - 6'(word_accept) + (job_pop ? 6'(JOB_WORDS) : 6'd0);

      // writes
      if (access_write) begin
        case (reg_addr)
          REG_JOB: begin
            if (!word_accept) begin
              reg_error <= 1'b1;
            end else begin
              case (job_words)
                2'd0:    job_word0 <= {reg_wdata[31:24], reg_wdata[7:0]};
                2'd1:    job_word1 <= reg_wdata;
                default: ;
              endcase
              job_words <= (job_words == 2'd2) ? 2'd0 : job_words + 1'b1;
            end
          end
          REG_POSITION_LOW: position_low <= reg_wdata;
          REG_POSITION_HIGH: begin
            position_high    <= reg_wdata[15:0];
            position_pending <= 1'b1;
          end
          REG_SERIAL_COMMAND: begin
            if (serial_busy) reg_error <= 1'b1;
            else serial_frame <= {reg_wdata[31:24], reg_wdata[15:0]};
          end
          REG_CHANNEL_CONTROL: begin
            channel_released <= reg_wdata[0];
            serial_divider   <= reg_wdata[15:8];
          end
          default: reg_error <= 1'b1;
        endcase
      end

      // reads
      if (access_read) begin
        case (reg_addr)
          REG_JOB_SPACE:       reg_rdata <= {26'd0, job_space};
          REG_POSITION_LOW:    reg_rdata <= position_low;
          REG_POSITION_HIGH:   reg_rdata <= {16'd0, position_high};
          REG_MEDIA_STATUS:    reg_rdata <= {24'd0,
                                             (job_count > 5'd15) ? 4'd15 : job_count[3:0],
                                             job_running, !nrz_rst_sync, fault_sync, ready_sync};
          REG_SERIAL_COMMAND:  reg_rdata <= {serial_frame[23:16], 8'd0, serial_frame[15:0]};
          REG_SERIAL_STATUS:   reg_rdata <= {serial_busy, 15'd0, serial_data};
          REG_CHANNEL_CONTROL: reg_rdata <= {16'd0, serial_divider, 7'd0, channel_released};
          REG_LAST_STATUS:     reg_rdata <= {16'd0, last_status};
          default:             reg_error <= 1'b1;
        endcase
      end
    end
  end

  assign chan_reset_n = channel_released;

  media_serial u_serial (
    .clk       (clk),
    .rst       (rst),
    .start     (serial_start),
    .frame     ({reg_wdata[31:24], reg_wdata[15:0]}),
    .divider   (serial_divider),
    .busy      (serial_busy),
    .read_data (serial_data),
    .ser_clk   (ser_clk),
    .ser_cs_n  (ser_cs_n),
    .ser_mosi  (ser_mosi),
    .ser_miso  (ser_miso)
  );

  media_fifo #(.WIDTH($bits(job_t)), .DEPTH_LOG2(JOB_DEPTH_LOG2)) u_jobs (
    .clk       (clk),
    .rst       (rst),
    .push      (job_push),
    .push_data (job_push_data),
    .pop       (job_pop),
    .head      (job_head),
    .empty     (job_empty),
    .full      (job_full),
    .count     (job_count)
  );

  // shared port requests

  // cache commands: one requester holds the port until the command is taken
  logic       prepare_cache_req, status_cache_req, decode_cache_req;
  cache_cmd_t prepare_cache_cmd, status_cache_cmd, decode_cache_cmd;
  logic       prepare_cache_gnt, status_cache_gnt, decode_cache_gnt;
  logic       prepare_rsp, status_rsp, decode_rsp;

  // slot allocation
  logic       prepare_alloc_req, status_alloc_req;
  logic       prepare_alloc_gnt, status_alloc_gnt;
  owner_t     alloc_owner;

  // slot release, one per cycle
  logic       encoder_release_req, prepare_release_req, status_release_req, decode_release_req;
  logic [4:0] encoder_release_slot, prepare_release_slot, status_release_slot, decode_release_slot;
  logic       encoder_release_gnt, prepare_release_gnt, status_release_gnt, decode_release_gnt;

  // job-done events
  logic       prepare_event_req, status_event_req, decode_event_req;
  done_t      prepare_done, status_done, decode_done;
  logic       prepare_event_gnt, status_event_gnt, decode_event_gnt;

  // prepare: epoch check, write-back start, STAGE and encoder source

  typedef enum logic [3:0] {
    PREP_IDLE,
    PREP_CHECK,
    PREP_WB_START,
    PREP_WB_START_WAIT,
    PREP_ALLOC,
    PREP_STAGE,
    PREP_STAGE_WAIT,
    PREP_RETRY,
    PREP_SOURCE,
    PREP_PASS,
    PREP_RELEASE,
    PREP_UNDO,
    PREP_UNDO_WAIT,
    PREP_EVENT
  } prepare_state_t;

  prepare_state_t prepare_state;
  job_t           prepare_job;
  logic [4:0]     prepare_slot;
  logic [9:0]     stage_retries;
  logic [6:0]     retry_timer;
  format_status_t prepare_status;
  logic           prepare_refused;

  logic           stage2_push;
  slot_job_t      stage2_push_data;
  slot_job_t      stage2_head;
  logic           stage2_pop;
  logic           stage2_empty;
  logic           stage2_full;
  logic [2:0]     stage2_count;

  // encoder bookkeeping
  logic           encoder_pending;
  logic [4:0]     encoder_slot;
  logic [3:0]     writes_encoded;
  logic           write_issued;

  assign job_pop = (prepare_state == PREP_IDLE) && !job_empty && !rst;
  assign prepare_cache_req = (prepare_state == PREP_WB_START) || (prepare_state == PREP_STAGE)
                             || (prepare_state == PREP_UNDO);
  assign prepare_alloc_req = (prepare_state == PREP_ALLOC);
  assign prepare_release_req  = (prepare_state == PREP_RELEASE);
  assign prepare_release_slot = prepare_slot;
  assign prepare_event_req = (prepare_state == PREP_EVENT);
  assign enc_src_valid = (prepare_state == PREP_SOURCE) && !encoder_pending;
  assign enc_src_slot  = prepare_slot;
  assign stage2_push   = (prepare_state == PREP_PASS) && !stage2_full;
  assign stage2_push_data.job = prepare_job;
  assign stage2_push_data.slot = prepare_slot;

  always_comb begin
    prepare_cache_cmd       = '0;
    prepare_cache_cmd.seq   = {2'(OWNER_PREPARE), prepare_job.id[5:0]};
    prepare_cache_cmd.frame = prepare_job.frame;
    prepare_cache_cmd.slot  = prepare_slot;
    prepare_cache_cmd.lba   = prepare_job.lba;
    case (prepare_state)
      PREP_WB_START: prepare_cache_cmd.op = CACHE_WB_START;
      PREP_STAGE:    prepare_cache_cmd.op = CACHE_STAGE;
      default: begin
        // undo a write-back, or fail the fill of a stale read
        if (prepare_job.write) prepare_cache_cmd.op = CACHE_WB_DONE;
        else prepare_cache_cmd.op = CACHE_FILL_DONE;
      end
    endcase

    prepare_done               = '0;
    prepare_done.id            = prepare_job.id;
    prepare_done.status        = prepare_status;
    prepare_done.refused       = prepare_refused;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      prepare_state   <= PREP_IDLE;
      prepare_job     <= '0;
      prepare_slot    <= '0;
      stage_retries   <= '0;
      retry_timer     <= '0;
      prepare_status  <= FORMAT_OK;
      prepare_refused <= 1'b0;
    end else begin
      case (prepare_state)
        PREP_IDLE: begin
          if (job_pop) begin
            prepare_job     <= job_head;
            prepare_status  <= FORMAT_OK;
            prepare_refused <= 1'b0;
            prepare_state   <= PREP_CHECK;
          end
        end

        // a job posted before the last abort is dropped
        PREP_CHECK: begin
          if (prepare_job.epoch != epoch) begin
            prepare_status <= FORMAT_ABORTED;
            prepare_state  <= PREP_UNDO;
          end else if (prepare_job.write) begin
            prepare_state <= PREP_WB_START;
          end else begin
            prepare_state <= PREP_PASS;
          end
        end

        PREP_WB_START: begin
          if (prepare_cache_gnt) prepare_state <= PREP_WB_START_WAIT;
        end

        // a frame firmware has already put into writing is taken as started
        PREP_WB_START_WAIT: begin
          if (prepare_rsp) begin
            if (cache_rsp.ok || cache_rsp.state == FRAME_WRITING) begin
              prepare_state <= PREP_ALLOC;
            end else begin
              prepare_status  <= FORMAT_NOT_READY;
              prepare_refused <= 1'b1;
              prepare_state   <= PREP_EVENT;
            end
          end
        end

        PREP_ALLOC: begin
          if (prepare_alloc_gnt) begin
            prepare_slot  <= buf_alloc_slot;
            stage_retries <= '0;
            prepare_state <= PREP_STAGE;
          end
        end

        PREP_STAGE: begin
          if (prepare_cache_gnt) prepare_state <= PREP_STAGE_WAIT;
        end

        PREP_STAGE_WAIT: begin
          if (prepare_rsp) begin
            if (cache_rsp.ok) begin
              prepare_state <= PREP_SOURCE;
            end else if (stage_retries == 10'(STAGE_RETRIES - 1)) begin
              prepare_status  <= FORMAT_NOT_READY;
              prepare_refused <= 1'b1;
              prepare_state   <= PREP_RELEASE;
            end else begin
              stage_retries <= stage_retries + 1'b1;
              retry_timer   <= '0;
              prepare_state <= PREP_RETRY;
            end
          end
        end

        PREP_RETRY: begin
          retry_timer <= retry_timer + 1'b1;
          if (retry_timer == 7'(RETRY_GAP - 1)) prepare_state <= PREP_STAGE;
        end

        PREP_SOURCE: begin
          if (enc_src_valid && enc_src_ready) prepare_state <= PREP_PASS;
        end

        PREP_PASS: begin
          if (stage2_push) prepare_state <= PREP_IDLE;
        end

        PREP_RELEASE: begin
          if (prepare_release_gnt) prepare_state <= PREP_UNDO;
        end

        PREP_UNDO: begin
          if (prepare_cache_gnt) prepare_state <= PREP_UNDO_WAIT;
        end

        PREP_UNDO_WAIT: begin
          if (prepare_rsp) prepare_state <= PREP_EVENT;
        end

        PREP_EVENT: begin
          if (prepare_event_gnt) prepare_state <= PREP_IDLE;
        end

        default: prepare_state <= PREP_IDLE;
      endcase
    end
  end

  // Slots given to the encoder are released at src_done. The encoder takes
  // one source at a time, so one pending slot is enough.
  logic encoder_done_seen;

  assign encoder_release_req  = encoder_pending && encoder_done_seen;
  assign encoder_release_slot = encoder_slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      encoder_pending   <= 1'b0;
      encoder_done_seen <= 1'b0;
      encoder_slot      <= '0;
      writes_encoded    <= '0;
    end else begin
      if (enc_src_valid && enc_src_ready) begin
        encoder_pending   <= 1'b1;
        encoder_done_seen <= 1'b0;
        encoder_slot      <= prepare_slot;
      end
      if (enc_src_done) encoder_done_seen <= 1'b1;
      if (encoder_release_gnt) begin
        encoder_pending   <= 1'b0;
        encoder_done_seen <= 1'b0;
      end
      writes_encoded <= writes_encoded + 4'(enc_src_done) - 4'(write_issued);
    end
  end

  media_fifo #(.WIDTH($bits(slot_job_t)), .DEPTH_LOG2(2)) u_stage2 (
    .clk       (clk),
    .rst       (rst),
    .push      (stage2_push),
    .push_data (stage2_push_data),
    .pop       (stage2_pop),
    .head      (stage2_head),
    .empty     (stage2_empty),
    .full      (stage2_full),
    .count     (stage2_count)
  );

  // issue: formatter commands in job order

  localparam int ISSUED_DEPTH_LOG2 = 4;

  logic       issued_push;
  issued_t    issued_push_data;
  issued_t    issued_next;
  logic       issued_pop;
  issued_t    issued_head;
  logic       issued_empty;
  logic       issued_full;
  logic [ISSUED_DEPTH_LOG2:0] issued_count;
  logic       fmt_load;
  logic       load_position;
  logic       load_job;

  // Commands loaded and not yet answered, including the one in the output
  // register. The room flag is registered to keep the adder off the load path.
  logic [ISSUED_DEPTH_LOG2:0] outstanding;
  logic [ISSUED_DEPTH_LOG2:0] outstanding_next;
  logic                       issue_room;

  assign outstanding_next = outstanding + (ISSUED_DEPTH_LOG2 + 1)'(load_position || load_job)
                            - (ISSUED_DEPTH_LOG2 + 1)'(issued_pop);
  assign fmt_load = (!fmt_cmd_valid || fmt_cmd_ready) && issue_room;
  // the next job waits in a register, off the queue's LUT RAM read path
  slot_job_t issue_job;
  logic      issue_valid;

  assign stage2_pop    = !issue_valid && !stage2_empty;
  assign load_position = fmt_load && position_pending;
  assign load_job      = fmt_load && !load_position && issue_valid
                         && (!issue_job.job.write || writes_encoded != 4'd0);
  assign write_issued  = load_job && issue_job.job.write;
  assign position_sent = load_position;
  assign issued_push   = fmt_cmd_valid && fmt_cmd_ready;

  always_comb begin
    issued_next = '0;
    issued_next.generation = nrz_generation;
    if (load_position) begin
      issued_next.position = 1'b1;
    end else begin
      issued_next.entry = issue_job;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fmt_cmd_valid    <= 1'b0;
      fmt_cmd          <= '0;
      issued_push_data <= '0;
      outstanding      <= '0;
      issue_room       <= 1'b1;
      issue_job        <= '0;
      issue_valid      <= 1'b0;
    end else begin
      if (stage2_pop) begin
        issue_job   <= stage2_head;
        issue_valid <= 1'b1;
      end else if (load_job) begin
        issue_valid <= 1'b0;
      end

      outstanding <= outstanding_next;
      issue_room  <= (outstanding_next < (ISSUED_DEPTH_LOG2 + 1)'(1 << ISSUED_DEPTH_LOG2));
      if (fmt_cmd_valid && fmt_cmd_ready) fmt_cmd_valid <= 1'b0;
      if (load_position) begin
        fmt_cmd_valid    <= 1'b1;
        fmt_cmd.op       <= MEDIA_SET_POSITION;
        fmt_cmd.lba      <= {position_high, position_low};
        issued_push_data <= issued_next;
      end else if (load_job) begin
        fmt_cmd_valid    <= 1'b1;
        if (issue_job.job.write) fmt_cmd.op <= MEDIA_WRITE;
        else fmt_cmd.op <= MEDIA_READ;
        fmt_cmd.lba      <= issue_job.job.lba;
        issued_push_data <= issued_next;
      end
    end
  end

  media_fifo #(.WIDTH($bits(issued_t)), .DEPTH_LOG2(ISSUED_DEPTH_LOG2)) u_issued (
    .clk       (clk),
    .rst       (rst),
    .push      (issued_push),
    .push_data (issued_push_data),
    .pop       (issued_pop),
    .head      (issued_head),
    .empty     (issued_empty),
    .full      (issued_full),
    .count     (issued_count)
  );

  // status: formatter statuses in command order

  typedef enum logic [2:0] {
    STS_IDLE,
    STS_ALLOC,
    STS_DEST,
    STS_RELEASE,
    STS_CACHE,
    STS_CACHE_WAIT,
    STS_EVENT
  } status_state_t;

  status_state_t  status_state;
  slot_job_t      status_entry;
  format_status_t status_code;
  logic           status_refused;

  logic [3:0]     status_generation;
  logic           withdraw;

  logic           decode_push;
  slot_job_t      decode_head;
  logic           decode_pop;
  logic           decode_empty;
  logic           decode_full;
  logic [2:0]     decode_count;

  assign fmt_sts_ready = (status_state == STS_IDLE) && !issued_empty && !rst;
  assign issued_pop    = fmt_sts_valid && fmt_sts_ready;
  assign status_alloc_req = (status_state == STS_ALLOC);
  assign status_cache_req = (status_state == STS_CACHE);
  assign status_event_req = (status_state == STS_EVENT);
  assign dec_dest_valid   = (status_state == STS_DEST) && !decode_full && !withdraw;
  assign status_release_req  = (status_state == STS_RELEASE);
  assign status_release_slot = status_entry.slot;

  // The decoder drops a committed page that an nrz reset catches before it is
  // paired, and then never takes its destination. A read whose command went
  // out before such a reset therefore withdraws its destination and ends
  // ABORTED.
  assign withdraw = (status_generation != nrz_generation) && !(dec_dest_ready && !decode_full);
  assign dec_dest_slot    = status_entry.slot;
  assign dec_dest_lba     = status_entry.job.lba;
  assign decode_push      = dec_dest_valid && dec_dest_ready;

  always_comb begin
    status_cache_cmd       = '0;
    status_cache_cmd.seq   = {2'(OWNER_STATUS), status_entry.job.id[5:0]};
    status_cache_cmd.frame = status_entry.job.frame;
    status_cache_cmd.lba   = status_entry.job.lba;
    status_cache_cmd.flag  = (status_code == FORMAT_OK);
    if (status_entry.job.write) status_cache_cmd.op = CACHE_WB_DONE;
    else status_cache_cmd.op = CACHE_FILL_DONE;

    status_done         = '0;
    status_done.id      = status_entry.job.id;
    status_done.status  = status_code;
    status_done.refused = status_refused;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      status_state    <= STS_IDLE;
      status_entry    <= '0;
      status_code     <= FORMAT_OK;
      status_refused  <= 1'b0;
      status_generation <= '0;
    end else begin
      case (status_state)
        STS_IDLE: begin
          if (issued_pop) begin
            status_entry      <= issued_head.entry;
            status_code       <= fmt_sts.status;
            status_refused    <= 1'b0;
            status_generation <= issued_head.generation;
            // a SET_POSITION status needs nothing more
            if (issued_head.position) begin
              status_state <= STS_IDLE;
            end else if (!issued_head.entry.job.write && fmt_sts.status == FORMAT_OK) begin
              if (issued_head.generation != nrz_generation) begin
                status_code  <= FORMAT_ABORTED;
                status_state <= STS_CACHE;
              end else begin
                status_state <= STS_ALLOC;
              end
            end else begin
              status_state <= STS_CACHE;
            end
          end
        end

        STS_ALLOC: begin
          if (status_alloc_gnt) begin
            status_entry.slot <= buf_alloc_slot;
            status_state      <= STS_DEST;
          end
        end

        STS_DEST: begin
          if (decode_push) begin
            status_state <= STS_IDLE;
          end else if (withdraw) begin
            status_code  <= FORMAT_ABORTED;
            status_state <= STS_RELEASE;
          end
        end

        STS_RELEASE: begin
          if (status_release_gnt) status_state <= STS_CACHE;
        end


        STS_CACHE: begin
          if (status_cache_gnt) status_state <= STS_CACHE_WAIT;
        end

        STS_CACHE_WAIT: begin
          if (status_rsp) begin
            if (!cache_rsp.ok) status_refused <= 1'b1;
            status_state <= STS_EVENT;
          end
        end

        STS_EVENT: begin
          if (status_event_gnt) status_state <= STS_IDLE;
        end

        default: status_state <= STS_IDLE;
      endcase
    end
  end

  media_fifo #(.WIDTH($bits(slot_job_t)), .DEPTH_LOG2(2)) u_decode (
    .clk       (clk),
    .rst       (rst),
    .push      (decode_push),
    .push_data (status_entry),
    .pop       (decode_pop),
    .head      (decode_head),
    .empty     (decode_empty),
    .full      (decode_full),
    .count     (decode_count)
  );

  // decode: decoded sectors to their frames

  typedef enum logic [2:0] {
    DEC_IDLE,
    DEC_STORE,
    DEC_STORE_WAIT,
    DEC_FILL,
    DEC_FILL_WAIT,
    DEC_RELEASE,
    DEC_EVENT
  } decode_state_t;

  decode_state_t decode_state;
  slot_job_t     decode_entry;
  logic [12:0]   decode_status;
  logic          decode_good;
  logic          decode_refused;

  assign dec_done_ready = (decode_state == DEC_IDLE) && !decode_empty && !rst;
  assign decode_pop     = dec_done_valid && dec_done_ready;
  assign decode_cache_req    = (decode_state == DEC_STORE) || (decode_state == DEC_FILL);
  assign decode_release_req  = (decode_state == DEC_RELEASE);
  assign decode_release_slot = decode_entry.slot;
  assign decode_event_req    = (decode_state == DEC_EVENT);

  always_comb begin
    decode_cache_cmd       = '0;
    decode_cache_cmd.seq   = {2'(OWNER_DECODE), decode_entry.job.id[5:0]};
    decode_cache_cmd.frame = decode_entry.job.frame;
    decode_cache_cmd.slot  = decode_entry.slot;
    decode_cache_cmd.lba   = decode_entry.job.lba;
    decode_cache_cmd.flag  = decode_good;
    if (decode_state == DEC_STORE) decode_cache_cmd.op = CACHE_STORE;
    else decode_cache_cmd.op = CACHE_FILL_DONE;

    // a sector cut by an nrz reset while the decoder read its page
    decode_done               = '0;
    decode_done.id            = decode_entry.job.id;
    if (decode_status[STATUS_MEDIA_FAULT]) decode_done.status = FORMAT_ABORTED;
    else decode_done.status = FORMAT_OK;
    decode_done.corrected     = decode_status[STATUS_CORRECTED_LSB +: 9];
    decode_done.uncorrectable = decode_status[STATUS_UNCORRECTABLE];
    decode_done.mismatch      = decode_status[STATUS_LBA_MISMATCH];
    decode_done.refused       = decode_refused;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      decode_state   <= DEC_IDLE;
      decode_entry   <= '0;
      decode_status  <= '0;
      decode_good    <= 1'b0;
      decode_refused <= 1'b0;
      last_status    <= '0;
    end else begin
      case (decode_state)
        DEC_IDLE: begin
          if (decode_pop) begin
            decode_entry   <= decode_head;
            decode_status  <= dec_done_status[12:0];
            last_status    <= dec_done_status;
            decode_good    <= !dec_done_status[STATUS_UNCORRECTABLE]
                              && !dec_done_status[STATUS_LBA_MISMATCH];
            decode_refused <= 1'b0;
            decode_state   <= DEC_STORE;
          end
        end

        DEC_STORE: begin
          if (decode_cache_gnt) decode_state <= DEC_STORE_WAIT;
        end

        // a refused STORE leaves the frame without the sector, so fail it
        DEC_STORE_WAIT: begin
          if (decode_rsp) begin
            if (!cache_rsp.ok) begin
              decode_good    <= 1'b0;
              decode_refused <= 1'b1;
            end
            decode_state <= DEC_FILL;
          end
        end

        DEC_FILL: begin
          if (decode_cache_gnt) decode_state <= DEC_FILL_WAIT;
        end

        DEC_FILL_WAIT: begin
          if (decode_rsp) begin
            if (!cache_rsp.ok) decode_refused <= 1'b1;
            decode_state <= DEC_RELEASE;
          end
        end

        DEC_RELEASE: begin
          if (decode_release_gnt) decode_state <= DEC_EVENT;
        end

        DEC_EVENT: begin
          if (decode_event_gnt) decode_state <= DEC_IDLE;
        end

        default: decode_state <= DEC_IDLE;
      endcase
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  // Queue outputs that no stage needs. Responses and statuses are matched to
  // their jobs by order, so their echoed fields are not compared.
  logic unused_fields;
  assign unused_fields = ^{job_full, stage2_count, issued_full, issued_count, decode_count,
                           cache_rsp.op, cache_rsp.seq[5:0], cache_rsp.frame, cache_rsp.pins,
                           fmt_sts.op, fmt_sts.lba};
  // verilator lint_on UNUSEDSIGNAL

  assign job_running = (prepare_state != PREP_IDLE) || !stage2_empty || issue_valid || fmt_cmd_valid
                       || !issued_empty || (status_state != STS_IDLE) || !decode_empty
                       || (decode_state != DEC_IDLE);

  // shared port arbitration, later stages first

  // cache command port
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cache_cmd_valid <= 1'b0;
      cache_cmd       <= '0;
    end else begin
      if (cache_cmd_valid && cache_cmd_ready) cache_cmd_valid <= 1'b0;
      if (!cache_cmd_valid || cache_cmd_ready) begin
        if (decode_cache_req) begin
          cache_cmd_valid <= 1'b1;
          cache_cmd       <= decode_cache_cmd;
        end else if (status_cache_req) begin
          cache_cmd_valid <= 1'b1;
          cache_cmd       <= status_cache_cmd;
        end else if (prepare_cache_req) begin
          cache_cmd_valid <= 1'b1;
          cache_cmd       <= prepare_cache_cmd;
        end
      end
    end
  end

  logic cache_free;

  assign cache_free        = !cache_cmd_valid || cache_cmd_ready;
  assign decode_cache_gnt  = cache_free && decode_cache_req;
  assign status_cache_gnt  = cache_free && status_cache_req && !decode_cache_req;
  assign prepare_cache_gnt = cache_free && prepare_cache_req && !decode_cache_req
                             && !status_cache_req;

  // responses are routed by the requester number in seq
  assign prepare_rsp = cache_rsp_valid && (cache_rsp.seq[7:6] == 2'(OWNER_PREPARE));
  assign status_rsp  = cache_rsp_valid && (cache_rsp.seq[7:6] == 2'(OWNER_STATUS));
  assign decode_rsp  = cache_rsp_valid && (cache_rsp.seq[7:6] == 2'(OWNER_DECODE));

  // slot allocation, held until granted
  assign buf_alloc_req     = (alloc_owner != OWNER_NONE);
  assign status_alloc_gnt  = (alloc_owner == OWNER_STATUS) && buf_alloc_gnt;
  assign prepare_alloc_gnt = (alloc_owner == OWNER_PREPARE) && buf_alloc_gnt;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      alloc_owner <= OWNER_NONE;
    end else if (alloc_owner == OWNER_NONE) begin
      if (status_alloc_req) alloc_owner <= OWNER_STATUS;
      else if (prepare_alloc_req) alloc_owner <= OWNER_PREPARE;
    end else if (buf_alloc_gnt) begin
      alloc_owner <= OWNER_NONE;
    end
  end

  // slot release
  assign encoder_release_gnt = encoder_release_req;
  assign decode_release_gnt  = decode_release_req && !encoder_release_req;
  assign status_release_gnt  = status_release_req && !encoder_release_req && !decode_release_req;
  assign prepare_release_gnt = prepare_release_req && !encoder_release_req && !decode_release_req
                               && !status_release_req;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      buf_release_req  <= 1'b0;
      buf_release_slot <= '0;
    end else begin
      buf_release_req <= encoder_release_gnt || decode_release_gnt || status_release_gnt
                         || prepare_release_gnt;
      if (encoder_release_gnt) buf_release_slot <= encoder_release_slot;
      else if (decode_release_gnt) buf_release_slot <= decode_release_slot;
      else if (status_release_gnt) buf_release_slot <= status_release_slot;
      else buf_release_slot <= prepare_release_slot;
    end
  end

  // job-done events
  logic event_free;

  assign event_free        = !event_valid || event_ready;
  assign decode_event_gnt  = event_free && decode_event_req;
  assign status_event_gnt  = event_free && status_event_req && !decode_event_req;
  assign prepare_event_gnt = event_free && prepare_event_req && !decode_event_req
                             && !status_event_req;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      event_valid <= 1'b0;
      event_data  <= '0;
    end else begin
      if (event_valid && event_ready) event_valid <= 1'b0;
      if (decode_event_gnt) begin
        event_valid <= 1'b1;
        event_data  <= {EVENT_SOURCE, EVENT_JOB_DONE, 1'b0, decode_done};
      end else if (status_event_gnt) begin
        event_valid <= 1'b1;
        event_data  <= {EVENT_SOURCE, EVENT_JOB_DONE, 1'b0, status_done};
      end else if (prepare_event_gnt) begin
        event_valid <= 1'b1;
        event_data  <= {EVENT_SOURCE, EVENT_JOB_DONE, 1'b0, prepare_done};
      end
    end
  end

endmodule
