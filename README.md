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
| `make -f tests/top/top.mk tb-coverage` | Line coverage of the RTL over the smoke and regression scenarios |
| `make code-rates` | Full correction and miscorrection report of the code model |
| `make model` | The Murphi models of the link protocol and the cache pipeline |
| `sh formal/recovery/run.sh` | The recovery sequencer's proof, cover and planted failure |

Make `build/` a link to a folder outside the checkout before a long run, so
that the checkout stays small.

## Status

The figures below come from the runs recorded in `runs/`, each on the commit
its record names. CI passed on commit 0cc4993 (27 checks, no listed misses,
15 minutes on a fresh clone with an empty `HOME`; the record of the same set
on commit 550ee40 is `runs/ci/parallel-ci.md`), and the landed tree is that
tree with documents and run records added. The top-level regression figures
come from commit 555a46c, whose RTL and firmware are those of 0cc4993. The
latest place and route is of commit 58a6876 (`runs/pnr/04-retimed-builds.md`);
the read-slot fix and the link, buffer and firmware changes made since have
not been placed and routed. This section and the known issues describe the
tree as landed in the commit that last changed this file.

| Item | State | Record |
|---|---|---|
| Specification, frozen sector format and code | Written, format frozen | `doc/specification.rst` |
| Interface and collision outcomes | Written | `doc/interface.rst` |
| Review table, DR-1 to DR-10 and later rows | Written, with the test or run of each | `doc/design_review.rst` |
| Bit-exact code model: t errors in every interleave and 304-byte bursts corrected, no word past t (17 to 20 errors, 500,000 trials each) miscorrected; miscorrection measured on reduced codes and matching the bounded-distance figure | Met | `runs/code-model/rates.md` |
| Murphi models of the link protocol and the cache pipeline, `make model` | Passing, each broken variant caught | `runs/murphi/` |
| Every unit in RTL at full width, lint clean in the three builds | Done | `doc/units/` |
| Units timed alone a third above their clocks | Met for the link (core90 142.6 MHz, tx75 129.9, rx75 136.5), buffer (133.9 to 148.3 MHz), decoder, encoder, formatter, media sequencer, engine and control core; not met by the cache's sdram125 side (127 against 167) | `runs/ooc/` |
| Recovery bound of the sequencer, formal | Proved under stated assumptions, re-run after the recovery change | `runs/formal/recovery.md` |
| Top-level scenarios, dual build, seed 1 | 23 of 26 pass; see the known issues for the others | `runs/tb/top-level.md` |
| Line coverage of the RTL by the top-level testbench | 93.4 % over 26 scenarios (target 90 %), on the RTL of 58a6876 | `runs/tb/coverage.md` |
| Full-length runs (DR-1, DR-8, DR-9) | Fail; no buffer client was starved (worst grant wait 3 cycles against 4) | `runs/tb/full-length.md` |
| Pin and bank plan, PLLs, pad registers in IOLOGIC | Checked on every build in CI | `tools/check_pins.py`, `tools/check_iologic.py` |
| Clock crossings, routed | Every crossing synchronized and below the faster period on the routed single and golden builds of 58a6876 | `runs/pnr/04-retimed-builds.md` |
| Golden build timing | Every clock met on seed 2; seed 1 misses sdram125 (122.9 MHz); seeds 3 and 4 not run on this netlist | `runs/pnr/04-retimed-builds.md` |
| Single build timing | core90 met (108.0 and 100.6 MHz), sdram125 missed (114.8 and 115.7 against 125), the other clocks met | `runs/pnr/04-retimed-builds.md` |
| Dual build timing | Not routed on the re-timed netlist (router1 and router2 stalled); placement estimates core90 67 to 69 MHz, sdram125 100 to 109; the last routed dual netlist gave core90 61.3 and sdram125 119.7 | `runs/pnr/04-retimed-builds.md`, `runs/pnr/02-dual-placers.md` |
| CI | Passes in 15 to 17.5 minutes on a fresh clone | `runs/ci/parallel-ci.md` |
| Planted-bug table | Every drawn fault caught (one shown equivalent), each check first shown to pass unplanted | `tests/planted_bugs.tsv` |

## Known issues

Each entry is a missed target, a failing test or a part not yet built, with
its reason. CI passes while a failing check is listed in
`tests/known_misses.txt`; no check is listed at present.

