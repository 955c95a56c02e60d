SATA link and transport
=======================

The link unit (``sata_link``) is the device end of a first-generation Serial
ATA link, built to Serial ATA Revision 2.6. It works on the PHY's 16-bit words
with two K flags at 75 MHz in each direction. No divided clock exists, because
each side keeps a dword phase flag. The unit spans three clock domains:

* rx75, the PHY's recovered clock. The receive front end aligns the words on
  K28.5, builds dwords, expands CONT, descrambles, checks CRC and FIS type and
  writes the payload into the receive FIFO.
* tx75, the PHY's transmit clock. The link state machine sends primitives,
  ALIGN pairs, CONT, HOLD and FIS dwords, with scrambling and CRC.
* core90. The transport hands Data FIS payload to the engine and every
  Register Host-to-Device FIS to firmware through the command queue. It
  arbitrates whole FISes from the engine, from the firmware FIS buffer and from
  the recovery sequencer. The out-of-band sequence and the recovery sequencer
  also run here.

The sources are ``rtl/link/sata_link.sv`` (pad registers, FIFOs,
synchronizers), ``sata_rx.sv``, ``sata_tx.sv``, ``sata_transport.sv``
(transport, command queue, firmware FIS buffer, registers, events),
``link_oob.sv``, ``link_recovery.sv``, ``link_skid.sv`` and ``sata_pkg.sv``
(primitives, CRC and scrambler functions).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Port
     - Dir
     - Use
   * - ``clk_tx``, ``rst_tx``
     - in
     - PHY transmit word clock and its reset
   * - ``phy_tx_data``, ``phy_tx_k``
     - out
     - Transmit word, low half of each dword first. ``phy_tx_k[0]`` marks the
       K character of a primitive, ``phy_tx_k[1]`` is always low.
   * - ``clk_rx``, ``rst_rx``
     - in
     - PHY recovered clock and its reset
   * - ``phy_rx_data``, ``phy_rx_k``
     - in
     - Received word and K flags, sampled on the falling edge of ``clk_rx``
       and taken on the next rising edge. A K28.5 may sit in either byte lane.
   * - ``phy_reset_n``, ``phy_send_cominit``, ``phy_send_comwake``
     - out
     - PHY reset and out-of-band requests, from core90 flip-flops
   * - ``phy_ready``, ``phy_comreset``, ``phy_comwake``, ``phy_rx_idle``
     - in
     - PHY status, asynchronous, synchronized inside
   * - ``clk_core``, ``rst_core``
     - in
     - core90 and its reset
   * - ``rx_clock_lost``
     - in
     - Receive clock monitor, ctl50, starts a recovery when it rises
   * - ``ctl_reset``
     - in
     - ctl50 reset, asynchronous. Its end starts a recovery.
   * - ``reg_*``
     - in/out
     - Register port, region 0
   * - ``event_valid``, ``event_data``, ``event_ready``
     - out/in
     - Events of source 0 (link) and source 5 (recovery)
   * - ``h2d_valid``, ``h2d_data``, ``h2d_last``, ``h2d_good``, ``h2d_ready``
     - out/in
     - Data FIS payload to the engine, header removed. ``h2d_good`` is the
       FIS verdict, valid with ``h2d_last``.
   * - ``d2h_valid``, ``d2h_data``, ``d2h_last``, ``d2h_ready``
     - in/out
     - Whole FISes from the engine, header dword first
   * - ``d2h_done``, ``d2h_ok``
     - out
     - One pulse per engine FIS after its end on the line, ``d2h_ok`` for R_OK
   * - ``abort_req``, ``abort_done``, ``epoch``
     - out/in/out
     - Recovery abort handshake with the engine and the current epoch

Link layer
----------

