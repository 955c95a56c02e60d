======================================
desenzano-hdc controller specification
======================================

The desenzano-hdc controller is the production FPGA controller of an archival
hard drive. It runs on an LFE5U-85F, speed grade 8, in the CABGA381 package.
One SystemVerilog source builds three images for one board: the dual-actuator
build (``ACTUATORS = 2``), the single-actuator build (``ACTUATORS = 1``) and
the golden image (``GOLDEN = 1``), which keeps the shell alone. The port list,
the pin file and the shell are the same in all three.

The host sees a first-generation SATA device with native command queuing and
32 tags. Host data passes through the on-chip sector buffer and the SDRAM
cache. On a host read, the cache controller stages SDRAM frames into buffer
slots and the queued DMA engine streams them to the link. On a media read, the
formatter fills a decoder page, the decoder corrects it, and the corrected
sector moves through a buffer slot into an SDRAM frame. Writes take the reverse
paths. Firmware on the control core decides policy (which commands to run
first, what to read ahead, what to evict, when to write back) and stays out of
the data path once it has handed a tag to the engine.

This document is the reference for the chip team. The behaviour at the ports
and registers, including the outcome of each collision, is in
``doc/interface.rst``. The Murphi models of the link protocol and the cache
pipeline are described in ``doc/protocol_models.rst``. Each RTL owner keeps a
unit page under ``doc/units/`` (``sata_link.rst``, ``rs_decoder.rst``,
``rs_encoder.rst``, ``formatter.rst``, ``media_seq.rst`` and
``ctl_subsystem.rst`` so far), and the firmware is described in
``doc/firmware.rst``. The findings of the design review and their fixes are in
``doc/design_review.rst``.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 16 36

   * - Unit (module)
     - Region
     - Clock
     - Count per build (dual, single)
     - Job
   * - SATA link and transport (``sata_link``)
     - shell
     - tx75, rx75, core90
     - 1, 1
     - Primitives, scrambler, CRC, flow control, FIS assembly and parsing,
       command queue, recovery sequencer and recovery epoch
   * - Queued DMA engine (``dma_engine``)
     - variant
     - core90
     - 1, 1
     - Mailbox, tag table, scatter lists, DMA Setup, Data FIS, HOLD credit,
       Set Device Bits, NCQ error state
   * - Banked sector buffer (``sector_buffer``)
     - variant
     - core90
     - 1, 1
     - 64 banks as 32 slots, slot pool, shared write and read buses
   * - SDRAM cache controller (``sdram_cache``)
     - shell
     - core90, sdram125
     - 1, 1
     - SDRAM sequencer and refresh, frame state table, LBA-to-frame map,
       pipeline commands, STAGE and STORE
   * - Media sequencer (``media_seq``)
     - variant
     - core90
     - 2, 1
     - Media jobs, channel serial port, decoder and encoder hand-off
   * - Sector decoder (``rs_decoder``) and encoder (``rs_encoder``)
     - variant
     - core90, nrzN
     - 2, 1
     - Interleaved Reed-Solomon code with its page RAMs
   * - Formatter and channel port (``formatter``)
     - variant
     - nrzN
     - 2, 1
     - NRZ capture and launch, sync mark, sector timing, gates
   * - Control core and register bus (``ctl_subsystem``, ``reg_bridge``,
       ``core_regs``)
     - shell
     - ctl50, core90
     - 1, 1
     - RV32IM core with 32 KiB of RAM, register bus, UART, flash port, event
       queue
   * - Clocking and reset (``clk_rst``)
     - shell
     - all
     - 1, 1
     - Two PLLs, clock monitors, reset bridges

The golden image keeps the link, the cache controller, the control core and the
clocking. Its engine and buffer register windows answer any access with an
error response, and both media windows do the same. In the single build the
second actuator's window answers with an error response and its pins are driven
to their idle levels.

Unit boundaries
---------------

