===============
Protocol models
===============

Two Murphi models check the protocols whose ordering rules are a main job of
their block: the SATA link protocol between the host's and the device's link
state machines, and the cache pipeline that reads and writes the frame state
table and the LBA-to-frame map. Each is explored exhaustively by rumur at the
smallest size at which requests collide. The models are in ``model/murphi/``,
and each counterexample they produced is a directed test case in
``tests/cases/protocol/``.

You run both with ``make model``. It needs the Debian package ``rumur``, a C
compiler and Python 3. For every run, ``model/murphi/check_model.sh`` sets the
model's constants, generates the verifier with ``rumur``, compiles it with
``cc -O2 -mcx16`` and runs it on 2 threads for at most 300 s. The design runs
must end with no error and every cover hit. Each broken variant must fail with
its expected message. A missing tool, a run cut at 300 s, a missing state count
or any other outcome fails the target. The logs are in ``build/model/``. The
whole target takes about 15 minutes, most of it compiling the generated C, and
it is not part of CI.


Link protocol model
===================

Design
------

The model holds the host's and the device's link state machines and one
bounded, in-order channel per direction. A channel holds at most 3 messages,
which gives the latency between a primitive leaving one side and taking effect
on the other. A side sends a primitive only when it changes, as CONT does on
the line, and the receiving side keeps acting on the last primitive it
received. SOF, each data dword and EOF are one message each. ALIGN, CONT,
scrambling and the CRC calculation are below this level, so a line error is a
flag on a data dword and the receiver's CRC check is the absence of that flag.

One rule firing is one dword time of one side: the side sends the output of
its state and then acts on the next message from the channel, or on the
repeated last primitive if the channel is empty. The two sides' dword times
interleave freely. Other rules are the transport asking to send, the transmit
FIFO running dry and refilling, the receive FIFO filling and draining, either
side escaping with SYNC, a line error on a data dword, COMRESET, and the PHY
becoming ready after it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - States
   * - Idle and recovery
     - L_NoComm, L_IDLE, L_SyncEscape
   * - Transmit
     - HL_SendChkRdy, DL_SendChkRdy, L_SendSOF, L_SendData, L_RcvrHold,
       L_SendHold, L_SendEOF, L_Wait
   * - Receive
     - L_RcvWaitFifo, L_RcvChkRdy, L_RcvData, L_Hold, L_RcvHold, L_GoodCRC,
       L_GoodEnd, L_BadEnd

L_SendCRC is merged into L_SendEOF, and the CRC check of L_RcvEOF is made when
EOF arrives. L_RESET, L_NoCommErr and L_SendAlign are reduced to L_NoComm and
a "PHY ready" step that leads to L_IDLE.

Each side starts with two FISes queued, FIS 0 with one data dword and FIS 1
with two. A run has at most one COMRESET, one SYNC escape and one line error.
A FIS that fails is retried once, at the head of its queue. After COMRESET
both sides abort their queues, the channels are empty, and the device queues
its signature, which it retries until it gets through. Both start states are
explored, with and without a COMRESET to come, so that the liveness check
also covers the schedules in which no COMRESET can rescue a stuck link.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Property
     - How it is checked
   * - No deadlock or livelock
     - Liveness: from every reachable state, both sides can reach L_IDLE with
       empty channels, empty queues and the signature delivered. The host
       backs off at most once between two ends of a FIS (an assertion).
   * - Delivered once and in order, or reported failed
     - At delivery: the sender still sends the FIS, it was not delivered
       before, its CRC is good and it is not older than the last one delivered
       from that sender. At the sender's result: R_OK only for a delivered
       FIS, failure only for one that was not delivered.
   * - Signature first
     - The first FIS the host receives after COMRESET is the signature.
   * - Unexpected primitives
     - Every state lists the primitives it can receive. Anything else is an
       error, and so is SOF, a data dword or EOF outside a receive state.
   * - Frame content
     - Data dwords arrive in order, none lost or repeated, and EOF follows the
       last one.

The model is run by ``make model`` as ``link``. It explores 2,312,440 states
in about 60 s and finds no error.

Decisions
---------

The device keeps sending X_RDY until it receives R_RDY. When both sides raise
X_RDY, the host backs off as the standard's HL_SendChkRdy requires. A device
that backs off as well livelocks, which the variant ``DEVICE_BACKS_OFF`` shows
as a cycle of ten dword times in which no FIS moves (see
``runs/murphi/link_livelock.md``).

The device never escapes between EOF and the receiver's answer. The standard
lets a transport abort at any time, but an escape from L_Wait can come after
the receiver has accepted the FIS, and the sender then reports a failure for
a delivered FIS and sends it again. In L_Wait the device leaves only on R_OK,
R_ERR or SYNC, and a lost answer ends at COMRESET.

A side asks to send only after it has spent one dword time in L_IDLE sending
SYNC, as in the standard, so SYNC always separates the end of one FIS from the
next X_RDY on the line.

