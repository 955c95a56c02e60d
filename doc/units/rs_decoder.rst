===========================
Sector decoder (rs_decoder)
===========================

The decoder takes one sector's 4,712-byte codeword stream from the formatter,
corrects it with the sector code and writes the 4,104-byte payload and its side
record into the buffer slot that the media sequencer names. Each actuator has
one decoder. The page writes run on that actuator's nrz clock and everything
else on core90.

A sector moves through these steps:

1. The formatter writes the stream into a free page and commits it.
2. The decoder pairs the committed page with the next destination (slot and
   expected LBA) from the media sequencer.
3. The 19 interleaves pass through the syndrome, key-equation and Chien stages
   one after another, and the roots go into an error list.
4. If no interleave failed, the decoder corrects the page in place.
5. It drains the payload into the slot, writes the side record, frees the page
   and reports the status.

The code, the failure rules and the status are those of the specification
(section "Sector format and code (Frozen)"). This page covers how the unit
meets them.


Design
======

Pages
-----

The decoder has two pages, so the formatter can fill one while the other is
decoded. Both live in five EBRs used as 2,048 x 8. Stream byte i of page p is
kept in bank i mod 5 at word p x 1,024 + i div 5. With this layout the two
symbols of a pair (stream bytes i and i + 19) and any four consecutive stream
bytes always fall in different banks, so the syndrome reads and the drain never
collide on a port. Port A of each bank is written from nrz and port B is read
and written from core90. The write side computes the bank and word from the
index it is given, with a divide by five built from shifts and adds.

A page belongs to one side at a time. A commit toggles the page over to core90
and a release toggles it back, each through ``toggle_sync``.

Decoding
--------

The interleaves go through three stages in a pipeline, each taking at most 124
cycles per interleave.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Operation
   * - Syndromes
     - Reads one symbol pair per cycle (124 cycles per interleave) and runs 32
       Horner accumulators, S_i = S_i alpha^2i + r_m alpha^i + r_m+1.
   * - Key equation
     - RiBM with 49 elements, 32 iterations of two cycles. Each element has
       one general multiplier, used for gamma delta_i+1 in the first cycle and
       for delta_0 theta_i in the second. The broadcast operand is registered
       with its multiples by x^0 to x^7 in seven copies of seven elements each,
       so a product is one AND-XOR level and no net fans out to all 49
       elements.
   * - Chien and Forney
     - Two positions per cycle, from position 247 (z = 1) down to 0, so the
       coefficients load unscaled. The evaluator registers carry z^32, which
       makes the error value their sum divided by the odd locator terms.

The locator degree is the register length L = 16 - k/2 from the solver's final
k, as the model defines it. The degree fails when k is negative. The Chien
stage counts roots over all 248 positions and flags a zero denominator at a
root. Up to 16 roots per interleave go into the error list, a 512 x 16 EBR with
entry n of interleave j at j x 16 + n. The two Chien lanes write it through its
two ports.

Corrections and drain
---------------------

When every interleave passed and at least one root was found, the decoder
walks the error list and corrects one byte per cycle. A byte read from the page
comes back two cycles later and is written in that cycle. A read that would
meet that write on the same bank waits one cycle.

The drain then reads four stream bytes per cycle and writes words 0 to 511 of
the slot, each word two reads. Word 512 and word 513 follow.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Word
     - Bits
     - Content
   * - 512
     - 31:0
     - LBA tag as delivered (payload bytes 4,096 to 4,099)
   * - 512
     - 47:32
     - ``dest_lba[47:32]``
   * - 512
     - 63:48
     - Status, as on ``done_status``
   * - 513
     - 31:0
     - Guard field (payload bytes 4,100 to 4,103)
   * - 513
     - 36:32
     - Worst interleave count, zero when uncorrectable
   * - 513
     - 63:37
     - Zero

