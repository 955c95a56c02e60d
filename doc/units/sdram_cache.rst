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
     - Command arbitration, responses in order, buffer write and read
       clients, registers, events
   * - ``cache_pipe``
     - sdram125
     - Frame state table, map, free-frame finder, STAGE and STORE moves
   * - ``sdram_ctrl``
     - sdram125
     - Power-up, refresh, row requests in bursts of 8 words
   * - ``sdram_pads``
     - sdram125
     - IOLOGIC registers, data input delay, forwarded clock
   * - four ``async_fifo``
     - both
     - Commands, responses, STORE data and STAGE data

The command semantics and the frame states are those of the specification
(section "SDRAM layout") and of the interface document (section "Cache
commands"). This page covers how the unit carries them out.


Design
======

Front end
---------

The front end accepts one command per cycle from the three client ports.
Which port may hand over a command is decided a cycle ahead, round-robin over
the ports that request, so ``cmd_ready`` comes from a register. The port chosen
last takes part again at the lowest priority, so a client that sends commands
back to back gets one per cycle when it is alone. Accepted commands wait in a
queue of two, in the order they were accepted, and the queue and the firmware
COMMAND register take turns. Each taken command enters a 16-entry queue of
open commands, and, unless it is refused locally, the command FIFO to
sdram125. The sdram125 side runs commands in the order it receives them and
answers each one, so the answer at the head of the response FIFO always belongs
to the oldest open command. The front end delivers it as a one-cycle
``rsp_valid`` for that client with ``rsp``, or queues it for firmware.
Responses are therefore in order for every client, and in order overall.

A command is refused in the front end without reaching the pipeline when it
comes from firmware with an epoch other than the current one, or when firmware
sends STAGE or STORE, which need a slot that the COMMAND register does not
carry. Its answer has ok clear, state error and the command's frame.

For a STORE the front end reads the slot, words 0 to 513, into the STORE FIFO as
soon as the command is taken, in the order STOREs were taken (at most 4 waiting).
It keeps the words in the FIFO and the buffer read pipeline within the FIFO
depth. For a STAGE it writes the words from the STAGE FIFO, through a
two-word holding register, into the slot of the oldest open command, and
delivers the answer only when all 514 words have been granted on the buffer
write bus. A reader that gets the answer can therefore read the whole slot.
The write request comes from a register, and a new oldest command waits one
cycle after a delivery before its first word is requested.

Pipeline on sdram125
--------------------

Commands that change only the frame state table (WB_START, DISCARD, PIN, UNPIN,
READ_STATE and NOP) run on a fast path of five stages, one command per cycle.
NOP, and any of these for a frame above 16,255, is refused there.


.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Work
   * - Issue
     - Pop the command, address port B of the table
   * - Read
     - Register the table output
   * - Select
     - Take the value from the table, or from one of the three writes still
       in flight for the same frame, and register it with the decoded op
   * - Execute
     - Compute the new value and the answer, from the registered value or,
       when the op just before was on the same frame, from its result
   * - Write
     - Write port A, push the answer

Every other command (PROBE, the allocations, COMMIT, FILL_DONE, WB_DONE, EVICT,
STAGE, STORE) waits until the fast path is empty and then runs alone on one
state machine until it has answered. That includes the whole STAGE or STORE
copy, so nothing else changes the frame while it is copied. A command that
changes the map writes the frame states first and the map entry after, and no
other command runs in between, so every step of the pipeline sees state and map
that agree.

The state machine reads the frame, looks up the LBA in the map if the command
needs it, reads the frame the map held, takes a free frame if it allocates, and
then writes the changes. The outcome of each command is exactly the table in the
interface document. Three points are this unit's reading of it:

* FILL_DONE and WB_DONE find the map entry by the command's LBA. A frame
  counts as mapped when the entry for that LBA names it.
* EVICT needs only the frame. It reads the LBA from the frame's side record
  (bits 47:0 of word 512) and looks that up. If the entry does not name the
  frame, because a failed fill never stored a side record, it searches the
  whole map for an entry naming the frame (about 1.5 ms) and removes it if
  there is one. The frame is freed in every case.
* PROBE with the pin flag on a frame that already has 63 readers answers ok
  clear with the frame, its state and the count 63.

Frame state table and free frames
---------------------------------

The table holds 16,384 entries of 9 bits ({reader count, state}) in 8 EBRs as
2,048 x 9. Port A only writes and port B only reads. When neither the fast path
nor the state machine reads, a free-frame finder reads port B, walking frames 0
to 16,255, and keeps the next free frame it finds in a register. An allocation
takes that frame and reads its state again before it uses it, because the
finder's read can be older than a write. If no frame is waiting and the free
count is zero, the allocation is refused with frame 3FFFh. Otherwise it waits
for the finder, which takes at most one pass (16,256 cycles).

The free and dirty counts are kept from every table write and sent with every
answer, which is how FRAMES_FREE and FRAMES_DIRTY reach core90.

Map
---

The map follows the specification: 32,768 entries of 8 bytes, home entry
h(LBA) = (LBA(x) x^15) mod (x^15 + x + 1), linear probing, removal by backward
shift. Entry e is word 2e (bits 31:0) and 2e + 1 (bits 63:32) of the map area.

A lookup reads the group of 8 entries that holds the current position (16
words, two bursts) into a LUT RAM and then checks one entry per two cycles. It
stops at the LBA, at an empty entry (where an insertion goes) or when it has
passed 256 entries. The last case answers ok clear with the map-fault flag and
changes nothing. An update or insertion writes one entry, a burst of 8 with
the other 6 words masked. A removal clears the entry and then walks the run
after it. Each valid entry whose home is not between the hole and itself moves
back into the hole and leaves a new one. The first empty entry ends the walk.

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

A STAGE or a STORE is three requests to the sequencer: 64 bursts for each half
of the frame and one burst for the side record, of which only the first four
words are used.

Sequencer
---------

After reset the sequencer holds NOP with CKE high for ``POWER_UP_CYCLES`` (25,000,
200 us), then issues PRECHARGE ALL, 8 AUTO REFRESH and LOAD MODE REGISTER 033h
(burst length 8, sequential, CL3). It then serves one request at a time:
ACTIVATE, 1 to 64 READ or WRITE bursts in that row, PRECHARGE. A burst starts
only when the STORE FIFO holds its 4 double words, or when the STAGE FIFO has
room for the words already in flight plus 18. Otherwise the row stays open and
the sequencer waits.

A refresh falls due every 960 cycles. The sequencer refreshes between requests
when one is due, and closes the row in the middle of a request when two are
due, refreshes and opens it again. Its own timing, in 8 ns cycles, is below.
The part figures are assumed for a typical 512 Mbit x32 CL3 part and must be
checked against the chosen part's data sheet.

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
     - [13:0] frame. A lookup passed 256 entries.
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
       side sees the flush, cancels a STAGE or STORE copy in progress, finishes
       any other command, and then sweeps the frame table once through the
       fast path, one frame per cycle (16,256 cycles, 130 us): filling from host
       to free, filling from media to error, writing to media back to dirty,
       retired to free, every reader count to zero. A frame whose STORE was cut
       is partly written and is then free or in error. Commands taken after
       the reset wait in the command FIFO until the sweep has ended.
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
     - ``async_fifo`` 16 x 67 in LUT RAM
     - core90, sdram125
     - 8.0 ns
   * - Answers with the counts
     - ``async_fifo`` 16 x 57 in LUT RAM
     - sdram125, core90
     - 8.0 ns
   * - STORE data
     - ``async_fifo`` 32 x 64 in LUT RAM
     - core90, sdram125
     - 8.0 ns
   * - STAGE data
     - ``async_fifo`` 32 x 64 in LUT RAM
     - sdram125, core90
     - 8.0 ns

There is no other crossing. Each side learns that the other side is in reset
from the flush flag of the command FIFO, which sets a local register
asynchronously and is used nowhere else.


Out-of-context timing
=====================

The unit was placed and routed alone with core90 at 120 MHz and sdram125 at
167 MHz (``tests/unit/sdram_cache/dev/ooc.sh``, heap placer, without the pad
cells). The run and its history are in ``runs/ooc/sdram_cache.md``.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Result, seed 1
     - Target or budget
   * - sdram125 Fmax
     - 125.9 MHz
     - 167 MHz (125 MHz clock)
   * - core90 Fmax
     - 128.2 MHz
     - 120 MHz
   * - LUT4, nextpnr total
     - 4,281
     - 2,000
   * - Flip-flops
     - 2,219
     -
   * - DP16KD
     - 8
     - 8
   * - MULT18X18D
     - 0
     - 0

sdram125 closes above its clock but with under 1 % in hand instead of a third,
and the LUT budget is missed by 114 %.


Testing
=======

``tests/unit/sdram_cache/dev`` holds a Verilator smoke test (``make run``) with
a behavioural SDRAM that checks the power-up sequence, tRCD, tRP, tRAS, tWR,
tRFC, tMRD, the refresh gap and bus contention. Three clients and firmware run
random commands on LBAs crowded into four groups of the map, and a reference
model checks every answer, the copied data and the events. It then runs a
superseded fill, back-to-back pins on one frame, 257 LBAs with one home entry
(the probe limit and a long backward shift), a core90 reset during a STAGE with
a command in the first cycle after it, an sdram125 reset with a STAGE in
flight, and evictions of a frame given without its LBA. ``plant.sh`` plants faults in copies of the RTL and checks that the
smoke test catches each.
