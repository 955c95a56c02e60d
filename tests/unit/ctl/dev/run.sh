#!/bin/sh
# Smoke test of ctl_subsystem: core self-test program, UART, bridge, flash
# port, then the firmware's start-up on the same subsystem
set -eu

out=build/ctl/sim
mkdir -p "$out"
sources="rtl/common/hdc_pkg.sv rtl/common/cdc_sync.sv rtl/ctl/ctl_muldiv.sv rtl/ctl/ctl_core.sv
         rtl/ctl/ctl_ram.sv rtl/ctl/ctl_bus.sv rtl/ctl/ctl_flash.sv rtl/ctl/ctl_regs.sv
         rtl/ctl/ctl_uart.sv rtl/ctl/ctl_subsystem.sv rtl/ctl/reg_bridge.sv rtl/ctl/core_regs.sv
         tests/unit/ctl/dev/tb_ctl.sv"
sources=$(echo $sources)

echo "run: core test program"
python3 tests/unit/ctl/dev/gen_core_test.py > "$out/core_test.S" 2> "$out/core_test.txt"
cat "$out/core_test.txt"
checks=$(sed -n 's/core test: \([0-9]*\) checks/\1/p' "$out/core_test.txt")
riscv64-unknown-elf-gcc -march=rv32im_zicsr_zifencei -mabi=ilp32 -nostdlib -nostartfiles \
  -Wl,-Ttext=0 -Wl,-Tdata=0x6000 -Wl,--no-relax -o "$out/core_test.elf" "$out/core_test.S"
riscv64-unknown-elf-objcopy -O binary "$out/core_test.elf" "$out/core_test.bin"
python3 fw/mkhex.py "$out/core_test.bin" "$out/core_test.hex"

echo "run: firmware pages on the host"
gcc -O2 -Wall -Wextra -Werror -Ifw/include -o "$out/fw_host_test" tests/unit/ctl/dev/fw_host_test.c \
  fw/src/identify.c
"$out/fw_host_test" > "$out/fw_host_test.log" || { cat "$out/fw_host_test.log"; exit 1; }
tail -1 "$out/fw_host_test.log"

# The planted-bug runs of the core RTL skip the host model and the firmware
# simulation, which test firmware, not RTL (CTL_RTL_ONLY=1).
if [ "${CTL_RTL_ONLY:-0}" != 1 ]; then
echo "run: firmware against the register model on the host"
gcc -O1 -g -Wall -Wextra -Werror -DHOST_TEST -Ifw/include -o "$out/fw_model_test" \
  tests/unit/ctl/dev/fw_model_test.c fw/src/events.c fw/src/host.c fw/src/queue.c fw/src/cache.c \
  fw/src/media.c fw/src/identify.c fw/src/flash.c
"$out/fw_model_test" > "$out/fw_model_test.log" || { grep FAIL "$out/fw_model_test.log"; exit 1; }
tail -1 "$out/fw_model_test.log"
gcc -O1 -g -Wall -Wextra -Werror -DHOST_TEST -DGOLDEN -Ifw/include -o "$out/fw_model_golden" \
  tests/unit/ctl/dev/fw_model_test.c fw/src/events.c fw/src/host.c fw/src/queue.c fw/src/cache.c \
  fw/src/media.c fw/src/identify.c fw/src/flash.c
"$out/fw_model_golden" > "$out/fw_model_golden.log" || { grep FAIL "$out/fw_model_golden.log"; exit 1; }
echo "golden image: $(tail -1 "$out/fw_model_golden.log")"
fi

echo "run: firmware"
make -s -f fw/fw.mk fw FW_BUILD="$out/fw"
symbol() {
  printf '%d' "0x$(riscv64-unknown-elf-nm "$out/fw/firmware.elf" | awk -v name="$1" '$3 == name {print $1}')"
}
protect=$(symbol __protect_end)
faults=$(symbol bus_faults)

build() {
  name=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    --top-module tb_ctl --Mdir "$out/obj_$name" -o tb_ctl "$@" $sources > "$out/build_$name.log" 2>&1 ||
    { tail -30 "$out/build_$name.log"; exit 1; }
}

echo "run: verilator build, core test"
build core -GMODE='"core"' -GFIRMWARE_HEX="\"$out/core_test.hex\"" -GEXPECTED_CHECKS="$checks"
echo "run: verilator build, firmware"
build firmware -GMODE='"firmware"' -GFIRMWARE_HEX="\"$out/fw/firmware.hex\"" \
  -GPROTECT_END="$protect" -GBUS_FAULTS_ADDRESS="$faults"

status=0
echo "run: simulation, core test"
"$out/obj_core/tb_ctl" || status=1
if [ "${CTL_RTL_ONLY:-0}" != 1 ]; then
  echo "run: simulation, firmware"
  "$out/obj_firmware/tb_ctl" || status=1
fi
exit $status
