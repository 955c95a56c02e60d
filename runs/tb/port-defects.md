# Port-level defects: tests before and after the mends

Seven defects seen at the board ports of the dual build were mended in the
RTL (merged in commit c5a8188). Each has a test that was run on the tree
before the mends (commit aa3dd96) and on the mended RTL. The tests were
written from the specification and the interface document, apart from the
RTL changes.

| Defect | Test | aa3dd96 | Mended |
|---|---|---|---|
| A transmit flush on an ALIGN pair swallows the signature | Link unit testbench: `phy_ready` falls at each half dword of the 8 dwords before an ALIGN pair, `phy_comreset` 0 to 30 half dwords earlier (256 timings) | 9 of 256 timings without a signature | 0 of 256 |
| A host DMAT or SYNC loses the FIS's outcome | Link unit testbench: DMAT after 8 and 40 dwords of a 129-dword firmware FIS, after 237, 700 and 1,337 dwords of an engine Data FIS, SYNC into one of each | FIS_STATUS stays 0001_0081h, no `d2h_done` for the cut FIS, its report given to the next FIS | Each FIS ends with its own result |
| Two COMINIT requests merge | Link unit testbench: `phy_ready` falls, line idle and busy | One pulse of 43 cycles | Two pulses of 32 cycles, the second after the flush |
| The write context's teardown waits for the host, the link or the event queue | Top level: `teardown_comreset`, `teardown_line`, `teardown_srst`, `teardown_events` | All four fail (no `abort_done`, RECOVERY_TIME 48,582 left from an earlier abort, STATUS 0002_0101h or 0002_0004h, abort 1,854.7 us behind a full event queue) | All pass, aborts 0.41 to 4.5 us, RECOVERY_TIME 35 to 403 cycles |
| Writes to EVENT_COUNT, EPOCH and DEVICE_ID answer without an error | Top level: `read_only_system` through the UART | Three writes answered without an error | All answered with an error, values unchanged |
| FRAMES_FREE misses a DISCARD | Cache unit testbench: counts read 100 cycles after each answer | FRAMES_FREE one short after a firmware or client DISCARD and after the last UNPIN of a retired frame, FRAMES_DIRTY one over after WB_START | All counts right |
| A reset of one domain reaches logic of another asynchronously | `tools/rdc_check.py` on the synthesized dual build | 97 crossings, among them the decoder's page reset into core90 and the link FIFOs' flush flags into the transport | None, 81 reset nets followed |

The mended column comes from runs on the mended RTL before its merge, and the
tests were run again on the merged tree (below). `read_only_regions` passes on
both trees. It guards the other regions' read-only registers, which were
already right.

## What the mends changed

The transmit side keeps a flush visible until the next applied step, and it
starts a drain only while the rest of its FIS is still in the FIFO, so a drain
can no longer outlive its FIS. The transport queues a FIS's owner with its
first dword and holds a report that comes while the FIS is still being
written, so every FIS gets exactly its own report. The out-of-band block holds
a COMINIT request that comes during a pulse and sends it as a pulse of its own.

The engine's write context leaves its DMA Setup, DMA Activate and host-data
waits on a kill, and its drain no longer waits for the frame-committed event.
That event and the tag-failed events are held in the engine and queued after
the abort's last release, ahead of abort-done. The teardown reads the next
ring extent while it releases the current one. At the cap (32 tags of 64
frames) the engine's own teardown took 7,162 cycles before this change and
3,794 after it, in an engine testbench run that is not part of the
repository.

A foreign reset now reaches each domain through `reset_pair`, a synchronizer
in the observing domain that asserts by the third edge and never releases
before the other side has entered reset. All twelve crossing FIFOs, the
decoder's and encoder's page hand-offs and the formatter's job reset use it.
The decoder's smoke test offered a fill in the cycles right after a core90
reset pulse, before the nrz side had taken the reset, and the fill was cut; it
now waits 12 core90 cycles, as a sender that follows the reset rule does.

## Not run or not checked

- The ALIGN-pair sweep cannot reach the hazard on the merged RTL, because the
  synchronized flush now lasts about 9 tx75 cycles, longer than an ALIGN pair.
  The drain mend alone was shown on the link's RTL without the reset change
  (0 of 256 timings failing).
- Test 3 times "after the flush" from internal signals of the link.
- `teardown_events` stops the core's event pops by forcing the bus address of
  those reads (`dut.bridge_addr`), so it depends on internal names.
- The reset crossing check reads connections, not LUT contents, so it can
  over-report, and it runs on the synthesized netlist, not the routed one.
- `reset_pair` has no proof. A reset shorter than the far synchronizer's delay
  that comes just after an earlier handshake ended could be acknowledged by
  that handshake; every reset source in the design lasts far longer.

## Regression on the merged tree, commit c5a8188

The dual build's smoke, port and regression scenarios (32, the regression
ones with `+full=1`) ran with seed 1, three at a time, on a machine that was
also placing and routing:

| Result | Scenarios |
|---|---|
| Pass | link, crc, activate, collision, comreset, reset_tx75, media, abort, teardown_comreset, teardown_line, teardown_srst, teardown_events, read_only_system, read_only_regions, hits, misses, reset_ctl50, reset_core90, reset_pll_a, reset_sdram125, reset_rx75, reset_nrz0, reset_nrz1, race, stale, flush, dma, uart, oob, link_errors |
| Fail | comreset_loaded, dirty_restart |

`dirty_restart` fails as before: the restarted firmware cannot learn a dirty
frame's LBA, so the FLUSH CACHE EXT after the restart does not end.
`comreset_loaded` fails differently from its last run (an IDNF of tag 5 at
123.8 ms): after 160 ms tags 0 to 3 are done, tags 4 to 31 stay open and no
FIS moves for 100 ms, so the stall watchdog ends the run at 260 ms
(stall watchdog).

A traced rerun in a scratch copy (core RAM and engine state dumped every 5
ms) found the cause in the firmware's media scheduler. Tag 4 holds the link
with an open DMA Setup and waits for LBA 100576, whose read has waited since
147 ms. At 149.8 ms `position_quick()` put sector 1 of that track under the
next pulse, which always fails the read lead, and sector 0 was behind the
head, so the chain for the index ended at sector 1 and left it out. The run
then ended, the actuator went idle, and `chain_post()`, which runs only while
the actuator runs, came too late at the next visit. `pick()` serves the
shortest positioning time, and the 250 ms age limit would force the stranded
requests only at about 397 ms, while tags 5 to 7 keep adding cheaper ones.
With the age limit at 40 ms (scratch firmware only) the stall is gone and the
8-tag variant passes, but the full variant then ends on a tag's 250 ms
time-out: 4,096 sectors of one actuator need about 257 ms of media time. The
IDNF of the earlier runs comes from the same place: `chain_post()` wrote the
index position while the job for the track's last sector was still in the
formatter, so the next seven jobs ended with an LBA mismatch.

The single build's 23 scenarios ran the same way: 22 pass and `reset_pll_a`
fails. After the PLL_A lock loss, the first queued read of LBA 22000 ends
with an NCQ error (Set Device Bits status 41h, error 10h, IDNF) at 7,431 us.
The landed tree before the mends (aa3dd96) fails in the same way at the same
time, and the scenario passes with seed 2 on c5a8188, so the failure is not
from the mends. It was not traced.
