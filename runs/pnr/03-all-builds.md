# All three builds after the event hand-off fix

The three builds were synthesized from commit 1707a38 plus the working tree of
that hour (the core90 event hand-off registered, every unit in its first
complete version), with the shell kept as its own modules, and placed and
routed with the heap placer and router1. No shell site file existed yet, so
the shell was placed freely in every run.

| Build | Seed | core90 (90) | sdram125 (125) | tx75 (75.03) | rx75 (75.03) | ctl50 (50) | nrz0 (80) | nrz1 (80) | Hold | Met |
|---|---|---|---|---|---|---|---|---|---|---|
| golden | 1 | 111.66 | 126.71 | 111.27 | 111.52 | 79.75 | - | - | 0 | yes |
| golden | 2 | 107.15 | 116.27 | 107.43 | 108.19 | 70.70 | - | - | 0 | no |
| golden | 3 | 111.05 | 118.50 | 107.11 | 114.34 | 85.00 | - | - | 0 | no |
| golden | 4 | 112.60 | 121.42 | 109.59 | 106.61 | 77.96 | - | - | 0 | no |
| single | 1 | 91.91 | 97.41 | 103.67 | 115.45 | 78.62 | 134.97 | - | 0 | no |
| dual (run e of 02) | 1 | 61.27 | 119.73 | 102.87 | 107.87 | 76.70 | 134.03 | 132.22 | 0 | no |

Frequencies are in MHz, from `tools/timing_summary.py`. The nrz columns of the
golden build and nrz1 of the single build time only the clock monitors'
dividers, so they are left out. "Hold" counts the "Hold/min time violations"
that nextpnr reports, which it prints only when there are any.

| Build | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | Run time |
|---|---|---|---|---|---|
| golden | 11,773 | 5,558 | 29 | 4 | 4.5 minutes |
| single | 32,480 | 19,599 | 109 | 4 | 38 minutes |
| dual | 42,771 | 29,178 | 120 | 4 | 58 minutes |

The crossing check (`tools/cdc_check.py`) passed on the routed golden (509
paths), single (602) and dual (695) builds: every crossing is a synchronizer
fed straight from a flop, an asynchronous reset, a dual-clock memory read or
the waived bridge bus. The longest routed crossing is 5.87 ns against an
11.1 ns bound (dual, an nrz0 reset into a formatter FIFO flush) and the
tightest 5.62 ns against 8.0 ns (golden, a core90 reset into a cache FIFO
flush). Asynchronous resets are listed with their delays but not bounded by
the check, because their release is synchronized in the receiving domain.

Two dual runs of the new netlist (seeds 1 and 2) were stopped after 47 minutes
of routing with 69,058 and 81,744 arcs still to route, because they could not
finish before the session's end. Their placement estimates were core90
59.96 MHz and sdram125 105.10 and 108.40 MHz, with every other clock passing.

## Cause

The sdram125 clock fails in the single and dual builds and passes only on the
golden build's seed 1: the cache pipeline's scan and table paths
(`u_cache.u_pipe.walk_active` to `scan_position`, 10 LUT levels in
`tools/logic_depth.py`) leave no margin once the variant logic crowds the
cache. core90 passes in the single build, and in the dual build still fails
on handshakes that cross units combinationally: the cache command ready
(14 levels from a media sequencer through the cache to the engine), the
buffer grants (13) and the engine's Data FIS ready into the link (15).

## Fix

Registering those handshakes and pipelining the cache pipeline is the next
change; none of it had been committed when these runs were made, so no routed
figure exists for it yet. The golden build needs only the cache
pipeline fix to meet on more than one seed.
