=================================
Control core subsystem
=================================

``ctl_subsystem`` runs the firmware and carries every register access of the
controller. It contains a team-written RV32IM core, 32 KiB of RAM in 16 EBRs,
the ctl50 register bus with its two masters (the core and the manufacturing
UART), the ctl50 registers and the configuration flash port. The whole unit is
in ctl50 (50 MHz). Accesses to core90 leave through ``bridge_*`` to
``reg_bridge`` and ``core_regs``, which are separate modules.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Content
   * - ``ctl_core``
     - RV32IM core, machine mode only, multi-cycle
   * - ``ctl_muldiv``
     - Multiplier on four MULT18X18D and an iterative divider
   * - ``ctl_ram``
     - 8,192 x 32 RAM, instruction port and data port, loaded from
       ``FIRMWARE_HEX``
   * - ``ctl_bus``
     - Round-robin arbiter of the two masters and the address decode
   * - ``ctl_regs``
     - ctl50 registers, time bases, core hold and store protection
   * - ``ctl_flash``
     - SPI master for the configuration flash
   * - ``ctl_uart``
     - Manufacturing UART and its request parser


Core
====

The core executes RV32IM with the Zicsr instructions. Each instruction runs
through a short sequence of states, and only the states an instruction needs
are visited.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Instruction
     - ctl50 cycles
     - States
   * - Immediate ALU, LUI, AUIPC, JAL, JALR, CSR
     - 3
     - FETCH, DECODE, EXECUTE
   * - Register ALU, branch
     - 4
     - FETCH, DECODE, OPERAND, EXECUTE
   * - Load from RAM
     - 5
     - FETCH, DECODE, EXECUTE, ACCESS, MEMORY
   * - Store to RAM
     - 5
     - FETCH, DECODE, OPERAND, EXECUTE, ACCESS
   * - Register load or store
     - 5 plus the bus
     - as above, then MEMORY until the bus answers
   * - MUL, MULH, MULHSU, MULHU
     - 7
     - FETCH, DECODE, OPERAND, EXECUTE, then 3 cycles in ``ctl_muldiv``
   * - DIV, DIVU, REM, REMU
     - 39
     - FETCH, DECODE, OPERAND, EXECUTE, then 35 cycles in ``ctl_muldiv``

A ctl50 register answers within 3 cycles of the request and a core90 register
within about 8, so a bridge read costs the core about 13 cycles. The data
address is registered in EXECUTE and checked in ACCESS. The register file
result is written a cycle after it is computed, which is still before the next
instruction reads its operands. The core therefore needs no bypass.

The multiplier splits each 33-bit operand into a signed 17-bit high half and
an unsigned 16-bit low half, so the four partial products fit four 18 x 18
signed multipliers. The divider runs on magnitudes and adds a negative divisor
instead of negating it. Division by zero and the signed overflow then give the
results RISC-V defines, provided the quotient of a division by zero is never
negated, which is the one special case.

Traps and CSRs
--------------

The core starts at 0x0000_0000. Every exception jumps to ``mtvec``, which
resets to 0x0000_0004, saves the instruction's address in ``mepc`` and sets
``mcause`` and ``mtval``. ``mret`` returns to ``mepc``. There are no
interrupts.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mcause
     - Exception
     - mtval
   * - 0
     - Jump or taken branch to an address with bit 1 set
     - Target
   * - 1
     - Fetch outside the RAM
     - pc
   * - 2
     - Illegal instruction, unknown CSR, write to a read-only CSR
     - Instruction
   * - 3
     - EBREAK
     - pc
   * - 4, 6
     - Misaligned load, store
     - Address
   * - 5, 7
     - Load, store access fault: an error response, an unmapped address, a
       byte or halfword access outside the RAM, a store below PROTECT
     - Address
   * - 11
     - ECALL
     - 0

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - CSR
     - Content
   * - ``mstatus``
     - Reads 0000_1800h (MPP = machine), writes ignored
   * - ``misa``
     - Reads 4000_1100h (RV32IM), writes ignored
   * - ``mie``, ``mip``
     - Read zero
   * - ``mtvec``
     - Trap address, direct mode, reset 0000_0004h
   * - ``mscratch``, ``mepc``, ``mtval``
     - Read and write
   * - ``mcause``
     - Bits 31 and 3:0 are kept
   * - ``mcycle``, ``mcycleh``, ``cycle``, ``cycleh``
     - The free-running ctl50 cycle count of CYCLE_LOW. Writes are ignored.
   * - ``minstret``, ``minstreth``, ``instret``, ``instreth``
     - Instructions retired since the core left reset. Writes are ignored.
   * - ``mvendorid``, ``marchid``, ``mimpid``, ``mhartid``
     - Read zero

Note that writes to the counters are ignored. The privileged architecture
makes them writable, and no firmware here writes them.