The units meet at a small number of port groups, all in core90 unless stated.
The port lists are in ``rtl/top/hdc_top.sv`` and the shared types in
``rtl/common/hdc_pkg.sv``.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Port group
     - Between
     - Content
   * - Register port
     - ``core_regs`` and each unit
     - One access at a time (valid, write, 16-bit address, data, ack, error)
   * - Event port
     - each unit and ``core_regs``
     - One 32-bit event word per handshake
   * - Host data
     - ``sata_link`` and ``dma_engine``
     - Received Data FIS payload (``h2d_*``, last word carries the CRC verdict
       in ``h2d_good``) and FISes to transmit (``d2h_*``, with ``d2h_done``
       and ``d2h_ok`` reporting the link's end of the FIS)
   * - Recovery
     - ``sata_link`` and ``dma_engine``
     - ``abort_req``, ``abort_done`` and the 4-bit ``epoch``
   * - Slot pool
     - three allocators and ``sector_buffer``
     - Allocate request and grant with the slot number, release with the slot
       number
   * - Write bus and read bus
     - four writers, four readers and ``sector_buffer``
     - Request, slot, word address (0 to 513), data, grant. Read data follows
       a grant by 3 cycles.
   * - Cache commands
     - engine, media sequencer 0 and 1 and ``sdram_cache``
     - ``cache_cmd_t`` request and ``cache_rsp_t`` response
   * - Decoder and encoder hand-off
     - ``media_seq`` and the code unit
     - Destination slot and LBA for the next decoded page, sector status, source
       slot for the next encoded page
   * - Formatter commands
     - ``media_seq`` and ``formatter``
     - ``format_cmd_t`` commands and ``format_sts_t`` status across the
       core90 and nrzN boundary
   * - Pages
     - ``formatter`` and the code unit, in nrzN
     - Byte-wide decoder page writes with a commit, byte-wide encoder page
       reads with a release


Board ports
-----------

The ports below are in the pin file of all three builds. Directions are seen
from the FPGA.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Use
   * - ``osc_clk``
     - in
     - 1
     - 25 MHz oscillator on the PLL input pin of the upper-left corner
   * - ``phy_tx_clk``
     - in
     - 1
     - PHY transmit word clock, 75 MHz, PCLK pin
   * - ``phy_tx_data``, ``phy_tx_k``
     - out
     - 16, 2
     - Transmit word and K flags, launched on ``phy_tx_clk``
   * - ``phy_rx_clk``
     - in
     - 1
     - PHY recovered clock, 75 MHz nominal, PCLK pin
   * - ``phy_rx_data``, ``phy_rx_k``
     - in
     - 16, 2
     - Received word and K flags, captured on ``phy_rx_clk``
   * - ``phy_reset_n``
     - out
     - 1
     - PHY reset, asserted low
   * - ``phy_ready``
     - in
     - 1
     - PHY reports the line up and word-aligned
   * - ``phy_comreset``, ``phy_comwake``
     - in
     - 1, 1
     - Out-of-band signals detected by the PHY
   * - ``phy_rx_idle``
     - in
     - 1
     - Electrical idle on the receive pair
   * - ``phy_send_cominit``, ``phy_send_comwake``
     - out
     - 1, 1
     - Requests for the PHY to send COMINIT or COMWAKE
   * - ``uart_rx``, ``uart_tx``
     - in, out
     - 1, 1
     - Manufacturing UART
   * - ``chN_nrz_clk``
     - in
     - 1
     - Channel N NRZ clock, 80 MHz, PCLK pin
   * - ``chN_nrz_rd``, ``chN_nrz_wr``
     - in, out
     - 8, 8
     - NRZ read and write bytes
   * - ``chN_read_gate``, ``chN_write_gate``
     - out
     - 1, 1
     - Channel gates
   * - ``chN_sector_pulse``, ``chN_index_pulse``
     - in
     - 1, 1
     - Servo sector and index pulses
   * - ``chN_ready``, ``chN_fault``
     - in
     - 1, 1
     - Channel status
   * - ``chN_reset_n``
     - out
     - 1
     - Channel reset, asserted low
   * - ``chN_ser_clk``, ``chN_ser_cs_n``, ``chN_ser_mosi``, ``chN_ser_miso``
     - out, out, out, in
     - 1 each
     - Channel serial port (set-up and seeks)
   * - ``sd_clk``
     - out
     - 1
     - SDRAM clock, forwarded through an ODDRX1F from PLL_B CLKOS
   * - ``sd_cke``, ``sd_cs_n``, ``sd_ras_n``, ``sd_cas_n``, ``sd_we_n``
     - out
     - 1 each
     - SDRAM command
   * - ``sd_ba``, ``sd_a``, ``sd_dqm``
     - out
     - 2, 13, 4
     - SDRAM bank, address and byte masks
   * - ``sd_dq``
     - inout
     - 32
     - SDRAM data
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``, ``flash_wp_n``,
       ``flash_hold_n``
     - out, out, in, out, out
     - 1 each
     - Configuration flash. Its clock is the configuration clock pin, driven
       through USRMCLK after configuration.

N is 0 or 1. The 166 ports are placed as described under Pin and bank plan.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 12 34 42

   * - Domain
     - Frequency
     - Source
     - Use
   * - ctl50
     - 50 MHz
     - PLL_A CLKOS
     - Control core, register bus, UART, flash port, clock monitors
   * - core90
     - 90 MHz
     - PLL_A CLKOP
     - Engine, buffer, codes, media sequencers, transport, cache front end
   * - sdram125
     - 125 MHz
     - PLL_B CLKOP
     - SDRAM sequencer and all SDRAM pad registers, frame state table
   * - sdram125 shifted
     - 125 MHz
     - PLL_B CLKOS
     - Drives only the ODDRX1F that forwards ``sd_clk``
   * - tx75
     - 75 MHz
     - ``phy_tx_clk`` on a PCLK pin
     - Link state machine and transmit path
   * - rx75
     - 75 MHz nominal
     - ``phy_rx_clk`` on a PCLK pin
     - Receive front end. Drifts up to 350 ppm against tx75, with 0.5 %
       down-spread, and can stop.
   * - nrz0, nrz1
     - 80 MHz
     - ``ch0_nrz_clk``, ``ch1_nrz_clk`` on PCLK pins
     - Formatter N and the nrzN side of its pages

All domains are asynchronous to each other. The two PLL_B outputs are the only
related pair, and the shifted one clocks nothing but the forwarded SDRAM clock.

PLL settings
------------

Both PLLs are EHXPLLL primitives fed from ``osc_clk`` with feedback from CLKOP.
The output frequency is f(out) = f(in) x CLKFB_DIV / CLKI_DIV, the VCO runs at
f(out) x CLKOP_DIV, and each output divides the VCO by its divider. One
CPHASE step delays an output by one VCO period and one FPHASE step by an eighth
of it. Only the difference between the CLKOS and CLKOP settings matters here.
Both outputs start from CLKOP_DIV / 2 rounded down, the base that the Trellis
PLL calculator writes, and the SDRAM shift is added to CLKOS.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Setting
     - PLL_A
     - PLL_B
   * - CLKI_DIV
     - 5
     - 1
   * - CLKFB_DIV
     - 18
     - 5
   * - CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE
     - 5, 2, 0
     - 6, 3, 0
   * - CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE
     - 9, 2, 0
     - 6, 6, 0
   * - FEEDBK_PATH
     - CLKOP
     - CLKOP
   * - Phase detector frequency
     - 5 MHz
     - 25 MHz
   * - VCO frequency
     - 450 MHz
     - 750 MHz
   * - CLKOP, CLKOS
     - 90 MHz, 50 MHz
     - 125 MHz, 125 MHz
   * - CLKOS phase against CLKOP
     - not used
     - 24 eighths of a VCO period (``SDRAM_SHIFT_STEPS``), 4.0 ns or 180
       degrees

The ECP5 and ECP5-5G Family Data Sheet (section sysCLOCK PLL Timing) allows an
input of 8 to 400 MHz, a phase detector input of 3.125 to 400 MHz, a VCO of 400
to 800 MHz and outputs of 3.125 to 400 MHz. Both PLLs are inside all four
ranges. PLL_A runs its phase detector at 5 MHz because 90/25 reduces to 18/5,
so with CLKOP feedback CLKI_DIV must be a multiple of 5. PLL_B's phase can be
stepped by 1.333 ns (CPHASE) and 167 ps (FPHASE), and DELAYF on the data inputs
trims the read capture further.

SDRAM clock phase
-----------------

All SDRAM pad registers are clocked by CLKOP inside their IOLOGIC, because an
ECP5 IOLOGIC has one clock. The phase is applied to the forwarded clock
instead. The setting of 180 degrees comes from the budget below. Figures
marked (assumed) are taken for a typical 512 Mbit x32 CL3 part and for the
board, and must be replaced by the chosen part's data sheet and the board
layout before release.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - tIS, tIH at the SDRAM (assumed)
     - 1.5 ns, 0.8 ns
   * - tAC at CL3, tOH (assumed)
     - 5.4 ns, 2.5 ns
   * - Skew between ``sd_clk`` and any command or address pin at the
       SDRAM (assumed)
     - 0.2 ns
   * - Round trip from a CLKOP edge through the ``sd_clk`` pad, the board
       and back to a data input register, excluding the 180 degree shift
       (assumed)
     - 4.0 ns
   * - Command and address setup margin at the SDRAM
     - 4.0 - 1.5 - 0.2 = 2.3 ns
   * - Command and address hold margin at the SDRAM
     - 8.0 - 4.0 - 0.8 - 0.2 = 3.0 ns
   * - Read data valid window at the FPGA register, after the CLKOP edge that
       launched the SDRAM clock edge from which tAC is counted
     - 4.0 + 4.0 + 5.4 = 13.4 ns to 4.0 + 4.0 + 8.0 + 2.5 = 18.5 ns
   * - Capture edge and its position in the window
     - 16.0 ns, 2.6 ns after the start and 2.5 ns before the end

Commands and addresses see the SDRAM clock in the middle of their bit period,
because both leave through identical IOLOGIC output registers and the clock is
half a period late. Read data is captured two CLKOP cycles after the edge that
launched the SDRAM clock edge from which tAC is counted, which is the edge CL -
1 cycles after the READ. The sequencer therefore captures read data CL + 1
cycles after the CLKOP edge that launches the READ. If the measured round trip
differs from 4.0 ns, adjust DELAYF first and CLKOS_FPHASE second, and keep the
command margins above 1 ns.

PHY and channel port timing
---------------------------

The PHY words and the channels' NRZ bytes are source-clocked. The PHY drives
``phy_rx_clk`` with the received words and ``phy_tx_clk`` for the words it
takes, and each channel drives ``chN_nrz_clk`` for its read and write bytes.
Each clock enters on a PCLK pin and reaches the IOLOGIC registers of its
data pins through a DCCA and a global line, while the data pass through the
input or output buffer alone. Every data, K flag and gate register sits in the
IOLOGIC of its pin (``syn_useioff``), which ``tools/check_iologic.py`` and the
formatter's pad test check. nextpnr times no pad, so the budget below is the
only check of these ports.

The FPGA figures are from the Project Trellis timing database for speed grade
8 (PIO LVCMOS18, IOLOGIC IREG and OREG), which nextpnr uses. That database has
no delay for a clock from a PCLK pin through a DCCA to an IOLOGIC register,
so the insertion is assumed, and it must be checked against the clock to
output and hold figures of the PIO registers in the ECP5 and ECP5-5G Family
Data Sheet (section External Switching Characteristics). Figures marked
(assumed) must be replaced by the chosen PHY's and channel's data sheets and
the board layout before release.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Figure
     - Value
   * - LVCMOS18 input buffer, pad to register
     - 1.145 to 1.237 ns
   * - LVCMOS18 output buffer, register to pad
     - 1.441 to 1.734 ns
   * - IOLOGIC input register setup and hold
     - 0.317 ns, 0.258 ns
   * - IOLOGIC output register clock to output
     - 1.018 ns
   * - Clock insertion from a PCLK pin through its input buffer, a DCCA and
       a global line to an IOLOGIC register (assumed)
     - 2.5 to 4.0 ns
   * - Board delay of each clock and data trace (assumed)
     - 0.2 to 0.6 ns
   * - Clock high time (assumed)
     - 45 to 55 % of the period
   * - PHY receive word and K flags valid after the rising edge of
       ``phy_rx_clk`` at the PHY (assumed)
     - 1.0 to 5.0 ns
   * - PHY setup and hold of ``phy_tx_data`` and ``phy_tx_k`` at the rising
       edge of ``phy_tx_clk`` (assumed)
     - 2.0 ns, 1.0 ns
   * - Channel read byte valid after the rising edge of ``chN_nrz_clk``
       (assumed)
     - 1.0 to 4.0 ns
   * - Channel setup and hold of the write byte and gates at the rising edge
       of ``chN_nrz_clk`` (assumed)
     - 2.0 ns, 1.0 ns

The periods are 13.33 ns for the PHY clocks (75.03 MHz, the fast end of
their tolerance) and 12.5 ns for the NRZ clocks. Times below are counted from
the part's clock edge at its own pin. A received word reaches its register
1.0 + 0.2 + 1.145 = 2.35 ns to 5.0 + 0.6 + 1.237 = 6.84 ns after that edge,
and a read byte 2.35 ns to 4.0 + 0.6 + 1.237 = 5.84 ns after it. The clock
edge reaches the register 0.2 + 2.5 = 2.7 ns to 0.6 + 4.0 = 4.6 ns after it.
An output launched on that edge reaches the part 0.2 + 2.5 + 1.018 + 1.441 +
0.2 = 5.36 ns to 0.6 + 4.0 + 1.018 + 1.734 + 0.6 = 7.95 ns after it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Direction and capture
     - Setup margin
     - Hold margin
   * - PHY receive, rising edge (not used)
     - 2.7 + 13.33 - 6.84 - 0.317 = 8.87 ns
     - 2.35 - 4.6 - 0.258 = -2.51 ns
   * - PHY receive, falling edge (the RTL)
     - 2.7 + 6.00 - 6.84 - 0.317 = 1.54 ns
     - 2.35 - 4.6 + 6.00 - 0.258 = 3.48 ns
   * - Channel read, rising edge (not used)
     - 2.7 + 12.5 - 5.84 - 0.317 = 9.05 ns
     - 2.35 - 4.6 - 0.258 = -2.51 ns
   * - Channel read, falling edge (the RTL)
     - 2.7 + 5.63 - 5.84 - 0.317 = 2.17 ns
     - 2.35 - 4.6 + 5.63 - 0.258 = 3.11 ns
   * - PHY transmit, at the PHY
     - 13.33 - 7.95 - 2.0 = 3.38 ns
     - 5.36 - 1.0 = 4.36 ns
   * - Channel write and gates, at the channel
     - 12.5 - 7.95 - 2.0 = 2.55 ns
     - 5.36 - 1.0 = 4.36 ns

For a falling-edge capture the setup uses the shortest high time (45 % of the
period) and the hold the longest.

A rising-edge capture would miss hold on both inputs. The clock reaches the
register later than the data, so the register could take the word launched
on that same edge. The hold margin would be the part's shortest clock to
output plus 0.49 ns less the clock insertion, which is negative for any
insertion above 1.5 ns, and the clock's own input buffer is 1.1 ns of that.
The RTL therefore samples ``phy_rx_data``, ``phy_rx_k`` and ``chN_nrz_rd`` on
the falling edge in the IOLOGIC (an inverted IOLOGIC clock), and a fabric flop
takes each bit on the next rising edge with no logic between. A DELAYF of
about 3 ns on each input could also cover the hold, but the database gives no
figure for its steps or their spread.

nextpnr reports the falling-edge pad register as a rising-edge source and
allows the path to the fabric flop a whole period, so that path is checked
on the routed build by ``tools/check_half_cycle.py``. It requires a direct
connection and a routed delay within the limit below. Each limit is the
shortest low time less the register's clock to output (0.364 ns) and an
allowance of 0.5 ns (assumed) for the skew between the IOLOGIC and slice taps
of one global line. The slice flop's setup on its data input is zero in the
database. ``tools/check_iologic.py`` checks the inverted clock on the packed
builds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Half-period path
     - Available
     - Limit of the check
   * - PHY receive pad register to ``rx_word``
     - 6.00 - 0.364 - 0.5 = 5.13 ns
     - 4.5 ns
   * - NRZ read pad register to ``rx_byte``
     - 5.63 - 0.364 - 0.5 = 4.76 ns
     - 4.0 ns

The outputs need no change.


Pin and bank plan
=================

The pins are placed by ``tools/pinplan.py`` from the Trellis package database
and written to ``constraints/hdc.lpf``. Treat that file as the record of the
pins and I/O standards, and change the generator rather than the file. The plan
by bank is below, with the counts the generator reports.

.. list-table::
   :header-rows: 1
   :widths: 10 8 9 55 18

   * - Side
     - Bank
     - VCCIO
     - Contents
     - Pins used
   * - Left
     - 7
     - 1.8 V
     - PHY receive data and K flags, ``phy_rx_clk`` on PCLKT7_0, PHY status
       and out-of-band inputs, UART, ``osc_clk`` on the upper-left PLL input
       (ULC_GPLL0T_IN)
     - 26 of 32
   * - Left
     - 6
     - 1.8 V
     - PHY transmit data and K flags, ``phy_tx_clk`` on PCLKT6_0, PHY reset
       and out-of-band requests
     - 22 of 33
   * - Right
     - 2
     - 1.8 V
     - Channel 0, ``ch0_nrz_clk`` on PCLKT2_0
     - 28 of 34
   * - Right
     - 3
     - 1.8 V
     - Channel 1, ``ch1_nrz_clk`` on PCLKT3_0
     - 28 of 33
   * - Top
     - 0, 1
     - 3.3 V
     - SDRAM, 57 signals
     - 27 of 27, 30 of 33
   * - Bottom
     - 8
     - 3.3 V
     - Configuration flash on the configuration SPI pins
     - 5 of 13

The 1.8 V banks use LVCMOS18 and the 3.3 V banks LVCMOS33. In the single build,
channel 1 keeps its pins and drives its outputs to their idle levels (gates and
``ch1_reset_n`` low, serial chip select high).


Resets
======

Each domain has a reset of its own, asserted asynchronously and released two
edges of the domain clock after the cause clears (``reset_bridge``), so a
stopped clock still holds its own domain in reset. A reset of one domain
reaches the logic of another only through a synchronizer (``reset_pair``), so
that domain sees it assert by its third clock edge and release at an edge.
The rule for all ports is that no transfer is accepted while the logic behind
the port is in reset. A crossing FIFO (``async_fifo``) is flushed when either
side resets. Neither side accepts a transfer until both sides are out of
reset and the read side has finished the flush, and the write side sees that
through a synchronizer before it opens. Toggle synchronizers and page
handshakes are reset at both ends together. Each end enters reset within three
edges of its own clock, and neither end leaves it before the other has
entered it. A reset then cannot look like a hand-off. ``tools/rdc_check.py``
checks on each synthesized build that no register takes another domain's
reset except through a synchronizer.

The table gives what a reset of each domain alone does. The frame state table
and the map live in sdram125 and survive a reset of any other domain.

.. list-table::
   :header-rows: 1
   :widths: 11 20 69

   * - Domain
     - Cause
     - Effect when it resets alone
   * - ctl50
     - Power-up and PLL_A lock loss, always together with core90. The
       testbench can force it alone.
     - The core restarts and copies its initialized data from the pristine
       image before ``main``. An access in flight in the bridge completes on
       the core90 side and its answer is discarded. The core90 units keep
       running. The recovery sequencer
       treats the end of the reset as a recovery (cause 3) so that no tag
       outlives the firmware that owned it. The host sees COMINIT and then the
       signature. A ctl50 reset that ends before the first signature is
       ignored, because no tag can be open. Firmware rebuilds its
       view of the cache with READ_STATE, which carries no LBA, so dirty frames
       it has no record of are not written back. This is open.
   * - core90
     - Power-up and PLL_A lock loss, with ctl50. The testbench can force it
       alone.
     - Engine, buffer, media sequencers, code units, transport and the cache
       front end restart. The crossing FIFOs with a core90 end are flushed.
       The cache controller sweeps its frame state table once, one entry per
       sdram125 cycle (16,256 cycles, 130 us), and holds commands until it is
       done. The sweep
       sets filling from host to free, filling from media to error, writing to
       media back to dirty and reader counts to zero, and frees retired
       frames. When core90 leaves reset, the link asks the PHY to send COMINIT
       so that the host resets the link and receives a new signature.
   * - sdram125
     - PLL_B lock loss
     - The SDRAM loses its refresh, so the cache contents are lost. The cache
       front end answers every open and new command with ok clear, so the
       engine fails the tags that use them (reason 8). The cache controller
       rebuilds an empty frame state table and map and raises the cache-lost
       event. Firmware then answers every later command with a device fault
       (status bit DF) until the next power-up. No stale data is served.
   * - tx75
     - ``phy_tx_clk`` stops
     - The link transmit path and link state machine restart. The transmit and
       primitive FIFOs are flushed. The recovery sequencer aborts (cause 2).
       Once the clock is back and the flush has finished, the link requests
       COMINIT and sends the signature when the handshake ends.
   * - rx75
     - ``phy_rx_clk`` stops, seen by its clock monitor
     - The receive front end restarts. The receive and primitive FIFOs are
       flushed. The recovery sequencer aborts (cause 1). Once the clock is
       back and the flush has finished, the link requests COMINIT and sends
       the signature when the handshake ends. A receive clock that has not
       run since power-up is no loss, and the link starts when it first runs.
   * - nrzN
     - ``chN_nrz_clk`` stops
     - Formatter N restarts and its page hand-offs reset at both ends. A media
       job in progress ends with status aborted. A cut fill leaves its frame in
       the error state, and a cut media write leaves its frame dirty to be
       written again. Further jobs end with status not-ready until the clock is
       back and firmware sets the position again. The host side continues.

A clock monitor in ctl50 (``clock_monitor``) watches each external clock (tx75,
rx75, nrz0 and nrz1). The PLL domains are covered by their lock signals. The
monitored clock drives a divide-by-16 counter whose top bit changes every 8 of
its cycles. The monitor reports the clock stopped after 100 ctl50 cycles (2 us)
without a change, and running again after 16 changes. A glitching clock
therefore does not release its domain. A stopped clock holds its domain in
reset. For rx75 at its slowest (74.6 MHz) a change comes every 0.11 us, and a
stopped clock is reported within 0.11 + 2.02 + 0.04 = 2.2 us, inside the
specification's 5 us.

Power-up holds ctl50, core90 and sdram125 in reset for 1,024 oscillator cycles
after configuration, and then until each PLL locks.


Clock crossings
===============

The crossings below use the common cells in ``rtl/common``:
``cdc_sync`` (two flops), ``toggle_sync`` (a toggle through ``cdc_sync``),
``async_fifo`` (Gray pointers through ``cdc_sync``, with the flush handshake)
and ``reset_bridge``. nextpnr takes no false-path or maximum-delay constraint,
so the project's CDC check (``tools/cdc_check.py``) reads the routed design.
It fails if the routed delay into the first flop of any synchronizer, or of any
Gray pointer bit, reaches the bound in the table, which is the period of the
faster clock of the pair. Bundled data held stable by a synchronized handshake
(the register bridge's request and response fields) is listed with its reason
in ``constraints/cdc_waivers.txt`` and held to the same bound. Any
other path between two clocks fails the check.

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - Crossing
     - Mechanism
     - From, to
     - Bound
   * - Received FIS dwords
     - ``async_fifo`` 512 x 36, one EBR (data, SOF, EOF, CRC verdict)
     - rx75, core90
     - 11.1 ns
   * - FIS dwords to transmit
     - ``async_fifo`` 512 x 36, one EBR. Its read-side level is the transmit
       credit.
     - core90, tx75
     - 11.1 ns
   * - Outcome of each transmitted FIS
     - ``async_fifo`` 8 x 4 in LUT RAM
     - tx75, core90
     - 11.1 ns
   * - PHY ready, HOLD request, link open
     - ``cdc_sync``, 3 bits
     - core90 and rx75, tx75
     - 11.1 and 13.3 ns
   * - Received primitives
     - ``async_fifo`` 16 x 8 in LUT RAM (primitive changes, EOF, CRC verdict)
     - rx75, tx75
     - 13.3 ns
   * - Abort and flush requests, acknowledges
     - ``cdc_sync`` four-phase handshake
     - core90, tx75 and rx75 both ways
     - 11.1 ns
   * - Register accesses
     - ``reg_bridge`` four-phase handshake with bundled address and data
     - ctl50, core90 both ways
     - 11.1 ns
   * - Cache commands and responses
     - ``async_fifo`` in LUT RAM, 16 deep each way
     - core90, sdram125 both ways
     - 8.0 ns
   * - STORE and STAGE data
     - ``async_fifo`` 32 x 64 in LUT RAM, one each way
     - core90, sdram125 both ways
     - 8.0 ns
   * - Decoder pages
     - Dual-clock EBR page RAM, ownership by ``toggle_sync`` each way
     - nrzN, core90
     - 11.1 ns
   * - Encoder pages
     - Dual-clock EBR page RAM, ownership by ``toggle_sync`` each way
     - core90, nrzN
     - 11.1 ns
   * - Formatter commands and status
     - ``async_fifo`` 8 deep each way, in LUT RAM
     - core90, nrzN both ways
     - 11.1 ns
   * - Clock monitors
     - Divided toggle through ``cdc_sync``
     - each domain, ctl50
     - Period of the monitored clock (8.0 to 13.3 ns)
   * - Clock status and lock
     - ``cdc_sync``
     - PLL lock pins, ctl50
     - 20 ns
   * - ``rx_clock_lost`` to the link
     - ``cdc_sync``
     - ctl50, core90
     - 11.1 ns
   * - nrzN reset state to the media sequencer and the decoder
     - ``cdc_sync``
     - nrzN, core90
     - 11.1 ns
   * - Asynchronous pins (``phy_ready``, ``phy_comreset``, ``phy_comwake``,
       ``phy_rx_idle``, ``chN_ready``, ``chN_fault``, ``chN_sector_pulse``,
       ``chN_index_pulse``, ``uart_rx``)
     - ``cdc_sync`` in the receiving domain
     - pin, receiving domain
     - none (no source clock)
   * - Resets
     - ``reset_bridge`` for the own domain, asynchronous assertion, release
       two edges later; ``reset_pair`` through ``cdc_sync`` for another domain
     - any, own domain
     - none (asynchronous reset input)

The frame state table (16,384 entries of 9 bits) fills the cache controller's
8 EBRs, and its crossing FIFOs are in LUT RAM. The SDRAM sequencer moves data in
bursts of 8 words and starts a burst only when the STORE FIFO holds its 8 words
or the STAGE FIFO has room for 8 words plus the read latency. A row burst can
therefore pause for the buffer bus without overflowing or running dry.


Sector format and code (Frozen)
===============================

This section is frozen. A change to it needs a new review and a new release of
the bit-exact model, the code units and the formatter together.

Sector and payload
------------------

A logical and a physical sector hold 4,096 data bytes. Host byte k of a sector
is payload byte k. SATA dword d of a sector carries payload bytes 4d to 4d+3
little-endian, with byte 4d in bits 7:0.

The protected payload is 4,104 bytes:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Payload bytes
     - Content
   * - 0 to 4,095
     - Data
   * - 4,096 to 4,099
     - LBA tag, LBA[31:0] little-endian
   * - 4,100 to 4,103
     - Guard field, all zero until the guard CRC release

Code
----

The code is 19 interleaves, each RS(248,216) over GF(2^8) with t = 16,
shortened from RS(255,223).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Definition
   * - Field
     - GF(2^8) with primitive polynomial p(x) = x^8 + x^4 + x^3 + x^2 + 1
       (0x11D), primitive element alpha = 0x02
   * - Generator
     - g(x) = product over i = 0 to 31 of (x - alpha^i), first consecutive
       root alpha^0 (fcr = 0)
   * - Syndromes
     - S_i = r(alpha^i) for i = 0 to 31
   * - Codeword stream
     - 4,712 bytes. Stream byte i belongs to interleave j = i mod 19 as symbol
       m = i div 19, with m from 0 to 247.
   * - Symbol order
     - Symbol m of interleave j is the coefficient of x^(247-m) of that
       interleave's codeword polynomial. The first symbol on media has the
       highest degree.
   * - Data and parity
     - Stream bytes 0 to 4,103 are the payload in order, so m = 0 to 215 are
       data in every interleave. Stream bytes 4,104 to 4,711 are parity,
       m = 216 to 247, the remainder of x^32 d(x) mod g(x), highest degree
       first.
   * - Burst
     - Any burst of up to 19 x 16 = 304 bytes is correctable.

On media
--------

After the channel's own preamble, a sector is written as below. It takes 4,720
bytes, or 59 us at 80 MB/s.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bytes
     - Content
   * - Sync mark
     - 4
     - 0x1A 0xCF 0xFC 0x1D, first byte first
   * - Codeword stream
     - 4,712
     - Stream bytes 0 to 4,711 in order
   * - Pad
     - 4
     - 0x00

The read side searches the sync mark at byte alignment and accepts it when at
most 3 of its 32 bits differ.

Decoding
--------

Each interleave is decoded by syndromes, the key equation by the reformulated
inversionless Berlekamp-Massey algorithm (RiBM) with 3t + 1 = 49 processing
elements and 2t = 32 iterations, a Chien search over the 248 valid positions,
and Forney's formula for the error values.

An interleave fails (uncorrectable) when any of these holds:

* the error locator degree exceeds t,
* the number of Chien roots found in the 248 valid positions differs from the
  locator degree, which includes roots that fall in the 7 shortened positions,
* a Forney denominator is zero.

The locator degree in these rules is the register length L = t - k/2 that the
solver holds after its 32 iterations (k being its final step counter), not the
index of the highest non-zero locator coefficient. The two differ for some
words beyond t, and only L keeps every delivered interleave a codeword: on the
reduced code RS(248,242) the highest-coefficient reading let 3,546 of 2,000,000
random words through as non-codewords, L let none (runs/code-model/rates.md).

A sector is uncorrectable when any interleave fails. It is rejected (LBA
mismatch) when the corrected LBA tag differs from the expected LBA[31:0]. When
a sector is uncorrectable, no correction is applied to any interleave, and the
sector is delivered uncorrected with status uncorrectable.

The per-sector decode status holds the corrected symbol count (sum over the
interleaves, 0 to 304), the worst interleave count (0 to 16), the
uncorrectable flag and the LBA mismatch flag. When a sector is uncorrectable, both
counts are zero and the LBA mismatch flag compares the uncorrected LBA tag.
The vectors in ``tests/cases/code`` follow these rules.


Buffer slots and side records
=============================

The buffer has 64 banks, each one EBR used as 512 x 32. Slot s is banks 2s and
2s+1 side by side, 512 words of 64 bits. Word w of a slot holds payload bytes
8w to 8w+7 little-endian, with byte 8w in bits 7:0. Bank 2s holds dword 2w
and bank 2s+1 holds dword 2w+1. Each slot also holds a 16-byte side record at
word addresses 512 and 513.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Word
     - Bits
     - Field
   * - 512
     - 47:0
     - LBA of the sector. After a decode, bits 31:0 hold the LBA tag as
       delivered, which differs from the expected LBA when the LBA mismatch
       bit is set.
   * - 512
     - 56:48
     - Corrected symbol count, 0 to 304
   * - 512
     - 57
     - Uncorrectable
   * - 512
     - 58
     - LBA mismatch
   * - 512
     - 59
     - No sync mark found
   * - 512
     - 60
     - Media fault (channel fault or formatter abort)
   * - 512
     - 63:61
     - Reserved, zero
   * - 513
     - 31:0
     - Guard field, payload bytes 4,100 to 4,103
   * - 513
     - 36:32
     - Worst interleave count, 0 to 16
   * - 513
     - 63:37
     - Reserved, zero

Bits 63:48 of word 512 are the 16-bit status that the decoder reports on
``done_status`` (bit k of ``done_status`` is bit 48 + k of word 512). The worst
interleave count does not fit in that status. The decoder writes it into
word 513 of the slot itself. The LBA tag
of the payload is not stored separately. The encoder forms payload bytes 4,096
to 4,103 from bits 31:0 of word 512 and bits 31:0 of word 513.

A slot has one writer and one reader at a time. A reader can follow its writer
through a slot, because writers use port A and readers port B.


SDRAM layout
============

The SDRAM is 512 Mbit x32 with 4 banks, 8,192 rows and 512 columns, run at CL3
and 125 MHz. A frame is 4 KiB. Frame f occupies row f[13:1] in two banks,
bank 2 f[0] for its first 2 KiB and bank 2 f[0] + 1 for its second, so
consecutive frames alternate bank pairs. Within a frame, byte offset b is at
column b[10:2] of the bank chosen by b[11].

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Frames
     - Count
     - Content
   * - 0 to 16,255
     - 16,256
     - Sectors, one per frame, payload bytes 0 to 4,095
   * - 16,256 to 16,319
     - 64
     - Side records, 16 bytes per sector frame. The record of frame f is at
       byte 16 f of this area, in the layout of slot words 512 and 513.
   * - 16,320 to 16,383
     - 64
     - LBA-to-frame map, 32,768 entries of 8 bytes

Map
---

The map is a hashed table with linear probing. It holds one entry per
mapped frame, at most 16,256, and is therefore at most 49.6 % full.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 47:0
     - LBA
   * - 61:48
     - Frame
   * - 62
     - Held. Set while a frame that this entry superseded is still being
       written to media, cleared by that frame's WB_DONE.
   * - 63
     - Valid

The home entry of an LBA is h(LBA) = (LBA(x) x^15) mod (x^15 + x + 1), taking
the 48 LBA bits as a polynomial over GF(2) with bit 0 as the constant term.
The result is a 15-bit entry number. This hash is linear. Any two LBAs that
differ only in their low 15 bits have different home entries, and a sequential
run of LBAs does not form one long cluster. A lookup reads entries h, h + 1,
and so on (modulo 32,768) until it finds the LBA or an invalid entry. An entry
is removed by backward shift, which leaves no tombstones. The cache
controller reads 8 entries (64 bytes) per SDRAM access. At 50 % load, linear
probing needs 1.5 entries on average for a hit and 2.5 for a miss. A lookup
reads at most 256 entries from the LBA's home, so 256 LBAs of one home fit.
When none of them holds the LBA or is empty, the pipeline step stops with a
map fault and raises the map-fault event, and firmware then reports a device
fault. With the hash above this needs an adversarial LBA pattern and does not
occur with host traffic.

Frame states
------------

Each frame has a 3-bit state and a 6-bit reader count in the frame state table
(EBR, sdram125). The encoding is ``frame_state_t`` in the package.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 60

   * - Code
     - State
     - Mapped
     - Meaning
   * - 0
     - free
     - no
     - Allocatable
   * - 1
     - filling from host
     - no
     - Receiving a write. Becomes visible only by COMMIT.
   * - 2
     - filling from media
     - yes, until superseded
     - Receiving a media read. STAGE answers not-ready.
   * - 3
     - valid
     - yes
     - Clean copy of media
   * - 4
     - dirty
     - yes
     - Newer than media
   * - 5
     - writing to media
     - yes, until superseded
     - Write-back in progress
   * - 6
     - error
     - yes, until superseded
     - Fill failed. STAGE answers not-ready. Superseded while readers hold
       it, it stays in error until an EVICT after the last UNPIN.
   * - 7
     - retired
     - no
     - Superseded or dropped while readers held it. Readable by them, not
       allocatable, freed when the reader count returns to zero.

The transitions for each command are listed in ``doc/interface.rst``.


Registers
=========

The control core and the UART manufacturing port are the two masters of the
register bus in ctl50. The bus arbitrates round-robin and carries one access at
a time. Addresses are byte addresses of 32-bit registers, and all accesses are
full words.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Base
     - Size
     - Content
   * - 0x0000_0000
     - 32 KiB
     - Core RAM (code and data, core only)
   * - 0x1000_0000
     - 4 KiB
     - ctl50 registers
   * - 0x2000_0000
     - 1 MiB
     - core90 window through ``reg_bridge``. Address bits 19:16 select the
       region, bits 15:0 the register.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Region
     - Base
     - Unit
   * - 0
     - 0x2000_0000
     - Link, transport, command queue, recovery
   * - 1
     - 0x2001_0000
     - Engine and mailbox
   * - 2
     - 0x2002_0000
     - Buffer
   * - 3
     - 0x2003_0000
     - Cache controller
   * - 4
     - 0x2004_0000
     - Media sequencer 0
   * - 5
     - 0x2005_0000
     - Media sequencer 1
   * - 6
     - 0x2006_0000
     - System (``core_regs``): event queue, epoch

Access codes are RO (read-only), WO (write-only), RW (read and write), RW1C
(write one to clear), RW1S (write one to set) and RWC (any write clears). An
access to an unmapped address, a write to a read-only register, a read of a
write-only register and a write to a full queue end with an error response and
change nothing. A read of an empty queue returns that queue's empty word.
Accesses through the bridge time out after 256 ctl50 cycles with an error
response, and an access to a domain in reset or with a stopped clock ends the
same way. The core takes an error response as a load or store access fault.

ctl50 registers
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - SYSTEM_ID
     - RO
     - 4844_4350h in the primary builds, 4844_4347h in the golden image
   * - 0x004
     - CLOCK_STATUS
     - RO
     - ``clock_status`` of ``clk_rst``: [0] PLL_A locked, [1] PLL_B locked,
       [3:2] zero, [4] tx75 stopped, [5] rx75 stopped, [6] nrz0 stopped, [7]
       nrz1 stopped, [31:8] zero
   * - 0x008
     - CLOCK_LOST
     - RW1C
     - Bits as in CLOCK_STATUS [7:4], set when the clock is reported stopped,
       and [1] set when PLL_B loses lock
   * - 0x00C
     - MICROSECONDS
     - RO
     - Free-running microsecond count
   * - 0x010
     - CYCLE_LOW
     - RO
     - Bits 31:0 of a free-running 64-bit ctl50 cycle count. A read latches
       bits 63:32 for CYCLE_HIGH.
   * - 0x014
     - CYCLE_HIGH
     - RO
     - Bits 63:32 latched by the last read of CYCLE_LOW
   * - 0x018
     - MILLISECONDS
     - RO
     - Free-running millisecond count
   * - 0x020
     - IRQ_PENDING
     - RO
     - [2] UART access in progress, other bits zero
   * - 0x024
     - IRQ_ENABLE
     - RW
     - [2:0] enables for IRQ_PENDING
   * - 0x030, 0x034
     - SCRATCH0, SCRATCH1
     - RW
     - No effect, for bus tests
   * - 0x038
     - CORE_HOLD
     - RW
     - [0] holds the control core in reset, so that the UART can use the
       flash port alone. Clearing it restarts the firmware.
   * - 0x03C
     - PROTECT
     - RW
     - [14:2] byte address limit below which the core's stores to its RAM are
       refused, which keeps the pristine image of initialized data
   * - 0x040
     - FLASH_CONTROL
     - RW
     - [0] chip select asserted, [1] write protect released, [11:8] clock
       divider n (flash clock = 50 MHz / (2 n + 2))
   * - 0x044
     - FLASH_DATA
     - RW
     - A write of [7:0] shifts one byte out and one in. A read returns the
       last byte in [7:0] and busy in [31]. A write to either flash register
       while a byte is shifting is refused with an error.

The flash divider resets to 3 (6.25 MHz).

Region 0, link
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - LINK_STATUS
     - RO
     - [0] PHY ready, [1] link up (SYNC received), [2] signature sent, [3]
       transmit FIFO flushing, [4] receive FIFO flushing, [7:5] reserved,
       [11:8] recovery epoch, [12] recovery in progress
   * - 0x04
     - COMMAND
     - RO
     - Pops the next word of the command queue. Reads 0 when it is empty.
   * - 0x08
     - COMMAND_LEVEL
     - RO
     - [9:0] words in the command queue
   * - 0x10
     - CRC_ERRORS
     - RWC
     - [15:0] received FISes with a bad CRC, saturating
   * - 0x14
     - RERR_SENT, RERR_RECEIVED
     - RWC
     - [15:0] R_ERR sent, [31:16] R_ERR received, saturating
   * - 0x18
     - RECOVERY_CAUSE
     - RO
     - [2:0] cause of the last abort (0 COMRESET, 1 receive clock lost, 2
       transmit clock lost, 3 control reset, 4 PHY ready lost while the line
       was up), [31:8] reserved
   * - 0x1C
     - RECOVERY_TIME
     - RO
     - core90 cycles from detection to the last frame release of the last
       abort, saturating at 2^32 - 1
   * - 0x20
     - SIGNATURE_TIME
     - RO
     - core90 cycles from the later of detection and the end of the
       out-of-band handshake to the SOF of the signature FIS
   * - 0x24
     - PHY_STATUS
     - RO
     - [0] ``phy_rx_idle``, [3:1] out-of-band state
   * - 0x40
     - FIS_DATA
     - WO
     - Appends one dword to the firmware FIS buffer (512 dwords)
   * - 0x44
     - FIS_SEND
     - WO
     - Queues the buffered FIS for transmission. The link adds SOF, CRC and
       EOF.
   * - 0x48
     - FIS_STATUS
     - RO
     - [9:0] dwords buffered, [16] sending, [17] done, [19:18] result (0 R_OK,
       1 R_ERR, 2 aborted, 3 DMAT), [20] buffer broken

A FIS that the host ends with SYNC is dropped and counted in CRC_ERRORS and
RERR_SENT, although it has no CRC and no R_ERR goes out for it.

FIS_DATA and FIS_SEND answer with an error while a FIS is being sent, while
recovery runs, when the buffer is full (FIS_DATA) or empty (FIS_SEND).
Recovery empties the buffer and the command queue. A FIS never leaves with a
dword missing: a refused FIS_DATA write, or a recovery that empties a FIS
still being written, marks the buffer broken. FIS_DATA and FIS_SEND then
answer with an error until the next FIS_SEND, which empties the buffer and
clears the mark. Firmware that sees an error while it writes a FIS must
therefore still write FIS_SEND before it starts the next FIS.

Region 1, engine
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - CONFIG
     - RW
     - [0] Auto-Activate enabled, [1] non-zero buffer offsets enabled, [2]
       Set Device Bits enabled (reset value 1)
   * - 0x04
     - READ_START
     - RW
     - [2:0] staged frames needed before a read piece's DMA Setup, 1 to 5
       (reset value 4)
   * - 0x08
     - PIECE
     - RW
     - [15:0] read piece size in sectors when non-zero buffer offsets are
       enabled (reset value 16)
   * - 0x0C
     - STAGE_RETRY
     - RW
     - [15:0] core90 cycles before a STAGE answered not-ready is sent again
       (reset value 256)
   * - 0x10
     - MAILBOX
     - WO
     - Pushes one mailbox word
   * - 0x14
     - MAILBOX_FREE
     - RO
     - [9:0] free words (depth 512)
   * - 0x18
     - COMMAND
     - WO
     - [0] abort all open tags, for the NCQ error path
   * - 0x1C
     - STATUS
     - RO
     - [0] recovery abort running, [1] ``abort_done``, [2] abort of all tags
       running, [11:8] epoch, [20:16] slots held
   * - 0x20
     - OPEN
     - RO
     - Bit per open tag
   * - 0x24
     - PENDING
     - RW1C
     - Bit per tag completed and not yet sent in a Set Device Bits FIS
   * - 0x28
     - THROUGH_WAIT
     - RO
     - Bit per write-through tag waiting for COMPLETE_TAG
   * - 0x2C
     - RELEASE_ERRORS
     - RO
     - [15:0] UNPIN or DISCARD commands the cache refused
   * - 0x30
     - COMMITS
     - RO
     - Frames committed since reset
   * - 0x34
     - SENT
     - RO
     - Frames sent to the host since reset
   * - 0x100 + 4 t
     - TAG_STATUS
     - RO
     - Tag t: [6:0] frames in its extents, [12:8] extents in its ring,
       [19:16] last reason, [20] open, [21] write, [22] write-through, [23]
       assigned to a context, [24] failing, [25] waiting for COMPLETE_TAG

The engine has three read contexts and one write context. Each read context
stages at most 6 frames ahead, so 18 slots serve reads and 4 serve the write.

Region 2, buffer
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - SLOTS_FREE
     - RO
     - Bit per free slot
   * - 0x04
     - SLOTS_HELD
     - RO
     - [4:0] held by the engine, [10:8] by media sequencer 0, [14:12] by media
       sequencer 1
   * - 0x08
     - ACCESS_ADDRESS
     - RW
     - [14:10] slot, [9:0] word (0 to 513)
   * - 0x0C
     - ACCESS_LOW
     - RW
     - Bits 31:0 of the addressed word. A read fetches the word and holds bits
       63:32 for ACCESS_HIGH.
   * - 0x10
     - ACCESS_HIGH
     - RW
     - Bits 63:32. A write writes the whole word with ACCESS_LOW.
   * - 0x14
     - OWNERSHIP
     - RW1C
     - First ownership fault: [0] write by a client that is not the slot's
       writer, [1] read by a client that is not its reader, [2] access to a
       free slot, [3] word beyond 513, [4] release by a client that does not
       hold the slot, [12:8] slot, [18:16] client ([18] set for the read bus)

The access port is meant for manufacturing and debug and bypasses slot
ownership. It takes a bus cycle when no client requests, or after waiting 8
cycles, so a register access answers within 16 cycles. The first client to
write a slot after its allocation becomes its writer and the first to read it
its reader, until the slot is released. A release by a client that does not
hold the slot is ignored and recorded in OWNERSHIP.

Region 3, cache
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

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
     - [3:0] operation (``cache_op_t``), [4] flag, [11:8] epoch, [29:16]
       frame. A write issues the command with the LBA registers.
   * - 0x0C
     - RESPONSE
     - RO
     - Pops one response: [3:0] operation, [4] ok, [7:5] state, [13:8] reader
       count, [29:16] frame
   * - 0x10
     - RESPONSE_LEVEL
     - RO
     - [4:0] responses waiting (depth 16)
   * - 0x14
     - FRAMES_FREE
     - RO
     - [14:0] free frames
   * - 0x18
     - FRAMES_DIRTY
     - RO
     - [14:0] dirty frames
   * - 0x1C
     - FREE_LOW
     - RW
     - [14:0] free-frame level under which the free-low event is raised
       (reset value 256)
   * - 0x20
     - STATUS
     - RO
     - [0] sdram125 side running, [1] sdram125 side lost

The empty word of RESPONSE is 8000_0000h. COMMAND answers with an error while
a firmware command is waiting or 16 answers are owed. A firmware command with
an old epoch, and any STAGE or STORE from firmware, is answered at once with
ok clear.

Regions 4 and 5, media
----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - JOB
     - WO
     - Pushes one media job word
   * - 0x04
     - JOB_SPACE
     - RO
     - [5:0] free words (depth 48, 16 jobs)
   * - 0x08
     - POSITION_LOW
     - RW
     - LBA[31:0] under the next sector pulse
   * - 0x0C
     - POSITION_HIGH
     - RW
     - [15:0] LBA[47:32]. A write sends the position to the formatter.
   * - 0x10
     - MEDIA_STATUS
     - RO
     - [0] channel ready, [1] channel fault, [2] formatter out of reset, [3]
       job running, [7:4] jobs queued
   * - 0x14
     - SERIAL_COMMAND
     - RW
     - [31] write, [30:24] channel register, [15:0] data. A write starts one
       serial transfer.
   * - 0x18
     - SERIAL_STATUS
     - RO
     - [31] busy, [15:0] data read by the last transfer
   * - 0x1C
     - CHANNEL_CONTROL
     - RW
     - [0] ``chN_reset_n`` released, [15:8] serial clock divider n (serial
       clock = 90 MHz / (2 n + 2))
   * - 0x20
     - LAST_STATUS
     - RO
     - Status of the last sector decoded, in the layout of bits 63:48 of side
       word 512

Region 6, system
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - EVENT_COUNT
     - RO
     - [9:0] events waiting (depth 512)
   * - 0x04
     - EVENT_POP
     - RO
     - Pops the next event word. The empty word is F000_0000h.
   * - 0x08
     - EPOCH
     - RO
     - [3:0] current recovery epoch
   * - 0x0C
     - DEVICE_ID
     - RO
     - 4844_4301h
   * - 0x10
     - SCRATCH
     - RW
     - No effect, for bus tests

The event queue is one EBR of 512 words. It takes one event per cycle from the
units in turn. A unit whose event finds the queue full waits, and no event is
lost. The recovery sequencer is the exception,
because it must not wait on firmware. It keeps one pending bit per event code
and posts each event when the queue has room.


Firmware interfaces
===================

Command queue
-------------

The transport hands each received Register Host-to-Device FIS to firmware
through the command queue. An entry is 6 words.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Content
   * - 0
     - [31:28] kind (1 command, 2 device control), [27:24] epoch at arrival,
       [15:0] arrival sequence number
   * - 1 to 5
     - FIS dwords 0 to 4 as received

Firmware answers commands it handles itself (IDENTIFY DEVICE, SET FEATURES,
FLUSH CACHE EXT, READ LOG EXT, refusals, and the Register Device-to-Host FIS
that releases a queued command) by writing the FIS into the link's firmware FIS
buffer. For READ and WRITE FPDMA QUEUED it checks the tag, probes and allocates
frames, schedules media jobs and posts a descriptor to the engine.

Mailbox
-------

Firmware posts entries to the engine through the MAILBOX register. Each entry
begins with a header word.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Header bits
     - Field
   * - 31:30
     - Operation (0 NEW_TAG, 1 EXTEND, 2 COMPLETE_TAG, 3 FAIL_TAG)
   * - 29:26
     - Epoch that firmware read with the command
   * - 25:21
     - Tag
   * - 20
     - Write
   * - 19
     - Write-through (NEW_TAG only)
   * - 18:16
     - Reserved, zero
   * - 15:0
     - NEW_TAG: sector count, 0 meaning 65,536. EXTEND: [4:0] extent count.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Operation
     - Words after the header
   * - NEW_TAG
     - LBA[31:0], then [15:0] LBA[47:32] and [20:16] extent count n, then n
       extent words
   * - EXTEND
     - n extent words
   * - COMPLETE_TAG
     - none. Completes a write-through tag once all its frames are on media.
   * - FAIL_TAG
     - none. Fails the tag with reason 6.

An extent word is [13:0] first frame and [29:14] run length, 1 to 64 frames
with consecutive numbers, each holding the next sector of the tag. Bits 31:30
are zero. A tag's ring holds 16 extents.

Both read and write tags name their frames in extents. A read tag's frames must
be pinned before the extent is posted, by PROBE with the pin flag on a hit or
by ALLOC_MEDIA with the pin flag on a miss, and the engine unpins each frame
once it has staged it. A write tag's frames are allocated by firmware with
ALLOC_HOST, and the engine STOREs, COMMITs or DISCARDs them. A tag may hold at
most 64 frames in its ring and context together. An extent that would pass
that cap fails the tag (reason 4).

The engine refuses an entry whose epoch is not the current one (refusal 1), an
entry for a tag in the wrong state (refusal 2) and an EXTEND whose direction
differs from the tag's (refusal 3). It releases the frames a refused entry
names by the entry's own write bit, UNPIN when it is clear and DISCARD when it
is set, and raises the refused event. A NEW_TAG for a tag that is still closing
waits until it has closed.

The landed engine sends a DMA Setup FIS for every tag. READ DMA EXT and WRITE
DMA EXT need a transfer without DMA Setup, for which header bit 18 is kept, and
the engine does not implement it yet.

Events
------

An event is one word. Bits 31:28 name the source (``EVENT_*`` in the package,
and 15 only in the empty word), bits 27:24 the code and bits 23:0 the argument.
Events from one source arrive in order. The order between sources is free.

.. list-table::
   :header-rows: 1
   :widths: 14 6 22 58

   * - Source
     - Code
     - Event
     - Argument
   * - link (0)
     - 0
     - PHY ready
     - none
   * - link (0)
     - 1
     - PHY lost
     - none
   * - link (0)
     - 2
     - FIS refused
     - [7:0] FIS type, [8] bad CRC
   * - link (0)
     - 3
     - command queued
     - [15:0] sequence number of the entry
   * - link (0)
     - 4
     - firmware FIS done
     - [1:0] result, as in FIS_STATUS
   * - engine (1)
     - 1
     - tag done
     - [23:19] tag
   * - engine (1)
     - 2
     - frame committed
     - [23:19] tag, [14] last frame of the tag, [13:0] frame
   * - engine (1)
     - 3
     - tag failed
     - [23:19] tag, [3:0] reason
   * - engine (1)
     - 4
     - ring empty
     - [23:19] tag whose context waits for an EXTEND
   * - engine (1)
     - 5
     - entry refused
     - [23:19] tag, [15:14] operation, [13] write, [3:0] refusal
   * - engine (1)
     - 6
     - abort done
     - [0] clear after COMMAND bit 0, set after a recovery abort
   * - engine (1)
     - 7
     - unexpected
     - A Data FIS or cache response the engine did not expect
   * - cache (2)
     - 0
     - free low
     - [14:0] free frames
   * - cache (2)
     - 1
     - fill dropped
     - [13:0] frame
   * - cache (2)
     - 2
     - map fault
     - [13:0] frame
   * - cache (2)
     - 3
     - cache lost
     - none
   * - media (3, 4)
     - 0
     - job done
     - [7:0] job id, [10:8] ``format_status_t``, [11] uncorrectable, [12] LBA
       mismatch, [21:13] corrected symbol count, [22] refused by the cache
   * - recovery (5)
     - 0
     - abort
     - [2:0] cause, [7:4] new epoch
   * - recovery (5)
     - 1
     - recovered
     - [7:4] epoch. All tags are aborted and their frames released.
   * - recovery (5)
     - 2
     - signature sent
     - none

The reasons of a failed tag are 1 bad CRC, 2 frame in error, 3 link (R_ERR or
a FIS cut by the link), 4 frame cap, 5 protocol, 6 firmware, 7 aborted and 8 a
STORE or COMMIT the cache refused. Frames of a tag commit in LBA order, because
Data FISes arrive in order, so firmware can tell the commits of a tag apart.

Media jobs
----------

Firmware seeks through the channel serial port and writes the LBA that will be
under the next sector pulse to POSITION. It then posts one job per sector. A
job is 3 words.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Content
   * - 0
     - [31:28] operation (1 read, 2 write, ``media_op_t``), [27:24] epoch,
       [7:0] job id
   * - 1
     - LBA[31:0]
   * - 2
     - [13:0] frame, [31:16] LBA[47:32]

A read job moves the sector from the formatter through the decoder into a slot,
STOREs the slot into the frame and sends FILL_DONE. The frame must have been
allocated by ALLOC_MEDIA. A write job sends WB_START (a frame already writing
is taken as started), STAGEs the frame into a slot, encodes it and writes it,
and sends WB_DONE. A STAGE answered not-ready is sent again up to 1,024 times,
64 cycles apart, and the job then ends not-ready with the refused bit set. The
sequencer keeps several jobs in flight and answers them in order. Each job ends
with one job-done event. A job with a stale epoch is dropped with status
aborted, with FILL_DONE (fail) for a read and WB_DONE (fail) for a write.

Cache commands
--------------

The cache commands are the ``cache_op_t`` operations. The engine and the media
sequencers issue them on their command ports and firmware through the cache
region. The flag bit has one meaning per operation.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Operation
     - Flag
     - Effect
   * - STAGE
     - none
     - Copies the frame and its side record into the slot. Answers not-ready
       (ok clear) when the frame is free, filling or in error. Copies run in
       the order they were taken, beside the other commands.
   * - STORE
     - none
     - Copies the slot and its side record, except the LBA, into the frame.
   * - PROBE
     - pin on hit
     - Looks the LBA up. Answers the frame and its state.
   * - ALLOC_MEDIA
     - pin
     - Takes a free frame, maps it to the LBA and sets it filling from media.
   * - ALLOC_HOST
     - none
     - Takes a free frame and sets it filling from host, unmapped.
   * - COMMIT
     - none
     - Makes a host-filling frame dirty and maps it, in one step.
   * - FILL_DONE
     - good
     - Ends a media fill.
   * - WB_START
     - none
     - Starts a write-back of a dirty frame. Answers ok clear while a
       superseded frame of the same LBA is still being written.
   * - WB_DONE
     - good
     - Ends a write-back.
   * - EVICT
     - none
     - Frees a valid or failed, unpinned frame and removes its map entry.
       The LBA is taken from the frame's side record, not from the command.
   * - DISCARD
     - none
     - Frees a host-filling frame.
   * - PIN, UNPIN
     - none
     - Add or remove one reader.
   * - READ_STATE
     - none
     - Answers the frame's state and reader count.

Each command gets one response, in order per client. Responses to different
clients are in no fixed order.

The Murphi model of the cache pipeline (``doc/protocol_models.rst``) found
three rules that the first version of this table did not state, and the cache
controller now keeps all three. EVICT must not free a frame that is mapped
under another LBA than the one a stale view gives, so EVICT ignores the
command's LBA and looks its frame up by the LBA that the pipeline writes into
the frame's side record whenever it maps the frame. A pinned frame in the
error state that loses its map entry stays in error, not retired, or its
readers would get the failed fill's contents. Two write-backs of one LBA never
overlap, because a WB_START is refused while the map entry's held bit is set.
Firmware's rule of one write-back run per actuator is no longer needed for
this.


Host commands and features
==========================

The link follows Serial ATA Revision 2.6 at Gen1 (1.5 Gbit/s). The command
descriptions follow AT Attachment 8, ATA/ATAPI Command Set (ATA8-ACS). The
supported commands are below. Any other command ends with a Register
Device-to-Host FIS with ERR set and ABRT in the error register.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Command
     - Code
     - Handling
   * - READ FPDMA QUEUED
     - 60h
     - Engine, 32 tags
   * - WRITE FPDMA QUEUED
     - 61h
     - Engine, 32 tags, FUA honoured as write-through
   * - READ DMA EXT
     - 25h
     - Engine, NEW_TAG with header bit 18 set (not yet implemented)
   * - WRITE DMA EXT
     - 35h
     - Engine, NEW_TAG with header bit 18 set (not yet implemented).
       Write-through when the write cache is disabled.
   * - IDENTIFY DEVICE
     - ECh
     - Firmware, PIO Setup and Data FIS through FIS_DATA
   * - SET FEATURES
     - EFh
     - Firmware, then the engine's CONFIG register
   * - FLUSH CACHE EXT
     - EAh
     - Firmware completes it when no frame is dirty or writing
   * - READ LOG EXT
     - 2Fh
     - Firmware, log 10h only, PIO Setup and Data FIS through FIS_DATA

IDENTIFY DEVICE
---------------

The device sets the words below. All other words are zero. The golden image
takes no queued commands, so it clears words 75, 78 and 79 and sets word 76 to
0002h.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Word
     - Value
     - Meaning
   * - 0
     - 0040h
     - Fixed ATA device
   * - 10 to 19, 23 to 26, 27 to 46
     - text
     - Serial number, firmware revision and model number from the
       manufacturing record in the configuration flash
   * - 47
     - 8000h
     - READ and WRITE MULTIPLE not supported
   * - 49
     - 0300h
     - LBA and DMA supported
   * - 53
     - 0006h
     - Words 64 to 70 and 88 valid
   * - 60, 61
     - capacity
     - Addressable sectors for 28-bit commands, the lesser of the capacity
       and 0FFF_FFFFh
   * - 63
     - 0007h
     - Multiword DMA modes 0 to 2 supported
   * - 64
     - 0003h
     - PIO modes 3 and 4 supported
   * - 65 to 68
     - 0078h
     - Cycle times of 120 ns
   * - 75
     - 001Fh
     - Queue depth 31, meaning 32 tags
   * - 76
     - 0102h
     - NCQ supported, Gen1 supported
   * - 78
     - 0006h
     - Non-zero buffer offsets and DMA Setup Auto-Activate supported
   * - 79
     - from CONFIG
     - Bit 1 non-zero buffer offsets enabled (CONFIG bit 1), bit 2
       Auto-Activate enabled (CONFIG bit 0)
   * - 80
     - 01E0h
     - ATA/ATAPI-5 to ATA8-ACS
   * - 82
     - 0020h
     - Write cache supported
   * - 83
     - 6400h
     - FLUSH CACHE EXT and 48-bit addressing supported
   * - 84
     - 4020h
     - General purpose logging supported
   * - 85
     - 0020h or 0000h
     - Write cache enabled or disabled
   * - 86
     - 2400h
     - FLUSH CACHE EXT and 48-bit addressing enabled
   * - 87
     - 4020h
     - General purpose logging enabled
   * - 88
     - 007Fh plus the selected mode in bits 14:8
     - Ultra DMA modes 0 to 6 supported
   * - 100 to 103
     - capacity
     - Addressable logical sectors, from the manufacturing record
   * - 106
     - 5000h
     - Logical sector longer than 256 words, one logical sector per physical
       sector
   * - 117, 118
     - 0800h, 0000h
     - Logical sector of 2,048 words (4,096 bytes)
   * - 255
     - checksum
     - A5h in bits 7:0, two's complement checksum of bytes 0 to 510 in bits
       15:8

SET FEATURES
------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Features
     - Count
     - Effect
   * - 10h
     - 01h
     - Enable non-zero buffer offsets
   * - 10h
     - 02h
     - Enable DMA Setup Auto-Activate
   * - 90h
     - 01h
     - Disable non-zero buffer offsets
   * - 90h
     - 02h
     - Disable DMA Setup Auto-Activate
   * - 02h
     - any
     - Enable the write cache
   * - 82h
     - any
     - Disable the write cache. Later writes are write-through.
   * - 03h
     - transfer mode
     - Accepted and shown in words 63 and 88, no other effect

Any other subcommand or count is aborted with ABRT. After power-up and after
each COMRESET, Auto-Activate and non-zero buffer offsets are disabled and the
write cache is enabled. The engine's CONFIG register is reset only with core90,
so firmware clears CONFIG bits 0 and 1 on each abort event with cause 0. With
the write cache disabled, firmware sets the write-through bit in every write
descriptor.

Queued data transfer
--------------------

A write tag gets a DMA Setup FIS with the tag, offset 0 and the whole byte
count when non-zero buffer offsets are disabled. When they are enabled, a write
longer than PIECE sectors is cut into pieces of PIECE sectors, each with a DMA
Setup of its own at its buffer offset. The A bit is set only when
Auto-Activate is enabled, and then the host sends the first Data FIS of the
piece without waiting. Otherwise, and before each later Data FIS, the engine
sends a DMA Activate. The engine sends a DMA Activate only
when the tag's extents hold every frame the next Data FIS can touch (up to 3
for 8,192 bytes). When they do not, it raises the ring-empty event and waits
for an EXTEND.

A read tag gets a DMA Setup FIS with the D bit set and then Data FISes of at
most 8,192 bytes. When non-zero buffer offsets are disabled, the whole transfer
goes under one DMA Setup. When they are enabled, a read longer than PIECE
sectors is sent in pieces, each with a DMA Setup of its own, its buffer offset
(4,096 bytes per sector already sent) and its byte count. Pieces of one tag go
in increasing offset order. The DMA Setup of a piece goes out only when the
lesser of READ_START, the piece size and the sectors left are staged in slots.
The engine chooses round-robin among the ready read contexts and the write
context.

The engine folds completed tags into the PENDING mask and, while CONFIG bit 2
is set, sends a Set Device Bits FIS with the I bit set and the whole mask
whenever the link is free. A read tag completes when its last Data FIS has
ended with R_OK. A write tag completes when its last frame is committed, or,
for a write-through tag, when firmware posts COMPLETE_TAG after all frames of
the tag are on media.

NCQ errors
----------

These rules follow the NCQ error handling of Serial ATA Revision 2.6 (section
Native Command Queuing, error handling). Firmware runs them with the engine's
abort and the link's FIS buffer.

1. A tag fails when the engine reports it (tag-failed event) or firmware
   fails it (FAIL_TAG, for an uncorrectable sector, an LBA mismatch or a tag
   already open). Firmware then clears CONFIG bit 2, so that no further Set
   Device Bits FIS completes a tag, and writes COMMAND bit 0. The engine fails
   every open tag and releases their frames as in recovery, and it raises the
   abort-done event when it has finished.
2. Firmware reads PENDING and sends a Set Device Bits FIS with status 41h
   (ERR set), the error register of the failure (ABRT for a bad CRC or a
   refused command, UNC for an uncorrectable sector, IDNF for an LBA
   mismatch), and the PENDING tags in SActive. It then clears those PENDING
   bits.
3. Until the host reads log 10h, any command other than READ LOG EXT of log
   10h ends with ERR and ABRT.
4. Log 10h holds in byte 0 the failed tag in bits 4:0 and NQ in bit 7, in byte
   2 the status, in byte 3 the error, in bytes 4 to 6 and 8 to 10 the LBA
   (bits 7:0 first), in bytes 12 and 13 the count, and in byte 511 the
   checksum that makes the sum of all 512 bytes zero.
5. Reading log 10h clears the error state, and firmware sets CONFIG bit 2
   again.

A non-queued command that fails ends with a Register Device-to-Host FIS with
ERR set, and log 10h then reports NQ set.


Recovery
========

Recovery is sequenced in hardware by the recovery sequencer in ``sata_link``,
and firmware is told afterwards. A COMRESET, a lost receive clock, a lost
transmit clock, a fall of PHY ready while the line is up, or the end of a
ctl50 reset starts it.

1. The sequencer advances the recovery epoch and raises the abort event.
2. It flushes the link's four FIFOs (receive, transmit, primitive and
   transmit outcome), with both sides of each acknowledging.
