# Top-level testbench, first runs on the landed RTL

The top-level testbench (`tests/top`, described in `doc/verification.rst`) was
run twice on the dual build, seed 1, on the committed device models of
`tests/models`. The first run took the RTL and firmware of the working tree at
commit add396a, with other units' edits of that hour in it. The second took a
clean export of commit f7e0470 (`git archive`), after the RTL and firmware had
taken fixes for causes 1 to 5 and 8 below. Both used the firmware built from
the same tree. Each scenario ran in its own
Verilator process, four at a time, with `tests/top/run.sh`. The simulator runs
at about 270 us of simulated time per second of wall time, and each scenario
spends its first 8.9 ms of simulated time (about 35 s) on firmware start-up.

## What passes

The link comes up through the out-of-band handshake, the signature is right,
and every IDENTIFY word of the specification's table matches. SET FEATURES
moves words 79 and 85 and an unknown subcommand ends with ABRT. A Data FIS with
a bad CRC fails its tag through the NCQ error path, log 10h names it, and the
sectors it carried keep their old data (D3). Auto-Activate is set in the DMA
Setup exactly when the host enabled it (DR-7). The collision sweep met the
device's Set Device Bits 16 times with the host's X_RDY, and every command
completed after the host backed off (DR-5). Every COMRESET inside a Data FIS,
in both directions, was followed first by a clean signature (DR-4).

```
[ 21345.000 us] 16 X_RDY collisions seen
[ 18680.000 us] worst abort 0.54 us, worst signature 5.39 us after the later of detection and PHY ready
[ 23047.056 us] RECOVERY_TIME 161 core90 cycles (1.8 us)
```

The recovery bound held with a wide margin in every recovery measured: the
engine's abort ended within 2.1 us of detection and the signature's SOF within
12.3 us of the later of detection and PHY ready, against 100 us each. These
are not the worst states of the specification, because firmware never had
more than a few frames per tag in the engine when the reset came.

## Results of the first run

| Scenario | Result | Checks passed, failed | Cause of the failures |
|---|---|---|---|
| link | pass | 719, 0 | |
| crc | pass | 332, 0 | |
| activate | pass | 735, 0 | |
| collision | pass | 1,414, 0 | |
| stale | pass | 528, 0 | |
| comreset | fail | 1,677, 1 | media position one sector late (1) |
| hits | fail | 1,280, 1 | (1) |
| flush | fail | 360, 2 | (1), media read-back of the flushed sectors wrong |
| race | fail | 405, 2 | (1) and the IDNF it causes |
| misses | fail | 406, 4 | (1), IDNF and UNC NCQ errors, reads over 50 ms |
| comreset_loaded | fail | 902, 2 | (1), IDNF NCQ errors on the read-back |
| media | fail | 260, 17 | sector 0 of a track never read (2) |
| reset_ctl50 | fail | 711, 6 | ALIGN gap at the reset (3), reads over 60 ms |
| dirty_restart | fail | 625, 3 | ALIGN gap (3), dirty frames never written back (R3-2) |
| reset_core90 | fail | 348, 1 | every command refused after the reset (4) |
| reset_pll_a | fail | 501, 1 | IDNF from (1) |
| reset_sdram125 | fail | 291, 21 | D2H FISes after the release of queued commands (5) |
| reset_tx75 | fail | 493, 5 | reads open over 60 ms after the recovery |
| reset_rx75 | fail | 239, 3 | no signature after the receive clock returned (6) |
| reset_nrz0 | fail | 364, 1 | IDNF from (1) on the re-read |
| reset_nrz1 | fail | 352, 3 | reads open over 50 ms, IDNF |
| abort | fail | 256, 12 | non-queued command while tags open: no abort, no answer (7) |
| dma | fail | 245, 2 | READ and WRITE DMA EXT refused with ABRT (8) |

## Causes

(1) Media jobs run one sector late. Firmware reads SERVO_SECTOR, adds one and
writes the sum to POSITION as the LBA under the next sector pulse. When a
pulse falls between the servo read and the position reaching the formatter,
about 11 us of every 60 us slot in these runs, every job of the run executes
one slot late. A write then lands on the next LBA's sector and destroys it,
and a read takes the wrong sector and fails with IDNF. The channel model saw
it as

