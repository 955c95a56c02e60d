====================================
SDRAM cache controller (sdram_cache)
====================================

The cache controller owns the 64 MiB SDR SDRAM, the frame state table and the
LBA-to-frame map. The engine, both media sequencers and firmware send it cache
commands (``cache_op_t``). It answers each one, changes frame states and map
entries, and moves frames between the SDRAM and the buffer slots. The front end
runs on core90 and everything behind it on sdram125.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Module
     - Clock
     - Job
   * - ``cache_front``
     - core90
     - Command arbitration, tags, answers in order per source, buffer write
       and read clients, registers, events
   * - ``cache_pipe``
     - sdram125
     - Issue queue, frame state table, map, free frames, answers
   * - ``cache_copy``
     - sdram125
     - STAGE and STORE copies, in command order, beside the map work
   * - ``sdram_ctrl``
     - sdram125
     - Power-up, refresh, a map port and a copy port, bursts of 8 words
   * - ``sdram_pads``
     - sdram125
     - IOLOGIC registers, data input delay, forwarded clock
   * - four ``async_fifo``
     - both
     - Commands, answers, STORE data and STAGE data

The command semantics and the frame states are those of the specification
(section "SDRAM layout") and of the interface document (section "Cache
commands"). This page covers how the unit carries them out.


Design
======

Copies take most of the SDRAM's time: a STAGE or a STORE holds it for about
8.3 us, and the full-rate case keeps a backlog of them from three clients. So
copies run on an engine of their own, in command order, and every other
command is answered in well under 2 us while they run. Answers are in order
for each source but not across sources.

Front end
---------

The front end accepts one command per cycle from the three client ports.
Which port may hand over a command is decided a cycle ahead, round-robin over
the ports that request, so ``cmd_ready`` comes from a register. The port chosen
last takes part again at the lowest priority, so a client that sends commands
back to back gets one per cycle when it is alone. Accepted commands wait in a
queue of two, in the order they were accepted, and the queue and the firmware
COMMAND register take turns.

Each taken command gets one of 16 tags, which it carries through the command
FIFO and back with its answer. The front end keeps the command's source,
operation, sequence number, frame and slot under the tag, and each source
(the three clients and firmware) keeps its tags in a queue of its own, in the
order they were taken. An answer is stored under its tag as it arrives, so
the answer FIFO never waits. Each cycle the front end delivers, round-robin
over the sources, the oldest command of one source whose answer is in, as a
one-cycle ``rsp_valid`` for that client with ``rsp``, or into the firmware
answer queue. A source just served waits two cycles for its next answer.

A command is refused in the front end without reaching the pipeline when it
comes from firmware with an epoch other than the current one, or when firmware
sends STAGE or STORE, which need a slot that the COMMAND register does not
carry. Its answer has ok clear, state error and the command's frame, and it
leaves in its source's order like any other.

For a STORE the front end reads the slot, words 0 to 513, into the STORE FIFO
as soon as the command is taken, in the order STOREs were taken (at most 4
waiting). It keeps the words in the FIFO and the buffer read pipeline within
the FIFO depth. STAGE words come back with the tag of their command, which
names the slot, and pass through a two-word holding register to the buffer
write bus. A STAGE answered ok is delivered only when all 514 of its words
have been granted on the bus, so a reader that gets the answer can read the
whole slot. The write request comes from a register.

Pipeline on sdram125
--------------------

Commands wait in an issue queue of two, filled from its registered count,
with their class decoded. Commands that change only the frame state table,
and the frame checks of STAGE and STORE, run on a fast path of six stages, one
command per cycle. NOP, and any of these for a frame above 16,255, is refused
there.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Work
   * - Issue
     - Take the command from the queue, read the table
   * - Read
     - The EBRs answer
   * - Hold
     - Copy the EBR outputs into registers
   * - Select
     - Take the frame's bank, then the value from it or from one of the four
       writes still in flight for the frame. Decode the value's state and step
       its reader count both ways into registers.
   * - Execute
     - Select the new value and the answer
   * - Write
     - Write the table, push the answer or hand the copy to the copy engine

A fast op on the frame of the op issued in the cycle before waits one cycle,
so that its value comes through the select stage's bypass. The frame of each
write in flight is compared with the frame being read two cycles before the
select, in two halves, so that the bypass is a one-hot select of registers.
The fast ops are DISCARD, PIN, UNPIN, READ_STATE, NOP and WB_START while no
superseded frame is being written to media.

Every other command (PROBE, the allocations, COMMIT, FILL_DONE, WB_DONE,
EVICT, and WB_START while a superseded frame is being written) waits until the
fast path is empty and then runs alone on one state machine until it has
answered. It takes no copy with it: its SDRAM requests use the sequencer's map
port, which is served ahead of a copy. A command that changes the map writes
the frame states first, then the map entry, then the side record's LBA, and
no other command runs in between, so every step of the pipeline sees state
and map that agree.

The state machine reads the frame, looks up the LBA in the map if the command
needs it, reads the frame the map held, takes a free frame if it allocates,
and then writes the changes. The outcome of each command is exactly the table
in the interface document. Four points are this unit's reading of it:

* FILL_DONE and WB_DONE find the map entry by the command's LBA. A frame
  counts as mapped when the entry for that LBA names it.
* EVICT needs only the frame. It reads the LBA from the frame's side record
  (bits 47:0 of word 512) and looks that up. This pipeline writes that LBA
  itself whenever it maps a frame (ALLOC_MEDIA and COMMIT), and a STORE never
  writes it, so a mapped frame's entry is always found there. If the entry
  does not name the frame, the frame is not mapped and is freed alone. The
  lookup is the only search, at most 256 entries.
* A failed fill that loses its map entry while it is pinned (FILL_DONE with
  the flag clear of a superseded frame, or a COMMIT over a frame in error)
  stays in error, not retired, so that none of its readers can stage it. It
  is freed at once when it has no reader, and otherwise by an EVICT after the
  last UNPIN.
* PROBE with the pin flag on a frame that already has 63 readers answers ok
  clear with the frame, its state and the count 63.

Write-backs of one LBA never overlap. When a COMMIT supersedes a frame that
is being written to media, the map entry's bit 62 is set, and a WB_START of
the LBA's new frame is answered ok clear, with the frame still dirty, until
the WB_DONE of the superseded frame clears the bit. WB_START then looks its
frame up by the LBA of its side record, so it leaves the fast path while a
count of superseded frames being written is above zero. A core90 reset sweep
clears the count, and a bit left set is then not looked at until a new
superseded write-back starts.

Copies
------

A STAGE or STORE whose frame check passes is handed to the copy engine, which
keeps a queue of 16 and copies one at a time, in command order: for a STAGE
the frame's two rows into the STAGE FIFO and then its side record, for a STORE
the STORE FIFO's words into the frame and then the side record with the LBA
bytes masked. It answers each copy when it ends. A STAGE whose check fails is
answered at once. A STORE whose check fails still passes through the queue,
which takes its 514 words from the FIFO and drops them, and is answered then.

The check is made when the command issues and the data is moved at its turn
in the queue, so the two orders have to agree. Copies keep command order among
themselves, so a STORE issued after a STAGE of the same frame writes after the
STAGE has read. A frame that a waiting copy still names is never allocated
again: the allocator asks the copy engine about each frame it takes (one queue
entry per cycle) and skips a frame that a copy names. A frame freed behind a
copy is therefore not reused, and its side record not rewritten, until the
copy has read it, and every STAGE copies the frame as it was when it was
checked.

STORE words pass through two holding registers, refilled from their registered
count, and the sequencer takes 64-bit words and reports each word taken a cycle
later, so that no FIFO pointer depends on the sequencer's decision in the same
cycle. The copy engine tells the sequencer three cycles ahead whether a burst
can start, with a margin of two words for a STORE and 20 words of room for a
STAGE.

Frame state table and free frames
---------------------------------

The table holds 16,384 entries of 9 bits ({reader count, state}) in 8 EBRs of
2,048 x 9, one bank per value of f[2:0], so that a row of the banks holds eight
consecutive frames. Each bank's port A only writes and port B only reads. The
state machine's own writes need no bypass, because it reads nothing it
writes and the next command reads the table at least three cycles after the
last write.

Free frames wait in a queue of 16. Every frame that a command frees goes into
it while there is room. When fewer than eight are queued and a frame is free,
a finder reads a row of eight entries on each cycle that the pipeline leaves
port B idle, walking the 2,032 sector rows, and queues the free frames of a
row one per cycle. The pipeline reads the head command's row whenever the
state machine is idle, whether or not the command issues, so the finder works
while a command runs on the state machine or when no command waits.

An allocation takes the frame at the head of the queue, reads its state again
(the finder's read can be older than a write, and a frame can be queued
twice) and asks the copy engine whether a waiting copy names it, and takes it
when it is free and no copy names it. Otherwise it tries the next. If the
queue is empty and the free count is zero, the allocation is refused with
frame 3FFFh. An allocation from the queue takes about 30 sdram125 cycles. The
worst case is an empty queue with the only free frame a whole walk behind the
finder: 2,032 row reads, about 16 us.

The free and dirty counts are kept from every table write and sent with every
answer, which is how FRAMES_FREE and FRAMES_DIRTY reach core90. Each answer
carries the counts with its own command's change and every change before it,
so the counts you read are right as soon as the answer of the command that
changed them has been delivered.

Map
---

The map follows the specification: 32,768 entries of 8 bytes, home entry
h(LBA) = (LBA(x) x^15) mod (x^15 + x + 1), linear probing, removal by backward
shift. Entry e is word 2e (bits 31:0) and 2e + 1 (bits 63:32) of the map area.
Bit 62 of an entry is the write-back hold described above.

A lookup reads the group of 8 entries that holds the current position (16
words, two bursts) into a LUT RAM and then checks one entry per three cycles.
It stops at the LBA, at an empty entry (where an insertion goes) or after 256
entries from the home without either, so 256 LBAs of one home fit. The last case answers ok clear with the map-fault flag and
changes nothing. An update or insertion writes one entry, a burst of 8 with
the other 6 words masked. A removal clears the entry and then walks the run
after it. Each valid entry whose home is not between the hole and itself moves
back into the hole and leaves a new one. The first empty entry ends the walk.

The side record's LBA is written by ALLOC_MEDIA and COMMIT with one masked
burst: word 0 whole, the low half of word 1, the status bits left as the last
STORE wrote them.

SDRAM addresses
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Data
     - Bank
     - Row
     - Columns
   * - Frame f, bytes 0 to 2,047
     - 2 f[0]
     - f[13:1]
     - 0 to 511, slot words 0 to 255 (low half first)
   * - Frame f, bytes 2,048 to 4,095
     - 2 f[0] + 1
     - f[13:1]
     - 0 to 511, slot words 256 to 511
   * - Side record of frame f
     - 2 f[8] + f[7]
     - 8,128 + f[13:9]
     - 4 f[6:0] to 4 f[6:0] + 3, slot words 512 and 513
   * - Map entry e
     - 2 e[9] + e[8]
     - 8,160 + e[14:10]
     - 2 e[7:0] and 2 e[7:0] + 1

A STAGE or a STORE is three requests to the sequencer's copy port: 64 bursts
for each half of the frame and one burst for the side record, of which only
the first four words are used.

Sequencer
---------

After reset the sequencer holds NOP with CKE high for ``POWER_UP_CYCLES`` (25,000,
200 us), then issues PRECHARGE ALL, 8 AUTO REFRESH and LOAD MODE REGISTER 033h
(burst length 8, sequential, CL3). It then serves requests on two ports, one
row at a time: ACTIVATE, 1 to 64 READ or WRITE bursts in that row, PRECHARGE.
The map port carries the state machine's requests (at most two bursts, or 64
for the map clear after power-up) and is served first. The copy port carries
one row of a copy. A copy's row is closed after the burst in progress when a
map request waits or two refreshes are due, and opened again where it left
off once the map request and the refresh are done, so a map request waits at
most one burst, the row's recovery and a refresh. A copy burst starts only
when the copy engine has said three cycles earlier that its words or its room
are there. Otherwise the row stays open and the sequencer waits.