The link state machine follows the standard's states (L_IDLE, L_SyncEscape,
L_NoComm, L_SendAlign, DL_SendChkRdy, L_SendSOF, L_SendData, L_RcvrHold,
L_SendHold, L_SendCRC, L_SendEOF, L_Wait, L_RcvWaitFifo, L_RcvChkRdy,
L_RcvData, L_Hold, L_RcvHold, L_RcvEOF, L_GoodCRC, L_GoodEnd, L_BadEnd,
L_PMDeny). It takes one decision per dword. The decision is registered in the
first cycle of the dword and the dword is built in the second, so each step
has a full cycle. The table gives the behaviour that verification checks.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Situation
     - Device behaviour
   * - A FIS waits in the transmit FIFO and SYNC has been received since the
       PHY became ready
     - Sends X_RDY until R_RDY, then SOF. On an X_RDY collision it keeps
       sending X_RDY, and the host backs off.
   * - Host sends X_RDY while the device has nothing to send
     - Sends R_RDY once the receive FIFO has room and the signature has been
       sent, otherwise SYNC.
   * - Fewer than 64 free places in the receive FIFO
     - Sends HOLD, and R_IP again once 128 places are free
   * - No dword of the FIS being sent is in the transmit FIFO
     - Sends HOLD in that dword, and never a dword that is not present
   * - Host sends HOLD during a transmitted FIS
     - Sends HOLDA until the host sends something else
   * - Host sends DMAT
     - Ends the FIS with CRC and EOF after the current dword and drops the
       rest from the FIFO. The result is DMAT, and an engine FIS ends with
       ``d2h_ok`` low.
   * - Received FIS ends with a good CRC, a known type (27h, 46h) and a legal
       length
     - Sends R_OK
   * - Any other received FIS
     - Sends R_ERR. A Data FIS ends at the engine with ``h2d_good`` low.
   * - A FIS other than a Data FIS ends with R_ERR or SYNC from the host
     - Sends it again from an 8-dword copy, at most 3 more times
   * - Repeated primitive
     - Sends CONT after two equal primitives, then scrambled filler. CONT is
       not used for HOLD or HOLDA while the device sends a FIS, because data
       after CONT would be taken as filler.
   * - Any time
     - An ALIGN pair ends every 256 dwords, so at most 254 other dwords pass
       between pairs.
   * - PMREQ_P or PMREQ_S
     - Sends PMNAK. Power management is not supported.

A legal length is exactly 5 dwords for a Register FIS and 2 to 2,049 dwords for
a Data FIS (header and at most 8,192 bytes). Dwords beyond these limits are not
passed on. After CONT the receiver ignores data dwords until the next primitive
other than ALIGN.

A FIS that is cut (SYNC from the host, a fall of ``phy_ready``, a flush) or
ended by DMAT has the rest of its dwords drained from the transmit FIFO. A
flush of the transmit FIFO empties it, so a FIS cut by a flush is not drained.
The link keeps a flush in view until its next applied step, because a
decision made during a flush can wait out an ALIGN pair and take effect after
the flush has ended. The drain therefore never takes a dword of the next FIS.

The scrambler is the standard's LFSR (x^16 + x^15 + x^13 + x^4 + 1, seeded
FFFFh at SOF) and the CRC is CRC-32 (04C11DB7h, seeded 52325032h). Both are
checked against the standard's worked examples by the smoke testbench.

Transport
---------

Received FISes
~~~~~~~~~~~~~~

The receive FIFO carries each accepted FIS as its dwords (the first one marked
SOF), followed by one end marker with the verdict. A Data FIS loses its header
and goes to the engine. The transport keeps the newest dword in a hold
register, so that a FIFO flush can still put ``h2d_last`` with ``h2d_good``
low on it, and passes the older ones through a two-entry output stage. The
hold register moves on only while the output's spare entry is empty, so the
FIFO pop never waits on the engine's ``h2d_ready`` in the same cycle. A good Register Host-to-Device FIS becomes a command queue entry
of 6 words. Every refused FIS raises the FIS-refused event.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Command queue entry
   * - 0
     - [31:28] kind (1 command when the C bit is set, 2 device control),
       [27:24] epoch at arrival, [15:0] arrival sequence number
   * - 1 to 5
     - FIS dwords 0 to 4 as received

The queue holds 512 words. A Register FIS waits in the receive FIFO while fewer
than 12 words are free, so at least 83 entries fit. Word 0 of an entry is
written a cycle after its end marker leaves the receive FIFO, and the entry
shows in COMMAND_LEVEL and COMMAND a cycle after that, so a pop never reads
the slot before word 0 has landed. The smoke testbench measures the entry as
complete 12.7 core90 cycles after the host's EOF. The empty word is
0000_0000h.

Transmitted FISes
~~~~~~~~~~~~~~~~~