3. It asserts ``abort_req``. The engine aborts all open tags, releases its
   slots and sends DISCARD for each host-filling frame and UNPIN for each
   pinned frame its tags hold. A commit already in the cache pipeline
   completes first. The engine asserts ``abort_done`` when the cache has
   answered all releases.
4. The sequencer raises the recovered event.
5. Unless a COMRESET started the recovery, the link requests COMINIT once the
   flush has finished. A host idling in CONT filler sends SYNC again only
   when its link restarts, so a receiver that was reset or flushed would
   otherwise wait for SYNC for ever. After a fall of PHY ready the link also
   requests COMINIT at once, as the out-of-band sequence always does. Two
   requests are at least 32 core90 cycles apart (see the interface's Link
   start section), so the PHY sees both.
6. The signature FIS is queued once the out-of-band handshake that follows
   the detection has ended. It does not wait for step 3.

Every handshake therefore ends with the signature, whether the host or the
device started it.

A media write in progress finishes its sector, which does not hold the host
side. Stale media jobs and mailbox entries are dropped by their epoch when
they reach the head of their queue.

Each sector of an aborted write holds its old or its new data, which the ATA
rules allow, and no frame leaks, because a mapped frame is not written in
place and each frame becomes visible in one pipeline step.

The bound
---------

