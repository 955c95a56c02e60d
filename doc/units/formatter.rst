======================================
Formatter and channel port (formatter)
======================================

The formatter runs one actuator's read channel at the sector level. It counts
sector pulses from the position firmware sets, and at the pulse of a job's LBA
it either captures the sector from ``nrz_rd`` into a decoder page or writes the
encoder's page to ``nrz_wr``. Commands come from the media sequencer on core90
and every command returns exactly one status. Everything at the channel pins
runs on that channel's nrz clock.


Operation
=========

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Command
     - Action
   * - SET_POSITION lba
     - The next sector pulse starts sector lba. Status OK.
   * - READ lba
     - Wait for the pulse of lba, capture the sector into the decoder page and
       commit it.
   * - WRITE lba
     - Wait for the pulse of lba and write the oldest encoder page, which must
       be the page of this WRITE.

Commands run one at a time in the order they arrive. The position advances by
one at every sector pulse, whatever the formatter is doing. When a READ or
WRITE is taken, an lba below the position ends at once with MISSED. Otherwise
the formatter waits for the pulse whose position equals lba.

Sector timing
-------------

Both gates rise at the fifth rising edge of the nrz clock after the sector
pulse rises at its pin (the pulse crosses a two-flop synchronizer, so the
first edge that sees it may be one later). The figures the channel must meet
are below. Byte times are counted in nrz clocks from the first rising edge at
which the gate is high at its pin.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - Write: preamble time, ``nrz_wr`` driven 0
     - Byte times 0 to 15
   * - Write: sync mark 1A CF FC 1D
     - Byte times 16 to 19
   * - Write: stream bytes 0 to 4,711
     - Byte times 20 to 4,731
   * - Write: pad 00
     - Byte times 4,732 to 4,735, then the gate falls
   * - Read: sync search window
     - The last byte of the mark is sampled in byte times 0 to 63
   * - Read: capture
     - The 4,712 bytes after the mark go to decoder page indices 0 to 4,711,
       then the gate stays high for the 4 pad bytes, 4,722 + k byte times in
       all when the mark ended in byte time k
   * - Gate fall to next sector pulse
     - At least 8 nrz clocks, or the next job may not be waiting yet

A write therefore holds the channel for 4,741 clocks from its pulse and a read
for 4,727 + k, at most 4,790. A pulse that comes while the formatter is busy
still advances the position. A job whose pulse it misses that way waits for two
index pulses and ends MISSED.

The mark is accepted at byte alignment when at most 3 of its 32 bits differ.
The first window position that matches wins. Without a match in the window the
read gate falls and the job ends NO_SYNC. A READ commits its page with a
one-cycle ``page_commit`` when the read gate falls.

Pages
-----

A READ needs ``page_available`` at its pulse. It writes exactly 4,712 bytes,
index 0 first, one per cycle, and commits only a complete sector.

A WRITE reads the encoder page two bytes ahead of the pins, because the page
has a read latency of 2 nrz cycles. It pulses ``enc_page_release`` after the
last pad byte, and also when a channel fault cuts the write.

Each encoder page carries a source number at index 4,712, and each WRITE
carries the number of the source the media sequencer handed to the encoder for
it. Between sectors the formatter reads the number of the oldest page. A page
whose number is older than the current or next WRITE belongs to a WRITE that
has already ended without it (a page that was still being encoded at its
pulse). The formatter releases such a page at once, so it can never be written
under a later WRITE's LBA. At the pulse, a WRITE proceeds only if the oldest
page carries its own number.

Status
------

Every command returns one ``format_sts_t`` with its own operation and lba.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Status
     - Cause
   * - OK
     - The sector was read and committed, or written, or the position was set
   * - NO_SYNC
     - No sync mark in the search window
   * - MISSED
     - The lba was below the position when the command was taken, or two
       index pulses passed while the command waited, so the lba is not on
       this track
   * - NOT_READY
     - No position since the last nrz reset, ``chan_ready`` low at the pulse,
       no ``page_available`` for a READ, or no encoder page of this WRITE
   * - FAULT
     - ``chan_fault`` while the command waited or during the sector (the gates
       fall within two cycles), or no sector pulse for 65,536 nrz cycles
       (819 us) while it waited
   * - ABORTED
     - The command or its status was lost to an nrz reset. These statuses are
       made on the core90 side.

Commands and status on core90
-----------------------------

Commands cross to nrz through an 8-deep ``async_fifo`` and statuses come back
through another. An accepted command waits in a register for one cycle or more
before it enters the FIFO, so ``cmd_ready`` is high at most every other cycle. The core90 side keeps every accepted command in a 16-entry
shadow queue until its status has been delivered. When either FIFO flushes, the
commands and statuses inside are lost, so every command still in the shadow
queue is answered ABORTED. While the nrz side stays in reset (more than 32
core90 cycles of flush), new commands are accepted and answered ABORTED at
once, so a stopped channel clock never holds the media sequencer.

The core90 side also numbers the WRITE commands it accepts, counting from zero
after each core90 reset, which matches the encoder's source count.


Pins
====

