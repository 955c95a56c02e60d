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
the crossing-check self-test and the build of the top-level testbench. It then
runs the eight top-level smoke scenarios, and, once synthesis has finished, the
four-state netlist check, the pin, bank, PLL and pad-register checks on the
packed builds, and the planted-bug table (`tests/planted_bugs.tsv`). Each check
that fails makes the run fail unless `tests/known_misses.txt` lists it with its
reason. `.ci/run` installs the packages and calls it.

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the dual, single and golden builds |
| `make fw` | Firmware images `build/fw/firmware.hex` and `golden.hex` |
| `make synth-<build>` | Synthesis to `build/synth/<build>/hdc.json` |
| `make pack-<build>` | nextpnr packing of the synthesized build |
| `make pnr-<build> SEED=n` | Full place and route, bitstream in `build/pnr/<build>/seed<n>/` |
| `make release` | Every build on seeds 1 to 4, the timing table, crossing check, pictures and shell check |
| `make unit-tests`, `make unit-official` | Unit smoke tests, official unit testbenches |
| `make -f tests/top/top.mk tb-smoke` | The top-level smoke scenarios |
| `make -f tests/top/top.mk tb-full` | Every top-level scenario and the full-length runs |
| `make -f tests/top/top.mk tb-single` | The single build's testbench and its 23 scenarios |
| `make -f tests/top/top.mk tb-coverage` | Line coverage of the RTL over the smoke and regression scenarios |
| `make code-rates` | Full correction and miscorrection report of the code model |
| `make model` | The Murphi models of the link protocol and the cache pipeline |
| `sh formal/recovery/run.sh` | The recovery sequencer's proof, cover and planted failure |

Make `build/` a link to a folder outside the checkout before a long run, so
that the checkout stays small.

## Status

The figures below come from the runs recorded in `runs/`, each on the commit
its record names. This section and the known issues describe the tree as
landed in the commit that last changed this file.

CI passed on commit ef31f58 (27 checks, no listed misses, 10.5 minutes on a
fresh clone with an empty `HOME`, six checks at a time on a shared machine).
The whole top-level regression ran on commit ad8bb68. The landed tree adds
two fixes to it, and on the landed tree CI's eight smoke scenarios and twelve
regression scenarios were run again (`runs/tb/top-level.md`); hits, misses,
race and dma passed with the same two fixes in a scratch copy. The latest
place and route of every build is of the netlists of commit 9c94e21. The landed tree differs from it in firmware,
which changes only block RAM contents, and in the engine's hold after a cut
read piece (commit 7b1d620), which was not placed and routed. Every place
and route before commit 77002e6 left the core90 clock unrouted
(`runs/pnr/05-clock-globals.md`), so its core90 figures are not timing
results.

| Item | State | Record |
|---|---|---|
| Specification, frozen sector format and code | Written, format frozen | `doc/specification.rst` |
| Interface and collision outcomes | Written | `doc/interface.rst` |
| Review table, DR-1 to DR-10 and later rows | Written, with the test or run of each | `doc/design_review.rst` |
| Bit-exact code model: t errors in every interleave and 304-byte bursts corrected, no word past t (17 to 20 errors, 500,000 trials each) miscorrected; miscorrection measured on reduced codes and matching the bounded-distance figure | Met | `runs/code-model/rates.md` |
| Murphi models of the link protocol and the cache pipeline, `make model` | Passing, each broken variant caught; the three cache findings are fixed in the cache controller | `runs/murphi/` |
| Every unit in RTL at full width, lint clean in the three builds | Done | `doc/units/` |
| Units timed alone a third above their clocks | Met for the link (core90 142.6 MHz, tx75 129.9, rx75 136.5), buffer (133.9 to 148.3 MHz), decoder, encoder, formatter, media sequencer, engine and control core; the cache meets core90 (137.0 and 140.6 against 120) but reaches 151.7 and 152.8 MHz on sdram125 against 167 | `runs/ooc/` |
| Recovery bound of the sequencer, formal | Proved under stated assumptions | `runs/formal/recovery.md` |
| Top-level scenarios, dual build, seed 1 | 24 of 26 pass on ad8bb68; `comreset_loaded` and `dirty_restart` fail (known issues 5 and 6); no scenario runs silent; the 20 re-run on the landed tree ef31f58 give the same results | `runs/tb/top-level.md`, `runs/tb/hangs.md` |
| Top-level scenarios, single build, seed 1 | The 23 scenarios of `tb-single` pass on the RTL of 9c94e21 with firmware ae5d5e2; channel 1's pins stay at their idle levels and the upper LBA half is served by actuator 0 | `runs/tb/single-build.md` |
| Line coverage of the RTL by the top-level testbench | 93.4 % over 26 scenarios (target 90 %), on the RTL of 58a6876, not run again since | `runs/tb/coverage.md` |
| Full-length runs (DR-1, DR-8, DR-9) | Fail: the firmware needs about 9,260 core cycles per sector read against the 1,500 that both actuators at full rate allow; no buffer client was starved (worst grant wait 3 cycles against 4) | `runs/tb/full-length.md` |
| Pin and bank plan, PLLs, pad registers in IOLOGIC | Checked on every build in CI | `tools/check_pins.py`, `tools/check_iologic.py` |
| Clock globals | Every clock on a global line, core90 included, since 77002e6 | `runs/pnr/05-clock-globals.md` |
| Clock crossings, routed | Every crossing synchronized and below the faster period: dual (709 paths), single (616), golden (523) | `runs/pnr/05-clock-globals.md` |
| Golden build timing | Every clock met on seeds 1 and 2 (core90 107.3 and 117.2 MHz, sdram125 165.3 and 148.6) | `runs/pnr/05-clock-globals.md` |
| Single build timing | Every clock met on seeds 1 and 2 (core90 104.3 and 103.8 MHz, sdram125 147.1 and 148.3), no hold violation | `runs/pnr/05-clock-globals.md` |
| Dual build timing | Every clock met on seeds 1 and 2 (core90 106.3 and 98.6 MHz, sdram125 148.4 and 142.3), no hold violation, 40 to 49 minutes of routing | `runs/pnr/05-clock-globals.md` |
| CI | Passes in 10.5 to 19 minutes on a fresh clone, depending on the machine's load | `runs/ci/parallel-ci.md` |
| Planted-bug table | Every drawn fault caught (one shown equivalent), each check first shown to pass unplanted | `tests/planted_bugs.tsv` |

