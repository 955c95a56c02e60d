# Clock globals, and the first routed dual build of the re-timed netlist

## core90 had no clock route

Every earlier place and route left the core90 clock unrouted. nextpnr 0.11
promotes nine clocks to global buffers (core90, sdram125, its shifted copy,
ctl50, tx75, rx75, both NRZ clocks and the oscillator). A buffer whose clock
also drives block RAM, PLL or fabric pins may only use global lines 0 to 7,
and the global router hands those out in the order it meets the buffers. The
ninth such buffer is skipped, and router1 never routes a net marked global.
In every kept log of the runs in `04-retimed-builds.md` (dual, single and
golden, seed 1) and in the golden runs of commit 1bcb5d4, the global router
lists eight clocks and core90 is not among them:

```
Info: Routing globals...
Info:     routing clock net $glbnet$clk_sdram_shift using global 0
Info:     routing clock net $glbnet$osc_clk$TRELLIS_IO_IN using global 1
  ... rx75, nrz1, nrz0, tx75, ctl50 ...
Info:     routing clock net $glbnet$clk_sdram using global 7
```

The bitstream configuration of the golden build of 1bcb5d4 (seed 1) confirms
it. A tile that holds ctl50 flip-flops selects its clock from the global line
(`arc: CLK0 G_HPBX0600`), and none of the 979 tiles that hold core90
flip-flops has a clock arc at all. Those bitstreams leave every core90
flip-flop without a clock, and the core90 figures of records 01 to 04 were
computed without a clock tree. The data paths were routed, so the figures
show where the long paths are, but they are not timing results.

## Fix

`rtl/top/clk_rst.sv` now instantiates one DCCA per clock domain (commit
77002e6). nextpnr takes buffers that are already in the netlist first, and
every clock, core90 included, is routed on a global line. The oscillator
keeps its automatic buffer, which is the ninth and drives only clock pins, so
it takes line 8:

```
Info:     routing clock net clk_core using global 6
Info:     routing clock net clk_nrz[0] using global 8
```

In a golden build with the buffers (seed 1), the core90 tiles select their
clock from the global line (`arc: CLK0 G_HPBX0600` in 1,001 tiles). Turning
automatic promotion off instead (`--no-promote-globals`) crashed router1 on
an assertion (`it->second.pip != PipId()`, router1.cc:445), because the
explicit buffers' nets were then not marked global.

## Results on the netlist of commit 77002e6

The netlists were synthesized from commit 77002e6, whose RTL and firmware
are those of ce7315f (CI passed on ce7315f, 27 checks, 19 minutes on a clean
clone). Each run used `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--placer heap --router router1` with no allow-fail option, on a machine that
also carried simulations (load average 10 to 20).

| Build | Seed | core90 | sdram125 | tx75 | rx75 | ctl50 | nrz0 | nrz1 | Result | Run time |
|---|---|---|---|---|---|---|---|---|---|---|
| dual | 1 | 92.63 | 112.40 | 119.16 | 124.88 | 84.67 | 131.89 | 135.96 | sdram125 fails | 88 minutes |
| dual | 2 | 100.46 | 120.37 | 133.53 | 135.81 | 79.96 | 131.72 | 128.78 | sdram125 fails | 77 minutes |
| single | 1 | 101.94 | 119.96 | 121.36 | 132.98 | 82.15 | 135.81 | 741.84 | sdram125 fails | 97 minutes |
| golden | 1 | 114.52 | 115.94 | 118.33 | 136.05 | 80.65 | 740.74 | 733.14 | sdram125 fails | 4 minutes |

Figures are MHz from nextpnr's final report, against targets of 90, 125,
75.03, 75.03, 50, 80 and 80 MHz. No run reported a hold violation (nextpnr
0.11 prints its hold section only when it finds one).

core90 now meets its clock in every routed build, with its clock tree in
place. The dual build's placement estimates of 64 to 70 MHz for core90 were
far below the routed figures.

| Resource | Dual | Single | Available |
|---|---|---|---|
| TRELLIS_COMB | 44,257 | 33,204 | 83,640 |
| TRELLIS_FF | 30,168 | 19,899 | 83,640 |
| TRELLIS_RAMW | 637 | 503 | 10,455 |
| DP16KD | 120 | 109 | 208 |
| MULT18X18D | 4 | 4 | 156 |
| TRELLIS_IO | 166 | 166 | 365 |
| IOLOGIC, SIOLOGIC | 71, 57 | 53, 57 | 224, 141 |
| DCCA | 9 | 9 | 56 |
| EHXPLLL | 2 | 2 | 4 |

The dual runs placed in 309 and 441 s and routed in 3,635 and 3,998 s, the
single run in 370 and 4,996 s. `ecppack` packed the routed dual design of
seed 2, and `tools/cdc_check.py` passed on the dual builds (697 crossing
paths) and the single build (604). The golden build's
picture of 77002e6 was replaced by that of `06-port-mends.md`.

In all three runs the sdram125 path starts at an unregistered read port of
the cache's frame table and ends at the register that takes the word (8.31,
8.90 and 8.34 ns, with 4.62 to 4.80 ns of block RAM and logic). Seed 2 of
the dual build:

