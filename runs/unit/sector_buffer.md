# Sector buffer unit testbench

`tests/unit/sector_buffer/tb_sector_buffer.cpp` drives `sector_buffer` from models of its four writers, four readers, three allocators and the register port. A grant is a registered choice gated by the live request, so in every cycle the bench drives the requests, evaluates the unit and records that cycle's grants before the clock edge. A scoreboard holds every word of every slot. A write updates it at the end of its grant cycle, and a read takes its expected value in its grant cycle. A read granted in the same cycle as a write of the same word is counted as undefined and not compared.

The bench keeps its own model of the slot pool, built from the pool rule of the buffer's specification and fed only by the bench's own requests and releases and the grants it has seen. In every cycle it makes the decision that the unit must make for the next cycle: the eligible allocators are those that request, are under their quota with this cycle's grant counted, and find a slot free. It chooses one round-robin from the allocator after the last one chosen, and takes the lowest slot free before the cycle less the slot granted in it. Releases of the deciding cycle are not counted. The grant in the next cycle must be exactly that allocator with that slot, and no grant at all when nothing was chosen or the chosen allocator dropped its request.

At every cycle the bench checks the following:

* at most one grant per bus and one allocation, each to a requester,
* every bus grant to a client that requested in the cycle before,
* no grant and no register answer while `rst` is high,
* `rd_valid` of the right client, and only that, exactly 3 cycles after each read grant,
* every allocation against the model's decision of the cycle before, and never of a held slot,
* one `reg_ack` per access, 2 cycles after a register access and within 14 cycles for a slot word,
* the grant wait of every client and allocator against the bounds below.

## Rules changed by the registered grants

Commit 0154834 registered the bus and allocation grants to shorten the paths into and out of the buffer, and rewrote the specification's "Requests and grants" and "Slot pool" sections and three rows of the interface collision table with it. The bench had been written to the earlier rules, so 3 of its 13 cases failed on the new RTL. Every one of those failures came from a check of an earlier rule, and each check was rewritten to the current one.

| Rule | Checked before | Checked now |
|---|---|---|
| Slot of an allocation | Lowest slot free before the grant cycle | Lowest slot free when the grant was decided, one cycle before it shows, less the slot granted in that cycle |
| Released slot | Granted from the cycle after the release | Counted by the decision in the cycle after the release, granted from the second cycle after it |
| Release in the grant cycle | Not granted | Not granted, and neither is a release in the decision cycle |
| Allocations in a row | None in the cycle after a grant | One in every cycle, also to one allocator that keeps requesting |
| Allocation wait | 2 cycles | 3 cycles, with the exact round-robin choice checked as well |
| Bus grant | No check of the first cycle | Only to a client that requested in the cycle before |
| Register answer | Within 13 cycles | 2 cycles for a register, within 14 for a slot word |

The directed pool case and the collision case were rewritten cycle by cycle. The collision case now releases a lower slot in the decision cycle (slot 3) and in the grant cycle (slot 24) of an allocation that must still get slot 29, and then expects slots 3 and 24 exactly two cycles after their releases. The helper that allocates one slot leaves a cycle after the allocator's last grant, so the rule for an allocator that requests again right after a grant is met only by the pool case and random traffic.

## Wait bounds

Each bus decides a cycle ahead, round-robin, with the client granted in the deciding cycle at the lowest priority. A client that starts to request has at most three others ahead of it, so it is granted within three cycles, and a forced cycle of the access port adds one more. The bench fails a bus wait above 4 cycles.

The pool decides a cycle ahead in the same way. An allocator that is eligible at a decision has at most two others ahead of it, so it is chosen at the third decision at the latest and granted in the cycle after, 3 cycles after it first became eligible. The bench fails a longer wait while the allocator keeps requesting.

## Readings the specification leaves open

The pool section does not say whether the allocator granted in a cycle takes part in that cycle's decision. The bench takes the stricter reading that it does, at the lowest priority. "Each cycle one requesting allocator is chosen" makes no exception for it, the allocation is decided "like the bus grants", and the quota is counted with the shown grant taken, which matters only if that allocator can be chosen again. A sentence such as "The allocator granted in t takes part too, at the lowest priority" would settle it.

