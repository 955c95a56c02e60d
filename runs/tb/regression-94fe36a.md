# Top-level regression with the queue-pop mend

The top-level scenarios were run again on the RTL and firmware of commit
94fe36a, in which an EVENT_POP read judges the event queue empty at its
decode and the command queue shows an entry only once its word 0 has landed.
The testbench was built from the same commit in a clean export, with
Verilator 5.046:

```
make fw
make -f tests/top/top.mk -j2 tb-build build/tb/single/Vtb_top TB_BUILD=build/tb
tests/top/run.sh build/tb/dual 3 1 <SMOKE> <REGRESS with +full=1>
tests/top/run.sh build/tb/single 2 1 <SINGLE>
```

The machine was placing and routing all three builds at the same time.

| Set | Scenarios | Passed | Failed | Wall time |
|---|---|---|---|---|
| Dual, seed 1 (smoke, port and regression sets) | 33 | 31 | `comreset_loaded`, `dirty_restart` | 48 min |
| Single, seed 1 | 24 | 23 | `reset_pll_a` | 18 min |

The three failures are those of 11fd3dd (`runs/tb/regression-11fd3dd.md`),
with the same first messages and, for `comreset_loaded` and `reset_pll_a`,
the same counts and times:

```
FAIL comreset_loaded (2861 passed, 29 failed, exit 1, 1950 s)
    FAIL: no scenario step, FIS or UART byte for 100 ms while waiting for reads of every sector the write tags touched
FAIL dirty_restart (627 passed, 2 failed, exit 1, 1577 s)
    FAIL: FLUSH CACHE EXT after the restart finished within 100000 us
FAIL reset_pll_a (566 passed, 1 failed, exit 1, 53 s)
[  7431.327 us] host: NCQ error: Set Device Bits status 41h error 10h completed 00000000h
```

Every other scenario passed. No scenario of this set is built to put an
event push into the cycle of an EVENT_POP decode, so the regression shows
that the mend changes no other outcome, not that the race is gone; the unit
tests of `runs/tb/queue-pop.md` show that. The full-length runs
(`long_write`, `full_rate`, `mixed_rate`), line coverage and other seeds
were not run.