Address map
===========

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Addresses
     - Reached by
     - Content
   * - 0x0000_0000 to 0x0000_7FFF
     - core
     - RAM, any access size
   * - 0x1000_0000 to 0x1000_0FFF
     - core, UART
     - ctl50 registers, words only
   * - 0x2000_0000 to 0x2006_FFFF
     - core, UART
     - core90 window, words only, ``bridge_addr`` = address bits 19:0
   * - anything else
     - 
     - Error response

The core reaches the RAM through its own data port and never waits for the
bus. The bus carries one access at a time and grants the core and the UART in
turn. Which of two simultaneous accesses completes first is free, and each
completes once. An error response from the bridge (timeout, or an error from
``core_regs``) ends the access with an error.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst``
     - in
     - 1
     - ctl50 clock and its reset from ``reset_bridge``
   * - ``uart_rx``, ``uart_tx``
     - in, out
     - 1
     - Manufacturing UART. ``uart_rx`` is synchronized in the unit.
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_wp_n``, ``flash_hold_n``
     - out
     - 1
     - Configuration flash. The flash clock leaves through USRMCLK.
   * - ``flash_miso``
     - in
     - 1
     - Flash data out
   * - ``bridge_req``
     - out
     - 1
     - Held from the start of an access until ``bridge_ack``
   * - ``bridge_write``, ``bridge_addr``, ``bridge_wdata``
     - out
     - 1, 20, 32
     - Stable while ``bridge_req`` is asserted
   * - ``bridge_ack``
     - in
     - 1
     - One cycle, with ``bridge_error`` and ``bridge_rdata``
   * - ``clock_status``
     - in
     - 32
     - From ``clk_rst``, already in ctl50

Parameters are ``FIRMWARE_HEX``, the RAM image (one 32-bit word per line in
hexadecimal, 8,192 lines, word 0 first), and ``GOLDEN``, which only changes
SYSTEM_ID.


ctl50 registers
===============

Offsets are from 0x1000_0000. A write to a read-only register, an access to
an unmapped offset, and a write to FLASH_CONTROL or FLASH_DATA while a byte is
shifting end with an error response and change nothing.

.. list-table::
   :header-rows: 1
   :widths: 9 17 8 52 14

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - SYSTEM_ID
     - RO
     - 4844_4350h in a primary build, 4844_4347h in the golden image
     - 
   * - 0x004
     - CLOCK_STATUS
     - RO
     - ``clock_status``: [0] PLL_A locked, [1] PLL_B locked, [4] tx75, [5]
       rx75, [6] nrz0, [7] nrz1 stopped
     - 
   * - 0x008
     - CLOCK_LOST
     - RW1C
     - [7:4] set when that clock is reported stopped, [1] set when PLL_B
       loses lock
     - 0
   * - 0x00C
     - MICROSECONDS
     - RO
     - Free-running microsecond count
     - 0
   * - 0x010
     - CYCLE_LOW
     - RO
     - Bits 31:0 of the free-running 64-bit cycle count. A read latches bits
       63:32 for CYCLE_HIGH.
     - 0
   * - 0x014
     - CYCLE_HIGH
     - RO
     - Bits 63:32 latched by the last read of CYCLE_LOW
     - 0
   * - 0x018
     - MILLISECONDS
     - RO
     - Free-running millisecond count
     - 0
   * - 0x020
     - IRQ_PENDING
     - RO
     - [2] UART request in progress. Bits 1:0 read zero, see below.
     - 0
   * - 0x024
     - IRQ_ENABLE
     - RW
     - [2:0] enables, kept for software. The core takes no interrupts.
     - 0
   * - 0x030
     - SCRATCH0
     - RW
     - Firmware scratch
     - 0
   * - 0x034
     - SCRATCH1
     - RW
     - Firmware scratch
     - 0
   * - 0x038
     - CORE_HOLD
     - RW
     - [0] holds the core in reset. Clearing it restarts the firmware.
     - 0
   * - 0x03C
     - PROTECT
     - RW
     - [14:2] stores by the core to RAM words below this byte address fault
     - 0
   * - 0x040
     - FLASH_CONTROL
     - RW
     - [0] chip select asserted, [1] write protect released, [11:8] divider
       n, flash clock 50 MHz / (2 n + 2)
     - n = 3
   * - 0x044
     - FLASH_DATA
     - RW
     - A write of [7:0] shifts one byte out and one in. A read returns the
       last byte in [7:0] and busy in [31].
     - 0

SCRATCH0, SCRATCH1, PROTECT and the flash port keep their values over
CORE_HOLD, because only a ctl50 reset clears them. The firmware keeps its
crash record in SCRATCH0 and SCRATCH1 for that reason.

IRQ_PENDING bits 0 and 1 (event queue and command queue not empty) need a
signal from core90 that does not cross into this unit, so they read zero and
firmware polls EVENT_COUNT and COMMAND_LEVEL instead.


UART port
=========

