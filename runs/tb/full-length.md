# Full-length top-level runs

The three full-length scenarios (`long_write`, `full_rate`, `mixed_rate`)
were run on the RTL and firmware of commit 58a6876, each built from a clean
export (`git archive`) with the firmware of the same tree, seed 1, dual build,
one Verilator process per scenario. The first runs used the testbench of that
commit. The testbench was then changed and the runs repeated on the same RTL
and firmware with the testbench of commit b3daa19 and its follow-up (the
streamed LBA range of the slot check). The machine was heavily loaded, so
the simulator ran at 90 to 140 us of simulated time per second, not the 270
of the earlier record.

None of the three passes. The figures below show where each one stops, and
the causes are traced to the unit. No RTL or firmware was changed.

## Runs on the committed testbench (58a6876)

| Scenario | Result | Checks passed, failed | What stopped it |
|---|---|---|---|
| `long_write` | fail, stopped by hand at 58.9 ms | not finished | `tag 0 open for 50000 us`: the host's 50 ms command limit, against a write that needs about 1.8 s at the link rate (testbench) |
| `full_rate` | fail | 415, 4 | the loop of hits ended at once and both actuators read 0 sectors in the window (testbench), then tag 0 failed with ABRT at 45.1 ms (cause 2) |
| `mixed_rate` | fail | 560, 3 | no hit was issued (testbench), two tags failed with ABRT (cause 2) |

Four testbench defects were found and fixed:

1. The rate loops of `full_rate` and `mixed_rate` waited on the open tags,
   and a queued command is not open until the host has sent it, so each loop
   ended before its first pass. They now wait on the tags that are open or
   still queued in the host (`host_busy_tags`).
2. `long_write` kept the host's 50 ms command limit. It now sets 4 s.
3. The drive geometry (32 sectors, 2 heads, 8M sectors per actuator) needs
   131,072 cylinders, and the channel's CYLINDER register has 16 bits. The
   top of each actuator, where `long_write` starts, could not be reached:
   firmware wrote `9000fe00` (cylinder FE00h for 1FE00h) and set the position
   to 3F8012h for a job of LBA 7F8012h, so the job ended MISSED. The
   testbench now uses 4 heads (8 in the single build).
4. `mixed_rate` allowed its SET FEATURES 2 ms, and firmware took 2.3 ms. The
   wait is now 60 ms, and the host's own 50 ms limit still applies.

## Runs with the new checks

| Scenario | Result | Checks passed, failed | Wall time |
|---|---|---|---|
| `long_write` | fail, stopped by hand at 184 ms simulated | not finished | 34 min |
| `full_rate` | fail | 685, 5 | not kept |
| `mixed_rate` | fail | 1,304, 5 | 26 min |

### long_write (DR-1)

The write ran at the link rate while the tag had extents: frames committed
two per Data FIS every 57 us, about 143 MB/s. It then stalled for good.

```
[ 13892.000 us] 78 sectors sent, 63.9 MB/s, media writes 0 and 0
[ 23892.000 us] 108 sectors sent, 29.5 MB/s, media writes 13 and 0
[ 28892.000 us] 112 sectors sent, 22.9 MB/s, media writes 16 and 0
[183892.000 us] 112 sectors sent, 2.6 MB/s, media writes 17 and 0
```

112 of 65,536 sectors were sent, and none after 28.9 ms. The run was stopped
after 155 ms without progress, because at this speed the 4 s of the write
would have taken more than 12 hours of wall time even without the stall.
Neither the rate nor the COMRESET part of DR-1 has a figure from this run.

### full_rate (DR-9)

Both actuators were to stream 1,024 sectors each while the host read 4-sector
hits. The first read of actuator 0 came 28.3 ms after the commands, and tag 0
failed at 45.1 ms, which aborted every open tag.

```
[ 43806.506 us] event 13000004
[ 45139.860 us] host: NCQ error: Set Device Bits status 41h error 04h completed 00000000h
FAIL: actuator 0 read all 1024 sectors of its stream, 12 seen
[ 45232.000 us] actuator 0 read 12 sectors from 28.33 ms after the mark, in 0.72 ms, 68.3 MB/s against 68.3 MB/s, 12 of 12 slots
FAIL: actuator 1 read all 1024 sectors of its stream, 0 seen
```

