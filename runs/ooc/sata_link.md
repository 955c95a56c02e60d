# Link out of context

The link was synthesized alone and placed and routed on the LFE5U-85F, speed grade 8, CABGA381, with tx75 and rx75 constrained to 100 MHz and core90 to 120 MHz, about a third above their 75 and 90 MHz. The script is `tests/unit/sata_link/dev/ooc.sh [seed]`. It runs

```
yosys -p "read_slang <link sources> --top sata_link; synth_ecp5 -top sata_link -nowidelut -json build/link/ooc/sata_link.json;
          setattr -unset syn_useioff t:TRELLIS_FF; write_json build/link/ooc/sata_link.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/link/ooc/sata_link.json --out-of-context \
  --placer static --sdc tests/unit/sata_link/dev/ooc.sdc --seed <seed> --threads 2 --report build/link/ooc/report.json
```

The SDC holds three `create_clock` lines, which nextpnr-ecp5 takes for all three clocks. The pad flip-flops lose their `syn_useioff` attribute here, because out of context there are no pins to pack them with. No allow-fail option was used. Yosys 0.69 with read_slang and nextpnr-0.11.1 were used.

## Result

The committed RTL meets all three targets on seeds 1 and 2.

| Figure | Seed 1 | Seed 2 | Target or budget |
|---|---|---|---|
| tx75 Fmax | 107.15 MHz | 108.67 MHz | 100 MHz |
| rx75 Fmax | 109.39 MHz | 113.70 MHz | 100 MHz |
| core90 Fmax | 123.53 MHz | 129.30 MHz | 120 MHz |
| LUT4 (nextpnr total, carry and LUT RAM included) | 3,418 | 3,418 | 5,000 |
| Flip-flops | 1,879 | 1,879 | |
| DP16KD | 4 | 4 | 4 |
| MULT18X18D | 0 | 0 | 0 |

Synthesis gave 2,938 LUT4, 204 CCU2C, 12 TRELLIS_DPR16X4, 1,879 TRELLIS_FF and 4 DP16KD. The receive and transmit FIFOs, the command queue and the firmware FIS buffer take one EBR each. The line state and report FIFOs are in LUT RAM.

```
Info:     Total LUT4s:      3418/83640     4%
Info: 	              DP16KD:       4/    208     1%
Info: Max frequency for clock   'clk_tx': 107.15 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock   'clk_rx': 109.39 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk_core': 123.53 MHz (PASS at 120.00 MHz)
Info: Max delay posedge clk_core -> posedge clk_tx  : 2.36 ns
```

The largest delay between domains on seed 1 is 2.36 ns, far inside the 11.1 ns bound of the project's crossing check. The worst tx75 and rx75 paths are about 70 % routing, so their margin of 7 to 14 % above 100 MHz depends on placement and must be checked again in the floorplanned shell.

## Cause and fix

| Run | Change | tx75 | rx75 | core90 |
|---|---|---|---|---|
| 1 | First RTL, default `synth_ecp5` | 75.09 | 127.71 | 93.46 |
| 2 | FIFO heads registered, tx75 decision split from the dword build | 125.53 | 126.39 | 122.56 |
| 3 | `-nowidelut`, as the project's synthesis | 105.98 | 101.99 | 108.47 |
| 4 | Command queue room registered | 103.10 | 101.99 | 117.41 |
| 5 | Received primitives decoded a stage earlier, command queue write port without enables | 106.10 | 108.80 | 114.06 |
| 6 | Register FIS marked by the front end in FIFO bit 35 | 100.82 | 109.58 | 124.35 |
| 7 | CRC as one XOR tree per bit | 109.61 | 108.58 | 118.75 |
| 8 | Transport writes the transmit FIFO through a register stage | 103.12 | 103.43 | 122.55 |
| 9 | That stage writes only while a registered room flag allows it | 107.15 | 109.39 | 123.53 |
| 10 | Register offsets decoded into registers with a registered command-queue flag, crossing FIFOs' full and empty compared in Gray code, seed 1 | 106.09 | 111.16 | 126.14 |

Figures are MHz on seed 1.

In run 1 the tx75 path (13.3 ns) ran from the line state FIFO through the whole link state machine into the replay copy's write enables, and the core90 path started at the receive FIFO's EBR, whose output takes 4.1 ns without a register, and went through the transport's decode back into the FIFO's fetch. Both FIFO heads now pass through two-entry register stages (`link_skid`), and the link decides in the first cycle of each dword and builds it in the second.

The switch to `-nowidelut` in run 3 cost about 14 MHz on core90. The paths that followed were, in order, the command queue level subtraction and compare inside the pop decision, the receive FIFO head through the transport's state logic into the command queue write enables, and the FIFO head's type compare. The room flag is now registered with a margin of one entry, the write port takes its data without an enable, and the front end marks the first dword of a Register FIS, so the transport no longer compares the type. In run 7 the serial CRC loop, which Yosys kept as a deep XOR chain, became one balanced XOR tree per result bit built from constant masks. That exposed the transmit FIFO's full flag, a Gray decode and a pointer subtraction, inside the transport's start decision. A register stage on the write side moved it out in run 8, but seed 2 of the same RTL (after two small fixes) still failed with 115.54 MHz on core90, now from the full flag into that stage's pop. In run 9 the stage writes only while a registered room flag, set one place short of full, allows it, and both seeds pass.

Runs 4, 5 and 7 used seed 1 only. Seed 2 gave 104.82, 107.31 and 106.38 MHz (tx75, rx75, core90) on run 3 and 101.31, 102.50 and 126.29 MHz on run 6. After run 8, a firmware FIS length fix and a line state fix gave 104.18, 109.60 and 123.15 MHz on seed 1 and the 115.54 MHz core90 failure on seed 2. The tx75 and rx75 figures move by a few MHz with placement alone.