The UART runs at 115,200 baud, 8N1, least significant bit first. The divisor
is 434 (50 MHz / 434 = 115,207 baud, 0.006 % fast). Every multi-byte field is
little-endian.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Request
     - Bytes sent
     - Reply
   * - Read
     - ``R`` (52h), address (4)
     - ``D`` (44h) and data (4), or ``E`` (45h)
   * - Write
     - ``W`` (57h), address (4), data (4)
     - ``K`` (4Bh) or ``E``
   * - Other first byte
     - 1
     - ``E``

``E`` answers an error response, which includes any address in the core RAM.
A request is dropped without a reply when more than 10 ms pass between two of
its bytes. Bytes that arrive while a request is being answered are dropped, so
you must wait for the reply before you send the next request. A byte without
its stop bit is dropped.

To rewrite the flash from the UART, write CORE_HOLD = 1 first so that the
firmware stays off the flash port, drive FLASH_CONTROL and FLASH_DATA, and
write CORE_HOLD = 0 to restart the firmware.


Flash port
==========

The port is an SPI master in mode 0, most significant bit first. A write to
FLASH_DATA puts bit 7 on ``flash_mosi`` and shifts 8 bits, each half period
lasting n + 1 cycles. MISO is sampled as the clock falls, from a flop that saw
the end of the high phase, so the delay of the USRMCLK path adds to the read
margin instead of taking from it. ``flash_cs_n`` follows FLASH_CONTROL bit 0
and ``flash_wp_n`` bit 1, and ``flash_hold_n`` stays high. The reset divider
(n = 3, 6.25 MHz) suits any flash; the firmware uses n = 1 (12.5 MHz).

The USRMCLK instance exists only in synthesis. In simulation the flash clock
is the internal signal ``flash_clock`` of ``ctl_subsystem``.


Events
======

The unit raises no events.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ctl50 alone
     - Everything in the unit restarts: core, bus, registers, UART and flash
       port. The RAM keeps its contents, and the firmware copies its
       initialized data from the pristine image again. A bridge access in
       flight is finished by ``reg_bridge`` on the core90 side and its answer
       is discarded.
   * - core90 alone
     - Bridge accesses end with an error after 256 ctl50 cycles. The core
       takes a load or store access fault, and the firmware counts and skips
       it.
   * - CORE_HOLD
     - The core alone restarts. The bus, the registers and the UART keep
       running. A bus access of the core that was granted finishes, and its
       answer is discarded so that it cannot reach the restarted core.

No master gets a grant while the bus is in reset, and the RAM store enables
are masked while the core is in reset because the core resets synchronously.


Clock crossings
===============

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Signal
     - From
     - Synchronizer
   * - ``uart_rx``
     - pin, asynchronous
     - ``cdc_sync`` ``u_uart.u_rx_sync`` (reset value 1)
   * - ``clock_status``
     - ``clk_rst``
     - Already in ctl50, no synchronizer here
   * - ``flash_miso``
     - flash, clocked by this unit
     - None needed, sampled half a flash clock after the falling edge
   * - ``bridge_*``
     - 
     - Crosses in ``reg_bridge``, outside this unit


Out-of-context timing
=====================

The unit alone meets 67 MHz with margin. The figures and the command are in
``runs/ooc/ctl_subsystem.md``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Resource
     - Used
     - Budget
   * - LUTs (TRELLIS_COMB after packing)
     - 3,379
     - 3,500
   * - EBRs
     - 16
     - 16
   * - MULT18X18D
     - 4
     - 4
   * - Fmax, ctl50
     - 83.1 to 84.3 MHz (seeds 1 to 3)
     - 67 MHz


Testing
=======

``tests/unit/ctl/dev/run.sh`` runs the smoke test: a generated self-test
program that checks every instruction class, the multiply and divide corner
cases, the traps and the CSRs against results computed in Python, then UART
accesses through ``reg_bridge`` to a ``core_regs`` with no units behind it, the
flash port against a model that answers its JEDEC ID, core restarts and a
ctl50 reset. It then boots the firmware on the same bench and checks that the
start-up completed. ``tests/unit/ctl/dev/mutate.sh`` plants six bugs in copies
of the RTL and fails unless the smoke test catches each.

``tests/unit/core_regs/dev/run.sh`` tests the event queue of ``core_regs``
alone, as the register bus master drives it. It hands an event to the queue
in each cycle from 4 before to 4 after the cycle in which an EVENT_POP read is
decoded, with 0, 1 or 3 events waiting, first on the queue's first pass and
again after 520 events have gone through it, so every slot holds an older
word. A pop must answer the oldest waiting event or, while only events handed
over in the two cycles before the decode wait, the empty word. A scoreboard
checks that every event is popped exactly once and in order. The test then
checks EVENT_COUNT, six sources against a full queue, the empty word and the
refused writes, and ends with PASS or FAIL. It takes ``RTL=<directory>``.
