# Buffer out of context

The buffer was synthesized alone and placed and routed on the LFE5U-85F, speed grade 8, CABGA381, with core90 constrained to 120 MHz, about a third above its 90 MHz. The script is `tests/unit/sector_buffer/dev/ooc.sh [seed]`. It runs

```
yosys -p "read_slang <buffer sources> --top sector_buffer; synth_ecp5 -top sector_buffer -nowidelut -json build/buffer/ooc/sector_buffer.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/buffer/ooc/sector_buffer.json --out-of-context \
  --placer static --seed <seed> --freq 120 --threads 2 --report build/buffer/ooc/report_<seed>.json
```

`OOC_OUT` names another output folder. No allow-fail option was used. Two runs of seed 1 on one netlist gave 108.87 and 110.56 MHz, so placement with two threads is not fully repeatable. Yosys 0.69 with read_slang and nextpnr-0.11.1 were used. The EBRs are DP16KD instances with output registers, declared as a black box for synthesis only.

## Result

The RTL with the slot pool at full rate meets 120 MHz on three seeds with 12 to
24 % in hand. It fits the EBR budget exactly and misses the LUT budget of 3,000
(DR-9 in the design review) by 12.9 %.

| Figure | Seed 1 | Seed 2 | Seed 3 | Target or budget |
|---|---|---|---|---|
| core90 Fmax | 135.52 MHz | 148.26 MHz | 133.87 MHz | 120 MHz |
| LUT4 (nextpnr total, carry and LUT RAM included) | 3,386 | 3,386 | 3,386 | 3,000 |
| Flip-flops | 977 | 977 | 977 | |
| DP16KD | 64 | 64 | 64 | 64 |
| MULT18X18D | 0 | 0 | 0 | 0 |

Synthesis gave 2,960 LUT4, 21 CCU2C, 64 TRELLIS_DPR16X4 and 977 TRELLIS_FF.

```
Info:     Total LUT4s:      3386/83640     4%
Info: Max frequency for clock 'clk': 135.52 MHz (PASS at 120.00 MHz)
```

On seeds 1 and 3 the worst path (7.4 to 7.5 ns, about 5.6 ns of it routing)
is the allocation loop. It runs from `alloc_slot` through the decode of the
shown slot and the search for the lowest free slot, and back to `alloc_slot`
through the select, eight LUT levels in all. On seed 2 it is the held-slot
masks through the release check into the held count (6.74 ns).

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

### Slot pool at full rate

Run 11 left the allocator granted in a cycle out of that cycle's decision, so
an allocator that kept requesting was granted only every other cycle, and the
unit testbench failed 2 of its 13 cases. The granted allocator now takes part
at the lowest priority, and the shown slot counts as taken only when its grant
is real. The lowest free slot is therefore searched twice from registers, with
and without the shown slot, and the live request selects between the two
results.

That alone (run 12) cost 127 LUT4 and moved the worst path to the quota flags,
from the held-slot masks through the release check, the held-count adder and
the compare (7.92 ns). The quota flags now compare the count before the
cycle's changes and then select by the grant and the release (run 13). The
two searches had returned the slot as a one-hot mask as well, and the shown
slot is now decoded from `alloc_slot` instead, which saved 64 LUT4 for two
LUT levels in the allocation loop (run 14). The quotas add up to the 32
slots, so an allocator under its quota always finds a free slot, and the
decision no longer waits for the search (run 15, the check is an elaboration
error if the quotas grow).

Two more fixes came from the smoke test. The round-robin pointers of the pool
and of both buses were held at their reset value during reset, so the client
granted in the first cycle after reset was first again in that cycle's
decision. Each pointer now takes the choice made in the last reset cycle (run
16). Last, synthesis had moved the live request into the search, seven LUT
levels deep from `alloc_req` to `alloc_slot`. The two search results are
now kept as nets, which puts the request three levels from `alloc_slot` (two
for the grant and one for the select) at a cost of 30 LUT4 (run 17).

The quota flags still took the release check, and `release_slot` was eight
LUT levels from them against five in run 11. They are now registered for the
count after the cycle's grant only, and the registered release of that cycle
selects the flag in the next one, so the release check ends at registers (run
18). The table gives the deepest path from each input port in LUT levels,
counted on the synthesized netlists with a carry cell as 0.05.

| Input port | Run 11 | Run 17 | Run 18 |
|---|---|---|---|
| `alloc_req` | 8 | 6 | 7 |
| `release_slot` | 5.15 | 8 | 6.15 |
| `wr_req` | 6 | 7 | 7 |
| `rd_req` | 7 | 8 | 8 |

| Run | Change | core90, seed 1 | LUT4 |
|---|---|---|---|
| 11 | Run 11 again, same RTL | 151.79 MHz | 3,260 |
| 12 | Granted allocator kept eligible, two searches with masks | 126.23 MHz | 3,387 |
| 13 | Quota flags selected after the compare | 143.97 MHz | 3,439 |
| 14 | Shown slot decoded from `alloc_slot` | 138.29 MHz | 3,375 |
| 15 | Decision without the search, seeds 1, 2, 3 | 142.31, 148.57, 149.93 MHz | 3,369 |
| 16 | Round-robin pointers take the last reset-cycle choice, seeds 1, 2, 3 | 138.54, 133.07, 145.77 MHz | 3,363 |
| 17 | Search results kept as nets, seeds 1, 2, 3 | 141.12, 137.76, 144.47 MHz | 3,393 |
| 18 | Release applied to the quota flags a cycle later (committed), seeds 1, 2, 3 | 135.52, 148.26, 133.87 MHz | 3,386 |

Run 11 gave the same figures as before on this setup, so the runs compare.
Run 13 kept the masks and reached 143.97 MHz with its worst path in the side
record write enable, so decoding the slot traded about 4 % of Fmax for 64
LUT4. Runs 17 and 18 differ by no more than the spread between seeds.

## Not checked

Out of context nextpnr reports no hold figure and the ports have no placement, so the numbers leave out the client routing of the full build and the floorplan's EBR rows. The port depths are LUT levels only, and the one-level rise on the bus requests since run 11 was not traced to a cause. The margin is below the third aimed for on every seed, and the allocation loop is the limit on two of them. Registering the shown slot as a mask would take about two LUT levels out of the loop for about 64 LUT4, which the budget does not allow. The LUT budget is missed by 386 LUT4. Run 11 was already 260 over, which the earlier record put mostly in the forwarding registers' select and the per-client AND of the grants. The slot pool changes added 126, for the second search, the decode of the shown slot and the kept nets.