The model is stricter than the standard. The standard's idle and
receive-wait states drop any dword they do not expect, and the model counts a
stray primitive or frame content there as an error. The design never produces
one, so the check is sound, and the strictness is what exposed the late R_RDY
of the old collision plan. The constant ``STRICT_FRAMING`` restores the
standard's behaviour, which the livelock run uses.

COMRESET flushes both channels and the device's transmit queue before the
signature is queued. The variant ``KEEP_TX_FIFO_ON_RESET`` keeps a cut FIS
and sends it ahead of the signature.

What it leaves out
------------------

* ALIGN, CONT, the scrambler and the CRC value.
* DMAT and the power-management primitives.
* Waiting in L_RcvWaitFifo for receive FIFO space. The receiver goes on to
  L_RcvChkRdy at once, and FIFO pressure is modelled by HOLD inside a frame.
* FIS types and contents, and the host sending after COMRESET. After a
  COMRESET only the signature is sent.
* More than one COMRESET, escape or line error per run, and more than one
  retry. The RTL retries a short FIS up to 3 more times.
* Real timing. Both sides run at any relative speed, which includes the
  lockstep of two 75 MHz clocks.


Cache pipeline model
====================

Design
------

The model holds the frame state table (free, filling from host, filling from
media, valid, dirty, writing, error and retired), the map from LBA to frame as
a small array, each frame's LBA and reader count, and the free list. The
pipeline follows the cache controller's RTL. DISCARD and UNPIN take the fast
path, and so does WB_START while no superseded frame is being written, whose four stages (issue, read, execute, write) are modelled
cycle by cycle. The table is read at issue, and the execute stage takes the
newest value, forwarded from the writes still in flight. Every other command
(PROBE, ALLOC_MEDIA, ALLOC_HOST, COMMIT, FILL_DONE, WB_DONE, EVICT, and
WB_START while a superseded frame is being written) waits until the fast path is empty and then runs alone, so it is one step in the
model. Those are the only stall and the only bypass.

Clients issue commands at any time, one at a time each:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Client
     - Commands
   * - Host write tag
     - ALLOC_HOST, then COMMIT or DISCARD (a bad CRC). At most 2 writes per run.
   * - Host read tag
     - PROBE with pin, then STAGE when the frame holds data, then UNPIN
   * - Media filler
     - ALLOC_MEDIA of either LBA, the media read, then FILL_DONE good or failed
   * - Write-back agent
     - WB_START of a dirty frame, the media write, then WB_DONE good or failed
   * - Evictor
     - EVICT of any valid frame or frame in error
   * - Abort sequencer
     - DISCARD and UNPIN for the tags that COMRESET aborted

Every frame carries a data version for checking: V0 is on the media at the
start, and the two host writes make V1 and V2. The media filler copies the
media's version when it reads, and the write-back agent copies the frame's
version to the media when it writes. A read records every version that was
current for its LBA between its PROBE and its STAGE.

COMRESET aborts the write and read tags once per run, at any point. A command
that a tag has already sent runs to its end, so a COMMIT already queued
commits its frame. The abort sequencer then discards the frame that the write
tag was filling and unpins the frame that the read tag held.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - How it is checked
   * - Ownership
     - A frame has at most one owner among the clients. The free list and the
       table agree. The map never names a free frame. A frame's reader count
       equals the pins that clients hold on it.
   * - No frame leaks
     - A filling or writing frame has its owner, a valid or dirty frame is
       named by the map, and a retired frame is unmapped and pinned. A frame
       in error may be unmapped and unpinned, because the evictor's sweep of
       the table frees it.
   * - Data
     - A read returns data of its own LBA that was current at some time
       between its PROBE and its STAGE, never a failed fill and never a frame
       that was freed while pinned. A mapped valid, dirty or writing frame
       holds the current data.
   * - Order
     - A clean or unmapped LBA has its current data on the media, so a later
       probe or fill of the LBA finds the last committed data.
   * - Deadlock
     - Liveness: from every reachable state the fast path drains and every
       client returns to idle. Both start states are explored, with and
       without a COMRESET to come.

The frames form a scalarset, so rumur explores each state once for all
numberings of the frames, and an allocation may take any free frame.

Sizes
-----

The model with three frames, two LBAs and COMRESET needs 3,020,489 states and
ran for 322 s, which is past the 300 s limit. It was run once with a longer
limit, before the write-back hold was added, and found no error. ``make
model`` therefore runs three cut configurations, each leaving features out.

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 34

   * - Run
     - Configuration
     - States
     - Left out
   * - ``cache_one_lba``
     - 3 frames, LBA 0, COMRESET
     - 763,127
     - A second LBA, so no frame is reused for another LBA
   * - ``cache_two_lbas``
     - 3 frames, LBAs 0 and 1, the filler on both
     - 238,911
     - COMRESET
   * - ``cache_two_cleaners``
     - 3 frames, LBA 0, two write-back agents
     - 664,673
     - A second LBA and COMRESET

The write and read tags work on LBA 0 only. One write-back agent runs in the
first two configurations.

Decisions
---------

