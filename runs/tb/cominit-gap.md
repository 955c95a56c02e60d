# COMINIT spacing in the link unit testbench

The link requests COMINIT at a fall of `phy_ready` and again after the flush.
The PHY takes `phy_send_cominit` on its 75 MHz clock, so a low of one core90
cycle (11.1 ns) between two requests can fall between two of its edges, and
the PHY then sees one request of about 720 ns. The rule is that the line stays
low for at least 32 core90 cycles (356 ns) before every COMINIT request.
Commit 9e8aa97 changed `link_oob.sv` to hold the line low that long. Its
parent b3869b2 raised the line again one cycle after a pulse when a request
was held, when the sequencer asked in the first cycles after a pulse, and when
a COMRESET ended within a cycle of cutting a pulse.

The link testbench now samples `phy_send_cominit` on tx75 and counts the
requests and their lengths there. It has three new steps and one check over
the whole run:

| Step | What it does | Passes when |
|---|---|---|
| Random falls | 12 falls of `phy_ready` from each of four printed seeds, up to 4 us after the link opens, line idle or busy, receive clock stopped 0 to 600 ns, PHY answer held back 20 us | tx75 sees exactly two requests of 26 or 27 cycles, and core90 sees at least 32 low cycles before each rise |
| Request sweep | Receive clock stopped 90 to 500 ns in 2 ns steps (206 falls), each held 3 us | The same, and the second request lands in the last pulse cycle and in each of the 32 low cycles after the pulse at least once |
| COMRESET sweep | A COMRESET of 1, 2 or 8 cycles, as `link_oob` sees it, whose last cycle is 20 to 44 cycles after a COMINIT rise (75 timings) | tx75 sees the cut request and a separate one of 26 or 27 cycles, after at least 32 low cycles |
| Whole run | Every rise of `phy_send_cominit` | At least 32 low core90 cycles before it |

Stopping the receive clock holds the rx75 side of the flush, so it moves the
sequencer's request against the first pulse without driving any signal inside
the unit. The COMRESET timing is checked against what `link_oob` sees, and a
misplaced COMRESET counts as a failure.

## Runs

Both runs used `tests/unit/sata_link/dev/run.sh` with Verilator 5.046. The old
copy was the tree's `rtl/` with `rtl/link/link_oob.sv` taken from b3869b2:

```
cp -r rtl /tmp/oob-old-rtl
git show b3869b2:rtl/link/link_oob.sv > /tmp/oob-old-rtl/link/link_oob.sv
RTL=/tmp/oob-old-rtl sh tests/unit/sata_link/dev/run.sh
sh tests/unit/sata_link/dev/run.sh
```

| Figure | b3869b2 `link_oob.sv` | 9e8aa97 |
|---|---|---|
| Random falls failed | 37 of 48 | 0 of 48 |
| Random falls seen as one merged request on tx75 | 5 | 0 |
| Request sweep points failed | 190 of 206 | 0 of 206 |
| Request sweep points seen as one merged request | 3 | 0 |
| COMRESET timings failed (1, 2, 8 cycles) | 25, 25, 25 of 25 | 0, 0, 0 of 25 |
| COMRESET timings seen as one merged request (1, 2, 8 cycles) | 4, 0, 0 | 0, 0, 0 |
| COMINIT rises in the run, with fewer than 32 low cycles | 1,154, 305 | 927, 0 |
| Checks failed, result | 323, FAIL | 0, PASS |
| Wall time with the build | 57 to 58 s | 53 to 55 s |

On the old RTL every request from 4 cycles before the end of the first pulse
to 30 cycles after it raised the line too early, with a low of one cycle for a
request during the pulse and of k + 1 cycles for a request k cycles after it.
Requests 31 or more cycles after the pulse passed. A merged request was 54
tx75 cycles long (720 ns):

```
  fall 7, line idle, 3729.811 ns late, receive clock stopped 139.766 ns: request 0 cycles after the first pulse, PHY saw 1 (54 tx75 cycles), low 747 1 core90 cycles
  COMRESET from cycle 21 for 1: PHY saw 1 (46 tx75 cycles), low 202 1 core90 cycles
  206 points: 190 failed, 3 merged into one request, 0 of the offsets -1 to 31 not reached
COMINIT spacing: 1154 rises in the run, 305 after fewer than 32 low core90 cycles
```

On 9e8aa97 the second pulse always rose after exactly 32 low cycles when the
request came during the pulse or in the 32 cycles after it:

```
  48 falls: 0 failed, 0 merged into one request; requests during the pulse 11, in its last cycle 0, in the 32 cycles after it 27, later 10
  request in the last cycle of the first pulse: 1 points, 0 failed
  request 31 cycles after the first pulse: 1 points, 0 failed
  206 points: 0 failed, 0 merged into one request, 0 of the offsets -1 to 31 not reached
COMINIT spacing: 927 rises in the run, 0 after fewer than 32 low core90 cycles
PASS
```

The seeds were 3324200765, 1185133174, 2058809092 and 206699281 on the tree.
They come from `$urandom`, so they change with `+verilator+seed+<n>` and with
anything that draws random numbers earlier in the run. A run with
`+verilator+seed+7` drew four other seeds and passed.

Commit 11fd3dd then held a COMINIT request during a COMWAKE pulse until the
pulse ends (`runs/formal/oob.md`). The testbench on 11fd3dd gave the same
figures as on 9e8aa97: 0 of 48 random falls and 0 of 206 sweep points failed,
no COMRESET timing failed, and 927 rises all followed at least 32 low cycles
(PASS, 0 checks failed).

## Notes

The step that was already in the testbench (two pulses of 32 cycles after a
fall, the second after the flush) passes on the old RTL too, because it counts
pulses on core90, where a one-cycle low still separates them. Only the new
checks fail there.

The request sweep reaches the last pulse cycle and the 31st low cycle at one
point each on the tree, because the receive clock restarts on its own grid of
6.65 ns. The step fails if a change of timing leaves one of them out. The
random falls placed no request in the last pulse cycle. A second COMRESET or
request while the line waits out its 32 low cycles and a COMWAKE pulse cut
by a COMINIT request are not exercised here (the proof in
`runs/formal/oob.md` covers every input sequence of `link_oob`). The
testbench takes the value that the line had before each tx75 edge, so it
cannot model a PHY that misses setup or hold on a changing line.
