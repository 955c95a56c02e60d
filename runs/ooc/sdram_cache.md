# Cache controller out of context

The cache controller was synthesized alone and placed and routed on the LFE5U-85F, speed grade 8, CABGA381, with core90 constrained to 120 MHz and sdram125 to 167 MHz, about a third above their 90 and 125 MHz. The script is `tests/unit/sdram_cache/dev/ooc.sh [seed] [placer]`. It runs

```
yosys -p "read_slang -U SYNTHESIS <cache sources> tests/unit/sdram_cache/dev/sdram_cache_ooc.sv --top sdram_cache_ooc;
          hierarchy; proc; flatten; tribuf -logic; synth_ecp5 -top sdram_cache_ooc -nowidelut;
          setattr -unset syn_useioff; write_json build/cache/ooc/sdram_cache.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/cache/ooc/sdram_cache.json --out-of-context \
  --placer heap --seed <seed> --sdc tests/unit/sdram_cache/dev/ooc.sdc --threads 2 --report build/cache/ooc/report_<seed>.json
```

The SDC holds one `create_clock` per clock, which nextpnr-ecp5 accepts. No allow-fail option was used. Yosys 0.69 with read_slang and nextpnr-0.11.1 were used.

Out of context the pad cells cannot be placed, because nextpnr packs IOLOGIC only next to a constrained pin and places no tristate buffer without a pad. The run therefore leaves `SYNTHESIS` undefined, so the BB, DELAYF and ODDRX1F are not instantiated, routes the data pins through an output in a wrapper (`sdram_cache_ooc`) so that `tribuf -logic` can remove the tristate, and drops the `syn_useioff` attribute so that the 120 pad registers stay in the fabric. Their timing to the pins is not covered here.

The static placer did not finish on this design. On four attempts its RAM overlap stayed at 25 to 50 % for more than ten minutes and the runs were stopped. The committed figures use the heap placer.

## Result

core90 meets 120 MHz. sdram125 closes above its 125 MHz clock but not at 167 MHz. The LUT budget is missed by about 90 %.

| Figure | Seed 1 | Seed 2 | Target or budget |
|---|---|---|---|
| sdram125 Fmax | 126.97 MHz | 126.86 MHz | 167 MHz (125 MHz clock) |
| core90 Fmax | 122.91 MHz | 132.86 MHz | 120 MHz |
| LUT4 (nextpnr total, carry and LUT RAM included) | 3,836 | 3,836 | 2,000 |
| Flip-flops | 1,856 | 1,856 | |
| DP16KD | 8 | 8 | 8 |
| MULT18X18D | 0 | 0 | 0 |

Synthesis gave 2,604 LUT4, 232 CCU2C, 128 TRELLIS_DPR16X4 and 1,856 TRELLIS_FF. The frame state table takes the 8 EBRs, so the four crossings, the map group and the two small queues are in LUT RAM.

```
Info:     Total LUT4s:      3836/83640     4%
ERROR: Max frequency for clock 'clk_sdram': 126.97 MHz (FAIL at 166.67 MHz)
Info: Max frequency for clock  'clk_core': 122.91 MHz (PASS at 120.00 MHz)
```

The worst sdram125 path on seed 1 (7.88 ns) runs from the registered table output through the bypass select and the fast path's new-value logic into the write-stage registers. The worst core90 path (8.14 ns) runs from the command ports through the round-robin pick and the command select into the command FIFO's LUT RAM.

Synthesized alone, the parts come to these LUT4 counts (carry cells and LUT RAM not included):

| Part | LUT4 | CCU2C | DPR16X4 |
|---|---|---|---|
| `cache_pipe` | 1,415 | 132 | 16 |
| `cache_front` | 789 | 37 | 16 |
| `sdram_ctrl` | 183 | 20 | 0 |
| four `async_fifo` | 282 | 48 | 96 |

The budget of 2,000 was set before the map moved from firmware into the controller. The hash, the probe scan, the backward shift and the one-command-per-cycle state path that the recovery bound needs take most of `cache_pipe`, and the crossings alone take about 500 LUT4 with their LUT RAM.

## Cause and fix