The specification's recovery bound has three parts.

* All tags are aborted and the cache is consistent within 100 us of the
  COMRESET or clock loss being detected.
* The SOF of the signature FIS leaves within 100 us of the later of that
  detection and the end of the out-of-band handshake that follows it (PHY
  ready after COMWAKE).
* A lost receive clock is detected within 5 us (2.2 us, derived under
  Resets).

The first part depends on what stands ahead of the engine's releases in the
cache. A frame burst (STAGE or STORE) holds the SDRAM for 1,035 sdram125
cycles, 8.3 us. The landed engine can have 3 STAGEs (one per read context) and
4 STOREs (one per write slot) open at the cache, and with the media sequencers'
moves up to 16 bursts (132 us) can stand ahead of the first release. The bound
therefore needs this rule in the cache pipeline.

* A state-only command (DISCARD, UNPIN) does not wait for SDRAM bursts ahead of
  it, unless a burst ahead names the same frame. Map commands (PROBE, COMMIT
  and the rest) keep their order.

The cache controller runs its copies beside the other commands, so it keeps
the rule in a stronger form: no command waits for a copy, not even a DISCARD
of a frame whose STORE is still running, because a frame that a waiting copy
names is not allocated again. A copy gives up its SDRAM row between two
eight-beat bursts, so each SDRAM access of a map command waits for at most one
such burst, the row's recovery and a refresh. The worst case is as below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step of the abort, worst case
     - Cycles
     - Time
   * - Detection into core90 (two flops and the sequencer)
     - 4 core90
     - 0.04 us
   * - FIFO flush handshakes, core90 side
     - 20 core90
     - 0.22 us
   * - A commit already in the pipeline, each of its four SDRAM accesses
       waiting for one eight-beat copy burst, the row's recovery and a
       refresh
     - 300 sdram125
     - 2.4 us
   * - Tags and slots released (32 tags, 24 slots, one per cycle)
     - 56 core90
     - 0.62 us
   * - Engine teardown at the cap, 32 tags x 64 frames in 16 extents each,
       one release per core90 cycle with the ring reads between them
     - 3,794 core90
     - 42.2 us
   * - Last responses back through the response FIFO
     - 50 core90
     - 0.56 us
   * - Total
     -
     - 46.0 us

