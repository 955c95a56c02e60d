Queued DMA engine
=================

The queued DMA engine (``dma_engine``) moves the data of every queued command
between the sector buffer and the SATA transport, so firmware stays out of the
data path once it has posted a tag. It runs entirely in core90 and contains no
clock crossing.

You hand the engine a tag as a descriptor in its mailbox. The descriptor names
the tag's frames in extents, which the engine keeps in a ring of 16 extents per
tag. A free context takes the tag in mailbox order. The engine has three read
contexts and one write context. A read context stages the tag's frames into
buffer slots with STAGE and streams them to the host. The write context takes
the host's Data FIS payload into slots, STOREs each full sector into its frame
and COMMITs the frame once every Data FIS that carried part of it has ended
with a good CRC. Completed tags are folded into one pending mask that a Set
Device Bits FIS carries to the host.

The sources are ``rtl/engine/dma_engine.sv`` (mailbox, parser, tag table, ring,
arbiters, teardown, events), ``dma_read_context.sv``, ``dma_write_context.sv``,
``dma_transmit.sv`` (FIS builder, read data pump, credit, Set Device Bits) and
``dma_fifo.sv``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Use
   * - ``clk``, ``rst``
     - in
     - core90 and its reset
   * - ``reg_*``
     - in/out
     - Register port, region 1. Every access is answered on the next cycle.
   * - ``event_valid``, ``event_data``, ``event_ready``
     - out/in
     - Events, source 1
   * - ``h2d_valid``, ``h2d_data``, ``h2d_last``, ``h2d_good``, ``h2d_ready``
     - in/out
     - Data FIS payload from the transport, header removed. ``h2d_good`` is the
       CRC verdict, valid with ``h2d_last``. The words enter a two-entry
       register stage, and ``h2d_ready`` depends on its count alone.
   * - ``d2h_valid``, ``d2h_data``, ``d2h_last``, ``d2h_ready``
     - out/in
     - Whole FISes to the transport, header dword first, ``d2h_last`` on the last
       dword
   * - ``d2h_done``, ``d2h_ok``
     - in
     - One pulse per engine FIS after its EOF, ``d2h_ok`` for R_OK
   * - ``abort_req``, ``abort_done``, ``epoch``
     - in/out/in
     - Recovery abort handshake and the current recovery epoch
   * - ``buf_alloc_*``, ``buf_release_*``
     - out/in
     - Slot pool, engine quota 24
   * - ``buf_wr_*``
     - out/in
     - Buffer write client (write data and side records)
   * - ``buf_rd_*``
     - out/in
     - Buffer read client (read data)
   * - ``cache_cmd_*``, ``cache_rsp_*``
     - out/in
     - Cache controller client 0

Descriptors
-----------

You post a descriptor by writing its words, in order, to MAILBOX. The mailbox
holds 512 words. A write to a full mailbox is answered with ``reg_error`` and
the word is not taken, so check MAILBOX_FREE before a long descriptor. Every
descriptor starts with a header word.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Header field
   * - 31:30
     - Operation: 0 NEW_TAG, 1 EXTEND, 2 COMPLETE_TAG, 3 FAIL_TAG
   * - 29:26
     - Epoch that firmware read with the command
   * - 25:21
     - Tag
   * - 20
     - Write
   * - 19
     - Write-through (NEW_TAG only)
   * - 18
     - Non-queued (NEW_TAG only), for READ DMA EXT and WRITE DMA EXT
   * - 17:16
     - Reserved, zero
   * - 15:0
     - NEW_TAG: sector count, 0 meaning 65,536. EXTEND: [4:0] extent count.
       Zero for the other operations.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Operation
     - Words after the header
   * - NEW_TAG
     - LBA[31:0], then a word with [15:0] LBA[47:32] and [20:16] extent count,
       then the extent words
   * - EXTEND
     - The extent words
   * - COMPLETE_TAG
     - None. Completes a write-through tag whose frames are all committed.
   * - FAIL_TAG
     - None. Fails an open tag with reason 6.

An extent word holds the first frame in [13:0] and the run length in [29:14].
The run covers consecutive frame numbers, one sector each, and must be 1 to 64
frames long. Bits 31:30 are zero. Extents follow the tag's sectors in order.

