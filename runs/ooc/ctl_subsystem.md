# ctl_subsystem out of context

The control core subsystem was synthesized alone and placed and routed on the
LFE5U-85F, CABGA381, speed grade 8, with the primary firmware image in its RAM
(`build/fw/firmware.hex`, which does not change the logic). The target is
67 MHz, a third above ctl50. The script is `tests/unit/ctl/dev/ooc.sh`, which
runs:

```
yosys -p "read_slang -v <cells_bb.v> rtl/common/cdc_sync.sv rtl/ctl/ctl_muldiv.sv
          rtl/ctl/ctl_core.sv rtl/ctl/ctl_ram.sv rtl/ctl/ctl_bus.sv rtl/ctl/ctl_flash.sv
          rtl/ctl/ctl_regs.sv rtl/ctl/ctl_uart.sv rtl/ctl/ctl_subsystem.sv
          -G FIRMWARE_HEX=\"build/fw/firmware.hex\" --top ctl_subsystem;
          synth_ecp5 -nowidelut -top ctl_subsystem -json ctl_subsystem.json; ..."
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json ctl_subsystem.json --out-of-context
  --placer static --sdc tests/unit/ctl/dev/ooc.sdc --seed <n> --threads 2 --report report.json
```

`ooc.sdc` holds one `create_clock` of 14.925 ns on `clk`. Tools were Yosys 0.69
with read_slang and nextpnr-ecp5 0.11.1.

## Result

| Seed | Fmax ctl50 | Target |
|---|---|---|
| 1 | 83.13 MHz | 67 MHz |
| 2 | 83.29 MHz | 67 MHz |
| 3 | 84.31 MHz | 67 MHz |

| Resource | Used | Budget |
|---|---|---|
| TRELLIS_COMB (LUTs after packing) | 3,379 | 3,500 |
| LUT4 in synthesis | 2,661 | |
| CCU2C | 272 | |
| TRELLIS_FF | 1,298 | |
| TRELLIS_DPR16X4 (register file) | 16 | |
| DP16KD | 16 | 16 |
| MULT18X18D | 4 | 4 |

The critical path of seed 1 runs from the instruction register through the
target adder and the trap decision into `mtval`:

```
Info:   clk-to-q  0.40  0.40 Source u_core.instruction_TRELLIS_FF_Q_1.Q
Info:                          Sink u_core.mtval_TRELLIS_FF_Q_26.DI
Info:      setup  0.00  12.03 Source u_core.mtval_TRELLIS_FF_Q_26.DI
Info: Max frequency for clock 'clk': 83.13 MHz (PASS at 67.00 MHz)
```

## How it got there

The first version missed the target at 66.56 MHz and used 3,798 LUTs. Its
critical path ran from the instruction register through the operand select,
the data address adder, the store protection comparator (a second carry chain)
and the trap decision into the write enable of the register file's LUT RAM.
The address checks were moved into a state of their own (ACCESS), on a
registered address, and the register file write was registered. The write
still lands before the next instruction reads its operands, so no bypass was
added. That closed timing at 83.9 MHz but left the unit at 3,817 LUTs, over
its budget.

The area came from multiplexers more than from arithmetic. Each of `mepc`,
`mcause` and `mtval` had five writers, one per trap site, so the trap was
merged into one decision per cycle. The 64-bit `mcycle` duplicated the ctl50
cycle count, so the core reads that count instead. The divider lost its
result register and two of its three negators (a negative divisor is added
rather than negated), and the multiplier takes its operands straight from the
core, which holds them. x0 reads zero from the LUT RAM's initial value instead
of through a mask. The millisecond counter became a sticky tick. Last, the
register file got a single read port, reading rs2 in an extra OPERAND state
only for instructions that have one. That halved the LUT RAM and cost about 6 %
of core cycles in the self-test program (17,863 to 19,002 cycles). The
millisecond tick was later turned back into the 32-bit MILLISECONDS count that
the specification lists, at a cost of 60 LUTs.

| Step | LUTs | FFs | Fmax |
|---|---|---|---|
| First version | 3,798 | 1,428 | 66.56 MHz (fail) |
| Address check in ACCESS, register file write registered | 3,817 | 1,494 | 83.93 MHz |
| One trap site, shared cycle count, smaller divider, x0 by initial value | 3,434 | 1,297 | 82.93 MHz |
| Millisecond tick, firmware image loaded | 3,474 | 1,267 | 83.49 MHz |
| One register file read port | 3,319 | 1,268 | 82.18 MHz |
| MILLISECONDS restored as the specification lists it | 3,379 | 1,298 | 83.13 MHz |

## Not checked

Out of context the pads are not placed, so the paths to `uart_tx` and the
flash pins and the USRMCLK route (4 ns from `flash_clock` to the pad) are
reported as asynchronous and not timed against the flash. The flash read
margin rests on sampling MISO half a flash clock after the falling edge and
has not been measured on a board. The placement here is not the shell's fixed
region, which the full build applies.
