# Four-state reset check of the netlists

The check simulates the synthesized netlist of a build in Icarus Verilog 13 and fails if any board pin is unknown after the resets release. Every fabric flip-flop starts unknown, except the few registers that the RTL deliberately initialises through the configuration, so a flop that is neither reset nor loaded from known data shows up as an X on the pins it reaches. The netlist is the one that `flow/synth.sh` writes to `build/synth/<build>/hdc.json`. It is converted with `read_json` and `write_verilog -noattr` into `build/netlist/<build>/hdc_netlist.v` and never committed.

## Running it

You run the check of the dual build, as CI does, with `make netlist-xcheck` after `make synth-dual`. A release runs `make netlist-xcheck-release`, which checks all three builds with the full power-on reset, runs the cell model self-test and confirms that the planted fault is caught. Each run prints the reset releases, progress every 5 us and a final `N passed, N failed` line over the 112 pin bits, and exits non-zero on any X. `tests/netlist/run_xcheck.sh <build>` runs one build directly. `XCHECK_JSON` points it at another netlist and `XCHECK_ARGS` passes plusargs such as `+window_us=`.

CI checks only the dual build, because the single and golden builds share its shell and the dual build contains every unit. It shortens the power-on reset from 1,024 to 128 oscillator cycles (`+start_power_on_count=896`), because the full reset costs more simulated time than the window. The PLL models lock after 0.55 us, so the shortened reset still covers the lock and every reset bridge.

## Cell models

| Cell | Model | Reason |
|---|---|---|
| LUT4, CCU2C, TRELLIS_DPR16X4, TRELLIS_IO | `ecp5/cells_sim.v` of the installed yosys, read where it lies | Used as installed |
| TRELLIS_FF | `netlist_ff` in `tests/netlist/netlist_cells.v` | The yosys model loads every flop with its set or reset value at time zero, which hides a missing reset |
| DP16KD | `netlist_ebr` in the same file | The yosys model is an empty black box |
| MULT18X18D | same file, bypassed registers only | Yosys has only a black box |
| EHXPLLL, ODDRX1F, DELAYF, USRMCLK | `tests/sim/ecp5_cells.sv` | Yosys has only black boxes |

The project's models are taken one module at a time, because `tests/sim/ecp5_cells.sv` also defines TRELLIS_IO and BB, which clash with the yosys library. They do not declare GSR on ODDRX1F and take PLL_LOCK_MODE and PLL_LOCK_DELAY as strings, so `prepare_netlist.py` drops those three parameters and fails if they ever differ from the defaults that the models assume.

`prepare_netlist.py` also decides how each flop starts:

| Flops | Start | Found by |
|---|---|---|
| `power_on_count` (11 bits) and the four clock monitor dividers (16 bits) | Configuration value, zero | Net name, the count must match or the check fails |
| Write-side registers that yosys adds to a block RAM (117 to 180 per build) | Configuration value, zero | Net named only after the RAM cell and port, e.g. `ring_memory.0.0_ADA11` |
| Every other flop | X | |

Yosys relies on the configuration value of its RAM write registers. With them unknown, the first clock edge writes an unknown word at an unknown address and the whole RAM becomes X, which the self-test showed before this rule was added. EBR contents start at their INITVAL, as the configuration loads them, which is zero where the RTL gives no initial value. The read latches start unknown.

`run_cells.sh` checks these models before they are trusted. It compares `netlist_ff` with the yosys TRELLIS_FF for every reset mode, set value and clock-enable mode over 2,000 random cycles, checks the X merging under unknown enables and resets, and compares synthesized RAMs of width 1, 2, 4, 9, 18 and 36 and a `buffer_bank` (36 bits, output register, chip-select decode, synchronous clear) with their RTL over the full initial contents and 20,000 random cycles.

## Testbench

`tests/netlist/tb_xcheck.sv` drives the board clocks below and holds every other input at a constant idle level.

| Clock | Frequency | First rising edge |
|---|---|---|
| osc_clk | 25 MHz | 20 ns |
| phy_tx_clk | 75 MHz (half periods of 6.667 and 6.666 ns) | 6.667 ns |
| phy_rx_clk | 75 MHz, 2.1 ns after phy_tx_clk | 8.767 ns |
| ch0_nrz_clk | 80 MHz | 7.25 ns |
| ch1_nrz_clk | 80 MHz | 10.55 ns |

| Input | Idle level | Reason |
|---|---|---|
| phy_rx_data, phy_rx_k | 0 | The PHY passes no words from an idle line |
| phy_ready | 0 | No host is attached, so the PHY never reports ready |
| phy_comreset, phy_comwake | 0 | No out-of-band signal arrives |
| phy_rx_idle | 1 | The receive line is in electrical idle |
| uart_rx | 1 | A UART line idles high |
| ch0_nrz_rd, ch1_nrz_rd | 0 | The channels send nothing |
| ch0_sector_pulse, ch1_sector_pulse, ch0_index_pulse, ch1_index_pulse | 0 | No disc rotation is modelled |
| ch0_ready, ch1_ready | 0 | A channel held in reset by its chN_reset_n is not ready |
| ch0_fault, ch1_fault | 0 | No fault |
| ch0_ser_miso, ch1_ser_miso | 0 | The level the channel model drives when not selected |
| flash_miso | 1 | The flash output is released and pulled up on the board (assumed) |
| sd_dq | Not driven (Z) | No SDRAM model is attached |

The window opens when the last domain reset (`rst_ctl`, `rst_core`, `rst_sdram`, `rst_tx`, `rst_rx`, `rst_nrz[1:0]`, read at the ports of `u_clk_rst`) has released, and lasts 20 us in CI and 40 us at a release. All 112 output bits are sampled at both edges of each of the eight domain clocks, about 1,080 samples per microsecond. A pin fails on any X, and on Z except `sd_dq` and the configuration clock pin behind USRMCLK, which may float. The run also fails if a reset asserts again in the window, if a clock does not toggle in it, or if the resets have not released after 200 us.