"The decision counts the grant shown in its own cycle as taken" can be read as counting a choice whose request was dropped. The bench counts only a grant, because the allocation "counts only while the request is still held" and because a skipped slot would break the lowest-free rule. Allocation requests are held until the grant, so on the committed RTL this case arises only at the edge of a reset.

The pool's round-robin order and its start after a reset are not stated. The bench uses the bus rule (from the allocator after the last one chosen) and accepts any eligible allocator for the first choice after a reset.

The collision table row "Release and allocation in one cycle" still says that the allocation is granted from the slots free before the cycle. With the registered decision it comes from the slots free a cycle earlier, less that cycle's grant. The bench checks the pool section's rule, which is the stricter one.

A refused register access (a word above 513, a read-only register, an unmapped offset) is taken as a register access and must answer in 2 cycles. The RTL does.

## Result on the committed RTL

The run used the RTL of commit 58a6876, in which the buffer is unchanged since 0154834, with Verilator 5.046 and g++ 12. Once built, the run takes about 8 s.

```
make unit-official-sector_buffer UNIT_BUILD=build/bufbench/unit
```

| Case | Before the rewrite | After |
|---|---|---|
| Reset state | Pass | Pass |
| Slot pool quotas and lowest-free order | Fail, 1 error (allocation wait 3 against 2) | Fail, 4 errors (one allocator holding its request) |
| Releases and allocations in one cycle | Fail, 3 errors (released slot a cycle late, slot 25 instead of 3) | Pass |
| Register access to slot words | Pass | Pass, worst answer 7 cycles |
| Ownership flags | Pass | Pass |
| Word addresses above 513 | Pass | Pass |
| Random traffic | Fail, 90 errors (lowest free at the grant cycle, wait 3) | Fail, 83 errors (allocator requesting again right after its grant) |
| Reader following its writer | Pass | Pass, 4,798 reads checked |
| All clients every cycle | Pass | Pass, worst wait 4 and 4 |
| Three client mixes | Pass | Pass |
| Reset in mid-traffic | Pass | Pass, held requests granted in the first cycle |

```
buffer: slot pool quotas and lowest-free order
  FAIL allocator 2 chosen in cycle 249 and still requesting, not granted (cycle 250)
  FAIL media sequencer 1 holding its request got its 4 slots in 7 cycles, not in 4 consecutive ones (cycle 259)
  4 pool errors
buffer: random traffic from four writers, four readers and three allocators
  83 pool errors
buffer: 11 passed, 2 failed
```

Seeds 2 to 5 give the same two failed cases, with 70, 62, 58 and 76 errors in random traffic, all of the same kind. `official-sector_buffer` therefore still fails on the committed RTL.

## The remaining failure

The unit leaves the allocator that is granted in a cycle out of that cycle's decision. An allocator that keeps its request up to take several slots is therefore granted only every other cycle, which is against the stricter reading above. The trace of the pool case shows media sequencer 1 (allocator 2) holding its request from an empty pool:

```
  trace cycle 248: rst 0 alloc_req 4 alloc_gnt 0 alloc_slot 0 release_req 0 release_slot 0,0,0 free FFFFFFFF held 0,0,0
  trace cycle 249: rst 0 alloc_req 4 alloc_gnt 4 alloc_slot 0 release_req 0 release_slot 0,0,0 free FFFFFFFF held 0,0,0
  trace cycle 250: rst 0 alloc_req 4 alloc_gnt 0 alloc_slot 1 release_req 0 release_slot 0,0,0 free FFFFFFFE held 0,0,1
  FAIL allocator 2 chosen in cycle 249 and still requesting, not granted (cycle 250)
  trace cycle 251: rst 0 alloc_req 4 alloc_gnt 4 alloc_slot 1 release_req 0 release_slot 0,0,0 free FFFFFFFE held 0,0,1
  trace cycle 252: rst 0 alloc_req 4 alloc_gnt 0 alloc_slot 2 release_req 0 release_slot 0,0,0 free FFFFFFFC held 0,0,2
```

Every error in random traffic has the same cause, an allocator that requests again in the cycle after its grant. The trace comes from `tb_sector_buffer --seed 1 --trace 248 252`, where `free` and `held` are the bench's pool before the cycle, and `--failures N` prints more than the first 8 failures of a case.

