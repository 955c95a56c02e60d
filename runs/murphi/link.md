# Link model run

`make model` ran `model/murphi/sata_link.m` with rumur v2025.02.02, the
verifier compiled by gcc 12.4.0 with `-O2 -mcx16` and run on 2 threads of the
shared 15-core Xeon at 2.00 GHz (load average 10 to 20 during the run).

```
model link: pass, 2312440 states, 7999043 rules fired in 59s.
```

The state is 184 bits. Both start states are explored, with and without a
COMRESET to come, so the liveness check "the link always goes quiet" also
covers every schedule in which no COMRESET can rescue a stuck link. Every
cover was hit. The least frequent were the collision itself (856 states),
the signature after COMRESET (2,835) and the host backing off (2,064).

## Broken variants

Each variant changes one rule of the model. Every one was caught, and each
counterexample is a scenario in `tests/cases/protocol/`.

The verifier stops at the first error that one of its two threads reaches,
so the state count of a failing run changes from run to run (16,912 and
22,305 in two runs of `link_old_plan_livelock`). The counts below are from
one run. The counts of passing runs are exact and repeat.

| Run | Changed rule | First error | States |
|---|---|---|---|
| `link_old_plan_livelock` | device backs off on X_RDY | X_RDY collisions repeat without a frame | 22,305 |
| `link_old_plan_stale_r_rdy` | same, strict framing | unexpected primitive before R_RDY | 1,248 |
| `link_no_flush` | transmit FIFO kept over COMRESET | first FIS after COMRESET is not the signature | 27,227 |
| `link_escape_in_wait` | transmitter may escape from L_Wait | failure reported for a delivered FIS | 20,694 |
| `link_wait_ignores_sync` | L_Wait ignores SYNC | liveness property violated | 2,310,880 |
| `link_requeue_at_tail` | failed FIS retried after the next | FIS delivered out of order | 206,118 |
| `link_ignores_crc` | receiver ignores a bad CRC | corrupt FIS delivered | 1,590 |
| `link_skip_sof` | transmitter omits SOF | unexpected primitive after R_RDY | 70 |
| `link_accept_held` | receiver stays in L_GoodCRC | FIS accepted twice | 1,637 |
| `link_r_ok_as_r_err` | R_OK read as R_ERR | failure reported for a delivered FIS | 2,535 |
| `link_bad_end_r_ok` | L_BadEnd sends R_OK | R_OK for a FIS that was not delivered | 2,236 |
| `link_resend_after_hold` | last dword sent again after HOLDA | data word lost or repeated | 60,884 |

`link_escape_in_wait` runs with up to 500 errors and also reports "FIS
delivered after its sender gave up on it". The escape from L_Wait was a real
question while the model was written, because the standard lets a transport
abort at any time. The counterexample decided it: the device never escapes
after EOF, and only COMRESET ends a wait for R_OK.

## Not checked

The error messages "frame content while idle", "frame content while sending
X_RDY", "unexpected primitive at the transmitter", "inside a frame", "after
EOF" and "while ending a frame" were never seen to fire, because no variant
breaks the matching rule. Neither were "data word of another FIS", "EOF of
another FIS" and "FIS cut short".
