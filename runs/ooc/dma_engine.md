# dma_engine out of context

The engine was synthesized alone and placed and routed on the LFE5U-85F at
speed grade 8 with core90 asked for 120 MHz, a third above its 90 MHz. The
script is `tests/unit/dma_engine/dev/ooc.sh`:

```
yosys -p "read_slang rtl/common/hdc_pkg.sv rtl/engine/dma_fifo.sv rtl/engine/dma_read_context.sv \
          rtl/engine/dma_write_context.sv rtl/engine/dma_transmit.sv rtl/engine/dma_engine.sv --top dma_engine;
          synth_ecp5 -top dma_engine -nowidelut -json build/engine/ooc/dma_engine.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/engine/ooc/dma_engine.json --out-of-context \
  --placer static --freq 120 --seed 1 --threads 2 --report build/engine/ooc/report.json
```

## Result

| Figure | Final run (run 35, seed 1) | Budget or target |
|---|---|---|
| core90 Fmax | 127.08 MHz (seed 2: 124.77 MHz, seed 3: 124.94 MHz) | 120 MHz |
| LUT4 (nextpnr total, carry and LUT RAM included) | 7,432 | 6,000 |
| TRELLIS_FF | 2,897 | |
| EBR (DP16KD) | 5 | 8 |
| MULT18 | 0 | 0 |

Synthesis gave 5,422 LUT4, 552 CCU2C, 151 TRELLIS_DPR16X4, 2,897 TRELLIS_FF
and 5 DP16KD. The EBRs hold the mailbox, the scatter rings and three copies
of the tag information (one for the read loader, two for the write loader's
65 bits).

```
Info:     Total LUT4s:      7432/83640     8%
Info:      Total DFFs:      2897/83640     3%
Info: 	              DP16KD:       5/    208     2%
Info: Max frequency for clock 'clk': 127.08 MHz (PASS at 120.00 MHz)
```

The LUT budget is not met. It stands open with the cause below.

## Timing

The first run reached 44.51 MHz. Nearly every worst path was a decision
taken in one cycle across a table of 32 tags and an arbiter: a tag's flags
read through a 32-way multiplexer, a priority chain among the requesters, and
the grant fed straight back into the requester's state and enables. The fixes
followed one pattern. Every arbiter (cache commands, ring, slot releases,
transmit choice and the tag update port) now chooses a cycle ahead from
registered requests, and the grant only ANDs the choice with the live request.
Requests and payloads of the tag update port are registered, and an update
reaches the tag table in a second stage. The parser registers each mailbox
word and the flags of its tag before it decides.

The paths that remained afterwards were single cones, each fixed where it
started. The ring pop takes two cycles behind a registered RAM output (the
EBR's 4.1 ns clock-to-output had run into the popped-frame sum). The
write context registers its frames-ready test and its next piece size. The
search for the next tag to tear down is a balanced lowest-bit encoder. The
read contexts keep their run-empty flag exact in a register. The stop signal of
each read context, the transmit's piece limits, its read eligibility (now two
stages), the active context's ready flag and stage completion, and the
completion-event search are registered as well.

Run 30 also let the cache-command arbiter choose the same client twice in a
row. Before, a client was never chosen in the cycle after its grant, so
teardown released a frame only every other cycle (64 releases in 127 cycles
in the smoke testbench, against 64 in 64 now). The specification's recovery
bound assumes one release per cycle.

| Run | Fmax (MHz) | LUTs | Worst path before the next change |
|---|---|---|---|
| 1 | 44.51 | 9,387 | write context's frames-needed arithmetic into the transmit choice |
| 2 | 71.84 | 8,634 | parser cap check: owner lookup, held frames sum and compare |
| 3 | 71.39 | 8,567 | teardown kill into a ring request and the rotating round robin |
| 4 | 90.91 | 8,658 | tag flags through the loader's candidate test into the queue pop |
| 8 | 102.44 | 8,272 | transmit pick into the write context's acknowledge |
| 9 | 106.29 | 8,205 | ring grant tag through the head LUT RAM and its increment |
| 10 | 101.49 | 7,725 | release arbiter into the slot counter (first run with `-nowidelut`) |
| 11 | 108.14 | 7,028 | write context's frames-ready sum (three read contexts from here) |
| 14 | 105.89 | 6,791 | update port into the pending mask and its non-empty flag |
| 20 | 115.63 | 6,731 | release choice through the slot multiplexer |
| 21 | 118.81 | 6,706 | 32-way priority chain of the teardown search |
| 22 | 121.15 | 6,873 | read context's run-empty compare into the ring grant |
| 24 | 123.62 | 6,905 | completion-event search into the event register |
| 25 | 111.64 | 6,966 | tag failing flag into the transmit's stop (non-queued transfers added) |
| 27 | 114.30 | 6,955 | read eligibility: frames-left compare and minimum chain |
| 28 | 121.97 | 7,058 | completion-event search into the event register |
| 29 | 135.19 | 7,049 | write context's extent request into the ring pop |
| 30 | 126.65 | 7,073 | active context's ready flag into the read request (teardown releases now one per cycle) |
| 31 | 122.47 | 7,067 | active context's stage completion into the credit |
| 32 | 132.94 | 7,044 | a read context's unpin request into its command port |
| 33 | 125.25 | 7,142 | host words through a two-entry register stage, read request terms registered |
| 34 | 123.53 | 7,346 | write context's ring request into the ring pop's client (abort teardown reworked) |
| 35 | 127.08 | 7,432 | a read context's unpin request into the cache command |

