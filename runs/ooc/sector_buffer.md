# Buffer out of context

The buffer was synthesized alone and placed and routed on the LFE5U-85F, speed grade 8, CABGA381, with core90 constrained to 120 MHz, about a third above its 90 MHz. The script is `tests/unit/sector_buffer/dev/ooc.sh [seed]`. It runs

```
yosys -p "read_slang <buffer sources> --top sector_buffer; synth_ecp5 -top sector_buffer -nowidelut -json build/buffer/ooc/sector_buffer.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/buffer/ooc/sector_buffer.json --out-of-context \
  --placer static --seed <seed> --freq 120 --threads 2 --report build/buffer/ooc/report_<seed>.json
```

No allow-fail option was used. Two runs of seed 1 on one netlist gave 108.87 and 110.56 MHz, so placement with two threads is not fully repeatable. Yosys 0.69 with read_slang and nextpnr-0.11.1 were used. The EBRs are DP16KD instances with output registers, declared as a black box for synthesis only.

## Result

The committed RTL does not meet 120 MHz on the three seeds run. It fits the EBR budget exactly and the LUT budget within 0.5 %.

| Figure | Seed 1 | Seed 2 | Seed 3 | Target or budget |
|---|---|---|---|---|
| core90 Fmax | 108.87 MHz (110.56 MHz rerun) | 116.48 MHz | 114.14 MHz | 120 MHz |
| LUT4 (nextpnr total, carry and LUT RAM included) | 3,014 | 3,014 | 3,014 | 3,000 |
| Flip-flops | 1,186 | 1,186 | 1,186 | |
| DP16KD | 64 | 64 | 64 | 64 |
| MULT18X18D | 0 | 0 | 0 | 0 |

Synthesis gave 2,612 LUT4, 9 CCU2C, 64 TRELLIS_DPR16X4 (the side records) and 1,186 TRELLIS_FF.

```
Info:     Total LUT4s:      3014/83640     3%
ERROR: Max frequency for clock 'clk': 108.87 MHz (FAIL at 120.00 MHz)
```

Every worst path now ends at an EBR input and is mostly routing. On seed 1 it runs from a client's registered grant flag through the two-level grant and the two-level AND-OR data select to port A of bank 48, 9.18 ns, of which 4.23 ns is the last net. The 64 EBRs spread over the die, and each write data bit goes to 32 of them.

## Cause and fix

The first run used inferred EBRs without output registers. Their 4.1 ns clock-to-out left no time for the OR of 32 slots, and the read bus failed at 102 MHz. The banks became DP16KD instances with output registers and a cleared output for every slot not read, so the read bus is an OR tree from registers and the read still takes three cycles. The address now goes to the EBRs in the grant cycle. Synthesis with wide LUTs then gave 132 MHz, limited by the write grant and the bank enable.

The project's synthesis uses `-nowidelut`, which took the same RTL to 99.7 MHz: a 5:1 data multiplexer and the round-robin pick became seven LUT levels. A one-hot grant with an AND-OR select alone made it worse, because the grant itself grew to six levels. The grants then came from a registered pointer and later from registered priority masks (two LUT levels), the bank group was decoded for each client before the select, and the lowest free slot and the owner clears moved a cycle away from the grant. That reached 125 MHz on seed 1, but 113.7 MHz after a change that only merged the side record into the OR tree (to get under 3,000 LUTs), which shows how much the placement of the 64 EBRs decides.

Last, the client requests were registered at the buffer's edge, so that in the full build no client's routing adds to the EBR path. Out of context this changes little, because the input ports have no routing, and the three seeds give 109 to 116 MHz.

| Run | Change | core90 | LUT4 |
|---|---|---|---|
| 1 | Inferred EBRs, default synth_ecp5 | 102.26 MHz | 3,241 (comb cells) |
| 2 | EBR output registers, read bus ORed | 132.42 MHz | 3,388 (comb cells) |
| 3 | Same RTL, synth_ecp5 -nowidelut | 99.73 MHz | 2,980 (comb cells) |
| 4 | One-hot grant, AND-OR select | 91.23 MHz | |
| 5 | Grant from a one-hot pointer, bank group decoded per client | 111.30 MHz | |
| 6 | Lowest free slot a cycle ahead | 117.79 MHz | |
| 7 | Grant from registered priority masks | 123.46 MHz | |
| 8 | Owner clears a cycle after the release | 125.09 MHz | 3,070 |
| 9 | Side record in the OR tree | 113.73 MHz | 2,997 |
| 10 | Requests registered at the edge (committed), seeds 1, 2, 3 | 108.87, 116.48, 114.14 MHz | 3,014 |

The remaining fix is a register stage for the write bus next to each group of banks. It needs writes to land one cycle later, so a reader could only follow its writer two cycles behind instead of one, which the interface document does not allow today.

## Not checked

Out of context nextpnr reports no hold figure and the ports have no placement, so the numbers leave out the client routing of the full build and the floorplan's EBR rows. Only seeds 1 to 3 were run on the committed RTL.
