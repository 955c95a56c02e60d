# Decoder out of context

The decoder was synthesized alone and placed and routed on the LFE5U-85F, speed grade 8, CABGA381, with core90 constrained to 120 MHz and nrz to 107 MHz, about a third above their 90 and 80 MHz. The script is `tests/unit/rs_decoder/dev/ooc.sh [seed]`. It runs

```
yosys -p "read_slang <decoder sources> --top rs_decoder; synth_ecp5 -top rs_decoder -nowidelut -json build/decoder/ooc/rs_decoder.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/decoder/ooc/rs_decoder.json --out-of-context \
  --placer static --sdc tests/unit/rs_decoder/dev/ooc.sdc --seed <seed> --threads 2 --report build/decoder/ooc/report.json
```

The SDC holds two `create_clock` lines, which nextpnr-ecp5 accepts for both clocks. No allow-fail option was used. Yosys 0.69 with read_slang and nextpnr-0.11.1 were used.

## Result

The committed RTL meets both targets on seeds 1 and 2.

| Figure | Seed 1 | Seed 2 | Target or budget |
|---|---|---|---|
| core90 Fmax | 145.31 MHz | 147.08 MHz | 120 MHz |
| nrz Fmax | 167.06 MHz | 173.94 MHz | 107 MHz |
| LUT4 (nextpnr total, carry and LUT RAM included) | 7,541 | 7,541 | 11,000 for decoder and encoder |
| Flip-flops | 3,713 | 3,713 | |
| DP16KD | 6 | 6 | 12 for decoder and encoder |
| MULT18X18D | 0 | 0 | 0 |

Synthesis gave 7,007 LUT4, 201 CCU2C, 22 TRELLIS_DPR16X4, 3,713 TRELLIS_FF and 6 DP16KD. The five page banks take five EBRs and the error list one.

```
Info:     Total LUT4s:      7541/83640     9%
Info: Max frequency for clock  'clk_nrz': 167.06 MHz (PASS at 107.00 MHz)
Info: Max frequency for clock 'clk_core': 145.31 MHz (PASS at 120.00 MHz)
```

The worst core90 paths are control paths. On seed 2 (6.80 ns) it runs from the Chien step counter through the last-step decode and the load enable to the evaluator registers. Before the last fix, seed 1 had the correction queue's read pointer through the LUT RAM, the bank compare and the pop to the credit counter (6.91 ns). The key-equation loop is not among the worst paths, because each element's update is one AND-XOR level behind the registered broadcast multiples.

## Cause and fix

The first run failed both clocks. In both domains the worst path was the divide by five that turns a stream index into a bank and a word. It was three chained adders, a subtraction and a correction in one cycle (nrz from `write1_index` to `write2_location`, core90 from `fix_index2` to `fix_location3`).

```
ERROR: Max frequency for clock  'clk_nrz': 97.72 MHz (FAIL at 107.00 MHz)
ERROR: Max frequency for clock 'clk_core': 96.14 MHz (FAIL at 120.00 MHz)
```

The divide was split into an estimate stage and a correction stage. The second run passed, but core90 had only 2 MHz in hand. Its worst path began at the error list EBR, whose output without a register takes 4.26 ns, and went straight into the 19 m + j adder. The list output is now registered in the fabric before the adder. From then on, every EBR output in the unit goes into a flip-flop first.

These three runs used the default `synth_ecp5`. The project's synthesis uses `-nowidelut`, so the script was changed to match, which cost about 13 MHz on core90 (152.65 to 139.16 MHz). The corrections then moved from two passes to one read-modify-write pass. Its worst path went from the interleave counter through the 19-way multiplexer of root counts and a compare to the entry counter's enable (7.46 ns after the table and struct forms were rewritten for Icarus). The pass now loads the count of the next interleave into a down-counter, so the multiplexer only feeds a register.

| Run | Change | core90 | nrz |
|---|---|---|---|
| 1 | First RTL, default synth_ecp5 | 96.14 MHz, fail | 97.72 MHz, fail |
| 2 | Divide by five over two stages | 122.12 MHz | 172.24 MHz |
| 3 | Error list output registered | 152.65 MHz | 166.00 MHz |
| 4 | Same RTL, synth_ecp5 -nowidelut | 139.16 MHz | 175.13 MHz |
| 5 | One-pass corrections | 136.54 MHz | 166.44 MHz |
| 6 | Inverse table and structs in forms Icarus accepts | 133.96 MHz | 167.64 MHz |
| 7 | Entries counted down per interleave | 144.80 MHz | 169.49 MHz |
| 8 | Page release gated after a handshake restart (committed) | 145.31 MHz | 167.06 MHz |

## Page hand-off through reset_pair

With the page resets through `reset_pair` (commit c06defc), seed 1 gave 150.78
MHz on core90 and 166.44 MHz on nrz (145.31 and 167.06 before).

## Not checked

Out of context, nextpnr reports no hold figure, and the ports have no pins or placement constraints, so the numbers do not include the route to the buffer or to the formatter in the full build. Only seeds 1 and 2 were run. The clock-crossing check runs on the routed full build, not on this one.
