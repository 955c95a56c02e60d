===========================
Sector encoder (rs_encoder)
===========================

The encoder turns one staged buffer slot into the 4,712-byte codeword stream of
the sector code and leaves it in a page that the formatter writes to the
media. Each actuator has one encoder. The slot side and the division run on
core90, and the formatter drains the page on that actuator's nrz clock.

A sector moves through these steps:

1. The media sequencer hands over a slot that holds the sector (``src_valid``).
2. The encoder reads words 0 to 513 of the slot once, in order, and divides one
   byte per cycle.
3. It writes the 4,104 payload bytes, the 608 parity bytes and a source number
   into its free page, and passes the page to the nrz side.
4. ``src_done`` tells the sequencer that the slot can be released. The page
   stays with the formatter until ``page_release``.


Design
======

Source reads
------------

The encoder is a read client of the buffer. It keeps requesting while fewer
than four words are granted and not yet used, so a four-word FIFO absorbs the
3-cycle read latency and the wait for a grant. A data word gives 8 payload
bytes, lowest byte first. Words 512 and 513 give 4 bytes each, bits 31:0, which
are the LBA tag (payload bytes 4,096 to 4,099) and the guard field (4,100 to
4,103). ``src_done`` pulses for one cycle when word 513 arrives, about 4,100
cycles after the source was taken.

Division
--------

Stream byte i belongs to interleave i mod 19, so the interleave being updated
always sits at the head of a ring of 19 parity states of 32 bytes each. Each
byte runs one step of the division of x^32 d(x) by g(x) on the head state and
moves the result to the tail.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Phase
     - Step
   * - Payload, stream bytes 0 to 4,103
     - feedback = byte + r31, r_j = r_j-1 + feedback g_j, r_0 = feedback g_0.
       The byte goes to the page.
   * - Parity, stream bytes 4,104 to 4,711
     - r31 of the head goes to the page, then the state shifts with zero
       feedback.

After the 608 parity steps every state has shifted 32 times with zero feedback,
so the ring is cleared for the next sector without a reset. After a core90
reset the encoder runs the same 608 steps before it takes a source, for the
same reason. The ring is 4,864 flip-flops with no reset.

The generator coefficients are computed at elaboration by a constant function
in ``rs_encoder.sv`` from the field polynomial in ``hdc_pkg`` and the roots
alpha^0 to alpha^31. The smoke test compares them with the bit-exact model.
Low degree first, g_0 to g_31 are:

.. code-block:: text

   58 AC 37 8E 14 FD 8A 18   B9 B3 2F 94 E4 FD 37 3B
   0C E1 C5 B0 9D 21 21 A2   C2 10 7E 36 AE 34 40 74

and g_32 = 01.

Pages
-----

The two pages live in one dual-clock RAM of 9,426 bytes (five EBRs). Byte k of
page p is at address 2k + p. Port A is written from core90 and port B is read
from nrz through two registers, so a read has a fixed latency of 2 nrz cycles.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Page index
     - Content
   * - 0 to 4,711
     - Codeword stream, in the order it goes to the media
   * - 4,712
     - Source number: the count of sources taken since the last core90 reset,
       modulo 256, for the source this page was encoded from

The source number lets the formatter tell a page that missed its sector from
the page of the WRITE it is running (see ``doc/units/formatter.rst``).


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk_core``, ``rst_core``
     - in
     -
     - core90 clock and reset
   * - ``src_valid``, ``src_slot[4:0]``
     - in
     - core90
     - Slot to encode next
   * - ``src_ready``
     - out
     - core90
     - High while the encoder is idle and one of its pages is free
   * - ``src_done``
     - out
     - core90
     - One-cycle pulse when the last word of the slot has been read
   * - ``buf_rd_req``, ``buf_rd_slot[4:0]``, ``buf_rd_addr[9:0]``
     - out
     - core90
     - Buffer read request, held until the grant
   * - ``buf_rd_gnt``, ``buf_rd_valid``, ``buf_rd_data[63:0]``
     - in
     - core90
     - Grant, and the word 3 cycles later
   * - ``clk_nrz``, ``rst_nrz``
     - in
     -
     - Channel clock and its reset
   * - ``page_ready``
     - out
     - nrz
     - High while a filled page waits for the formatter
   * - ``page_rd_index[12:0]``
     - in
     - nrz
     - Byte of the oldest filled page to read, 0 to 4,712
   * - ``page_rd_data[7:0]``
     - out
     - nrz
     - The byte, 2 cycles after its index
   * - ``page_release``
     - in
     - nrz
     - One-cycle pulse that frees the oldest filled page


