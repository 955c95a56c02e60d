// Read channel and platter model

`timescale 1ps / 1ps

module channel_model #(
  parameter int PERIOD = 4800,
  parameter int PULSE_WIDTH = 4,
  parameter int READ_LATENCY = 3,
  parameter int SECTORS_PER_TRACK = 64
) (
  input  logic       clk,
  output logic [7:0] nrz_rd,
  input  logic [7:0] nrz_wr,
  input  logic       read_gate,
  input  logic       write_gate,
  output logic       sector_pulse,
  output logic       index_pulse,
  output logic       chan_ready,
  output logic       chan_fault
);

  // sectors as written, gate high to gate low, by LBA
  byte unsigned platter [longint][$];
  byte unsigned recording [$];
  byte unsigned replay [$];

  // byte errors to apply when a sector is read back
  byte unsigned corruption [longint][int];

  longint head_lba = 0;
  longint pulse_lba = -1;
  longint written_lba = -1;
  longint read_lba = -1;
  int     counter = 0;
  int     replay_index = 0;
  int     sectors_passed = 0;
  int     gate_rise_clock = 0;
  int     last_pulse_clock = 0;
  int     clock_count = 0;
  bit     writing = 1'b0;
  bit     reading = 1'b0;
  bit     pulses_on = 1'b1;

  // gate timing of the last sector, in nrz clocks
  int     write_delay = 0, write_length = 0, read_delay = 0, read_length = 0;
  int     gate_start = 0;

  initial begin
    nrz_rd = '0;
    sector_pulse = 1'b0;
    index_pulse = 1'b0;
    chan_ready = 1'b1;
    chan_fault = 1'b0;
  end

  // move the head, as firmware does through the serial port
  function automatic void seek(input longint lba);
    head_lba = lba;
  endfunction

  function automatic void corrupt(input longint lba, input int index, input byte unsigned mask);
    corruption[lba][index] = mask;
  endfunction

  function automatic void heal(input longint lba);
    corruption.delete(lba);
  endfunction

  always @(negedge clk) begin
    clock_count++;

    // sector and index pulses
    if (pulses_on) begin
      counter = (counter == PERIOD - 1) ? 0 : counter + 1;
      if (counter == 0) begin
        pulse_lba = head_lba;
        head_lba++;
        sectors_passed++;
        last_pulse_clock = clock_count;
      end
      sector_pulse = (counter < PULSE_WIDTH);
      index_pulse = (counter < PULSE_WIDTH) && (sectors_passed % SECTORS_PER_TRACK == 0);
    end else begin
      sector_pulse = 1'b0;
      index_pulse = 1'b0;
    end

    // record a write, keyed by the LBA of the pulse that started it
    if (write_gate && !writing) begin
      writing = 1'b1;
      written_lba = pulse_lba;
      gate_rise_clock = clock_count;
      write_delay = clock_count - last_pulse_clock;
      recording.delete();
    end
    if (writing && write_gate) recording.push_back(nrz_wr);
    if (writing && !write_gate) begin
      writing = 1'b0;
      write_length = clock_count - gate_rise_clock;
      platter[written_lba] = recording;
    end

    // replay a sector after the channel's read latency
    if (read_gate && !reading) begin
      reading = 1'b1;
      read_lba = pulse_lba;
      gate_rise_clock = clock_count;
      read_delay = clock_count - last_pulse_clock;
      replay_index = -READ_LATENCY;
      replay.delete();
      if (platter.exists(read_lba)) replay = platter[read_lba];
    end
    if (!read_gate && reading) read_length = clock_count - gate_rise_clock;
    if (!read_gate) reading = 1'b0;
    if (reading) begin
      if (replay_index >= 0 && replay_index < replay.size()) begin
        nrz_rd = replay[replay_index];
        if (corruption.exists(read_lba) && corruption[read_lba].exists(replay_index))
          nrz_rd = nrz_rd ^ corruption[read_lba][replay_index];
      end else begin
        nrz_rd = 8'($urandom);
      end
      replay_index++;
    end else begin
      nrz_rd = '0;
    end
  end

endmodule
