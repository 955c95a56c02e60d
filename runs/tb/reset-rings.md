# Ring sweep after a core90 reset

The engine keeps each tag's ring head, tail and frame counts in LUT RAM,
which has no reset, and clears them in a 32-cycle sweep after every core90
reset. A sweep that stopped after its first cycle, clearing tag 0 alone,
passed every check in CI on 566f8c2:

```
rtl/engine/dma_engine.sv, line 745
good:   if (sweep_tag == 5'd31) sweeping <= 1'b0;
fault:  if (sweep_tag != 5'd31) sweeping <= 1'b0;
```

The tables start at zero in simulation and in the configured device, so the
fault shows only after a core90 reset that comes while a tag other than 0
holds extents. `reset_core90` and `reset_pll_a` pass with the fault (dual,
seed 1), because every ring had drained when their resets came.

## Tests

`reset_rings` (top level, in CI's port set and in the single set) writes 2
sectors on every tag, flushes them to the media and reads them back on all
32 tags as hits. Once the last command is in, the host withholds R_RDY so
that the engine cannot send, and the scenario reads OPEN and then TAG_STATUS
over the UART until 8 tags other than 0 show extents, failing otherwise. A
PLL_A lock loss follows. Before any new command, TAG_STATUS of every tag must
read 0 in [12:0] and not open. After the firmware's restart the range is read
again with the tags reversed, so that an extent left from before the reset
returns another tag's sectors, and every ring must then be empty.
`+ring_reset=core90` resets core90 alone instead and leaves out the flush.

Test 16 of the engine's unit testbench opens reads on ten tags other than 0
whose frames never fill, so three contexts stall and every tag keeps extents,
and requires TAG_STATUS to show them. After the reset and the sweep every tag
must be clear, and new reads on tags 1, 7, 17 and 31 must stage exactly
their own frames and move exactly their own bytes.

`tests/top/plant.sh` plants the fault and runs `reset_rings` on it.

## Runs

The testbenches were built from the tree of 9bd0287 (RTL and firmware
unchanged since 94fe36a and 11fd3dd) with Verilator 5.046. The faulty copy
differs in line 745 alone.

| Run | Clean RTL | Faulty RTL | Wall time |
|---|---|---|---|
| `reset_rings`, dual, seeds 1 to 4 | pass, 2,392 checks each | fail, 25 of 2,404 checks each | 604 to 632 s |
| `reset_rings`, single, seeds 1 and 2 (faulty: seed 1) | pass, 2,392 checks each | fail, 25 checks | 476 to 505 s |
| `reset_rings:+ring_reset=core90`, dual, seed 1 | pass, 2,388 checks | fail, 25 checks | 294 and 299 s |
| `reset_pll_a`, `reset_core90`, dual, seed 1 | pass, 615 and 817 checks, as before | pass (the fault is not reached) | 26 and 44 s |
| Engine unit testbench (`tests/unit/dma_engine/dev/run.sh`) | 17 of 17 steps pass | 16 pass, test 16 fails | 23 to 27 s with the build |
| `tests/top/plant.sh` | 4 caught, 0 missed | | 20 min 13 s |

Excerpt of the clean dual run, seed 1:

```
[ 29364.000 us] R_RDY withheld with tags fffe0000 open
[ 32836.222 us] engine OPEN fffe0000
[ 33704.278 us] tag 31 holds 1 extents of 2 frames
...
[ 39780.667 us] tag 24 holds 1 extents of 2 frames
[ 67589.002 us] 0 of 32 tags wrong after the PLL_A lock loss
[146669.002 us] IDENTIFY after a PLL_A lock loss with extents in the rings took 79080.0 us
[179521.781 us] 0 of 32 tags wrong after the reads
2392 passed, 0 failed
```

With the fault, tags 20 to 31 keep one extent of 2 frames (TAG_STATUS
`00000102`) and the reversed reads of tags 20 to 31 return the sectors their
tags read before the reset:

```
FAIL: every tag's ring empty after the PLL_A lock loss, 12 of 32 tags wrong
FAIL: tag 20 LBA 130022 holds data of LBA 130040 version 21, which is not allowed here
```

The 25 failures are the UART check and 24 wrong sectors at the host port.
In the unit testbench the faulty engine leaves 10 of 32 tags with extents
and the new reads stage the old frames until the step's time-out.

Simulated time ran at about 0.29 ms per second of wall time. Of the 180 ms
that `reset_rings` simulates, the firmware's frame table sweep after its
restart takes 107 ms and each round of 32 UART reads 28 ms.

## Limits

- Tags 17 to 31 were open when R_RDY was withheld, and 12 of them held
  extents. Which tags hold extents depends on the firmware posting more
  slowly than the link drains, and the scenario counts only until 8 are
  found. The seed changes only the host's byte lane here, so seeds 1 to 4
  run the same sequence.
- The TAG_STATUS check after the reversed reads passes with the fault as
  well, so the fault is caught by the check right after the reset and by
  the data.
- Neither test places a descriptor inside the 32-cycle sweep, holds tag 0's
  ring at the reset, wraps a ring or leaves a write tag's ring loaded.
