// Interleaved Reed-Solomon encoder

module rs_encoder
  import hdc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,

  // staged source slot
  input  logic        src_valid,
  input  logic [4:0]  src_slot,
  output logic        src_ready,
  output logic        src_done,

  // buffer read client
  output logic        buf_rd_req,
  output logic [4:0]  buf_rd_slot,
  output logic [9:0]  buf_rd_addr,
  input  logic        buf_rd_gnt,
  input  logic        buf_rd_valid,
  input  logic [63:0] buf_rd_data,

  // page drain to the formatter
  input  logic        clk_nrz,
  input  logic        rst_nrz,
  output logic        page_ready,
  input  logic [12:0] page_rd_index,
  output logic [7:0]  page_rd_data,
  input  logic        page_release
);

  localparam int PARITY = RS_N - RS_K;
  localparam int WORD_FIFO_DEPTH = 4;

  // The byte after the stream holds the number of the source the page was
  // encoded from, which the formatter compares with the number in its WRITE.
  localparam int SOURCE_INDEX = STREAM_BYTES;
  localparam int PAGE_DEPTH = 2 * (SOURCE_INDEX + 1);

  // byte j of a parity state is the coefficient of x^j
  typedef logic [8*PARITY-1:0] parity_t;

  // GF(2^8) product, folded to XORs when one side is constant
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? GF_POLY[7:0] : 8'h00);
    end
    return product;
  endfunction

  // g(x) = (x - a^0)(x - a^1)...(x - a^31), low degree first, monic term dropped
  function automatic parity_t generator_coefficients();
    logic [8*PARITY+7:0] g;
    logic [7:0] root;
    g = '0;
    g[7:0] = 8'h01;
    root = 8'h01;
    for (int i = 0; i < PARITY; i++) begin
      for (int j = PARITY; j > 0; j--) g[8*j +: 8] = g[8*(j-1) +: 8] ^ gf_mul(g[8*j +: 8], root);
      g[7:0] = gf_mul(g[7:0], root);
      root = gf_mul(root, 8'h02);
    end
    return g[8*PARITY-1:0];
  endfunction

  localparam parity_t GENERATOR = generator_coefficients();

  // one division step of x^32 d(x) by g(x)
  function automatic parity_t parity_step(input parity_t state, input logic [7:0] feedback);
    parity_t next;
    next[7:0] = gf_mul(feedback, GENERATOR[7:0]);
    for (int j = 1; j < PARITY; j++)
      next[8*j +: 8] = state[8*(j-1) +: 8] ^ gf_mul(feedback, GENERATOR[8*j +: 8]);
    return next;
  endfunction

  // page hand-off resets
  // The nrz end leaves reset first, so the core end never toggles into a
  // synchronizer that is still held. Each end takes the other's reset at its
  // own clock edge.
  logic link_rst_nrz;
  logic link_rst_core;

  reset_pair u_link_rst (
    .clk_lead(clk_nrz), .rst_lead_in(rst_nrz), .rst_lead(link_rst_nrz),
    .clk_follow(clk_core), .rst_follow_in(rst_core), .rst_follow(link_rst_core)
  );

  // hand-off pulses
  logic page_filled_core;
  logic page_filled_nrz;
  logic page_freed_nrz;
  logic page_freed_core;

  toggle_sync u_filled (
    .src_clk(clk_core), .src_rst(link_rst_core), .src_pulse(page_filled_core),
    .dst_clk(clk_nrz), .dst_rst(link_rst_nrz), .dst_pulse(page_filled_nrz)
  );
  toggle_sync u_freed (
    .src_clk(clk_nrz), .src_rst(link_rst_nrz), .src_pulse(page_freed_nrz),
    .dst_clk(clk_core), .dst_rst(link_rst_core), .dst_pulse(page_freed_core)
  );

  // core side state
  typedef enum logic [2:0] {
    ENC_CLEAR,
    ENC_IDLE,
    ENC_RUN,
    ENC_SOURCE,
    ENC_HANDOVER
  } enc_state_t;

  enc_state_t state;
  logic [4:0]  slot;
  logic [1:0]  pages_out;
  logic        write_page;
  logic        fill_page;
  logic        page_lost;
  logic        link_up;
  logic [7:0]  source_count;
  logic [7:0]  page_source;

  // fetch and serializer state
  logic [9:0]  request_addr;
  logic        requests_done;
  logic [2:0]  words_held;
  logic [9:0]  arrivals;
  logic [63:0] word_fifo [WORD_FIFO_DEPTH];
  logic [1:0]  fifo_wr_ptr;
  logic [1:0]  fifo_rd_ptr;
  logic [2:0]  fifo_count;
  logic [9:0]  words_loaded;
  logic [63:0] word_shift;
  logic [3:0]  word_bytes;

  // encoder state
  parity_t     ring [INTERLEAVES];
  logic [12:0] stream_index;
  logic        data_phase;
  logic        step;
  logic [7:0]  feedback;
  logic [7:0]  stream_byte;
  logic        consume;
  logic        load_word;

  // page write port
  logic        page_wr_en;
  logic [13:0] page_wr_addr;
  logic [7:0]  page_wr_data;

  assign src_ready = (state == ENC_IDLE) && !rst_core && (pages_out != 2'd2);

  // buffer requests
  assign buf_rd_req  = (state == ENC_RUN) && !requests_done && (words_held < 3'(WORD_FIFO_DEPTH));
  assign buf_rd_slot = slot;
  assign buf_rd_addr = request_addr;

  // byte selection and division step
  assign consume     = (state == ENC_RUN) && data_phase && (word_bytes != 4'd0);
  assign step        = ((state == ENC_RUN) && (!data_phase || word_bytes != 4'd0))
                       || (state == ENC_CLEAR);
  assign feedback    = data_phase ? (word_shift[7:0] ^ ring[0][8*PARITY-1 -: 8]) : 8'h00;
  assign stream_byte = data_phase ? word_shift[7:0] : ring[0][8*PARITY-1 -: 8];
  assign load_word   = (fifo_count != 3'd0) && ((word_bytes == 4'd0) || (consume && word_bytes == 4'd1));

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      state         <= ENC_CLEAR;
      slot          <= '0;
      fill_page     <= 1'b0;
      page_lost     <= 1'b0;
      source_count  <= '0;
      page_source   <= '0;
      request_addr  <= '0;
      requests_done <= 1'b0;
      words_held    <= '0;
      arrivals      <= '0;
      fifo_wr_ptr   <= '0;
      fifo_rd_ptr   <= '0;
      fifo_count    <= '0;
      words_loaded  <= '0;
      word_bytes    <= '0;
      stream_index  <= '0;
      data_phase    <= 1'b0;
      src_done      <= 1'b0;
      page_wr_en    <= 1'b0;
    end else begin
      src_done   <= 1'b0;
      page_wr_en <= 1'b0;

      // hand-off lost if the nrz end resets at any point of the fill
      if (!link_up) page_lost <= 1'b1;

      case (state)
        ENC_CLEAR: begin
          stream_index <= stream_index + 1'b1;
          if (stream_index == 13'(PARITY_BYTES - 1)) begin
            stream_index <= '0;
            state        <= ENC_IDLE;
          end
        end

        ENC_IDLE: begin
          if (src_valid && src_ready) begin
            state         <= ENC_RUN;
            slot          <= src_slot;
            fill_page     <= write_page;
            page_lost     <= !link_up;
            page_source   <= source_count;
            source_count  <= source_count + 1'b1;
            request_addr  <= '0;
            requests_done <= 1'b0;
            arrivals      <= '0;
            words_loaded  <= '0;
            stream_index  <= '0;
            data_phase    <= 1'b1;
          end
        end

        ENC_RUN: begin
          if (step) begin
            stream_index <= stream_index + 1'b1;
            if (stream_index == 13'(PAYLOAD_BYTES - 1)) data_phase <= 1'b0;
            if (stream_index == 13'(STREAM_BYTES - 1)) state <= ENC_SOURCE;
          end
        end

        ENC_SOURCE: begin
          state <= ENC_HANDOVER;
        end

        ENC_HANDOVER: begin
          state <= ENC_IDLE;
        end

        default: state <= ENC_IDLE;
      endcase

      // request words 0 to 513 in order
      if (buf_rd_req && buf_rd_gnt) begin
        request_addr <= request_addr + 1'b1;
        if (request_addr == 10'(SIDE_WORD_GUARD)) requests_done <= 1'b1;
      end
      words_held <= words_held + 3'(buf_rd_req && buf_rd_gnt) - 3'(load_word);

      // collect returned words
      if (buf_rd_valid) begin
        fifo_wr_ptr <= fifo_wr_ptr + 1'b1;
        arrivals <= arrivals + 1'b1;
        if (arrivals == 10'(SIDE_WORD_GUARD)) src_done <= 1'b1;
      end
      fifo_count <= fifo_count + 3'(buf_rd_valid) - 3'(load_word);

      // serialize, 8 bytes per data word and 4 per side word
      if (load_word) begin
        word_bytes   <= (words_loaded >= 10'(SIDE_WORD_LBA)) ? 4'd4 : 4'd8;
        fifo_rd_ptr  <= fifo_rd_ptr + 1'b1;
        words_loaded <= words_loaded + 1'b1;
      end else if (consume) begin
        word_bytes <= word_bytes - 1'b1;
      end

      if ((step && state == ENC_RUN) || state == ENC_SOURCE) page_wr_en <= 1'b1;
    end
  end

  // datapath registers without reset
  always_ff @(posedge clk_core) begin
    if (buf_rd_valid) word_fifo[fifo_wr_ptr] <= buf_rd_data;

    if (load_word) word_shift <= word_fifo[fifo_rd_ptr];
    else if (consume) word_shift <= {8'h00, word_shift[63:8]};

    // write the stream, then the source number after it
    if (step) begin
      page_wr_addr <= {stream_index, fill_page};
      page_wr_data <= stream_byte;
    end else begin
      page_wr_addr <= {13'(SOURCE_INDEX), fill_page};
      page_wr_data <= page_source;
    end
  end

  // interleave ring
  // Stream byte i updates interleave i mod 19, which is always at the head, and
  // the updated state moves to the tail. The parity phase shifts every state
  // 32 times with zero feedback, so the ring ends each sector cleared. After a
  // reset the same 608 steps clear it, which keeps a reset off 4,864 flops.
  always_ff @(posedge clk_core) begin
    if (step) begin
      for (int k = 0; k < INTERLEAVES - 1; k++) ring[k] <= ring[k+1];
      ring[INTERLEAVES-1] <= parity_step(ring[0], feedback);
    end
  end

  // page ownership, core end
  assign page_filled_core = (state == ENC_HANDOVER) && !page_lost && link_up;

  always_ff @(posedge clk_core or posedge link_rst_core) begin
    if (link_rst_core) begin
      link_up    <= 1'b0;
      pages_out  <= '0;
      write_page <= 1'b0;
    end else begin
      link_up   <= 1'b1;
      pages_out <= pages_out + 2'(page_filled_core) - 2'(page_freed_core);
      if (page_filled_core) write_page <= ~write_page;
    end
  end

  // page ownership, nrz end
  logic [1:0] ready_count;
  logic       read_page;

  assign page_freed_nrz = page_release && (ready_count != 2'd0);

  always_ff @(posedge clk_nrz or posedge link_rst_nrz) begin
    if (link_rst_nrz) begin
      ready_count <= '0;
      read_page   <= 1'b0;
    end else begin
      ready_count <= ready_count + 2'(page_filled_nrz) - 2'(page_freed_nrz);
      if (page_freed_nrz) read_page <= ~read_page;
    end
  end

  assign page_ready = (ready_count != 2'd0);

  rs_enc_page #(.DEPTH(PAGE_DEPTH), .ADDR_BITS(14)) u_page (
    .wr_clk  (clk_core),
    .wr_en   (page_wr_en),
    .wr_addr (page_wr_addr),
    .wr_data (page_wr_data),
    .rd_clk  (clk_nrz),
    .rd_addr ({page_rd_index, read_page}),
    .rd_data (page_rd_data)
  );

endmodule
