# Dual build, first full-size place and route

The first dual build was placed and routed from a netlist synthesized at commit
9630e33 plus the unit RTL then in the working tree (each unit's first version,
before its out-of-context timing fixes), with placeholder firmware. It used
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static` with the
default router (router1), seed 1, no floorplan, and no allow-fail option. The
run took 41 minutes on one core: 12 minutes to place and 29 to route.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 23,198 | 83,640 |
| TRELLIS_FF | 8,808 | 83,640 |
| TRELLIS_RAMW (LUT RAM write ports) | 484 | 10,455 |
| DP16KD | 105 | 208 |
| MULT18X18D | 4 | 156 |
| TRELLIS_IO | 166 | 365 |
| IOLOGIC, SIOLOGIC | 35, 57 | 224, 141 |
| EHXPLLL | 2 | 4 |

| Clock | Target | Achieved | Result |
|---|---|---|---|
| core90 | 90.00 MHz | 50.56 MHz | fail |
| sdram125 | 125.00 MHz | 69.98 MHz | fail |
| rx75 | 75.03 MHz | 62.20 MHz | fail |
| tx75 | 75.03 MHz | 65.16 MHz | fail |
| ctl50 | 50.00 MHz | 59.62 MHz | pass |
| nrz0, nrz1 | 80.00 MHz | 568, 527 MHz | pass (formatter not yet in the netlist) |

Hold was not reported separately: nextpnr fails the run on the setup figures
above, and the bitstream was not packed because the script stopped at that
failure.

## Cause

Every failing clock had one long path of 24 to 29 cells with about two thirds
of its delay in routing:

```
tx75:     15.35 ns, 28 cells, routing 10.27 ns  u_link.u_tx.source_data -> u_link.tx_word
rx75:     16.08 ns, 29 cells, routing 10.82 ns  u_link.u_rx.low_k -> u_link.u_rx (primitive decode)
sdram125: 14.29 ns, 24 cells, routing  9.93 ns  u_cache.u_pipe.scan_position -> u_cache.u_pipe.fast_read
core90:   19.78 ns, 29 cells, routing 14.52 ns  g_variant.u_engine.td_tag -> g_variant.u_engine.ring_choice
```

The out-of-context records of the link, decoder, media sequencer and control
core (runs/ooc/) show that their first versions also missed their targets when
timed alone.

## Fix

Each unit's designer pipelined its long paths before the next run (the link's
transmit and receive paths, the engine's arbiters, tag updates and mailbox
parser, the cache pipeline's fast path, the decoder's divide-by-five and
error-list path), and the out-of-context records in runs/ooc/ give the
figures after those changes. The flow script now packs the routed design
even when timing fails, so the bitstream check is not lost with the timing
result, and it routes with router2 after the shell floorplan.
