# Out-of-band request proof

The spacing of the COMINIT requests was proved on `link_oob` with SymbiYosys.
The harness is `formal/oob/oob_props.sv` and the script `formal/oob/run.sh`,
which runs three tasks of `formal/oob/oob.sby` into `build/link/formal-oob/`:

```
sby -f -d build/link/formal-oob/prove oob.sby prove
sby -f -d build/link/formal-oob/comwake oob.sby comwake
sby -f -d build/link/formal-oob/broken oob.sby broken
```

The harness drives every input of `link_oob` freely (`rst` after the first
cycle too, `comreset`, `comwake`, `phy_ready`, `request_cominit`) and assumes
only a reset in the first cycle. It observes the block through its ports and
`state_code`, so it needs no internal signal and runs unchanged on an older
`link_oob.sv`.

| Property, in core90 cycles | Task | Result |
|---|---|---|
| Every rise of `send_cominit` follows at least 32 low cycles since the previous pulse or the end of a reset | prove | proved |
| Every COMINIT pulse is at most 32 cycles high, and exactly 32 unless `comreset` ends it (`rst` ends it in any case) | prove | proved |
| A `request_cominit` that comes while `send_cominit` is high is followed by a new rise within 64 cycles, unless `comreset` comes first | prove | proved |
| `send_cominit` and `send_comwake` are never high together | prove | proved |
| `send_cominit` only in O_COMINIT, `send_comwake` only in O_COMWAKE, both low in O_RESET | prove | proved |
| Every COMWAKE pulse is exactly 32 cycles high unless `rst` or `comreset` ends it | comwake | fails at step 293 |
| As the first row, with 33 low cycles | broken | fails at step 291, as expected |

The 64 cycles are the worst case of a request in the first cycle of a pulse:
32 high cycles, then 32 low ones. A variant with a bound of 63 failed at step
322 (bmc3, run by hand), so the bound is exact.

## Depth and engines

The prove task is k-induction with yices (smtbmc) at depth 66, the smallest
depth that closes. A held request is visible only to the harness's own age
counter, not in `state_code`, so the induction window must reach back to the
cycle of the request, up to 64 cycles before its rise. At depths 33, 34, 40,
64 and 65 the induction step failed on the request bound, and at 33 also on
the pulse length. No helper invariant on the 20-bit timeout counter was
needed. The hypothesis already forces every pulse in the window to end within
32 cycles, which rules out the unreachable counter values that would hold a
pulse high. The basecase of 66 steps lies inside the 256-cycle PHY reset, so
the proof rests on the induction step, which starts from any state. The same
task with `abc pdr` in place of k-induction, run by hand, also proved it in
52 s.

The comwake task first used `abc pdr`, which either proves the property or
returns a real trace, and found the trace below on 9e8aa97. On 11fd3dd pdr
took 150 to 245 s to prove it, so the task now uses k-induction with yices at
depth 66 like the prove task (9 s). On the `link_oob.sv` of 9e8aa97 its
induction step fails on the COMWAKE assertion (line 91), which `run.sh`
counts as a failure. The broken task is a bounded check with `abc bmc3` to 300 steps,
because every trace first passes the 256-cycle PHY reset. An smtbmc check to
the same depth took 3 min 55 s. `run.sh` fails unless prove passes, comwake
passes and broken fails on the low-time assertion (line 77 of the harness).

## Run on 9e8aa97

`sh formal/oob/run.sh` was run on the tree at commit 9e8aa97 with Yosys 0.69
(read_slang built in), SBY 0.68, Yices 2.7.0 and the ABC 1.01 of Yosys. It
took 69 s and exited with 1, because the comwake task failed:

```
formal: prove
  engine_0 (smtbmc yices) returned pass for basecase
  engine_0 (smtbmc yices) returned pass for induction
  successful proof by k-induction.
  7 s
formal: comwake
  engine_0 (abc pdr) returned FAIL
  failed assertion oob_props._witness_.check_206 at oob_props.sv:91.64-91.106 step 293
  32 s
formal: comwake ended fail, expected pass
formal: broken
  engine_0 (abc bmc3) returned FAIL
  failed assertion oob_props._witness_.check_175 at oob_props.sv:77.42-77.78 step 291
  30 s
```

