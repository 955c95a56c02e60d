# desenzano-hdc

desenzano-hdc is the production controller of an archival hard drive, built
from one SystemVerilog source for the Lattice LFE5U-85F, speed grade 8,
CABGA381. It terminates first-generation SATA with 32 native command queuing
tags, caches in a 32-bit SDR SDRAM at 125 MHz, and writes and reads each
4,096-byte sector through an interleaved Reed-Solomon code (19 interleaves of
RS(248,216), t = 16). The top-level parameters select three images from the
same source:

| Build | Parameters | Content |
|---|---|---|
| dual | `ACTUATORS=2 GOLDEN=0` | Shell, engine, buffer, two media channels |
| single | `ACTUATORS=1 GOLDEN=0` | Shell, engine, buffer, one media channel (channel 1 pins idle) |
| golden | `ACTUATORS=1 GOLDEN=1` | Shell alone: link, cache controller, control core, clocking |

The design is described in `doc/specification.rst`, what is seen at the pins
and registers in `doc/interface.rst`, and each unit in `doc/units/`. The
review findings and what covers each are in `doc/design_review.rst`. The test
plan is in `doc/verification.rst`.

## Building and testing

The tools are those of the project machine: Yosys with `read_slang`,
nextpnr-ecp5 and ecppack, Verilator 5, Icarus Verilog, SymbiYosys with Yices,
and g++. The firmware needs Debian's `gcc-riscv64-unknown-elf` and
`picolibc-riscv64-unknown-elf`, which `.ci/run` installs.

The test command is:

```
make ci
```

It starts the synthesis of the three builds in the background and meanwhile
runs, side by side, lint of the three builds, the code model's self-test, the
unit smoke tests, the official unit testbenches, the device-model self-tests,
the self-tests of the clock crossing, half-period capture and reset crossing
checks, the proof of the out-of-band requests, and the build of the top-level
testbench. It then runs the eight top-level smoke scenarios and the eight port
scenarios, and, once synthesis has
finished, the reset crossing check on each build, the four-state netlist
check, the pin, bank, PLL and pad-register checks on the packed builds, and
the planted-bug table (`tests/planted_bugs.tsv`). Each check
that fails makes the run fail unless `tests/known_misses.txt` lists it with its
reason. `.ci/run` installs the packages and calls it.

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the dual, single and golden builds |
| `make fw` | Firmware images `build/fw/firmware.hex` and `golden.hex` |
| `make synth-<build>` | Synthesis to `build/synth/<build>/hdc.json` |
| `make pack-<build>` | nextpnr packing of the synthesized build |
| `make pnr-<build> [SEED=n]` | Full place and route on the build's committed seed (dual 4, single and golden 1) or seed n, bitstream in `build/pnr/<build>/seed<n>/` |
| `make release` | Every build on seeds 1 to 4, the timing table, half-period checks, and the crossing check, picture and shell check of each committed seed |
| `make unit-tests`, `make unit-official` | Unit smoke tests, official unit testbenches |
| `make -f tests/top/top.mk tb-smoke` | The top-level smoke scenarios |
| `make -f tests/top/top.mk tb-full` | Every top-level scenario and the full-length runs |
| `make -f tests/top/top.mk tb-single` | The single build's testbench and its 25 scenarios |
| `make -f tests/top/top.mk tb-plant` | Planted faults in the RTL and the link model, each of which a scenario must catch |
| `make -f tests/top/top.mk tb-coverage` | Line coverage of the RTL over the smoke and regression scenarios |
| `make code-rates` | Full correction and miscorrection report of the code model |
| `make model` | The Murphi models of the link protocol and the cache pipeline |
| `sh formal/recovery/run.sh` | The recovery sequencer's proof, cover and planted failure |
| `sh formal/oob/run.sh` | The proof of the out-of-band request spacing and its planted failure (in CI) |

Make `build/` a link to a folder outside the checkout before a long run, so
that the checkout stays small.

## Status

The figures below come from the runs recorded in `runs/`, each on the commit
its record names. This section and the known issues describe the tree as
landed in the commit that last changed this file.

CI passed on commit 9bd0287, which holds the landed code tree (42 checks,
no listed misses, 16.1 minutes on a fresh clone with an empty `HOME`, six
checks at a time). The RTL of the
landed tree is that of commit 94fe36a and its firmware that of 11fd3dd.
Every build was synthesized from 94fe36a and placed and routed on seeds 1
to 4 (`runs/pnr/08-queue-pop.md`). Later commits change tests, records and
documents only. The committed seeds are 4 for the dual build and 1 for the
single and golden builds; the dual build moved to seed 4 after seed 1 missed
core90 by 0.6 % in the layout of 11fd3dd, and every seed meets on 94fe36a.
No ECO script or patch exists in the tree or was used by any layout.

