# Buffer out of context

The buffer was synthesized alone and placed and routed on the LFE5U-85F, speed grade 8, CABGA381, with core90 constrained to 120 MHz, about a third above its 90 MHz. The script is `tests/unit/sector_buffer/dev/ooc.sh [seed]`. It runs

```
yosys -p "read_slang <buffer sources> --top sector_buffer; synth_ecp5 -top sector_buffer -nowidelut -json build/buffer/ooc/sector_buffer.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/buffer/ooc/sector_buffer.json --out-of-context \
  --placer static --seed <seed> --freq 120 --threads 2 --report build/buffer/ooc/report_<seed>.json
```

No allow-fail option was used. Two runs of seed 1 on one netlist gave 108.87 and 110.56 MHz, so placement with two threads is not fully repeatable. Yosys 0.69 with read_slang and nextpnr-0.11.1 were used. The EBRs are DP16KD instances with output registers, declared as a black box for synthesis only.

## Result

The RTL with registered grants meets 120 MHz on seed 1 with 26 % in hand. It
fits the EBR budget exactly and misses the LUT budget by 8.7 %.

| Figure | Seed 1 | Target or budget |
|---|---|---|
| core90 Fmax | 151.79 MHz | 120 MHz |
| LUT4 (nextpnr total, carry and LUT RAM included) | 3,260 | 3,000 |
| Flip-flops | 1,003 | |
| DP16KD | 64 | 64 |
| MULT18X18D | 0 | 0 |

Synthesis gave 2,858 LUT4, 9 CCU2C, 64 TRELLIS_DPR16X4 and 1,003 TRELLIS_FF.

```
Info:     Total LUT4s:      3260/83640     3%
Info: Max frequency for clock 'clk': 151.79 MHz (PASS at 120.00 MHz)
```

The worst path (6.59 ns, 4.55 ns of it routing) now runs from the held-slot
masks through a release check and the held count into the quota flag, and no
longer ends at an EBR.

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

That fix was then made as part of removing the combinational grants from the full build. Each bus and the slot pool now decide a cycle ahead from the live requests and register the choice, the granted word is registered and written into the banks a cycle later, and a read granted in the cycle after a write of the same word gets the written word forwarded, so a reader can still follow its writer one cycle behind. The register port decodes its offsets into registers first.

| Run | Change | core90 | LUT4 |
|---|---|---|---|
| 11 | Registered grants and allocation, banks written from registers, seed 1 | 151.79 MHz | 3,260 |

## Not checked

Out of context nextpnr reports no hold figure and the ports have no placement, so the numbers leave out the client routing of the full build and the floorplan's EBR rows. Run 11 was made on seed 1 only. The LUT budget is missed by 260 LUT4, mostly the forwarding registers' select and the per-client AND of the grants.
