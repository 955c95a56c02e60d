===========================
Media sequencer (media_seq)
===========================

The media sequencer moves sectors between SDRAM frames and one actuator's
media without firmware. Firmware seeks through the channel serial port, sets
the position, and posts one job per sector. The sequencer then drives the
cache controller, the slot pool, the encoder, the formatter and the decoder,
and posts one job-done event per job. It runs on core90. The same RTL serves
both actuators, selected by the parameter ``ACTUATOR``.


Jobs
====

A read job moves a sector from the media into its frame:

1. Send READ lba to the formatter.
2. On status OK, allocate a slot and give the decoder the slot and the lba.
3. When the decoder is done, STORE the slot into the frame.
4. Send FILL_DONE with the flag set unless the sector was uncorrectable, had
   an LBA mismatch or was cut.
5. Release the slot and post the event.

A write job moves a frame to the media:

1. Send WB_START for the frame. A frame that firmware has already put into the
   writing state (the response has ok clear and state writing) is taken as
   started.
2. Allocate a slot and STAGE the frame into it. A not-ready answer is retried
   every 64 cycles, up to 1,024 times.
3. Give the slot to the encoder, and release it at ``src_done``.
4. Send WRITE lba to the formatter.
5. Send WB_DONE with the flag set if the formatter reports OK, and post the
   event.

Jobs are taken in the order they were posted and pass through four stages, so
several are in flight at once. Each stage handles one job at a time, in job
order.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Work
   * - Prepare
     - Epoch check, and for a write WB_START, slot, STAGE and the encoder
       source. It can stage the next write while the encoder works on the
       current one.
   * - Issue
     - Formatter commands in job order. A WRITE waits for its encoder source
       to be done. SET_POSITION goes out ahead of any job not yet issued.
       At most 16 commands are outstanding.
   * - Status
     - Formatter statuses in command order. Finishes failed reads and every
       write, and hands good reads to the decoder.
   * - Decode
     - Decoder statuses in destination order. STORE, FILL_DONE, release and
       event.

The formatter queues up to eight commands, so firmware can post jobs several
sectors ahead. A read of sector n + 1 is at the formatter while sector n is decoded
and stored. The smoke test streams 16 reads in 19 sector times, the first two
being the lead it was posted with. The sequencer holds at most 2 slots for
writes (one at the encoder and one staged) and at most 2 for reads in
streaming, within the quota of 4.

Failures
--------

Every job ends with exactly one event, and a failed job leaves its frame as
below.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Case
     - Event status
     - Frame
   * - Epoch of the job differs from the current epoch when it reaches the
       head of the queue
     - ABORTED
     - Read: FILL_DONE with the flag clear. Write: WB_DONE with the flag
       clear.
   * - WB_START answered with ok clear and a state other than writing
     - NOT_READY, refused
     - Unchanged
   * - STAGE still not ready after 1,024 tries
     - NOT_READY, refused
     - Slot released, WB_DONE with the flag clear
   * - Formatter status other than OK
     - That status
     - Read: FILL_DONE with the flag clear. Write: WB_DONE with the flag
       clear, so the frame is dirty again.
   * - Decoder status uncorrectable or LBA mismatch
     - OK, with the flags
     - STORE, then FILL_DONE with the flag clear
   * - Decoder status media fault (sector cut by an nrz reset)
     - ABORTED
     - STORE, then FILL_DONE with the flag clear
   * - nrz reset after the formatter reported a read OK and before the
       decoder took its destination
     - ABORTED
     - Destination withdrawn, slot released, FILL_DONE with the flag clear
   * - STORE, FILL_DONE or WB_DONE answered with ok clear
     - Unchanged, refused
     - As the cache left it

The last case but one covers the decoder dropping a committed page that an nrz
reset catches before it is paired. The sequencer counts nrz resets, stamps each
formatter command with the count, and withdraws the destination of a read whose
count is out of date.


Registers
=========

