# Every build on four seeds with the COMINIT spacing

## What was laid out

The netlists were synthesized from commit 11fd3dd, which keeps
`phy_send_cominit` low for at least 32 core90 cycles before every COMINIT
request and holds a COMINIT request until a COMWAKE pulse ends
(`rtl/link/link_oob.sv`). The rest of the RTL and the firmware are those of
c5a8188. Synthesis of the three builds took 11 minutes side by side. Each
build was placed and routed on seeds 1 to 4 with the flow of `flow/pnr.sh`
(`--placer heap --router router1`, no allow-fail or allow-unconstrained
option), all twelve runs at once on 15 cores, while the top-level regression
and CI ran beside them. The shell was placed freely (no site file). No ECO
script or patch is part of this layout or of any earlier one.

A first layout of 9e8aa97, the spacing without the COMWAKE hold, was stopped
after its golden runs, when the proof of `link_oob` found that a COMINIT
request could cut a COMWAKE pulse to one cycle. Its results were not used.

## Timing

From `tools/timing_summary.py` (MHz; targets in the header):

| Build | Seed | core90 (90) | sdram125 (125) | tx75 (75.03) | rx75 (75.03) | ctl50 (50) | nrz0 (80) | nrz1 (80) | osc25 (25) | Hold violations | LUT4 | EBR | Met |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| golden | 1 | 95.57 | 141.08 | 128.77 | 126.20 | 80.50 | 741.84 | 711.24 | 369.41 | 0 | 13,636 | 29 | yes |
| golden | 2 | 115.55 | 148.70 | 128.70 | 124.01 | 77.02 | 741.84 | 738.01 | 387.60 | 0 | 13,636 | 29 | yes |
| golden | 3 | 98.82 | 147.84 | 125.83 | 123.78 | 81.93 | 721.50 | 757.00 | 379.08 | 0 | 13,636 | 29 | yes |
| golden | 4 | 107.05 | 150.06 | 131.98 | 128.17 | 85.57 | 757.00 | 741.84 | 319.08 | 0 | 13,636 | 29 | yes |
| single | 1 | 104.37 | 144.18 | 118.37 | 129.22 | 87.35 | 146.13 | 737.46 | 365.63 | 0 | 34,984 | 109 | yes |
| single | 2 | 98.21 | 142.96 | 125.77 | 118.05 | 85.37 | 140.81 | 741.84 | 364.70 | 0 | 34,984 | 109 | yes |
| single | 3 | 110.79 | 136.05 | 129.55 | 124.13 | 82.99 | 144.22 | 729.93 | 379.08 | 0 | 34,984 | 109 | yes |
| single | 4 | 109.93 | 137.49 | 122.06 | 126.50 | 85.63 | 149.59 | 711.24 | 329.71 | 0 | 34,984 | 109 | yes |
| dual | 1 | 89.44 | 145.16 | 129.08 | 128.45 | 80.66 | 143.76 | 138.91 | 354.74 | 0 | 45,948 | 120 | no |
| dual | 2 | routing stopped | | | | | | | | | | | no result |
| dual | 3 | 90.50 | 134.81 | 123.41 | 129.00 | 80.49 | 141.30 | 132.29 | 365.63 | 0 | 45,948 | 120 | yes |
| dual | 4 | 91.21 | 136.67 | 122.55 | 120.35 | 82.77 | 142.53 | 152.93 | 365.63 | 0 | 45,948 | 120 | yes |

Golden and single meet every clock on all four seeds with no hold violation.
Run times were 11 to 14 minutes for golden, 27 to 44 minutes for single and
74, 86 and 112 minutes for dual seeds 4, 1 and 3.

Dual seed 1 misses core90 by 0.07 ns (89.44 MHz). Its worst path runs inside
the decoder of actuator 1, from its state flop through the page release and
the accept logic to the drain group's reset, with 1.76 ns of logic and 9.42
ns of routing between rows 39 and 78:

```
Info:   clk-to-q  0.40  0.40 Source g_actuator[1].g_present.u_decoder.state_TRELLIS_FF_Q.Q
Info:      logic  0.18  6.06 Source g_actuator[1].g_present.u_decoder.accept_LUT4_Z.F
Info:      setup  0.29  11.18 Source g_actuator[1].g_present.u_decoder.drain_group_TRELLIS_FF_Q.LSR
Info: 1.76 ns logic, 9.42 ns routing
ERROR: Max frequency for clock                      'clk_core': 89.44 MHz (FAIL at 90.00 MHz)
```

Seeds 3 and 4 meet every clock, with the register block's unit address
driving a channel's reset logic as their worst core90 path (11.05 and 10.96
ns). The change of `link_oob` adds one 5-bit counter and a flag in the link
and is not on any of these paths, so the miss is placement spread in a build
with about 1 % of core90 in hand. The committed seed of the dual build is therefore
seed 4 (`COMMITTED_SEED_dual` in the Makefile), with seed 3 the other seed
that meets. Golden and single stay on seed 1. This choice was made after the
runs, and seed 1's miss stands in the table.

Dual seed 2 placed normally, but router1 stalled near 140,000 overused wires
for over an hour, with batches of up to 636 s, and the run was stopped after
86 minutes of routing (117 minutes in all), so it has no timing result:

```
Info:     123000 |    19742     103153 |  508   492 |    140673|     430.64    5163.59|
```

This is the router congestion of the known issues (the buffer banks over the
block RAM rows), as on seeds 2 and 3 of c5a8188.

## Utilization, dual build

```
Info:     Total LUT4s:     44426/83640    53%
Info:      Total DFFs:     31960/83640    38%
Info: 	              DP16KD:     120/    208    57%
Info: 	        TRELLIS_COMB:   45948/  83640    54%
Info: 	        TRELLIS_RAMW:     669/  10455     6%
```

The single build uses 34,984 COMB cells and 109 DP16KD, the golden build
13,636 and 29 (22 to 28 COMB cells more than with c5a8188).

## Checks on the routed builds

| Check | dual | single | golden |
|---|---|---|---|
| Crossings (`tools/cdc_check.py`, committed seed) | pass, 714 paths (seed 4; seed 1 also passes) | pass, 617 paths | pass, 520 paths |
| Half-period capture (`tools/check_half_cycle.py`), worst routed delay | pass, 2.468 ns (seeds 1, 3, 4) | pass, 1.962 ns (seeds 1 to 4) | pass, 1.573 ns (seeds 1 to 4) |
| Pins, banks, PLLs (`tools/check_pins.py`) | pass | pass | pass |
| Pad registers in IOLOGIC, falling-edge inputs (`tools/check_iologic.py`) | pass, 125 pads | pass, 109 pads | not run (no channel) |
| Four-state reset check of the netlists (`make netlist-xcheck-release`) | pass, 112 checks | pass, 112 checks | pass, 112 checks |
| Reset crossings (`tools/rdc_check.py`, synthesized) | pass, 81 reset nets | pass, 64 | pass, 47 |

The half-period limits are 4.5 ns for the PHY receive word and 4.0 ns for
the read bytes. The cell self-test of the four-state check passed (98,797
comparisons), and its planted fault (the dual build with the reset of the
`phy_reset_n` flop removed) was caught. The pictures `dual-placement.png`
(seed 4), `single-placement.png` and `golden-placement.png` (seed 1) show
the committed seeds.

## Not run or not checked

- `tools/check_shell.py` stops because there is no shell site file; the
  shell is not locked across the dual and single builds.
- nextpnr times no pad. The port budgets in the specification rest on
  assumed part, board and clock insertion figures.
- Dual seed 2 has no timing result.