## Known issues

Each entry is a missed target, a failing test or a part not yet built, with
its reason. CI passes while a failing check is listed in
`tests/known_misses.txt`; no check is listed at present. The two failing
top-level scenarios are regression scenarios outside CI's smoke set.

1. Out of context the cache reaches 152 MHz on sdram125, short of the third
   in hand that the flow asks of a unit (167 MHz), though every build meets
   sdram125 in full context with 14 to 32 % in hand.
2. router1 takes 40 to 50 minutes on the dual build and stalls in batches of
   up to 200 s. The placer spreads the buffer's 64 banks over all four block
   RAM rows, and the hottest routing is along the row at Y22, where 40 of
   them sit. Binding the banks to two rows (one seed) routed more slowly and
   was stopped.
3. The shell is not yet locked to the same sites in the dual and single
   builds. nextpnr 0.11 would not legalise region constraints, so the shell
   is to be locked by site from a routed dual build (`flow/shell_lock.py`,
   `tools/shell_sites.py`, `tools/check_shell.py`). One try, with the sites
   of the dual build of seed 2, placed the single build but router1 found
   no route for one arc of the cache's copy engine; it was not traced.
4. Unit budgets: the engine uses 7,044 LUT4 against 6,000, the cache
   controller 5,660 against 2,000 (the map, the copy engine and four crossing
   FIFOs in LUT RAM, `runs/ooc/sdram_cache.md`) and the buffer 3,386 against
   3,000.
5. `comreset_loaded` fails. On ad8bb68 the engine started a DMA Setup while
   a cut read piece was still open at the host, after firmware overran the
   engine's 64-frame cap; both are fixed (commits 7b1d620 and ef31f58). With
   the fixes the scenario reads tags 0 and 1 and fails at 123.8 ms on an IDNF
   of tag 5: after a position written from the spindle's phase, every media
   job ended with an LBA mismatch. That was not traced further. The media
   scheduler also skips a request that fails its lead check and serves
   nearer requests of tags that cannot be sent, which left the link idle for
   about 60 ms while one whole-transfer read held it.
6. `dirty_restart` fails: acknowledged writes can be lost after a ctl50
   reset, because the restarted firmware cannot learn a dirty frame's LBA,
   so it queues no write-back and the FLUSH CACHE EXT does not end (review
   row R3-2). The cache now keeps each mapped frame's LBA in its side
   record, but no command returns it to firmware yet.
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
    core90 now meets its clock in full context without it.
13. Every scenario ran with seed 1 only. The netlist is checked by the
    four-state X check, not by a functional simulation. The host model's
    device reset also resets its own link layer, which a real host would
    not do.
14. The golden image's fallback from the configuration flash cannot be
    exercised without a board.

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
| `formal/` | SymbiYosys proof of the recovery sequencer's bound |
| `tests/` | Unit and top-level testbenches, device models, test cases, planted-bug table |
| `tools/` | Checks and reports used by the flow and CI |
| `doc/` | Specification, interface, unit pages, review table, verification plan |
| `runs/` | Records of the runs that decided something |
