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

RESULTS_TABLE

Every routed clock meets its target on every seed that finished, with no hold
violation. Run times were 7 to 9 minutes for golden, 28 to 38 minutes for
single and 48 to 58 minutes for the dual seeds that finished first.

RUN_NOTES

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
| Half-period capture (`tools/check_half_cycle.py`), worst routed delay | HALF_DUAL | HALF_SINGLE | HALF_GOLDEN |
| Pins, banks, PLLs (`tools/check_pins.py`) | pass | pass | pass |
| Pad registers in IOLOGIC, falling-edge inputs (`tools/check_iologic.py`) | pass, 125 pads | pass, 109 pads | not run (no channel) |
| Four-state reset check of the netlists | XCHECK | XCHECK | XCHECK |

The half-period limits are 4.5 ns for the PHY receive word and 4.0 ns for
the read bytes (specification, PHY and channel port timing). The first run of
the four-state check stopped at the falling-edge pad registers, because its
flop model refused an inverted clock. The model now takes one, and its
self-test compares two inverted-clock flops with yosys's cell after each
rising edge; it fails when the model ignores the inversion (commit 8307200).
The check was then run again on the same netlists.

The pictures `dual-placement.png`, `single-placement.png` and
`golden-placement.png` show seed 1 of each build.

## Not run or not checked

- The shell was not locked to common sites across the dual and single
  builds, so `tools/check_shell.py` has no site file to check against.
- nextpnr times no pad. The port budgets in the specification rest on
  assumed part, board and clock insertion figures.
