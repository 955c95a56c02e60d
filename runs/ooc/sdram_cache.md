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

The figures below are from the design with the copy engine beside the map
state machine, answers in order per source, the eight-bank frame table, the
pipelined state machine and the three rules of the cache model (run 20
below). core90 meets 120 MHz on both seeds. sdram125 closes above its 125 MHz
clock with 21 to 22 % in hand, not a third, so the 167 MHz target is missed.
The LUT budget is missed by 183 %. Both seeds were run again on the finished
tree, whose cache RTL is that of run 20, and gave the same figures to the
last digit.

| Figure | Seed 1 | Seed 2 | Target or budget |
|---|---|---|---|
| sdram125 Fmax | 151.72 MHz | 152.81 MHz | 167 MHz (125 MHz clock) |
| core90 Fmax | 136.95 MHz | 140.61 MHz | 120 MHz |
| LUT4 (nextpnr total, carry and LUT RAM included) | 5,660 | 5,660 | 2,000 |
| Flip-flops | 3,547 | 3,547 | |
| DP16KD | 8 | 8 | 8 |
| MULT18X18D | 0 | 0 | 0 |

Synthesis gave 4,110 LUT4, 298 CCU2C, 159 TRELLIS_DPR16X4 and 3,547
TRELLIS_FF. The frame state table takes the 8 EBRs, as eight banks of
2,048 x 9.

```
Info:     Total LUT4s:      5660/83640     6%
ERROR: Max frequency for clock 'clk_sdram': 151.72 MHz (FAIL at 166.67 MHz)
Info: Max frequency for clock  'clk_core': 136.95 MHz (PASS at 120.00 MHz)
```

The worst sdram125 paths left are mostly routing. On seed 1 (6.59 ns, 5.30 ns
of it routing) the path runs from the fast path's issue logic to a clock
enable in the sequencer, and on seed 2 (6.54 ns, 4.80 ns routing) from the
STAGE FIFO's write pointer through its full flag into the write enable of its
LUT RAM. The cell names of the routed netlist are made up by yosys, so the
ends are read from them only roughly.

## Where the LUTs go

Each part was also synthesized as its own top with the same options. The
last column counts the way nextpnr does, two LUT4 per CCU2C and six per
TRELLIS_DPR16X4. The parts add up to 146 more than the flat run, which
shares logic across their boundaries.

| Part | LUT4 | CCU2C | DPR16X4 | nextpnr LUT4 | Run 12, LUT4 alone |
|---|---|---|---|---|---|
| `cache_pipe` | 1,762 | 129 | 20 | 2,140 | 1,415 |
| `cache_front` | 1,455 | 60 | 27 | 1,737 | 789 |
| four `async_fifo` | 309 | 48 | 100 | 1,005 | 282 |
| `cache_copy` | 301 | 42 | 12 | 457 | |
| `sdram_ctrl` | 380 | 27 | 0 | 434 | 183 |
| `sdram_pads`, registers in the fabric here | 33 | 0 | 0 | 33 | |