| Figure | Result | Required |
|---|---|---|
| Actuator 0 | 12 of 1,024 sectors, in 12 consecutive slots (68.3 MB/s while it ran) | all, at 90 % of 68.3 MB/s or more |
| Actuator 1 | 0 of 1,024, its commands were not yet released | all, at 90 % of 68.3 MB/s or more |
| Formatter statuses other than OK, slots skipped | 0, 0 | 0, 0 |
| Hits completed while streaming | 0 | at least 1 |
| Link | 0.0 MB/s | |
| Worst write bus grant wait (engine, cache, decoder 0, decoder 1) | 0, 2, 2, 0 cycles | 4 |
| Worst read bus grant wait (engine, cache, encoder 0, encoder 1) | 0, 2, 2, 0 cycles | 4 |
| Worst slot allocation wait (engine, media 0, media 1) | 2, 2, 0 cycles | |

The 12 sectors that were read came in consecutive slots, so the formatter,
decoder and buffer kept up with the media while they ran. The requirement's
rate is missed because of causes 1 and 2, not because a buffer client
starved. An earlier run counted 32 skipped slots on actuator 0. They were
false: the write-backs of the hit range, a revolution after the earlier ones
on the same track, were taken as one stream. The slot check now counts only
the LBA range the scenario streams.

### mixed_rate (DR-8)

| Phase | Hits | Hit latency, mean and worst | Link | Hits' Data FISes | Long reads |
|---|---|---|---|---|---|
| Offsets disabled | 15 | 2,403 us, 7,697 us | 0.9 MB/s | 148.4 MB/s, 100.0 % of the Gen1 rate, no HOLD | tags 0 and 3 failed with ABRT, none completed |
| Offsets enabled | 15 | 2,597 us, 4,277 us | 1.2 MB/s | 148.4 MB/s, 100.0 %, no HOLD | tag 0 failed with ABRT, none completed |

The hits' Data FISes ran at the full rate, so the link and engine deliver
staged data as the specification says. The link rate and the hits' latency
are set by firmware (causes 1 to 3), and no long read completed, so DR-8's
comparison of long misses against hits has no figure. The worst grant waits
were 3 cycles (engine, read bus) against the bound of 4.

## Causes

(1) Firmware takes about 165 us per sector of a read miss, while a sector
passes in 60 us. For each sector it sends PROBE with pin and, 110 us later,
ALLOC_MEDIA. The gaps fit the loops over all 256 request entries of both
actuators in `media_room()` before each allocation and in `request_new()`
after it, but the core's program counter was not traced. Meanwhile
`media_poll()` is not called: the seek for LBA 200000 started at 35,996 us,
and its status was first read at 44,064 us (trace of the first run with the
new checks, 2 heads).

```
[ 16937.406 us] register 30008 <= 00000013      PROBE with pin, LBA 200000
[ 17047.328 us] register 30008 <= 00000014      ALLOC_MEDIA with pin, LBA 200000
[ 17102.172 us] register 30008 <= 00000013      PROBE with pin, LBA 200001
```

(2) Firmware posts read extents past the engine's cap of 64 frames per tag.
With the media idle (cause 1), the engine held tag 0's 61 frames (45 in the
ring, 16 in its read context), and firmware posted 8 more. The engine failed
the tag with reason 4 (event 13000004), as `doc/units/dma_engine.rst` says
it must, and firmware reported it as ABRT. A probe of the engine's parser
(`dma_engine.sv`, state P_CHECK) in a scratch copy of the testbench showed

```
[ 43804.206 us] register 10010 <= 40000001      EXTEND tag 0, one extent
[ 43805.072 us] register 10010 <= 0002009c      frames 9Ch to A3h
[ 43805.161 us] probe: extent tag 0 run 8 fits 0 ring 45 context 16 entries 3
[ 43806.506 us] event 13000004
```

This is the cause of every ABRT in `full_rate` and `mixed_rate`.

(3) Firmware takes 0.1 to 14 ms to release a queued command, so the host
cannot issue the next one. In `full_rate` the second 512-sector read was
released 1.1 ms after the first, the third after 8.5 ms and the fourth after
13.9 ms. One-sector writes were released 0.14 to 1.8 ms apart. This sets the
hits' latency of `mixed_rate`.