## Results

The netlists were synthesized with `flow/synth.sh` from a clean export of commit 0c71197, with the firmware images in `build/fw`. The rows were run with `run_xcheck.sh` and the plusargs of the make targets, with `XCHECK_JSON` pointing at these netlists. Of the make targets, only `netlist-planted` was run as such.

| Build | Flops | Without reset | Power-on reset | Window | Samples | Passed | Failed | Compile | Simulation |
|---|---|---|---|---|---|---|---|---|---|
| dual (CI) | 30,137 | 18,131 | 128 cycles | 6.995 to 26.995 us | 21,601 | 112 | 0 | 85 s | 148 s |
| dual | 30,137 | 18,131 | 1,024 cycles | 42.834 to 82.834 us | 43,197 | 112 | 0 | 83 s | 303 s |
| single | 19,776 | 10,110 | 1,024 cycles | 42.834 to 82.834 us | 43,197 | 112 | 0 | 57 s | 238 s |
| golden | 5,715 | 966 | 1,024 cycles | 42.834 to 82.834 us | 43,197 | 112 | 0 | 17 s | 108 s |
| dual (long) | 30,137 | 18,131 | 1,024 cycles | 42.834 to 272.834 us | 248,363 | 112 | 0 | 82 s | 930 s |

Compile includes the preparation of the netlist. The runs shared the machine with other jobs and ran two at a time. The resets released in this order in every full run:

```
xcheck: rst_sdram released at 40.952 us
xcheck: rst_core released at 40.961 us
xcheck: rst_ctl released at 40.970 us
xcheck: rst_nrz[0] released at 42.570 us
xcheck: rst_nrz[1] released at 42.573 us
xcheck: rst_tx released at 42.832 us
xcheck: rst_rx released at 42.834 us
```

The long run of the dual build (`+window_us=230`) is not part of any target. It reaches the SDRAM controller's start-up sequence, 200 us after `rst_sdram` releases, and in it `sd_ras_n`, `sd_cas_n`, `sd_we_n`, `sd_dqm[3:0]` and five address bits also changed, all known. The run script was edited while this run was in progress and stopped on a syntax error after the summary, so its exit status was not used.

In every other run the same 20 pins changed in the window: `sd_clk`, `phy_reset_n`, `phy_send_cominit`, `phy_tx_k[0]` and `phy_tx_data[15:0]`. A dump of the ports of `u_ctl` and `u_bridge` in the golden build over the 40 us window showed the control core running from its EBRs, with its program counter changing 533 times and never unknown, but it made no register bus request in that time.

## Planted fault

`run_xcheck.sh dual phy_reset_n` ties off the reset of the flop that drives `phy_reset_n` in a copy of the netlist (`make netlist-planted`). The check fails on that pin alone:

```
prepare: planted fault, reset of sata_link$hdc_top.u_link/phy_reset_n_TRELLIS_FF_Q tied off
xcheck: FAIL phy_reset_n is x at 6.995 us
xcheck: FAIL phy_reset_n: 1055 samples unknown, first x at 6.995 us, last at 7.972 us
xcheck: 111 passed, 1 failed
```

The pin stays unknown until the out-of-band sequencer loads it 256 core clocks after `rst_core` releases. The same fault in the golden build of commit b927cc8, with the full reset, gave 1,061 unknown samples from 42.834 to 43.817 us.

The cell self-test was run once with a broken copy of the models, in which an unknown clock enable loads the data and a 9-bit EBR read returns the wrong half-word. It failed with `24096 passed, 72697 failed` and reported both faults. The intact models give `96793 passed, 0 failed`.

## Run time

The first runs were too slow for CI. Three changes to the flop model fixed that.

| Change | Before | After |
|---|---|---|
| Plain expressions instead of generate blocks in the flop model (Icarus elaborates generate blocks per instance, superlinearly) | single build compiled in 4 min, dual not finished after 10 min | single 33 s, dual 66 s |
| Flops sleep until an input changes instead of waking at every clock edge | golden CI run 77 s, dual CI simulation 351 s | golden 45 s, dual 93 to 148 s depending on the load |
| One event control on the clock per flop (Icarus compares every pair of event controls on a net) | dual compiled in 304 s | 62 s |

The pin and reset traces of the golden build are identical with the clock-driven and the sleeping flop model over a whole CI run.

## What is not checked

- Only the board pins are checked. Internal X is allowed wherever it does not reach a pin in the window.
- The inputs stay idle. No host, traffic, media or SDRAM data is applied, so the data paths, the channel serial ports and the firmware's unit set-up are not exercised. The firmware made no register access in the window.
- The SDRAM controller waits 200 us after reset before its first command, so its start-up sequence is outside the 40 us window. Only the long run above covered it, once, for the dual build.
- The simulation has no delays. X from metastability, glitches or timing violations is not modelled, and the PLL, DELAYF and ODDRX1F models are behavioural.
- EBR contents start known, as on the device. A read of a location that the RTL never wrote therefore gives a known value here, where RTL simulation gives X.
- The configuration-initialised registers and the RAM write registers are recognised by net name. A rename in the RTL makes the check fail on the first kind. A new yosys naming scheme for the second kind would leave those registers unknown, which errs towards failing. An RTL register that yosys merged into a RAM write register under the RAM's name would wrongly start at zero.
- CI runs the dual build with a shortened power-on reset. The single and golden builds and the full reset are checked only at a release.
- The configuration clock pin is read at the ports of the USRMCLK instance, since it is not a port of `hdc_top`.