Before you post an extent you must own its frames for the tag. A read frame is
pinned once for each time an extent names it (PROBE with pin, or PIN after
ALLOC_MEDIA), and the engine unpins it after its data has been read out of the
slot for the host. A write frame is allocated with ALLOC_HOST, and the engine
stores, commits or discards it.

A tag holds at most 64 frames in its ring and its context together. An extent
that would pass that cap, or a seventeenth extent in the ring, fails the tag
with reason 4. The cap keeps a full abort to 2,048 frame releases.

The engine refuses a descriptor whose epoch is not the current one, a NEW_TAG
for a tag that is open, an EXTEND for a tag that is not open, is failing or
waits for COMPLETE_TAG, an EXTEND of the other direction, a COMPLETE_TAG for a
tag that is not waiting for it, and a FAIL_TAG for a tag that is not open. A refused descriptor's frames are released by its own write bit
(UNPIN when clear, DISCARD when set) and an entry-refused event is raised. A NEW_TAG for a tag
that is still being closed waits until the close is done, because the host may
reuse a tag as soon as the Set Device Bits FIS has left.

Reads
-----

A read context allocates a slot, sends STAGE for the next frame and waits for
the answer. A frame that is still filling is asked again at the next tick of
STAGE_RETRY. A frame in the error state, or free, fails the tag (reasons 2 and
8). The engine takes a frame's 1,024 dwords as present when its STAGE is
answered, so the cache controller must answer STAGE only after the last word
and the side record are in the slot. A context stages at most 6 frames ahead,
so the three read contexts use at most 18 of the engine's 24 slots and the
write context 4. Three contexts let two tags stage while a third sends, and
leave two for hits while one waits for a long miss.

Without non-zero buffer offsets a read goes under one DMA Setup FIS for the
whole transfer. With them (CONFIG bit 1) a read longer than PIECE sectors is
sent in pieces of PIECE sectors, each under its own DMA Setup with its buffer
offset. A piece's DMA Setup goes out only when the lesser of READ_START, the
piece size and the sectors left are staged. A read that waits for the media
therefore does not take the link before it can keep it busy, and with pieces
no larger than READ_START the link never waits for the media inside a piece.
The engine chooses round-robin among the ready read contexts and the write
context, and every piece of a tag goes in offset order.

Data FISes carry at most 2,048 dwords. The transmit side keeps the credit of
the piece it sends: the dwords present in the context's staged slots and not
yet sent. The credit is loaded from the staged frames when the piece starts,
grows by 1,024 at each STAGE answer and falls by one with every dword sent. A
Data FIS header goes out only with a non-zero credit, and each data dword is
pushed only after it has been read from its slot. The link then inserts HOLD
whenever its FIFO runs dry and never sends a dword that is not present. The
scatter-list lookup that feeds this happens at staging time, frames ahead of
the dwords it serves, and the next slot number is registered two cycles before
the read side needs it. No lookup therefore sits on the path of the credit.

Slots are released as soon as their last word has left the buffer, and the
frame is unpinned at the same time. A read tag completes when its last Data
FIS has ended with R_OK.

Writes
------

The write context takes one write tag at a time, in mailbox order. It sends a
DMA Setup FIS with the A bit set only when Auto-Activate is enabled (CONFIG
bit 0). Otherwise it sends a DMA Activate before the first Data FIS, and it
sends one before every later Data FIS. With non-zero buffer offsets enabled a
write is also cut into pieces of PIECE sectors, so that reads and completions
of other tags can go out between them.

A DMA Activate is sent only when two frames beyond the current one are in hand
(in the ring or in the context), or all that the tag still needs, because a
Data FIS of 8,192 bytes opens at most two new frames. Otherwise the context
raises the ring-empty event and waits for an EXTEND. A Data FIS that arrives
while its DMA Setup or DMA Activate is still waiting for its outcome is held
in the register stage and then with ``h2d_ready`` low, not dropped.