1. sdram125 is missed in the single build (114.8 and 115.7 MHz) and on the
   golden build's seed 1 (122.9 MHz), on the cache's free-frame scan and on
   the STAGE FIFO's fill count into the cache's read-issue decision. The
   dual build's placement estimates core90 at 67 to 69 MHz. Paths of 8 to 10
   LUT levels remain in the cache pipeline, the engine, the decoder, the
   register block and the buffer's allocation loop (`tools/logic_depth.py`).
   A change that cut the engine, decoder, media units and register block
   to 5 to 8 levels alone was held back (commit ecab505), because with it
   `reset_tx75` and `reset_core90` fail; the pipelining of the cache's
   sdram125 side was still under way and is not in this tree.
2. Neither router finishes the re-timed dual netlist with the heap
   placement: router1 stalled at 126,000 to 151,000 unrouted arcs after
   more than two hours, and router2 came down to 2,109 overused wires and
   then rose again. A placement with more room around the buffer and the
   cache has not been tried. The golden build met every clock on seed 2 of
   the two seeds run, so no build yet meets the release rule of the
   committed seed and one other.
3. The shell is not yet locked to the same sites in the dual and single
   builds. nextpnr 0.11 would not legalise region constraints, so the shell
   is to be locked by site from a routed dual build (`flow/shell_lock.py`,
   `tools/shell_sites.py`, `tools/check_shell.py`), and no routed dual build
   of the current netlist exists. The shell netlists of the dual and single
   builds are identical; the golden build's differ.
4. Unit budgets: the engine uses 7,044 LUT4 against 6,000, the cache
   controller 3,836 against 2,000 (the map moved into it after the budget was
   set) and the buffer 3,386 against 3,000.
5. Three top-level scenarios give no result on commit 555a46c: each stops
   printing and was stopped after 20 minutes (`runs/tb/top-level.md`).
   `comreset_loaded` stops at 11.3 ms and had returned other LBAs' data
   before the engine's read-slot fix, `dirty_restart` stops at the FLUSH
   CACHE EXT after a ctl50 reset with dirty frames (review row R3-2), and
   `uart` stops at the IDENTIFY after the firmware restart from the UART.
   None of the three was traced.
6. The full-length runs fail, so DR-1's streaming part, DR-8 and DR-9 have no
   passing figure. In `full_rate` each read miss costs firmware about 165 us
   against a 60 us sector, and firmware posts read extents past the engine's
   64-frame limit, which ends the tag with ABRT. In `mixed_rate` the hits
   took 0.3 ms and more. The write-back ran at 11 MB/s, 17 % of the media
   rate, so `long_write` reached only 1,024 of 65,536 sectors in the time
   run. The buffer itself starved no client in any run. The firmware's
   queued command spacing in `hits` is 164 us (median).
7. An EVICT of a mapped frame takes 516 us, and the cache runs commands in
   order, so with a backlog of copies an abort's releases could wait about
   155 us (review row R3-1).
8. Acknowledged writes can be lost after a ctl50 reset: firmware restarts
   without its list of dirty frames and READ_STATE does not return a frame's
   LBA (review row R3-2).
9. The Murphi cache model found three faults that the RTL and specification
   still carry: a failed fill retired under a reader becomes readable, an
   EVICT with a stale LBA can free a mapped frame, and overlapping
   write-backs of one LBA are excluded only by a firmware rule.
10. A read's DMA Setup goes out after a fixed number of staged frames (4 at
    reset), which is weaker than the rule that staged data and fill rate keep
    the link busy.
11. Firmware keeps the cylinder in 16 bits, so LBAs at or above 0400_0000h
    within an actuator would seek to the wrong cylinder. Writes to LBAs 0 to 2
    of actuator 0 cannot get their lead before the sector, because the
    formatter counts LBAs without wrapping round the track.
12. After a core90 reset alone there is a window of about 1 us in which an
    entry with a stale epoch could still be accepted, because the epoch
    restarts from zero. The firmware image leaves about 1.4 KiB of the core
    RAM free.
13. The smoke test on the synthesized netlist is not written, the single
    build is not simulated at the top level, and every scenario ran with
    seed 1 only. The host model's device reset also resets its own link
    layer, which a real host would not do.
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
