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

The RTL of commit c5a8188 meets all three targets on seeds 1 and 2.

| Figure | Seed 1 | Seed 2 | Target or budget |
|---|---|---|---|
| tx75 Fmax | 125.05 MHz | 127.65 MHz | 100 MHz |
| rx75 Fmax | 127.83 MHz | 124.60 MHz | 100 MHz |
| core90 Fmax | 137.02 MHz | 135.39 MHz | 120 MHz |
| LUT4 (nextpnr total, carry and LUT RAM included) | 3,392 | 3,392 | 5,000 |
| Flip-flops | 1,994 | 1,994 | |
| DP16KD | 4 | 4 | 4 |
| MULT18X18D | 0 | 0 | 0 |

Synthesis gave 2,924 LUT4, 201 CCU2C, 11 TRELLIS_DPR16X4, 1,994 TRELLIS_FF and 4 DP16KD. The receive and transmit FIFOs, the command queue and the firmware FIS buffer take one EBR each. The line state and report FIFOs are in LUT RAM.

```
Info:     Total LUT4s:      3392/83640     4%
Info: Max frequency for clock   'clk_rx': 127.83 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock   'clk_tx': 125.05 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk_core': 137.02 MHz (PASS at 120.00 MHz)
Info: Max delay posedge clk_tx   -> posedge clk_rx  : 1.02 ns
```

Out of context the receive pad register stays in the fabric, so its falling-edge capture and the half-period path to `rx_word` are timed here at their true edges. The largest delay between domains on seed 1 is 1.39 ns, far inside the 11.1 ns bound of the project's crossing check. The worst core90 path starts at the command queue's EBR output, as before. The tx75 and rx75 figures still move by several MHz with placement and must be checked again in the floorplanned shell.

## Run on 11fd3dd

The RTL of commit 11fd3dd, whose `link_oob` holds COMINIT until the line has
been low for 32 cycles, was run the same way on seeds 1 and 2 and meets all
three targets. Synthesis gave 2,946 LUT4, 204 CCU2C, 11 TRELLIS_DPR16X4,
2,000 TRELLIS_FF and 4 DP16KD.

| Figure | Seed 1 | Seed 2 | Target |
|---|---|---|---|
| tx75 Fmax | 120.39 MHz | 126.41 MHz | 100 MHz |
| rx75 Fmax | 120.88 MHz | 125.36 MHz | 100 MHz |
| core90 Fmax | 144.13 MHz | 146.16 MHz | 120 MHz |

## Run on 94fe36a

The RTL of commit 94fe36a, whose transport counts the command queue from a
copy of the write pointer taken a cycle later, was run the same way on seeds
1 and 2 and meets all three targets. Synthesis gave 2,956 LUT4, 209 CCU2C,
11 TRELLIS_DPR16X4, 2,009 TRELLIS_FF and 4 DP16KD.

| Figure | Seed 1 | Seed 2 | Target |
|---|---|---|---|
| tx75 Fmax | 126.34 MHz | 128.78 MHz | 100 MHz |
| rx75 Fmax | 133.16 MHz | 121.86 MHz | 100 MHz |
| core90 Fmax | 143.14 MHz | 144.53 MHz | 120 MHz |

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
| 11 | Receive path without the engine's ready or the pop in its decisions, skid enables free of the pop, out-of-band count restarted from a flag, firmware FIS end flags registered | 100.67 | 102.98 | 131.70 |
| 12 | Scrambler mask and step built from constant masks | 124.27 | 136.84 | 140.25 |
| 13 | Out-of-band compares registered a count ahead | 129.85 | 136.52 | 142.61 |
| 14 | Per-FIS reports queued at the first dword, drains kept to their FIS, held COMINIT request | 124.33 | 137.57 | 138.68 |
| 15 | Foreign resets through `reset_pair` in every crossing FIFO, falling-edge receive capture (commit c5a8188) | 125.05 | 127.83 | 137.02 |
| 16 | COMINIT held until the line has been low 32 cycles and until a COMWAKE pulse ends (commit 11fd3dd) | 120.39 | 120.88 | 144.13 |
| 17 | Command queue counted from a delayed copy of the write pointer (commit 94fe36a) | 126.34 | 133.16 | 143.14 |

Figures are MHz on seed 1.

In run 1 the tx75 path (13.3 ns) ran from the line state FIFO through the whole link state machine into the replay copy's write enables, and the core90 path started at the receive FIFO's EBR, whose output takes 4.1 ns without a register, and went through the transport's decode back into the FIFO's fetch. Both FIFO heads now pass through two-entry register stages (`link_skid`), and the link decides in the first cycle of each dword and builds it in the second.

