# Top-level line coverage

`tb-coverage` was run on the RTL and firmware of commit 58a6876, from a clean
export, with the testbench of commit b3daa19. That testbench adds the `uart`
and `oob` scenarios to the regression set. The `link_errors` scenario came
later (commit 10ed367). It was run with its own coverage build on the same
RTL, and its coverage file was merged with the others. Every RTL line keeps
its number across the two builds, because only the testbench changed.

The scenarios ran three at a time, not six, because the machine was busy.
The run was restarted once after its first five scenarios to raise the
number of processes. Their coverage files were kept, and the rest ran with
`tests/top/run.sh` and the same arguments as the target. The merge and the
summary are the target's own commands, with the coverage file of
`link_errors` added to the list:

```
verilator_coverage --write-info build/tbfull/coverage/rtl.info build/tbfull/coverage/logs/*.dat
python3 tests/top/line_coverage.py build/tbfull/coverage/rtl.info rtl
```

## Result

| Scenarios | RTL lines hit | Share |
|---|---|---|
| The 23 scenarios of the smoke and regression sets of 58a6876 | 5,770 of 6,302 | 91.6 % |
| The same, with `uart`, `oob` and `link_errors` | 5,885 of 6,302 | 93.4 % |

The target of 90 % is met. The files that gained most are below.

| File | Committed set | With the new scenarios | Scenario that reached it |
|---|---|---|---|
| `rtl/ctl/ctl_uart.sv` | 82.6 % | 98.3 % | `uart` |
| `rtl/buffer/sector_buffer.sv` | 80.4 % | 97.1 % | `uart` (access port, registers) |
| `rtl/link/link_oob.sv` | 83.1 % | 94.4 % | `oob` |
| `rtl/link/sata_tx.sv` | 80.4 % | 86.3 % | `link_errors` |
| `rtl/ctl/ctl_regs.sv` | 90.4 % | 94.0 % | `uart` |

The least covered files are now

```
  86.3 %    290 of   336  rtl/link/sata_tx.sv
  86.4 %     19 of    22  rtl/link/link_skid.sv
  87.5 %    230 of   263  rtl/ctl/ctl_core.sv
  89.7 %    382 of   426  rtl/link/sata_transport.sv
  90.1 %     91 of   101  rtl/ctl/core_regs.sv
```

`ctl_core.sv` misses the instructions and CSRs the firmware never uses
(ECALL, EBREAK, WFI, the upper counters, MSCRATCH and MTVEC reads, and
misaligned jumps). They can only be reached through firmware, which the top
level runs as it is. The lines of `sata_tx.sv` still missed are SYNC or DMAT
from the host inside a FIS, WTRM in place of EOF, the copy of a FIS longer
than 8 dwords, and the SYNC escape when a flush cuts a FIS. The SYNC of
`link_errors` reaches the device after the end of its short FIS, so it
takes the resend path and not the abort inside a FIS.

## Scenario results in the coverage run

The coverage run uses `+no_fatal`, so a failing scenario still gives its
coverage. 14 scenarios passed: `link`, `crc`, `activate`, `collision`,
`comreset`, `media`, `hits`, `race`, `stale`, `reset_sdram125`, `flush`,
`dma`, `uart` and `link_errors`. These failed, as in the earlier record where
the cause is known:

| Scenario | Checks passed, failed | First failure |
|---|---|---|
| `abort` | 257, 12 | the queued reads are not aborted by FLUSH CACHE EXT |
| `misses` | 536, 3 | NCQ error, reads then open past 60 ms |
| `comreset_loaded` | 852, 1 | NCQ error on the read-back |
| `reset_ctl50` | 318, 3 | no signature after the COMINIT that ends the reset |
| `reset_core90` | 699, 5 | reads after the reset open past 60 ms |
| `reset_pll_a` | 590, 1 | NCQ error on a read after the recovery |
| `reset_tx75` | 494, 5 | reads after the recovery open past 60 ms |
| `reset_rx75` | 240, 3 | no signature after the receive clock returned |
| `reset_nrz0`, `reset_nrz1` | 443, 1 and 325, 8 | the reads again after the clock stop |
| `dirty_restart` | 392, 4 | no signature after the ctl50 reset, so the write-back of R3-2 was not reached |
| `oob` | 1,050, 1 | no signature after PHY ready is lost |

The new `oob` scenario found that the link sends no signature after a loss
of PHY ready. The handshake ran again (COMINIT left unanswered, COMINIT
again 10 ms later, COMWAKE, PHY ready at 30,498 us), and no FIS followed in
30 ms. The interface page has the link send the signature after every
handshake. In `rtl/link/link_recovery.sv` only a detection (`trigger`) moves
`link_state` out of S_RUN, and a fall of `phy_ready` is not a detection, so
the state stays S_RUN and the signature is never queued. A COMRESET
afterwards brought the link back with a signature 6 us after PHY ready.

```
[ 20492.996 us] host: PHY ready lost
[ 20493.031 us] host: COMINIT received and left unanswered
[ 30493.411 us] host: COMINIT received
[ 30498.118 us] host: PHY ready
FAIL: signature within 30000 us
```

## New checks seen to fail

The checks of `uart` and `link_errors` were run against broken copies.
With PMREQ ignored and the resend copy disabled in a copy of
`rtl/link/sata_tx.sv`, `link_errors` failed with `no PMNAK within 1,000
dwords of PMREQ_P`, `PMNAK answered 0 of 3`, `WRITE FPDMA QUEUED unanswered
for 50000 us` and `0 FISes aborted with SYNC, 2 wanted`. With the UART
model's broken byte given a good stop bit, both new checks of
`tb_uart_model` failed. Each `uart` check compares a register with its value
from the specification, and a firmware mark in the core90 SCRATCH made two
of them fail in the first run, which is why the scenario now leaves that
register alone.

## Not run or not checked

The coverage of the single build and of the full-length scenarios was not
measured. Line coverage says nothing of toggles or branches. The regression
failures above were not traced again in this run.
