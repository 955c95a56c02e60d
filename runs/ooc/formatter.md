# Formatter out of context

The formatter was synthesized alone and placed and routed on the LFE5U-85F, speed grade 8, CABGA381, with nrz constrained to 107 MHz and core90 to 120 MHz, about a third above their 80 and 90 MHz. The script is `tests/unit/media/dev/ooc.sh formatter static <seed>`, which runs

```
yosys -p "read_slang <common cells> rtl/media/formatter.sv --top formatter; synth_ecp5 -top formatter -nowidelut;
          setattr -unset syn_useioff t:TRELLIS_FF; write_json build/media/ooc/formatter/formatter.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/media/ooc/formatter/formatter.json --out-of-context \
  --placer static --seed <seed> --pre-pack build/media/ooc/formatter/clocks.py --threads 2 --report ...
```

`clocks.py` holds `ctx.addClock("clk_nrz", 107)` and `ctx.addClock("clk_core", 120)`, which nextpnr-ecp5 applies to both clocks. The `setattr` line removes `syn_useioff` from the pad registers, because an out-of-context netlist has no pins and nextpnr refuses to pack such a flip-flop anywhere but an IOLOGIC. The pad registers are therefore timed as fabric flip-flops here. No allow-fail option was used. Yosys 0.69 with read_slang and nextpnr-0.11.1 were used.

## Result

The committed RTL meets both targets on seeds 1 and 2.

| Figure | Seed 1 | Seed 2 | Target or budget |
|---|---|---|---|
| nrz Fmax | 177.59 MHz | 196.54 MHz | 107 MHz |
| core90 Fmax | 165.76 MHz | 185.80 MHz | 120 MHz |
| LUT4 (nextpnr total, carry and LUT RAM included) | 959 | 959 | 2,500 per actuator |
| Flip-flops | 625 | 625 | |
| DP16KD | 0 | 0 | 6 per actuator |
| MULT18X18D | 0 | 0 | 0 |

The LUT RAM holds the two crossing FIFOs and the shadow queue.

```
Info: Max frequency for clock  'clk_nrz': 177.59 MHz (PASS at 107.01 MHz)
Info: Max frequency for clock 'clk_core': 165.76 MHz (PASS at 120.00 MHz)
```

The pad registers were checked separately with `tests/unit/media/dev/pads_check.sh`, which packs the formatter with channel 0's pins from `constraints/hdc.lpf`. All 18 (`nrz_rd`, `nrz_wr` and both gates) are IOLOGIC cells. On a copy of the formatter without `syn_useioff` the check reports the missing registers and fails.

```
pads: 18 of 18 pad registers in their IOLOGIC
pads: PASS
```

The dual build, synthesized from the working tree with the flow's commands and packed with `--pack-only` and both project pin files, also has all 36 pad registers of the two channels in IOLOGIC cells.

## Cause and fix

Every run passed, but after the changes that let Icarus elaborate the unit, core90 fell to 146 MHz on seed 1, short of the third in hand. The worst path ran from the command FIFO's write-side level, which decodes the synchronized Gray pointer and subtracts, through `cmd_ready` and the accept into the shadow queue counter and its full flag.

```
Info: Max frequency for clock 'clk_core': 146.24 MHz (PASS at 120.00 MHz)
Info:      setup  0.00  6.84 Source shadow_full_TRELLIS_FF_Q.DI
```

An accepted command now waits in a register and moves into the FIFO from there, so `cmd_ready` depends only on registers of the formatter's own and the FIFO level drives only the push. A command therefore takes one more core90 cycle to reach the FIFO, and a second command can be accepted once the first has moved on.

| Run | Change | nrz, seeds 1 and 2 | core90, seeds 1 and 2 |
|---|---|---|---|
| 1 | First RTL, default `synth_ecp5` | 175.96 MHz | 169.81 MHz |
| 2 | `-nowidelut`, revolution limit while waiting | 153.14, 156.54 MHz | 177.68, 176.96 MHz |
| 3 | Forms Icarus accepts | 158.20, 145.90 MHz | 152.77, 171.17 MHz |
| 4 | Shadow full flag and nrz-down flag registered | 151.93, 151.52 MHz | 146.24, 160.23 MHz |
| 5 | Command held in a register before the FIFO (committed) | 177.59, 196.54 MHz | 165.76, 185.80 MHz |

## Job reset from the command FIFO's flush

With the job reset taken from the command FIFO's nrz-side flush (commit
c06defc), seed 1 gave 174.16 MHz on core90 and 183.15 MHz on nrz. The
falling-edge capture of `nrz_rd` came later (commit 6d34615) and was not run
out of context; its half-period path is checked on the routed builds.

## Not checked

Out of context, nextpnr reports no hold figure, and the ports have no pins, so the numbers do not include the routes to the channel pins or to the code unit. The pad packing check runs nextpnr's packer only, not placement. Only seeds 1 and 2 were run.