Run 33 was made for the full build, whose buffer grant now comes back into
the requester's cycle. The host-word port gets a two-entry register stage, so
``h2d_ready`` depends on its count alone, and the transmit keeps its
remaining-word, settle and prefetch-room terms of the buffer read request in
registers. Out of context the engine loses 8 MHz on seed 1 and still meets
120 MHz.

Run 34 carries the reworked abort teardown, which reads the next ring extent
while it releases the current one. It reached 123.53, 112.22 and 119.59 MHz on
seeds 1, 2 and 3. Seed 2 failed on the write context's ring request, whose
run, extent and availability terms took five LUT levels before the arbiter.
The arbiter then ANDed every live request with the choice and used the grants
as the load enable of the pop's client number, three more levels.

```
Info:   clk-to-q  0.40  0.40 Source u_write.unstarted_TRELLIS_FF_Q_5.Q
Info:      logic  0.18  5.35 Source u_write.ring_req_LUT4_Z.F
Info:      logic  0.18  8.13 Source ring_pop_TRELLIS_FF_Q_DI_LUT4_Z.F
Info:      setup  0.00  8.91 Source ring_pop_id_TRELLIS_FF_Q.CE
ERROR: Max frequency for clock 'clk': 112.22 MHz (FAIL at 120.00 MHz)
```

Seed 3 failed by 0.03 ns on a read context's unpin request into the cache
command, a path the teardown does not touch. In run 35 the pop's client number
and the next choice follow the choice alone, because a grant is always the
choice. Only the pop flag still waits for the live requests. The logic is
unchanged at every port and no cycle is added. All three seeds now end on the
unpin path into the cache command.

| Seed | Run 34 (MHz) | Run 35 (MHz) |
|---|---|---|
| 1 | 123.53 | 127.08 |
| 2 | 112.22 | 124.77 |
| 3 | 119.59 | 124.94 |

Run 35 packs 86 more LUT4s than run 34 (7,432 against 7,346), although the
arbiter has fewer terms. Where the difference sits was not traced.

Runs 1 to 9 used `synth_ecp5` without `-nowidelut` and report TRELLIS_COMB.
From run 10 the script matches the project's synthesis and reports nextpnr's
total LUT4s. Runs 5 to 7, 12, 13, 15 to 19, 23 and 26 are left out of the table;
each moved one path of the same families.

## LUT budget

Three attempts lowered the unit, and it still misses the budget.

1. The ring pointer and frame-count tables moved from flops to LUT RAM with
   one writer each, cleared by a sweep after reset, and every tag-table change
   went through one update port. Synthesis fell from 12,715 to 6,567 LUT4
   cells (9,387 packed).
2. Three read contexts of six slots replaced four of five, and the frame
   counters lost width. The packed total fell from 7,725 to 7,028 LUT4s.
3. The tag information moved from LUT RAM into three EBRs, read while a
   loader's request waits. The total fell from 7,028 to 6,791 LUT4s.

A synthesis that keeps the hierarchy splits the unit of run 32 as below (LUT4
plus two per CCU2C and per LUT RAM, before packing).

| Part | LUT4 equivalent |
|---|---|
| Unit top: tag table, update port, parser, ring tables, arbiters, registers, events | 3,548 |
| Write context with its write queue | 1,019 |
| Transmit side with its prefetch and output queues | 925 |
| Three read contexts | 882 |
| Mailbox and tag queues | 143 |

The per-tag status register alone costs about 270, because it reads seven
flags, the reason and four ring tables at any tag. It stays, since firmware
needs the ring's room to extend a tag.

The pipeline registers that timing needed took back about 110, and the
non-queued transfers added after the third attempt about 140. The remaining
cost sits in the 32-tag table (flags, LUT RAM pointer tables with a read port
for each user, the update port), in the three read contexts (about 300 LUT4
each with their slot queues) and in the transmit side. Two read contexts
would save about 580 and still not reach 6,000. They would also stop short
hits from streaming at the link rate, because one context could not stage the
next hit while it sends. The overrun is 1,432 LUT4s, 24 %.

## Not checked

The netlist of run 32 was routed on seeds 1 and 2 (132.94 MHz and 124.52 MHz),
and that of run 33 on seed 1 only. Runs 34 and 35 were routed on seeds 1 to 3.
Hold is not reported by an out-of-context run.
Inputs and outputs are unconstrained out of context, so paths through the
engine's ports are timed only in the full design.