To check that the bench expects nothing beyond this reading, it was also run on a scratch copy of the RTL in `build/bufbench/fix2` with two lines changed. The allocator granted in the cycle stays eligible (`!alloc_shown[i]` removed from `alloc_eligible`), and the decision takes the shown slot only when its request is held (`|alloc_taking` in place of `alloc_offered`). All 13 cases passed on seeds 1 to 8, with a worst allocation wait of 3 cycles. With the first change alone, random traffic failed with 42 errors of the form `allocator 2 got slot 6, lowest free at the decision in cycle 20394 was 5`, because a dropped choice then skipped its slot. Neither copy was synthesized or timed, and the second change brings the live allocation request into the lowest-free search.

## Planted faults

`make unit-plant-sector_buffer` now plants seven faults. Because the bench already fails on the committed RTL, the target counts every plant as caught whatever it does. The table therefore gives, for each plant, the first failure that the committed RTL does not give, read from its `run.log`, and the result of the same plants on the scratch copy, on which the bench otherwise passes.

| Fault | Own failure, committed RTL | Scratch copy |
|---|---|---|
| Engine quota 25 | `allocator 0 granted, not eligible at the decision in cycle 88` | Caught, same |
| Access port waits 12 cycles | `slot word answer after 17 cycles` | Caught, same |
| Allocation of the second-lowest free slot | `allocator 0 got slot 1, lowest free at the decision in cycle 17 was 0` | Caught, same |
| Release counted by the decision in its own cycle | `allocator 2 got slot 3, lowest free at the decision in cycle 361 was 29` | Caught, same |
| Pool round robin replaced by fixed priority | `allocator 0 granted, round robin chose allocator 1 in cycle 223`, `allocator 2 eligible since cycle 223, not granted by cycle 226` | Caught |
| Read granted in the cycle of its first request | `read grant 2 with no request in the cycle before` | Caught, same |
| Register access registered twice | `register answer after 3 cycles, not 2` | Caught, same |

Every rewritten or new check failed on at least one of these plants.

## Coverage

`make unit-coverage-sector_buffer` stops after the run because the bench fails, and prints no figure. The coverage file is written all the same, and the target's own summary of it gives 346 of 347 lines (99.7 %). The line not reached is the `default` arm of the access port's state machine.

## Waits and bus use

| Traffic | Write bus use | Read bus use | Worst wait, write and read | Worst client backlog |
|---|---|---|---|---|
| Random, each client requesting with probability 0.35 | 90 % | 90 % | within 4 | |
| Every client every cycle, with register reads | 100.0 % | 97.3 % | 4 and 4 cycles | |
| Host reads, both actuators writing | 43.5 % | 40.6 % | 1 and 3 cycles | 3 words |
| Host writes, both actuators reading | 43.3 % | 43.0 % | 3 and 1 cycles | 4 words |
| Every client at its table rate at once | 86.4 % | 83.6 % | 4 and 4 cycles | 16 words |

Under full load every client got the same share of grants (1,854 or 1,855 writes and 1,804 or 1,805 reads each), and the worst register answer was 13 cycles. In the two mixes of the specification no client fell more than 4 words behind its rate, inside the 8-word client FIFO. The last mix exceeds the specification's worst total and is reported only.

## Earlier runs

On commit d2fb812, before the grants were registered, all 13 cases passed on seeds 1 to 8. An uncommitted rework of the arbiters failed the bench twice at that time, once with readers waiting 6 and 7 cycles after a forced access port cycle.

## Not checked

* The order of the bus round robin. The bench checks only the wait bound and equal shares under full load.
* A read in the cycle after the write of its word, which the unit answers from the written word, occurred only 10 times in random traffic and once in the follower case.
* A choice whose request is dropped outside a reset, because allocation requests are held until their grant.
* A release counted a cycle late has no plant of its own. The lowest-free check would see it as a higher slot or a missing grant.
* The undefined read of a word in the cycle it is written. The bench only counts these reads.
* The flag timing of OWNERSHIP ("two cycles after the grant"). The bench reads the register three or more cycles later.
* Outputs in the first reset cycle, in which flops with a synchronous reset still show their old value.
* The read granted three cycles before a reset returned in its first cycle, and no read returned after it. The encoder relies on this (see `runs/unit/rs_encoder.md`), and the specification does not state it.
