# Recovery sequencer proof

The recovery bound was proved on `link_recovery` with SymbiYosys, by k-induction with yices (smtbmc engine, depth 4). The harness is `formal/recovery/recovery_props.sv` and the script `formal/recovery/run.sh`, which runs three tasks of `formal/recovery/recovery.sby` into `build/link/formal/`:

```
sby -f -d build/link/formal/prove recovery.sby prove
sby -f -d build/link/formal/cover recovery.sby cover
sby -f -d build/link/formal/broken recovery.sby broken
```

The harness drives every input of the sequencer freely, constrains the neighbours only by the limits below and asserts the bounds and the order of the handshakes. Yosys 0.69 with read_slang and sby from the installed tools were used.

## Assumptions and bounds

| Neighbour limit (core90 cycles) | Value |
|---|---|
| `abort_done` high after `abort_req` rises | 6,650 (73.9 us) |
| `abort_done` low after `abort_req` falls | 4 |
| Every FIFO side shows the flush after it is raised (`flush_seen`) | 8 |
| Every side has finished after the later of the release and `phy_ready` (`flush_clear`) | 640 (7.1 us) |
| Signature queued after `signature_req` | 16 |

The 6,650 cycles are the specification's abort table (74.2 us from detection) less detection and the flush handshakes. The 640 cycles cover the rx75 clock monitor's 16 divided edges (1.7 us at 74.6 MHz) before rx75 leaves reset, the reset bridges and 20 cycles of the slower clock.

| Property | Result |
|---|---|
| Every detection is followed by a finished engine abort (`abort_req` and `abort_done`) within 6,657 cycles (74.0 us) | proved |
| The signature is queued within 670 cycles (7.4 us) of the later of a link detection (causes 0 to 2) and `phy_ready` | proved |
| `signature_req` only after the flush was seen by every side and finished since the last detection | proved |
| `flush` falls only after `flush_seen`, `abort_req` only after `abort_done` | proved |
| `host_open` rises only after the signature ended with R_OK | proved |
| The epoch steps by one at each detection and holds otherwise | proved |
| A detection with the abort handshake idle raises `abort_req` in the next cycle | proved |

About thirty helper invariants tie the age counters of the harness to the sequencer state, so induction closes at depth 4. A first attempt with `abc pdr` and no invariants had not finished after 20 minutes, so it was stopped.

```
summary: engine_0 (smtbmc yices) returned pass for basecase
summary: engine_0 (smtbmc yices) returned pass for induction
summary: successful proof by k-induction.
DONE (PASS, rc=0)
```

The cover task reaches, within 40 cycles, a detection followed by the released abort handshake and the link running again, and the end of a ctl50 reset with its COMINIT request. So the assumptions are not contradictory.

## Seen to fail

The `broken` task claims a bound below the engine limit (limit 20, bound 22, where 27 holds). `run.sh` expects it to fail, and it does, with a basecase trace:

```
Assert failed in recovery_props: recovery_props.sv:201.7-201.47 (_witness_.check_276)
summary: engine_0 (smtbmc yices) returned FAIL for basecase
```

Once, by hand, a copy of the RTL was planted with a flush that ends without waiting for `flush_seen` (`if (1'b1)` in place of `if (flush_seen)` in state S_FLUSH). The proof failed in the basecase on the invariant that the flush was acknowledged before S_SETTLE.

## Not covered

The proof is on the sequencer alone. The limits of its neighbours are assumed, not proved: the engine's abort time, the FIFOs' flush handshake and the transport's signature write. The link's time from the queued signature to its SOF, which waits for the host's SYNC and R_RDY, is outside it. The smoke testbench measured 38 to 51 cycles for SIGNATURE_TIME and 2,001 cycles of RECOVERY_TIME with a 2,000-cycle engine.

## Run on the present sequencer

The committed harness counts all five causes as detections, with `phy_lost` connected as a free input and the end of a ctl50 reset (after the first signature) treated like the others. The signature bound therefore applies after each of them. `sh formal/recovery/run.sh` was run on the tree at commit aa3dd96 with Yosys 0.69, SBY 0.68 and Yices 2.7.0, and took 12 s:

```
formal: prove   summary: successful proof by k-induction.   DONE (PASS, rc=0)
formal: cover   DONE (PASS, rc=0)
formal: broken  Assert failed in recovery_props: recovery_props.sv:201.7-201.47
formal: all tasks as expected
```

The cover task reached the detection with the released abort and the link running in step 8, and the end of a ctl50 reset with its COMINIT request in step 5.

Two copies were run by hand with the prove task to show what the widened detection catches:

| Copy | Result |
|---|---|
| Harness of commit 16129b8, whose detection leaves out `phy_lost` and does not count the end of a ctl50 reset as a link detection, on the present sequencer | Fails in the basecase at `recovery_props.sv:254`, a flush in S_FLUSH that the harness does not count as a detection |
| Present harness on a sequencer whose `phy_lost` edge is not a detection (`if (1'b0)` in place of the edge in the cause decode) | Fails in the basecase at line 246 (an abort the harness counts that the sequencer never started) and line 262 |

The signature bound is counted from the later of the detection and `phy_ready`, so the time the host takes to answer COMINIT is not part of it.