A map request is registered on its way in. A request is taken in the idle
state and reported to its port by a register a cycle later. Write data comes
as 64-bit words: the low half goes out on an even beat and the high half on
the next from a register, and each request names the byte masks of its eight
beats. Each timed command loads its wait count from the pad register in the
cycle after it leaves.

A refresh falls due every 960 cycles. The sequencer refreshes between requests
when one is due, and closes a copy's row in the middle of its request when two
are due. Its own timing, in 8 ns cycles, is below. The part figures are assumed
for a typical 512 Mbit x32 CL3 part and must be checked against the chosen
part's data sheet.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Figure
     - Part (assumed)
     - Sequencer
   * - ACTIVATE to READ or WRITE (tRCD)
     - 18 ns
     - 4 cycles
   * - PRECHARGE to ACTIVATE (tRP)
     - 18 ns
     - 4 cycles
   * - ACTIVATE to PRECHARGE (tRAS)
     - 42 ns
     - at least 6 cycles
   * - ACTIVATE to ACTIVATE, one bank (tRC)
     - 60 ns
     - at least 10 cycles
   * - Last write data to PRECHARGE (tWR)
     - 2 clocks
     - 3 cycles
   * - LOAD MODE to ACTIVATE (tMRD)
     - 2 clocks
     - 3 cycles
   * - AUTO REFRESH to any command (tRFC)
     - 60 ns
     - at least 8 cycles
   * - Refresh
     - 8,192 rows in 64 ms
     - one every 960 cycles (7.68 us)
   * - Start-up wait
     - 200 us
     - 25,000 cycles

