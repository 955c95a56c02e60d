# Sector buffer unit testbench

`tests/unit/sector_buffer/tb_sector_buffer.cpp` drives `sector_buffer` from models of its four writers, four readers, three allocators and the register port. The grants are combinational, so in every cycle the bench drives the requests, evaluates the unit and records that cycle's grants before the clock edge. A scoreboard holds every word of every slot. A write updates it at the end of its grant cycle, and a read takes its expected value in its grant cycle. A read granted in the same cycle as a write of the same word is counted as undefined and not compared.

At every cycle the bench checks the following:

* at most one grant per bus and one allocation, each to a requester,
* no grant and no register answer while `rst` is high,
* `rd_valid` of the right client, and only that, exactly 3 cycles after each read grant,
* each allocation at or below the quota, of the lowest slot free before the cycle, and never of a held slot,
* one `reg_ack` per access, within 13 cycles,
* the grant wait of every client against the bound below.

## Wait bound

Each bus grants round-robin from the client after the last one granted, so a client that requests has at most three others ahead of it. The access port takes a cycle only when no client requests, or once after 8 cycles without such a cycle, so it can add one cycle to a wait. A client that starts to request in cycle t is therefore granted by cycle t + 4, and the bench fails a wait above 4 cycles. With three allocators, one that is under its quota while a slot is free is granted within 2 cycles.

The run used the RTL of commit d2fb812, exported from git into `build/unit/head`, with Verilator 5.046 and g++ 12.

```
make unit-official-sector_buffer UNIT_RTL=build/unit/head/rtl UNIT_BUILD=build/unit/final
```

## Result

All 13 cases passed with seed 1 in 0.5 s of simulation. Seeds 2 to 8 also passed.

| Case | Result |
|---|---|
| Reset state: SLOTS_FREE FFFF_FFFFh, SLOTS_HELD, OWNERSHIP and ACCESS_ADDRESS zero | Pass |
| Engine to 24, media sequencers to 4 each, lowest free first, no grant at a quota | Pass |
| Three allocators holding their requests | Granted in turn, worst eligible wait 2 cycles |
| Release and request in one cycle at the quota, release of slot 3 while slot 29 is free | Released slot never granted in its own cycle |
| Two and three releases in one cycle | All taken |
| Release of a slot the allocator does not hold | Ignored, OWNERSHIP 0001_0510h |
| Register port reads and writes of data and side words, a free slot, errors for word 514 and above, read-only and unmapped offsets | Pass, nothing changed by a refused access |
| Second writer, second reader, free slot by each bus, two flags at once, RW1C, owners forgotten at release | Pass |
| Words 514 to 1023 | Write nothing, read zero, flagged |
| 200,000 cycles of random traffic with allocation and release | 192,132 reads compared, 17 undefined |
| A reader following its writer word by word, 4 slots, under load | 4,380 reads compared |
| Every client requesting every cycle, 200 register reads | Waits within the bound |
| The specification's two worst mixes and all clients at their table rates | Every client at its rate |
| 20 resets of 2 to 4 cycles under full load, then one with held requests | Slots freed, contents kept, held requests granted in the first cycle |

```
buffer: 13 passed, 0 failed
```

## Waits and bus use

| Traffic | Write bus use | Read bus use | Worst wait, write and read | Worst client backlog |
|---|---|---|---|---|
| Random, each client requesting with probability 0.35 | 96 % | 96 % | within 4 | |
| Every client every cycle, with register reads | 100.0 % | 97.2 % | 3 and 4 cycles | |
| Host reads, both actuators writing (310 and 290 MB/s) | 43.4 % | 40.6 % | 0 and 2 cycles | 3 words |
| Host writes, both actuators reading (310 and 310 MB/s) | 43.3 % | 43.5 % | 2 and 1 cycles | 3 words |
| Every client at its table rate at once (620 and 600 MB/s) | 85.3 % | 83.0 % | 3 and 4 cycles | 14 words |

The worst wait over the whole run was 3 cycles on the write bus and 4 on the read bus, where the access port took its forced cycles. The worst register answer was 13 cycles, under full load, which is the unit page's bound. Under full load every client got the same share of grants (1,785 or 1,784 writes and 1,735 or 1,734 reads each). In the two mixes of the specification no client fell more than 3 words behind its rate, inside the 8-word client FIFO that the specification assumes. The last mix exceeds the specification's worst total and is reported only.

At a reset, the read granted three cycles before it returned in the first reset cycle, and no read returned after the reset. The encoder relies on this (see `runs/unit/rs_encoder.md`), and the unit page does not state it.

## Coverage and planted faults

`make unit-coverage-sector_buffer` gives 261 of 262 lines (99.6 %). The line not reached is the `default` arm of the access port's state machine.

`make unit-plant-sector_buffer` planted two faults, and the bench failed on both.

| Fault | First failure |
|---|---|
| Engine quota 25 | `allocator 0 granted at its quota or with no free slot` |
| Access port waits 12 cycles | `register answer after 17 cycles` |

## Uncommitted RTL

The shared checkout held an uncommitted rework of the buffer arbiters in `rtl/buffer/sector_buffer.sv` while these runs were made. The bench was run on it twice and failed both times, with different failures each time because the file was still being edited:

```
  FAIL reader 2 waited 6 cycles for its grant
  FAIL allocator 0 not granted for 3 eligible cycles
  FAIL allocator 1 got slot 1, lowest free is 0
  FAIL 2 words lost in the reset
```

In the first run, after the access port took a read cycle, the next grant went to client 0 instead of the client whose turn it was, and two clients waited 6 and 7 cycles. The committed RTL passes, and the rework must pass this bench before it is committed.

## Not checked

* The undefined read of a word in the cycle it is written. The bench only counts these reads.
* The flag timing of OWNERSHIP ("two cycles after the grant"). The bench reads the register three or more cycles later.
* Outputs in the first reset cycle, in which flops with a synchronous reset still show their old value.
