// Decoder stand-in on the bit-exact model

`timescale 1ps / 1ps

module code_stub
  import hdc_pkg::*;
#(
  parameter int DECODE_CYCLES = 3000
) (
  // page fill from the formatter
  input  logic        clk_nrz,
  input  logic        rst_nrz,
  input  logic        page_wr_en,
  input  logic [12:0] page_wr_index,
  input  logic [7:0]  page_wr_data,
  input  logic        page_commit,
  output logic        page_available,

  // core90
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        dest_valid,
  input  logic [4:0]  dest_slot,
  input  logic [47:0] dest_lba,
  output logic        dest_ready,

  // buffer write client
  output logic        buf_wr_req,
  output logic [4:0]  buf_wr_slot,
  output logic [9:0]  buf_wr_addr,
  output logic [63:0] buf_wr_data,
  input  logic        buf_wr_gnt,

  // sector status
  output logic        done_valid,
  output logic [15:0] done_status,
  input  logic        done_ready
);

  import "DPI-C" function int model_decode(input byte unsigned stream[], input int expected_lba,
                                           output byte unsigned payload[]);

  typedef byte unsigned page_t [STREAM_BYTES];

  page_t filling;
  page_t committed [$];
  int    pages_written = 0;
  int    decoded = 0;

  // a committed page belongs to the core side at once, only a fill is cut
  // by an nrz reset
  always @(posedge clk_nrz) begin
    if (rst_nrz) begin
      for (int i = 0; i < STREAM_BYTES; i++) filling[i] = 8'h00;
    end else begin
      if (page_wr_en) filling[page_wr_index] = page_wr_data;
      if (page_commit) begin
        committed.push_back(filling);
        pages_written++;
      end
    end
  end

  bit decoding = 1'b0;

  // a page stays taken until its sector has drained
  always @(negedge clk_nrz) page_available = !rst_nrz && (committed.size() + int'(decoding) < 2);

  initial begin
    page_available = 1'b0;
    dest_ready = 1'b0;
    buf_wr_req = 1'b0;
    buf_wr_slot = '0;
    buf_wr_addr = '0;
    buf_wr_data = '0;
    done_valid = 1'b0;
    done_status = '0;
  end

  // Like the decoder, drop pages not yet paired when either end resets, and
  // report a sector in hand as cut (uncorrectable and media fault).
  bit hold_dest = 1'b0;
  bit cut = 1'b0;

  always @(posedge clk_core) if (rst_core) committed.delete();
  always @(posedge rst_nrz) begin
    committed.delete();
    if (decoding) cut = 1'b1;
  end

  // one sector at a time: destination, decode, drain, status
  initial begin
    forever begin
      page_t       page;
      byte unsigned payload [PAYLOAD_BYTES];
      logic [4:0]  slot;
      logic [47:0] lba;
      int          status;

      @(negedge clk_core);
      if (rst_core) continue;

      // ready only while a committed page waits
      if (hold_dest || committed.size() == 0) continue;
      dest_ready = 1'b1;
      while (!dest_valid && committed.size() != 0) @(negedge clk_core);
      if (!dest_valid) begin
        dest_ready = 1'b0;
        continue;
      end
      slot = dest_slot;
      lba = dest_lba;
      page = committed.pop_front();
      decoding = 1'b1;
      cut = 1'b0;
      @(negedge clk_core);
      dest_ready = 1'b0;

      status = model_decode(page, int'(lba[31:0]), payload);
      repeat (DECODE_CYCLES) @(negedge clk_core);

      // payload words, then the side record
      for (int w = 0; w <= SIDE_WORD_GUARD; w++) begin
        logic [63:0] word;
        if (w < SLOT_WORDS) begin
          for (int b = 0; b < 8; b++) word[8 * b +: 8] = payload[8 * w + b];
        end else if (w == SIDE_WORD_LBA) begin
          word = {status[15:0], lba};
        end else begin
          word = {27'd0, 5'(status >> 16), payload[GUARD_OFFSET + 3], payload[GUARD_OFFSET + 2],
                  payload[GUARD_OFFSET + 1], payload[GUARD_OFFSET]};
        end
        // the buffer model grants just after the rising edge
        buf_wr_req = 1'b1;
        buf_wr_slot = slot;
        buf_wr_addr = 10'(w);
        buf_wr_data = word;
        do @(negedge clk_core); while (!buf_wr_gnt);
      end
      buf_wr_req = 1'b0;

      done_valid = 1'b1;
      done_status = cut ? 16'h1200 : status[15:0];
      while (!done_ready) @(negedge clk_core);
      @(negedge clk_core);
      done_valid = 1'b0;
      decoding = 1'b0;
      decoded++;
    end
  end

endmodule