The transport takes whole FISes, the signature first, then the firmware FIS
buffer, then the engine. At most four FISes are between the transmit FIFO and
their report at once. Each FIS ends with one report from tx75 (R_OK, R_ERR,
aborted or DMAT), which goes to its owner: ``d2h_done`` for the engine,
FIS_STATUS and an event for firmware, the recovery sequencer for the
signature. The owner of a FIS is queued when its first dword enters the
transmit FIFO, so a report that comes while the FIS is still being written
(after DMAT or SYNC from the host) reaches it. That outcome is passed on once
the transport has stopped writing the FIS, so ``d2h_done`` never comes before
the engine's last word of the FIS. A FIS cut by a flush of the transmit FIFO
or by an abort is the exception for the engine, which learns of it from the
abort (see Recovery). Before the
signature has been sent, and while recovery runs, only the signature is sent.

You send a FIS of your own by writing its dwords to FIS_DATA and any value to
FIS_SEND. The link adds SOF, CRC and EOF. FIS_STATUS shows the result, and the
firmware-FIS-done event carries it.

The signature is a Register Device-to-Host FIS with the I bit clear.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Signature field
     - Value
   * - Status, Error
     - 50h, 01h
   * - Sector count
     - 01h
   * - LBA bits 7:0, 15:8, 23:16
     - 01h, 00h, 00h
   * - Device
     - 00h

The LBA low byte is 01h, as the ATA device signature requires, where the first
plan had 00h.

Registers
---------

All registers are 32 bits wide, region 0. Any other offset, a write to a
read-only register and a read of a write-only register are answered with
``reg_error``. Every access is answered two cycles after ``reg_valid``.

.. list-table::
   :header-rows: 1
   :widths: 8 18 7 55 12

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - LINK_STATUS
     - RO
     - [0] PHY ready, [1] link up (SYNC received), [2] signature sent, [3]
       transmit FIFO flushing, [4] receive FIFO flushing, [11:8] recovery
       epoch, [12] recovery in progress
     - 0000_1018h
   * - 0x04
     - COMMAND
     - RO
     - Pops the next word of the command queue
     - 0
   * - 0x08
     - COMMAND_LEVEL
     - RO
     - [9:0] words in the command queue
     - 0
   * - 0x10
     - CRC_ERRORS
     - RWC
     - [15:0] received FISes with a bad CRC, saturating
     - 0
   * - 0x14
     - RERR_SENT, RERR_RECEIVED
     - RWC
     - [15:0] refused FISes (R_ERR sent), [31:16] R_ERR received, retries
       included, saturating
     - 0
   * - 0x18
     - RECOVERY_CAUSE
     - RO
     - [2:0] cause of the last abort: 0 COMRESET, 1 receive clock lost, 2
       transmit clock lost, 3 end of a ctl50 reset, 4 PHY ready lost while
       the line was up
     - 0
   * - 0x1C
     - RECOVERY_TIME
     - RO
     - core90 cycles from detection to ``abort_done``, saturating
     - 0
   * - 0x20
     - SIGNATURE_TIME
     - RO
     - core90 cycles from the later of detection and the end of the
       out-of-band handshake to the SOF of the signature
     - 0
   * - 0x24
     - PHY_STATUS
     - RO
     - [0] ``phy_rx_idle``, [3:1] out-of-band state, [14:8] recovery state
     - 0
   * - 0x40
     - FIS_DATA
     - WO
     - Appends one dword to the firmware FIS buffer (512 dwords)
     - 
   * - 0x44
     - FIS_SEND
     - WO
     - Queues the buffered FIS
     - 
   * - 0x48
     - FIS_STATUS
     - RO
     - [9:0] dwords buffered, [16] sending, [17] done, [19:18] result (0
       R_OK, 1 R_ERR, 2 aborted, 3 DMAT), [20] buffer broken
     - 0

FIS_DATA and FIS_SEND answer with an error while a FIS is being sent, while
recovery runs, when the buffer is full (FIS_DATA) or empty (FIS_SEND). An abort
empties the buffer and the command queue. A refused FIS_DATA write, or an
abort that empties a FIS still being written (dwords in the buffer and no
FIS_SEND yet), marks the buffer broken. FIS_DATA and FIS_SEND then answer
with an error until the next FIS_SEND, which empties the buffer and clears the
mark, so a FIS never leaves with a dword missing. Without the mark, a FIS
whose first dwords were refused during a recovery went out without them, and
the host refused it as type 00h. The reset value of LINK_STATUS shows
the FIFOs flushing and recovery in progress until the flushes end.

