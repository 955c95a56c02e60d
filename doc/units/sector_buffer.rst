====================================
Banked sector buffer (sector_buffer)
====================================

The buffer holds 32 slots of one sector each between the host side and the
media side. Writers share one 64-bit write bus and readers share one 64-bit read
bus, and a reader can follow its writer through a slot word by word. The buffer
also owns the pool of free slots and keeps track of who writes and reads each
slot. Everything runs on core90.


Design
======

Banks and slots
---------------

The buffer has 64 banks. Each bank is one DP16KD used as 512 x 32, with port A
for writes and port B for reads. Slot s is banks 2s and 2s + 1 side by side, so
word w of the slot holds bank 2s word w in bits 31:0 and bank 2s + 1 word w in
bits 63:32. Slot byte 8w + b is bits 8b + 7 to 8b of word w.

Words 512 and 513 of every slot are its side record. They live in a separate
64 x 64 LUT RAM, not in the banks.

Requests and grants
-------------------

Every grant leaves a register. Each bus decides in cycle t, from the requests
shown in t, which client it grants in t + 1, and registers that choice. The
client granted in t takes part too, at the lowest priority, because it shows
its next word in t + 1 if it has one. A registered choice becomes a grant only
while its client still requests, so a client that has dropped its request is
never granted, and the bus is idle in that cycle. No other client had asked in
time for it.

A request is therefore granted at the earliest in the cycle after the client
first shows it, and a client that keeps requesting can be granted in every
cycle. Under full load the round robin grants each of the four clients one
cycle in four. The grant itself is one LUT level from the choice register and
the live request, so a client should present its request from registers or
little logic, since its own grant comes back into the same cycle.

Write bus
---------

Each cycle the write arbiter chooses one requesting writer for the next cycle,
round-robin in index order from the writer after the last one chosen. In the
grant cycle the client's slot, word and data are selected by an AND-OR with the
choice register and registered, together with the bank group enables, and the
banks are written from these registers in the next cycle. The register inside the
EBR is the last one before the array. The two bank enables of a slot come from
a chip select decoded inside the EBR (``CSDECODE``) for the low three slot bits
and a group enable for the high two. Because the write reaches the array one
cycle after its grant, a read granted in the cycle after the write of the same
word would meet it at the EBR. The buffer detects that case and returns the
written word instead of the bank's.

Read bus
--------

The read arbiter works the same way on the read requests. In the grant cycle
the granted address goes to port B of all 64 banks, which read in every cycle,
and the output register of every bank not named by the grant is cleared. The
64 output registers and the side record are then combined by an OR tree into
one registered word. A read therefore takes exactly three cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Read path
   * - t
     - ``rd_gnt`` for one client, address into the EBRs
   * - t + 1
     - EBR output register loads, the other slots' banks clear
   * - t + 2
     - OR of the 32 slots (and the side record), into ``rd_data``
   * - t + 3
     - ``rd_data`` and that client's ``rd_valid``

A multiplexer per bank port for every client is not built. Each bus is one
decode of the slot number, which is what keeps the unit near its budget.

A word written in cycle t can be read by a read granted in cycle t + 1 or
later. A read granted in the same cycle as the write of that word returns
undefined data. A word address from 514 to 1023 writes nothing and reads as
zero.

Access port
-----------

The register port reaches any slot word as a low-priority client on both buses.
It takes a cycle in which no client requests. When 8 cycles have passed since
the register access without one, the clients are left out of the next decision
and the port takes the cycle after it, and the client that would have been
granted waits one cycle. An access therefore answers within 14 cycles, inside
the 16 that the register port allows (the smoke test measures 12 and the unit
testbench 13 under full load). The access port bypasses slot ownership.

Slot pool
---------

The pool starts with all 32 slots free. Like the bus grants, the allocation is
decided a cycle ahead from the live requests and registered, and a choice
becomes a grant only while its request is still held. In each cycle t the pool
chooses one requesting allocator that is under its quota (engine 24, each media
sequencer 4), and the grant shows in t + 1. The allocator granted in t takes
part too, at the lowest priority. The decision in t counts the grant of t as
taken, both its slot and its quota, so an allocator that keeps requesting is
granted in every cycle until it reaches its quota. Only a real grant counts. A
choice shown in t whose request has been dropped is not granted, and its slot
is still free for the decision in t.

The round robin runs over the engine, media sequencer 0 and media sequencer 1
in that order, starting from the allocator after the one chosen last. Every
choice moves it on, including one whose request is dropped before its grant.
``alloc_slot`` is the lowest free slot at the decision. The quotas add up to
the 32 slots, so an allocator under its quota always finds a free slot.

A release takes effect at the end of its cycle. Its slot is counted by the
decision in the next cycle and can be granted in the cycle after that, so a
grant shown in the cycle of a release never gets the slot being released. Two
or three releases in one cycle all take effect. A release of a slot that the
allocator does not hold is ignored and flagged.

Ownership
---------

The first client that writes a held slot becomes its writer and the first that
reads it becomes its reader. Both are forgotten when the slot is released. The
buffer does not block any access, but it flags these cases in OWNERSHIP, two
cycles after the grant:

* a second client writing a slot that has a writer,
* a second client reading a slot that has a reader,
* any client access to a free slot,
* a client word address above 513,
* a release by an allocator that does not hold the slot.