A 16-word FIFO sits between the drain and the buffer write client. The drain
reserves a FIFO place before each word, so it only pauses when the buffer
grants fewer than one word every two cycles.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk_nrz``, ``rst_nrz``
     - in
     -
     - Channel clock and its reset
   * - ``page_wr_en``
     - in
     - nrz
     - Write one stream byte
   * - ``page_wr_index[12:0]``
     - in
     - nrz
     - Stream index of the byte, 0 to 4,711. Larger indices are not written.
   * - ``page_wr_data[7:0]``
     - in
     - nrz
     - Stream byte
   * - ``page_commit``
     - in
     - nrz
     - One-cycle pulse that hands the filled page to core90
   * - ``page_available``
     - out
     - nrz
     - High while a page is free to fill
   * - ``clk_core``, ``rst_core``
     - in
     -
     - core90 clock and reset
   * - ``dest_valid``, ``dest_slot[4:0]``, ``dest_lba[47:0]``
     - in
     - core90
     - Destination slot and expected LBA of the next committed page
   * - ``dest_ready``
     - out
     - core90
     - High while the decoder is idle and a committed page waits
   * - ``buf_wr_req``, ``buf_wr_slot``, ``buf_wr_addr[9:0]``, ``buf_wr_data[63:0]``
     - out
     - core90
     - Buffer write request, held until the grant
   * - ``buf_wr_gnt``
     - in
     - core90
     - One-cycle grant from the buffer
   * - ``done_valid``, ``done_status[15:0]``
     - out
     - core90
     - Sector finished, held until ``done_ready``
   * - ``done_ready``
     - in
     - core90
     - Media sequencer takes the status


Hand-offs
=========

Page fill
---------

Write a sector while ``page_available`` is high, one byte per cycle, starting
with index 0. Pulse ``page_commit`` in the cycle of the last write or later.
The decoder accepts the commit only if ``page_available`` is high and exactly
4,712 writes arrived since the last write of index 0. A fill that was cut (by
a lost sync mark, by ``page_available`` falling or by a reset) therefore stays
on the nrz side, and the next fill overwrites it. Writes while
``page_available`` is low are dropped. After an accepted commit the decoder
turns to the other page, and ``page_available`` shows whether that page is
free.

Destination and status
----------------------

The decoder pairs each destination with the oldest committed page, and
``dest_ready`` is high only while a committed page waits and no sector is in
hand. You may raise ``dest_valid`` before the page is committed, and you may
lower it again while ``dest_ready`` is low, for example when the formatter
reports that the sync mark was not found.

The status has the side record layout.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 8:0
     - Corrected symbol count, 0 to 304, zero when uncorrectable
   * - 9
     - Uncorrectable (some interleave failed, the payload is delivered as
       received)
   * - 10
     - LBA mismatch, the delivered LBA tag differs from ``dest_lba[31:0]``
   * - 11
     - No sync, always zero from the decoder
   * - 12
     - Media fault, set with bit 9 when an nrz reset cut the sector
   * - 15:13
     - Zero

The page is released when the last word has been granted, two cycles before
``done_valid`` rises.


Registers and events
====================

The decoder has no registers and raises no events. Firmware sees its results
through the media sequencer's job-done event.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Domain
     - Effect when it resets alone
   * - nrz
     - Both ends of the page handshake restart, so both pages are free and
       none is committed. A fill in progress is never committed. If a sector
       in hand was still reading its page, the decoder stops, lets the words
       already read reach the slot, and reports status 0x1200 (uncorrectable
       and media fault). The slot contents are then undefined. A sector that
       had read its whole page completes with its own status, and its page is
       not released a second time. A committed page that was not yet paired is
       dropped.
   * - core90
     - The whole core90 side restarts, and the page handshake restarts at both
       ends. No status is reported for the sector in hand, because the media
       sequencer restarts with it. A fill in progress on nrz is never
       committed.

``dest_ready``, ``buf_wr_req`` and ``done_valid`` are low and
``page_available`` is low while their side is in reset.

Each end of the page handshake enters reset at once for a reset of its own
domain, and at its third clock edge at most for a reset of the other domain,
which reaches it through a synchronizer. The core90 page state therefore
clears only at a core90 edge, together with the decoder state and the media
sequencer's decode queue that are computed from it. Neither end leaves reset
before the other has entered it, and the nrz end leaves first.

Note that an nrz reset also drops a page that was committed but not yet
paired. If the media sequencer already holds the formatter's good status for
that page, its destination is never accepted, and the media sequencer must
withdraw it. In streaming the window is short, because the decoder is idle when
the next page commits and pairs it within a few cycles of the destination.