(4) Write-back runs miss their first sectors, and the misses repeat every
revolution. Firmware sets the position of the sector under the next pulse
and posts the write job of that very sector about 28 us later. The media
sequencer then stages and encodes each sector (52.5 us for 60 us of media),
so the formatter takes the first five WRITEs after their pulses (MISSED),
the sixth without its encoder page (NOT_READY), and the rest in time.

```
[ 20047.694 us] register 40008 <= 007f800f      position LBA 7F800Fh
[ 20075.950 us] register 40000 <= 2000000f      write job, LBA 7F800Fh
[ 20131.739 us] event 3000020f                  MISSED
[ 20184.194 us] event 30000210                  MISSED
[ 20400.572 us] event 30000314                  NOT_READY
[ 20519.772 us] event 30000015                  OK
```

A failed write-back returns to waiting and leads the next run, so the same
sectors miss on every revolution. Firmware keeps at most 96 write requests
per actuator (`REQUESTS - READ_RESERVE`), so once they are full of sectors
that always miss, no host frame is allocated and `long_write` stops at 112
sectors. Write-backs that end MISSED or NOT_READY also appear in `hits` and
`mixed_rate`, where they are retried until they succeed.

## Runs on commit e4d210d

While these runs went on, firmware took fixes for missed sectors, command
handling and run positioning (cfba34e), and the buffer's slot pool changed
(e210abe). The three scenarios were run again on a clean export of e4d210d
with its own firmware and the testbench of 10ed367. Start-up now takes 2.4 ms
instead of 8.9 ms.

| Scenario | Result | Checks passed, failed | Figures |
|---|---|---|---|
| `full_rate` | fail | 509, 4 | actuator 0 read 0 and actuator 1 read 4 of 1,024 sectors (68.3 MB/s while it ran, 2.1 ms after the mark), 2 hits of 494 us mean, a queued command refused with ABRT, then an NCQ error at 7.75 ms |
| `mixed_rate` | fail | 1,241, 5 | hits 277 us mean and 397 us worst with offsets disabled, 241 and 307 us enabled, hits' Data FISes 148.4 MB/s (100.0 %), no long read completed, in each phase a queued command refused with ABRT and an NCQ error |
| `long_write` | fail, stopped by hand at 342 ms simulated | not finished | 1,024 sectors sent, 12.3 MB/s, 935 written back on actuator 0 (11.3 MB/s, 17 % of its sector rate), a revolution lost 7 times, no formatter status other than OK |

Cause 4 is gone (no MISSED or NOT_READY write), and the hits' latency fell
from milliseconds to about 0.3 ms. Two things remain.

(5) Firmware refuses a queued command with ABRT before the host has seen
an NCQ error. In `full_rate` it entered its NCQ failure path 74 us after the
command of tag 19 arrived, aborted every engine tag, and released the next
command (tag 20) with status 51h and error 04h. The error Set Device Bits
came 1.8 ms later, naming tag 18, a 4-sector hit. A host cannot tie a
refused queued command to an error it has not yet been told of. The call of
the failure path was not traced. Its callers in `fw/src/queue.c` are a
mailbox write that faulted, a tag still open in ENGINE_OPEN and a failed
fill.

```
[  5511.744 us] host: READ FPDMA QUEUED tag 19 LBA 300012 count 4
[  5585.472 us] register 10000 <= 00000000      ENGINE_CONFIG
[  5587.194 us] register 10018 <= 00000001      ENGINE_COMMAND, abort every tag
[  5947.194 us] register 00040 <= 04514034      Register D2H, status 51h, error 04h
[  7752.287 us] host: NCQ error: Set Device Bits status 41h error 04h completed 00000000h
[  8171.220 us] host: log 10h: tag 18 status 41h error 04h
```

(6) Write-back runs at about a fifth of the media rate, and the host write
follows it once firmware's write requests are full.

## New checks seen to fail

| Check | Bad input | Result |
|---|---|---|
| Buffer grant bound | `crc` with `+grant_bound=1` | `write bus client 0 granted after 2 cycles, bound 1`, run fails |
| Formatter statuses | scratch copy of `misses` with actuator 0's `page_available` forced low for 300 us | 5 statuses NOT_READY, `actuator 0 ended every transfer OK while streaming` fails |
| Skipped slots | the design itself, `long_write` on e4d210d | `32 slots skipped before the sector after position 8355926`, seven times |
| Every sector of the stream | the design itself, `full_rate` | `actuator 0 read all 1024 sectors of its stream, 12 seen` |
| Rate | the design itself, `full_rate` before the range fix | 3.4 MB/s against 68.3 MB/s |
| Staged reads at the full link rate | scratch copy of `hits` with the check added, the host's own HOLD at 8 per 1,000 dwords | 133.5 MB/s, 89.9 %, fails |
| UART model, byte without stop bit | the model's stop bit left high | both new checks of `tb_uart_model` fail |