``nrz_rd``, ``nrz_wr``, ``read_gate`` and ``write_gate`` are registered in the
IOLOGIC of their pins. The registers are plain flip-flops marked
``(* syn_useioff *)``. Yosys carries the attribute to the ``TRELLIS_FF`` cells
and nextpnr-ecp5 packs such a flip-flop into the IOLOGIC of the pin it drives
or is driven by. The ``nrz_rd`` register samples on the falling edge (see the
specification's port timing). The output registers reset asynchronously, so the gates and
``nrz_wr`` go low at once when nrz resets, and by the third nrz edge after a
core90 reset.
``tests/unit/media/dev/pads_check.sh`` proves the packing. It synthesizes the
formatter with channel 0's pins from ``constraints/hdc.lpf``, packs it with
nextpnr and fails unless all 18 registers are IOLOGIC cells. It fails, as it
must, on a copy of the formatter without the attribute.

Out of context there are no pins, so ``ooc.sh`` removes the attribute after
synthesis and these registers are timed in the fabric.

``sector_pulse``, ``index_pulse``, ``chan_ready`` and ``chan_fault`` are
asynchronous to the nrz clock and pass through ``cdc_sync`` (``u_pins``).


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk_nrz``, ``rst_nrz``
     - in
     -
     - Channel clock and its reset
   * - ``nrz_rd[7:0]``
     - in
     - nrz
     - Read byte, sampled on the falling edge and taken into ``rx_byte`` on
       the next rising edge
   * - ``nrz_wr[7:0]``
     - out
     - nrz
     - Write byte, launched on the rising edge
   * - ``read_gate``, ``write_gate``
     - out
     - nrz
     - Channel gates
   * - ``sector_pulse``, ``index_pulse``
     - in
     - async
     - Servo pulses, active high, each level held for at least two nrz
       clocks. The rising edge counts.
   * - ``chan_ready``, ``chan_fault``
     - in
     - async
     - Channel status
   * - ``page_wr_en``, ``page_wr_index[12:0]``, ``page_wr_data[7:0]``
     - out
     - nrz
     - Decoder page write
   * - ``page_commit``
     - out
     - nrz
     - One-cycle pulse after a complete sector
   * - ``page_available``
     - in
     - nrz
     - A decoder page is free
   * - ``enc_page_ready``
     - in
     - nrz
     - An encoder page is filled
   * - ``enc_rd_index[12:0]``, ``enc_rd_data[7:0]``
     - out, in
     - nrz
     - Encoder page read, data 2 cycles after the index
   * - ``enc_page_release``
     - out
     - nrz
     - One-cycle pulse that frees the oldest encoder page
   * - ``clk_core``, ``rst_core``
     - in
     -
     - core90 clock and reset
   * - ``cmd_valid``, ``cmd``, ``cmd_ready``
     - in, in, out
     - core90
     - ``format_cmd_t`` command
   * - ``sts_valid``, ``sts``, ``sts_ready``
     - out, out, in
     - core90
     - ``format_sts_t`` status, held until taken

The formatter has no registers and raises no events.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Domain
     - Effect when it resets alone
   * - nrz
     - The sector in progress is cut: the gates and ``nrz_wr`` drop at once, a
       cut read is never committed and a cut write is never reported OK. Both
       FIFOs flush, and every command not yet answered ends ABORTED. The
       position is lost, so READ and WRITE end NOT_READY until the next
       SET_POSITION.
   * - core90
     - Both FIFOs flush and the shadow queue empties. The nrz job logic resets
       too, with the nrz side of the command FIFO's flush, because nobody
       waits for its status any more: the gates drop and a cut read is not
       committed. The position is kept.

``cmd_ready`` and ``sts_valid`` are low while core90 is in reset and until
both FIFOs have finished their flush.


Clock crossings
===============

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Direction
     - Synchronizer
   * - Commands
     - core90 to nrz
     - ``async_fifo`` 8 x 58 in LUT RAM (``u_cmd_fifo``)
   * - Statuses
     - nrz to core90
     - ``async_fifo`` 8 x 53 in LUT RAM (``u_sts_fifo``)
   * - Status pins
     - pin to nrz
     - ``cdc_sync`` (``u_pins``)
   * - Job reset (``rst_nrz`` or ``rst_core``)
     - to nrz
     - The nrz-side flush of ``u_cmd_fifo``, which takes a core90 reset at an
       nrz edge

The decoder and encoder pages cross inside ``rs_decoder`` and ``rs_encoder``.


Timing and size
===============

``tests/unit/media/dev/ooc.sh formatter`` synthesizes the unit alone with
``synth_ecp5 -nowidelut`` and places and routes it out of context with the
static placer, nrz at 107 MHz and core90 at 120 MHz. The run record is
``runs/ooc/formatter.md``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Seed 1
     - Seed 2
     - Target or budget
   * - nrz Fmax
     - 177.6 MHz
     - 196.5 MHz
     - 107 MHz
   * - core90 Fmax
     - 165.8 MHz
     - 185.8 MHz
     - 120 MHz
   * - LUT4 (nextpnr total)
     - 959
     - 959
     - 2,500 per actuator
   * - Flip-flops
     - 625
     - 625
     -
   * - EBR
     - 0
     - 0
     - 6 per actuator


Testing
=======

``make -C tests/unit/media/dev media`` runs the formatter with the encoder, the
media sequencer, a decoder stand-in on the bit-exact model and a platter model
of the channel. It checks the written sector byte by byte against the model,
reads back through the sync search, and covers a 300-byte burst, an
uncorrectable sector, MISSED both ways, NO_SYNC, a channel fault during a
write, a late encoder page, an nrz clock stop and resets of each domain.
``make -C tests/unit/media/dev pads`` runs the IOLOGIC check.