| Item | State | Record |
|---|---|---|
| Specification, frozen sector format and code | Written, format frozen | `doc/specification.rst` |
| Interface and collision outcomes | Written | `doc/interface.rst` |
| Review table, DR-1 to DR-10 and later rows | Written, with the test or run of each | `doc/design_review.rst` |
| Bit-exact code model: t errors in every interleave and 304-byte bursts corrected, no word past t (17 to 20 errors, 500,000 trials each) miscorrected; miscorrection measured on reduced codes and matching the bounded-distance figure | Met | `runs/code-model/rates.md` |
| Murphi models of the link protocol and the cache pipeline, `make model` | Passing, each broken variant caught; the three cache findings are fixed in the cache controller | `runs/murphi/` |
| Every unit in RTL at full width, lint clean in the three builds | Done | `doc/units/` |
| Units timed alone a third above their clocks | Met for the link (core90 143.1 and 144.5 MHz, tx75 126.3 and 128.8, rx75 133.2 and 121.9 on 94fe36a), the engine (127.1, 124.8 and 124.9 MHz on seeds 1 to 3), buffer, decoder, encoder, formatter, media sequencer and control core; the cache meets core90 (127.1 to 140.4 MHz) but reaches 139.4 to 152.0 MHz on sdram125 against 167 (known issue 1) | `runs/ooc/` |
| Port-level defects (transmit flush on an ALIGN pair, lost DMAT and SYNC outcomes, merged COMINIT requests, the write context's teardown, read-only system registers, FRAMES_FREE lag, resets reaching other domains) | Mended; each test fails on aa3dd96 and passes on the mended RTL | `runs/tb/port-defects.md` |
| COMINIT requests as a PHY on its own 75 MHz clock sees them: at least 32 low core90 cycles before each, two after every fall of PHY ready, a COMWAKE pulse never cut by a COMINIT request | Met on 11fd3dd. `cominit_pairs` passes on dual seeds 1 to 4 (12 falls each) and fails on b3869b2 (1 to 4 merged requests of 12); the link testbench's 48 random falls, 206-point request sweep and 75 COMRESET timings pass (323 checks fail on b3869b2); the proof of `link_oob` passes and fails on 9e8aa97's COMWAKE cut | `runs/tb/cominit-pairs.md`, `runs/tb/cominit-gap.md`, `runs/formal/oob.md` |
| Register pops against a push in the same cycle: EVENT_POP never answers an old word or loses an event, COMMAND never answers a word before the entry's word 0 has landed | Met on 94fe36a. The event queue testbench fails 7 of 11,610 checks with the `core_regs.sv` of 808710b and passes 11,616; the link testbench's command queue sweep fails 12 checks with the `sata_transport.sv` of 808710b and passes; the cache's response queue, which had no such fault, passes the same sweep and fails on a planted copy | `runs/tb/queue-pop.md` |
| Engine ring tables after a core90 reset: every tag's TAG_STATUS clear and no extent from before the reset served | Met on 94fe36a. `reset_rings` (PLL_A lock loss with 12 tags holding extents) passes on dual seeds 1 to 4 and single seeds 1 and 2; with a sweep that clears tag 0 alone it fails on every seed (12 of 32 tags left with extents, 24 sectors of other LBAs at the host). Engine unit test 16 passes and fails on the same fault | `runs/tb/reset-rings.md` |
| Recovery bound | The sequencer's bound is proved by k-induction under its neighbour assumptions; the engine's share is not proved, so the whole bound is not (known issue 15); the teardown scenarios measure RECOVERY_TIME of 35 to 403 cycles against 9,000 | `runs/formal/recovery.md`, `doc/specification.rst` |
| Top-level scenarios, dual build, seed 1 | 31 of 33 pass on 94fe36a (the smoke, port and regression sets); `comreset_loaded` and `dirty_restart` fail (known issues 5 and 6). `reset_rings`, added later, was run alone | `runs/tb/regression-94fe36a.md`, `runs/tb/reset-rings.md` |
| Top-level scenarios, single build, seed 1 | 23 of 24 pass on 94fe36a, and `reset_rings`, added later and run alone, passes; `reset_pll_a` ends in an IDNF after the lock loss, as on aa3dd96, c5a8188 and 11fd3dd, and passed with seed 2 on c5a8188 (known issue 5) | `runs/tb/regression-94fe36a.md` |
| Line coverage of the RTL by the top-level testbench | 93.4 % over 26 scenarios (target 90 %), on the RTL of 58a6876, not run again since | `runs/tb/coverage.md` |
| Full-length runs (DR-1, DR-8, DR-9) | Fail: the firmware needs about 9,260 core cycles per sector read against the 1,500 that both actuators at full rate allow; not run again on c5a8188, 11fd3dd or 94fe36a | `runs/tb/full-length.md` |
| Pin and bank plan, PLLs, pad registers in IOLOGIC, falling-edge input capture | Checked on every build in CI and on the packed builds of 94fe36a | `tools/check_pins.py`, `tools/check_iologic.py` |
| Interface timing budgets | Written for the SDRAM port, the PHY words and the NRZ bytes in each direction, on assumed part, board and clock insertion figures; every margin positive with the falling-edge capture; the UART, flash, channel serial port and status pins have none (known issue 16) | `doc/specification.rst` |
| Half-period capture paths, routed | Direct and within their limits on every routed build of 94fe36a (worst 1.93 ns against 4.5 ns for the PHY word, 1.96 ns against 4.0 ns for the read bytes) | `runs/pnr/08-queue-pop.md` |
| Reset-domain crossings | None on the synthesized builds of 94fe36a (`tools/rdc_check.py`, in CI) | `runs/pnr/08-queue-pop.md` |
| Clock crossings, routed | Every crossing synchronized and below the faster period on the committed seeds of 94fe36a: dual (714 paths), single (617), golden (520) | `runs/pnr/08-queue-pop.md` |
| Four-state reset check of the netlists | No unknown control output after reset on any build of 94fe36a; the planted fault is caught | `runs/pnr/08-queue-pop.md` |
| Golden build timing | Every clock met on seeds 1 to 4 of 94fe36a (core90 105.2 to 124.4 MHz, sdram125 156.8 to 164.5), no hold violation | `runs/pnr/08-queue-pop.md` |
| Single build timing | Every clock met on seeds 1 to 4 of 94fe36a (core90 99.1 to 109.7 MHz, sdram125 132.8 to 150.0), no hold violation | `runs/pnr/08-queue-pop.md` |
| Dual build timing | Every clock met on seeds 1 to 4 of 94fe36a (core90 95.0 on the committed seed 4, 94.7 to 104.0 on the others; sdram125 134.1 to 139.6), no hold violation | `runs/pnr/08-queue-pop.md` |
| CI | Passes on a fresh clone of 9bd0287 (42 checks) in 16.1 minutes; on the earlier machine the 41 checks of cf7eec8 took 22.7 minutes, 2.7 over the aim | `runs/ci/parallel-ci.md` |
| Planted-bug table | Every drawn fault caught (one shown equivalent), each check first shown to pass unplanted | `tests/planted_bugs.tsv` |

## Known issues

Each entry is a missed target, a failing test or a part not yet built, with
its reason. CI passes while a failing check is listed in
`tests/known_misses.txt`; no check is listed at present. The failing
top-level scenarios are regression scenarios outside CI's set.

1. Out of context the cache reaches 139 to 152 MHz on sdram125 over five
   seeds, short of the third in hand that the flow asks of a unit (167 MHz),
   though every routed build meets sdram125 with 10 to 29 % in hand. Its
   usual worst path starts at a `core_down` flop that yosys merges with the
   copy engine's, so one flop drives the issue logic, the copy engine and
   the crossings.
2. router1 takes 44 to 118 minutes on the dual build when it converges,
   and took 109 minutes on seed 1 of the single build of 94fe36a against 30
   to 41 on its other seeds. On seed 2 of commit 11fd3dd it stalled near
   140,000 overused wires for over an hour and was stopped after 86 minutes
   of routing, as seeds 2 and 3 of c5a8188 were after about 130; every seed
   of 94fe36a converged. The
   placer spreads the buffer's 64 banks over all four block RAM rows, and the
   hottest routing is along the row at Y22. Binding the banks to two rows
   (one seed, earlier netlist) routed more slowly and was stopped.
3. The shell is not yet locked to the same sites in the dual and single
   builds. nextpnr 0.11 would not legalise region constraints, so the shell
   is to be locked by site from a routed dual build (`flow/shell_lock.py`,
   `tools/shell_sites.py`, `tools/check_shell.py`). One try, with the sites
   of the dual build of seed 2 of 9c94e21, placed the single build but
   router1 found no route for one arc of the cache's copy engine; it was not
   traced.
4. Unit budgets: the engine uses 7,432 LUT4 against 6,000, the cache
   controller 5,660 against 2,000 (the map, the copy engine and four crossing
   FIFOs in LUT RAM, `runs/ooc/sdram_cache.md`) and the buffer 3,386 against
   3,000. Dual core90 moves with placement: 94.7 to 104.0 MHz over the four
   seeds of 94fe36a, but 89.4 to 91.2 MHz on those of 11fd3dd, where seed 1
   missed it, so the dual build is committed on seed 4. The worst core90
   paths are mostly routing (6.8 to 9.4 ns of 9.6 to 11.2 ns) inside the
   engine or actuator 1's decoder.
5. `comreset_loaded` fails on c5a8188 and 11fd3dd with a stall: tag 4 holds the link
   with an open DMA Setup while the read of one of its sectors is never
   picked again. The firmware's media scheduler strands a sector that sits
   under the position pulse (it is neither in the run nor in the chain for
   the index), `chain_post()` runs only while the actuator runs, and the
   250 ms age limit would serve the stranded request too late. The same
   chain write, made while the track's last job was still in the formatter,
   gave the IDNF of earlier runs. An age limit of 40 ms in a scratch firmware
   removes the stall, and the 8-tag variant then passes, but the full variant
   asks 4,096 sectors of one actuator within a 250 ms limit per tag, which
   the media rate cannot meet (`runs/tb/port-defects.md`). The single
   build's `reset_pll_a` ends in an IDNF after the lock loss on aa3dd96,
   c5a8188 and 11fd3dd alike with seed 1, and passed with seed 2 on
   c5a8188; it was not traced.
6. `dirty_restart` fails: acknowledged writes can be lost after a ctl50
   reset, because the restarted firmware cannot learn a dirty frame's LBA,
   so it queues no write-back and the FLUSH CACHE EXT does not end (review
   row R3-2). The cache keeps each mapped frame's LBA in its side record,
   but no command returns it to firmware. The firmware also drops a
   frame-committed event for a tag it has already released after an SRST or
   a recovery, so that frame stays dirty with no write-back queued, and if
   the tag is reused before the event is read the commit is counted against
   the new tag.
7. The full-length runs fail, so DR-1's streaming part, DR-8 and DR-9 have no
   passing figure. The control core spends about 9,260 cycles per sector
   read (a sixth of it in the scheduler's pick), against about 1,500 for
   both actuators at full rate, so each actuator reads at 9 to 15 MB/s
   against 68.3. Hits starve while long reads stream, because without
   non-zero buffer offsets a long read holds the link at its actuator's
   speed. Write-back ran at 17 % of the media rate when last measured, and
   `mixed_rate` and `long_write` were not run again. As written, `full_rate`
   cannot pass its 90 % rate check: 1,024 sectors on 32-sector tracks with a
   200 us track change and no skew reach at most 89.2 % of the slot rate.
   None of these runs was repeated on c5a8188.
8. The firmware leaves 36 bytes of the core RAM free; to fit the read pool of
   544 frames, media requests were cut to 96 per actuator, so at most 64
   dirty frames per actuator are tracked.
9. After a core90 reset, a superseded frame that was being written back
   becomes a dirty frame that no entry maps, and nothing writes it back or
   frees it. Within about 1 us after such a reset an entry with a stale
   epoch could still be accepted, because the epoch restarts from zero.
10. A read's DMA Setup goes out after a fixed number of staged frames (4 at
    reset), which is weaker than the rule that staged data and fill rate keep
    the link busy.
11. Firmware keeps the cylinder in 16 bits, so LBAs at or above 0400_0000h
    within an actuator would seek to the wrong cylinder. Writes to LBAs 0 to 2
    of actuator 0 cannot get their lead before the sector, because the
    formatter counts LBAs without wrapping round the track.
12. A change that cuts core90 paths of the engine, decoder, media units and
    register block by one or two LUT levels was taken back out (commit
    ecab505). It adds a cycle to every core90 register access, which exposed
    two firmware races in `reset_tx75` and `reset_core90`; the one on the
    command entry is fixed (ad8bb68). It was not applied again, because
    core90 meets its clock in full context without it.
13. Every scenario ran with seed 1 only, apart from one rerun of
    `reset_pll_a`, and `cominit_pairs` and `reset_rings` on seeds 1 to 4. The netlist is checked by the four-state X check, not by a
    functional simulation. The host model's device reset also resets its own
    link layer, which a real host would not do. Line coverage was not measured
    again after 58a6876.
14. The golden image's fallback from the configuration flash cannot be
    exercised without a board.
15. The recovery bound is proved for the sequencer only. The engine's
    6,650-cycle answer to the abort rests on its own teardown at the cap,
    3,794 cycles in an engine testbench run that is not part of the
    repository, and on the cache and sector buffer answering the commands
    the engine has open within the remaining 2,856 cycles, which is not
    shown (with 16 copy bursts ahead it could take longer). The engine no
    longer waits for the host, the link's outcomes or the event queue.
16. Every interface budget rests on assumed part, board and clock insertion
    figures (marked in the specification); no ECP5 data sheet figure for the
    clock insertion and no PHY or read channel data sheet was at hand. The
    half-period check allows 0.5 ns of skew between the IOLOGIC and slice
    taps of a global line, which is also assumed. The UART, flash, channel
    serial port and status pins have no budget.
17. Weaknesses found while mending the port defects, not yet addressed: a
    read FIS stopped in the middle without a recovery needs the link to take
    one more word before it ends; after the abort of every tag, a transmit
    side left waiting for a report holds later FISes until the link reports
    or a recovery comes; `reset_pair`
    has no proof, and a reset shorter than the far synchronizer's delay that
    comes just after an earlier handshake could be acknowledged by it. The
    ALIGN-pair test cannot reach its hazard on the merged RTL, because the
    synchronized flush now outlasts an ALIGN pair, so the drain mend is shown
    only on the link's RTL without the reset change. The reset crossing check
    reads connections, not LUT contents, and runs on the synthesized netlist.
    `teardown_events` depends on internal signal names.
18. The COMINIT spacing tests have these limits. `cominit_pairs` drops
    `phy_ready` only on an idle line, where the flush always ends during the
    first request, and it reads core90 by its internal name. The link unit
    testbench's sweep reaches the last cycle of a pulse and the 31st low
    cycle at one point each, so a change of timing can leave either out (the
    step then fails), and it reads the sequencer's request by its internal
    name. Neither testbench models a PHY that misses setup or hold on a
    changing line. The interface gives no figure for a request made "at
    once", so its delay is reported and not checked.
19. The queue-pop tests have these limits. The event queue testbench runs
    `core_regs` alone with its unit ports stubbed, and accepts the empty word
    for an event handed over up to two cycles before the decode, one more
    than the RTL needs. No test resets a domain during the sweeps, and no
    top-level scenario aims an event at the cycle of a pop. The link unit
    testbench fails two of its older steps with Verilator's random seed 5
    (`+verilator+seed+5`): "X_RDY collision happened" and the COMINIT
    sweep's coverage. It fails them without the new step too; CI runs it
    with the default seed, and seed 2 passes. The write-clear counters (CRC_ERRORS,
    RERR_SENT and RERR_RECEIVED) drop a count that arrives in the cycle of
    the clearing write, and the interface gives no outcome for that case.
20. The ring sweep tests have these limits. In `reset_rings` the tags
    that hold extents at the reset depend on the firmware posting more
    slowly than the link drains (12 of the 15 open tags on every seed), and
    the seed changes only the host's byte lane, so seeds 1 to 4 run the same
    sequence. Its TAG_STATUS check after the later reads passes with the
    fault too. Neither it nor engine unit test 16 places a descriptor inside
    the 32-cycle sweep, loads tag 0's ring at the reset, wraps a ring or
    loads a write tag's ring. `reset_rings` takes about 10 minutes, most of
    it the restarted firmware's 107 ms frame table sweep, and is the longest
    scenario of CI's top-level step.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | The SystemVerilog source, listed in `rtl/files.f`; top level `rtl/top/hdc_top.sv` |
| `fw/` | Control core firmware (C, rv32im) |
| `constraints/` | Pin and bank plan (`hdc.lpf`, generated by `tools/pinplan.py`), clocks, crossing waivers |
| `flow/` | Synthesis and place-and-route scripts |
| `model/code/` | Bit-exact C++ model of the sector code and its rate report |
| `model/drive/` | Transaction-level reference model of the drive |
| `model/murphi/` | Murphi models of the link protocol and the cache pipeline |
| `formal/` | SymbiYosys proofs of the recovery sequencer's bound and of the out-of-band request spacing |
| `tests/` | Unit and top-level testbenches, device models, test cases, planted-bug table |
| `tools/` | Checks and reports used by the flow and CI |
| `doc/` | Specification, interface, unit pages, review table, verification plan |
| `runs/` | Records of the runs that decided something |