The payload is written into the slot exactly as the host sent it, payload byte
k at slot byte k. After the last dword of a sector the context writes the side
record (word 512 holds the LBA, word 513 zero) and sends STORE. The frame is
committed with COMMIT only after its STORE has been answered and every Data
FIS that carried part of it has ended with ``h2d_good``. A commit event goes to
firmware for every frame, with bit 14 set on the tag's last frame. The context
keeps the event, with its tag, in a register of its own until the event queue
takes it, and sends no further COMMIT meanwhile, so the events of a tag stay in
order and the tag's completion follows its last commit event. A Data FIS
that ends with a bad CRC fails the tag (reason 1), and every frame the tag has
not committed is discarded, including the frames that FIS touched. Payload
beyond the piece's byte count fails the tag with reason 5.

A write tag completes when its last frame is committed. A write-through tag
instead waits, shown in THROUGH_WAIT, until you post COMPLETE_TAG once all its
frames are on media.

Non-queued transfers
--------------------

Set header bit 18 in the NEW_TAG of a READ DMA EXT or WRITE DMA EXT, with any
tag number that is not open. Such a tag gets no DMA Setup FIS and is never cut
into pieces. A read sends its Data FISes once READ_START frames (or all of
them) are staged. A write gets a DMA Activate before every Data FIS, the first
included, whether or not Auto-Activate is enabled. The tag never enters the
pending mask. Its tag-done event tells you to send the Register Device-to-Host
FIS that ends the command.

Completion and errors
---------------------

Completed tags enter the PENDING mask. While CONFIG bit 2 is set, the engine
sends a Set Device Bits FIS (status 40h, I bit set) with the whole mask
whenever the transmit side is free, ahead of any new piece. A Set Device Bits
FIS that ends without R_OK puts its tags back into the mask. A piece holds
the transmit side from its DMA Setup to its last Data FIS (read) or last Data
FIS received (write), so nothing else is sent inside a piece.

A failed tag is torn down. Its context stops at once, waits for its cache
commands and buffer reads, releases its slots, unpins or discards every frame
it holds, and the ring is emptied the same way. A write context that is
waiting for a DMA Setup or DMA Activate outcome, or for host payload, does not
wait for it, and the rest of a Data FIS it was taking is dropped without an
unexpected event. Once every frame is released the tag is closed and its
tag-failed event is marked in a per-tag mask, from which it is queued when the
event queue has room. The teardown therefore never waits for firmware. A read
piece stopped in the middle of a Data FIS ends that FIS at the next dword,
padded with zero if nothing is staged, because the link cannot close a FIS by
itself. The stopped piece reads no more slots, so its context is let go at
once while the transmit side still waits for the link's outcome of each FIS
it sent. The host
sees the tag fail through the NCQ error path that firmware runs. Because the
host still counts that piece as open, the transmit side then starts no piece
and no Set Device Bits FIS until the abort of every tag has ended or a
recovery abort comes, and the completions held back go out in the mask of
the error Set Device Bits FIS.

For the NCQ abort-all rule, clear CONFIG bit 2, write COMMAND bit 0 and wait
until STATUS bit 2 clears or the abort-done event arrives. Every open tag is
then torn down. STATUS bit 2 clears as soon as the last tag is closed, and the
abort-done event (bit 0 clear) is queued after the tag-failed events of the
abort, when the event queue has room. PENDING keeps the tags completed before
the abort, and you clear the bits you report with a write of ones to
PENDING.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Reason
     - Cause of a tag-failed event
   * - 1
     - A Data FIS of the write ended with a bad CRC
   * - 2
     - A frame of the read is in the error state
   * - 3
     - A DMA Setup, DMA Activate or Data FIS ended without R_OK
   * - 4
     - An extent passed the 64-frame cap or the 16-extent ring
   * - 5
     - More write payload arrived than the piece's byte count
   * - 6
     - FAIL_TAG
   * - 7
     - Abort of all tags (COMMAND bit 0)
   * - 8
     - The cache refused a STORE or COMMIT, or a read frame was free

Registers
---------

All registers are 32 bits wide, region 1. An access to any other offset is
answered with ``reg_error``.