```
media_channel_model 0: ERROR: sector with LBA tag 00002AF8 written at LBA 11001
media_channel_model 0: ERROR: sector with LBA tag 00002AF9 written at LBA 11002
```

The trace of `hits` shows the servo read at 9,892.5 us, the sector pulse at
9,900.0 us and the POSITION write at 9,903.6 us. The position must be tied to a
pulse, for example by reading the servo sector right after a pulse, or by a
formatter command that sets the position of the pulse just seen.

(2) Firmware posts only the requests of the current track that are still ahead
of the head, and waits until the end of the track before it looks again. By
then the servo reads sector 0 or later, so a request for sector 0 is never
ahead of the head. LBAs 40000, 40100, 40200 and 40300 of `media` start tracks
or fall early in them, and none of their reads ended in 60 ms:

```
[  9608.550 us] register 40014 <= 14000000
[  9619.350 us] register 40008 <= 00009c41
[ 13133.706 us] register 40008 <= 00009c5b
```

(3) A ctl50 reset alone also resets tx75, rx75 and both nrz domains. The clock
monitors run in ctl50 and report every clock stopped while ctl50 is in reset,
which asserts those domains' resets. The link's transmit path restarts in the
middle of its ALIGN schedule, which the host saw as

```
FAIL: link: more than 254 dwords without an ALIGN pair
```

The specification says the core90 units keep running through a ctl50 reset.

(4) After core90 alone is reset, firmware keeps its view from before the reset
and refuses every command, IDENTIFY included, with ABRT, although the host got
a new signature:

```
FAIL: IDENTIFY DEVICE failed with status 51h error 04h
```

(5) After PLL_B loses lock, firmware releases queued commands with status 40h
and then sends a further Register D2H FIS with the device fault, which a host
cannot assign to a command. Four tags opened before the loss stayed open for
the rest of the run.

(6) When the receive clock stops, the device aborts (cause 1, the abort and
recovered events arrive) but sends no signature after the clock returns, and
the host waits for it for 250 ms. In the second run the end of a ctl50 reset
does the same: the device asks for COMINIT, the host answers with COMWAKE,
`phy_ready` rises, and no signature follows. The link page has the end of a
ctl50 reset do only the abort steps, not the flush and the signature, while
the interface page has the link send the signature after every handshake.
The testbench side is not ruled out for the receive clock case, because the
host model keeps `phy_ready` high through the stop.

(7) A FLUSH CACHE EXT sent while four queued reads were open got no answer,
and none of the reads completed in 120 ms. The specification wants all open
tags aborted with NQ in log 10h.

(8) The specification lists READ DMA EXT and WRITE DMA EXT as supported, and
the engine and firmware do not implement them yet. The scenario stays in and
fails.

## Second run, commit f7e0470

| Scenario | First run | Second run | Failures left |
|---|---|---|---|
| link, crc, activate, collision, stale | pass | pass | |
| comreset | fail (1) | pass | |
| hits | fail (1) | pass | |
| media | fail (2) | pass | |
| race | fail (1) | pass, 4 fills dropped | |
| flush | fail (1) | pass | |
| dma | fail (8) | pass | |
| reset_sdram125 | fail (5) | pass | |
| reset_core90 | fail (4) | fail, 698 and 5 | IDENTIFY answered, but four reads after the reset stay open past 60 ms |
| reset_ctl50 | fail (3) | fail, 317 and 3 | no signature after the COMINIT that ends the reset (6) |
| misses | fail (1) | fail, 359 and 17 | a read job ends MISSED (status 2 in event 3000020E), the frame goes to error and tag 3 fails with UNC; reads on both actuators then stay open |
| comreset_loaded | fail (1) | fail, 827 and 2 | two NCQ errors with ABRT on the read-back after the COMRESET |
| reset_pll_a | fail (1) | fail, 589 and 1 | an NCQ error with UNC on a read after the recovery |
| reset_nrz0, reset_nrz1 | fail | fail, 8 each | the reads again after the channel clock stop stay open past 60 ms |
| reset_tx75 | fail | fail, 493 and 5 | reads after the recovery stay open past 60 ms |
| abort | fail (7) | fail, 256 and 12 | unchanged |
| reset_rx75 | fail (6) | fail, 239 and 3 | no signature after the receive clock returned (6) |
| dirty_restart | fail, R3-2 | failing, not finished when this record was written | no signature after the ctl50 reset (6), so the write-back of R3-2 was not reached |