With the bound at 4, the grant check passed in every run of this record
(`full_rate`, `mixed_rate`, `uart`, `crc`, `hits`, `misses`).

## What would show DR-1's point sooner

DR-1 needs a write that outlives the cache (16,256 frames) and a COMRESET in
its middle. The shortest run that shows it is a WRITE FPDMA QUEUED of 16,384
sectors, one extent past the cache, checked for its rate and for the cache's
free frames at its end, with a second run that sends COMRESET at sector
15,000 and reads RECOVERY_TIME. At the link rate each takes about 0.45 s of
simulated time, 30 to 60 min of wall time on an idle machine. At the 12 MB/s
of e4d210d the write alone would take about 5.6 s of simulated time, more
than 10 hours here, so it is worth running once write-back reaches the media
rate (cause 6).

## Not run or not checked

The single build was not run. Each run used seed 1 only. The write part of
DR-9 (both actuators writing while the host reads) has no scenario of its
own, and `long_write`'s write-back figures were not reached. The recovery
part of DR-1 was not run at full length (`comreset_loaded` covers 32 tags of
128 sectors). The `oob` results are in `runs/tb/coverage.md`.

## Firmware for full-rate reads

The firmware of commit 1bcb5d4 was profiled in `full_rate` and changed for
causes 1, 2, 3 and 5. Each run used a clean export with its own firmware,
seed 1, dual build and the testbench of 1bcb5d4, one Verilator process per
scenario, and `full_rate` was stopped by its time limit (`+limit_ms=50`)
rather than run to its end. The core was profiled in a scratch copy of the
testbench that counts ctl50 cycles per instruction word over a window and
notes the entries of chosen functions; the cycles were summed per function
from the image's symbols. No RTL and no testbench file was changed.

### What the profile showed

On 1bcb5d4 the core spent 9,800 cycles per sector read from 20 to 30 ms
into the streams, against the 1,500 cycles that both actuators allow at one
sector each per 60 us. A sector of a miss took a PROBE
and an ALLOC_MEDIA 31 us apart, the loop step that prepared 8 sectors held
the release of the next command (median 396 us), and a read tag kept at most
16 prepared frames, so an actuator stopped while a tag of the other held the
link. No tag failed on the frame cap, because `engine_room` already kept the
ring at 56 frames.

```
media_poll     30.7 %    run_post       14.5 %    request_state   9.2 %
queue_fill_ready 8.1 %   advance         5.7 %    run_start       5.0 %
```

Most of `media_poll` is the scheduler's pick, inlined, with two divisions
and a square root for every waiting request. `run_post` and
`queue_fill_ready` scan the requests and the tag's frames.

### Fixes

* A run of misses takes one ALLOC_MEDIA per sector, and the frames wait in a
  pool of 544 shared by all tags until the engine's ring has room, so one
  actuator reads on while the other's tag holds the link.
* Requests come from free lists, the waiting list is kept without search, the
  track under the head has a sorted run list that is compacted rather than
  sorted again, and each actuator keeps its own track for `locate`. Each
  actuator prepares a few sectors of short reads a pass and then some of its
  oldest long read, and at most two long reads hold engine contexts.
* A queued command is released at once and prepares nothing itself. A reused
  tag's done event is waited for up to 1 ms behind other events, with the
  core90 check inside, and a queued command that arrives while the abort of
  an NCQ error runs is released, not refused ahead of the error FIS.
* Positions after the first are written from the spindle's phase without a
  wait, a track entered in the middle is finished with a second position at
  the index, the seek to the next host read starts once the last job's
  sector has passed, and the read lead is checked again right before a job
  is written.
* `-msave-restore` was tried to gain RAM and dropped: its save routines took
  24 % of the core's time.
