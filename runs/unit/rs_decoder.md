# Decoder unit testbench

`tests/unit/rs_decoder/tb_rs_decoder.cpp` drives `rs_decoder` at its ports from models of the formatter (nrz, 80 MHz), the media sequencer and the buffer write client (core90, 90 MHz). The two clocks run from independent edge times with a random start phase, and the nrz period is moved by up to 10 ps per seed so that the phase drifts. Every expected result comes from the sector code model (`model/code/sector_code.cpp`), except for the six committed vectors, which are checked against their own payload and status files.

For every sector the bench checks all 514 slot words, each written exactly once to the destination slot, the 16-bit status, `dest_lba[47:32]` and the delivered tag in word 512, and the worst count and guard in word 513. At the ports it also checks the following:

* a write request held, with the same slot, word and data, until its grant,
* `dest_ready` never high without a committed page waiting or with a sector in hand,
* `done_status` held until `done_ready`,
* every output low from the second cycle of its domain's reset.

The run below used the RTL of commit d2fb812, which was exported from git into `build/unit/head` so that uncommitted edits in the shared checkout were left out. Verilator 5.046 and g++ 12 were used.

```
make unit-official-rs_decoder UNIT_RTL=build/unit/head/rtl UNIT_BUILD=build/unit/final
```

## Result

All 24 cases passed with seed 1 in 7.1 s of simulation. Seeds 2 to 12 also passed.

| Case | Sectors | Result |
|---|---|---|
| Committed vectors sector0 to sector5 | 6 | Status 0000, 0089, 0130, 0130, 0200, 0407 (hex) as expected |
| Up to 16 errors per interleave, grants at 60, 35, 100 and 80 % | 40 | 6,050 symbols corrected |
| 16 errors in every interleave | 4 | 304 each |
| 304-byte bursts at stream bytes 0, 4,408, 3,800, 3,946, 4,103 and three random starts | 8 | 304 each |
| 17 errors in one interleave, and one 305-byte burst | 7 | Uncorrectable, payload as received |
| LBA mismatch, with and without errors, a corrected tag error, high LBA bits only | 5 | Flags as the model |
| Fills cut at 3,000 and 4,711 bytes, a fill restarted at index 0 | 4 | Cut fills never paired |
| Both pages committed, a third fill while `page_available` is low | 2 | Third fill dropped |
| Sector pulses every 4,720 nrz cycles, a grant every third cycle | 10 | No page missed, slowest 4,476 cycles |
| nrz reset during a fill, the formatter resuming after it | 3 | Never committed |
| nrz reset during the decode, the last four during the corrections | 12 | 10 hit, all with status 1200, and 2 finished before the reset |
| nrz reset with a committed page waiting | 1 | Page dropped, destination withdrawn |
| nrz reset while `done_valid` is held, or with 8 or fewer words left | 4 | Own status and data |
| core90 reset during the decode | 6 | No status, next sector correct |
| core90 reset during a fill | 3 | Never committed |

```
decoder: nrz reset alone during decodes
  pass, 10 reported 0x1200, 0 completed with their own status
decoder: 24 passed, 0 failed
```

## Decode time

The time runs from the destination transfer to the first cycle of `done_valid`, with `done_ready` always high. A grant every third cycle is the least that round-robin gives the decoder in the traffic the specification allows. The fourth-cycle figures are reported and not checked. Each figure is the larger of two sectors.

| Load | Every cycle | Every third cycle | Every fourth cycle |
|---|---|---|---|
| Clean | 3,589 (68 %) | 4,104 (77 %) | 4,617 (87 %) |
| 137 corrections | 3,765 (71 %) | 4,282 (81 %) | 4,801 (90 %) |
| 304 corrections, 16 per interleave | 3,967 (75 %) | 4,472 (84 %) | 4,994 (94 %) |
| 304 corrections, one burst | 3,920 (74 %) | 4,435 (84 %) | 4,950 (93 %) |
| Uncorrectable | 3,589 (68 %) | 4,105 (77 %) | 4,618 (87 %) |

Every sector finishes inside the 5,310-cycle sector time, with 16 % in hand at a grant every third cycle. The measured table in the specification's section "Decoder and encoder time" gives older figures: 4,246 cycles for 304 corrections with a grant every cycle (3,967 here), 5,340 with a grant every fourth cycle (4,994 here), and 4,759 estimated at every third cycle (4,472 here). The unit page's figures are within 2 % of these runs.

## Coverage and planted faults

`make unit-coverage-rs_decoder` gives 488 of 491 lines (99.4 %). The three lines not reached are the `default` arms of two state machines.

`make unit-plant-rs_decoder` planted two faults in copies of the RTL, and the bench failed on both.

| Fault | First failure |
|---|---|
| Commit accepted after 4,711 writes | `dest_ready high with no committed page waiting` |
| Worst count taken from the last interleave | `sector1: slot word 513 is 0000000100000000, expected 0000001000000000` |

## Not checked

* The slot contents after status 1200, which the unit page leaves undefined. The bench still checks that those writes go to the right slot and below word 514.
* The first cycle of a reset, in which flops with a synchronous reset still show their old value. One-cycle resets were not used, because a reset bridge holds a reset for at least two edges.
* Page writes with indices above 4,711, and fills with gaps between the bytes.
* Four-state behaviour, which the designer's Icarus check covers.
