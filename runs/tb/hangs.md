# Top-level scenarios that gave no result

The third top-level run left `comreset_loaded`, `dirty_restart` and `uart`
without a result after about 20 minutes each. They were run again from a
clean export of commit 1bcb5d4 (firmware and testbench built there, dual
build, seed 1), three at a time with `tests/top/run.sh`, first on the
committed testbench and then with a progress line every 1 or 2 ms of
simulated time that gives the wall time and the firmware's program counter,
and with `+trace` from 8.3 ms for `comreset_loaded`.

None of the three was hung. Simulated time advanced in every one, at 6 to 10 s
of wall time per millisecond with three to five simulations on the machine.
What looked like a hang was a long silent stretch in a slow simulation, and
each would have ended by its own bounds, but only after 190 to 260 ms of
simulated time, which is 25 to 45 minutes.

## uart

The firmware restart after CORE_HOLD is released sweeps the whole frame table
before it answers, because its host-frame stash leaves frames allocated, so
the cache is never empty at a restart. The sweep takes 107.6 ms, and the
IDENTIFY is answered inside the scenario's 250 ms. The committed testbench
passed the scenario on its own in 1,570 s.

```
[ 79386.852 us] host: IDENTIFY DEVICE
[ 90000.000 us] progress: 752 s of wall time, tags open 00000000, 5 FISes, firmware pc 003d0   (cache_batch)
[ 92000.000 us] progress: 766 s of wall time, tags open 00000000, 5 FISes, firmware pc 007fc   (cache_sweep)
[186949.913 us] host: IDENTIFY DEVICE done
[187516.847 us] scenario uart passed
593 passed, 0 failed
```

Nothing is wrong in the design here. The verification page gave about 100 ms
"with a full cache", and it now says that any held frame causes the full
sweep.

## dirty_restart

The firmware restarted by the ctl50 reset sweeps the table for 107.3 ms and
answers IDENTIFY, and then FLUSH CACHE EXT never ends. The first wrong event
is in that sweep. READ_STATE answers each dirty frame with its state and
reader count only, so `cache_sweep()` leaves every dirty frame as it is, no
write-back is queued, and the dirty count never reaches zero. `flush_poll()`
fails the flush only after a second without progress (`FLUSH_STALL_US`),
past the scenario's 100 ms and the host's 250 ms.

```
[111389.000 us] IDENTIFY after a ctl50 reset with dirty frames took 107310.0 us
[111389.004 us] host: FLUSH CACHE EXT
[140000.000 us] progress: 1109 s of wall time, tags open 00000000, 73 FISes, firmware pc 013bc
```

This is design review row R3-2, not fixed. Firmware cannot learn a dirty
frame's LBA, because READ_STATE does not answer it and the firmware's cache
commands name no buffer slot, so it cannot STAGE a frame to read its side
record. The fix needs the cache to
answer the side record's LBA (a new command or a longer READ_STATE answer),
and then firmware can queue the write-backs from its sweep. No fix was made.

## comreset_loaded

After the COMRESET, the reads of the eight tags' 1,024 sectors run at about 4
sectors per millisecond. Tag 1's first 48 sectors were in the cache, and the
engine sent them under one DMA Setup for the whole tag, because non-zero
offsets are disabled. Its ring then ran empty (event `14080000` at
12,085 us), and its next sector, LBA 100176, went to the media only at
23,282 us. The link carried no FIS from 13 ms to 24 ms while every other tag
waited behind tag 1. Later the FIS count stood at 135 from 56 ms to about
100 ms, and by 258.9 ms only tags 0 and 1 had completed.

```
[ 11953.328 us] register 10010 <= 00020040      tag 1 extent, frames 40h to 47h (LBA 100168 to 100175)
[ 12085.228 us] event 14080000                  tag 1 ring empty
[ 13117.628 us] register 40000 <= 11000030      first media read after it: LBA 100000, tag 0
[ 23282.300 us] register 40000 <= 11000068      media read of LBA 100176, tag 1
[ 24000.000 us] progress: 136 s of wall time, tags open 000000ff, 114 FISes, firmware pc 048f0
```

Media reads were posted in runs of at most 12 a track visit, 2.5 to 3.5 ms
apart, and every tag competes for the 128 request entries, so the tag the
engine is sending gets no precedence. The rate is cause (1) of
`runs/tb/full-length.md` (about 165 us of firmware time per sector of a read
miss), on which the firmware is being reworked, and no separate fix was
made.