Pins
----

Every pad register is clocked by ``clk_sdram`` (PLL_B CLKOP) inside its
IOLOGIC. The command, address, byte mask and data outputs are registers with
``syn_useioff``. Each data pin has its own output register, its own tristate
register driving the pad's T input directly, and its own input register behind
a DELAYF with the static delay ``DQ_DELAY`` (0 by default). Each of these
registers is its own always block with ``keep``, because yosys would otherwise
merge registers with equal inputs and a merged register cannot sit in several
IOLOGICs. ``sd_clk`` is ``clk_sdram_shift`` (CLKOS, 180 degrees) through an
ODDRX1F. The sequencer's registers are one cycle ahead of the pins.

While sdram125 is in reset the pad registers hold CKE low, the command at
deselect and the data pins undriven.

In simulation (``SYNTHESIS`` undefined) the BB, DELAYF and ODDRX1F are replaced
by a tristate assignment, a wire and ``sd_clk = clk_sdram_shift``.

The packed dual build (``make pack-dual``) was checked for this: all 57 SDRAM
pins have their registers in IOLOGIC (32 data pins with output, tristate and
input registers behind the DELAYF, 20 command and address pins, 4 masks and the
ODDRX1F of ``sd_clk``), and no pad register of the unit is left in a slice.

Interface timing
----------------

