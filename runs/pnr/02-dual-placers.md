# Dual build: shell regions, placers and routers

These runs decided how the dual build is placed and routed. All used the
dual netlist of the working tree around commit 67a6e91 (every unit in its
first complete version, 42,771 TRELLIS_COMB after packing), seed 1, and no
allow-fail option.

| Run | Placer | Shell | Router | Outcome |
|---|---|---|---|---|
| a | static | regions (link strip, control corner, cache strip) | router2 | strict legalising still running after 15 minutes, stopped |
| b | heap | regions | router2 | "Unable to find legal placement for cell u_link.u_transport.owner.0.0_DO_LUT4_C" after 411 s |
| c | static | free | router2 | placed in 22 minutes; router2 stalled at 1,480 overused wires after 30 iterations, stopped |
| d | static | free | router1 | placed; 170,000 arcs still unrouted after 49 minutes, stopped |
| e | heap | free | router1 | routed in 58 minutes (placement 6 minutes, refinement 12, routing 39) |

Region constraints are therefore not used. The shell is instead kept as its
own netlist in every build (synthesis keeps the link, cache controller,
control core, bridge and clocking as separate modules, and their netlists
hash the same in the dual and single builds), and its placement is locked by
site from a routed dual build (flow/shell_lock.py, tools/shell_sites.py,
tools/check_shell.py). The static placer packs the design densely in the
middle of the device (run c estimated hpwl 267,520 against 318,944 for the
heap placer), which left too little routing for router1 and router2. The flow
now uses the heap placer with router1.

## Result of run e

| Clock | Target | Achieved | Result |
|---|---|---|---|
| core90 | 90.00 MHz | 61.27 MHz | fail |
| sdram125 | 125.00 MHz | 119.73 MHz | fail |
| rx75 | 75.03 MHz | 107.87 MHz | pass |
| tx75 | 75.03 MHz | 102.87 MHz | pass |
| nrz0, nrz1 | 80.00 MHz | 134.03, 132.22 MHz | pass |
| ctl50 | 50.00 MHz | 76.70 MHz | pass |

| Resource | Used |
|---|---|
| TRELLIS_COMB | 42,771 of 83,640 |
| TRELLIS_FF | 29,178 |
| DP16KD | 120 of 208 |
| MULT18X18D | 4 |
| IOLOGIC, SIOLOGIC | 71, 57 |

```
core90:   16.32 ns, routing 12.85 ns  u_cache.u_front.event_valid -> u_cache.u_front.answer_count
sdram125:  8.35 ns, routing  6.34 ns  u_cache.u_pipe.walk_active -> u_cache.u_pipe.scan_position
```

The core90 path runs from the cache front's event output into the core90
register decode, whose event arbiter chose the ready of all six sources
combinationally, and back into the cache front in the same cycle.
tools/logic_depth.py on the same netlist finds that path at 17 LUT levels,
and further handshakes of the same kind at 12 to 14 levels: the cache
command ready, the buffer grants and the engine's Data FIS ready.

## Fix

The event hand-off in rtl/ctl/core_regs.sv now goes through one register per
source (commit 1707a38). The other handshakes and the cache pipeline's
10-level paths are being registered and pipelined at their units. nextpnr 0.11 prints a
"Hold/min time violations" report only when it finds any, and this run's log
has none.
