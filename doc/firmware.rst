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
``riscv64-unknown-elf-gcc`` with picolibc, at ``-O2``, for
``-march=rv32im_zicsr -mabi=ilp32``. The ``_zicsr`` suffix only lets GCC 12 and
later assemble the CSR instructions, and the link uses the ``rv32im/ilp32``
libraries. ``fw/mkhex.py`` turns the flat binary into one 32-bit word per line,
padded to the 8,192 words of the RAM, and fails when the image does not fit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``fw/link.ld``, ``fw/src/start.S``
     - Memory layout, start-up, trap entry
   * - ``fw/src/main.c``, ``events.c``
     - Main loop and event dispatch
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
   * - Top 2 KiB
     - Stack

At every start, including a ctl50 reset alone and a release of CORE_HOLD, the
start-up code sets the stack, copies ``.data`` from the pristine image, clears
``.bss``, and writes the end of the pristine image to PROTECT. From then on a
store by the core to code, constants or the image ends with a store access
fault. It then calls ``main``. The link fails when ``.bss`` reaches into the
stack.

The primary image uses about 18 KiB of code and 8.5 KiB of data. The golden
image uses about 5 KiB and 1.2 KiB.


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

``main`` reads the recovery epoch, loads the manufacturing record from the
flash, finds the actuators, and applies the default features. It then polls
the event queue for 5 ms, so that the abort that ends a ctl50 reset has
released the engine's frames, and sweeps the frame table (see Cache policy).
The loop then runs forever:

1. Pop up to 32 events and dispatch them.
2. Take one command queue entry and handle it.
3. Give each open queued tag its next frames.
4. Run each actuator's scheduler.
5. Finish a FLUSH CACHE EXT when nothing is dirty.

Firmware FISes (command releases, replies, PIO data, the error Set Device
Bits) go through the link's FIS_DATA, FIS_SEND and FIS_STATUS. The firmware
waits for each FIS to end, at most 5 ms.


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
       capacity, starts the NCQ error path (ABRT or IDNF).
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
pin flag. A hit names the frame as it is, unless the frame is in error (an
earlier fill failed), which is unpinned, evicted and read again. A miss takes a
frame by ALLOC_MEDIA with the pin flag and queues a media read. The frames go
to the engine in NEW_TAG and then EXTEND entries, at most 16 frames per entry,
with runs of consecutive frame numbers merged into one extent. The firmware
reads TAG_STATUS before each EXTEND and keeps the frames in the ring at most
56, because the context holds up to 8 more and the cap is 64, and the extents
at most 16.

When a read starts where the previous read ended, the firmware also reads
ahead the next 32 sectors into unpinned frames.

Queued writes
-------------

The firmware takes frames by ALLOC_HOST and names them in extents the same
way. The engine stores and commits them. Each frame-committed event gives the
frame, and the tag's LBA plus the number of commits so far gives its LBA,
because frames of a tag commit in LBA order. The firmware then queues the
frame for write-back.

A write with FUA, or any write while the write cache is disabled, is
write-through. Its write-backs go ahead of background write-back, and the
firmware posts COMPLETE_TAG once every frame of the tag is on media.

The firmware hands out a write frame only when the write-back queue has room
for it once committed, which caps the dirty frames it tracks at 96 per
actuator. A long write therefore streams at media rate once that many frames
wait.

NCQ errors
----------

The firmware follows the specification's rules. On the first failure it
records the tag, the error and the LBA, clears CONFIG bit 2, posts FAIL_TAG
for a tag the engine holds, and writes the engine's COMMAND bit 0. Failures
that follow, including the aborted tags, are ignored. On the abort-done event
it sends a Set Device Bits FIS with status 41h, the error and the PENDING
tags, and clears those PENDING bits. Every command but READ LOG EXT of log
10h is then refused until the host reads the log, which sets CONFIG bit 2
again.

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
firmware then answers the command with a Register D2H with ERR, and log 10h
reports NQ.


Cache policy
============

The firmware evicts with a clock hand over the frame table. It sends EVICT to
each frame in turn, which the cache refuses for anything dirty, filling or
pinned, until enough frames are free or 1,024 frames have been tried. It
evicts 512 frames on the free-low event and 16 when an allocation finds no
free frame.

At start-up, unless the cache is empty, the firmware sweeps the whole frame
table with READ_STATE (about 16,256 commands). It removes the pins of the old
firmware, discards host frames that were never handed to the engine, and
evicts frames in error. A frame left filling from media without a job is found
later, when a read hits it, and gets its media read then.