## Testbench changes

| Change | Before | After |
|---|---|---|
| Progress line every 10 ms (`progress_ms`) with wall time, open tags, FIS count and firmware pc | silent for up to 100 ms of simulated time, 20 minutes | a line every minute or two of wall time |
| Stall bound (`stall_ms`, 100 ms, 260 ms around a restart IDENTIFY) | only the 600 ms scenario limit | fails with the step it waited for |
| A command time-out ends the run | run went on to the 600 ms limit | ends at the first time-out |
| Bounded waits for tags to open and for an armed COMRESET, names on edge waits | unbounded loops | each fails with its step |
| Stuck-time thread (`stuck_s`, 120 s) and optional wall limit (`wall_limit_s`) | a zero-delay loop would never end | ends the run with the simulated time it stuck at |

The three scenarios were run again on the new testbench, three at a time.
Each now ends with a result and the cause in its first failure.

| Scenario | Before | After |
|---|---|---|
| `uart` | no result after 20 minutes beside 12 other runs | pass, 593 checks, 187.5 ms simulated, 1,500 s |
| `dirty_restart` | no result | fail at 211.4 ms, 1,631 s. The FLUSH did not end within 100 ms, and LBAs 72003, 72007, 72008 and 72009 (the first four listed) hold version 0 on the media. |
| `comreset_loaded` | no result | fail at 258.9 ms, 1,977 s. Tag 2 was open for 250,003 us, and the run ended there with tags 2 to 7 open and 256 of 1,024 sectors read. |

```
FAIL: tag 2 open for 250003 us
[258900.000 us] a command timed out, ending the run
host: 18 commands, 256 sectors read, 48 written, 2 Set Device Bits, 2 signatures
```

The stall bound and the stuck-time thread were each seen to fail once on a
planted hang in a scratch copy of `link`:

```
FAIL: simulated time stuck at 2396.993 us for 10 s of wall time      (zero-delay loop, +stuck_s=10, 27 s)
FAIL: no scenario step, FIS or UART byte for 5 ms while waiting for IDENTIFY after start-up   (edge never comes, +stall_ms=5)
```

Every other scenario of the smoke and regression sets was run on the new
testbench with the firmware of 1bcb5d4, one or two at a time, and passed. With
`uart` that makes 24 of 26.

| Scenario | Checks | Wall time |
|---|---|---|
| `link` | 721 | 26 s |
| `crc` | 329 | 31 s |
| `activate` | 705 | 57 s |
| `collision` | 1,440 | 85 s |
| `comreset` | 1,670 | 79 s |
| `reset_tx75` | 616 | 115 s |
| `media` | 373 | 153 s |
| `abort` | 407 | 74 s |
| `hits` | 1,243 | 137 s |
| `misses` | 703 | 148 s |
| `reset_ctl50` | 822 | 895 s |
| `reset_core90` | 821 | 66 s |
| `reset_pll_a` | 615 | 69 s |
| `reset_sdram125` | 562 | 48 s |
| `reset_rx75` | 612 | 69 s |
| `reset_nrz0`, `reset_nrz1` | 457 each | 240 s each |
| `race` | 476 | 113 s |
| `stale` | 527 | 61 s |
| `flush` | 364 | 46 s |
| `dma` | 270 | 44 s |
| `oob` | 1,055 | 177 s |
| `link_errors` | 527 | 39 s |

`reset_ctl50` restarts the firmware, and its IDENTIFY came inside the widened
stall bound.

## Firmware change tried

Read tags whose ring the engine had run dry were given precedence in
`queue_poll()` and the last 16 media requests, in a scratch copy of
`fw/src/queue.c`. `comreset_loaded` did not improve. Its FIS count stayed at
114 from 13 ms to about 105 ms, where the committed firmware had reached 135
by 56 ms. The change was dropped. The read-miss rate of cause (1) has to come first,
because at about 4 sectors per millisecond the 976 sectors that missed need
over 240 ms in any order, and the host allows 250 ms a tag.

## Not run or not checked

Seeds other than 1, the single build, the coverage build and the full-length
scenarios were not run on the new testbench. The stall bound of 100 ms was
not checked against the full-length scenarios, whose loops report every 2 to
5 ms. R3-2 and the read-miss rate stay open, so `dirty_restart` and
`comreset_loaded` still fail.