The map alone, which the budget of 2,000 did not foresee, takes much of
`cache_pipe`: three 15-bit hash units of about 120 LUT4 each (the command's
LBA, the side record's LBA and the entry being shifted), the 48-bit LBA
compare, the group memory, the probe and backward-shift counters and their
distance compares. The crossings take 1,005 because the 8 EBRs all hold the
frame state table, so the four FIFOs are in LUT RAM (STORE 32 x 64 and STAGE
32 x 68 alone are 66 of the 100 DPR16X4). The rework's growth is mostly in
`cache_front` (the 16-tag table, four per-source queues, per-source delivery
and the STAGE words steered by tag), in the copy engine and in the second
sequencer port. Three smaller savings were seen and not made, because each
would need the unit and top-level runs again and none comes near the 3,660
LUT4 by which the budget is missed:

* one hash unit for both the command's and the side record's LBA, hashed
  from `op_lba` every cycle with one more state before an EVICT's lookup.
  Tried on a copy of `cache_pipe` alone, it saves 65 LUT4 (1,762 to 1,697).
* a STORE FIFO of 16 words. From the 16-deep command FIFO's figures it
  would save about 200 in nextpnr's count, at a risk to the copy rate,
  because the crossing's latency then takes a larger share of the FIFO.
* the tag carried once per STAGE instead of with every word, about 15.

The figures of the design before this work (run 13) are kept below.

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

## Latency and depth rework

The copies moved off the map state machine onto an engine of their own, the
front end answers each source in its own order, the frame table became eight
banks so that a finder reads eight frames at once, and a second port on the
sequencer lets the map work close a copy's row. Synthesized alone, the first
version of this had sdram125 paths of 11 LUT levels (the 48-bit LBA compare,
the backward shift's distance compare, the sequencer's wait counts, the
fast path's execute stage, the copy engine's STORE pop behind the sequencer's
write take) and lost the table EBRs to LUT RAM because the bank outputs were
an array assigned inside a generate loop. Each was cut in turn:

* the bank outputs are registered inside each bank, so the EBRs are inferred
  again, and copied once more into fabric registers before the bank select,
  because the EBR's clock-to-out (4.26 ns) and the eight-way select took
  7.8 ns together;
* commands wait in a two-entry issue queue filled from its registered count;
  a fast op on the frame of the op just issued waits one cycle instead of
  taking the execute stage's bypass; the select stage decodes the value's
  state and steps its reader count both ways into registers, so the execute
  stage only selects;
* the state machine's op is one-hot flags, its frame check has a state of its
  own, the LBA compare and the shift's distance compare each have a cycle,
  and the wide test for an empty state vector is gone;
* the sequencer takes its decision to start a burst a cycle ahead, loads its
  wait counts from the pad register a cycle after a command leaves, takes
  64-bit write words with the byte masks of each request, and reports its
  requests taken and its copy words taken from registers;
* the copy engine feeds the sequencer from two holding registers refilled
  from their registered count, registers its readiness, its job count and its
  STAGE pushes, and compares a query's frames a cycle after reading them;
* the response FIFO's write and the room flags come from registers;
* the table's read address takes the head command's row whenever the state
  machine is idle, so that the issue decision does not steer all eight EBRs;
* in the front end the delivery's pick is registered, a source's queue moves
  a cycle later, and the other events wait from registered flags.

| Run | Change | sdram125 | core90 | LUT4 (nextpnr total) |
|---|---|---|---|---|
| 14 | Copy engine, tags, eight banks, two sequencer ports, first cuts, seed 1 | 128.24 MHz | 109.49 MHz | 5,566 |
| 15 | Extra register after the EBRs, registered event gating, seed 1 | 148.21 MHz | 112.87 MHz | 5,626 |
| 16 | Registered pipe-empty flag, delivery clears a stage later, seed 1 | 134.35 MHz | 111.71 MHz | |
| 17 | Registered pick, queue moved a cycle later, seeds 1 and 2 | 162.07, 155.50 MHz | 146.74, 138.54 MHz | |
| 18 | Head row read whenever the state machine is idle, seeds 1 and 2 | 136.46, 145.37 MHz | 123.93, 123.72 MHz | |
| 19 | STAGE pushes from a register, seeds 1 and 2 | 144.97, 140.77 MHz | 129.13, 134.03 MHz | 5,668 |
| 20 | Model rules, bypass compares a cycle early, map request registered, seeds 1 and 2 | 151.72, 152.81 MHz | 136.95, 140.61 MHz | 5,660 |

Between runs 16 to 19 the worst sdram125 path moved between the issue queue,
the table's read address and the STAGE FIFO's write enable, each with about
5.4 ns of routing in a path of 6 to 7.5 ns, and the same netlist gave 136 to
162 MHz depending on the seed. Run 18's change is kept although its seeds
came out below run 17's, because it takes the issue decision off the EBR
address.

The three rules of the cache model (the map entry's held bit, the count of
superseded write-backs and the failed-fill rule) brought three paths back to
7 LUT levels in the dual build: the table value's flags through the
five-way bypass select into the fast path's answer, the reader count's
increment behind the same select, and the map request's row select into the
sequencer's address register. Run 20 cut them. Each write in flight is now
compared with the frame being read two cycles before the select instead of
one, in two 7-bit halves held in registers, so that the bypass is a one-hot
select. The flags of the older writes travel with their values in registers,
the sequencer registers the map request on its way in (one cycle more per map
access), and the map clear's row count has a register of its own.

In the synthesized dual build (`flow/synth.sh dual` on the exported tree,
`tools/logic_depth.py ... clk_sdram`) the deepest sdram125 path inside the
cache went from 10.0 LUT levels to 6.1. Every path of this unit's own logic is
at 6.0 or less. The 6.1 runs from the STAGE FIFO's read-pointer synchronizer
through the shared `async_fifo`'s level arithmetic (six levels and two carry
bits) into the first register of `cache_copy`, and would need the shared cell
to register its level.