Hand-offs
=========

A source transfers in the cycle where ``src_valid`` and ``src_ready`` are both
high. Keep the slot allocated until ``src_done``. ``src_done`` comes for every
source taken, also when the page is later dropped by a reset.

``page_ready`` follows ``page_release`` one cycle later. A release while
``page_ready`` is low is ignored. With both pages filled, ``src_ready`` stays
low until a release has crossed back to core90, which takes about three
core90 cycles.

The encoder has no registers and raises no events.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Domain
     - Effect when it resets alone
   * - core90
     - The slot reads and the division restart, and the page hand-off restarts
       at both ends, so no page is ready. The source count returns to zero.
       ``src_ready`` is low during the reset and for the 608 clearing cycles
       after it.
   * - nrz
     - The page hand-off restarts at both ends, so both pages are free and
       none is ready. A page being filled is finished on the core90 side,
       with ``src_done`` as usual, but it is never handed over. The source
       count keeps running.

The hand-off resets come from one ``reset_pair`` cell. Each end enters reset
at once for a reset of its own domain, and at its third clock edge at most for
a reset of the other domain, which reaches it through a synchronizer. The nrz
end leaves reset first and the core90 end waits for it, so a toggle never
meets a synchronizer that is still held. ``src_ready`` and
``buf_rd_req`` are low while core90 is in reset and ``page_ready`` while
either domain is.


Clock crossings
===============

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Direction
     - Synchronizer
   * - Page RAM data
     - core90 to nrz
     - None. The last byte of a page is written at the edge that flips the
       hand-off toggle, and the nrz side reads the page only after that
       toggle has passed its two synchronizer flops.
   * - Page filled
     - core90 to nrz
     - ``toggle_sync`` (``u_filled``)
   * - Page released
     - nrz to core90
     - ``toggle_sync`` (``u_freed``)
   * - Hand-off reset (``rst_core`` or ``rst_nrz``)
     - both
     - ``reset_pair`` (``u_link_rst``), a ``cdc_sync`` and a ``reset_bridge``
       in each domain


Timing and size
===============

With a grant on every request the page is ready at the nrz side 4,722 core90
cycles (52.5 us) after the source was taken, 89 % of the 59 us of a sector.
The smoke test fails if this exceeds 4,760 cycles.

``tests/unit/media/dev/ooc.sh rs_encoder <placer> <seed>`` synthesizes the
unit alone with ``synth_ecp5 -nowidelut`` and places and routes it out of
context with core90 at 120 MHz and nrz at 107 MHz. The static placer did not
converge on this unit alone, though it did on the whole dual build, so the
figures below come from the heap placer. The run
record ``runs/ooc/rs_encoder.md`` has the commands and the placer runs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Seed 1
     - Seed 2
     - Target or budget
   * - core90 Fmax
     - 193.5 MHz
     - 186.1 MHz
     - 120 MHz
   * - nrz Fmax
     - 149.6 MHz
     - 146.2 MHz
     - 107 MHz
   * - LUT4 (nextpnr total)
     - 698
     - 698
     - 11,000 with the decoder
   * - Flip-flops
     - 5,071
     - 5,071
     -
   * - EBR
     - 5
     - 5
     - 12 with the decoder
   * - MULT18
     - 0
     - 0
     - 0

With the decoder's 7,519 LUTs and 6 EBRs the code unit uses 8,217 LUTs and
11 EBRs.


Testing
=======

``make -C tests/unit/media/dev encoder`` builds the unit in Verilator with the
sector code model and runs a self-checking smoke test. It checks the generator
coefficients, encodes random slots with random buffer grants, compares every
page byte and the source number with the model, fills both pages while the
drain is slow, resets nrz in the middle of a fill, and times a sector with a
grant on every request. It exits non-zero on any difference. The encoder also
runs in ``make -C tests/unit/media/dev media`` with the formatter and the
media sequencer.