Clock crossings
===============

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Direction
     - Synchronizer
   * - Page RAM data
     - nrz to core90
     - None. The core90 side reads a page only after its commit has crossed,
       and the commit leaves nrz one cycle after the last byte is written.
   * - Commit, one per page
     - nrz to core90
     - ``toggle_sync`` (``g_page_sync[p].u_commit``)
   * - Release, one per page
     - core90 to nrz
     - ``toggle_sync`` (``g_page_sync[p].u_release``)
   * - Handshake restart (``nrz_running``)
     - nrz to core90
     - ``cdc_sync`` (``u_nrz_running``)
   * - Handshake reset (``rst_nrz`` or ``rst_core``)
     - both
     - ``reset_pair`` (``u_page_rst``), a ``cdc_sync`` and a ``reset_bridge``
       in each domain


Timing and size
===============

Cycles per sector
-----------------

A sector arrives every 5,310 core90 cycles (59 us). The smoke test measures
from the destination transfer to ``done_valid``, with a buffer grant in seven
of ten cycles unless the table says otherwise. The 304-correction figures vary
with the error positions, which decide how often a read waits for a write.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Case
     - Cycles
     - Share of 5,310
   * - Clean or uncorrectable sector
     - 3,589
     - 68 %
   * - 137 corrections (vector sector 1)
     - 3,765
     - 71 %
   * - 304 corrections, 16 in every interleave
     - 3,952 to 3,971
     - 75 %
   * - 304 corrections, one 304-byte burst
     - 3,920 to 3,924
     - 74 %
   * - Clean sector, a grant one cycle in four
     - 4,547
     - 86 %
   * - 304 corrections, a grant one cycle in four
     - 5,035
     - 95 %

The clean figure splits into 2,356 cycles of syndromes, about 200 cycles for
the key equation and Chien search of the last interleave, and about 1,030
cycles of drain. The corrections add one cycle per symbol, one per interleave
and about one for every fifth symbol through bank conflicts.

Out of context
--------------

``tests/unit/rs_decoder/dev/ooc.sh`` synthesizes the unit alone with the
project's ``synth_ecp5 -nowidelut`` and places and routes it with
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer
static`` against ``ooc.sdc`` (core90 at 120 MHz, nrz at 107 MHz). The run
record is ``runs/ooc/rs_decoder.md``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Decoder
     - Unit budget (with encoder)
   * - LUT4 (nextpnr total)
     - 7,541
     - 11,000
   * - Flip-flops
     - 3,713
     -
   * - EBR
     - 6
     - 12
   * - MULT18
     - 0
     - 0
   * - core90 Fmax, seeds 1 and 2
     - 145.3 and 147.1 MHz
     - 120 MHz target
   * - nrz Fmax, seeds 1 and 2
     - 167.1 and 173.9 MHz
     - 107 MHz target

The key-equation solver takes about 4,040 LUTs, the Chien and Forney stage
about 1,630 and the syndrome accumulators about 620.


Testing
=======

``tests/unit/rs_decoder/dev/run.sh`` builds the unit in Verilator with the
sector code model and runs a self-checking smoke test. It decodes the six
committed vectors in ``tests/cases/code``, 24 random sectors back to back at
the media rate (up to 16 errors per interleave, 16 in every interleave,
304-byte and 305-byte bursts, 17 errors in one interleave, LBA mismatches),
sectors with slow buffer grants, interleaves that fail on the degree rule, cut
fills, and resets of each domain during a fill, a decode, a drain and the
wait for the last grants. It
compares every slot word, the side record and the status with the model, and
for every interleave the solver's degree L and the Chien root count and
verdict, and exits non-zero on any difference. The script
then runs a four-state reset check in Icarus, which fails if a control output
is unknown in or after reset, including after a core90 reset in the middle of
a fill. Set ``RTL`` to a copy of ``rtl`` to run both on a planted fault.

The test drives the ports from models of the formatter, the media sequencer
and the buffer arbiter. The unit has not yet run in the top-level testbench,
and hold timing was not checked out of context.
