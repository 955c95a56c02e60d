#!/bin/sh
# Smoke test of ctl_subsystem: core self-test program, UART, bridge, flash port
set -eu

out=build/ctl/sim
mkdir -p "$out"

echo "run: core test program"
python3 tests/unit/ctl/dev/gen_core_test.py > "$out/core_test.S" 2> "$out/core_test.txt"
cat "$out/core_test.txt"
checks=$(sed -n 's/core test: \([0-9]*\) checks/\1/p' "$out/core_test.txt")
riscv64-unknown-elf-gcc -march=rv32im_zicsr_zifencei -mabi=ilp32 -nostdlib -nostartfiles \
  -Wl,-Ttext=0 -Wl,-Tdata=0x6000 -Wl,--no-relax -o "$out/core_test.elf" "$out/core_test.S"
riscv64-unknown-elf-objcopy -O binary "$out/core_test.elf" "$out/core_test.bin"
python3 fw/mkhex.py "$out/core_test.bin" "$out/core_test.hex"

echo "run: verilator build"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module tb_ctl -GFIRMWARE_HEX="\"$out/core_test.hex\"" -GEXPECTED_CHECKS="$checks" \
  --Mdir "$out/obj" -o tb_ctl \
  rtl/common/hdc_pkg.sv rtl/common/cdc_sync.sv rtl/ctl/ctl_muldiv.sv rtl/ctl/ctl_core.sv \
  rtl/ctl/ctl_ram.sv rtl/ctl/ctl_bus.sv rtl/ctl/ctl_flash.sv rtl/ctl/ctl_regs.sv rtl/ctl/ctl_uart.sv \
  rtl/ctl/ctl_subsystem.sv rtl/ctl/reg_bridge.sv rtl/ctl/core_regs.sv tests/unit/ctl/dev/tb_ctl.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

echo "run: simulation"
"$out/obj/tb_ctl"
