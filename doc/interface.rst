==================================
desenzano-hdc controller interface
==================================

This document gives what you see at the controller's ports and registers,
fully enough to verify the design from it. Formats, register fields, sizes and
timing budgets are defined once in ``doc/specification.rst``. Here you find the
sequences at each port, and the outcome wherever two requests meet on one
address or resource. Where the outcome depends on an order that the design
leaves free, the table says so, and a checker must accept every order.


Host port
=========

Link start and signature
------------------------

The link drives the out-of-band handshake through the PHY pins. After core90
leaves reset it holds ``phy_reset_n`` low for 256 cycles and then requests
COMINIT. When the PHY reports the end of a COMRESET (``phy_comreset`` falls),
the link requests COMINIT again. When the PHY reports the end of a COMWAKE from
the host, the link requests COMWAKE. Each request is a pulse of 32 core90
cycles on ``phy_send_cominit`` or ``phy_send_comwake``, and
``phy_send_cominit`` stays low for at least 32 core90 cycles (356 ns) between
two requests, so a PHY that samples it on its own clock sees each one. A
COMINIT request made while either line is high is sent once that pulse has
ended and the low time has passed. Without a COMWAKE
within 10 ms the link requests COMINIT again. The link then waits for
``phy_ready`` and for SYNC from the host, and sends the signature as a
Register Device-to-Host FIS with the I bit clear.

Every handshake ends with the signature, whichever side started it. The link
starts one itself after each recovery that was not caused by a COMRESET: a
stopped receive or transmit clock, the end of a ctl50 reset, or a fall of
``phy_ready`` while the line was up. It requests COMINIT once its FIFOs are
flushed, so that the host restarts its link and sends SYNC again, which a host
idling in CONT filler would not do otherwise. After a fall of ``phy_ready``
the link requests COMINIT at once and again after the flush. Open commands
are aborted in every case (see Recovery in the specification).

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Signature field
     - Value
   * - Status
     - 50h
   * - Error
     - 01h
   * - Sector count
     - 01h
   * - LBA bits 7:0, 15:8, 23:16
     - 01h, 00h, 00h
   * - Device
     - 00h

Before the signature, the device sends only ALIGN, SYNC and the primitives of
the handshake, and it answers no FIS from the host. The golden image sends the
same signature and then aborts all media commands with ABRT.

Link layer
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Situation
     - Device behaviour
   * - Device has a FIS to send
     - Sends X_RDY until it receives R_RDY, then SOF. It never backs off.
   * - Host sends X_RDY while the device is idle
     - Sends R_RDY and receives the FIS.
   * - Receive FIFO has fewer than 64 free places during a received FIS
     - Sends HOLD, and sends R_IP again once 128 places are free.
   * - No data dword present for a Data FIS being sent
     - Sends HOLD in that dword, and resumes with the next present dword.
   * - Host sends HOLD
     - Sends HOLDA until the host resumes.
   * - Received FIS ends with a good CRC and a known type
     - Sends R_OK.
   * - Received FIS ends with a bad CRC, or has an unknown type
     - Sends R_ERR and raises the FIS-refused event. A Data FIS with a bad
       CRC also fails its tag (D3).
   * - Device FIS ends with R_ERR from the host
     - A FIS of at most 8 dwords is sent again, at most 3 times. A longer FIS
       is not sent again. The outcome goes to the FIS's owner, and for an
       engine Data FIS the tag fails through the NCQ error path.

The device sends a CONT after two equal primitives and scrambled filler after
it, as the standard requires. ALIGN pairs go out every 256 dwords.

Command sequences
-----------------