.. list-table::
   :header-rows: 1
   :widths: 11 15 7 53 14

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - CONFIG
     - RW
     - [0] Auto-Activate enabled, [1] non-zero buffer offsets enabled, [2] Set
       Device Bits enabled
     - 0x4
   * - 0x04
     - READ_START
     - RW
     - [2:0] staged frames needed before a read piece's DMA Setup, 0 read as
       1 and 7 as 6
     - 4
   * - 0x08
     - PIECE
     - RW
     - [15:0] piece size in sectors with non-zero offsets, 0 read as 1
     - 16
   * - 0x0C
     - STAGE_RETRY
     - RW
     - [15:0] cycles between the retry ticks of a STAGE answered not-ready
     - 256
   * - 0x10
     - MAILBOX
     - WO
     - One descriptor word. Error when the mailbox is full.
     - n/a
   * - 0x14
     - MAILBOX_FREE
     - RO
     - [9:0] free words
     - 512
   * - 0x18
     - COMMAND
     - WO
     - [0] abort every open tag
     - n/a
   * - 0x1C
     - STATUS
     - RO
     - [0] recovery abort running, [1] ``abort_done``, [2] abort of all tags
       running, [11:8] epoch, [20:16] slots held
     - 0
   * - 0x20
     - OPEN
     - RO
     - Bit per open tag
     - 0
   * - 0x24
     - PENDING
     - RW1C
     - Bit per completed tag not yet sent in a Set Device Bits FIS
     - 0
   * - 0x28
     - THROUGH_WAIT
     - RO
     - Bit per write-through tag waiting for COMPLETE_TAG
     - 0
   * - 0x2C
     - RELEASE_ERRORS
     - RO
     - [15:0] UNPIN and DISCARD commands answered not ok
     - 0
   * - 0x30
     - COMMITS
     - RO
     - [15:0] frames committed since reset, wrapping
     - 0
   * - 0x34
     - SENT
     - RO
     - [15:0] frames read out for the host since reset, wrapping
     - 0
   * - 0x100 + 4t
     - TAG_STATUS
     - RO
     - Tag t: [6:0] frames in its ring, [12:8] extents in its ring, [19:16]
       last reason (14 write-through wait, 15 done), [20] open, [21] write,
       [22] write-through, [23] in a context, [24] failing or closing, [25]
       waiting for COMPLETE_TAG, [26] non-queued
     - 0

Events
------

Bits 31:28 hold 1 (engine), bits 27:24 the code and bits 23:19 the tag where
there is one. Engine events arrive in order.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Code
     - Event
     - Argument
   * - 1
     - tag done
     - [23:19] tag. The tag is closed and its number may be reused.
   * - 2
     - frame committed
     - [23:19] tag, [14] last frame of the tag, [13:0] frame
   * - 3
     - tag failed
     - [23:19] tag, [3:0] reason. Every frame of the tag has been released.
   * - 4
     - ring empty
     - [23:19] tag whose context waits for an EXTEND
   * - 5
     - entry refused
     - [23:19] tag, [15:14] operation, [13] write, [3:0] refusal: 1 stale
       epoch, 2 tag state, 3 direction
   * - 6
     - abort done
     - [0] clear after COMMAND bit 0, set after a recovery abort
   * - 7
     - unexpected
     - A Data FIS arrived with no write tag expecting it. It was dropped.

Recovery
--------

``abort_req`` and ``abort_done`` form a four-phase handshake. When
``abort_req`` rises the engine stops transmitting at once (the link flushes
its FIFOs), drops any incoming payload, stops taking descriptors and tears down
every open tag. A COMMIT already sent to the cache completes first, and no new
COMMIT is sent. ``abort_done`` rises once every tag is closed, every slot is
released and the cache has answered every command, and it falls after
``abort_req`` falls. The pending mask is cleared and the abort-done event with
bit 0 set is raised. Descriptors posted before the abort carry the old epoch
and are refused when the parser reaches them, with their frames released.

A recovery raises no tag-failed event and drops those still waiting in the
mask, because the recovered event already tells you that every tag is gone.
Commit events are never dropped. A frame committed before or during any abort
has its commit event queued ahead of that abort's abort-done event, although
it may reach the queue after ``abort_done`` has risen and after STATUS bit 2
has cleared. You must therefore write back a committed frame even when its
tag has already been aborted.