The out-of-band state is 0 PHY reset, 1 COMINIT, 2 waiting for COMWAKE, 3
waiting for its end, 4 COMWAKE, 5 waiting for ``phy_ready``, 6 ready, 7
waiting for the end of a COMRESET. The recovery state is [6] a signature has
been sent since reset, [5] a second abort is pending, [4:3] abort handshake (0
idle, 1 request, 2 release) and [2:0] link side (0 flush, 1 settle, 2 waiting
for the handshake to end, 3 signature, 4 waiting for its end, 5 running).

Events
------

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
     - [7:0] FIS type, [8] bad CRC, [9] other fault (type, length, cut)
   * - link (0)
     - 3
     - command queued
     - [15:0] sequence number of the newest entry
   * - link (0)
     - 4
     - firmware FIS done
     - [1:0] result, as in FIS_STATUS
   * - recovery (5)
     - 0
     - abort
     - [2:0] cause, [7:4] new epoch
   * - recovery (5)
     - 1
     - recovered
     - [7:4] epoch. ``abort_done`` has been seen.
   * - recovery (5)
     - 2
     - signature sent
     - none

The unit keeps one pending bit per event and never waits on firmware. When
firmware falls behind, repeats of one event merge into one, and the latest
argument is kept. A waiting abort event goes out before the others.

Out-of-band sequence
--------------------

The PHY does the signalling. The link assumes the handshake below, and the
testbench's PHY model follows it.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - PHY
     - Link
   * - 1
     - 
     - Holds ``phy_reset_n`` low for 256 core90 cycles after its reset
   * - 2
     - Raises ``phy_comreset`` while the host's COMRESET lasts
     - Waits for it to fall
   * - 3
     - Sends COMINIT
     - Raises ``phy_send_cominit`` for 32 cycles (356 ns), once the line
       has been low for 32 cycles. This step follows step 1 directly at
       power-up.
   * - 4
     - Raises ``phy_comwake`` while the host's COMWAKE lasts
     - Waits for it to rise and fall, for at most 10 ms, else back to step 3
   * - 5
     - Sends COMWAKE
     - Raises ``phy_send_comwake`` for 32 cycles
   * - 6
     - Locks to the host's ALIGNs and raises ``phy_ready``
     - Sends ALIGN while ``phy_ready`` is low, and waits 10 ms at most
   * - 7
     - 
     - Sends SYNC, waits for SYNC from the host, then sends the signature

A fall of ``phy_ready`` after step 7 sends the link back to step 3 and is a
recovery detection (cause 4). ``phy_comreset`` restarts the sequence at step 2
from any step, and the recovery sequencer sends it to step 3 after every other
detection. The handshake ends when the link reaches step 7 with ``phy_ready``
high.

Recovery
--------

A COMRESET, a rise of ``rx_clock_lost``, a tx75 reset, a fall of
``phy_ready`` while the line is up, or the end of a ctl50 reset is a
detection. The sequencer then:

1. advances the epoch, records the cause and raises the abort event,
2. raises ``abort_req`` and holds it until ``abort_done``, then lowers it and
   waits for ``abort_done`` to fall (a detection during the request is covered
   by it, one during the release starts a new request),
3. flushes the receive, transmit, line state and report FIFOs, holding the
   flush until every side of every FIFO shows it and then waiting until every
   side has finished, and empties the command queue and the firmware buffer,
4. asks the out-of-band sequence for COMINIT once the flush has finished,
   unless the detection was a COMRESET,
5. queues the signature once the out-of-band handshake has ended, without
   waiting for ``abort_done``,
6. raises the recovered event at ``abort_done`` and the signature-sent event
   at the signature's R_OK, and queues the signature again if it failed.

So every detection ends with a handshake and the signature, whichever side
started it. Step 4 is needed because a host that idles in SYNC sends CONT and
then scrambled filler, and sends SYNC again only when its link restarts. A
receiver that was reset or flushed while the host idled would otherwise never
see SYNC, and the link would never send the signature. COMINIT makes the host
restart its link, and the flush is over by then, so the receiver is running
when the host's first SYNC arrives. After a fall of ``phy_ready`` the
out-of-band sequence sends COMINIT at once, and step 4 sends it once more,
because the first handshake may have ended while the receiver was still in
reset. A request that comes while a COMINIT or COMWAKE pulse is high waits
for that pulse to end, and every COMINIT pulse follows at least 32 cycles of
low line, so a PHY that samples ``phy_send_cominit`` on its 75 MHz clock sees
two requests. A request made during that low is served by the pulse that ends
it.