```
logic_depth: cache2_final2, 5058 register inputs, clocks matching 'clk_sdram'
  6.1  clk_sdram          u_cache
  2.0  clk_sdram          u_cache <- u_clk_rst
  1.0  clk_sdram          u_clk_rst
```

The dual build was synthesized again on the finished tree (`flow/synth.sh
dual build/fw/firmware.hex`, 7.5 minutes), and `tools/logic_depth.py` gave
the same 6.1 levels. There the cache keeps its own hierarchy, with 4,111 LUT4,
298 CCU2C, 159 TRELLIS_DPR16X4 and 3,579 TRELLIS_FF, the same as out of
context apart from the pad registers.

The core90 side of the cache has paths of 9 LUT levels in the same build, in
the front end's delivery of answers. They meet 120 MHz out of context, and
they are the first to look at if core90 fails in the full build.

## Frame counts carried with each answer

Commit c6cf660 moves the frame counts one cycle after the table write and has
every answer carry the counts with its own command's change. The unit was run
again with `ooc.sh <seed>` (heap placer), sdram125 / core90 in MHz:

| Seed | aa3dd96 | c6cf660 |
|---|---|---|
| 1 | 151.72 / 136.95 | 140.81 / 136.91 |
| 2 | 152.81 / 140.61 | 142.05 / 132.96 |
| 3 | 144.63 / 136.09 | 152.02 / 136.11 |
| 4 | 152.21 / 128.40 | 139.39 / 127.06 |
| 5 | not run | 144.80 / 140.41 |

core90 meets 120 MHz on every seed. sdram125 stays short of 167 MHz on every
seed and is lower on average than before. On seeds 1, 2 and 4 the worst
sdram125 path is one that was there before: the `core_down` flop through
`fast_issue` into the issue-queue registers, about 5.6 of its 7.1 ns in
routing. Yosys merges `cache_pipe`'s `core_down` flop with
`sdram_cache.sv`'s `copy_core_down` (same input, same asynchronous set), so
one flop drives the issue logic, the copy engine and the crossings. The new
count adder, behind the late table write (6.0 to 6.3 ns), was the worst path
only on placements that reached 158 to 166 MHz. Synthesis gives 4,143 LUT4
(4,110 before) and 3,542 flip-flops.

## Not checked

The static placer was not tried again. Out of context nextpnr reports no hold figure, and the pad registers, DELAYF and the forwarded clock are left out, so the SDRAM interface timing is only covered by the budget in the unit page. The crossing bounds are checked on the routed full build. Run 13 was made on seed 1 only, and its LUT count (4,281 with carry and LUT RAM) is 445 above run 12. Runs 14 to 16 were made on seed 1 only. The rework adds 1,379 LUT4 (nextpnr total) to run 13: the copy engine and its queue, the tag table and the four source queues, the issue queue, the free-frame queue and finder, the second sequencer port and the pipeline registers.
