# System register decode out of context

The core90 register decode and event queue (`core_regs`) was synthesized
alone and placed and routed on the LFE5U-85F, speed grade 8, CABGA381, with
core90 asked for 120 MHz, a third above its 90 MHz. The unit has no script of
its own, and the run used

```
yosys -p "read_slang rtl/common/hdc_pkg.sv rtl/ctl/core_regs.sv --top core_regs;
          synth_ecp5 -top core_regs -nowidelut -json build/core_regs/ooc/core_regs.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/core_regs/ooc/core_regs.json --out-of-context \
  --placer static --freq 120 --seed 1 --threads 1 --report build/core_regs/ooc/report.json
```

No allow-fail option was used. Yosys 0.69 with read_slang and nextpnr-0.11.1
were used.

## Result

| Figure | Seed 1 | Target |
|---|---|---|
| core90 Fmax | 143.12 MHz | 120 MHz |
| LUT4 (nextpnr total, carry included) | 597 | |
| Flip-flops | 458 | |
| DP16KD | 1 | |

```
Info: Max frequency for clock 'clk': 143.12 MHz (PASS at 120.00 MHz)
```

The worst path runs from the event queue's EBR output (4.26 ns clock to
output) through the read multiplexer into `reg_rdata`.

## Cause and fix

In the dual build of commit 29c5f73 two paths of the unit were 9 LUT levels
deep. The event queue chose a held event round robin, tested the queue's room
through the subtraction of its pointers and wrote the chosen word in the same
cycle (9.1 levels into the EBR's data and the held flags). The register access
decoded the region and the system offsets from the bridge's address and
multiplexed the answer in the cycle of `reg_valid` (9 levels into
`reg_rdata`).

The event queue now picks from the held flags and a registered full flag, and
writes the picked word a cycle later straight from its source register, which
keeps it until the end of that cycle. The count of written words, its full
flag and the flag a pop reads are registers of their own, and the full flag is
found from compares of the present count rather than from the adder. The
access is registered first with its region one-hot and each system offset
decoded, and is answered a cycle later than before. The units see `unit_valid`
a cycle after `unit_addr` and `unit_wdata` have settled.

| Figure | Before (29c5f73) | After |
|---|---|---|
| Deepest path alone, LUT levels | 10.1 | 5.0 |
| Deepest path starting or ending in the unit, dual build | 9.1 | 8.0 |

The figure alone comes from the unit synthesized by itself with
`synth_ecp5 -nowidelut` and the depth count of `tools/logic_depth.py` applied
to that netlist. The dual-build figure is the one the tool prints. In the dual
build the remaining 8 levels are the event count's next-value compare, which
is 5 levels alone; ABC maps the rest of the variant logic to the depth of its
worst path, which lies in other units.

A scratch testbench, not kept in the tree, pushed 200 events from each of six
sources with random gaps through a 16-word queue and popped them through the
register port, and checked every source's order, the count with a full queue
and the empty word. It failed on a copy whose full flag missed a count that
stays one below full, and passes on the committed RTL.

## Not checked

Only seed 1 was run. Out of context, nextpnr reports no hold figure and the
ports have no placement, so the route to the bridge and to the units is not
included.