The end of a ctl50 reset that comes before the first signature since core90
reset is ignored, because no tag can be open. While ``abort_req`` is high the
transport takes and drops everything the engine offers, and no ``d2h_done``
or ``h2d`` word follows for a FIS from before the abort. Every flush of the
transmit FIFO comes with an abort, and a FIS that the flush cuts gets no
``d2h_done`` even when the flush starts first, as it does when tx75 resets.
The engine therefore sees a tx75 reset exactly as it sees a COMRESET.

Every wait of the sequencer is on one of these named handshakes. The bound is
proved by sby on ``link_recovery`` under the assumptions below, all in core90
cycles. The run is ``formal/recovery/run.sh`` and its record is
``runs/formal/recovery.md``. The harness counts all five causes as
detections and takes ``phy_lost`` as an input. Its prove and cover tasks pass,
and the broken task, which claims a bound below the engine limit, fails.
A second proof, ``formal/oob/run.sh`` with its record
``runs/formal/oob.md``, needs none of these assumptions and shows on
``link_oob`` alone that the COMINIT requests keep the spacing that the
testbench checks, and that a COMINIT request never cuts a COMWAKE pulse.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Assumption on a neighbour
     - Cycles
     - Time
   * - ``abort_done`` rises after ``abort_req`` rises
     - 6,650
     - 73.9 us
   * - ``abort_done`` falls after ``abort_req`` falls
     - 4
     - 
   * - Every FIFO side shows the flush after it is raised
     - 8
     - 
   * - Every side finishes the flush after the later of its release and
       the end of the handshake (it covers the clock monitor's 16 edges before
       rx75 leaves reset)
     - 640
     - 7.1 us
   * - The transport queues the signature after the request
     - 16
     - 

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Proved bound
     - Cycles
     - Time
   * - Detection to a finished engine abort that covers it
     - 6,657
     - 74.0 us
   * - Later of detection and the end of the handshake to the signature
       queued
     - 670
     - 7.4 us

Detection adds three cycles of synchronizer and edge flop. The signature's SOF
then needs the link to leave L_IDLE (a few dwords), the host's SYNC and its
R_RDY, which is the specification's assumption on the host.

Resets
------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Domain
     - Effect when it resets alone
   * - core90
     - The transport, command queue, firmware buffer, out-of-band sequence and
       recovery sequencer restart, and the epoch returns to 0. The receive,
       transmit and report FIFOs flush. The link ends a FIS it was sending
       with SYNC, and the receive front end ends one it was receiving with an
       error marker. The PHY is held in reset for 256 cycles, COMINIT follows,
       and the signature goes out once the PHY is ready and SYNC is received.
   * - tx75
     - The pads drive zero, and the link state machine restarts with ALIGN.
       The tx75 sides of the transmit, line state and report FIFOs flush at
       once and their other sides at their own clock edges, and the
       sequencer aborts with cause 2 a few cycles later. The engine gets no
       ``d2h_done`` for a FIS that the flush cuts, and its port takes nothing
       until the abort, which drops the rest of an engine FIS being written.
       A firmware FIS ends with the aborted result. A FIS being received is
       dropped by the abort without a last word. Once tx75 runs and every
       FIFO side has finished its flush, the sequencer requests COMINIT and
       sends the signature when the handshake ends.
   * - rx75
     - The receive front end restarts. The receive and line state FIFOs
       flush. A Data FIS being received ends at the engine with ``h2d_good``
       low, and a Register FIS is dropped. The link ends the FIS with SYNC
       escape. The clock monitor's ``rx_clock_lost`` then starts a recovery
       with cause 1, which requests COMINIT once rx75 runs again and the flush
       has finished.

