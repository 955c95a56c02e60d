========
Firmware
========

The firmware runs on the control core and decides policy: which queued command
goes first, which frames to read ahead, which to evict, when to write dirty
frames back and where to seek. It hands each queued command to the engine as
mailbox entries and then stays out of the data path. It polls. There are no
interrupts.

One source tree builds two images. ``firmware.hex`` is the primary image for
the dual and single builds. ``golden.hex`` is the recovery image for the
golden build, compiled with ``GOLDEN`` defined.


Building
========

Build both images with::

    make -f fw/fw.mk fw

The images land in ``build/fw/``. Synthesis loads them into the core RAM
through the ``FIRMWARE_HEX`` parameter. The compiler is Debian's
``riscv64-unknown-elf-gcc`` with picolibc, at ``-Os``, for
``-march=rv32im_zicsr -mabi=ilp32``. The ``_zicsr`` suffix only lets GCC 12 and
later assemble the CSR instructions, and the link uses the ``rv32im/ilp32``
libraries. At ``-O2`` the primary image no longer fits below the stack, so
``-Os`` is used. ``fw/mkhex.py`` turns the flat binary into one 32-bit word per
line, padded to the 8,192 words of the RAM, and fails when the image does not
fit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``fw/link.ld``, ``fw/src/start.S``
     - Memory layout, start-up, trap entry
   * - ``fw/src/main.c``, ``events.c``
     - Main loop, event dispatch and the core90 reset check
   * - ``fw/src/host.c``, ``identify.c``
     - Command queue, replies, non-queued commands, NCQ error path
   * - ``fw/src/queue.c``
     - Queued tags, frames and extents
   * - ``fw/src/cache.c``
     - Cache commands, eviction, start-up sweep
   * - ``fw/src/media.c``
     - Seek scheduling, positions, media jobs, write-back
   * - ``fw/src/flash.c``
     - Flash access and the manufacturing record
   * - ``fw/src/trap.c``
     - Trap handler
   * - ``fw/src/string.c``
     - Word-wide ``memset`` and ``memcpy``, because the library's move a
       byte at a time
   * - ``fw/include/*.h``
     - One header per unit with its register offsets, and ``fw.h``


Memory layout and start-up
==========================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Content
   * - 0x0000
     - Jump to the start-up code
   * - 0x0004
     - Jump to the trap entry (reset value of ``mtvec``)
   * - Code and constants
     - ``.text`` and ``.rodata``
   * - Pristine image
     - The load image of ``.data``, never written
   * - ``.data``, ``.bss``
     - Working data, placed right after the image
   * - Top 1 KiB
     - Stack

At every start, including a ctl50 reset alone and a release of CORE_HOLD, the
start-up code sets the stack, copies ``.data`` from the pristine image, clears
``.bss``, and writes the end of the pristine image to PROTECT. From then on a
store by the core to code, constants or the image ends with a store access
fault. It then calls ``main``. The link fails when ``.bss`` reaches into the
stack.

The primary image uses about 24.1 KiB of code and 6.9 KiB of data, which
leaves 36 bytes between the data and the stack. Most of the data is the
media requests (4.2 KiB), the read frame pool (1.1 KiB) and the tags
(1.1 KiB). A tag's LBA is kept at word alignment, so that a tag takes 36
bytes. The 512-byte page of IDENTIFY DEVICE and log 10h is built on the
stack while it is sent. The golden image uses about 5.1 KiB and 0.2 KiB. The
deepest call chain, IDENTIFY with its page and a bus fault on top, needs about
820 bytes of stack (``gcc -fstack-usage``), so the stack is 1 KiB.
``-msave-restore`` would give back about 2 KiB of code, but the calls to its
save routines took a quarter of the core's time in the read path, so it is not
used.


Register access and faults
==========================

Every register is a ``volatile`` word access through ``reg_read`` and
``reg_write`` in ``hw.h``. A core90 access that ends with an error response
(an absent unit, a full queue, core90 in reset) raises a load or store access
fault. The trap handler counts it in ``bus_faults`` and resumes after the
faulting instruction, so a faulted read returns an unspecified value. Code
that must know brackets the access with ``fault_mark`` and ``faulted_since``,
or uses ``reg_read_or`` with a fallback value.

Any other trap is a firmware fault. The handler writes DEAD_00xxh (xx the
cause) to SCRATCH1 and the faulting pc to SCRATCH0, and restarts the firmware
through the start-up code. The record survives the restart, and you can read
it over the UART.


Main loop
=========

``main`` writes the firmware's free-frame level to the cache's FREE_LOW,
reads the recovery epoch, loads the manufacturing record from the flash,
finds the actuators, and applies the default features. When the cache reports
every sector frame free, as it does after power-up, the firmware goes straight
into its loop. Otherwise a ctl50 reset alone has restarted it, and it polls the
event queue for 5 ms, so that the abort that ends the reset has released the
engine's frames, and then sweeps the frame table (see Cache policy). The loop
then runs forever:

1. Check for a core90 reset (see Recovery and restarts).
2. Pop up to 16 events and dispatch them.
3. Take one command queue entry and handle it. A queued command is released
   at once, and its frames come in the next step.
4. Give the engine the filled frames of every open tag, and prepare new
   frames: 4 sectors of short reads, then 4 sectors of the oldest long read
   on each actuator, and for a write tag up to 16 frames from the stash in
   one entry.
5. Look for a command again.
6. Run each actuator's scheduler.
7. Look for a command again.
8. Do one batch of background cache work: eight EVICTs while an eviction is
   wanted, otherwise eight ALLOC_HOSTs while the host-frame stash has room.
9. Finish a FLUSH CACHE EXT when nothing is dirty.

Each step is bounded, so that a new command waits for one step at most before
its release goes out. The core takes about 3 clocks for a plain instruction
and about 15 for a core90 register read, so it runs roughly 12 million
instructions a second. A loop over 96 media requests costs about 100 us, so
the firmware keeps free lists, counts and sorted short lists instead of
scanning its tables on the common paths.

Firmware FISes (command releases, replies, PIO data, the error Set Device
Bits) go through the link's FIS_DATA, FIS_SEND and FIS_STATUS. The link takes
one FIS at a time, so the firmware waits, at most 5 ms, for the previous one to
end before it writes the next, and goes on without waiting after FIS_SEND. A
core90 reset between the words of a FIS empties the link's buffer, so the
firmware stops writing at the first faulted word, because the words after
the reset would go out as a FIS of their own. It still writes FIS_SEND, which
then finds the buffer empty and sends nothing, or, after an abort that cut
the FIS, clears the buffer's broken mark. When the first word is refused,
the buffer was broken before the FIS began (an abort cut a FIS of the
firmware before it restarted), so the firmware writes the FIS once more.

A command queue entry carries the epoch in which it arrived. An entry of an
older epoch belongs to a command that an abort has ended and is dropped. An
entry of the epoch now current (EPOCH in the system region) arrived after an
abort whose event still waits in the event queue, so the firmware takes its
events first and then handles the entry.


Host commands
=============

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Command
     - Handling
   * - READ FPDMA QUEUED, WRITE FPDMA QUEUED
     - Register D2H with status 40h releases the command, then the tag is
       set up as below. A tag that is already open, or a range past the
       capacity, starts the NCQ error path (ABRT or IDNF). Whether a tag is
       open is the firmware's own view after the waiting events are taken,
       because the host may reuse a tag while the engine still closes it,
       and the engine holds the NEW_TAG until then. The firmware takes
       events for up to 1 ms until the tag's done event has come, because
       it may wait behind many others.
   * - IDENTIFY DEVICE
     - PIO Setup and one Data FIS with the words of the specification
   * - SET FEATURES
     - 10h and 90h with count 01h or 02h, 02h, 82h, 03h. The features go to
       the engine's CONFIG register. Anything else is refused.
   * - FLUSH CACHE EXT
     - Completes when FRAMES_DIRTY is zero and no write-back is in flight.
       It fails with ABRT when dirty frames remain and no write-back has
       made progress for 1 s.
   * - READ LOG EXT
     - Log 10h, page 0, one sector. Reading it clears the NCQ error state.
   * - READ DMA EXT, WRITE DMA EXT
     - Set up like a queued tag on tag 0, with the non-queued bit (18) in
       NEW_TAG. The tag-done event ends the command with a Register D2H with
       status 50h. A failure takes the NCQ error path with NQ set, and a range
       past the capacity ends with IDNF.
   * - Anything else
     - Refused: Register D2H with status 51h and error 04h

A device control FIS with SRST set aborts every tag. When SRST clears, the
firmware restores the default features and sends the signature itself.

After the cache-lost or map-fault event the firmware answers every non-queued
command but IDENTIFY DEVICE and READ LOG EXT of log 10h with status 61h (DF
and ERR) and ABRT until the next power-up. A queued command is released and
then fails through the NCQ error path, because a Register D2H after the
release would belong to no command. DF is then set in the Set Device Bits
status and in log 10h.

Queued reads
------------

For each sector of a read tag, in LBA order, the firmware sends PROBE with the
pin flag. A hit on a valid, dirty or writing frame is ready at once. A hit on a
frame in error (an earlier fill failed) is unpinned, evicted and read again. A
hit on a frame still filling from media waits for that fill, and the tag takes
over the read-ahead request that fills it. A miss takes a frame by ALLOC_MEDIA
with the pin flag and queues a media read. Once a sector of the tag has
missed, the next sector goes to ALLOC_MEDIA first, because it refuses an LBA
that is mapped (answering with the mapped frame), so one cache command serves
each sector of a run of misses. A refusal sends that sector back to PROBE.

The pinned frames that the engine has not been given yet are kept in LBA
order in a pool shared by all tags, in chunks of 16 frames. A request for a
media read names the frame's place in the pool, so the fill-done event marks
the frame ready without a search. The pool holds 544 frames. A tag that
already holds a chunk takes another only while more than 8 are free, so that
a new tag always finds one. The pool lets one actuator read on into the cache
while a tag of the other actuator holds the link, because without non-zero
buffer offsets a read keeps the transmit side from its DMA Setup to its last
Data FIS.

Each pass, short reads (16 sectors or fewer) prepare first, and then the
oldest long read on each actuator that still has sectors to prepare, so that
a long read is not held up by the one behind it and both actuators are fed.
An actuator takes at most 64 reads in flight (see Media scheduling), which is
two tracks of the test geometry and the reach of its positioning.

The engine is given a frame only once its data is there, in LBA order, in
NEW_TAG and then EXTEND entries with runs of consecutive frame numbers merged
into one extent. The firmware reads TAG_STATUS before each EXTEND and keeps
the frames in the ring at most 42, and the extents at most 16. The cap of 64
counts the context's frames too, which are up to 6 in its slots and the rest
of the extent it took last, and an extent is at most 16 frames. The rest of
a long read waits in the pool and goes in as the ring drains. Because the
engine never sees a frame that is still filling, a sector whose media job is
missed can be read again into a fresh frame on the next pass of the head, and
the tag completes with good data.

When a read starts where the previous read ended, the firmware also reads
ahead the next 32 sectors into unpinned frames, 8 sectors a pass, while no
long read is open. ALLOC_MEDIA refuses an LBA that is already mapped, so
read-ahead needs no PROBE.

Queued writes
-------------

The firmware keeps a stash of up to 64 frames filling from host, taken with
ALLOC_HOST in the background, so that a write tag gets its frames without a
trip to the cache each. Frames leave the stash in the order they were
allocated, and runs of consecutive frames make one extent. A write tag of up to
16 sectors therefore goes to the engine in its NEW_TAG alone. The engine stores
and commits them. Each frame-committed event gives the frame, and the tag's LBA
plus the number of commits so far gives its LBA, because frames of a tag commit
in LBA order. The firmware then queues the frame for write-back.

A write with FUA, or any write while the write cache is disabled, is
write-through. Its write-backs go ahead of background write-back, and the
firmware posts COMPLETE_TAG once every frame of the tag is on media.

The firmware hands out a write frame only when the write-back queue has room
for it once committed, which caps the dirty frames it tracks at 64 per
actuator. A long write therefore streams at media rate once that many frames
wait.

NCQ errors
----------

The firmware follows the specification's rules. On the first failure it
records the tag, the error and the LBA, clears CONFIG bit 2, posts FAIL_TAG
for a tag the engine holds, and writes the engine's COMMAND bit 0. Failures
that follow, including the aborted tags, are ignored. It then polls the
engine's STATUS for up to 200 us, and as soon as the abort of all tags has
ended (bit 2 clear) it sends a Set Device Bits FIS with status 41h, the error
and the PENDING tags, and clears those PENDING bits. The host goes on sending
commands until that FIS arrives, so it is not left for the abort-done event,
which then only serves when the abort takes longer. A queued command that
arrives while the abort still runs was sent before the host could know of the
error, so it is released like any other and ends with the open tags. Once the
error Set Device Bits FIS has gone out, every command but READ LOG EXT of log
10h is refused until the host reads the log, which sets CONFIG bit 2 again.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Failure
     - Error register
   * - Sector uncorrectable, or a fill that failed (engine reason 2)
     - UNC (40h)
   * - LBA tag mismatch
     - IDNF (10h)
   * - Range past the capacity
     - IDNF (10h)
   * - Bad CRC, link error, frame cap, protocol, refused entry, tag already
       open, cache refusal, write-back failed four times
     - ABRT (04h)

A non-queued command while queued tags are open aborts them as well. The
host may send it as soon as the Set Device Bits FIS of its last tag has
arrived, so the firmware first takes the tag-done events still waiting. Once
the engine reports the abort done, the firmware sends the error Set Device Bits
FIS (status 41h, ABRT, the PENDING tags), which tells the host that its open
tags are aborted, and then answers the command with a Register D2H with status
51h and ABRT. Log 10h reports NQ. A failed READ or WRITE DMA EXT has no queued
tag beside it and ends with the Register D2H alone.

An entry the engine refuses for its epoch was posted just before an abort,
which has already ended its tag, so the refusal is not an error.


Cache policy
============

Cache commands with an LBA go one at a time, because the cache reads the LBA
registers when the command enters its pipeline. Commands without an LBA
(EVICT, ALLOC_HOST, UNPIN, READ_STATE) are issued back to back, up to 16, and
their answers are taken afterwards in order, so that their trips through the
bridge overlap. COMMAND_LBA_HIGH is written only when it changes. An answer of
another operation than the one awaited belongs to a command given up on after
its 2 ms time-out and is dropped.

The firmware sets FREE_LOW to 1,024 frames. On the free-low event it asks for
512 frames to be evicted, and on an allocation that finds no free frame for 16.
It evicts with a clock hand over the frame table, eight EVICTs a pass, which
the cache refuses for anything dirty, filling or pinned, until enough frames
are free or 2,048 frames have been tried. An ALLOC_HOST refused for want of a
free frame (answer frame 3FFFh) stops the stash refill for 1 ms.

At start-up after a ctl50 reset alone, unless the cache is empty, the firmware
sweeps the whole frame table with READ_STATE, 16 commands at a time. It
removes the pins of the old firmware, discards host frames that were never
handed to the engine (the old stash among them), and evicts frames in error. A
frame left filling from media without a job is found later, when a read hits
it, and gets its media read then.


Media scheduling
================

Each actuator serves a contiguous share of the LBA space: actuator 0 the lower
half in the dual build, all of it in the single build. The firmware finds the
actuators present by writing CHANNEL_CONTROL (which releases the channel
reset and sets the serial clock to 9 MHz) and reading MEDIA_STATUS. Within an
actuator, LBA = ((cylinder x heads) + head) x sectors per track + sector.

Each actuator keeps up to 96 requests (media reads and write-backs, with 32
places kept for reads, and at most 64 reads). Free requests are kept on a free
list, and waiting ones in an unordered list in which each knows its place, so
a request is made, posted or freed without a search. The waiting requests of
the track under the head are also kept in a run list in sector order, which
a new run compacts rather than sorts again. When its jobs have all ended,
the scheduler picks the next request:

1. A request older than 250 ms goes first, oldest first.
2. Otherwise the request with the shortest positioning time goes first. That
   is the seek time (track-to-track time plus the rest of the full-stroke time
   in proportion to the square root of the distance, half the track-to-track
   time for a head switch) plus the rotational wait from the head's estimated
   sector at the end of the seek. Background write-back and read-ahead pay
   4 ms extra, so the host's own reads come first.

If the request is on another track, the firmware seeks through the channel
serial port and polls the seek status. On track, the first time (and again
after 50 ms, against drift) it polls the servo sector until it changes, so
that a sector pulse has just passed, and at once writes the LBA under the
following pulse to POSITION. It then reads the servo sector again. If another
pulse has passed, the formatter may have taken the position one pulse late,
and every job of the run would land on the next sector, so the firmware waits
for the next pulse and writes the position again (at most 3 tries). The wait
costs up to one sector time. The pulse it caught gives the spindle's phase,
and later positions are written from it without a wait: the firmware keeps
12 us clear of a pulse's uncertain time and 16 us ahead of the next one, and
writes the position between two servo reads that must both show the sector
before it. When they do not, it falls back to the wait.

It then posts a run: the waiting requests of this track still ahead of the
head, in sector order, at most 12 jobs in flight. A run never passes the end of
the track, because the formatter counts LBAs from the position, and never goes
back behind a job already posted, because the formatter runs its jobs in order.
While the run lasts, requests that arrive for later sectors of the track are
added to it, so that a stream keeps the formatter fed without setting the
position again.

When every waiting request of the track lies behind the head, the firmware
writes a position one track lower: the pulses left in this revolution count
the LBAs of the track below, and the LBAs of this track come right again after
the index pulse. The formatter passes over the lower LBAs, because no job
names them, and the requests behind the head go in this run instead of a
revolution later. The first track of the drive has no track below it (see
Open items).

When waiting requests lie on both sides of the head, as they do when a
stream arrives on a new track, the run takes those ahead, and in the last
sector time of the track the firmware writes the track's first LBA to
POSITION and posts those behind. The formatter runs its commands in order, so
it takes the position after the track's last job, and the sequencer sends it
ahead of the jobs posted after it. The index pulse then starts the track
again, and the whole track is read in one revolution from wherever the head
arrived. The firmware waits up to 100 us for that sector time and reads the
servo sector first. When the servo does not show the last sector, the
requests behind wait for a later run.

Once the last job of a run has had its sector, no host read is left on the
track and one waits on another track, the firmware starts that seek at once
instead of waiting for the last job-done events. Background write-back and
read-ahead wait for the run to end as before.

A job is posted only while there is time for it before its pulse. The
firmware takes the earliest time the pulse can come, from the time it saw the
servo change less 10 us (two serial transfers), and posts a read job with at
least 20 us left and a write job with at least 150 us left, because a write
also needs its STAGE and about 52 us of encoding before its pulse. A job posted
later would end MISSED. The lead is checked again right before the job words
are written, because a missed read costs far more than a pass: its frame is
in error without a side record, and the EVICT that frees it searches the
whole map. Requests that are too late wait for the next pass.

When a run posts nothing, because each request lacks its lead, the actuator
sleeps until four sectors before the next of them comes round. Before a
write-back job the firmware checks with PROBE that the frame is still the
current frame of its LBA, and sends WB_START.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Job outcome
     - Firmware action
   * - Read, good
     - Request done. The sequencer has sent FILL_DONE.
   * - Read, missed
     - Nothing is wrong with the sector. READ_STATE of the frame: one still
       filling gets its job again. One in error (the sequencer has sent
       FILL_DONE with the fail flag) is unpinned and evicted, and a tag's
       request gets a fresh frame by ALLOC_MEDIA with the pin flag and its job
       again on the next pass. A read-ahead request is dropped.
   * - Read, any other failure
     - The frame is in error. The tag that waits fails: UNC for an
       uncorrectable sector, IDNF for an LBA mismatch of a corrected sector,
       ABRT for a not-ready or aborted job or a cache refusal, UNC otherwise.
       An uncorrectable sector also fails its LBA check, so UNC is chosen
       first. A later read of the sector finds the frame in error and reads it
       again.
   * - Read, aborted (stale epoch), no tag waiting
     - Request dropped
   * - Write-back, good
     - Request done, counted for a write-through tag
   * - Write-back, any failure
     - Queued again. A write-through tag fails after 4 tries, and the frame
       keeps being written back. A missed job does not count as a try.
   * - Seek error or no on-track after 4 full-stroke times
     - Seek again, at most 3 times, then FILL_DONE with the fail flag for the
       reads of that track, whose tags fail
   * - No job outcome for 4 revolutions, and the sequencer shows no job
     - The jobs were lost with a core90 reset. Reads fail their tag, and
       write-backs are queued again.

Channel registers
-----------------

The channel's own register map is not known yet. The firmware assumes the one
below, in ``fw/include/channel.h``, and you must check it against the chosen
channel's data sheet.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Register
     - Name
     - Content
   * - 10h
     - CYLINDER
     - Target cylinder
   * - 11h
     - HEAD
     - Target head
   * - 12h
     - SEEK
     - A write of 1 starts the seek
   * - 13h
     - SEEK_STATUS
     - [0] busy, [1] on track, [2] seek error
   * - 14h
     - SERVO_SECTOR
     - Index of the sector under the head


Recovery and restarts
=====================

On the recovery abort event the firmware takes the new epoch from the event,
forgets every tag (the engine has released their frames), restores the default
features and leaves the NCQ error state. Media requests already posted come
back as aborted jobs. Reads of an aborted tag that are still queued run on as
read-ahead, and dirty frames stay queued for write-back. Every cache command,
mailbox entry and media job carries the epoch.

A ctl50 reset alone, or a release of CORE_HOLD, restarts the firmware from
the start-up code. Its view is rebuilt as described under Cache policy.

A core90 reset alone leaves the firmware running, but the engine, the
sequencers, the event queue, the channel controls and the cache front end lose
their state, and the recovery epoch starts again from zero. FREE_LOW resets to
256 with core90, and the firmware keeps its own level of 1,024 in it, so a
read of FREE_LOW that answers anything else means core90 was reset. The
firmware checks it at the start of every pass of the main loop and right
before every mailbox entry and media job, because the restarted epoch may equal
the one the firmware holds, and an entry posted then would be accepted. On a
reset the firmware writes its level again, reads the new epoch, forgets every
tag without unpinning (the cache's sweep has cleared the pins), drops its
host-frame stash (the sweep has freed those frames), drops its media reads,
queues its write-backs again, releases the channels from reset, restores the
default features and leaves the NCQ error state. The cache sweep has already
set fills to error and write-backs back to dirty, so nothing else is rebuilt.
IDENTIFY DEVICE and new commands are then answered after the new signature.
The system SCRATCH register is left to the manufacturing port.


Golden image
============

The golden image brings the link up, answers IDENTIFY DEVICE with model number
``DESENZANO-HDC RECOVERY IMAGE`` and no queued command support, answers SET
FEATURES for the write cache and transfer mode, and refuses every media
command with ABRT. It touches the flash only once, to read the manufacturing
record at start-up. To rewrite the primary image, hold the core with CORE_HOLD
over the UART, program the flash through FLASH_CONTROL and FLASH_DATA, and
release it.


Manufacturing record
====================

The record is read from flash address FF_0000h (the last 64 KiB sector of a 16
MiB flash). Numbers are little-endian. When the magic word is missing, the
defaults below are used and the serial number reads ``UNSET``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Offset
     - Field
     - Default
   * - 0
     - Magic, 5243_4448h ("HDCR")
     - 
   * - 4
     - Serial number, 20 characters
     - ``UNSET``
   * - 24
     - Firmware revision, 8 characters
     - ``P0.1``, ``G0.1`` in the golden image
   * - 32
     - Model number, 40 characters
     - ``DESENZANO-HDC ARCHIVAL DRIVE``
   * - 72
     - Capacity in sectors, 64 bits
     - 1000_0000h
   * - 80
     - Sectors per track
     - 256
   * - 84
     - Heads per actuator
     - 4
   * - 88
     - Sector time in microseconds
     - 64
   * - 92
     - Track-to-track seek in microseconds
     - 800
   * - 96
     - Full-stroke seek in microseconds
     - 12,000


Timing
======

The figures below come from the top-level testbench (dual build, seed 1)
with the register trace (``+trace``), and from a scratch copy of the
testbench that counts ctl50 cycles per instruction word over a window. The
record of the runs is in ``runs/tb/full-length.md``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before
     - Now
   * - IDENTIFY DEVICE answered after power-up
     - 2,345 us
     - 1,950 us
   * - Release of a queued command in ``full_rate``, median and worst
     - 396 and 607 us
     - 231 and 418 us
   * - Release of a queued command in ``misses``, median and worst
     - 256 and 619 us
     - 89 and 603 us
   * - ALLOC_MEDIA to ALLOC_MEDIA in a run of misses
     - 31 us, with a PROBE between
     - 31 us
   * - Core cycles per sector read, 20 to 30 ms into ``full_rate``
     - 9,800
     - 9,260
   * - ``full_rate``, sectors read 44 ms after the mark, actuators 0 and 1
     - 101 and 100
     - 126 and 121
   * - Cache command answer, PROBE, ALLOC_MEDIA, ALLOC_HOST, WB_START, UNPIN
     - 0.2 to 0.7 us
     - unchanged
   * - Cache command answer, EVICT of a mapped frame
     - 516 us
     - unchanged

Full rate on both actuators needs one sector each per 60 us, so the core has
about 1,500 clocks for everything a sector costs: its ALLOC_MEDIA, its media
request, its job, its job-done event and its share of the engine entries and
the loop. The firmware is still well above that, so ``full_rate`` fails on
the rate. The largest shares are the job posting, the request bookkeeping
and the cache commands.


Open items
==========

* EVICT of a mapped frame takes about 516 us in the cache controller, and the
  pipeline takes no other command meanwhile. A read that finds its frame in
  error, and the eviction batches, wait that long for each frame.
* The formatter counts LBAs without wrapping, so on the first track of
  actuator 0 the position can only be set in the last sector of the track for
  a job at sector 0. A read there is positioned by catching that pulse. A
  write at sectors 0 to 2 of that track cannot get its 150 us lead and is
  tried again on every pass without success.
* A core90 reset restarts the recovery epoch at zero, so an entry posted in
  the microsecond between the FREE_LOW check and the mailbox write can still
  carry an epoch that the new engine accepts. In the same way, a FIS whose
  first word meets the reset itself is written again after it.
* READ_STATE answers no LBA through the cache registers, so the firmware
  cannot find the LBA of a dirty frame it has no record of. After a firmware
  restart such frames are not written back, and FLUSH CACHE EXT fails while
  they remain.
* The channel register map above is assumed.
* The dirty frames the firmware tracks are capped at 64 per actuator by its RAM,
  and the image leaves 36 bytes of the RAM unused. Any new feature must give
  back RAM first, for example from the read frame pool.
* The core needs several times the 1,500 clocks per sector that full rate on
  both actuators allows (see Timing).
* EVICT of a frame whose fill failed without storing a side record searches
  the whole map, about 1.5 ms, and the cache takes no STORE meanwhile. A
  missed read needs that EVICT before it is read again, so the decoders can
  run out of pages and the next reads end NOT_READY, which fails their tags.
* Without non-zero buffer offsets a long read keeps the link at its
  actuator's rate, and short reads wait for its end.
* The test drive's 32-sector tracks, 200 us track change and unskewed
  sectors lose at least 4 slots a track, so a stream reaches at most 89 %
  of the slot rate.

What was run: ``bash tests/unit/ctl/dev/run.sh`` passes. It boots this
firmware on the subsystem with only the system region behind the bridge,
checks that a value the UART writes to the system SCRATCH register survives
the firmware's loop, and checks the IDENTIFY and log pages on the host
(``tests/unit/ctl/dev/fw_host_test.c``). ``tests/unit/ctl/dev/fw_model_test.c``
compiles the firmware for the host (``HOST_TEST`` routes ``reg_read`` and
``reg_write`` to a model) and runs it against a register model of the link,
engine, cache and media sequencer, whose servo sector follows the model's
clock: IDENTIFY, SET FEATURES, a queued read that misses and one that hits, a
missed sector read again, a sector behind the head, a queued write from the
stash and its write-back, FLUSH CACHE EXT, a FUA write, a read of 100
sectors whose ring never passes 42 frames while the rest goes in as the ring
drains, a tag reused while its tag-done event waits behind 40 others, an
uncorrectable sector through the NCQ error path and log 10h, a tag already
open, a queued command that arrives while the abort of an NCQ error runs, a
non-queued command among open tags and one right behind the last tag-done
event, a recovery abort, a core90 reset seen in FREE_LOW, a FIS cut by a
core90 reset, a FIS buffer left broken by an abort, and a lost cache. The
model's TAG_STATUS counts the frames and extents each tag holds, and its
engine parses the mailbox before it answers TAG_STATUS. Built with
``GOLDEN``, it checks that the recovery image names itself in IDENTIFY and
refuses queued and DMA commands. ``tests/unit/ctl/dev/fw_mutate.sh`` plants
twelve firmware bugs in a copy, and the model test fails on each. The model is the
firmware's reading of the unit pages. The top-level scenarios of
``doc/verification.rst`` run this firmware against the RTL.
