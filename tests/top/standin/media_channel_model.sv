// Media channel stand-in

`timescale 1ps / 1ps

module media_channel_model #(
  parameter int CHANNEL = 0,
  parameter int SECTORS = 32,
  parameter int HEADS = 2,
  parameter longint BASE = 0,
  parameter int SLOT_CLOCKS = 4800,
  parameter int SEEK_US = 200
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

  import "DPI-C" function int media_fetch(input int channel, input longint lba, output byte image[]);
  import "DPI-C" function int media_store(input int channel, input longint lba, input byte captured[],
                                          input int length);

  localparam int MEDIA_BYTES = 4720;
  localparam int PREAMBLE = 12;

  // clock, stoppable
  bit      stop_clock = 1'b0;
  realtime period = 12500;

  initial begin
    nrz_clk = 1'b0;
    forever begin
      #(period / 2);
      if (stop_clock) nrz_clk = 1'b0;
      else nrz_clk = ~nrz_clk;
    end
  end

  // rotation: a sector pulse at the start of every slot, an index pulse at sector 0
  int     slot_clock = 0;
  int     sector = 0;
  longint writes = 0;
  longint reads = 0;

  always @(posedge nrz_clk) begin
    if (slot_clock == SLOT_CLOCKS - 1) begin
      slot_clock <= 0;
      sector <= (sector + 1) % SECTORS;
    end else begin
      slot_clock <= slot_clock + 1;
    end
  end

  // start a new slot at the next clock edge, for an access right after a reset
  task automatic pulse_now();
    slot_clock = SLOT_CLOCKS - 1;
  endtask

  assign sector_pulse = slot_clock < 8;
  assign index_pulse  = slot_clock < 8 && sector == 0;

  // positioner
  int      cylinder = 0;
  int      head = 0;
  int      target_cylinder = 0;
  int      target_head = 0;
  realtime seek_end = 0;
  bit      fault_on = 1'b0;

  assign chan_ready = chan_reset_n;
  assign chan_fault = fault_on;

  function automatic longint lba_under_head();
    return BASE + (longint'(cylinder) * HEADS + head) * SECTORS + sector;
  endfunction

  // serial port, mode 0, 24-bit frames
  logic [23:0] shift_in;
  logic [15:0] shift_out;
  int          bits = 0;

  function automatic logic [15:0] register_read(logic [6:0] register);
    case (register)
      7'h10: return 16'(cylinder);
      7'h11: return 16'(head);
      7'h13: return ($realtime < seek_end) ? 16'h0001 : 16'h0002;
      7'h14: return 16'(sector);
      default: return 16'h0000;
    endcase
  endfunction

  always @(negedge ser_cs_n) begin
    bits = 0;
    ser_miso = 1'b0;
  end

  always @(posedge ser_clk) begin
    if (!ser_cs_n) begin
      shift_in = {shift_in[22:0], ser_mosi};
      bits++;
    end
  end

  always @(negedge ser_clk) begin
    if (!ser_cs_n) begin
      if (bits == 8) shift_out = shift_in[7] ? 16'h0000 : register_read(shift_in[6:0]);
      if (bits >= 8 && bits < 24) begin
        ser_miso = shift_out[15];
        shift_out = {shift_out[14:0], 1'b0};
      end
    end
  end

  always @(posedge ser_cs_n) begin
    if (bits == 24 && shift_in[23]) begin
      case (shift_in[22:16])
        7'h10: target_cylinder = int'(shift_in[15:0]);
        7'h11: target_head = int'(shift_in[15:0]);
        7'h12: if (shift_in[0]) begin
          if ($test$plusargs("trace")) $display("[%10.3f us] channel %0d: seek to cylinder %0d head %0d", $realtime / 1.0e6, CHANNEL, target_cylinder, target_head);
          seek_end = $realtime + SEEK_US * 1000000.0;
          cylinder = target_cylinder;
          head = target_head;
        end
        default: ;
      endcase
    end
  end

  // read: preamble, then the media image of the sector under the head
  byte     image [MEDIA_BYTES];
  int      read_index = -1;
  logic    read_gate_seen = 1'b0;

  always @(posedge nrz_clk) begin
    read_gate_seen <= read_gate;
    if (read_gate && !read_gate_seen) begin
      if ($test$plusargs("trace")) $display("[%10.3f us] channel %0d: reading LBA %0d", $realtime / 1.0e6, CHANNEL, lba_under_head());
      void'(media_fetch(CHANNEL, lba_under_head(), image));
      reads++;
      read_index <= 0;
      nrz_rd <= 8'h00;
    end else if (read_gate && read_index >= 0) begin
      read_index <= read_index + 1;
      nrz_rd <= (read_index < PREAMBLE) ? 8'h00
              : (read_index < PREAMBLE + MEDIA_BYTES) ? image[read_index - PREAMBLE] : 8'h00;
    end else begin
      read_index <= -1;
      nrz_rd <= 8'h00;
    end
  end

  // write: capture from the first byte time with the gate high
  byte     captured [6000];
  int      write_index = 0;
  longint  write_lba = 0;
  logic    write_gate_seen = 1'b0;

  always @(posedge nrz_clk) begin
    write_gate_seen <= write_gate;
    if (write_gate) begin
      if (!write_gate_seen) begin
        write_index = 0;
        write_lba = lba_under_head();
      end
      if (write_index < 6000) captured[write_index] = nrz_wr;
      write_index++;
    end else if (write_gate_seen) begin
      writes++;
      void'(media_store(CHANNEL, write_lba, captured, write_index));
    end
  end

endmodule
