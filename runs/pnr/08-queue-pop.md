# Every build on four seeds with the queue-pop mend

## What was laid out

The netlists were synthesized from commit 94fe36a, in which `core_regs`
judges the event queue empty at the decode of an EVENT_POP read and the
transport counts its command queue from a copy of the write pointer taken a
cycle later (`runs/tb/queue-pop.md`). The rest of the RTL and the firmware
are those of 11fd3dd. The export was clean (`git archive 94fe36a`), then

```
make fw
make -j3 synth
make -j12 route-dual-1 ... route-golden-4
```

so each build was placed and routed on seeds 1 to 4 with the flow of
`flow/pnr.sh` (`--placer heap --router router1`, no allow-fail or
allow-unconstrained option), all twelve runs at once on 15 cores, while the
top-level regression, two link runs out of context and CI ran beside them.
Synthesis took 12 minutes. The shell was placed freely (no site file). No ECO
script or patch is part of this layout or of any earlier one, so none is kept
in the tree.

## Timing

From `tools/timing_summary.py` (MHz; targets in the header):

| Build | Seed | core90 (90) | sdram125 (125) | tx75 (75.03) | rx75 (75.03) | ctl50 (50) | nrz0 (80) | nrz1 (80) | osc25 (25) | Hold violations | LUT4 | EBR | Met |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| golden | 1 | 105.24 | 157.95 | 121.80 | 124.86 | 78.32 | 765.70 | 711.24 | 364.70 | 0 | 13,575 | 29 | yes |
| golden | 2 | 111.47 | 164.47 | 119.96 | 121.88 | 84.62 | 711.24 | 737.46 | 335.91 | 0 | 13,575 | 29 | yes |
| golden | 3 | 114.10 | 158.30 | 122.00 | 126.01 | 87.95 | 765.70 | 741.84 | 361.14 | 0 | 13,575 | 29 | yes |
| golden | 4 | 124.44 | 156.81 | 121.18 | 123.15 | 78.51 | 737.46 | 740.74 | 367.78 | 0 | 13,575 | 29 | yes |
| single | 1 | 99.14 | 132.77 | 123.06 | 129.12 | 75.77 | 136.39 | 741.84 | 336.81 | 0 | 35,039 | 109 | yes |
| single | 2 | 109.43 | 141.98 | 130.70 | 120.60 | 80.63 | 134.46 | 662.69 | 387.60 | 0 | 35,039 | 109 | yes |
| single | 3 | 109.70 | 149.95 | 115.42 | 127.78 | 84.46 | 131.79 | 722.54 | 379.08 | 0 | 35,039 | 109 | yes |
| single | 4 | 105.50 | 149.86 | 120.76 | 127.60 | 80.31 | 138.37 | 765.70 | 365.63 | 0 | 35,039 | 109 | yes |
| dual | 1 | 103.19 | 134.48 | 128.17 | 134.26 | 79.88 | 140.21 | 141.22 | 337.04 | 0 | 46,108 | 120 | yes |
| dual | 2 | 94.72 | 134.07 | 127.52 | 124.98 | 84.24 | 131.79 | 130.21 | 347.10 | 0 | 46,108 | 120 | yes |
| dual | 3 | 103.95 | 139.43 | 134.05 | 126.87 | 84.80 | 130.62 | 132.61 | 379.08 | 0 | 46,108 | 120 | yes |
| dual | 4 | 95.04 | 139.61 | 119.98 | 132.52 | 85.22 | 139.22 | 134.07 | 333.56 | 0 | 46,108 | 120 | yes |

Every build meets every clock on all four seeds, with no hold violation. The
committed seeds stay 4 for the dual build and 1 for the single and golden
builds. Dual core90 reaches 5.6 % above its clock on seed 4 and 5.2 % on its worst
seed (2). The worst core90 paths of the dual build are placement spread and do not
touch the changed logic:

| Seed | Worst core90 path | Logic | Routing |
|---|---|---|---|
| 2 | decoder of actuator 1, state flop to a correction count enable | 1.65 ns | 8.90 ns |
| 3 | engine transmit state to its room flag | 2.86 ns | 6.76 ns |
| 4 | engine abort flag to the release count enable | 2.02 ns | 8.51 ns |

Run times were 12 to 15 minutes for golden, 30 to 41 minutes for single
seeds 2 to 4, and 44, 46 and 65 minutes for dual seeds 3, 2 and 4. Dual seed 1
took 118 minutes and single seed 1 109 minutes, both in a long router1 tail:

```
single seed 1:  200000 |    50955     148694 |  243   730 |     71972|       9.38    2777.88|
single seed 1:  320000 |    85163     233187 |  465   535 |     12677|       9.96    4289.76|
dual seed 1:    357000 |    77760     276414 |  561   439 |      1900|     397.81    4441.02|
```

Both converged without being stopped. In the layout of 11fd3dd the same
router stalled on dual seed 2 and was stopped; here no seed stalled, but the
single build's committed seed took nearly three times as long as its others.

## Utilization, dual build (seed 4)

```
Info:     Total LUT4s:     44582/83640    53%
Info:      Total DFFs:     31970/83640    38%
Info: 	              DP16KD:     120/    208    57%
Info: 	        TRELLIS_COMB:   46108/  83640    55%
Info: 	        TRELLIS_RAMW:     669/  10455     6%
```

The single build uses 35,039 COMB cells and 109 DP16KD, the golden build
13,575 and 29. Against 11fd3dd that is 160 and 55 COMB cells more and 61
fewer, which is more than the eleven flops, a comparator and a subtractor of the
change, so most of it is packing variation.

## Checks on the routed builds

| Check | dual | single | golden |
|---|---|---|---|
| Crossings (`tools/cdc_check.py`) | pass, 714 paths (seeds 4 and 1) | pass, 617 paths (seed 1) | pass, 520 paths (seed 1) |
| Half-period capture (`tools/check_half_cycle.py`), worst routed delay over seeds 1 to 4 | pass, 1.925 ns | pass, 1.961 ns | pass, 1.336 ns |
| Pins, banks, PLLs (`tools/check_pins.py`) | pass | pass | pass |
| Pad registers in IOLOGIC, falling-edge inputs (`tools/check_iologic.py`) | pass, 125 pads | pass, 109 pads | not run (no channel) |
| Four-state reset check of the netlists (`make netlist-xcheck-release`) | pass, 112 checks | pass, 112 checks | pass, 112 checks |
| Reset crossings (`tools/rdc_check.py`, synthesized) | pass, 81 reset nets | pass, 64 | pass, 47 |

The half-period limits are 4.5 ns for the PHY receive word and 4.0 ns for
the read bytes. The cell self-test of the four-state check passed (98,797
comparisons), and its planted fault (the dual build with the reset of the
`phy_reset_n` flop removed) was caught at 6.995 us. The pictures
`dual-placement.png` (seed 4), `single-placement.png` and
`golden-placement.png` (seed 1) show the committed seeds.

## Not run or not checked

- `tools/check_shell.py` stops because there is no shell site file; the
  shell is not locked across the dual and single builds.
- nextpnr times no pad. The port budgets in the specification rest on
  assumed part, board and clock insertion figures.
- The crossing check ran on the committed seeds and on dual seed 1, not on
  dual seeds 2 and 3 or single and golden seeds 2 to 4.
