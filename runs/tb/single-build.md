# Single build at the top level

The top-level testbench was run on the single-actuator build
(`ACTUATORS = 1`) for the first time, seed 1. The first runs took a clean
export of commit ce7315f (`git archive`) with the firmware built from it
(`make fw`). The testbench was built by the `-GACTUATORS=1` rule of
`tests/top/top.mk` (`make build/tests/top/single/Vtb_top`), which took 3
minutes of wall time and 4.5 minutes of CPU. Each scenario ran in its own
Verilator process under `tests/top/run.sh`, 2 or 3 at a time. The last run
took the RTL of commit 9c94e21 (the cache's copy engine), the firmware of
commit ae5d5e2 (shared read-frame pool, positioning from the spindle's
phase) and the testbench of commit 24beefc, with `make tb-single TB_JOBS=2`.

## The committed testbench on one actuator

All 16 scenarios of the first run passed on the testbench of ce7315f, but
two of the passes checked less than their names say. `misses` leaves out its
reads on both actuators when `ACTUATORS` is 1, so the upper half of the LBA
space was never read. `reset_nrz1` printed one line at time 0 and ended
without booting the device:

```
[     0.000 us] single build, no channel 1
[     0.000 us] scenario reset_nrz1 passed
5 passed, 0 failed
```

Nothing checked channel 1's pins or the absent actuator's register window,
the two things the specification states for this build.

## Testbench changes

A monitor in `tb_top.sv` samples channel 1 at every `osc_clk` edge in the
single build. The gates and `ch1_reset_n` must stay low and `ch1_ser_cs_n`
high, as the specification says, and the data and serial lines, whose idle
levels it does not name, must never change. Every run of the single build
ends with this check.

`misses` reads MEDIA_STATUS of both media windows over the UART and writes
CHANNEL_CONTROL of the second. Both accesses to the second window must end
with an error reply. It then reads LBA 400 and LBA 800_0064h at once, the
latter in the range actuator 1 serves in the dual build, and actuator 0 must
gate all 16 sectors of that range with every transfer ending OK.
`reset_nrz1` reads 32 sectors from LBA 800_0000h + 26,000 with the unused
`ch1_nrz_clk` stopped for 20 us during them, and checks the same. Both say
in their output that the build has no actuator 1. `tb-single` in `top.mk`
builds the single testbench and runs 23 scenarios.

## Results

| Scenario | ce7315f, old testbench | ce7315f, new testbench | 9c94e21 RTL, ae5d5e2 firmware, new testbench |
|---|---|---|---|
| link | pass, 720 | pass, 721 | pass, 721 |
| crc | pass, 328 | pass, 329 | pass, 329 |
| activate | pass, 704 | pass, 705 | pass, 705 |
| collision | pass, 1,439 | pass, 1,440 | pass, 1,440 |
| comreset | pass, 1,669 | pass, 1,670 | pass, 1,670 |
| reset_tx75 | pass, 615 | pass, 616 | pass, 616 |
| media | pass, 372 | pass, 373 | pass, 373 |
| abort | pass, 406 | pass, 407 | pass, 407 |
| hits | pass, 1,242 | pass, 1,243 | pass, 1,243 |
| misses | pass, 437, second part left out | pass, 710 | pass, 710 |
| reset_ctl50 | pass, 821 | pass, 822 | pass, 822 |
| reset_core90 | pass, 820 | pass, 821 | pass, 821 |
| reset_pll_a | not run | pass, 615 | pass, 615 |
| reset_sdram125 | not run | pass, 562 | pass, 545 |
| reset_rx75 | not run | pass, 612 | pass, 612 |
| reset_nrz0 | not run | pass, 457 | pass, 457 |
| reset_nrz1 | pass, 5, not booted | pass, 431 | pass, 431 |
| race | pass, 475 | pass, 476 | pass, 476 |
| stale | pass, 526 | pass, 527 | pass, 527 |
| flush | pass, 363 | pass, 364 | pass, 364 |
| dma | pass, 269 | pass, 270 | pass, 270 |
| oob | not run | pass, 1,055 | pass, 1,055 |
| link_errors | not run | pass, 527 | pass, 527 |
| uart | not run | pass, 593 (923 s) | stopped at 80 ms for the trace of comreset_loaded |
| dirty_restart | not run | not run | fail, 627 and 2 (R3-2) |
| comreset_loaded | not run | not run | fail, 1,236 and 1 (frame cap) |

The figures are the checks passed, and for a failed run also the checks
failed. Every other scenario gains the one end-of-run check of channel 1. A first version of the
changes, without the window checks, passed the first 16 but `reset_ctl50`,
which was stopped for the final run. The 23 scenarios of `tb-single` took 16
minutes at 2 jobs, `reset_ctl50` alone 654 s. The new lines of `misses`:

```
[ 13892.000 us] single build: register windows of both media sequencers over the UART
[ 16168.945 us] single build, no actuator 1: reads at both ends of the dual build's halves at once, all on actuator 0
[ 27883.945 us] reads at both ends on actuator 0 took 11715.0 us
[ 27883.945 us] actuator 0 gated 16 sectors of LBAs 8388708 to 8388723, channel 1 idle for 697099 samples, 0 breaks
```

The reads at both ends took 11.7 ms on the one actuator (10.1 ms in the
first version of the scenario, which had no UART accesses before them),
against 9.0 ms for the same reads over both actuators in the dual run of
commit 555a46c, because every read now waits for one head.

## Firmware and design

At start-up the firmware writes CHANNEL_CONTROL and reads MEDIA_STATUS of
each media window and stops at the first access fault. In the single build
the second window answers with an error, so the firmware counts one
actuator, sets the actuator span to the whole capacity and maps every LBA to
actuator 0. The firmware of ae5d5e2 finds the actuators in the same way.
None of the 23 scenarios of `tb-single` failed on either tree, so no fix
was needed for them. The failures of two longer scenarios follow below.

Note that the count rests on the error reply alone. With the second window
answering without an error (third plant below), the firmware took two
actuators, sent the upper half of the LBA space to the missing one, and the
reads stayed open until the host's 50 ms time-out.

## comreset_loaded and dirty_restart

These two ran on the last tree only, outside `tb-single`. `dirty_restart`
failed as it does in the dual build. The restarted firmware cannot find the
dirty frames (design review row R3-2), the FLUSH CACHE EXT ran past 100 ms,
and LBAs 72007 and 72012 to 72014 (the first four listed) hold version 0 on
the media.

`comreset_loaded` failed with an NCQ error on read tag 2, 70 ms after the
reads that follow the COMRESET were queued:

```
[ 75635.717 us] event 13100004                 tag 2 failed, reason 4 (frame cap)
[ 77785.487 us] host: NCQ error: Set Device Bits status 41h error 04h completed 00000001h
FAIL: NCQ error nobody expected
```

The engine fails a tag when an extent would take the frames in its ring and
read context past 64. The firmware sizes each extent from TAG_STATUS, which
counts the ring only, and keeps 8 frames (`CONTEXT_FRAMES`) for the context,
taken as 6 staged and 1 being sent. A read context holds its staged frames
and also the rest of the extent it took last (`held_frames = run_left +
entries` in `dma_read_context.sv`), which is up to 16 frames with the
firmware's extents. The failing extent of 10 frames was posted 2 us
before the failure, when 61 frames had been posted to tag 2 since its first
entry at 71.35 ms. The smallest fix keeps 16 + 6 frames for the context (`CONTEXT_FRAMES` set
to `BATCH + 6u` in `fw/src/queue.c`), and it is not in the tree yet. With
it, the same run passed 78 ms without the failure and read 512 of the
1,024 sectors (tags 0 to 4 completed), and then failed on another cause,
which was not traced:

```
[177233.247 us] host: NCQ error: Set Device Bits status 41h error 10h completed 00000010h
[177816.340 us] host: log 10h: tag 7 status 41h error 10h
3125 passed, 1 failed
```

The firmware reports IDNF when a media read returns a sector whose LBA tag
does not match. Whether the fix, the firmware's new positioning or a sector
torn by the COMRESET causes it is open.

The dual build meets it too. The dual testbench on the same tree and
firmware failed the same tag with the same error at 114.1 ms, which was not
traced:

```
[114093.967 us] host: NCQ error: Set Device Bits status 41h error 04h completed 00000001h
[114697.007 us] host: log 10h: tag 2 status 41h error 04h
```

The scenario reads on actuator 0 in both builds, so the fault is the
firmware's and not the single build's. The fix has not been run on any
other scenario.

## Planted faults

Each new check was seen to fail on a copy with a planted fault, on the RTL
and firmware of ce7315f.

| Copy | Planted fault | Result |
|---|---|---|
| RTL | The absent channel drives `ch1_ser_cs_n` low | `link` 720 passed, 1 failed, and `misses` 706 passed, 4 failed, on the channel 1 checks |
| Testbench | `misses` watches LBAs 1,000 above the ones it reads | `misses`: actuator 0 gated 0 of the 16 sectors, check failed |
| RTL | The absent window answers without an error | `misses` 588 passed, 7 failed: both window checks, then tags 10 to 13 open past 50 ms |

The first two plants were one build, run on a testbench that checked the
windows after the reads rather than before. The checks were moved ahead of
the reads so that a window which answers cannot hang the reads first and
hide them, and the third plant was run after the move.

```
FAIL: channel 1 held at its idle levels over 91550 samples
FAIL: actuator 0 read the 16 sectors of the second actuator's range
FAIL: MEDIA_STATUS of the absent actuator 1 answered with E
FAIL: CHANNEL_CONTROL of the absent actuator 1 answered with E
```

## Dual build

The dual testbench was built with these changes on ce7315f and ran `link`
(721), `misses` (703) and `reset_nrz1` (457), whose dual paths are
unchanged. All three passed.

## Not run or not checked

Only seed 1 was run. The full-length scenarios (`long_write`, `full_rate`,
`mixed_rate`) were not run on this build, so its media rate and the hits'
link rate beside one streaming actuator have no figure. `tb-single` leaves
out `comreset_loaded`, `dirty_restart` and `uart` for their run time, and
`uart` has no result on the last tree. Line coverage, the planted-bug set of `tb-plant` and the netlist smoke test
were not run on the single build. The monitor samples channel 1 every 40 ns,
so a pulse shorter than that between two samples would go unseen, and
Verilator has no X, so a channel 1 line stuck at an unknown level cannot be
seen either. The channel 1 model keeps its clock running except in
`reset_nrz1`, so a board that leaves `ch1_nrz_clk` undriven is not
modelled.