Without the rule the first part is not met. With 16 bursts ahead the abort
takes about 132 + 23 = 155 us, and even with the engine's 7 alone it takes
about 58 + 23 + 33 (media bursts in the window) = 114 us (review row R3-1).
The cache's smoke test measures a DISCARD answered in 0.2 us and a COMMIT in
1.3 us at most while three clients keep four copies each in flight.

The signature part needs only the flush (0.26 us) before the handshake, and
the handshake itself is timed by the host.
Once the PHY is ready and the host sends SYNC, the link sends X_RDY and the SOF
follows the host's R_RDY within a few dword times. It does not wait for the
frame releases, so the 100 us is used almost entirely by the host's link
start-up, which assumption 6 covers.

Proof assumptions
-----------------

The proof in ``formal/recovery`` (``run.sh``, SymbiYosys with yices) shows by
k-induction that every detection is covered by a finished engine abort within
6,657 core90 cycles (74.0 us), and that the signature is queued within 670
cycles of the later of detection and the end of the handshake. It assumes that the engine
answers ``abort_req`` within 6,650 cycles (73.9 us) and that each FIFO side
sees the flush within 8 cycles and clears it within 640. Every one of the
five causes, the end of a ctl50 reset and a lost PHY included, is a detection
in the harness. The proof covers the sequencer alone.

