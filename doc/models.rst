=========================
Testbench device models
=========================

The top-level testbench connects device models to the board pins of
``hdc_top``: a media channel model behind each read channel, an SDRAM model
and a UART model on the manufacturing port. ``tests/sim/ecp5_cells.sv`` holds
the simulation models of the ECP5 cells. Everything runs under Verilator 5
with ``--timing``. The media channel model has a C++ half that holds the
surface and uses the bit-exact code model in ``model/code``. The other models
are plain SystemVerilog.

Every model prints each error it finds and counts it. A model never stops the
simulation, so the testbench must read the counts at the end and fail on any.
The models act on the falling edge of their own clocks, or away from the
design's edges, so the order in which the simulator runs processes within one
time step never matters.


Media channel model
===================

``media_channel_model #(.CHANNEL(n))`` (``tests/models/media_channel_model.sv``
with ``media_channel.cpp``) is a disk surface behind one read channel. It makes
its own 80 MHz NRZ clock, and one byte passes the head per clock. The surface
turns whatever the design does. A sector pulse starts every slot and an index
pulse starts sector 0 of every track. When the read gate rises, the model
plays the sector under the head. When the write gate rises, it captures the
bytes, checks them and stores the stream.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Port
     - Dir
     - Use
   * - ``nrz_clk``
     - out
     - 80 MHz, stops low on request
   * - ``nrz_rd[7:0]``
     - out
     - Read byte, changed on the falling edge
   * - ``nrz_wr[7:0]``, ``read_gate``, ``write_gate``
     - in
     - Sampled on the falling edge
   * - ``sector_pulse``, ``index_pulse``
     - out
     - High for the first 8 byte times of a slot
   * - ``chan_ready``
     - out
     - Out of reset, not seeking and on track
   * - ``chan_fault``
     - out
     - Raised by a scenario, cleared by register 17h, by ``chan_reset_n`` or
       by a scenario
   * - ``chan_reset_n``
     - in
     - Low resets the registers, ends a seek and clears the fault
   * - ``ser_clk``, ``ser_cs_n``, ``ser_mosi``, ``ser_miso``
     - in, in, in, out
     - Channel serial port

Surface and timing
------------------

A slot is 16 preamble bytes, the 4,720-byte sector and a 64-byte gap, 4,800
byte times or 60 us. The gap can be set. LBA ``base + ((cylinder x heads +
head) x sectors + sector)`` is sector ``sector`` of track ``(cylinder,
head)``, which is the firmware's mapping.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setting
     - Default
     - Set by
   * - Sectors per track, heads
     - 256, 4
     - ``set_geometry``
   * - Cylinders
     - 65,536
     - ``set_geometry``
   * - LBA base
     - 0 for channel 0, 0800_0000h for channel 1
     - ``set_geometry``
   * - Gap
     - 64 bytes
     - ``set_gap``
   * - Seek time
     - 50 us + 1 ns per cylinder crossed
     - ``set_seek_time``
   * - NRZ clock period
     - 12.5 ns
     - ``set_clock_period``

The parameters ``SECTORS``, ``HEADS``, ``CYLINDERS`` and ``BASE`` set the
geometry at time zero, and ``set_geometry`` changes it after that. The
defaults follow the firmware's manufacturing-record defaults. The base of
channel 1 is the firmware's actuator span for a capacity of 1000_0000h sectors
in the dual build. If the testbench's flash holds another record, set the
geometry to match it. The cylinder count stops at 65,536 because the CYLINDER
register is 16 bits.

A read plays 16 zero bytes, 0 to 7 random bytes, the sync mark, the 4,712
stream bytes and the 4 pad bytes, then random bytes until the gate falls. The
random lead-in is drawn again if it would hold a mark. When the channel is not
ready, the whole read is random bytes.

A write must hold its gate for exactly 4,736 byte times: 16 zero bytes, the
mark 1A CF FC 1D, the stream and 4 zero pad bytes. The model stores the
stream under the sector where the gate rose. A write that is cut short, by a
fault or a reset, keeps the new bytes up to the cut and the old bytes after
it, as a real surface would, so the sector is normally uncorrectable until it
is written again. A write cut before its mark leaves the sector without a mark.

A sector that was never written reads as a clean codeword of a data pattern
of its LBA, with its LBA tag, so every LBA is readable.
``Channel::default_blank`` gives that pattern. Call ``set_blank_pattern`` to
use the reference model's pattern instead.

