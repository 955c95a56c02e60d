# Cross-unit logic depth of the dual build

The first routed dual build missed core90 (61.3 MHz against 90) and sdram125
(119.7 MHz against 125). Routing was about two thirds of each failing path, so
the fix was structural: no handshake may take a ready or grant from the other
unit's request and use it again in the same cycle, and no path inside a unit
may stay far above 7 LUT levels on core90 or 5 on sdram125. The depth figures
below come from `tools/logic_depth.py` on netlists synthesized with
`flow/synth.sh dual` (yosys 0.69, read_slang, `synth_ecp5 -nowidelut`). They
count LUT levels and ignore routing, so they find structure, not slack. No
place and route was run for this record.

## Cause and fix

Four handshakes crossed the chip within one cycle. The cache front end
computed `cmd_ready` from every client's request and command, and the engine
and the media sequencers used it in their next-state logic (media to cache to
engine, 13 levels). The buffer's grants came from registered requests but
were two to six levels deep, and the clients used them straight away (buffer
to cache, 11 levels). The engine's `h2d_ready` was six levels deep and the
link's transport added eight more (engine to link, 15 levels). The slot pool
granted combinationally from the live allocation requests.

Each is now cut by a register. The cache front end chooses the port that may
hand over a command one cycle ahead, so `cmd_ready` is a flop, and accepted
commands wait in a two-entry queue in acceptance order. The buffer's buses and
slot pool choose one cycle ahead from the live requests and register the
choice; a grant is the choice register ANDed with the held request, so a
client that keeps requesting still gets consecutive grants. The granted word
is written into the banks a cycle later and forwarded to a read of the same
word in the next cycle. The engine takes host words through a two-entry
register stage, so `h2d_ready` depends on its count alone.

Inside the units, the register ports of the buffer, the cache front end and the
link's transport decode their offsets into registers first. The crossing FIFOs
compare full and empty in Gray code. The cache pipeline's fast path selects and
registers the table value in one stage and executes in the next, its state
machine is one-hot and reads the table a cycle later, the LBA hash is computed
into a register when a command is taken, and the sequencer keeps its wait
counts' zero flags in registers.

## Result

The baseline is the tree of commit 69c9b90 with the engine RTL then in the
working tree, synthesized at the start of this work. The result is commit
5567c38 with the sequencer's zero flags added, synthesized by the CI run that
checked these changes (`make ci` on an exported copy of the tree, top-level
scenarios two at a time). The tool prints the deepest path per pair of start
and end unit, listing the units it crosses from the end back; the handshake
rows below were read from the path lists of both netlists.

| Clock and path | Before | After |
|---|---|---|
| core90, engine's `h2d_ready` into the link | 15 | 3 |
| core90, media sequencer's command through the cache's `cmd_ready` into the engine | 13 | 3 (cache into engine) |
| core90, media sequencer's command through `cmd_ready` back into the media sequencer | 12 | 7 (cache into media sequencer) |
| core90, buffer's `rd_gnt` into the cache front end | 11 | 2 |
| core90, buffer's `alloc_gnt` into a media sequencer | 9 | 2 |
| core90, cache's STAGE request into the buffer's grant choice | under 7 | 9, then 5 with the registered request |
| core90, engine's read request into the buffer's grant choice | under 7 | 8 |
| core90, register decode's event hand-off into the cache front end | 9 | 10 |
| core90, inside the buffer, engine, a decoder | 10 | 9 |
| core90, inside the link | 10 | 11 |
| core90, worst of all | 15 | 11 |
| sdram125, inside the cache controller | 9 | 9 |