A slot can change from one writer to another only by being released and
allocated again. A media sequencer that uses one slot for a read and then a
write must release it in between, or the second writer is flagged.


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
     - core90 clock and its reset
   * - ``reg_valid``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - Register access, one-cycle strobe
   * - ``reg_ack``, ``reg_error``, ``reg_rdata[31:0]``
     - out
     - One-cycle answer, two cycles after the access for a register and within
       14 cycles for a slot word
   * - ``alloc_req[2:0]``
     - in
     - Held until ``alloc_gnt``. Index 0 engine, 1 and 2 media sequencers.
   * - ``alloc_gnt[2:0]``, ``alloc_slot[4:0]``
     - out
     - One-cycle grant with the slot
   * - ``release_req[2:0]``, ``release_slot[2:0][4:0]``
     - in
     - One-cycle release, always taken
   * - ``wr_req[3:0]``, ``wr_slot[3:0][4:0]``, ``wr_addr[3:0][9:0]``, ``wr_data[3:0][63:0]``
     - in
     - Held until ``wr_gnt``. Index 0 engine, 1 cache, 2 and 3 code units.
   * - ``wr_gnt[3:0]``
     - out
     - One-cycle grant, the word is written in that cycle
   * - ``rd_req[3:0]``, ``rd_slot[3:0][4:0]``, ``rd_addr[3:0][9:0]``
     - in
     - Held until ``rd_gnt``. A client may request again in the next cycle.
   * - ``rd_gnt[3:0]``
     - out
     - One-cycle grant
   * - ``rd_valid[3:0]``, ``rd_data[63:0]``
     - out
     - Word for the client granted three cycles earlier


Registers
=========

Region 2, at 0x2002_0000. Every register resets to zero unless stated.

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 65

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - SLOTS_FREE
     - RO
     - Bit s set when slot s is free. Reset value FFFF_FFFFh.
   * - 0x04
     - SLOTS_HELD
     - RO
     - [4:0] slots held by the engine, [10:8] by media sequencer 0, [14:12] by
       media sequencer 1
   * - 0x08
     - ACCESS_ADDRESS
     - RW
     - [14:10] slot, [9:0] word
   * - 0x0C
     - ACCESS_LOW
     - RW
     - A read fetches the addressed word, returns bits 31:0 and keeps bits
       63:32 for ACCESS_HIGH. A write sets bits 31:0 of the next word written.
   * - 0x10
     - ACCESS_HIGH
     - RW
     - A read returns the kept bits 63:32. A write writes the whole word, this
       value in bits 63:32 and ACCESS_LOW in bits 31:0.
   * - 0x14
     - OWNERSHIP
     - RW1C
     - [0] second writer, [1] second reader, [2] access to a free slot, [3]
       word above 513, [4] release of a slot not held. [12:8] slot and [18:16]
       client of the first flag raised while [4:0] were clear, where [18] is
       set for the read bus and [17:16] is the client or allocator number.

A read of ACCESS_LOW or a write of ACCESS_HIGH with a word above 513 in
ACCESS_ADDRESS ends with an error response and changes nothing. So do a write
to a read-only register and any access to an unmapped offset.


Events
======

The buffer raises no events.


Reset
=====

The buffer has only the core90 domain. While ``rst`` is high, no request is
granted. Reset frees every slot, clears the quotas, the owners and OWNERSHIP,
and restarts the round robin of both buses and of the pool with client 0 (the
engine) first. The bank and side record contents are kept. The arbiters decide
during reset from the reset state, so a bus or allocation request held through
the reset is granted at the earliest in the first cycle after it, and one first
shown in that cycle is granted at the earliest in the next. The client granted
in that first cycle is last in the next decision, as after any grant.


Clock crossings
===============

None. Every port is on core90.


Out-of-context timing
=====================

The buffer was placed and routed alone with core90 at 120 MHz, about a third
above its clock (``tests/unit/sector_buffer/dev/ooc.sh``, static placer), on
seeds 1, 2 and 3. The runs and their history are in
``runs/ooc/sector_buffer.md``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Result
     - Seeds
     - Target or budget
   * - core90 Fmax
     - 133.9 MHz
     - worst of 135.5, 148.3, 133.9
     - 120 MHz
   * - LUT4, nextpnr total
     - 3,386
     - all three
     - 3,000
   * - Flip-flops
     - 977
     - all three
     -
   * - DP16KD
     - 64
     - all three
     - 64
   * - MULT18X18D
     - 0
     - all three
     - 0

The target is met with 11.6 % in hand on the worst seed, short of the third
aimed for, and the LUT budget is missed by 12.9 %. The worst path is the
allocation loop, from ``alloc_slot`` through the decode of the shown slot and
the lowest-free search back to ``alloc_slot``.


Testing
=======

``tests/unit/sector_buffer/dev`` holds a Verilator smoke test (``make run``),
and ``plant.sh`` checks that the test catches faults planted in copies of the
RTL.
It drives four writers, four readers, three allocators and the register port at
random, checks every read word against a model and its three-cycle latency,
checks grants, quotas and that no slot is allocated twice, measures the register
answer under a fully loaded bus, raises an ownership flag, and resets the unit
in mid-traffic with an allocation in the first cycle after. It also checks that
an allocator that keeps requesting gets the lowest free slot in every cycle,
that a dropped choice leaves its slot to the next grant, and that requests held
through a reset are granted round-robin from client 0 on both buses and in the
pool.
