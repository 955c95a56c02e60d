# Every build on four seeds with the port-level mends

## What was laid out

The netlists were synthesized from commit c5a8188, which holds the mends of
the port-level defects (per-FIS link reports, drains kept to their FIS,
separate COMINIT pulses, the engine's teardown without outside waits, the
read-only system registers, the frame counts, foreign resets through
`reset_pair`) and the falling-edge capture of `phy_rx_data`, `phy_rx_k` and
`chN_nrz_rd`. Synthesis of the three builds took 11 minutes side by side.
Each build was placed and routed on seeds 1 to 4 with the flow of
`flow/pnr.sh` (`--placer heap --router router1`, no allow-fail or
allow-unconstrained option), all twelve runs at once on 15 cores. The shell
was placed freely (no site file). No ECO script or patch is part of this
layout or of any earlier one.

## Timing

From `tools/timing_summary.py` (MHz; targets in the header):

| Build | Seed | core90 (90) | sdram125 (125) | tx75 (75.03) | rx75 (75.03) | ctl50 (50) | nrz0 (80) | nrz1 (80) | osc25 (25) | Hold violations | LUT4 | EBR | Met |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| golden | 1 | 111.84 | 153.05 | 113.17 | 128.63 | 79.48 | 741.84 | 741.84 | 379.08 | 0 | 13,608 | 29 | yes |
| golden | 2 | 101.20 | 161.66 | 116.86 | 131.13 | 81.95 | 741.84 | 737.46 | 354.74 | 0 | 13,608 | 29 | yes |
| golden | 3 | 90.62 | 141.98 | 114.10 | 107.16 | 82.68 | 711.24 | 760.46 | 341.65 | 0 | 13,608 | 29 | yes |
| golden | 4 | 107.38 | 150.11 | 121.37 | 125.66 | 79.37 | 636.94 | 757.00 | 353.48 | 0 | 13,608 | 29 | yes |
| single | 1 | 102.44 | 143.97 | 126.86 | 114.85 | 84.06 | 143.76 | 737.46 | 364.70 | 0 | 34,962 | 109 | yes |
| single | 2 | 106.94 | 139.39 | 117.99 | 117.10 | 76.79 | 140.53 | 741.84 | 354.74 | 0 | 34,962 | 109 | yes |
| single | 3 | 105.25 | 153.92 | 123.49 | 127.06 | 78.78 | 134.30 | 702.25 | 355.62 | 0 | 34,962 | 109 | yes |
| single | 4 | 102.12 | 146.37 | 119.80 | 129.17 | 80.21 | 136.99 | 757.00 | 365.63 | 0 | 34,962 | 109 | yes |
| dual | 1 | 94.75 | 147.89 | 124.49 | 130.74 | 78.25 | 140.83 | 133.42 | 342.47 | 0 | 45,926 | 120 | yes |
| dual | 4 | 91.12 | 138.16 | 123.33 | 124.21 | 81.56 | 134.54 | 141.30 | 377.50 | 0 | 45,926 | 120 | yes |
| dual | 2 | routing stopped | | | | | | | | | | | no result |
| dual | 3 | routing stopped | | | | | | | | | | | no result |

Every clock meets its target, with no hold violation, on all four seeds of
the golden and single builds and on seeds 1 and 4 of the dual build, the
committed seed among them. Run times were 7 to 9 minutes for golden, 28 to 70
minutes for single and 48 and 58 minutes for dual seeds 1 and 4.

Dual seeds 2 and 3 placed normally but router1 stalled on them. After 85
minutes of routing both still had about 180,000 overused wires against about
190,000 at the start, with batches of up to 1,000 s. Both were stopped after
about 130 minutes of routing, so that the results could be recorded. Seed 2
had then begun to converge (120,321 overused wires, from 155,417 ten minutes
before), seed 3 had not:

```
dual 2: Info:     166000 |    32036     133721 |  236   745 |    120321|       3.91    7941.64|
dual 3: Info:      84000 |    20377      63622 |  560   440 |    181829|     757.50    7584.29|
```

This is the router congestion of the known issues (the buffer banks over the
block RAM rows), not a timing miss, and those two seeds have no timing
result.

The worst core90 path of the dual build is new. On seeds 1 and 4 it starts at
the core90 reset flop in `clk_rst`, which the formatter now decodes into its
core-side view of the nrz reset (`nrz_down`), and runs through the job
accept into the shadow count and its full flag: 1.94 ns of logic and 8.61 ns
of routing on seed 1, because the reset flop sits near the link and the
formatter of actuator 1 at the far side.

```
Info: Critical path report for clock 'clk_core' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source u_clk_rst.rst_core_TRELLIS_FF_Q.Q
Info:    routing  2.35  2.75 Net ch0_reset_n_LUT4_A_B_..._Z[1] (32,60) -> (70,72)
Info:      logic  0.18  5.44 Source g_actuator[1].g_present.u_formatter.accept_LUT4_Z.F
Info:    routing  2.35  7.78 Net g_actuator[1].g_present.u_formatter.accept (65,49) -> (74,73)
Info:      setup  0.00  10.55 Source g_actuator[1].g_present.u_formatter.shadow_full_TRELLIS_FF_Q.DI
Info: 1.94 ns logic, 8.61 ns routing
```

Compared with the netlists of 9c94e21 (`05-clock-globals.md`), dual core90
fell from 106.3 to 94.8 MHz on seed 1, single core90 from 104.3 to 102.4 and
golden from 107.3 to 111.8. sdram125 is within a few MHz of before.

## Utilization, dual build

```
Info:     Total LUT4s:     44408/83640    53%
Info:      Total DFFs:     31954/83640    38%
Info: 	              DP16KD:     120/    208    57%
Info: 	        TRELLIS_COMB:   45926/  83640    54%
Info: 	        TRELLIS_RAMW:     669/  10455     6%
```

The single build uses 34,962 COMB cells and 109 DP16KD, the golden build
13,608 and 29.

## Checks on the routed builds

| Check | dual | single | golden |
|---|---|---|---|
| Crossings (`tools/cdc_check.py`, seed 1) | pass, 714 paths | pass, 617 paths | pass, 520 paths |
| Half-period capture (`tools/check_half_cycle.py`), worst routed delay | pass, 1.952 ns (seeds 1 and 4) | pass, 1.961 ns (seeds 1 to 4) | pass, 1.426 ns (seeds 1 to 4) |
| Pins, banks, PLLs (`tools/check_pins.py`) | pass | pass | pass |
| Pad registers in IOLOGIC, falling-edge inputs (`tools/check_iologic.py`) | pass, 125 pads | pass, 109 pads | not run (no channel) |
| Four-state reset check of the netlists | pass, 112 checks | pass, 112 checks | pass, 112 checks |

The half-period limits are 4.5 ns for the PHY receive word and 4.0 ns for
the read bytes (specification, PHY and channel port timing). The first run of
the four-state check stopped at the falling-edge pad registers, because its
flop model refused an inverted clock. The model now takes one, and its
self-test compares two inverted-clock flops with yosys's cell after each
rising edge; it fails when the model ignores the inversion (commit 8307200).
The check was then run again on the same netlists, and its planted fault (the dual build with one output flop's reset removed) was caught on `phy_reset_n`.

The pictures `dual-placement.png`, `single-placement.png` and
`golden-placement.png` show seed 1 of each build.

## Not run or not checked

- The shell was not locked to common sites across the dual and single
  builds, so `tools/check_shell.py` has no site file to check against.
- nextpnr times no pad. The port budgets in the specification rest on
  assumed part, board and clock insertion figures.
