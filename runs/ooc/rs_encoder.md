# Encoder out of context

The encoder was synthesized alone and placed and routed on the LFE5U-85F, speed grade 8, CABGA381, with core90 constrained to 120 MHz and nrz to 107 MHz, about a third above their 90 and 80 MHz. The script is `tests/unit/media/dev/ooc.sh rs_encoder <placer> <seed>`, which runs

```
yosys -p "read_slang <common cells> rtl/code/rs_enc_page.sv rtl/code/rs_encoder.sv --top rs_encoder;
          synth_ecp5 -top rs_encoder -nowidelut; write_json build/media/ooc/rs_encoder/rs_encoder.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/media/ooc/rs_encoder/rs_encoder.json --out-of-context \
  --placer <placer> --seed <seed> --pre-pack build/media/ooc/rs_encoder/clocks.py --threads 2 --report ...
```

`clocks.py` holds `ctx.addClock("clk_core", 120)` and `ctx.addClock("clk_nrz", 107)`. No allow-fail option was used. Yosys 0.69 with read_slang and nextpnr-0.11.1 were used.

## Result

The static placer did not finish on this unit out of context (see below), so the figures come from the heap placer. Both clocks meet their targets with more than a third in hand on seeds 1 and 2.

| Figure | Seed 1 | Seed 2 | Target or budget |
|---|---|---|---|
| core90 Fmax | 193.50 MHz | 186.08 MHz | 120 MHz |
| nrz Fmax | 149.59 MHz | 146.16 MHz | 107 MHz |
| LUT4 (nextpnr total) | 698 | 698 | 11,000 with the decoder (7,519) |
| Flip-flops | 5,071 | 5,071 | |
| DP16KD | 5 | 5 | 12 with the decoder (6) |
| MULT18X18D | 0 | 0 | 0 |

Synthesis gave 550 LUT4, 26 CCU2C, 16 TRELLIS_DPR16X4 (the four-word source FIFO), 5 DP16KD (the two pages) and 5,071 TRELLIS_FF, of which 4,864 are the parity ring. With the decoder's figures the code unit is at 8,217 of 11,000 LUTs and 11 of 12 EBRs.

```
Info: Max frequency for clock  'clk_nrz': 149.59 MHz (PASS at 107.01 MHz)
Info: Max frequency for clock 'clk_core': 193.50 MHz (PASS at 120.00 MHz)
```

The worst core90 path (5.17 ns) is one division step, from the head of the ring through the feedback XOR and a constant multiplier into the tail. The worst nrz path (6.68 ns) runs from a page EBR output, which has no output register and takes 4.26 ns, through the five-way bank multiplexer into the read data register.

## Static placer

Three runs with `--placer static` never left global placement. The overlap of the RAM group stayed at one or two of the five DP16KD while the density penalty kept growing.

```
Info: iter=30423 steplen=1.931988 a=15214.490234 penalty=[29975.39, 29975.39, 29975.39, 29975.39]
Info: overlap: COMB=0.3%, FF=0.0%, RAM=20.0%, MUL=0.0%
```

| Run | RTL | Seed | Stopped after | RAM overlap |
|---|---|---|---|---|
| 1 | Ring cleared by a synchronous reset in idle | 1 | 30,424 iterations, about 40 minutes | 20 % |
| 2 | Same | 2 | 1,698 iterations | 40 % |
| 3 | Ring cleared by 608 zero steps, no reset on the ring | 1 | 5,372 iterations | 20 % |

The page RAM alone (`rs_enc_page`, the same five DP16KD) places with the static placer at once and reaches 162.9 MHz on nrz, so the five EBRs on their own are not the cause. The five EBRs are connected almost identically (same write address and data, outputs into one multiplexer), and one guess is that two of them get identical forces once the ring pulls them together, so they never separate. This was not confirmed.

Removing the ring's synchronous clear (run 3) takes a reset net off 4,864 flip-flops and is kept, but it did not change the placer's behaviour.

## In the full build

To see whether the same happens in context, the dual build was synthesized from the working tree of that time with the flow's own commands (`read_slang -D SYNTHESIS ...; synth_ecp5 -top hdc_top -nowidelut`, 33,833 LUT4, 117 DP16KD) and placed with `nextpnr-ecp5 ... --lpf constraints/hdc.lpf --lpf constraints/clocks.lpf --placer static --seed 1 --threads 2 --no-route`. Global placement converged after 563 iterations with no RAM overlap, and the refinement finished.

```
Info: overlap: COMB=9.0%, FF=1.2%, RAM=0.0%, MUL=0.0%
Info: Program finished normally.
```

So the non-convergence was seen out of context only. The full build was neither routed nor timed in this run, and it used other units' work in progress, so its frequency estimates are not recorded here.

## Page hand-off through reset_pair

Commit c06defc takes the page hand-off's foreign resets through `reset_pair`.
`ooc.sh` with the heap placer, seed 1, gave 153.68 MHz on core90 and 137.82
MHz on nrz (193.50 and 149.59 before), both above their targets. The drop was
not traced. The static placer stalled again and was stopped.

## Not checked

Out of context, nextpnr reports no hold figure, and the routes to the buffer and the formatter are not included. Only seeds 1 and 2 were run with the heap placer.