The first RTL ran every command through one state machine with a two-entry bypass and a four-entry free-frame queue. It failed both clocks on the sdram125 count update chain and on the event queue in core90.

```
ERROR: Max frequency for clock 'clk_sdram': 79.45 MHz (FAIL at 166.67 MHz)
ERROR: Max frequency for clock  'clk_core': 119.86 MHz (FAIL at 120.00 MHz)
```

The table walks (clear and sweep) moved onto the fast path, the free-frame queue became one register, the counts and the bypass selects became registered and the event queue became one register. Then, path by path: the FIFO levels that decide a burst, the READ report and the STORE queue slot were registered, the head of the open-command queue was read ahead, a two-word holding register was put between the STAGE FIFO and the write bus, the map scan took two cycles per entry, every table write got a register stage of its own (with the bypass widened to three writes), the table's read address came from fewer sources, and the sequencer's reasons to close a row became registers.

| Run | Change | sdram125 | core90 | LUT4 (synthesis) |
|---|---|---|---|---|
| 1 | First RTL, default synth_ecp5, static placer | 79.45 MHz | 119.86 MHz | 3,040 |
| 2 | Walks on the fast path, registered counts and bypass, one event register, heap placer | 95.90 MHz | 107.43 MHz | 2,430 |
| 3 | -nowidelut, registered burst readiness, head read ahead, STAGE holding register | 89.25 MHz | 114.94 MHz | 2,618 |
| 4 | READ reported a cycle late, STORE queue slot registered | 98.29 MHz | 110.01 MHz | 2,586 |
| 5 | Map entry registered, STORE queue space registered | 99.96 MHz | 112.36 MHz | 2,605 |
| 6 | FIFO level compares split, queue full from one bit | 96.53 MHz | 127.96 MHz | 2,635 |
| 7 | Map scan in two cycles, shift distances registered | 97.55 MHz | 122.99 MHz | 2,603 |
| 8 | Response room registered | 99.16 MHz | 124.41 MHz | 2,588 |
| 9 | Table writes one cycle after the decision | 117.38 MHz | 124.81 MHz | 2,631 |
| 10 | One auxiliary read address | 116.20 MHz | 122.64 MHz | 2,592 |
| 11 | Cancel and refresh urgency registered | 120.05 MHz | 132.15 MHz | 2,611 |
| 12 | Burst count end registered (committed), seeds 1 and 2 | 126.97, 126.86 MHz | 122.91, 132.86 MHz | 2,604 |

To reach 167 MHz the fast path's execute stage would have to be split, which adds a stage and a fourth bypass entry, and the map state machine would need the same treatment on its wider compares.

Both were then done to shorten the cache's paths in the full build, together with the front end's registered port choice. The fast path selects and registers the table value in one stage and executes in the next (the op just before on the same frame is taken from its result), the state machine is one-hot and decides its frame checks a cycle ahead, the command's LBA is hashed into a register when the command is taken, and the sequencer keeps its wait counts' zero flags in registers. The front end's register port, event and answer logic start from registers. Out of context this did not raise sdram125: seed 1 gives 125.91 MHz. Its worst path (7.94 ns, 5.75 ns of it routing) still crosses nine LUTs of the state machine's next-state logic, from the sequencer's read report to a decision register. core90 gains 5 MHz.

| Run | Change | sdram125 | core90 | LUT4 (synthesis) |
|---|---|---|---|---|
| 13 | Registered port choice and command queue, split fast path, one-hot state machine, sequencer zero flags, seed 1 | 125.91 MHz | 128.22 MHz | 3,037 |

```
Info:     Total LUT4s:      4281/83640     5%
ERROR: Max frequency for clock 'clk_sdram': 125.91 MHz (FAIL at 166.67 MHz)
Info: Max frequency for clock  'clk_core': 128.22 MHz (PASS at 120.00 MHz)
```

## Not checked

Out of context nextpnr reports no hold figure, and the pad registers, DELAYF and the forwarded clock are left out, so the SDRAM interface timing is only covered by the budget in the unit page. The crossing bounds are checked on the routed full build. Run 13 was made on seed 1 only, and its LUT count (4,281 with carry and LUT RAM) is 445 above run 12.
