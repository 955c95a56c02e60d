# All builds after the cross-unit timing changes

These runs placed and routed the netlists of commit 58a6876, the first tree
with the registered buffer grants, the cache's registered command port and
queue, the split cache fast path, the engine's host-word stage and the
transport's registered decode. They used `flow/pnr.sh` (heap placer,
router1, no allow-fail option), seven runs side by side on a machine that
also carried the top-level simulations, so the run times are long and say
little about the design.

| Build | Seed | core90 | sdram125 | tx75, rx75 | nrz0, nrz1 | ctl50 | Result | Run time |
|---|---|---|---|---|---|---|---|---|
| golden | 1 | 117.81 | 122.93 | 104.41, 108.00 | pass | 79.53 | sdram125 fails | 10 minutes |
| golden | 2 | 128.85 | 126.58 | 104.90, 106.34 | pass | 74.83 | every clock met | 10 minutes |
| single | 1 | 107.99 | 114.81 | 104.54, 108.96 | 130.11 | 81.66 | sdram125 fails | 129 minutes |
| single | 2 | 100.63 | 115.71 | 103.73, 114.78 | 133.94 | 84.44 | sdram125 fails | 130 minutes |
| dual | 1 | 66.93 | 99.57 | estimate only | | | not routed, stopped | 156 minutes |
| dual | 2 | | | | | | not routed, stopped | 146 minutes |
| dual | 3 | 69.23 | 109.06 | estimate only | | | not routed, stopped | 167 minutes |

Figures are MHz from nextpnr's final timing report. The dual figures are the
placer's estimates, because no dual run finished routing. No run reported a
hold violation.

| Build | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| golden | 12,116 | 5,870 | 29 | 4 |
| single | 33,156 | 19,880 | 109 | 4 |

## What changed against the earlier runs

core90 of the single build rose from 91.9 MHz to 100.6 and 108.0 MHz, and
the golden build met every clock on seed 2 instead of seed 1. sdram125 still
fails in the single build, now on a path from the STAGE FIFO's synchronized
read pointer through its fill-count carry chain into the read-issue decision
of the cache:

```
Info:    routing  0.63  1.02 Net u_cache.u_stage.u_rd_ptr_sync.meta_TRELLIS_FF_DI_Q[3] (66,8) -> (66,8)
Info:                          Sink u_cache.rd_issue_LUT4_C_Z_CCU2C_B0_CIN_CCU2C_COUT_CIN_...
Info: 3.04 ns logic, 5.67 ns routing
```

The golden build's seed 1 fails on the cache pipeline's free-frame scan
(`u_cache.u_pipe.scan_check_1` to `u_cache.rd_issue`, 8.14 ns).

## Dual routing stalled

Router1 did not converge on the dual netlist. Seed 1 still had 151,345 of
210,045 arcs to route after 108,000 iterations, seed 3 had 126,059 after
145,000, and batches of 1,000 arcs had slowed to 358 s and 566 s. Seed 2 was
slower still. All three were stopped. The earlier dual netlist (run e of
`02-dual-placers.md`) routed in 39 minutes with batches of 3 to 10 s, so the
stall is not the machine load alone. Its cause was not found in these runs:
nextpnr 0.11 prints no congestion map for router1, and no placement-only
run was made to compare the densities of the two netlists.

A fourth dual run of the same netlist used router2 after the heap placer
(seed 1, placement 6 minutes, same estimates as seed 1 above). It came down
from 62,521 overused wires to 2,109 at iteration 22 and then rose again to
7,134 at iteration 49, when it was stopped after 90 minutes:

```
Info:     iter=1 wires=823880 overused=62521 overuse=76336 archfail=NA
Info:     iter=22 wires=899634 overused=2109 overuse=2122 archfail=NA
Info:     iter=49 wires=940319 overused=7134 overuse=7227 archfail=NA
```

Neither router finishes the re-timed dual netlist with this placement. A
placement with more room around the buffer and the cache, which hold most of
the wide buses, is the next thing to try; it has not been run.

## Crossing check

`tools/cdc_check.py` passed on the routed single build, seed 1 (604 crossing
paths), and the golden build, seed 2 (511 paths).

## Not run

The pad-register check on the routed builds and the placement pictures were
not run on these builds. The placement pictures of `03-all-builds.md` remain
the latest.