The budget uses the clock phase of the specification (section "SDRAM clock
phase"). The part and board figures are assumed.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Figure
     - Value
   * - tIS, tIH (assumed)
     - 1.5 ns, 0.8 ns
   * - tAC at CL3, tOH (assumed)
     - 5.4 ns, 2.5 ns
   * - Skew between ``sd_clk`` and the other pins (assumed)
     - 0.2 ns
   * - Round trip from CLKOP through ``sd_clk`` and back to the data input
       registers, without the shift (assumed)
     - 4.0 ns
   * - Command and address setup at the SDRAM, 4.0 - 1.5 - 0.2
     - 2.3 ns
   * - Command and address hold at the SDRAM, 8.0 - 4.0 - 0.8 - 0.2
     - 3.0 ns
   * - Read data valid at the input registers, after the edge that launches
       the SDRAM edge CL - 1 cycles after the READ
     - 13.4 to 18.5 ns
   * - Capture edge
     - 16.0 ns, 2.6 ns inside the start and 2.5 ns inside the end

The data of a READ that the pad register launches at CLKOP edge E is
captured by the input registers at edge E + CL + 1 (E + 4). In sequencer
cycles, the first word of a READ set into ``pad_command`` at edge C is in the
input registers after edge C + 5 and in ``rd_data`` after C + 6. The testbench
SDRAM model drives each read word from the SDRAM edge CL cycles after the READ
until the next edge, which puts it on the same capture edge.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk_core``, ``rst_core``
     - in
     -
     - core90 and its reset
   * - ``clk_sdram``, ``rst_sdram``
     - in
     -
     - PLL_B CLKOP and its reset
   * - ``clk_sdram_shift``
     - in
     -
     - PLL_B CLKOS, only for ``sd_clk``
   * - ``epoch[3:0]``
     - in
     - core90
     - Current recovery epoch, for firmware commands
   * - ``reg_valid``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - core90
     - Register access, answered two cycles later
   * - ``reg_ack``, ``reg_error``, ``reg_rdata[31:0]``
     - out
     - core90
     - Register answer
   * - ``event_valid``, ``event_data[31:0]``, ``event_ready``
     - out, out, in
     - core90
     - One event word per handshake
   * - ``cmd_valid[2:0]``, ``cmd[2:0]``
     - in
     - core90
     - Commands of the engine (0) and media sequencers (1, 2). ``cmd`` holds
       until ``cmd_ready``.
   * - ``cmd_ready[2:0]``
     - out
     - core90
     - Command taken in this cycle. From a register, chosen a cycle ahead.
   * - ``rsp_valid[2:0]``, ``rsp``
     - out
     - core90
     - One-cycle answer for one client on the shared ``rsp``
   * - ``buf_wr_*``
     - out, in
     - core90
     - Buffer write client, STAGE data
   * - ``buf_rd_*``
     - out, in
     - core90
     - Buffer read client, STORE data
   * - ``sd_clk``, ``sd_cke``, ``sd_cs_n``, ``sd_ras_n``, ``sd_cas_n``,
       ``sd_we_n``, ``sd_ba[1:0]``, ``sd_a[12:0]``, ``sd_dqm[3:0]``
     - out
     - sdram125
     - SDRAM clock, command, address and masks
   * - ``sd_dq[31:0]``
     - inout
     - sdram125
     - SDRAM data

The unit parameters are ``POWER_UP_CYCLES`` (25,000) and ``DQ_DELAY`` (0).


Registers
=========

Region 3, at 0x2003_0000. Every register resets to zero unless stated.

.. list-table::
   :header-rows: 1
   :widths: 9 20 8 63

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - COMMAND_LBA_LOW
     - RW
     - LBA[31:0] of the next command
   * - 0x04
     - COMMAND_LBA_HIGH
     - RW
     - [15:0] LBA[47:32]
   * - 0x08
     - COMMAND
     - WO
     - [3:0] operation, [4] flag, [11:8] epoch, [29:16] frame. A write issues
       the command with the LBA registers.
   * - 0x0C
     - RESPONSE
     - RO
     - Pops one answer: [3:0] operation, [4] ok, [7:5] state, [13:8] reader
       count, [29:16] frame. The empty word is 8000_0000h.
   * - 0x10
     - RESPONSE_LEVEL
     - RO
     - [4:0] answers waiting (at most 16)
   * - 0x14
     - FRAMES_FREE
     - RO
     - [14:0] free sector frames, as of the last answer
   * - 0x18
     - FRAMES_DIRTY
     - RO
     - [14:0] dirty frames, as of the last answer
   * - 0x1C
     - FREE_LOW
     - RW
     - [14:0] level under which the free-low event is raised. Reset value 256.
   * - 0x20
     - STATUS
     - RO
     - [0] the front end is running, [1] it is answering the open commands
       of a lost cache

A write to COMMAND ends with an error response, and issues nothing, while the
previous firmware command has not been taken or when the open firmware
commands and the waiting answers already fill the 16 places. A read of
COMMAND, a write to a read-only register and any access to an unmapped offset
end with an error response.


Events
======

Source 2 (``EVENT_CACHE``). Events leave in the order they were raised.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Code
     - Event
     - Argument and cause
   * - 0
     - free low
     - [14:0] free frames. Raised when FRAMES_FREE falls below FREE_LOW, and
       again only after it has been back at or above it.
   * - 1
     - fill dropped
     - [13:0] frame. FILL_DONE found the frame superseded.
   * - 2
     - map fault
     - [13:0] frame. A lookup read 256 entries without the LBA or an empty
       one.
   * - 3
     - cache lost
     - None. sdram125 was reset while core90 was running.

The answer that raises a fill-dropped or map-fault event waits while the
previous event has not been taken.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Domain
     - What a reset of that domain alone does
   * - core90
     - The front end restarts and every crossing FIFO is flushed. The sdram125
       side sees the flush, drops the issue queue and the copies waiting,
       cancels the copy in progress, finishes the state machine's command
       without answering it, and once the copy engine is idle sweeps the frame
       table once through the fast path, one frame per cycle (16,256 cycles,
       130 us): filling from host to free, filling from media to error,
       writing to media back to dirty, retired to free, every reader count to
       zero. The count of superseded frames being written returns to zero. A
       frame whose STORE was cut is partly written and is then free or in
       error. Commands taken after the reset wait in the command FIFO until
       the sweep has ended.
   * - sdram125
     - The SDRAM loses its refresh and its contents. The front end answers
       every open command with ok clear and state error, raises the cache-lost
       event and takes no command until the crossings reopen. The sequencer
       then runs the power-up sequence (200 us) and the pipeline writes an
       empty table (16,384 cycles) and an empty map (128 rows, about 0.55 ms).
       Commands taken meanwhile wait in the command FIFO and are then answered
       normally.

Every crossing FIFO accepts nothing until both sides are out of reset and the
flush is done. A command offered in the first cycle after either reset ends is
held (``cmd_ready`` low) until then and is taken afterwards.


Clock crossings
===============

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Crossing
     - Mechanism
     - From, to
     - Bound
   * - Commands
     - ``async_fifo`` 16 x 71 in LUT RAM
     - core90, sdram125
     - 8.0 ns
   * - Answers with the counts
     - ``async_fifo`` 16 x 61 in LUT RAM
     - sdram125, core90
     - 8.0 ns
   * - STORE data
     - ``async_fifo`` 32 x 64 in LUT RAM
     - core90, sdram125
     - 8.0 ns
   * - STAGE data with the tag
     - ``async_fifo`` 32 x 68 in LUT RAM
     - sdram125, core90
     - 8.0 ns

There is no other crossing. Each side learns that the other side is in reset
from the flush flag of the command FIFO, which sets local registers
asynchronously and is used nowhere else.


Out-of-context timing
=====================

The unit was placed and routed alone with core90 at 120 MHz and sdram125 at
167 MHz (``tests/unit/sdram_cache/dev/ooc.sh``, heap placer, without the pad
cells). The runs and their history are in ``runs/ooc/sdram_cache.md``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Seed 1
     - Seed 2
     - Target or budget
   * - sdram125 Fmax
     - 151.7 MHz
     - 152.8 MHz
     - 167 MHz (125 MHz clock)
   * - core90 Fmax
     - 137.0 MHz
     - 140.6 MHz
     - 120 MHz
   * - LUT4, nextpnr total
     - 5,660
     - 5,660
     - 2,000
   * - Flip-flops
     - 3,547
     - 3,547
     -
   * - DP16KD
     - 8
     - 8
     - 8
   * - MULT18X18D
     - 0
     - 0
     - 0

sdram125 closes with 21 to 22 % in hand instead of a third, core90 meets its
target, and the LUT budget is missed by 183 %. Of the 5,660 LUT4, about 2,140
are in ``cache_pipe`` (the map's hash units, compares and counters among
them), 1,740 in ``cache_front``, 1,000 in the four crossing FIFOs, which are
in LUT RAM because the frame state table holds all 8 EBRs, 460 in
``cache_copy`` and 430 in ``sdram_ctrl``. In the synthesized dual build
no sdram125 path inside the cache is deeper than 6 LUT levels except one of
6.1 (six levels and two carry bits), which runs from the STAGE FIFO's read
pointer synchronizer through the shared FIFO's level arithmetic into the
first register of this unit.


Testing
=======

``tests/unit/sdram_cache/dev`` holds a Verilator smoke test (``make run``) with
a behavioural SDRAM that checks the power-up sequence, tRCD, tRP, tRAS, tWR,
tRFC, tMRD, the refresh gap and bus contention. Three clients and firmware run
random commands on LBAs crowded into four groups of the map, and a reference
model checks every answer, the copied data and the events. The model applies
each command in the order the pipeline issued it, which it follows through the
front end's tags, because answers no longer arrive in that order.

The test then runs, in this order: a superseded fill, back-to-back pins on one
frame, evictions of a frame given without its LBA, two of the model's
counterexamples (a failed fill superseded under a reader, and write-backs of
one LBA), a STAGE of an unpinned frame that an EVICT frees while the STAGE
waits behind other copies, the copy rate, the answer times while the three
clients keep four copies each in flight, allocation with every frame held
(the third counterexample, a stale EVICT of a frame taken again for another
LBA, then one frame in 64 free, then a queue run dry), a core90 reset during a
STAGE with a command in the first cycle after it, an sdram125 reset with a
STAGE in flight, and 257 LBAs with one home entry (the probe limit and a long
backward shift).

The copy-order case fails unless the allocator met the STAGE's frame at least
once while the STAGE waited, because otherwise it proves nothing. Under the
copy load every firmware command must be answered within 2.4 us, the time the
recovery budget allows a COMMIT. The answer times of seed 1 are below, the
copies timed from the client's handshake and the rest from the COMMAND write
to RESPONSE_LEVEL. A copy waits for the copies ahead of it, up to eleven.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Command
     - Count
     - Mean
     - Worst
   * - STAGE, from a client
     - 68
     - 100.1 us
     - 156.0 us
   * - STORE, from a client
     - 66
     - 106.5 us
     - 161.4 us
   * - PROBE, hit or miss
     - 92
     - 0.6 us
     - 0.7 us
   * - ALLOC_MEDIA
     - 49
     - 1.25 us
     - 1.33 us
   * - ALLOC_HOST
     - 92
     - 0.33 us
     - 0.37 us
   * - COMMIT
     - 46
     - 1.18 us
     - 1.27 us
   * - FILL_DONE, WB_DONE
     - 95
     - 0.6 us
     - 0.67 us
   * - EVICT
     - 12
     - 1.2 us
     - 1.5 us
   * - PIN, UNPIN, READ_STATE, WB_START, DISCARD
     - 230
     - 0.2 us
     - 0.2 us

The clients alone move 471 MB/s through the copies, 327 MB/s while firmware
sends commands back to back and 414 MB/s with firmware at one command per
1.5 us. Seeds 1 to 6 pass with 300 operations per client, and seed 7 with
1,000.

``make run`` first runs a second testbench, ``tb_response_queue.sv``, which
times a RESPONSE read in each cycle from 4 before to 4 after the push of a
firmware answer, with the queue empty and with one answer waiting, until
every slot of the 16-deep queue holds an older answer. A read must return
the empty word (the answer then stays queued for the next read) or the next
answer in order, never an older, repeated or lost one. It also fills the
queue, checks that COMMAND is then refused, and drains it. It passes on
seeds 1 to 10. A copy of ``cache_front.sv`` that takes the head word a cycle
before it judges the queue empty fails it on every seed.

``plant.sh`` plants faults in copies of the RTL and checks that the smoke
test catches each (``plant.sh NAME ...`` runs some of them).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Plant
     - Fault
   * - ``bypass``
     - The select stage takes no value from the newest write in flight
   * - ``retired``
     - A superseded frame is freed under its readers
   * - ``copy_query``
     - The allocator takes a frame that a waiting copy names
   * - ``evict_lba``
     - EVICT looks up the command's LBA instead of the side record's
   * - ``failed_fill``
     - A superseded failed fill is retired under its readers
   * - ``held``
     - WB_START ignores the held bit
   * - ``stage_answer``
     - A STAGE is answered before its words are in the slot
   * - ``refresh``
     - tRFC of 4 cycles
   * - ``map_first``
     - A map request waits for the copy's whole row

Each of the nine is caught. ``stage_answer`` is caught by the time-out of the
test, because the early answer frees the tag while the STAGE's words still
carry it, and the other eight by a failed check. ``map_first`` raises the
firmware answer times under the copy load to 4 to 15 us.

The top-level testbench ran with this unit on seed 1 (``link``, ``crc``,
``activate``, ``collision``, ``comreset``, ``reset_tx75``, ``reset_ctl50``,
``reset_core90``, ``reset_sdram125``, ``reset_nrz0``, ``media``, ``abort``,
``hits``, ``misses``, ``race``, ``stale``, ``flush`` and ``dma``) and on seed
2 (the eleven of these that use the cache most), and every scenario passed.
``reset_pll_a``, ``reset_rx75``, ``reset_nrz1``, ``oob`` and ``link_errors``
passed on seed 1 as well. ``dirty_restart`` fails at its FLUSH CACHE EXT after
the ctl50 reset, because the restarted firmware has no list of the dirty
frames. ``comreset_loaded`` recovers in 1.2 us, but six of its eight reads of
128 sectors (tags 2 to 7) are still open 250 ms after they were sent, and the
run ends at its 600 ms limit with 512 of the 1,024 sectors read and 11 failed
checks. The testbench built from the tree without the copy engine was run on
``comreset_loaded`` for comparison, left the same six tags open at 250 ms and
was stopped there, so its end state is not known.
