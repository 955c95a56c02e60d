# COMINIT requests after falls of PHY ready

After a fall of `phy_ready` the link requests COMINIT at once and again when
its FIFOs are flushed. The PHY takes `phy_send_cominit` at each rising edge of
its 75 MHz clock, so it counts two requests only if it samples the line low
between them. Each request is 32 core90 cycles long, and the line must stay
low for at least as long between two requests.

The top-level scenario `cominit_pairs` checks this as the PHY sees it. It
drops `phy_ready` twelve times on an idle line at moments drawn from the
seed, holds the line down for 200 us while the host's PHY logs the requests
on the 75 MHz reference, brings it back with COMWAKE and waits for the
signature. It also counts the requests in core90 cycles at the pin. The
scenario ran on the dual build of the RTL of commit 9e8aa97 and on a scratch
copy of the same tree with `rtl/link/link_oob.sv` from b3869b2, four seeds
each, with the testbench of this change in both:

```
make fw
make -f tests/top/top.mk tb-build TB_BUILD=build/tb
tests/top/run.sh build/tb/dual 1 <seed> cominit_pairs
```

## Results

| Seed | b3869b2: falls with one merged request | b3869b2: falls with two requests, low between | b3869b2: failed checks | 9e8aa97: falls with two requests | 9e8aa97: failed checks |
|---|---|---|---|---|---|
| 1 | 2 of 12 | 10, 13.3 ns | 26 | 12 of 12 | 0 of 625 |
| 2 | 1 of 12 | 11, 13.3 ns | 25 | 12 of 12 | 0 of 625 |
| 3 | 3 of 12 | 9, 13.3 ns | 27 | 12 of 12 | 0 of 625 |
| 4 | 4 of 12 | 8, 13.3 ns | 28 | 12 of 12 | 0 of 625 |

On b3869b2 every fall gave two pulses of 32 core90 cycles with one cycle low
between them. The PHY saw that low as one sample (13.3 ns) or missed it and
saw one request of 720 ns:

```
fall 1 at 2086.073 us: PHY saw 1 requests (720.0 ns from 2086.124 us), -1.0 ns low between; core90 cycles 32 high after 183776 low, 32 high after 1 low
FAIL: fall 1: PHY saw exactly two COMINIT requests while the line was down, 1 seen
FAIL: fall 2: line seen low 13.3 ns between the requests, 32 core90 cycles within a PHY period
```

On 9e8aa97 all 48 falls gave two requests of 346.7 or 360.0 ns as sampled,
346.7 or 360.0 ns apart, and 32 cycles high with exactly 32 cycles low before
the second at core90:

```
fall 1 at 2086.073 us: PHY saw 2 requests (360.0 ns from 2086.124 us, 360.0 ns from 2086.831 us), 346.7 ns low between; core90 cycles 32 high after 183776 low, 32 high after 32 low
```

The first request started 27 to 53 ns after the fall and the second 747 to
760 ns after it. The signature was seen within 4 to 10 us of the line coming
back (the scenario polls every 2 us). The fall moments are the same on both
trees for a given seed, because the runs are identical up to the first fall.

One run takes about 6 ms of simulated time, 2 ms of it the firmware's
start-up, and 49 to 61 s of wall time on one core. The scenario is therefore
in the port set (`PORTS` in `tests/top/top.mk`), which CI runs.

## Checks seen to fail

| Check | Input that failed it |
|---|---|
| Exactly two requests while the line is down | b3869b2 (merged requests), `+hold_ns=500` |
| No request after the line comes back | `+hold_ns=500`, where the second request comes after COMWAKE (24 failed checks) |
| Request length within a 75 MHz period of 32 cycles | b3869b2 (720 ns), scratch copy with `REQUEST_CYCLES` and `LOW_CYCLES` at 31 (333.4 ns) |
| Sampled low between the requests | b3869b2 (13.3 ns), the same scratch copy (333.4 ns) |
| 32 cycles high at core90 | the same scratch copy (31 cycles, 43 failed checks) |
| 32 or more cycles low at core90 | b3869b2 (1 cycle), the same scratch copy (31 cycles) |

## Regression

The smoke and port scenarios of the dual build (15 with `cominit_pairs`)
passed on 9e8aa97 with seed 1, two at a time, in 10 minutes. The link
loopback and drive model self-tests passed.

## Run on 11fd3dd

Commit 11fd3dd also holds a COMINIT request until a COMWAKE pulse ends. With
the testbench of 77fa9aa the scenario passed on the dual build on seeds 1 to
4 (625 checks each, 38 to 50 s) and on seed 1 of the single build, which now
has it in its list (`runs/tb/regression-11fd3dd.md`).

## Not run or not checked

- The line is idle at every fall. On all 48 falls of 9e8aa97 the flush ended
  during the first request, so the second request always waited for the
  32-cycle low. A fall during traffic, where the flush can end later, is not
  run at the top level.
- "At once" has no figure in the interface, so the delay of the first
  request is reported and not checked.
- The falls of `phy_ready` come on edges of the 75 MHz reference, as from a
  real PHY. Their phase against core90 varies only through the drift between
  the two clocks.
- The single build ran the scenario on seed 1 only.
- The older step of the link unit testbench checks two pulses of 32 cycles
  after a fall but not the low between them. The new steps of that testbench
  do (`runs/tb/cominit-gap.md`).