* Two commit checks failed on the way and were fixed. `race` saw no
  read-ahead fill dropped, because read-ahead waited for a pass with budget
  left and started after the racing writes; it now has its own share of
  each pass. `reset_core90` failed twice: once with an NCQ error after the
  reset, because the wait for a reused tag's done event did not look for the
  reset that had emptied the event queue, and once with `device sent FIS
  type 00h`, because a release FIS was cut by the reset after its first word
  and its last four words went out as a FIS of their own. The firmware now
  stops a FIS's words at the first fault. A first version of that fix also
  left out FIS_SEND, and `reset_ctl50` then never had its IDENTIFY answered:
  the firmware's release of tag 0 was being written when ctl50 was reset,
  the COMRESET's abort left the link's FIS buffer broken, and only a
  FIS_SEND clears that mark. FIS_SEND is now always written, and a FIS whose
  first word is refused is written once more, so the restarted firmware's
  first answer is not lost. The model test checks the three cases.

### Results

| Figure | 1bcb5d4 | Now |
|---|---|---|
| `full_rate`, sectors read 44 ms after the mark, actuators 0 and 1 | 101 and 100 | 126 and 121 |
| `full_rate`, rate over those 44 ms | 9.4 and 9.3 MB/s | 11.7 and 11.3 MB/s |
| `full_rate`, hits done in that time | 14 | 2 |
| `full_rate`, queued command release, median and worst | 396 and 607 us | 231 and 418 us |
| `misses`, queued command release, median and worst | 256 and 619 us | 89 and 603 us |
| `misses`, six reads on one actuator, then reads on both | 11.5 and 9.0 ms | 8.3 and 7.0 ms |
| ALLOC_MEDIA to ALLOC_MEDIA within a run of misses | 31 us (PROBE between) | 31 us |
| Core cycles per sector read, 20 to 30 ms into `full_rate` | 9,800 | 9,260 |
| Formatter statuses other than OK in `full_rate` | 0 | 0 |
| Commit checks (`link crc comreset abort hits misses race flush stale dma reset_ctl50 reset_core90`) | 12 pass | 12 pass |

The `full_rate` counts of the new firmware come from an export of 43b3622,
whose testbench bounds every wait and whose RTL only adds clock buffers; the
other figures come from 1bcb5d4. On ae5d5e2, with the cache's copy engine,
the same firmware read 158 and 98 sectors in those 44 ms (14.7 and
9.1 MB/s), and the twelve commit checks pass there as well.

`full_rate` still fails. Both actuators read without a formatter error, but
at about a fifth of the media rate, and the tags stay open past the host's
50 ms command limit. The hits now wait behind the first long read: without
non-zero buffer offsets it keeps the link from its DMA Setup to its last
Data FIS, at the rate of its actuator.

### What remains

* The core is the bound. From 20 to 30 ms into `full_rate` it spent 9,260
  cycles per sector read (54 sectors in 500,000 cycles) against the 1,500
  that full rate allows. `pick` took 28 % of that, because a stream empties
  the formatter's queue often and each new run weighs every waiting request
  (about 100, a third of them the write-backs of the hit range); `run_post`
  took 9 % and the request bookkeeping (`request_new`, `request_state`,
  `on_track`) 17 %. An attempt to keep the head on its track without a pick
  let write-backs on that track hold it while the stream waited, and was
  taken out. An ALLOC_MEDIA costs about 9 us, of which 3.5 us is the wait
  for its answer.
* A missed read is expensive beyond its revolution. Its frame is in error
  without a side record, and the EVICT that frees it for the next read
  searches the whole map (about 1.5 ms, as `doc/units/sdram_cache.rst`
  says), during which the cache takes no STORE. In an early run of these
  changes a job posted 46 us after its lead check ended MISSED at 12,309 us,
  and the next read on that actuator ended NOT_READY at 12,771 us because
  the decoder had no free page. The tag failed with ABRT. The lead is now
  checked again right before the job is written, and no MISSED or NOT_READY
  was seen since.
* The test geometry bounds any firmware. A track holds 32 sectors, every
  track change takes 200 us and the sectors are not skewed, so a stream
  loses at least 4 slots per track: 1,024 sectors on 32 tracks take at
  least 1,148 slots, 89.2 % of the slot rate, below the 90 % that
  `full_rate` checks.
* Write-back (cause 6) was not worked on. The requests had to shrink from
  128 to 96 per actuator to make room for the frame pool, so the firmware
  now tracks at most 64 dirty frames per actuator instead of 96.
* `mixed_rate`, `long_write` and the single build were not run.