The engine's abort does not wait for the host, for the link's outcome of a
FIS or for room in the event queue. A frame-committed or tag-failed event
that finds the queue full is held in the engine and queued after the
abort's last release, ahead of its abort-done event. The engine's own
teardown at the cap took 3,794 cycles with the cache always ready, in an
engine testbench run that is not part of the repository. The remaining 2,856
cycles of the 6,650 are for the cache and the sector buffer to answer what
the engine has open when the abort begins (assumption 8). That is not shown,
and with 16 copy bursts ahead of those commands it could take longer, so the
bound of the whole recovery is not proved. The engine's 73.9 us rests on the
worst case above (46.0 us), which in turn rests on these assumptions on the
neighbours:

1. A tag holds at most 64 frames in its ring and context. The engine enforces
   this by failing a tag whose extent would pass the cap.
2. The engine issues one release per core90 cycle while the cache command port
   is ready.
3. The cache pipeline follows the rule above. A state-only command is answered
   within 1,035 sdram125 cycles when a burst ahead names its frame, and within
   a few cycles otherwise.
4. A commit already in the pipeline completes within 1,083 sdram125 cycles.
5. The FIFO flush handshakes complete within 20 cycles of the slower clock
   while both clocks run. A stopped clock holds its side in reset, which does
   not hold the abort.
