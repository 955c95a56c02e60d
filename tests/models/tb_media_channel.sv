// Media channel model self-test

`timescale 1ps / 1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */

module tb_media_channel;

  import media_model_dpi::*;

  localparam int STREAM = 4712;
  localparam int DATA = 4096;
  localparam int WRITE_BYTES = 4736;
  localparam int READ_BYTES = 4790;
  localparam logic [31:0] MARK = 32'h1ACF_FC1D;

  logic       nrz_clk;
  logic [7:0] nrz_rd;
  logic [7:0] nrz_wr = '0;
  logic       read_gate = 1'b0;
  logic       write_gate = 1'b0;
  logic       sector_pulse, index_pulse, chan_ready, chan_fault;
  logic       chan_reset_n = 1'b0;
  logic       ser_clk = 1'b0;
  logic       ser_cs_n = 1'b1;
  logic       ser_mosi = 1'b0;
  logic       ser_miso;

  media_channel_model #(.CHANNEL(0), .SECTORS(8), .HEADS(2), .CYLINDERS(64), .BASE(0)) u_channel (
    .nrz_clk      (nrz_clk),
    .nrz_rd       (nrz_rd),
    .nrz_wr       (nrz_wr),
    .read_gate    (read_gate),
    .write_gate   (write_gate),
    .sector_pulse (sector_pulse),
    .index_pulse  (index_pulse),
    .chan_ready   (chan_ready),
    .chan_fault   (chan_fault),
    .chan_reset_n (chan_reset_n),
    .ser_clk      (ser_clk),
    .ser_cs_n     (ser_cs_n),
    .ser_mosi     (ser_mosi),
    .ser_miso     (ser_miso)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("tb_media_channel: FAIL: %s", what);
    end
  endtask

  // serial master at 9 MHz, 24 bits in mode 0
  task automatic serial(bit write, logic [6:0] register, logic [15:0] data, output logic [15:0] reply);
    logic [23:0] frame;
    realtime half;
    half = 55_555;
    frame = {write, register, data};
    reply = '0;
    ser_cs_n = 1'b0;
    ser_mosi = frame[23];
    #(half);
    for (int i = 23; i >= 0; i--) begin
      ser_clk = 1'b1;
      reply = {reply[14:0], ser_miso};
      #(half);
      ser_clk = 1'b0;
      if (i > 0) ser_mosi = frame[i - 1];
      #(half);
    end
    ser_cs_n = 1'b1;
    ser_mosi = 1'b0;
    #(half);
  endtask

  task automatic channel_write(logic [6:0] register, logic [15:0] data);
    logic [15:0] reply;
    serial(1'b1, register, data, reply);
  endtask

  task automatic channel_read(logic [6:0] register, output logic [15:0] value);
    serial(1'b0, register, 16'h0000, value);
  endtask

  task automatic seek(int cylinder, int head, output logic [15:0] status);
    channel_write(7'h10, 16'(cylinder));
    channel_write(7'h11, 16'(head));
    channel_write(7'h12, 16'h0001);
    do channel_read(7'h13, status); while (status[0]);
  endtask

  // formatter stand-in: gates rise at the fifth clock after the pulse
  task automatic wait_sector(int sector);
    do @(posedge sector_pulse); while (u_channel.sector != sector);
    repeat (5) @(posedge nrz_clk);
  endtask

  // write a sector image; a fault drops the gate within two clocks
  task automatic write_sector(int sector, byte stream [STREAM], logic [31:0] mark = MARK);
    byte image [WRITE_BYTES];
    for (int i = 0; i < WRITE_BYTES; i++) image[i] = 8'h00;
    for (int b = 0; b < 4; b++) image[16 + b] = mark[31 - 8 * b -: 8];
    for (int i = 0; i < STREAM; i++) image[20 + i] = stream[i];
    wait_sector(sector);
    for (int i = 0; i < WRITE_BYTES; i++) begin
      write_gate = 1'b1;
      nrz_wr = image[i];
      @(posedge nrz_clk);
      if (chan_fault) break;
    end
    write_gate = 1'b0;
    nrz_wr = '0;
    repeat (2) @(posedge nrz_clk);
  endtask

  // read a sector and search the mark at byte alignment with up to 3 bits off
  task automatic read_sector(int sector, output byte stream [STREAM], output int mark_at);
    byte image [READ_BYTES];
    wait_sector(sector);
    read_gate = 1'b1;
    for (int i = 0; i < READ_BYTES; i++) begin
      @(posedge nrz_clk);
      image[i] = nrz_rd;
    end
    read_gate = 1'b0;
    repeat (2) @(posedge nrz_clk);
    mark_at = -1;
    for (int offset = 0; offset < 64 && mark_at < 0; offset++) begin
      logic [31:0] window;
      window = {image[offset], image[offset + 1], image[offset + 2], image[offset + 3]};
      if ($countones(window ^ MARK) <= 3) mark_at = offset;
    end
    for (int i = 0; i < STREAM; i++) stream[i] = 8'h00;
    if (mark_at >= 0)
      for (int i = 0; i < STREAM; i++) stream[i] = image[mark_at + 4 + i];
  endtask

  function automatic bit same_data(byte a [DATA], byte b [DATA]);
    for (int i = 0; i < DATA; i++) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  // geometry of the test: 8 sectors, 2 heads, 64 cylinders; LBA 56 + s is
  // sector s of cylinder 3, head 1
  localparam longint TRACK = 56;

  byte         data [DATA];
  byte         other [DATA];
  byte         stream [STREAM];
  byte         got [DATA];
  logic [15:0] value;
  int          mark_at;
  int          corrected;
  int          errors_before;
  realtime     pulse_time;
  realtime     pulse_period;

  initial begin
    for (int i = 0; i < DATA; i++) data[i] = byte'(i * 7 + 3);
    for (int i = 0; i < DATA; i++) other[i] = byte'(i) ^ 8'h5A;
    media_model_set_seek_time(0, 2000.0, 10.0);

    $display("tb_media_channel: servo pulses");
    @(posedge sector_pulse);
    pulse_time = $realtime;
    @(posedge sector_pulse);
    pulse_period = $realtime - pulse_time;
    check(pulse_period == 4800 * 12_500, $sformatf("sector pulse every 4,800 bytes, got %0.0f ps", pulse_period));
    @(posedge index_pulse);
    pulse_time = $realtime;
    @(posedge index_pulse);
    check($realtime - pulse_time == 8 * pulse_period, "index pulse once per track");

    $display("tb_media_channel: serial port and seek");
    check(!chan_ready, "not ready in reset");
    chan_reset_n = 1'b1;
    channel_read(7'h00, value);
    check(value == 16'h4D30, $sformatf("identity register reads %h", value));
    seek(3, 1, value);
    check(value[1] && !value[2], $sformatf("on track after the seek, status %h", value));
    check(chan_ready, "ready on track");
    channel_read(7'h18, value);
    check(value == 16'd3, "head on cylinder 3");
    channel_read(7'h15, value);
    check(value == 16'd8, "sectors per track register");

    $display("tb_media_channel: write a sector and read it back");
    media_model_encode(TRACK + 2, data, stream);
    write_sector(2, stream);
    check(media_model_writes_of(0, TRACK + 2) == 1, "one write counted for LBA 58");
    corrected = media_model_read_back(0, TRACK + 2, got);
    check(corrected == 0 && same_data(got, data), "read back of the written sector");
    read_sector(2, stream, mark_at);
    check(mark_at >= 16 && mark_at < 24, $sformatf("mark after the preamble, at %0d", mark_at));
    corrected = media_model_decode(TRACK + 2, stream, got);
    check(corrected == 0 && same_data(got, data), "sector read through the gate decodes clean");

    $display("tb_media_channel: errors injected on the next read");
    media_model_inject_symbols(0, TRACK + 2, 16, 0);
    read_sector(2, stream, mark_at);
    corrected = media_model_decode(TRACK + 2, stream, got);
    check(corrected == 304 && same_data(got, data), $sformatf("t errors in every interleave corrected (%0d)",
                                                              corrected));
    read_sector(2, stream, mark_at);
    check(media_model_decode(TRACK + 2, stream, got) == 0, "injection applies to one read only");
    media_model_inject_symbols(0, TRACK + 2, 17, 0);
    read_sector(2, stream, mark_at);
    check(media_model_decode(TRACK + 2, stream, got) == -1, "t + 1 errors per interleave uncorrectable");
    media_model_inject_burst(0, TRACK + 2, 1000, 304, 0);
    read_sector(2, stream, mark_at);
    corrected = media_model_decode(TRACK + 2, stream, got);
    check(corrected > 0 && same_data(got, data), "304-byte burst corrected");
    media_model_inject_sync_bits(0, TRACK + 2, 3);
    read_sector(2, stream, mark_at);
    check(mark_at >= 16, "mark with 3 bits off still found");
    media_model_inject_sync_bits(0, TRACK + 2, 4);
    read_sector(2, stream, mark_at);
    check(mark_at < 16, "mark with 4 bits off not found where it was written");
    media_model_inject_symbols(0, TRACK + 2, 5, 1);
    corrected = media_model_read_back(0, TRACK + 2, got);
    check(corrected == 95 && same_data(got, data), "persistent errors kept on the media");

    $display("tb_media_channel: a sector never written");
    read_sector(5, stream, mark_at);
    corrected = media_model_decode(TRACK + 5, stream, got);
    check(mark_at >= 16 && corrected == 0, "blank sector is a clean codeword of its LBA");
    corrected = media_model_read_back(0, TRACK + 5, other);
    check(corrected == 0 && same_data(got, other), "blank sector reads the same through the gate and back door");
    media_model_preload(0, TRACK + 6, data);
    read_sector(6, stream, mark_at);
    check(media_model_decode(TRACK + 6, stream, got) == 0 && same_data(got, data), "preloaded sector reads back");

    $display("tb_media_channel: channel checks of the writer");
    errors_before = media_model_errors(0);
    media_model_encode(TRACK + 3, data, stream);
    write_sector(4, stream);
    check(media_model_errors(0) == errors_before + 1, "sector with another LBA's tag caught");
    media_model_encode(TRACK + 4, data, stream);
    write_sector(4, stream, 32'h1ACF_FC1C);
    check(media_model_errors(0) == errors_before + 2, "wrong sync mark caught");
    stream[100] = stream[100] ^ 8'h01;
    write_sector(4, stream);
    check(media_model_errors(0) == errors_before + 3, "sector that is not a codeword caught");
    channel_write(7'h10, 16'd9);
    channel_write(7'h12, 16'h0001);
    write_gate = 1'b1;
    repeat (10) @(posedge nrz_clk);
    write_gate = 1'b0;
    repeat (2) @(posedge nrz_clk);
    check(media_model_errors(0) >= errors_before + 4, "write gate while seeking caught");
    do channel_read(7'h13, value); while (value[0]);
    seek(3, 1, value);
    errors_before = media_model_errors(0);

    $display("tb_media_channel: fault during a write");
    media_model_encode(TRACK + 7, other, stream);
    media_model_fault(0, 2000);
    write_sector(7, stream);
    check(chan_fault, "fault raised at byte 2,000");
    check(media_model_cut_writes(0) == 1, "cut write counted");
    check(media_model_read_back(0, TRACK + 7, got) == -1, "cut sector is uncorrectable");
    channel_read(7'h13, value);
    check(value[3], "fault in the seek status");
    channel_write(7'h17, 16'h0001);
    check(!chan_fault, "fault cleared through the register");
    check(media_model_errors(0) == errors_before, "no protocol error from a cut write");

    $display("tb_media_channel: seek failure and clock stop");
    media_model_fail_seeks(0, 1);
    seek(4, 0, value);
    check(value[2] && !chan_ready, "planted seek failure reported");
    seek(4, 0, value);
    check(value[1] && chan_ready, "next seek succeeds");
    seek(64, 0, value);
    check(value[2], "seek past the last cylinder fails");
    seek(3, 1, value);
    u_channel.stop_clock = 1'b1;
    #(100_000);
    pulse_time = $realtime;
    #(1_000_000);
    check(!nrz_clk, "clock stopped low");
    u_channel.stop_clock = 1'b0;
    @(posedge nrz_clk);
    check($realtime - pulse_time >= 1_000_000, "no clock edge while stopped");
    media_model_clock(0, 0);
    #(1_000_000);
    check(!nrz_clk, "clock stopped from the C++ side");
    media_model_clock(0, 1);
    u_channel.pulse_now();
    @(posedge sector_pulse);
    pulse_time = $realtime;
    check(u_channel.slot_byte == 0, "pulse_now starts a slot");
    media_model_encode(TRACK + 1, other, stream);
    write_sector(1, stream);
    corrected = media_model_read_back(0, TRACK + 1, got);
    check(corrected == 0 && same_data(got, other), "write after a clock restart");

    check(u_channel.writes == 64'(media_model_writes(0)) && u_channel.reads == 64'(media_model_reads(0)),
          "SV counters agree with the C++ ones");
    check(media_model_errors(0) == errors_before, "no unexpected protocol error");
    $display("tb_media_channel: %0d writes, %0d reads, %0d protocol errors planted and caught",
             media_model_writes(0), media_model_reads(0), 4);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_media_channel: failed");
    $finish;
  end

endmodule