Media scheduling
================

Each actuator serves a contiguous share of the LBA space: actuator 0 the lower
half in the dual build, all of it in the single build. The firmware finds the
actuators present by writing CHANNEL_CONTROL (which releases the channel
reset and sets the serial clock to 9 MHz) and reading MEDIA_STATUS. Within an
actuator, LBA = ((cylinder x heads) + head) x sectors per track + sector.

Each actuator keeps up to 128 requests (media reads and write-backs, with 32
places kept for reads). When its jobs have all ended, the scheduler picks the
next request:

1. A request older than 250 ms goes first, oldest first.
2. Otherwise the request with the shortest positioning time goes first. That
   is the seek time (track-to-track time plus the rest of the full-stroke time
   in proportion to the square root of the distance, half the track-to-track
   time for a head switch) plus the rotational wait from the head's estimated
   sector at the end of the seek. Background write-back pays 4 ms extra, so
   reads come first.

If the request is on another track, the firmware seeks through the channel
serial port and polls the seek status. On track, it polls the servo sector
until it changes, so that a sector pulse has just passed, and at once writes
the LBA under the following pulse to POSITION. It then reads the servo sector
again. If another pulse has passed, the formatter may have taken the position
one pulse late, and every job of the run would land on the next sector, so the
firmware waits for the next pulse and writes the position again (at most 3
tries). The wait costs up to one sector time. It then posts a run: the
requests of this track still ahead of the head, in LBA order, at most 12 jobs.
A run never passes the end of the track, because the formatter counts LBAs from
the position.

When no request of the track is ahead of the head, the actuator sleeps until
two sectors before the first request behind it, so that a request at the start
of the track (sector 0 included) is ahead of the position on the next
revolution. Before a write-back job the firmware checks with PROBE that the
frame is still the current frame of its LBA, and sends WB_START.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Job outcome
     - Firmware action
   * - Read, good
     - Request done. The sequencer has sent FILL_DONE.
   * - Read, any failure
     - The sequencer has sent FILL_DONE with the fail flag, so the frame is in
       error. The tag that waits fails: UNC for an uncorrectable sector, IDNF
       for an LBA mismatch of a corrected sector, ABRT for a missed or
       not-ready job or a cache refusal, UNC otherwise. An uncorrectable
       sector also fails its LBA check, so UNC is chosen first. A later read
       of the sector finds the frame in error and reads it again.
   * - Read, aborted (stale epoch)
     - Request dropped
   * - Write-back, good
     - Request done, counted for a write-through tag
   * - Write-back, any failure
     - Queued again. A write-through tag fails after 4 tries, and the frame
       keeps being written back.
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
sequencers, the event queue and the channel controls lose their state. The
firmware writes 4844_4301h to the system SCRATCH register at start-up and
reads it on every pass of the main loop. A cleared mark means core90 was
reset. The firmware then writes the mark again, reads the new epoch, forgets
every tag, drops its media reads, queues its write-backs again, releases the
channels from reset, restores the default features and leaves the NCQ error
state. The cache sweep has already set fills to error and write-backs back to
dirty, so nothing else is rebuilt. IDENTIFY DEVICE and new commands are then
answered after the new signature.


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


Open items
==========

* READ_STATE answers no LBA through the cache registers, so the firmware
  cannot find the LBA of a dirty frame it has no record of. After a firmware
  restart such frames are not written back, and FLUSH CACHE EXT fails while
  they remain.
* The channel register map above is assumed.
* The dirty frames the firmware tracks are capped at 96 per actuator by its RAM.

What was run: the smoke test boots this firmware on the subsystem with only
the system region behind the bridge, and the IDENTIFY and log pages are
checked on the host by ``tests/unit/ctl/dev/fw_host_test.c``.
``tests/unit/ctl/dev/fw_model_test.c`` compiles the firmware for the host
(``HOST_TEST`` routes ``reg_read`` and ``reg_write`` to a model) and runs it
against a register model of the link, engine, cache and media sequencer:
IDENTIFY, SET FEATURES, a queued read that misses and one that hits, a queued
write and its write-back, FLUSH CACHE EXT, a FUA write, an uncorrectable sector
through the NCQ error path and log 10h, a tag already open, a recovery abort
and a lost cache. Built with ``GOLDEN``, it checks that the recovery image
names itself in IDENTIFY and refuses queued and DMA commands. The model is the firmware's reading of the unit pages. The
firmware has not run against the RTL of those units.