The broken trace leaves the PHY reset and raises COMINIT at step 257.
`comreset` cuts it in its first cycle and comes twice more during the low
that follows, and COMINIT rises again after exactly 32 low cycles, which the
33-cycle claim rejects.

## COMWAKE cut by a COMINIT request

In the comwake trace, the link leaves the PHY reset, sends COMINIT, sees
`comwake` rise and fall and raises `send_comwake`. `request_cominit` comes in
the first cycle of that pulse. The request branch of `link_oob` serves any
state other than O_RESET and O_COMINIT, so it clears `send_comwake` and moves
to O_COMINIT. The COMWAKE request is one cycle (11 ns) long, which the PHY
may not see at all. If the line has been low for 32 cycles, COMINIT rises at
the same edge at which COMWAKE falls. The request branch of b3869b2 does the
same, so the behaviour is older than the change under test. In the unit the
recovery sequencer asks for COMINIT once a flush ends, whatever the
out-of-band state, so a receive clock loss, a tx75 reset or the end of a
ctl50 reset shortly before a COMWAKE pulse reaches this case. No simulation
of it was run. The RTL was not changed. It must be decided whether a COMINIT
request may cut a COMWAKE pulse, and the interface or the RTL made to agree
with that, before the comwake task can pass.

## Mend and run on 11fd3dd

Commit 11fd3dd holds a COMINIT request that comes during a COMWAKE pulse
until the pulse ends, as one during a COMINIT pulse already was, so the
request branch no longer serves O_COMWAKE. The same commit stops a request
that comes in the cycle in which a held one is taken from keeping
`cominit_pending` set, because the pulse that follows serves it. `run.sh`
then passed all three tasks, while the machine also ran twelve
place-and-route jobs:

```
formal: prove
  successful proof by k-induction.
  DONE (PASS, rc=0)
  10 s
formal: comwake
  engine_0 (abc pdr) returned PASS
  DONE (PASS, rc=0)
  150 s
formal: broken
  failed assertion oob_props._witness_.check_176 at oob_props.sv:77.42-77.78 step 291
  DONE (FAIL, rc=2)
  34 s
formal: all tasks as expected
```

With the comwake task on k-induction, `run.sh` took 55 s on 11fd3dd (prove
7 s, comwake 9 s, broken 38 s), and CI runs it as `formal-oob`.

## The old link_oob.sv

The prove task was run once by hand on a copy of the tree whose
`rtl/link/link_oob.sv` came from b3869b2. The basecase passed and the
induction step failed on the low-time assertion, so the run ended undecided
(`DONE (UNKNOWN, rc=4)`, 4.5 s), which `run.sh` counts as a failure. A
bounded check with `abc bmc3` to 300 steps on the same copy found a real
trace in 10 s:

```
summary: engine_0 (smtbmc yices) returned FAIL for induction
summary:   failed assertion oob_props._witness_.check_159 at oob_props.sv:77.42-77.78
DONE (UNKNOWN, rc=4)
summary:   failed assertion oob_props._witness_.check_159 at oob_props.sv:77.42-77.78 step 260
```

After the PHY reset the first COMINIT rises at step 257, `comreset` is high
in its first cycle, the line is low for one cycle in O_WAIT_COMRESET_END, and
COMINIT rises again at step 259, one cycle after it fell.

## Not covered

The proof is on `link_oob` alone with free inputs. The synchronizers in front
of it, the sequencer's request timing and the PHY's sampling are outside it.
Those are exercised in the link testbench (`runs/tb/cominit-gap.md`). A
request that comes while the line is low, before a pulse, is served by the
pulse that follows it, and no property checks that it is served at all.
Requests in O_RESET are dropped by design and not checked either. No cover
task was run. The properties assume nothing beyond the first reset, and the
traces of the broken task, the comwake task and the bound of 63 show that
rises after a cut, COMWAKE pulses and requests held during a pulse are all
reached.
