# Register pops against a push in the same cycle

A top-level run of the dual build with queued writes in flight lost a
frame-committed event (12A0_001Eh, tag 20, frame 1Eh). The EVENT_POP read
was decoded in the core90 cycle in which that event was pushed into the empty
queue, and it was answered with 3416_70C4h, the word slot 70 held from the
previous pass round the queue. The head moved past slot 70, so the event was
never returned, and firmware later met tag 20's last commit while it still
expected a frame. A second run lost 1240_0011h the same way.

`core_regs` read the head slot into `event_word` at every edge and judged
emptiness a cycle later from `event_count`, which by then counted the push.
The push's write to the head slot and the read of that slot fall on the same
edge, so the read took the old word. Commit 94fe36a records at decode whether
the queue held an event and answers the empty word otherwise, so an event
pushed in the decode cycle is returned by the next pop.

Every other queue that a register read pops was read for the same fault:

| Queue | Unit | Head word read | Emptiness judged | Fault |
|---|---|---|---|---|
| Event queue (EVENT_POP) | `core_regs` | EBR, registered at each edge | A cycle later, from the live count | Yes, mended |
| Command queue (COMMAND) | `sata_transport` | EBR, registered at each edge | From the write pointer, which moves a cycle before word 0 is written | Yes, mended |
| Firmware response queue (RESPONSE) | `cache_front` | LUT RAM, read in the answer cycle | In the same cycle, from a registered flag | No |

The command queue writes an entry's word 0 a cycle after the write pointer
moves past the entry, so a COMMAND read in the second cycle after the
entry's end marker found the queue not empty while its head register still
held the slot's older word. Commit 94fe36a counts the queue from a copy of
the write pointer taken a cycle later, for COMMAND and COMMAND_LEVEL alike.
Firmware reads COMMAND_LEVEL before it pops an entry, and the register bus
starts the next read no earlier than three cycles after the last, so the
firmware cannot reach that cycle. A master that pops without reading the
level first could.

## Tests

Each test was run on the mended RTL of 94fe36a and on a copy of it with the
one file of 808710b, the commit before the mend (Verilator 5.046, seed 1
unless stated).

| Test | What it does | 808710b file | 94fe36a |
|---|---|---|---|
| `tests/unit/core_regs/dev/run.sh` | Hands an event over in each cycle from 4 before to 4 after an EVENT_POP decode, 0, 1 or 3 events waiting, on the first pass and after the queue has gone round; then FIFO order, EVENT_COUNT, six sources against a full queue, empty word, refused writes | FAIL, 7 of 11,610 checks: the key case on each pass (a never-written or stale word answered, the event lost), 2,447 of 2,449 events popped | PASS, 11,616 checks, 2,449 of 2,449 popped in order; seeds 2 to 7 also pass |
| `tests/unit/sata_link/dev/run.sh`, command queue step | 140 Register FISes into the empty queue, COMMAND or COMMAND_LEVEL then COMMAND read in each cycle from 4 before to 10 after the commit, until a sweep runs after the queue has gone round | FAIL, 12 checks: word 4 of an entry 86 older answered where word 0 was due, and word 0 skipped | PASS, 3,046 new checks, whole testbench 0 failed |
| `tests/unit/sdram_cache/dev`, `tb_response_queue.sv` | A RESPONSE read in each cycle from 4 before to 4 after an answer's push, queue empty or one answer waiting, until every slot holds an older answer; fill, refusal, drain | Not changed by the mend | PASS, 6,063 checks, seeds 1 to 10 pass |

Lines from the failing runs:

```
  FAIL after wrap, 0 waiting, push at -1: stale word a2000019, popped before (expected a3000007 or the empty word) (cycle 5133)
  lost from source 3: 1 events, first a3000007
tb: 11610 checks, 7 failed, 2449 events pushed, 2447 popped in order, 17051 cycles

  FAIL entry 96, first read COMMAND at -2: COMMAND word 4 of entry 10, 86 entries older where word 0 was due at +1
  FAIL entry 96, first read COMMAND at -2: COMMAND word 1 of this entry where word 0 was due at +4
summary: 12 checks failed, device CONT 4475, at most 254 dwords between ALIGNs
```

The offsets in the link lines count from the cycle the read was aimed at,
and a read that lands elsewhere is retried. On the mended transport COMMAND
answers 0 up to one cycle after the commit and word 0 from the second cycle
on, and COMMAND_LEVEL shows the entry from the first.

The response-queue test cannot fail on the current cache, because its head
and its emptiness are read in the same cycle. It was seen to fail on seeds 1
to 10 on a copy of `cache_front.sv` that reads the head word a cycle before
the read is answered (109 failures on seed 1, the first an answer 16 older
than the one due).

## Not covered

The event queue testbench drives `core_regs` alone, with its unit ports
stubbed, and accepts the empty word for an event handed over up to two
cycles before the decode, one more than the RTL needs. None of the three
tests resets a domain in the middle of the sweep or reads closer than the
register bus allows. The link testbench fails two older steps with Verilator's random seed 5
(`+verilator+seed+5`: "X_RDY collision happened" and the COMINIT sweep
coverage) with or without the new step, and was run for the record with the
default seed.