```
logic_depth: timing_base, 55400 register inputs, clocks matching 'clk_core'
 15.0  clk_core           u_link <- g_variant.u_engine
 13.0  clk_core           g_variant.u_engine <- u_cache <- g_actuator[1].g_present.u_media
 12.0  clk_core           g_actuator[1].g_present.u_media <- u_cache <- g_actuator[1].g_present.u_media
 11.0  clk_core           top <- u_cache <- g_actuator[1].g_present.u_media
 11.0  clk_core           u_cache <- g_variant.u_buffer
logic_depth: ci_final, 55596 register inputs, clocks matching 'clk_core'
 11.0  clk_core           u_link
 10.0  clk_core           u_cache <- top
  9.0  clk_core           top <- g_actuator[0].g_present.u_media <- g_variant.u_engine <- u_core_regs
  9.0  clk_core           top <- u_core_regs <- top
  9.0  clk_core           g_actuator[0].g_present.u_decoder
logic_depth: ci_final, 3086 register inputs, clocks matching 'clk_sdram'
  9.0  clk_sdram          u_cache
```

A later synthesis with the cache's STAGE request taken from a register
(commit e614763) no longer shows the cache into the buffer above 5 levels. Its
sdram125 figure is 10 on the same sdram125 logic, because the cache is
synthesized as one module with its core90 side and the mapping moves, so the
sdram125 figure is 9 to 10.

Every handshake that the first routed build showed crossing the chip in one
cycle now starts or ends at a register. The worst paths left are inside the
units, and two new ones crossed: the cache's and the engine's bus requests
reached the buffer's grant choice within the cycle (9 and 8 levels), because
the grant is decided from the live requests. The cache's request now comes
from a register, and the engine's 8 levels remain. The link's 11 levels run
from its receive register stage through the transport's hold logic back into
that stage. sdram125 keeps 9 to 10 levels, now in the pipeline's state
machine and the sequencer, not in the fast path or the LBA hash.

Out of context, with the units' own scripts on seed 1, the buffer now meets
120 MHz (151.79 MHz, from 108.87), the link and the engine still meet it
(126.14 and 125.25 MHz core90), and the cache's sdram125 stays at 125.91 MHz
against 126.97 before, so the shorter pipeline paths did not raise it alone.
The figures are in the units' records in `runs/ooc/`.

## What a registered grant costs

A request is granted at the earliest in the cycle after it is first shown,
one cycle later than with the old combinational grant. Back-to-back grants to
one client stay possible, so the bus rates of the specification hold: the
official buffer bench measured every client at its table rate, worst backlog
3 and 4 words in the two mixes of the specification. The slot pool grants a
cycle after the request, a released slot can be granted from the second cycle
after the release, and with three allocators one can wait three cycles. The
official bench still fails its three allocation cases on these points (listed
in `tests/known_misses.txt`). The register ports answer a cycle later, within
the 16 cycles allowed, and the cache accepts one command per cycle overall.

## Checks run

`make lint`, the unit smoke tests, the official unit benches, the model tests,
the CDC self-test, the top-level build and the eight smoke scenarios, the
three syntheses, the four-state netlist check, the pin and IOLOGIC checks and
the planted-bug table were run as `make ci` does, on the exported tree. The
smoke scenarios `abort` and `reset_tx75` fail there as on the tree before these
changes, with the same open tags (both are listed misses). The first version
of the cache front end raised a false free-low event at start-up, which made
firmware evict frames and the `media` scenario hang; the registered comparison
now waits for the counts, and the cache smoke test checks for the event
(it fails on a copy with the first version's comparison). The official buffer
bench fails on a copy of the buffer without the write-to-read forwarding. The
planted-bug table was run in a copy of the exported tree made into its own
git checkout, because the script lists the tracked files; every planted bug
was caught. The registered STAGE request of commit e614763 came after that CI
run and was checked with lint, the cache smoke test and six of the smoke
scenarios (all but the two listed misses).

## Not checked

No place and route of the dual build was run for this record, so the routed
clocks are not known. The depth figures ignore routing and count a carry
cell reached other than through its carry input as a whole level.
Out-of-context runs used seed 1 only. The aim of at most 7 levels on core90
and 5 on sdram125 is not reached: the link (11), the register decode's event
hand-off into the cache (10), the buffer's allocation loop, the engine, the
decoders and the core register decode (9), the engine's read request into the
buffer (8) and the cache pipeline and sequencer on sdram125 (9 to 10) remain
above it.