Clock crossings
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - From, to
     - Mechanism
   * - Received FIS dwords and end markers
     - rx75, core90
     - ``async_fifo`` 512 x 36, one EBR (``u_rx_fifo``)
   * - FIS dwords to send
     - core90, tx75
     - ``async_fifo`` 512 x 36, one EBR (``u_tx_fifo``)
   * - Received line state (primitive changes, EOF with verdict)
     - rx75, tx75
     - ``async_fifo`` 16 x 8 in LUT RAM (``u_line_fifo``). ALIGN and CONT
       never enter it.
   * - Report of each transmitted FIS
     - tx75, core90
     - ``async_fifo`` 8 x 4 in LUT RAM (``u_report_fifo``)
   * - PHY ready, HOLD request, host FISes accepted
     - pin, rx75, core90 to tx75
     - ``cdc_sync`` (``u_levels_tx``)
   * - PHY status pins, link up
     - pins, tx75 to core90
     - ``cdc_sync`` (``u_pins_core``)
   * - ``rx_clock_lost``, ``rst_tx``, ``ctl_reset``
     - ctl50, tx75 to core90
     - ``cdc_sync`` reset to one, so a clock already stopped at reset is not
       a new detection (``u_causes_core``)
   * - Flush state of the five far FIFO sides
     - rx75, tx75 to core90
     - ``cdc_sync`` reset to one (``u_flush_core``)
   * - Flush request
     - core90 to rx75, tx75
     - ``cdc_sync`` into rx75 for the line state FIFO (``u_flush_rx``), and
       each FIFO's ``reset_pair``

The entries of the four FIFOs are:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - FIFO
     - Entry
   * - Receive, 36 bits
     - [31:0] dword, [32] first dword of a FIS, [33] end marker, [34] verdict
       good (marker only), [35] first dword of a Register FIS. A marker
       carries [7:0] FIS type, [8] bad CRC and [9] other fault in its dword.
   * - Transmit, 36 bits
     - [31:0] dword, [32] first dword, [33] last dword, [34] signature (first
       dword only)
   * - Line state, 8 bits
     - [4:0] line state (``rx_line_t``), [5] verdict, with EOF only
   * - Report, 4 bits
     - [3:2] kind (0 end of a FIS, 1 SOF of the signature, 2 R_ERR before a
       retry), [1:0] result (0 R_OK, 1 R_ERR, 2 aborted, 3 DMAT)

Pad registers
-------------

The 18 received and 17 transmitted word registers are flip-flops with the
``syn_useioff`` attribute. Yosys keeps the attribute on the TRELLIS_FF, and
nextpnr-ecp5 0.11 packs such a flop into the pad's IOLOGIC (mode IREG or
OREG) when it alone samples or drives the pin. nextpnr has no IFS1P3DX or
OFS1P3DX cell of its own. ``phy_tx_k[1]`` is a constant zero with no register.
``tests/unit/sata_link/dev/iologic.sh`` packs the unit with the board's PHY
pins and fails unless all 35 registers are in the IOLOGIC. Out of context the
attribute is removed, because there are no pins.

Resources and timing
--------------------

The unit was placed and routed out of context with tx75 and rx75 at 100 MHz
and core90 at 120 MHz, a third above their clocks. The figures and the run
are in ``runs/ooc/sata_link.md``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Seed 1
     - Seed 2
     - Budget or target
   * - LUT4 (nextpnr total)
     - 3,428
     - 3,428
     - 5,000
   * - EBR (DP16KD)
     - 4
     - 4
     - 4
   * - tx75 Fmax
     - 124.33 MHz
     - 125.53 MHz
     - 100 MHz
   * - rx75 Fmax
     - 137.57 MHz
     - 140.79 MHz
     - 100 MHz
   * - core90 Fmax
     - 138.68 MHz
     - 140.51 MHz
     - 120 MHz

The worst core90 path starts at the command queue's EBR output, whose
clock-to-output alone takes 4.1 ns. The tx75 and rx75 margins depend on
placement, so they must be checked again in the floorplanned shell.

Tests
-----

``tests/unit/sata_link/dev/run.sh`` is the development smoke testbench. A
word-level host with its own link state machine runs on a recovered clock
0.2 % faster than tx75. It checks the scrambler and CRC against the standard's
examples, then the out-of-band sequence and signature, a command into the
queue, a Data FIS each way with HOLD from both sides and CONT, a bad CRC, a
firmware FIS answered R_ERR twice, an X_RDY collision, register errors, an
rx75 reset in mid-FIS, a COMRESET in the middle of a Data FIS while a firmware
FIS is half written, a tx75 reset in mid-FIS and another with a Set Device
Bits FIS waiting to be sent, the end of a ctl50 reset, a stopped receive clock
while the host idles in CONT filler, a fall of ``phy_ready`` while the line
is up, and a core90 reset. After each recovery it checks the cause, the
epoch, the COMINIT request, that the next FIS on the line is the signature,
that the engine got no ``d2h_done`` for a FIS the recovery cut, and that a
firmware FIS cut by the recovery is refused and never sent in part. Its PHY
model answers every COMINIT with COMWAKE and drops ``phy_ready`` until the
handshake ends, and its host restarts its link whenever ``phy_ready`` is low.
Like a real host, it does not end a run of CONT filler at an ALIGN pair, so it
sends SYNC again only when its link restarts.

