# Link model: device backing off on an X_RDY collision

The earlier plan had the device leave DL_SendChkRdy when it received the
host's X_RDY, as the host does from HL_SendChkRdy. The link model keeps that
behaviour as the variant `DEVICE_BACKS_OFF`, and `make model` runs it as
`link_old_plan_livelock` with the collision bound raised to 4 and stray frame
content handled as the standard's idle states do (`STRICT_FRAMING = 0`), so
that the other fault of that plan does not end the search first.

## Cause

Both sides raise X_RDY in the same dword time. Each sees the other's X_RDY
and backs off to L_RcvWaitFifo, then L_RcvChkRdy. Each then sees the other's
SYNC, returns to L_IDLE and raises X_RDY again. No side ever sends R_RDY to a
side that still waits for it, so no FIS moves. The verifier stops at the fifth
back-off without a completed FIS, and `find_cycle.py` shows that the complete
state after step 8 (channels included) comes back after step 18:

```
model link_old_plan_livelock: fails as expected (X_RDY collisions repeat without a frame), 22305 states, 63997 rules fired in 0s.
find_cycle: the state after step 8 comes back after step 18, backoffs 2 to 4
  Rule "tick", s: 1 fired. link[1].rx_line=SYNC link[1].sent=SYNC link[1].state=L_IDLE
  Rule "tick", s: 0 fired. link[0].rx_line=SYNC link[0].sent=R_RDY link[0].state=L_IDLE
  Rule "transport requests a frame", s: 0 fired. link[0].state=HL_SendChkRdy
  Rule "transport requests a frame", s: 1 fired. link[1].state=DL_SendChkRdy
  Rule "tick", s: 0 fired. link[0].rx_line=X_RDY link[0].sent=X_RDY link[0].state=L_RcvWaitFifo
  Rule "tick", s: 1 fired. link[1].rx_line=X_RDY link[1].state=L_RcvWaitFifo
```

The ten rule firings between the two steps can repeat for ever, which is a
livelock that lasts until the host's command timeout. With the strict framing
of the design model the same variant stops earlier, at a second fault
(`link_old_plan_stale_r_rdy`, 1,248 states): the host's R_RDY from
L_RcvChkRdy reaches the device after both went idle and the device raised
X_RDY again, so the device sends SOF to a host in L_RcvWaitFifo and its FIS is
cut by SYNC.

## Fix

The device stays in DL_SendChkRdy and keeps sending X_RDY until it receives
R_RDY. The host backs off as the standard requires, so a collision always ends
with the device's FIS first.

| Run | Device on X_RDY | Result |
|---|---|---|
| `link_old_plan_livelock` | backs off | cycle of 10 rule firings, no FIS sent |
| `link_old_plan_stale_r_rdy` | backs off | SOF on a late R_RDY, FIS cut |
| `link` | keeps X_RDY | no error, at most 1 back-off before a FIS ends, 2,312,440 states |

Both counterexamples are in `tests/cases/protocol/` as
`link_x_rdy_collision_livelock.txt` and `link_x_rdy_collision_stale_r_rdy.txt`.
The cycle is found in one counterexample trace only. The model does not prove
that every schedule of the old plan livelocks, and a real link would leave the
cycle when the two sides' dword clocks drift apart far enough.