A fill whose LBA was superseded while it ran is dropped at FILL_DONE. The
frame is freed, or retired while it is pinned. Without that check the older
media data replaces the committed write (variant ``NO_SUPERSEDE_CHECK``).

A superseded frame that a read tag has pinned is retired and freed by the last
UNPIN. Freeing it at once lets the frame be taken again while the read still
copies it (variant ``FREE_PINNED_OLD``).

A frame in error is never retired. A failed FILL_DONE of a superseded frame
that is pinned leaves the frame in error, unmapped, and a COMMIT that
supersedes a pinned frame in error leaves it in error as well. The pinned read
then fails at its STAGE, and EVICT frees the frame once it is unpinned.
Releasing such a frame to retired lets the read stage a failed fill (variant
``ERROR_RETIRED``). The cache controller keeps the model's rule.

EVICT looks its frame up by the LBA the frame was last mapped to, which the
cache controller writes into the frame's side record whenever it maps the
frame, and removes that entry if it names the frame. Firmware can send EVICT
with a stale LBA, and by then the frame may be mapped to another LBA, so
trusting the command's LBA frees a mapped frame (variant
``EVICT_TRUSTS_COMMAND_LBA``).

Write-backs of one LBA must not overlap. If the write-back of a new frame
starts while the superseded frame is still being written, the old media write
can land last and leave a clean frame over stale media (the run
``cache_overlapped_write_backs``, with two write-back agents and the variant
``WB_START_IGNORES_HELD``). A COMMIT that supersedes a frame being written sets
the held bit of the new map entry and counts the superseded frame, WB_START is
a map command while that count is above zero and is refused while the bit is
set, and the superseded frame's WB_DONE clears the bit.

The fast path forwards the newest value to its execute stage. Without it, a
WB_START right behind an UNPIN of the same frame writes the old count back
(variant ``NO_FORWARDING``). A map command waits for the fast path to drain.
Without that, a WB_START still in flight overwrites the pin of a PROBE
(variant ``SLOW_SKIPS_DRAIN``).

The abort waits for a COMMIT that the write tag has already sent and discards
only frames still filling. Sending DISCARD for the frame of a queued COMMIT
gives the frame two owners (variant ``ABORT_SKIPS_COMMIT_WAIT``).

A PROBE pins any mapped frame. The read tag fails without staging when the
answer shows the frame in error, and waits with STAGE while it is filling.
FILL_DONE is never refused for a pinned frame. Refusing it leaves the reader
and the filler waiting for each other (variant ``FILL_WAITS_FOR_PINS``).

A COMMIT, DISCARD, FILL_DONE, WB_DONE or UNPIN that the cache would refuse is
an error in the model, because its client never expects a refusal.

What it leaves out
------------------

* STAGE and STORE data movement. A frame's data version is set when the write
  tag gets its frame and when the filler reads the media.
* The hashed map in SDRAM and its map-fault answer, the PIN and READ_STATE
  commands, the epoch check on firmware commands, and events.
* The front end's command order. Commands of different clients run in any
  order, which includes the order of the RTL's queue.
* More than one write tag or read tag, and more than one frame per tag. The
  reader count is limited to 2 (a read tag and the unpin of an aborted one).
* Resets of single clock domains. COMRESET is the only abort.


Findings
========

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Run
     - Counterexample
     - Outcome
   * - ``link_old_plan_livelock``
     - Device backing off on X_RDY repeats the collision for ever
     - Device keeps X_RDY until R_RDY
   * - ``link_old_plan_stale_r_rdy``
     - With the old plan, a late R_RDY makes the device send SOF to a host
       that waits in L_RcvWaitFifo
     - Removed by the same fix
   * - ``link_escape_in_wait``
     - An escape from L_Wait reports a failure for a delivered FIS and sends
       it twice
     - No escape after EOF
   * - ``link_no_flush``
     - A FIS cut by COMRESET goes out ahead of the signature
     - Transmit FIFO flushed before the signature
   * - ``cache_no_supersede_check``
     - A read-ahead fill replaces a committed write
     - Superseded fill dropped at FILL_DONE
   * - ``cache_free_pinned_old``
     - A pinned superseded frame is freed and taken again
     - Retired until the last UNPIN
   * - ``cache_error_retired``
     - A pinned reader stages a failed fill after the frame loses its map
       entry
     - Frame stays in error
   * - ``cache_evict_trusts_command_lba``
     - EVICT with a stale LBA frees a frame in error that another LBA maps
     - EVICT takes the LBA from the frame's side record
   * - ``cache_overlapped_write_backs``
     - Two write-backs of one LBA finish out of order and leave stale media
     - Held bit in the map entry, WB_START refused while it is set
   * - ``cache_abort_skips_commit_wait``
     - The abort discards the frame of a queued COMMIT
     - Abort waits for commands already sent

Every other variant in ``model/murphi/murphi.mk`` breaks one rule to show
that a check can fail. The runs and their figures are in ``runs/murphi/``.

Each counterexample is a scenario in ``tests/cases/protocol/``, written as
steps for the top-level testbench and the outcome it must check. The format
is described in ``tests/cases/protocol/README.md``.