Bound of the abort
~~~~~~~~~~~~~~~~~~

Neither abort waits for the host, for the link's outcome of a FIS, or for room
in the event queue. What each part of the engine still waits for is below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - State met by the abort
     - The abort waits for
   * - Write context waiting for a DMA Setup or DMA Activate outcome, for
       host payload, or for its turn to send
     - Nothing. The context leaves in the next cycle.
   * - Write context draining
     - The buffer taking the words in its write queue, the pool's grant of a
       slot already asked for, the answers to its open STOREs (at most 4) and
       to a COMMIT already sent
   * - Read context waiting for a STAGE answer
     - That answer
   * - Read context whose piece is sending
     - Buffer reads already granted (at most 8)
   * - Releases of slots and frames, by the contexts and the teardown
     - The cache command port, one command per ready cycle
   * - Transmit side, recovery abort only
     - Buffer reads already granted
   * - ``abort_done``
     - The cache answering every command still open

The teardown reads a tag's next extent while it releases the current one, so
the ring's latency is hidden. With 32 tags at the cap, each with 64 frames in
16 extents, and the cache command port ready in every cycle, the engine's own
work takes 3,794 cycles (42.2 us). That leaves 2,856 cycles (31.7 us) of the
6,650 cycles that the recovery proof assumes for the cache to answer the
commands the engine had open when the abort began: a STAGE for each read
context, 4 STOREs and one COMMIT.

Resets
------

The engine has one clock domain. A core90 reset clears every tag, the mailbox,
the pending mask and the configuration, and the engine then spends 32 cycles
clearing its ring tables, during which it parses no descriptor. The engine does
not release the frames its tags held, because the cache keeps its state across
a core90 reset, so firmware must release them from its own record of the tags.
While in reset the engine accepts no transfer: ``h2d_ready``, the register
acknowledge and every request are low.

Resets of the other domains reach the engine through its neighbours. A tx75 or
rx75 reset, a COMRESET or a lost receive clock start the link's recovery and so
the abort above. An sdram125 reset makes the cache refuse commands, which fails
the tags that STORE or COMMIT (reason 8) and leaves reads retrying until you
fail them. A ctl50 reset does not touch the engine.

Clock crossings
---------------

None. Every port of the engine is in core90.

Tests
-----

``tests/unit/dma_engine/dev/run.sh`` is the smoke testbench, and CI runs it.
It drives the register port, the link and a model of the buffer and the cache
from C++, and checks every read's data against the pattern of its LBA. Its
steps cover reads that hit and that miss in pieces, writes with and without
Auto-Activate, a bad CRC, a write-through tag, stale descriptors, a read
extended on RING_EMPTY, a recovery abort, ABORT_ALL, the read and write rates,
non-queued transfers, the teardown's release rate and an unmapped register.

Two steps reset the engine. The first resets it while a read and a write
move data and makes a register access in the first cycle after the reset. The
second opens reads on ten tags other than 0, so that three contexts stall on
frames that never fill and every tag keeps extents in its ring, and requires
TAG_STATUS to show them. After the reset and the 32-cycle sweep, every tag's
TAG_STATUS must read 0 in [12:0] and not open. New reads on four of the ten
tags, two of them from contexts and two still waiting at the reset, must each
move exactly their own frames. A sweep that clears tag 0 alone leaves the
ten tags' extents in place, and the new reads then stage the old
frames until the step times out.

Out-of-context timing
---------------------

``tests/unit/dma_engine/dev/ooc.sh`` synthesizes the engine alone with
``synth_ecp5 -nowidelut`` and places and routes it with core90 asked for
120 MHz. ``runs/ooc/dma_engine.md`` records the runs.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure, seed 1
     - Result
     - Budget or target
   * - core90 Fmax
     - 123.53 MHz
     - 120 MHz
   * - LUT4, carry and LUT RAM included
     - 7,346
     - 6,000
   * - Flip-flops
     - 2,897
     -
   * - EBR
     - 5
     - 8
   * - MULT18
     - 0
     - 0

The LUT budget is missed by 1,346 LUT4s. The run record gives the cause and
the three attempts to reduce it.
