# Media sequencer out of context

The media sequencer was synthesized alone and placed and routed on the LFE5U-85F, speed grade 8, CABGA381, with core90 constrained to 120 MHz, a third above its 90 MHz. The script is `tests/unit/media/dev/ooc.sh media_seq static <seed>`, which runs

```
yosys -p "read_slang <common cells> rtl/media/media_fifo.sv rtl/media/media_serial.sv rtl/media/media_seq.sv --top media_seq;
          synth_ecp5 -top media_seq -nowidelut; write_json build/media/ooc/media_seq/media_seq.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/media/ooc/media_seq/media_seq.json --out-of-context \
  --placer static --seed <seed> --pre-pack build/media/ooc/media_seq/clocks.py --threads 2 --report ...
```

`clocks.py` holds `ctx.addClock("clk", 120)`. No allow-fail option was used. Yosys 0.69 with read_slang and nextpnr-0.11.1 were used.

## Result

| Figure | Seed 1 | Seed 2 | Target |
|---|---|---|---|
| core90 Fmax | 166.28 MHz | 166.94 MHz | 120 MHz |
| LUT4 (nextpnr total) | 1,338 | 1,338 | |
| Flip-flops | 933 | 933 | |
| DP16KD | 0 | 0 | |
| MULT18X18D | 0 | 0 | 0 |

The LUT RAM holds the job queue and the queues between the stages. The sequencer has no budget line of its own in the specification.

## Cause and fix

The first run failed. Synthesis had mapped the JOB_SPACE arithmetic, 48 - 3 x jobs - partial words, to a MULT18X18D, and the worst path ran from the job count through the multiplier into the enable of the job word registers.

```
ERROR: Max frequency for clock 'clk': 100.07 MHz (FAIL at 120.00 MHz)
Info:    routing  1.01  1.40 Net job_count[4] (73,57) -> (70,58)
Info:      logic  3.07  4.47 Source ...MULT18X18D_P4.P1
```

JOB_SPACE became a counter that loses one per accepted word and gains three per job taken. The next runs passed, but with 148 to 157 MHz, short of the third in hand. The worst paths ran from the LUT RAM read of the issue queue, or from the command valid flag through the adder of the outstanding count, to the enable of the formatter command register. The next job to issue now waits in a register, and the outstanding count and its room flag are registers.

| Run | Change | Seed 1 | Seed 2 |
|---|---|---|---|
| 1 | First RTL | 100.07 MHz, fail | |
| 2 | JOB_SPACE as a counter | 167.62 MHz | |
| 3 | Withdrawal of dropped destinations added | 161.68 MHz | 148.37 MHz |
| 4 | Outstanding count registered | 157.26 MHz | 157.13 MHz |
| 5 | Next job held in a register | 168.89 MHz | 173.55 MHz |
| 6 | Forms Icarus accepts (committed) | 166.28 MHz | 166.94 MHz |

Runs 1 and 2 used `synth_ecp5` without `-nowidelut`. The script matches the project's synthesis from run 3 on.

## Not checked

Out of context, nextpnr reports no hold figure, and the ports have no placement, so the routes to the cache controller, the buffer and the code unit are not included. Only seeds 1 and 2 were run.
