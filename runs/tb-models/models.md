# Device model self-tests

The models of `tests/models` and the cell models of `tests/sim/ecp5_cells.sv` were checked with `make -f tests/models/models.mk models-test` under Verilator 5.046 (`--binary --timing -Wall`), on two cores. From a clean build folder the whole set takes about 3 minutes, almost all of it compiling. The RTL runs used the committed sequencer, pads, formatter, encoder page and UART parser.

## Result

| Target | Run | Checks | Result |
|---|---|---|---|
| models-sdram | SDRAM model alone, with one planted violation of every kind | 266 | 266 passed |
| models-sdram | Sequencer, pads and PLL_B model, 12 rows written and read | 6,147 | 6,147 passed, 0 model violations |
| models-sdram | The same, forwarded clock 2.67 ns late (must fail) | 6,147 | 6,144 failed, caught |
| models-media | Media model alone, with four planted writer faults | 42 | 42 passed |
| models-media | Formatter writing and reading through the model | 20 | 20 passed, 0 channel errors |
| models-uart | Loopback and requests to the port parser | 26 | 26 passed |
| models-uart | Host 6 % off rate (must fail) | 26 | 8 failed, caught |
| models-cells | Both PLLs, lock loss by task and by plusarg, IO cells | 22 | 22 passed |

```
sdram_model: 24 activates, 768 reads, 768 writes, 31 refreshes, 0 violations
6147 passed, 0 failed
models: sequencer with the forwarded clock 2.67 ns late, must fail
3 passed, 6144 failed
models: caught
```

## SDRAM clock phase

The sequencer run was repeated with the PLL_B CLKOS phase stepped by whole VCO periods (`-GSHIFT_CYCLES`). The model's window agrees with the specification's budget, which puts the capture 2.6 ns after the start of the window and 2.5 ns before its end at the 4.0 ns setting.

| CLKOS shift | Model violations | Words read correctly |
|---|---|---|
| 0 ns | command hold 0 ps, counted | not checked |
| 1.33 ns | command setup 1.33 ns, counted | not checked |
| 2.67 ns | 0 | 6,144 of 6,144 |
| 4.00 ns (the design's setting) | 0 | 6,144 of 6,144 |
| 5.33 ns | 0 | 6,144 of 6,144 |
| 6.67 ns | 0 | 0 of 6,144 |

## Faults found in the models

The first cell self-test failed twice. The PLL model waited half a period per edge, and each wait was rounded to a whole picosecond, so 90 periods of the 90 MHz clock took 1,000,080 ps instead of 1,000,000 ps, 80 ppm slow. The model now times every edge from the start of the output. After a lock loss, an odd count of stopped half periods restarted an output in the opposite phase, which moved CLKOS against CLKOP. Each output level is now taken from its half-period count.

| Check | Before | After |
|---|---|---|
| 90 periods of the core clock | 1,000,080 ps | 1,000,000 ps |
| CLKOS against CLKOP after a 5 us loss | phase lost | 4.0 ns kept |

The SDRAM retention limit was first written as an integer literal of 64,000,000,000 ps, which overflows 32 bits, and every refresh was reported late. It is now a real literal. The media model looked up an empty entry it had just created when a write was cut, and crashed. It now takes the old stream before it stores the new one.

A testbench process woken by a rising edge can see the values after that edge under Verilator 5.046 with `--timing`, so a handshake sampled there was taken twice. The model testbenches drive and sample the design on falling edges, and the models act on their own falling edges or away from the design's edges.

## Checks seen to fail

Besides the two planted runs in the table, a copy of `ecp5_cells.sv` with ODDRX1F driving D1 in its high phase failed the cell self-test (19 passed, 1 failed), and a copy of `media_channel.cpp` without its LBA tag check failed the media self-test (36 passed, 3 failed, before three counter checks were added). These copies were made by hand in `build/tb-models/plant` and are not part of the targets.

## Top-level testbench

`tests/top/tb_top.sv` with the whole design and these three models was elaborated with `verilator --lint-only --timing` and gave no error. It was not built or run, because its harness still calls the stand-ins' DPI functions.

## Not run or not checked

The models have not yet run inside the top-level testbench with the whole design. No netlist run used the cell models, and DP16KD and the logic cells are not modelled. The DELAYF tap of 25 ps and the sense of its DIRECTION pin are assumed and only the static setting is tested, because no unit moves its delay. Partial DQM masking of read data is not modelled, since the sequencer masks whole words. The models were not run under Icarus.