The recovery figures of the second run stay within a few microseconds, as in
the first.

## Decisions taken from these runs

| Change | Before | After |
|---|---|---|
| SDRAM model | stand-in without board delay: `crc` read back data with bytes wrong | `tests/models/sdram_model.sv`: `crc` passes, 332 checks |
| PLL lock loss | LOCK forced and released: the domains never left reset | the cell model's own outputs stopped and LOCK restored after its lock time: recovery in 5.5 us |
| Firmware restart | IDENTIFY timeout 50 ms | 250 ms, because the frame-table sweep after a restart takes about 95 ms |
| Wrong read data | counted at once | counted when the tag completes, because a host discards the data of a failed read |

## Planted bugs

`make -f tests/top/top.mk tb-plant` caught all three: the device-role link
backing off at X_RDY (link loopback, 12 failed checks), the transport passing
every Data FIS as good (`crc`, 8 failed checks), and a signature with sector
count 00h (`link`, 1 failed check).

## Not run or not checked

The full-length runs (`long_write`, `full_rate`, `mixed_rate`) were not run,
so DR-1 (streaming part), DR-8 and DR-9 have no figure yet. The smoke test on
the synthesized netlist is not written. The single build was not run. The
COMRESET positions cover five dwords, not every dword of a Data FIS. Each
scenario ran with seed 1 only, and the media path's outcome depends on where
in a slot firmware reads the servo, so a pass of `comreset` or `hits` in one
run and a fail in the other is not by itself a fix.

## Line coverage

Ten scenarios (the eight of the CI set, `hits` and `stale`) were run with
`--coverage-line` on the working tree between 12:00 and 12:40. They hit
5,676 of 6,391 RTL lines, 88.8 %, against the 90 % target. The runs came from
two builds about 40 minutes apart while the RTL was changing, so lines of
files that changed in between are merged by number. The lowest files:

```
  35.5 %     43 of   121  rtl/ctl/ctl_uart.sv
  77.5 %     55 of    71  rtl/link/link_oob.sv
  80.4 %    270 of   336  rtl/link/sata_tx.sv
  81.0 %    213 of   263  rtl/ctl/ctl_core.sv
  82.4 %    402 of   488  rtl/buffer/sector_buffer.sv
  88.8 %   5676 of  6391  all RTL lines, target 90 %
```

The twelve scenarios of the regression set, which exercise the UART, the
resets and both actuators, were not included, so `tb-coverage` as committed
(all 22) has not been run to its end. Its full run, with the scenarios added
since, is in `runs/tb/coverage.md`, and the full-length runs are in
`runs/tb/full-length.md`.

## Third run, commit 555a46c

The third run took a clean export of commit 555a46c, with the firmware's
fixes (missed sectors read again, shorter command handling, the error Set
Device Bits before the answer to a non-queued command, the core90 reset mark
in FREE_LOW), the link's recovery change (every recovery ends with COMINIT
and the signature), the re-timed buffer and slot pool, the engine's read-slot
fix and the engine slot monitor. All 26 scenarios ran side by side, 13 at a
time, seed 1.

| Scenarios | Result |
|---|---|
| link, crc, activate, collision, comreset, reset_tx75, media, abort, hits, misses, reset_ctl50, reset_core90, reset_pll_a, reset_sdram125, reset_rx75, reset_nrz0, reset_nrz1, race, stale, flush, dma, oob, link_errors | pass, 23 scenarios |
| comreset_loaded | no result: nothing printed after 11.3 ms of simulated time for over 20 minutes, stopped |
| dirty_restart | no result: nothing printed after the FLUSH CACHE EXT at 111.4 ms that follows the ctl50 reset with dirty frames, stopped |
| uart | no result: nothing printed after the IDENTIFY at 79.4 ms that follows the firmware restart from the UART, stopped; it stopped at the same point on commit e0c8772 |

`reset_nrz0` and `reset_nrz1` had failed on the run before with another
LBA's sector, or one torn part-way, in a host read. The engine's transmit
side took its read slot only in the settle window after each sector, and a
read context that staged its next slot after that window left the engine
reading a slot it had released. The fix (commit 550ee40) lets the slot
follow the context until the staged flag rises. A new monitor fails any run
in which the engine reads a slot its allocator does not hold; on the engine
before the fix it failed both scenarios:

