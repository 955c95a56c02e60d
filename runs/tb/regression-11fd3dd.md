# Top-level regression with the COMINIT spacing

The top-level scenarios were run again on the RTL and firmware of commit
11fd3dd, which holds every COMINIT request until the line has been low for 32
core90 cycles and a COMINIT request until a COMWAKE pulse ends. The
testbench was built from commit 77fa9aa in a clean export, with Verilator
5.046:

```
make fw
make -f tests/top/top.mk -j2 tb-build build/tb/single/Vtb_top TB_BUILD=build/tb
tests/top/run.sh build/tb/dual 4 1 <SMOKE> <REGRESS with +full=1>
tests/top/run.sh build/tb/single 2 1 <SINGLE>
tests/top/run.sh build/tb/dual_s<n> 1 <n> cominit_pairs      # n = 2, 3, 4
```

The machine was placing and routing the dual and single builds at the same
time.

| Set | Scenarios | Passed | Failed | Wall time |
|---|---|---|---|---|
| Dual, seed 1 (smoke, port and regression sets) | 33 | 31 | `dirty_restart`, `comreset_loaded` | 37 min |
| Single, seed 1 | 24 | 23 | `reset_pll_a` | 17 min |
| Dual `cominit_pairs`, seeds 2 to 4 | 3 | 3 | none | 42 to 50 s each |

The three failures are those of c5a8188 (`runs/tb/port-defects.md`), with
the same first messages:

```
FAIL dirty_restart (627 passed, 2 failed, exit 1, 1501 s)
    FAIL: FLUSH CACHE EXT after the restart finished within 100000 us
FAIL comreset_loaded (2861 passed, 29 failed, exit 1, 1956 s)
    FAIL: no scenario step, FIS or UART byte for 100 ms while waiting for reads of every sector the write tags touched
FAIL reset_pll_a (566 passed, 1 failed, exit 1, 46 s)
[  7431.327 us] host: NCQ error: Set Device Bits status 41h error 10h completed 00000000h
```

`cominit_pairs` passed on all four seeds of the dual build (625 checks each,
two requests of 32 core90 cycles after each of the twelve falls) and on seed
1 of the single build. Every other scenario passed. The full-length runs
(`long_write`, `full_rate`, `mixed_rate`) and line coverage were not run.