Channel registers
-----------------

A transfer is the media sequencer's: 24 bits in mode 0, most significant
first, with the write bit, the 7-bit register and 16 data bits. The model
samples ``ser_mosi`` on the rising edge and drives the read data from the
falling edge after the eighth bit. Transfers while ``chan_reset_n`` is low are
ignored and read as zero. Registers 10h to 14h are the ones the firmware
assumes.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Register
     - Name
     - Access
     - Content
   * - 00h
     - IDENTITY
     - RO
     - 4D30h + channel number
   * - 10h
     - CYLINDER
     - RW
     - Target cylinder
   * - 11h
     - HEAD
     - RW
     - Target head
   * - 12h
     - SEEK
     - WO
     - Writing 1 starts a seek to the target. A seek during a seek restarts it.
   * - 13h
     - SEEK_STATUS
     - RO
     - [0] busy, [1] on track, [2] seek error, [3] fault
   * - 14h
     - SERVO_SECTOR
     - RO
     - Sector under the head
   * - 15h
     - SECTORS
     - RO
     - Sectors per track
   * - 16h
     - HEADS
     - RO
     - Heads
   * - 17h
     - FAULT
     - RW
     - [0] fault. Writing 1 clears it.
   * - 18h
     - CYLINDER_NOW
     - RO
     - Cylinder under the head

A seek to a cylinder or head beyond the geometry, or one failed by
``fail_seeks``, ends with the seek error bit set and the head off track, so
``chan_ready`` stays low until a good seek.

Errors the model counts
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Reported as
   * - Both gates high
     - read and write gates high together
   * - A gate rises while ``chan_ready`` is low or ``chan_fault`` is high
     - gate raised while the channel is not ready or faulted
   * - A gate rises more than 48 byte times into a slot
     - gate raised n bytes into the slot
   * - A gate is still high at the next sector pulse
     - gate still high at the pulse
   * - A write longer than 4,736 bytes
     - write gate held for n bytes
   * - A written preamble byte, mark or pad differs
     - preamble byte, sync mark or pad
   * - The written stream is not a clean codeword
     - not a codeword
   * - The written LBA tag is not the LBA under the head
     - sector with LBA tag written at LBA
   * - A serial transfer of other than 24 bits
     - serial transfer of n bits

Cut writes and cut reads are counted apart and are not errors.

Scenario controls
-----------------

From C++, use ``media_model::channel(n)`` in ``media_channel.hpp``. From SV,
import ``media_model_dpi``. The injections on the next read apply once and
are dropped after that read. Persistent errors are written into the stored
stream.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - C++ (DPI name)
     - Action
   * - ``preload`` (``media_model_preload``)
     - Store a sector encoded for its LBA. ``preload_tagged`` stores another
       LBA's tag, for a mismatch.
   * - ``read_back`` (``media_model_read_back``)
     - Decode the stored sector. The DPI call returns the corrected symbol
       count, -1 when uncorrectable or -2 on an LBA mismatch.
   * - ``inject_symbols`` (``media_model_inject_symbols``)
     - n random symbol errors in every interleave, next read or persistent
   * - ``inject_burst`` (``media_model_inject_burst``)
     - A solid burst of stream bytes, next read or persistent
   * - ``inject_sync_bits`` (``media_model_inject_sync_bits``)
     - n bits of the mark flipped on the next read. Up to 3 are tolerated.
   * - ``inject_preamble`` (``media_model_inject_preamble``)
     - Extra lead-in bytes before the mark on the next read
   * - ``fault_now``, ``fault_at`` (``media_model_fault``)
     - Raise the fault now, or at byte k of the next gate
   * - ``clear_fault`` (``media_model_clear_fault``)
     - Drop the fault
   * - ``fail_seeks`` (``media_model_fail_seeks``)
     - Fail the next n seeks
   * - ``stop_clock``, ``start_clock`` (``media_model_clock``)
     - Stop the NRZ clock low, or restart it. From SV you can also set the
       module's ``stop_clock`` bit.
   * - (SV task ``pulse_now``)
     - Start a new slot at the next byte time, for an access right after a
       reset
   * - ``counters``, ``writes_of`` (``media_model_writes``,
       ``media_model_writes_of``, ``media_model_reads``,
       ``media_model_cut_writes``, ``media_model_errors``)
     - Sector writes, writes of one LBA, reads, cut writes, errors. The
       module's ``reads`` and ``writes`` count the same gates from SV.
   * - (``media_model_encode``, ``media_model_decode``)
     - Encode a sector for an LBA, or decode a stream against one