The window is region 4 for actuator 0 and region 5 for actuator 1. Every
register is 32 bits. A write to a read-only register, a read of JOB, an
unmapped offset, a JOB word when no word is free and a first JOB word with an
operation other than 1 or 2 end with an error response and change nothing.

.. list-table::
   :header-rows: 1
   :widths: 9 20 8 50 13

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - JOB
     - WO
     - Pushes one job word (layout below)
     -
   * - 0x04
     - JOB_SPACE
     - RO
     - [5:0] free job words, 48 when empty
     - 48
   * - 0x08
     - POSITION_LOW
     - RW
     - LBA[31:0] under the next sector pulse
     - 0
   * - 0x0C
     - POSITION_HIGH
     - RW
     - [15:0] LBA[47:32]. A write sends SET_POSITION with both halves.
     - 0
   * - 0x10
     - MEDIA_STATUS
     - RO
     - [0] ``chan_ready``, [1] ``chan_fault``, [2] formatter out of reset, [3]
       a job is past the queue, [7:4] whole jobs in the queue (15 means 15 or
       16)
     -
   * - 0x14
     - SERIAL_COMMAND
     - RW
     - [31] write, [30:24] channel register, [15:0] data. A write starts one
       transfer, and is refused while one is running.
     - 0
   * - 0x18
     - SERIAL_STATUS
     - RO
     - [31] busy, [15:0] data of the last transfer
     - 0
   * - 0x1C
     - CHANNEL_CONTROL
     - RW
     - [0] ``chan_reset_n`` released, [15:8] serial clock divider n
     - 0x0400
   * - 0x20
     - LAST_STATUS
     - RO
     - [15:0] status of the last sector decoded, as bits 63:48 of side word
       512
     - 0

A job is three JOB words, taken in order. The queue holds 16 jobs.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Content
   * - 0
     - [31:28] operation (1 read, 2 write), [27:24] epoch firmware read with
       the command, [7:0] job id
   * - 1
     - LBA[31:0]
   * - 2
     - [13:0] frame, [31:16] LBA[47:32]. Pushes the job.

SET_POSITION must reach the formatter between two pulses, so write
POSITION_HIGH early in a sector time and before posting the jobs of the new
track.


Events
======

Every job posts one job-done event, code 0, with source 3 for actuator 0 and
4 for actuator 1.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:28
     - Source
   * - 27:24
     - Code, 0
   * - 7:0
     - Job id
   * - 10:8
     - ``format_status_t`` of the job (OK for a read that was decoded)
   * - 11
     - Uncorrectable
   * - 12
     - LBA mismatch
   * - 21:13
     - Corrected symbol count
   * - 22
     - Refused: the cache controller answered a command of the job with ok
       clear and the sequencer gave up or went on without it
   * - 23
     - Zero

A job succeeded when bits 12:8 and 22 are zero. Events
of one sequencer can come out of job order, because a write ends at the status
stage and a read at the decode stage.


Channel serial port
===================