```
FAIL: tag 6 LBA 26021 holds data of LBA 26029 version 0, which is not allowed here
FAIL: the engine reads only slots it holds
```

`comreset_loaded` had shown the same wrong data before the fix. Whether it
still does is not known, because the run gave no result. The three runs
without a result were not traced, so it is open whether the device, the
firmware or the host model stops them.

## Fourth run, commits 9c94e21 and ad8bb68

The fourth run took two clean exports: 9c94e21, the tree with the cache's
copy engine merged, the clock buffers and the testbench's watchdogs, with
that tree's firmware, and ad8bb68, which adds the firmware for faster read
misses and the firmware's check of the command entry's kind. Each ran all
26 scenarios, five at a time, seed 1, dual build. With the watchdogs no
scenario runs silent: each prints a progress line every 10 ms and fails
when nothing moves for 100 ms.

| Scenarios | 9c94e21 | ad8bb68 |
|---|---|---|
| link, crc, activate, collision, comreset, reset_tx75, media, abort, hits, misses, reset_ctl50, reset_core90, reset_pll_a, reset_sdram125, reset_rx75, reset_nrz0, reset_nrz1, race, stale, flush, dma, oob, link_errors, uart | pass, 24 scenarios | pass, 24 scenarios |
| dirty_restart | fail: the FLUSH CACHE EXT after the ctl50 reset does not end within 100 ms, and LBAs 72000 to 72031 keep their old data on the media | fail, the same two checks (627 passed, 2 failed) |
| comreset_loaded | fail: tags 2 to 5 still open at 250 ms | fail at 89.5 ms: `DMA Setup of tag 2 inside another piece`, then an NCQ error nobody expected |

`dirty_restart` is review row R3-2: the restarted firmware cannot learn the
LBA of a dirty frame, so it queues no write-back (`runs/tb/hangs.md`).
On ad8bb68, `comreset_loaded` sent no FIS from about 30 ms to 89 ms with all
eight tags open, and the device then started a DMA Setup while the host still
expected data of the one before. This is a protocol fault of the device that
the faster firmware exposed.

Traced afterwards, with monitors in a scratch copy of the testbench: after
the COMRESET every read is one 128-frame piece, tag 0's context starved on
an empty ring because the media scheduler read LBA 100097 69 ms after its
allocation, and when tag 1's piece started, the next EXTEND took the tag past
the engine's 64-frame cap (ring 48, context 12, extent 8), because firmware
counted a context as 8 frames. The engine failed tag 1, cut its piece
118,437 dwords short, and sent a completion Set Device Bits and tag 2's DMA
Setup before firmware's abort.

```
[ 86596.539 us] cl cap tag 1 ring 48 context 12 extents 8 run 8 held 60
[ 86596.650 us] cl tx 12->13 act 1 tag 1 ... dwords 118437 stop 1
[ 86612.272 us] cl tx 2->6 act 0 tag 2 ... frames 128
```

The engine now holds its transmit side after a cut read piece until the
abort of every tag (7b1d620), and firmware counts a context's whole extent
(ef31f58). With both, `comreset_loaded` completes tags 0 and 1 and fails at
123.8 ms on an IDNF of tag 5, and link, crc, comreset, reset_tx75,
reset_core90, reset_ctl50, abort, hits, misses, race and dma pass.

## Landed tree, commit ef31f58

The two fixes were checked again on a clean export of ef31f58, seed 1, dual
build, six at a time: `reset_ctl50`, `reset_core90`, `reset_nrz0`,
`reset_nrz1`, `reset_pll_a`, `reset_sdram125`, `reset_rx75`, `stale`,
`flush`, `oob` and `link_errors` pass, and CI ran the eight smoke scenarios
on the same tree. `comreset_loaded` completes tags 0 and 1 and fails as in
the scratch copy:

```
[123773.567 us] host: NCQ error: Set Device Bits status 41h error 10h completed 00000000h
FAIL: NCQ error nobody expected
```

`hits`, `misses`, `race`, `dma`, `uart` and `dirty_restart` were not run
on this export.