To build it, add ``media_channel.cpp`` and ``model/code/sector_code.cpp`` to
the Verilator command with ``-I`` for ``model/code``. Self-test code is kept in
SV, because the top-level build takes every C++ file in ``tests/models``.


SDRAM model
===========

``sdram_model`` (``tests/models/sdram_model.sv``) is a 512 Mbit x32 SDR SDRAM
with 4 banks of 8,192 rows and 512 columns. Its storage is an associative
array keyed by ``{bank, row, column}``, so memory is used only for words
written. A word never written reads as a pattern of its address, as an SDRAM
holds no zeros at power-up (``UNWRITTEN_PATTERN``). The mode register sets
CL2 or CL3, bursts of 1, 2, 4, 8 or a full page, sequential or interleaved
order, and single-location writes. READ, WRITE with and without
auto-precharge, BURST TERMINATE, PRECHARGE of one bank or all, AUTO REFRESH
and LOAD MODE REGISTER are decoded. A new READ or WRITE cuts a burst as the
part does, and DQM masks write bytes at once and read words two clocks later.

Read data
---------

The simulation leaves out the board and pad delays, so the model adds their
round trip (``BOARD_DELAY``, 4.0 ns as in the specification's budget) to all
its output times. Counted from the ``sd_clk`` edge before a beat, the pins
carry the beat from tAC to tOH after the next edge. Before tAC and after tOH
they carry a scrambled word, so a capture outside the window reads wrong data
even in a two-state simulator. With the sequencer's forwarded clock 4.0 ns
after CLKOP, the window at the capture register is 13.4 ns to 18.5 ns after
the launching edge, and the capture at 16.0 ns falls inside it.

Figures
-------

All figures are parameters. The part figures are assumed for a typical
512 Mbit x32 part at 125 MHz. tAC and tOH are the specification's assumed
5.4 ns and 2.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Check
   * - tRCD, tRP, tRAS (min), tRC
     - 18, 18, 42, 60 ns
     - Between the commands of one bank
   * - tRAS (max)
     - 100 us
     - Row open too long at its PRECHARGE
   * - tRRD
     - 12 ns
     - ACTIVEs of two banks
   * - tRFC
     - 60 ns
     - After REFRESH
   * - tWR, tMRD
     - 2 clocks each
     - Write data to PRECHARGE, mode register to any command
   * - Refresh
     - 8,192 rows in 64 ms, at most 8 refreshes owed
     - Owed refreshes counted from the end of the init; every row's age at
       each REFRESH and access
   * - Start-up
     - 200 us with CKE high, then PRECHARGE ALL and at least two REFRESHes
       before the mode register
     - Any other command in that time
   * - tCK
     - 7.5 ns at CL3, 10 ns at CL2
     - Clock period
   * - tIS, tIH
     - 1.5, 0.8 ns
     - Command, address, DQM and write data against ``sd_clk``
   * - tAC (CL3, CL2), tOH, tLZ, tHZ
     - 5.4, 6.0, 2.5, 1.0, 5.4 ns
     - Read output window

The model also reports a command to a bank in the wrong state, a mode
register value it does not support, and a WRITE while unmasked read data is
still due on the pins. Each check has a kind (``sdram_checks::check_t``) and a
count in ``check_count``. ``violations`` is the total and ``report()`` prints
it with the traffic counters.

When CKE is sampled low, or ``sd_clk`` stops for more than 1 us after the
init, the model takes it as a controller restart. It drops its contents and
expects the whole init sequence again, which matches the specification's
statement that a PLL_B lock loss loses the cache. ``peek`` and ``poke`` read and write a word by
its address without a check.


UART model
==========

``uart_model`` (``tests/models/uart_model.sv``) is the host end of the
manufacturing port: 115,200 baud, 8N1, least significant bit first. Connect
``tx`` to ``uart_rx`` and ``rx`` to ``uart_tx``. The receiver samples each bit
in its middle and drops a byte without its stop bit, counting it in
``framing_errors``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Task
     - Action
   * - ``write_register(address, data, ok)``
     - Send W, the address and the data, and wait for K or E. ``ok`` is set
       for K.
   * - ``read_register(address, data, ok)``
     - Send R and the address, and wait for D and the data, or E. ``ok`` is
       set for D and four data bytes.
   * - ``send_byte``, ``receive_byte``, ``flush``
     - Bytes one at a time, for malformed requests
   * - ``set_rate_error(ppm)``, ``set_gap(ps)``
     - Run the host off rate, or idle between bytes

The variable ``result`` tells the outcome of the last request apart:
``UART_OK``, ``UART_ERROR`` (E), ``UART_NO_REPLY`` after about 100 byte times,
or ``UART_GARBLED`` for any other reply. Wait for the reply of
one request before you send the next, because the port drops bytes that arrive
while it answers.


ECP5 cell models
================

``tests/sim/ecp5_cells.sv`` models the cells from their function in the
ECP5 and ECP5-5G Family Data Sheet (section sysCLOCK PLL) and the FPGA
Libraries Reference Guide, with their port names. In RTL simulation only
EHXPLLL is reached, because the RTL places the IO cells under ``ifdef
SYNTHESIS`` with behavioural fallbacks. The others serve a run with that
guard or on a netlist.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cell
     - Model
   * - EHXPLLL
     - CLKOP and CLKOS from the measured input period, the dividers and the
       CPHASE and FPHASE difference. LOCK after 50 output periods.
   * - BB, TRELLIS_IO
     - Pad. T high releases the pin.
   * - ODDRX1F
     - D0 and D1 taken at the rising edge, D0 driven in the high phase and D1
       in the low phase
   * - IDDRX1F
     - Q0 the bit of the previous rising edge and Q1 of the falling edge after
       it, both at the rising edge
   * - DELAYF, DELAYG
     - Transport delay of DEL_VALUE taps of 25 ps (assumed). For DELAYF,
       LOADN low reloads DEL_VALUE and a MOVE pulse steps one tap, fewer taps
       when DIRECTION is high (assumed, no unit moves its delay yet).
   * - USRMCLK
     - The configuration clock pin as the internal net ``pin``
   * - IFS1P3DX, IFS1P3BX, IFS1P3IX, IFS1P3JX, OFS1P3DX, OFS1P3BX,
       OFS1P3IX, OFS1P3JX
     - Flip-flop with enable SP and a clear CD or preset PD, asynchronous in
       DX and BX, synchronous in IX and JX

DP16KD and the logic cells are not modelled, since memories are inferred from
SV arrays in simulation.

PLL lock loss
-------------

Call ``lose_lock(duration)`` on an EHXPLLL instance, for example
``tb_top.u_dut.u_clk_rst.u_pll_b.lose_lock(20us)``, or plan one loss from the
command line with ``+pll_lock_loss=u_pll_b +pll_lock_loss_at_us=500
+pll_lock_loss_us=20``. The name is matched against the end of the instance
path, and the time and duration default to 100 us and 10 us. LOCK falls at
once, both outputs stop low after their high phase ends, and they restart in
their old phase after the duration. LOCK returns a lock time later.


Self-tests
==========

Run ``make -f tests/models/models.mk models-test`` from the repository root.
Each target builds in ``build/tb-models`` and ends with the testbench's
``N passed, N failed`` line. The planted runs must fail and are reported as
caught.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - Checks
   * - ``models-sdram``
     - Init, bursts of 8 with byte masks, interleaved order, full page with
       BURST TERMINATE, CL2 at 100 MHz, then one planted violation of every
       kind and a capture outside the read window. Then the sequencer RTL
       and pads with the PLL_B model write and read 12 rows, and the same run
       with the forwarded clock 2.67 ns late must fail.
   * - ``models-media``
     - Servo pulse timing, serial port and seeks, write and read back, 16
       errors per interleave corrected and 17 uncorrectable, a 304-byte burst,
       mark errors, blank and preloaded sectors, four planted writer faults,
       a cut write, seek failures and a clock stop. Then the formatter RTL
       writes and reads sectors through the model with its status checked.
   * - ``models-uart``
     - A loopback pair, and requests to the port parser RTL against a
       register responder. The same requests from a host 6 % off rate must
       fail.
   * - ``models-cells``
     - Both PLLs' frequencies and the 4.0 ns shift, a lock loss by task and
       by plusarg, and each IO cell

The run record is ``runs/tb-models/models.md``.