6. tx75 runs. For the signature part, the host sends SYNC and answers X_RDY
   with R_RDY within its link start-up time after the PHY is ready.
7. Clocks run at or above their nominal frequency less 0.5 % and 350 ppm.
8. The cache answers the STOREs, the COMMIT and the STAGEs that the engine has
   open when the abort begins within 2,856 core90 cycles, and the sector
   buffer grants a slot already asked for and takes the queued writes within
   the same time. This is not shown.
9. Nothing is assumed of the event queue or of firmware. Firmware that stops
   popping events does not hold the abort.

A top-level test measures RECOVERY_TIME and SIGNATURE_TIME from the worst
states the testbench can reach (COMRESET during a long write with 64 frames on
each tag, during a commit, and with the cache backlogged by both actuators).


Rates and sizes
===============

SDRAM bandwidth
---------------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Cache traffic, dual build
     - MB/s
     - Share of 500 MB/s
   * - Two actuators filling or draining, 80 MB/s each (requirement)
     - 160
     - 32 %
   * - Host at most (SATA Gen1)
     - 150
     - 30 %
   * - Total demand
     - 310
     - 62 %
   * - Usable at the requirement's 70 % efficiency
     - 350
     - 70 %

A 32-bit port at 125 MHz peaks at 500 MB/s. The efficiency the controller
reaches follows from the cost of moving one sector with its side record and its
map work. Figures marked (assumed) are from the SDRAM budget above.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - sdram125 cycles per sector moved
     - Cycles
   * - Data, two row bursts of 512 words, second activate hidden
     - 1,024
   * - Activate, CAS latency, precharge, turnaround (tRCD, tRP 3 cycles
       assumed)
     - 11
   * - Side record, 4 words with an activate and precharge
     - 14
   * - Map probe, 16 words (8 entries), and map update, 2 words
     - 36
   * - Total
     - 1,085