The switch to `-nowidelut` in run 3 cost about 14 MHz on core90. The paths that followed were, in order, the command queue level subtraction and compare inside the pop decision, the receive FIFO head through the transport's state logic into the command queue write enables, and the FIFO head's type compare. The room flag is now registered with a margin of one entry, the write port takes its data without an enable, and the front end marks the first dword of a Register FIS, so the transport no longer compares the type. In run 7 the serial CRC loop, which Yosys kept as a deep XOR chain, became one balanced XOR tree per result bit built from constant masks. That exposed the transmit FIFO's full flag, a Gray decode and a pointer subtraction, inside the transport's start decision. A register stage on the write side moved it out in run 8, but seed 2 of the same RTL (after two small fixes) still failed with 115.54 MHz on core90, now from the full flag into that stage's pop. In run 9 the stage writes only while a registered room flag, set one place short of full, allows it, and both seeds pass.

Runs 4, 5 and 7 used seed 1 only. Seed 2 gave 104.82, 107.31 and 106.38 MHz (tx75, rx75, core90) on run 3 and 101.31, 102.50 and 126.29 MHz on run 6. After run 8, a firmware FIS length fix and a line state fix gave 104.18, 109.60 and 123.15 MHz on seed 1 and the 115.54 MHz core90 failure on seed 2. The tx75 and rx75 figures move by a few MHz with placement alone.

## Runs 11 to 13: logic depth on core90 and the scrambler

`tools/logic_depth.py dual clk_core` on the synthesized dual build of commit 58a6876 showed an 11-level path inside the link, where a path at 90 MHz in full context must stay near 7 levels:

```
 11.0  clk_core           u_link
```

Listing its end registers showed a loop through the transport. The head of the receive FIFO's register stage (`u_rx_skid`) fed the transport's pop decision, which also used the engine's `h2d_ready` through the output register's free flag, and the pop then chose the skid's data input as well as its enables. The link synthesized alone showed the same loop at 10 levels. Run 11 cut it in three places. The transport's payload output became a head entry and a spare entry, and the hold register moves on only while the spare entry is empty, so the engine's ready reaches only the output registers. The state and register updates use head terms (`head_start`, `head_end`, `head_word`) instead of the pop. The skid loads its output from the second entry only when both are full, so the pop reaches only the enables. Three further paths of 8 levels were found and removed the same way: the out-of-band count, whose reset came from the state logic (now a registered restart flag), the firmware FIS's first and last flags (now registered while the RAM word is read), and the transmit start, which no longer waits for the register stage's ready (each state waits for it before it writes).

Run 11 met core90 on both seeds, but seed 2 missed tx75 with 99.72 MHz. Its path ran from the CONT filler's LFSR state through 12 LUTs, the scrambler mask built by a 32-step serial loop, the same structure that the CRC had before run 7. Run 12 builds the scrambler mask and step from constant masks, one balanced XOR tree per bit, and the receive side's descrambler gains the same way. Run 13 registers the out-of-band compares a count ahead, which leaves the 20-bit compares out of the state logic. The request pulses and the PHY reset were one cycle longer than specified (33 and 257 cycles). They are now 32 and 256 cycles, which the smoke testbench checks.

| Core90 levels, `logic_depth.py` | Before (58a6876) | After |
|---|---|---|
| Dual build, worst path inside `u_link` | 11.0 | 8.0 |
| Link synthesized alone, worst core90 path | 10.0 | 7.0 |

| Run 11, seed 2 | tx75 | rx75 | core90 |
|---|---|---|---|
| Before run 12 | 99.72 (fail) | 108.81 | 130.58 |
| Runs 12 and 13 | 128.12 | 123.61 | 144.53 |

In the dual build the worst link path left is the out-of-band state machine's own next-state logic (8 levels, where COMRESET and the COMINIT request take priority over an eight-state case). The link alone maps the same logic in 7, and core90 reaches 142.61 and 144.53 MHz out of context against 120. It was not changed further.

```
 10.0  clk_core           g_variant.u_engine <- u_link
  8.0  clk_core           u_link
```

The run of the link alone used a copy of `tools/logic_depth.py` that reads another netlist and prints each path's start and end registers. The depth of the tx75 and rx75 paths was not changed apart from the scrambler: the link state machine's decision (10 levels) and the receive primitive decode (11 levels) remain, at 75 MHz. The path from the link's `epoch` register into the engine's mailbox parser (10 levels in the dual build) lies in the engine. The transmit FIFO's room flag still goes through the FIFO's binary level, whose Gray decode Yosys maps to a serial chain. It measured 7.2 to 9.1 levels in different syntheses of the link alone and is not the worst path of any run above.