```
Info:   clk-to-q  4.26  4.26 Source u_cache.u_pipe.table_memory.0.4.DOB5
Info:      setup  0.00  8.31 Source u_cache.u_pipe.table_read_data_TRELLIS_FF_Q_6.DI
Info: 4.62 ns logic, 3.68 ns routing
```

## Results with the cache's copy engine (netlist of 9c94e21)

The cache with the copy engine beside its map state machine registers the
frame table's read port. The netlists of commit 9c94e21 were synthesized
from a clean export with that commit's firmware. The landed tree differs from
it in firmware only, which changes block RAM contents and not the logic.

| Build | Seed | core90 | sdram125 | tx75 | rx75 | ctl50 | nrz0 | nrz1 | Result | Run time |
|---|---|---|---|---|---|---|---|---|---|---|
| dual | 1 | 106.28 | 148.37 | 123.40 | 127.42 | 81.27 | 142.76 | 135.87 | every clock met | 64 minutes |
| dual | 2 | 98.63 | 142.31 | 128.16 | 130.80 | 80.52 | 136.67 | 145.84 | every clock met | 58 minutes |
| single | 1 | 104.33 | 147.06 | 122.70 | 122.73 | 86.71 | 135.78 | 718.91 | every clock met | 38 minutes |
| single | 2 | 103.80 | 148.26 | 124.78 | 141.40 | 83.49 | 139.94 | 765.70 | every clock met | 20 minutes |
| golden | 1 | 107.34 | 165.34 | 120.48 | 132.50 | 74.59 | 741.84 | 741.84 | every clock met | 6 minutes |
| golden | 2 | 117.19 | 148.63 | 127.39 | 132.71 | 78.46 | 741.84 | 741.84 | every clock met | 5 minutes |

Every clock is met in all six runs, so each build meets its clocks on two
seeds. The cache's registered table read took sdram125
from 112 to 120 MHz up to 142 to 148 MHz.

| Resource | Dual | Single | Golden | Available |
|---|---|---|---|---|
| TRELLIS_COMB | 45,627 | 34,620 | 13,513 | 83,640 |
| TRELLIS_FF | 31,494 | 21,225 | 7,243 | 83,640 |
| TRELLIS_RAMW | 668 | 534 | 187 | 10,455 |
| DP16KD | 120 | 109 | 29 | 208 |
| MULT18X18D | 4 | 4 | 4 | 156 |
| IOLOGIC, SIOLOGIC | 71, 57 | 53, 57 | 35, 57 | 224, 141 |

The dual runs placed in 266 and 227 s and routed in 2,926 and 2,421 s, the
single runs in 415 and 163 s and 1,128 and 568 s. `ecppack` packed the dual build of seed 2.
`tools/cdc_check.py` passed on the dual builds (709 crossing paths), the
single build (616) and the golden build (523). The placement
pictures of these runs were replaced by those of `06-port-mends.md`.
No run reported a hold violation.

## Routing congestion

router1 finishes the dual netlist, but slowly and with stalls. Batches of
1,000 arcs took 2 to 10 s for most of the run and up to 208 s at times,
while the count of unrouted arcs stood still. On the netlist before the fix,
seed 1 stood at 110,000 unrouted arcs with batches of 129 s and was stopped,
and seed 2 came down to 22,600 unrouted arcs after 4,230 s and was stopped
when its batches reached 149 s. router2 on the same netlist came down to
1,423 overused wires at iteration 21 and rose again to 4,987 at iteration 40,
so it was stopped as in the earlier record. With the copy engine, router1
took 40 to 49 minutes on the dual build.

A pre-place script that bound the buffer's 64 banks to 32 adjacent sites in
each of the rows at Y46 and Y70 (netlist of 9c94e21, seed 2) cut the
placer's wire length from about 329,000 to 301,000, but routed more slowly:
191,000 arcs were still unrouted after 534 s, with batches of up to 66 s,
against 171,000 after 561 s without it. It was stopped, and the flow does
not bind the banks.

A placement-only run (seed 1, `--no-route`) with a wire-demand estimate of
every net's bounding box puts the hottest tiles along the block RAM row at
Y22, where the placer put 40 of the buffer's 64 banks. The other banks are
spread over the rows at Y46, Y70 and Y82, from X10 to X102, so the buffer's
shared buses span most of the device. The design fills rows Y0 to Y70, and
the rows below stay nearly empty. The heaviest nets are the core90 reset
(4,682 flip-flop resets), each encoder's parity-ring enable (4,864 flip-flop
enables) and each decoder's key-equation control (1,740 loads).

`--placer-heap-beta 0.75` gave the same placement as the default 0.9, with
the same wire length at every placer iteration, so it is not used.

## Not run or not checked

The pad-register check was run on the packed designs in CI, not on these
routed runs. The shell lock is not applied in these runs, so the shell's
sites differ between the dual and single builds.

The lock was tried once. `tools/shell_sites.py` wrote the sites of the
19,710 shell cells of the dual build of seed 2, and a single build of seed 1
with `HDC_SHELL_SITES` pointing at them bound all 19,710 and placed, but
router1 stopped after 593 s with 92,467 arcs unrouted:

```
Warning: Failed to find a route for arc 8 of net u_cache.u_copy.query_last_TRELLIS_FF_DI_Q[1].
ERROR: Routing design failed.
```

The sites file was not committed, and why that arc has no route with the
shell at the dual build's sites was not traced.
