# Cache pipeline model run

`make model` ran `model/murphi/cache_pipeline.m` with rumur v2025.02.02, the
verifier compiled by gcc 12.4.0 with `-O2 -mcx16` and run on 2 threads of the
shared 15-core Xeon at 2.00 GHz (load average 15 to 50 from other jobs).

```
model cache_one_lba: pass, 763127 states, 2623814 rules fired in 87s.
model cache_two_lbas: pass, 238911 states, 924082 rules fired in 27s.
model cache_two_cleaners: pass, 664673 states, 2146626 rules fired in 109s.
model: every run ended as expected
```

The complete model (3 frames, 2 LBAs, COMRESET, one write-back agent) was run
by hand with the limit raised, once before the write-back hold was added and
once after it (`MURPHI_LIMIT=1500 model/murphi/check_model.sh cache_full
model/murphi/cache_pipeline.m`). Both passed with the same state count, because
the held bit and the count of superseded writers follow from the frame states
and the map. Both ran past the 300 s limit, so `make model` runs three cut
configurations instead: one LBA, two LBAs without COMRESET, and one LBA with
two write-back agents and no COMRESET.

```
model cache_full: pass, 3020489 states, 11410345 rules fired in 322s.
model cache_full: pass, 3020489 states, 11410345 rules fired in 395s.
```

Every cover was hit in the configuration that has its feature, for example
"failed fill kept in error for its reader" 164,638 times and "COMRESET during
a commit" 5,211 times in `cache_one_lba`.

## Faults found while the model was written

The first complete runs against the command table of the interface document
failed three times. Each fault is now a variant of the model, so `make model`
shows it again, and each is a scenario in `tests/cases/protocol/`.

A read tag pinned a frame that was filling from media. The fill failed, so the
frame went to error, and a COMMIT of the same LBA then released it. Released
means retired when pinned, and STAGE accepts a retired frame, so the read
copied a failed fill (`read returns a failed fill`, 1,887 states as
`cache_error_retired`). The same happens when the fill is superseded first
and then fails. The model keeps a pinned frame in error when it loses its map
entry, and EVICT frees it after the last UNPIN. The cache controller does the
same.

With two LBAs, a stale EVICT freed a mapped frame. Firmware sent EVICT F0 L0
from a view that predated a COMMIT of L0, which had already freed F0. F0 was
then taken for a fill of L1, which failed. The entry of L0 no longer named F0,
so the rule "an unpinned frame in error is freed whether or not an entry names
it" freed F0 while L1's entry still named it (`the map names no free frame`,
11,460 states as `cache_evict_trusts_command_lba`). The model first freed such
a frame only when no entry named it. The cache controller instead keeps each
frame's LBA in its side record whenever it maps the frame, and EVICT looks the
frame up by that LBA, never by the command's. The model now does the same: a
frame carries the LBA it was last mapped to, and the variant takes the
command's LBA.

With two write-back agents, the write-back of a new frame started while the
superseded frame was still writing. The old media write landed last, under a
clean frame (`a clean or unmapped LBA has its current data on media`, 262,696
states as `cache_overlapped_write_backs`). At first only the firmware's
scheduler kept one write-back per LBA. The cache controller now does it
itself, and so does the model: a COMMIT that supersedes a frame being written
sets a held bit in the new map entry and counts the superseded frame, WB_START
is a map command while the count is above zero and is refused while the bit is
set, and the superseded frame's WB_DONE clears the bit. With this,
`cache_two_cleaners` passes with two agents, and the old behaviour is kept as
the variant `WB_START_IGNORES_HELD`.

| Fault | Before | After |
|---|---|---|
| Frame in error retired under a reader | fails at 1,887 states | passes, 763,127 states |
| EVICT with a stale LBA | fails at 11,460 states | passes, 238,911 states |
| Overlapping write-backs of one LBA | fails at 262,696 states | passes, 664,673 states (`cache_two_cleaners`) |

Copies (STAGE and STORE) now run beside the map state machine, and answers to
different clients leave in no fixed order. The model already lets each client
wait for its own answer alone, so the order across clients needs no change.
It takes a STAGE's frame check as the moment of the read, which holds because
a frame that a waiting copy names is not allocated again, so nothing can
write it before the copy has read it.

## Broken variants

The verifier stops at the first error that one of its two threads reaches,
so the state count of a failing run changes from run to run (176,758 and
262,696 in two runs of `cache_overlapped_write_backs` before the held bit,
56,735 and 235,146 in two runs since). The counts below are from the last
`make model` run, which took 21 minutes with the link model. The counts of passing runs are exact and repeat.

| Run | Changed rule | First error | States |
|---|---|---|---|
| `cache_no_supersede_check` | FILL_DONE maps a superseded fill | a mapped frame holds the current data | 342 |
| `cache_no_supersede_check_reads` | same, table invariants off | read returns data that was never current | 1,992 |
| `cache_free_pinned_old` | COMMIT frees a pinned old frame | pin count matches the open readers | 1,245 |
| `cache_free_pinned_old_reads` | same, table invariants off | pinned frame was freed, another LBA's data, never current | 305,615 |
| `cache_no_forwarding` | execute uses the value read at issue | pin count matches the open readers | 5,306 |
| `cache_skips_drain` | map command runs beside the fast path | pin count matches the open readers | 2,439 |
| `cache_abort_skips_commit_wait` | abort discards the frame of a queued COMMIT | a frame has at most one owner | 136 |
| `cache_abort_skips_commit_wait_reads` | same, table invariants off | discard of a frame that is not filling from host | 3,803 |
| `cache_evict_ignores_pins` | EVICT ignores the reader count | pin count matches the open readers | 497 |
| `cache_wb_done_remaps` | WB_DONE makes a superseded frame valid | every frame is accounted for | 9,538 |
| `cache_discard_loses_frame` | DISCARD misses the free list | free list matches the frame table | 487 |
| `cache_evict_keeps_map` | EVICT leaves the map entry | the map names no free frame | 152 |
| `cache_fill_waits_for_pins` | FILL_DONE refused while pinned | liveness property violated | 801,361 |
| `cache_error_retired` | a superseded frame in error is retired | read returns a failed fill | 1,849 |
| `cache_evict_trusts_command_lba` | EVICT looks up the command's LBA | the map names no free frame | 6,009 |
| `cache_overlapped_write_backs` | WB_START ignores the held bit, two agents | a clean or unmapped LBA has its current data on media | 235,146 |

The runs with the table invariants off show that the reads alone catch the
same faults. `cache_free_pinned_old_reads` runs with up to 100,000 errors and
needs all three read messages among them.

## Not checked

The assertions "commit of a frame that is not filling from host", "fill
completion of a frame that is not filling" and "write-back completion of a
frame not writing" guard the model itself, and no kept run makes them fire.
"unpin of a frame that is not pinned" fires among the errors of
`cache_free_pinned_old_reads`. The data ghost is
checked only where a read stages a frame. STAGE and STORE copies and the map
hashing are outside the model, and so is the bound on the count of superseded
frames being written (7 bits in the RTL). The rule that a waiting copy's frame
is not allocated again is checked by the unit's smoke test, not here.
