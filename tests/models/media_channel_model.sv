// Media channel model

`timescale 1ps / 1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */

package media_model_dpi;

  // calls of the model itself
  import "DPI-C" function int media_model_tick(int number, output longint half_period_ps);
  import "DPI-C" function int media_model_sectors_per_track(int number);
  import "DPI-C" function int media_model_heads(int number);
  import "DPI-C" function int media_model_cylinders(int number);
  import "DPI-C" function int media_model_slot_bytes(int number);
  import "DPI-C" function longint media_model_seek_time(int number, int distance);
  import "DPI-C" function int media_model_seek_fails(int number);
  import "DPI-C" function void media_model_serial_done(int number);
  import "DPI-C" function void media_model_read_start(int number, longint position);
  import "DPI-C" function int media_model_read_byte(int number, int index);
  import "DPI-C" function void media_model_read_end(int number, int bytes);
  import "DPI-C" function void media_model_write_start(int number, longint position);
  import "DPI-C" function void media_model_write_byte(int number, int value);
  import "DPI-C" function void media_model_write_end(int number);
  import "DPI-C" function void media_model_error(int number, string message);

  // scenario controls
  import "DPI-C" function void media_model_preload(int number, longint lba, input byte data []);
  import "DPI-C" function int media_model_read_back(int number, longint lba, output byte data []);
  import "DPI-C" function void media_model_inject_symbols(int number, longint lba, int per_interleave,
                                                          int persistent);
  import "DPI-C" function void media_model_inject_burst(int number, longint lba, int start, int length,
                                                        int persistent);
  import "DPI-C" function void media_model_inject_sync_bits(int number, longint lba, int bits);
  import "DPI-C" function void media_model_inject_preamble(int number, longint lba, int extra_bytes);
  import "DPI-C" function void media_model_fault(int number, int at_byte);
  import "DPI-C" function void media_model_clear_fault(int number);
  import "DPI-C" function void media_model_fail_seeks(int number, int count);
  import "DPI-C" function void media_model_clock(int number, int running);
  import "DPI-C" function void media_model_set_geometry(int number, int sectors_per_track, int heads,
                                                        int cylinders, longint lba_base);
  import "DPI-C" function void media_model_set_seek_time(int number, real settle_ns, real per_cylinder_ns);
  import "DPI-C" function void media_model_encode(longint lba, input byte data [], output byte stream []);
  import "DPI-C" function int media_model_decode(longint lba, input byte stream [], output byte data []);
  import "DPI-C" function int media_model_writes(int number);
  import "DPI-C" function int media_model_writes_of(int number, longint lba);
  import "DPI-C" function int media_model_reads(int number);
  import "DPI-C" function int media_model_cut_writes(int number);
  import "DPI-C" function int media_model_errors(int number);

endpackage

module media_channel_model
  import media_model_dpi::*;
#(
  parameter int     CHANNEL = 0,
  // geometry at the start, which scenarios can change later
  parameter int     SECTORS = 256,
  parameter int     HEADS = 4,
  parameter int     CYLINDERS = 65536,
  parameter longint BASE = CHANNEL * 64'h0800_0000
) (
  output logic       nrz_clk,
  output logic [7:0] nrz_rd,
  input  logic [7:0] nrz_wr,
  input  logic       read_gate,
  input  logic       write_gate,
  output logic       sector_pulse,
  output logic       index_pulse,
  output logic       chan_ready,
  output logic       chan_fault,
  input  logic       chan_reset_n,
  input  logic       ser_clk,
  input  logic       ser_cs_n,
  input  logic       ser_mosi,
  output logic       ser_miso
);

  localparam int PULSE_BYTES = 8;

  // the gate must rise this early in a slot, so the sector ends inside it
  localparam int GATE_WINDOW = 48;

  // channel registers
  localparam logic [6:0] REG_IDENTITY       = 7'h00;
  localparam logic [6:0] REG_CYLINDER       = 7'h10;
  localparam logic [6:0] REG_HEAD           = 7'h11;
  localparam logic [6:0] REG_SEEK           = 7'h12;
  localparam logic [6:0] REG_SEEK_STATUS    = 7'h13;
  localparam logic [6:0] REG_SERVO_SECTOR   = 7'h14;
  localparam logic [6:0] REG_SECTORS        = 7'h15;
  localparam logic [6:0] REG_HEADS          = 7'h16;
  localparam logic [6:0] REG_FAULT          = 7'h17;
  localparam logic [6:0] REG_CYLINDER_NOW   = 7'h18;

  initial media_model_set_geometry(CHANNEL, SECTORS, HEADS, CYLINDERS, BASE);

  // head and rotation
  int  cylinder = 0;
  int  head = 0;
  int  target_cylinder = 0;
  int  target_head = 0;
  bit  seeking = 1'b0;
  bit  on_track = 1'b1;
  bit  seek_error = 1'b0;
  int  seek_number = 0;
  // the first byte time starts sector 0
  int  sector = -1;
  int  slot_byte = 1 << 30;
  bit  fault = 1'b0;

  assign chan_ready = chan_reset_n && !seeking && on_track;
  assign chan_fault = fault;

  // scenario controls for SV callers: stop_clock stops the clock as the C++
  // control does, and pulse_now starts a new slot at the next byte time
  bit     stop_clock = 1'b0;
  longint reads = 0;
  longint writes = 0;

  task automatic pulse_now();
    slot_byte = 1 << 30;
  endtask

  // clock, stopped low on request
  initial begin
    nrz_clk = 1'b0;
    forever begin
      longint half;
      int     flags;
      flags = media_model_tick(CHANNEL, half);
      if (flags[1]) fault = 1'b1;
      if (flags[2]) fault = 1'b0;
      #(half);
      if ((flags[0] && !stop_clock) || nrz_clk) nrz_clk = ~nrz_clk;
    end
  end

  always @(negedge chan_reset_n) begin
    fault = 1'b0;
    seeking = 1'b0;
    seek_number++;
    target_cylinder = 0;
    target_head = 0;
  end

  function automatic longint position();
    return (longint'(cylinder) * media_model_heads(CHANNEL) + longint'(head)) * media_model_sectors_per_track(CHANNEL) +
           longint'(sector);
  endfunction

  // gates
  bit reading = 1'b0;
  bit writing = 1'b0;
  bit gate_on_track = 1'b0;
  int gate_bytes = 0;

  initial begin
    nrz_rd = '0;
    sector_pulse = 1'b0;
    index_pulse = 1'b0;
  end

  // Everything at the NRZ pins happens on the falling edge, half a period
  // away from the formatter's registers, so the order of the two within a
  // time step never matters.
  always @(negedge nrz_clk) begin : byte_time
    bit ready_now;

    // rotation and servo pulses
    slot_byte++;
    if (slot_byte >= media_model_slot_bytes(CHANNEL)) begin
      slot_byte = 0;
      sector = (sector + 1) % media_model_sectors_per_track(CHANNEL);
      if (reading) media_model_error(CHANNEL, $sformatf("read gate still high at the pulse of sector %0d", sector));
      if (writing) media_model_error(CHANNEL, $sformatf("write gate still high at the pulse of sector %0d", sector));
    end
    sector_pulse = slot_byte < PULSE_BYTES;
    index_pulse = sector == 0 && slot_byte < PULSE_BYTES;

    ready_now = chan_ready && !fault;
    if (read_gate && write_gate)
      media_model_error(CHANNEL, "read and write gates high together");

    // read: preamble, then the sector under the head
    if (read_gate && !reading) begin
      reading = 1'b1;
      gate_bytes = 0;
      gate_on_track = ready_now;
      if (!ready_now) media_model_error(CHANNEL, "read gate raised while the channel is not ready or faulted");
      if (slot_byte > GATE_WINDOW)
        media_model_error(CHANNEL, $sformatf("read gate raised %0d bytes into the slot", slot_byte));
      media_model_read_start(CHANNEL, ready_now ? position() : -1);
    end
    if (reading && read_gate) begin
      nrz_rd = 8'(media_model_read_byte(CHANNEL, gate_bytes));
      gate_bytes++;
    end else if (reading) begin
      reading = 1'b0;
      nrz_rd = '0;
      if (gate_on_track) reads++;
      media_model_read_end(CHANNEL, gate_bytes);
    end

    // write: take every byte while the gate is high
    if (write_gate && !writing) begin
      writing = 1'b1;
      gate_bytes = 0;
      gate_on_track = ready_now;
      if (!ready_now) media_model_error(CHANNEL, "write gate raised while the channel is not ready or faulted");
      if (slot_byte > GATE_WINDOW)
        media_model_error(CHANNEL, $sformatf("write gate raised %0d bytes into the slot", slot_byte));
      media_model_write_start(CHANNEL, ready_now ? position() : -1);
    end
    if (writing && write_gate) begin
      media_model_write_byte(CHANNEL, int'(nrz_wr));
      gate_bytes++;
    end else if (writing) begin
      writing = 1'b0;
      if (gate_on_track) writes++;
      media_model_write_end(CHANNEL);
    end
  end

  // seeks take their time from the C++ side, which also plants failures
  task automatic seek_start();
    int  distance;
    int  number;
    bit  fails;
    longint duration;
    distance = target_cylinder > cylinder ? target_cylinder - cylinder : cylinder - target_cylinder;
    duration = media_model_seek_time(CHANNEL, distance);
    fails = media_model_seek_fails(CHANNEL) != 0 || target_cylinder >= media_model_cylinders(CHANNEL) ||
            target_head >= media_model_heads(CHANNEL);
    seek_number++;
    number = seek_number;
    seeking = 1'b1;
    on_track = 1'b0;
    seek_error = 1'b0;
    fork
      begin
        #(duration);
        if (number == seek_number) begin
          seeking = 1'b0;
          if (fails) begin
            seek_error = 1'b1;
          end else begin
            cylinder = target_cylinder;
            head = target_head;
            on_track = 1'b1;
          end
        end
      end
    join_none
  endtask

  function automatic logic [15:0] register_read(logic [6:0] address);
    case (address)
      REG_IDENTITY:     return 16'h4D30 + 16'(CHANNEL);
      REG_CYLINDER:     return 16'(target_cylinder);
      REG_HEAD:         return 16'(target_head);
      REG_SEEK_STATUS:  return {12'd0, fault, seek_error, on_track && !seeking, seeking};
      REG_SERVO_SECTOR: return 16'(sector);
      REG_SECTORS:      return 16'(media_model_sectors_per_track(CHANNEL));
      REG_HEADS:        return 16'(media_model_heads(CHANNEL));
      REG_FAULT:        return {15'd0, fault};
      REG_CYLINDER_NOW: return 16'(cylinder);
      default:          return 16'h0000;
    endcase
  endfunction

  task automatic register_write(logic [6:0] address, logic [15:0] data);
    case (address)
      REG_CYLINDER: target_cylinder = int'(data);
      REG_HEAD:     target_head = int'(data);
      REG_SEEK:     if (data[0]) seek_start();
      REG_FAULT:    if (data[0]) fault = 1'b0;
      default:      ;
    endcase
  endtask

  // serial port, mode 0: write bit, register, 16 data bits, MSB first
  logic [23:0] serial_in = '0;
  int          serial_bits = 0;
  logic [15:0] serial_out = '0;

  initial ser_miso = 1'b0;

  always @(negedge ser_cs_n) begin
    serial_bits = 0;
    ser_miso = 1'b0;
  end

  always @(posedge ser_clk) begin
    if (!ser_cs_n && chan_reset_n) begin
      serial_in = {serial_in[22:0], ser_mosi};
      serial_bits++;
      if (serial_bits == 8) serial_out = serial_in[7] ? 16'h0000 : register_read(serial_in[6:0]);
      if (serial_bits == 24) begin
        if (serial_in[23]) register_write(serial_in[22:16], serial_in[15:0]);
        media_model_serial_done(CHANNEL);
      end
    end
  end

  always @(negedge ser_clk) begin
    if (!ser_cs_n && serial_bits >= 8 && serial_bits < 24) ser_miso = serial_out[23 - serial_bits];
  end

  always @(posedge ser_cs_n) begin
    if (chan_reset_n && serial_bits != 0 && serial_bits != 24)
      media_model_error(CHANNEL, $sformatf("serial transfer of %0d bits", serial_bits));
    ser_miso = 1'b0;
  end

endmodule
