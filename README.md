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

It runs, in order: lint of the three builds, the code model's self-test, the
unit smoke tests, the official unit testbenches, the device-model self-tests,
the crossing-check self-test, synthesis of the three builds, the pin, bank,
PLL and pad-register checks on the packed builds, and the planted-bug table
(`tests/planted_bugs.tsv`). `.ci/run` installs the packages and calls it.

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the dual, single and golden builds |
| `make fw` | Firmware images `build/fw/firmware.hex` and `golden.hex` |
| `make synth-<build>` | Synthesis to `build/synth/<build>/hdc.json` |
| `make pack-<build>` | Synthesis and nextpnr packing for the device |
| `make pnr-<build> SEED=n` | Full place and route, bitstream in `build/pnr/<build>/seed<n>/` |
| `make unit-tests`, `make unit-official` | Unit smoke tests, official unit testbenches |
| `make code-rates` | Full correction and miscorrection report of the code model |
| `make model` | The Murphi models of the link protocol and the cache pipeline |

Make `build/` a link to a folder outside the checkout before a long run, so
that the checkout stays small.

## Status

The figures below come from the runs recorded in `runs/`, made on the commits
each record names. The full-size dual figures come from the netlist of
commit 67a6e91 and the single and golden figures from commit 1707a38, both
with the unit RTL of that hour (`runs/pnr/02-dual-placers.md`,
`runs/pnr/03-all-builds.md`); the top-level smoke results and the CI run come
from commit 225d724, and the last full CI run from commit f7ec203, whose tree
the landed one keeps apart from documents and the pack rule of the Makefile
(checked on its own). This section and the known issues describe the tree as
landed in the commit that last changed this file.

| Item | State | Record |
|---|---|---|
| Specification, frozen sector format and code | Written, format frozen | `doc/specification.rst` |
| Interface and collision outcomes | Written | `doc/interface.rst` |
| Review table, DR-1 to DR-10 and later rows | Written, with the test or run of each | `doc/design_review.rst` |
| Bit-exact code model: t errors in every interleave and 304-byte bursts corrected, no word past t (17 to 20 errors, 500,000 trials each) miscorrected; miscorrection measured on reduced codes and matching the bounded-distance figure | Met | `runs/code-model/rates.md` |
| Murphi models of the link protocol and the cache pipeline, `make model` | Passing, each broken variant caught | `runs/murphi/` |
| Every unit in RTL at full width, lint clean in the three builds | Done | `doc/units/` |
| Units timed alone a third above their clocks | Met for the link, decoder, encoder, formatter, media sequencer, engine and control core; not met by the buffer (109 to 117 MHz against 120) or the cache's sdram125 side (127 against 167) | `runs/ooc/` |
| Recovery bound of the sequencer, formal | Proved under stated assumptions | `runs/formal/recovery.md` |
| Top-level testbench against the reference model | Runs end to end; several scenarios fail (known issues) | `runs/tb/top-level.md` |
| Pin and bank plan, PLLs, pad registers in IOLOGIC | Checked on every build in CI | `tools/check_pins.py`, `tools/check_iologic.py` |
| Clock crossings, routed | Every crossing synchronized and below the faster period on the routed golden, single and dual builds | `runs/pnr/03-all-builds.md` |
| Golden build timing | Every clock met on seed 1, sdram125 missed on seeds 2 to 4 | `runs/pnr/03-all-builds.md` |
| Single build timing | core90, tx75, rx75, nrz and ctl50 met; sdram125 at 97.4 MHz against 125 | `runs/pnr/03-all-builds.md` |
| Dual build timing | core90 at 61.3 MHz against 90 and sdram125 at 119.7 against 125; the other clocks met | `runs/pnr/02-dual-placers.md` |
| Planted-bug table | Every drawn fault caught (one shown equivalent) | `tests/planted_bugs.tsv` |

## Known issues

Each entry is a missed target, a failing test or a part not yet built, with
its reason. CI passes while a failing check is listed in
`tests/known_misses.txt`; the list there names the same checks.