The testbench then has the host send DMAT into a firmware Data FIS of 129
dwords (after 8 and 40 dwords) and into an engine Data FIS (after 237, 700
and 1,337 dwords), and SYNC into one of each. Each cut FIS must get its own
result (FIS_STATUS result 3 or 2, ``d2h_done`` without ``d2h_ok``), and the
Set Device Bits and firmware FISes after it their own R_OK. It drops
``phy_ready`` with the line idle and busy and holds the PHY's answer back for
20 us, in which exactly two COMINIT pulses of 32 cycles must appear, the
second after the flush.

The testbench also takes ``phy_send_cominit`` at every rising edge of tx75,
as the PHY does, and counts the requests it sees there and their lengths. It
drops ``phy_ready`` 48 times at random moments (12 falls from each
of four seeds, which it prints), with the line idle or busy. After each fall
the receive clock stops for up to 600 ns, which holds the flush and so moves
the second request, and the PHY's answer is held back for 20 us. Exactly two
requests must then be seen on tx75, each of 26 or 27 tx75 cycles (32
core90 cycles), and the line must have been low for at least 32 core90
cycles (356 ns) before each rise. A sweep of the clock stop from 90 to 500 ns
in steps of 2 ns places the second request in the last cycle of the first
pulse and in each of the 32 cycles after it, and the step fails if any of
these cycles is not reached. A COMRESET of 1, 2 or 8 cycles that ends 20 to
44 cycles after a COMINIT rise must be followed by a separate request of full
length. Over the whole run, every rise of ``phy_send_cominit`` must follow at
least 32 low core90 cycles.

Last, during a device Data FIS, it drops
``phy_ready`` at each half dword of the 8 dwords before an ALIGN pair and
raises ``phy_comreset`` 0 to 30 half dwords earlier in steps of two (256
timings). After each it checks that the next frame is the signature, that
its SOF is within 100 us of PHY ready and that the recovery ends. A failed step restarts the link
with a COMRESET, so the later steps still run.

The last step sends 140 Register FISes into an empty command queue and reads
COMMAND, or COMMAND_LEVEL and then COMMAND, in each cycle from 4 before to 10
after the cycle in which the transport commits the entry. The sweeps repeat
until one runs wholly after the 512-word queue has gone round, so every slot
holds a word of an older entry, and every offset must be reached in that
sweep. A read must answer 0 before word 0 and the entry's own words in order
after it, and COMMAND_LEVEL must never count a word that the next COMMAND
read does not return. The testbench prints each step and ends with PASS or
FAIL.

``lint.sh`` runs Verilator's lint on the unit, and ``iologic.sh`` checks the
pad registers. ``run.sh`` and ``iologic.sh`` take ``RTL=<directory>`` to run
on a changed copy of the RTL. A copy whose transport passes every Data FIS to
the engine as good fails the bad-CRC step, and a copy without ``syn_useioff``
on the transmit word fails ``iologic.sh``. The link of commit 58a6876, before
the rules above, fails 16 checks (the broken firmware FIS, the COMINIT after
a tx75 reset, a ``d2h_done`` for the cut Set Device Bits FIS, the signature
after the ctl50 reset and after the receive clock returns) and then stops at
the watchdog, because its recovery never ends. With ``link_oob.sv`` of commit
b3869b2, which raised the line again one cycle after a pulse, 37 of the 48
random falls, 190 of the 206 sweep points and all 75 COMRESET timings fail,
and tx75 sees one merged request 12 times. ``run.sh`` passes its
arguments to the simulation, so ``+verilator+seed+<n>`` draws other seeds.
The figures are in ``runs/tb/cominit-gap.md``.

The smoke testbench does not cover power management requests, a FIS
longer than its type allows, a full command queue or a receive FIFO that
overflows because the host ignores HOLD. The unit's official testbench is
written separately from this page.