A transfer is 24 bits, most significant first, with ``ser_cs_n`` low
throughout: the write bit, the 7-bit channel register and 16 data bits. The
port runs in mode 0. ``ser_clk`` idles low, ``ser_mosi`` changes on the falling
edge, and ``ser_miso`` is sampled on the rising edge. Each half period of
``ser_clk`` is n + 1 core90 cycles, so the clock is 90 MHz / (2 n + 2), 9 MHz
at the reset value n = 4. ``ser_cs_n`` falls half a period before the first
rising edge and rises half a period after the last falling edge. The last 16
bits sampled go to SERIAL_STATUS. All four pins are registers in core90.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Use
   * - ``clk``, ``rst``
     - in
     - core90 clock and reset
   * - ``reg_*``
     - in, out
     - Register port, answered in the cycle after ``reg_valid``
   * - ``event_valid``, ``event_data``, ``event_ready``
     - out, out, in
     - Job-done events, held until taken
   * - ``buf_alloc_req``, ``buf_alloc_gnt``, ``buf_alloc_slot``
     - out, in, in
     - Slot allocation, request held until the grant
   * - ``buf_release_req``, ``buf_release_slot``
     - out
     - One-cycle slot release
   * - ``cache_cmd_valid``, ``cache_cmd``, ``cache_cmd_ready``
     - out, out, in
     - Cache command. ``seq[7:6]`` names the stage that sent it and
       ``seq[5:0]`` is the low part of the job id.
   * - ``cache_rsp_valid``, ``cache_rsp``
     - in
     - Cache response, routed by ``seq[7:6]``
   * - ``dec_dest_valid``, ``dec_dest_slot``, ``dec_dest_lba``, ``dec_dest_ready``
     - out, out, out, in
     - Decoder destination. ``dec_dest_valid`` may fall without a transfer
       when the destination is withdrawn.
   * - ``dec_done_valid``, ``dec_done_status``, ``dec_done_ready``
     - in, in, out
     - Decoder status
   * - ``enc_src_valid``, ``enc_src_slot``, ``enc_src_ready``, ``enc_src_done``
     - out, out, in, in
     - Encoder source and its done pulse
   * - ``fmt_cmd_valid``, ``fmt_cmd``, ``fmt_cmd_ready``
     - out, out, in
     - Formatter command
   * - ``fmt_sts_valid``, ``fmt_sts``, ``fmt_sts_ready``
     - in, in, out
     - Formatter status
   * - ``epoch[3:0]``
     - in
     - Current recovery epoch
   * - ``chan_ready``, ``chan_fault``
     - in
     - Channel status pins, asynchronous
   * - ``rst_nrz``
     - in
     - The channel's nrz reset, asynchronous
   * - ``ser_clk``, ``ser_cs_n``, ``ser_mosi``, ``ser_miso``
     - out, out, out, in
     - Channel serial port
   * - ``chan_reset_n``
     - out
     - Channel reset, low until firmware releases it


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Domain
     - Effect when it resets alone
   * - core90
     - Every queue and stage empties, and jobs in flight are forgotten without
       events. ``chan_reset_n`` goes low and the serial port stops. Every
       output handshake is low during the reset, and a register access in the
       first cycle after it is answered.
   * - nrz
     - The sequencer keeps running. The formatter answers the commands it
       lost with ABORTED, and further jobs end NOT_READY until firmware writes
       the position again. MEDIA_STATUS bit 2 is low while the reset lasts.


Clock crossings
===============

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Direction
     - Synchronizer
   * - ``chan_ready``, ``chan_fault``, ``rst_nrz``
     - pin and nrz to core90
     - ``cdc_sync`` (``u_chan_sync``), reset value 0, 0, 1

``ser_miso`` is sampled only at the rising edge of the sequencer's own
``ser_clk``, at least n + 1 cycles after the channel changed it.


Timing and size
===============

``tests/unit/media/dev/ooc.sh media_seq`` synthesizes the unit alone with
``synth_ecp5 -nowidelut`` and places and routes it out of context with the
static placer at 120 MHz. The run record is ``runs/ooc/media_seq.md``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Seed 1
     - Seed 2
     - Target
   * - core90 Fmax
     - 166.3 MHz
     - 166.9 MHz
     - 120 MHz
   * - LUT4 (nextpnr total)
     - 1,338
     - 1,338
     -
   * - Flip-flops
     - 933
     - 933
     -
   * - EBR, MULT18
     - 0, 0
     - 0, 0
     -


Testing
=======

``make -C tests/unit/media/dev media`` runs the sequencer with the encoder and
the formatter against a platter model, a decoder stand-in on the bit-exact
model and models of the cache controller and the buffer. The cache model
applies the state changes of the cache commands and checks that the slots the
sequencer names are its own. The test covers the registers and their error
responses, both serial directions, streamed writes and reads, corrections,
every failure case above except a refused STORE, FILL_DONE or WB_DONE and a
STAGE that stays not ready, and a core90 reset in the middle of reads.