1. The dual build misses core90 (61.3 MHz against 90) and sdram125 (119.7
   against 125), and the single build misses sdram125 (97.4). The causes are
   handshakes whose ready or grant is combinational across units (cache
   command ready, buffer grants, the engine's Data FIS ready) and 10-level
   paths in the cache's sdram125 pipeline (`runs/pnr/03-all-builds.md`,
   `tools/logic_depth.py`). The event hand-off into the register decode has
   been registered. Changes that register the buffer grants, the cache
   command ports and the engine's host-word port and split the cache's fast
   path were written but are held back (reverted in commit 30a0841, kept in
   the history) because neither CI nor place and route had run on them.
2. The golden build meets every clock on seed 1 only; seeds 2 to 4 miss
   sdram125 (116.3 to 121.4 MHz), so it does not yet meet the release rule of
   the committed seed and one other.
3. The shell is not yet locked to the same sites in the dual and single
   builds. nextpnr 0.11 would not legalise region constraints (the heap
   placer gave up, the static legaliser did not finish), so the shell is to
   be locked by site from a routed dual build; the mechanism
   (`flow/shell_lock.py`, `tools/shell_sites.py`, `tools/check_shell.py`) is
   in place, but no closed dual build exists to take the sites from. The
   shell netlists of the dual and single builds are identical; the golden
   build's differ.
4. Unit budgets: the engine uses 7,044 LUT4 against 6,000 and the cache
   controller 3,836 against 2,000 (the map moved into it after the budget
   was set). The buffer misses 120 MHz alone (108.9 to 116.5).
5. The official buffer testbench fails 3 of 13 cases on the committed buffer
   (a freed slot is allocatable two cycles late, not always the lowest free
   slot, an allocator can wait 3 cycles), from a timing change to the
   allocator.
6. Top-level scenarios: `link`, `crc`, `activate`, `collision`, `comreset`
   and `media` pass on the landed design; `abort` fails (a FLUSH CACHE EXT
   while queued reads are open gets no answer) and `reset_tx75` fails (reads
   still open at the end). Of the wider set in `runs/tb/top-level.md`, the
   firmware now ties the media position to a sector pulse, posts early
   sectors, resynchronises after a core90 reset, fails queued commands through
   the NCQ error path after a PLL_B loss, and runs READ/WRITE DMA EXT; `hits`,
   `race`, `media`, `reset_sdram125` and `dma` passed after those changes.
   `misses` and `reset_core90` still leave reads open for too long (cache
   commands take 100 to 160 us each through the register bridge, and the
   actuator misses its sectors), and the receive-clock stop gives no
   signature when the clock returns. The clock monitors no longer reset the
   link and channels on a ctl50 reset alone; the `reset_ctl50` scenario has
   not been re-run since.
7. The full-length runs (65,536-sector write, both actuators and the host at
   full rate, mixed long misses and short hits) have not been run, so DR-1's
   streaming part, DR-8 and DR-9 have no figure. Line coverage of the
   top-level testbench is 88.8% of RTL lines over 10 scenarios, below the 90%
   target, and the full coverage run has not finished; the smoke test on the
   synthesized netlist is not written.
8. The recovery bound holds with margin in every top-level recovery measured
   (engine abort within 2.1 us, signature within 12.3 us), but the cache runs
   commands in order, so with a backlog of frame copies the releases of an
   abort could wait about 155 us (review row R3-1), and an EVICT that must
   search the map can take about 1.5 ms ahead of them.
9. Acknowledged writes can be lost after a ctl50 reset: firmware restarts
   without its list of dirty frames and READ_STATE does not return a frame's
   LBA (review row R3-2).
10. The Murphi cache model found three faults that the RTL and specification
    still carry: a failed fill retired under a reader becomes readable, an
    EVICT with a stale LBA can free a mapped frame, and overlapping
    write-backs of one LBA are excluded only by a firmware rule.
11. A read's DMA Setup goes out after a fixed number of staged frames (4 at
    reset), which is weaker than the rule that staged data and fill rate keep
    the link busy.
12. Firmware keeps the cylinder in 16 bits, so LBAs at or above 0400_0000h
    within an actuator would seek to the wrong cylinder.
13. CI takes about 45 minutes (2,508 s to the build checks in the last run),
    past the twenty minutes aimed at, mainly synthesis of the three builds
    and the top-level scenarios.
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