Data uses 1,024 of 1,085 cycles, 94.4 %. One refresh falls due every 960
cycles and is issued between requests. The sequencer waits at least 8 cycles
after it for tRFC (60 ns, assumed), and 9 cycles pass before the next request
starts, 0.94 %. The efficiency is therefore about 93 %, or 467 MB/s usable,
against the 70 % the requirement assumes. The margin covers the loss when STAGE
and STORE data wait for a buffer bus grant.

Buffer buses
------------

Each bus moves 64 bits at 90 MHz, 720 MB/s. The host link is half duplex, so
host traffic takes at most 150 MB/s on each bus. Each actuator either reads or
writes.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Client
     - Write bus MB/s
     - Read bus MB/s
     - Note
   * - Engine
     - 150
     - 150
     - Host write data in, host read data out, not both at once
   * - Cache controller
     - 150 + 160
     - 150 + 160
     - STAGE for host reads and media writes, STORE for host writes and
       media reads
   * - Decoder 0 and 1
     - 80 each
     - none
     - Corrected sectors
   * - Encoder 0 and 1
     - none
     - 70 each
     - 514 words per sector (D5)
   * - Register access port
     - small
     - small
     - Manufacturing and debug only
   * - Worst total on one bus
     - 310
     - 310
     - 43 % of 720 MB/s

A combination reaching the worst total is, for the write bus, host reads
(STAGE, 150) with both actuators writing (STAGE, 160), or host writes (engine,
150) with both actuators reading (decoders, 160). The arbiter is round-robin
over the requesting clients, one word per grant. Round-robin gives each
client the lesser of its demand and an equal share of what the others leave,
and the total demand is below the bus rate. Each client therefore gets its
rate.
A client waits at most 4 cycles plus the 3-cycle read latency for a word, which
an 8-word FIFO in the client absorbs. The cache controller's 32-word STAGE and
STORE FIFOs let an SDRAM burst pause while it waits for a grant, and the SDRAM
efficiency margin (93 % against the 62 % needed) covers those pauses.

Decoder and encoder time
------------------------

A sector occupies 59 us of media, 5,310 core90 cycles. Each code unit has two
decoder pages and two encoder pages, and it keeps up with back-to-back sectors
when one sector takes less than 5,310 cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Decoder stage
     - Cycles
     - Note
   * - Syndromes, 248 bytes at 2 per cycle, per interleave
     - 124
     - Pipeline stage
   * - Key equation, 32 iterations of 2 cycles, per interleave
     - 68
     - Pipeline stage
   * - Chien search and Forney, 248 positions at 2 per cycle, per interleave
     - 130
     - Slowest stage
   * - 19 interleaves through the pipeline (19 x 130 plus filling)
     - 2,662
     -
   * - Corrections applied, at most 304 at one per cycle
     - 304
     - Only when no interleave failed
   * - Drain of 4,104 bytes and the side record to the slot
     - 1,030
     - 4 bytes per cycle from the page
   * - Total, estimate
     - 3,996
     - 44.4 us, 75 % of a sector

The decoder smoke test (``tests/unit/rs_decoder/dev/run.sh``) measures the
committed decoder from destination to done. The results below are from one run
of it on the committed RTL.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Case
     - Cycles
     - Share of 5,310
   * - Clean sector, a write bus grant every cycle
     - 3,590
     - 68 %
   * - 304 corrections, a grant every cycle
     - 4,246
     - 80 %
   * - Clean sector, a grant one cycle in four
     - 4,547
     - 86 %
   * - 304 corrections, a grant one cycle in four
     - 5,340
     - 101 %

The drain needs a grant every second cycle to run at the page rate, so the
worst case depends on the write bus. At most three writers request at once in
any traffic the link and the actuators allow, because the engine and a STAGE
for host reads exclude each other, and a STAGE for a media write excludes that
actuator's decoder. Round-robin then gives a draining decoder at least one
grant in three cycles, and a sector with 304 corrections takes about
4,246 + 513 = 4,759 cycles, 90 % of a sector. The case with one grant in four
needs four writers at full demand, which this traffic never makes, and it has
no margin. The buffer arbiter must therefore not add a fifth write client
ahead of the decoders.

The encoder reads each 64-bit buffer word once, in stream order, and encodes
one byte per cycle with the 19 parity states in a ring of 19 x 32 registers
(D5). It reads 512 data words and the 2 side record words. The 4,104 payload
bytes and the 608 parity bytes take 4,712 cycles, 52.4 us, 89 % of a sector.
The encoder unit page reports 4,722 cycles (52.5 us) measured with a grant on
every request.
The encoder page is written in stream order and the formatter reads it in the
same order.

The user rate per actuator follows from the format: 4,096 data bytes per
4,720 media bytes at 80 MB/s is 69.4 MB/s. The formatter also spends 16 byte
times on the channel's preamble when it writes, so a written sector takes 4,736
byte times (59.2 us). The sector pitch on media is set by the servo, and the
budgets use 59 us. The requirement gives 80 MB/s per
actuator. The budgets above keep the requirement's 80 MB/s, because it is the
external figure and the larger one.

FIFO depths and HOLD
--------------------

The receive FIFO is 512 dwords deep and the link sends HOLD while fewer than 64
places remain. The standard lets the host send up to 20 more dwords after it
receives HOLD. The rest of the round trip is in the table, with PHY figures
marked (assumed).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Dwords arriving after the FIFO crosses the threshold
     - Dwords
   * - Level through two tx75 flops and the decision
     - 2
   * - HOLD waits for the current dword and the scrambler and encoder stage
     - 3
   * - PHY transmit latency (assumed)
     - 4
   * - Host reaction, the standard's allowance
     - 20
   * - PHY receive latency (assumed)
     - 4
   * - Receive front end (alignment, descrambler, CRC)
     - 4
   * - Total
     - 37

The threshold of 64 leaves 27 dwords of margin. The FIFO's level seen in rx75
lags the reads by three cycles, which only makes it look fuller.

The transmit FIFO is 512 dwords deep. The engine writes a dword only when it is
present in a staged slot, and the link inserts HOLD in the first dword for
which the FIFO holds no data. The transmit credit is therefore exact in each
dword.

The mailbox is 512 words deep, which holds 32 descriptors with 13 extents each.
The command queue holds 85 entries of 6 words in 512 words.

Filling cap
-----------

A tag holds at most 64 frames in its ring and context, filling from host for
a write and pinned for a read. At 150 MB/s a frame fills in 27.3 us, and it
commits once its Data FISes have ended with a good CRC and its STORE is done,
so a write tag running at the link rate needs about 4 frames named ahead.
Firmware names more to cover its own latency, and the cap stops it from naming
more than 64. The cap bounds an abort to 32 x 64 = 2,048 releases.


Architecture decisions
======================

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - ID
     - Decision
     - Reason
   * - D1
     - Each frame has a 6-bit reader count. A frame named in a read tag's
       extents is pinned (PROBE or ALLOC_MEDIA with the pin flag), and the
       engine unpins it once it has staged it. A pinned frame that a commit
       supersedes, or whose media fill is dropped, goes to the retired state
       and is freed when its count returns to zero.
     - Without a pin, a frame that a read tag names can be freed and reused
       for another LBA before the tag streams it, and the tag returns another
       LBA's data with good status. With the pin, a read tag returns the old
       or the new data of its LBA.
   * - D2
     - A 4-bit recovery epoch advances at each abort. Command queue entries
       carry the epoch of arrival. Descriptors, extents, media jobs and frame
       allocations carry the epoch firmware read with the command. The engine,
       the media sequencers and the cache front end (for firmware's commands)
       refuse any entry with another epoch, and the engine releases the frames
       a refused entry names.
     - The mailbox and the command queue keep their entries over a COMRESET,
       and firmware can post an old descriptor just after any flush. A
       flush alone lets an old descriptor run against the host's new command
       with the same tag.
   * - D3
     - Write data goes into the frame as it arrives, but a frame is committed
       only after each Data FIS that carried part of it has ended with a good
       CRC. The receive FIFO carries the CRC verdict with EOF. On a bad CRC the
       frames that FIS touched are discarded and the tag fails through the NCQ
       error path.
     - Committing as data lands made a frame dirty and mapped before the
       CRC of its FIS was known, and a corrupted sector replaced good data.
   * - D4
     - A descriptor has a write-through flag. Such a tag does not enter the Set
       Device Bits mask when its last frame commits. The engine reports each
       commit, firmware writes the frames back with priority and posts
       COMPLETE_TAG when all are on media.
     - FUA writes, and all writes with the write cache disabled, were
       reported complete while only in volatile SDRAM.
   * - D5
     - The encoder reads each buffer word once, in stream order, and keeps the
       19 interleaves' parity states in a ring of registers.
     - Two encoders reading in codeword order (stride 19 bytes) need 8,192
       read bus words per 59 us against 5,310 cycles. In stream order a
       sector costs 514 words.
   * - D6
     - The control core and the UART are the two masters of one register bus
       in ctl50, round-robin, one access at a time. The order in which two
       masters' accesses to one register complete is free, and each completes
       once. Accesses to core90 cross one bridge with a timeout of 256
       ctl50 cycles answered by an error response.
     - The manufacturing port must reach all registers without a second
       bus, and an access to a domain in reset must not hang the core.
   * - D7
     - The buffer owns the 32-slot pool. The engine holds at most 24 slots at
       once and each media sequencer at most 4. A slot has one writer and one
       reader at a time.
     - Fixed quotas keep either side from starving the other, and 24 + 4 + 4
       is the whole pool.
   * - D8
     - Firmware seeks and sets the position, then posts one media job per
       sector to the actuator's media sequencer, which moves the sector
       between frame, slot, code unit and formatter by itself and reports a
       completion event.
     - Firmware at 50 MHz cannot move 4 KiB every 59 us per actuator and still
       schedule seeks.
   * - D9
     - All data moves between SDRAM and buffer are STAGE and STORE commands to
       the cache controller. All frame state and map changes are pipeline
       commands. STAGE of a frame that is not readable answers not-ready and
       the client retries.
     - One read-modify-write pipeline that owns the state and the map makes
       each change atomic, and the cache pipeline model is written to check
       that pipeline.


References
==========

* ECP5 and ECP5-5G Family Data Sheet, section sysCLOCK PLL Timing.
* ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide, sections on
  the PLL dividers and static phase adjustment.
* Serial ATA Revision 2.6, sections Link Layer (flow control, X_RDY
  collisions), Transport Layer (DMA Setup and Set Device Bits FISes), Native
  Command Queuing, and the SATA words of IDENTIFY DEVICE.
* AT Attachment 8, ATA/ATAPI Command Set (ATA8-ACS), sections IDENTIFY
  DEVICE, SET FEATURES, READ LOG EXT, FLUSH CACHE EXT, READ FPDMA QUEUED,
  WRITE FPDMA QUEUED, and the NCQ Command Error log.
* D. V. Sarwate and N. R. Shanbhag, "High-speed architectures for
  Reed-Solomon decoders", IEEE Transactions on VLSI Systems, 2001.