Each FIS below is one frame on the link. The host's Register Host-to-Device
FIS is in the command queue (6 words) within 20 core90 cycles of its EOF.
FISes marked (F) are written by firmware through FIS_DATA and FIS_SEND, and
the others come from the engine.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Command
     - FISes, device to host unless marked (H)
   * - READ FPDMA QUEUED
     - (H) command, (F) Register D2H (status 40h, I clear),
       then for each piece a DMA Setup (D set, tag, offset, count) and Data
       FISes of at most 8,192 bytes, and later a Set Device Bits with the tag
       in SActive
   * - WRITE FPDMA QUEUED
     - (H) command, (F) Register D2H (status 40h, I clear), then for each
       piece a DMA Setup (D clear, tag, offset, count, A set only when
       Auto-Activate is enabled) followed by DMA Activate (omitted before the
       piece's first FIS when A is set) and (H) Data FIS of at most 8,192
       bytes, repeated, and later a Set Device Bits with the tag in SActive
   * - READ DMA EXT
     - (H) command, Data FISes, (F) Register D2H (status 50h, I set) after
       the engine reports the tag done
   * - WRITE DMA EXT
     - (H) command, DMA Activate and (H) Data FIS repeated, (F) Register D2H
       (status 50h, I set) once the data is committed, or on media when
       write-through
   * - IDENTIFY DEVICE, READ LOG EXT
     - (H) command, (F) PIO Setup (D set, I set, E_Status 50h, count 512),
       (F) one Data FIS of 512 bytes
   * - SET FEATURES, FLUSH CACHE EXT
     - (H) command, (F) Register D2H (status 50h, I set)
   * - Unsupported or refused
     - (H) command, (F) Register D2H (status 51h, error 04h, I set)

A Set Device Bits FIS has the I bit set, status 40h, error 00h and the mask of
completed tags in SActive. The engine sends one whenever the mask is not empty
and the link is free. One FIS can therefore complete several tags. An NCQ error
uses the same FIS with status 41h and the error register of the failure, as
described in the specification.

The order between FISes of different tags is free, with two rules. Pieces of
one read tag go in increasing offset order. A read tag appears in SActive only
after its last Data FIS has ended with R_OK, and a write tag only after its
last frame has committed, or for a write-through tag after firmware has posted
COMPLETE_TAG.


Register bus
============

The control core and the UART are the two masters. The bus takes one access at
a time and grants the masters in turn. Each access ends with one
response (ack with data, or ack with error).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Response
   * - ctl50 register
     - The ctl50 cycle after the grant
   * - core90 register, unit answers
     - Typically within 10 ctl50 cycles (a synchronizer each way and the
       unit's answer)
   * - core90 unit does not answer within 20 core90 cycles
     - Error response from ``core_regs``
   * - core90 in reset or its clock stopped
     - Error response after 256 ctl50 cycles
   * - core90 answers after the bridge has timed out
     - The late answer is discarded. The bridge waits for it to clear before
       the next access.
   * - Unmapped address, write to a read-only register, read of a write-only
       register, write to a full queue
     - Error response, nothing changes
   * - Read of an empty queue
     - The queue's empty word, nothing changes

UART port
---------

The UART runs at 115,200 baud, 8 data bits, no parity, one stop bit, least
significant bit first. Multi-byte fields are little-endian.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Request
     - Bytes
     - Response
   * - Read
     - ``R`` (52h), address (4)
     - ``D`` (44h), data (4), or ``E`` (45h)
   * - Write
     - ``W`` (57h), address (4), data (4)
     - ``K`` (4Bh) or ``E`` (45h)
   * - Any other first byte
     - 1
     - ``E``

``E`` means the bus answered with an error. A request whose bytes are more than
10 ms apart is dropped without a response, and bytes that arrive while a reply
is pending are dropped. The UART reaches the ctl50 registers and the core90
window, and not the core RAM. It can hold the core in reset through
CORE_HOLD.


Collisions and ordering
=======================

Each row is a case where two requests meet on one address or resource. The
outcome holds for any timing of the two requests unless the row says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two write tags on one LBA
     - Each tag fills a frame of its own and commits it. The map follows the
       commit that the pipeline runs last, and the other frame is freed (or
       retired if pinned). Which tag's data remains is free, as for any two
       outstanding commands on one LBA.
   * - A read tag and a write tag on one LBA
     - The read returns the old or the new data of that LBA, never another
       LBA's, and which one is free. A frame the read names is pinned. A
       commit that supersedes it retires it until the read has staged it.
   * - Read-ahead fill against a write of the same LBA
     - If the write commits before FILL_DONE, the fill is dropped at
       FILL_DONE (freed, or retired if pinned) and the fill-dropped event is
       raised. The map keeps the written frame. If the fill completes first,
       the commit later supersedes it.
   * - Commit against an abort
     - A COMMIT already in the cache pipeline completes, and its sector holds
       the new data. All later frames of the tag are discarded, and those
       sectors keep the old data. The tag is aborted in either case.
   * - Commit against a bad CRC in a later Data FIS of the same frame
     - The frame does not commit. It is discarded, and the tag fails (D3).
   * - STAGE of a frame filling from media or host, or in error
     - Answered not-ready. The client retries, and nothing changes.
   * - STAGE against EVICT of the same frame
     - The STAGE's check and the EVICT run in the order the cache takes them.
       A STAGE taken first copies the frame as it was checked, even when the
       EVICT frees the frame before the copy runs, because a frame that a
       waiting copy names is not allocated again. A frame that a read tag
       names is pinned, and that EVICT is refused. An EVICT of an unpinned
       frame taken first frees the frame, and the STAGE is then answered
       not-ready.
   * - PROBE with pin against EVICT of the same LBA
     - Pipeline order decides. If PROBE runs first, the EVICT is refused. If
       EVICT runs first, the PROBE misses.
   * - Two pipeline commands on one frame from different clients
     - They run in the order the cache front end takes them (round-robin
       over clients), and each sees the state the previous one left. Their
       answers can leave in the other order, because a STAGE or a STORE is
       answered only when its copy ends.
   * - UART and core on the register bus at once
     - Both complete, one after the other. Which goes first is free.
   * - UART and core popping the same queue
     - Each pop returns a different word. Which master gets which is free.
   * - Unit pushes an event while firmware pops
     - Both happen in the same cycle. A full queue holds the unit until a
       pop makes room. A pop decoded while the queue is empty answers the
       empty word, even when an event is pushed in that cycle, and that
       event is answered by the next pop.
   * - Command FIS ends while firmware pops COMMAND
     - The pop answers either 0 (the entry not yet shown, and it waits for
       the next pop) or the entry's word 0, never a word of an earlier
       entry. COMMAND_LEVEL counts an entry only once COMMAND can return it.
   * - Two clients release slots in one cycle
     - Both releases take effect at the end of that cycle. When the slots
       can be granted again is given by the slot pool rules in
       ``doc/units/sector_buffer.rst``.
   * - Release and allocation in one cycle
     - The grant shown in that cycle was decided in the cycle before, so it
       cannot get the slot being released.
   * - Two allocators request in one cycle
     - One allocator is granted per cycle, and two that keep requesting are
       granted in turn. The order, the quotas and the start after reset are
       given by the slot pool rules in ``doc/units/sector_buffer.rst``.
   * - Writer and reader on one slot
     - The reader may follow the writer word by word, on the other port of the
       bank. A read of a word in the cycle it is written is undefined on the
       EBR. A reader therefore requests a word only after the cycle in which its
       write was granted. The engine's transmit credit and the encoder count
       only words written in earlier cycles.
   * - COMRESET during a host-to-device Data FIS
     - The FIS has no good CRC, and no frame it touched commits. Those frames
       are discarded, and each sector holds its old data or the new data of
       an earlier committed frame.
   * - COMRESET during a device-to-host Data FIS
     - The transmission stops and the transmit FIFO is flushed. The next
       frame the host receives is the signature.
   * - COMRESET while a STAGE is copying
     - The copy completes. The engine then releases the slot and unpins each
       frame of the tag that it has not yet unpinned.
   * - COMRESET with descriptors in the mailbox
     - The epoch advances, and each entry posted with the old epoch is
       refused when it reaches the head. Its frames are released by the
       entry's own write bit (UNPIN when clear, DISCARD when set) and the
       refused event is raised. A descriptor firmware posts after the abort
       with the old epoch is refused the same way.
   * - Set Device Bits against a new command (X_RDY collision)
     - The device keeps sending X_RDY, the host backs off and receives the Set
       Device Bits FIS, and the host then sends its command.
   * - Queued command with a tag already open
     - Firmware fails it with ABRT (FAIL_TAG), which starts the NCQ error
       path for all open tags.
   * - Non-queued command while queued tags are open
     - Aborted as an NCQ error with NQ set in log 10h.
   * - Receive clock stops during a host-to-device Data FIS
     - Treated as a FIS with a bad CRC, then as an abort (cause 1), followed
       by COMINIT and the signature.
   * - Channel clock stops during a media read
     - The job ends with status aborted and FILL_DONE fails. The frame
       goes to the error state. A read tag waiting for it is failed by
       firmware.
   * - Channel clock stops during a media write
     - The job ends with status aborted, WB_DONE fails and the frame returns to
       dirty to be written again.
   * - CONFIG written while tags are open
     - The change applies from the next DMA Setup.
   * - Media job for an LBA the formatter has already passed
     - The job ends with status missed and nothing is written.

Cache commands
--------------

The table gives all state changes. Frame f is the command's frame, g the
frame the map held for the LBA before the command, and "released" means freed
when its reader count is zero and retired otherwise. A frame in error is never
retired: where the table releases it, it is freed when its reader count is
zero and stays in error otherwise. A command not listed for a state is refused
with ok clear and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 16 28 32 24

   * - Command
     - Condition
     - Change
     - Response
   * - PROBE
     - LBA mapped to g
     - Reader count of g plus one if the flag is set
     - ok, frame g, state of g. Ok clear if the flag is set and the count is
       already 63.
   * - PROBE
     - LBA not mapped
     - none
     - ok clear (miss)
   * - ALLOC_MEDIA
     - LBA not mapped, a frame free
     - f from free to filling from media, map LBA to f, LBA into f's side
       record, count one if the flag is set
     - ok, frame f
   * - ALLOC_MEDIA
     - LBA mapped, or no frame free
     - none
     - ok clear, frame g or 3FFFh
   * - ALLOC_HOST
     - a frame free
     - f from free to filling from host
     - ok, frame f
   * - COMMIT
     - f filling from host
     - f to dirty, map LBA to f, LBA into f's side record, g released if
       valid, dirty or in error, g left in its state if filling from media or
       writing, and the entry's held bit set if g is writing
     - ok
   * - FILL_DONE
     - f filling from media and mapped
     - f to valid if good, to error if not
     - ok
   * - FILL_DONE
     - f filling from media and superseded
     - f released if good, freed or left in error (count above zero) if not,
       fill-dropped event
     - ok
   * - WB_START
     - f dirty, the held bit of its LBA's entry clear
     - f to writing
     - ok
   * - WB_START
     - f dirty, the held bit set
     - none
     - ok clear
   * - WB_DONE
     - f writing and mapped
     - f to valid if good, to dirty if not
     - ok
   * - WB_DONE
     - f writing and superseded
     - f released, the held bit of the LBA's entry cleared
     - ok
   * - EVICT
     - f valid or in error, count zero, mapped (the entry of the LBA in f's
       side record names f)
     - f to free, map entry removed by backward shift
     - ok
   * - EVICT
     - f in error, count zero, not mapped
     - f to free
     - ok
   * - DISCARD
     - f filling from host
     - f to free
     - ok
   * - PIN
     - f filling from media, valid, dirty, writing or retired, count below
       63
     - count plus one
     - ok
   * - UNPIN
     - count above zero
     - count minus one, a retired frame reaching zero is freed
     - ok
   * - STAGE
     - f valid, dirty, writing or retired
     - copy frame and side record to the slot, after the copies taken
       before it
     - ok when the copy ends
   * - STAGE
     - f free, filling or in error
     - none
     - ok clear (not ready)
   * - STORE
     - f filling from host or from media
     - copy slot and side record, except the LBA, to the frame, after the
       copies taken before it
     - ok when the copy ends
   * - STORE
     - f in any other state
     - the slot's words are taken and dropped
     - ok clear
   * - READ_STATE
     - any sector frame
     - none
     - ok, state, count
   * - Any command that looks up the map
     - neither the LBA nor an empty entry among the 256 entries read from the
       LBA's home (so 256 LBAs of one home fit)
     - the step ends at the fault
     - ok clear, frame and state carry no meaning. The map-fault event is
       raised with it.

Every command except PROBE and the two ALLOCs is refused when it names a frame
of the side-record or map area (16,256 and above).

Each client gets the answers to its commands in the order it sent them, and
firmware likewise through RESPONSE. Answers to different clients leave in no
fixed order. The LBA in a frame's side record (word 512, bits 47:0) is written
only by ALLOC_MEDIA and COMMIT, so a STAGE returns the LBA the frame was
mapped to, whatever the STOREd slot held there.

The engine sends COMMIT for a frame only after its STORE has answered and
each Data FIS that touched it has ended with a good CRC. The media sequencer
sends FILL_DONE only after the STORE of the decoded sector has answered.


Resets seen at the ports
========================

The table gives what you see at each port while a domain is in reset alone,
and in the first cycle after the reset ends. All ports also follow the rule
that it accepts no transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Domain
     - While in reset
     - First cycle after
   * - ctl50
     - UART silent, no register access. The core90 units keep running, and a
       bridge access that was in flight is answered on the core90 side and
       discarded.
     - The core starts from its reset vector. A UART byte received in this
       cycle starts a new request. The recovery sequencer aborts (cause 3),
       flushes the link, requests COMINIT and sends the signature when the
       handshake ends. A ctl50 reset that ends before the first signature
       changes nothing at the host port.
   * - core90
     - Register accesses to the core90 window end with an error after 256
       ctl50 cycles. The link sends no FIS, and the transmit and receive FIFOs
       are closed. The cache controller sweeps its frame state table.
     - A register access is taken once the bridge sees a new request level,
       two core90 cycles later. FIFOs with a core90 end stay closed until
       their flush completes. The link sends COMINIT. No tag is open, and
       every tag's TAG_STATUS reads 0 in [12:0] once the engine's 32-cycle
       ring sweep has ended, whatever its ring held before the reset.
   * - sdram125
     - Cache commands are answered at once with ok clear. SDRAM pins idle with
       CKE low.
     - The cache controller runs the SDRAM power-up sequence and rebuilds an
       empty table and map before it takes a command. Commands then answer
       normally, and firmware reports a device fault to the host on each
       later command.
   * - tx75
     - Nothing is transmitted. The transmit and primitive FIFOs are closed.
       The recovery sequencer aborts (cause 2).
     - Once every FIFO side has finished its flush, the link requests COMINIT
       and sends the signature when the handshake ends.
   * - rx75
     - Nothing is received. The receive and primitive FIFOs are closed.
       The recovery sequencer aborts (cause 1), unless the clock has not run
       since power-up.
     - Received words are taken once the flush completes. The link then
       requests COMINIT and sends the signature when the handshake ends. A
       FIS is accepted only after the signature.
   * - nrzN
     - Gates low, ``chN_nrz_wr`` zero. Jobs end with status aborted or
       not-ready.
     - The formatter waits for a position from firmware before it takes a
       job.


SDRAM port
==========

The pads are registered in their IOLOGIC on PLL_B CLKOP, and ``sd_clk`` is
CLKOS through an ODDRX1F (180 degrees, see the specification). After sdram125
leaves reset, the sequencer holds NOP with CKE high for 200 us, then issues
PRECHARGE ALL, 8 AUTO REFRESH and LOAD MODE REGISTER with 033h (burst length
8, sequential, CL3, burst writes). It then issues one AUTO REFRESH every 960
cycles, between bursts, and moves data in bursts of 8 words within a row.


Flash port
==========

The flash port is SPI mode 0, most significant bit first. The clock reaches the
configuration clock pin through USRMCLK. Firmware drives chip select and each
byte through FLASH_CONTROL and FLASH_DATA. ``flash_wp_n`` stays low unless
FLASH_CONTROL bit 1 is set, and ``flash_hold_n`` stays high.


Channel port
============

The formatter captures ``chN_nrz_rd`` on the falling edge of ``chN_nrz_clk``
and launches ``chN_nrz_wr`` on its rising edge. Media jobs run one sector at a time at the sector
pulses. The formatter counts sector pulses from the position firmware wrote,
and a job starts at the pulse whose LBA matches its own. The sector and index
pulses are asynchronous and active high. Each must stay high and low for at
least two nrz clocks, and its rising edge counts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Job
     - Port behaviour
   * - Read
     - Read gate rises at the sector pulse. The formatter searches the sync
       mark at byte alignment (at most 3 differing bits) in the first 64 bytes,
       takes the next 4,712 bytes into the decoder page and lowers the read
       gate after the 4 pad bytes. Without a sync mark in the window the job
       ends with status no-sync.
   * - Write
     - Write gate rises at the sector pulse. The formatter drives 16 zero bytes
       while the channel writes its preamble, then the sync mark, the 4,712
       stream bytes from the encoder page and 4 zero bytes, and lowers the
       write gate.
   * - Channel fault during a job
     - Gates fall at once, and the job ends with status fault.
   * - Sector not reached
     - A job whose LBA has not come under the head by the second index pulse
       after it started waiting ends with status missed.

Gate timing to the nrz clock edge is given in ``doc/units/formatter.rst``.
The preamble length (16 bytes) and the search window (64 bytes) are assumed
channel figures, set as constants in ``rtl/media/formatter.sv``, and must be
checked against the chosen channel's data sheet.

The channel serial port runs at 90 MHz / (2 n + 2) with n from
CHANNEL_CONTROL. A transfer is 24 bits, most significant bit first, with chip
select low throughout: a write bit, a 7-bit register number and 16 data bits.
A read returns its data on ``chN_ser_miso`` during the 16 data bits. This frame
is assumed from the channel class and must be checked against the chosen
channel's data sheet.
