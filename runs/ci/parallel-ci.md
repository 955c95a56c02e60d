# CI run time after running the checks side by side

The CI set ran one check after another and took 2,326 s at its last landing
(38.8 minutes), mostly the unit test builds, the top-level testbench build
and the synthesis of the three builds in series. `make ci` now starts the
synthesis of the three builds in the background at its start, runs the
simulation checks as parallel make targets (`CI_JOBS`, 8 by default) with
each target's output kept together, and waits for the synthesis only before
the netlist and build checks. Each check prints its own time.

The run below is `.ci/run` on a fresh clone of commit 550ee40 with an empty
`HOME`, on the 15-core project machine, with other simulations running.

| Step | Time |
|---|---|
| Packages, firmware | under 1 minute |
| Parallel checks (lint, code model, 7 unit smoke tests, 3 official benches, device models, crossing self-test, top-level build) | 6 minutes, the top-level build 343 s the longest |
| Top-level smoke scenarios, 8 side by side | 98 s |
| Waiting for synthesis (started at the beginning) | 3 minutes |
| Four-state netlist check, packing and build checks, planted bugs | 7 minutes |
| Whole run | 17 minutes 31 s |

```
check: top-build took 343 s
check: smoke-media took 184 s
check: smoke-sdram_cache took 158 s
ci: 27 passed, 0 failed (listed misses: )
real	17m31.329s
```

## Planted-bug runner

The runner now runs each check it needs on the unplanted tree first and
fails when one of them already fails there, because such a check cannot show
that it catches a planted fault. It was seen to fail on a clone without
synthesized netlists, where the pin check cannot run:

```
plant_bugs: FAIL: check pins fails without a planted bug (FileNotFoundError: [Errno 2] No such file or directory: 'build/synth/dual/hdc.json'), its rows cannot be judged
```

The rows then run four at a time, each in its own scratch copy.

## Not measured

The run time on a machine without other load was not measured, and the
earlier serial run on this commit was not repeated for a like-for-like
comparison.

## Runs after the clock buffers and the cache's copy engine

Each run took a fresh clone with an empty `HOME`, with `CI_JOBS=4` (6 for
the last) because the machine also carried place and route and top-level
simulations.

| Commit | Result | Time |
|---|---|---|
| 77002e6 | fail: `netlist-xcheck` did not compile, no model of the new DCCA cells | 14 minutes 48 s |
| ce7315f | pass, 27 checks | 19 minutes 17 s |
| ad8bb68 | fail: `models-test`, the SDRAM model testbench still used the sequencer's single request port, which the copy engine split in two | stopped at the first group |
| 07e0cc7 | pass, 27 checks | 18 minutes 20 s |
| ef31f58 | pass, 27 checks, with `CI_JOBS=6` | 10 minutes 29 s |

```
ci: 27 passed, 0 failed (listed misses: )
real	18m19.502s
```

The two failures were fixed by ce7315f (the X check takes the DCCA model
from the project's cell models) and 07e0cc7 (the model testbench drives the
copy port).

## Runs with the port-level mends

CI now also runs the half-period and reset crossing self-tests, the reset
crossing check on each synthesized build and the six port scenarios beside
the eight smoke scenarios. Each run took a fresh clone with an empty `HOME`
and `CI_JOBS=6`, while the machine placed and routed all three builds.

| Commit | Result | Time |
|---|---|---|
| d9e6fa0 | fail: `models-test`, Verilator's lint warning SYNCASYNCNET on the reset pairs' nets stopped the media model testbench's build | 7 minutes, stopped after the first group |
| 9aeda3d | pass, 38 checks | 19 minutes 3 s |
| aa5dcd6 | pass, 38 checks, after a host model refactor | 20 minutes 1 s |

```
ci: 38 passed, 0 failed (listed misses: )
real	19m3.381s
```

The failure was fixed in 9aeda3d, which waives that warning for the media
model testbench as the project's lint already does. The longest checks were
the top-level testbench build (384 s) and the cache smoke test (306 s).

## Runs with the COMINIT spacing

CI now also runs the proof of `link_oob` (`formal-oob`) and the port
scenario `cominit_pairs`, 40 checks in all. Each run took a fresh clone with
an empty `HOME` and `CI_JOBS=6`.

| Commit | Result | Time | Machine |
|---|---|---|---|
| 2f4afc0 | pass, 40 checks | 20 minutes 38 s | also routing four dual seeds |
| bd5e668 | pass, 40 checks, with the committed dual seed in the Makefile | 21 minutes 1 s | idle otherwise |

```
ci: 40 passed, 0 failed (listed misses: )
real	21m1.446s
```

The longest checks were the top-level testbench build (464 s) and the cache
smoke test (250 s), and `formal-oob` took about 1 minute. The run on bd5e668 is a
minute over the twenty-minute aim.

## Runs with the queue-pop tests

CI now also runs the event queue testbench (`smoke-core_regs`, 48 s), and
the cache smoke test runs the response queue testbench first (295 s in all),
41 checks. The run took a fresh clone of 07e24e1 with an empty `HOME` and
`CI_JOBS=6`, while the machine routed the dual and single builds on two to
four seeds and ran the top-level regression.

| Commit | Result | Time | Machine |
|---|---|---|---|
| 07e24e1 | pass, 41 checks | 18 minutes 27 s | also routing and running the regression |
| cf7eec8 | pass, 41 checks (same code tree, records and README added) | 22 minutes 45 s | idle otherwise |

```
ci: 41 passed, 0 failed (listed misses: )
real	22m44.608s
```

The second run was slower in every long check (top-level testbench build
684 s against 499, cache smoke test 427 s against 295, models 212 s against
115) although nothing else ran, so the spread comes from the machine, not
the tree. It is 2.7 minutes over the twenty-minute aim. The cause of the
spread was not traced.

## Runs with the ring sweep tests

CI now runs `reset_rings` in the top-level port set and the engine unit
testbench's test 16 in `smoke-dma_engine`, 42 checks. Both runs took a fresh
clone with an empty `HOME` and `CI_JOBS=6` on the current project machine,
which builds the top-level testbench in about 3 minutes against 8 to 11 on
the earlier one.

| Commit | Result | Time | Machine |
|---|---|---|---|
| 566f8c2 | pass, 41 checks (before the new tests) | 8 minutes 24 s | also running `reset_rings` on six processes |
| 9bd0287 | pass, 42 checks | 16 minutes 6 s | also building and running one testbench |

```
PASS reset_rings (2392 passed, 0 failed, 567 s)
16 passed, 0 failed
ci: 42 passed, 0 failed (listed misses: )
real	16m5.793s
```

`reset_rings` is the longest check of the run: the top-level step, 98 s
before, now lasts about as long as that one scenario.
