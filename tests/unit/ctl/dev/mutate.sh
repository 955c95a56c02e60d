#!/bin/sh
# Plants one bug at a time in a copy of the control core and checks that the
# smoke test fails on each; run.sh must have built the core test program.
set -eu

out=build/ctl/mutants
mkdir -p "$out"
checks=$(sed -n 's/core test: \([0-9]*\) checks/\1/p' build/ctl/sim/core_test.txt)
if [ -z "$checks" ] || [ ! -f build/ctl/sim/core_test.hex ]; then
  echo "mutate: run tests/unit/ctl/dev/run.sh first" >&2
  exit 1
fi

# name ~ file ~ text ~ replacement
mutants='mulhsu-sign~rtl/ctl/ctl_muldiv.sv~operation[1:0] == 2'"'"'b01 || operation[1:0] == 2'"'"'b00;~operation[1:0] != 2'"'"'b11;
divide-by-zero~rtl/ctl/ctl_muldiv.sv~&& divisor != 32'"'"'d0;~;
branch-unsigned~rtl/ctl/ctl_core.sv~3'"'"'d6: branch_taken = less_unsigned;~3'"'"'d6: branch_taken = less_signed;
store-protect~rtl/ctl/ctl_core.sv~if (!(opcode == OP_STORE && data_protected)) access = ACCESS_RAM;~access = ACCESS_RAM;
uart-byte-order~rtl/ctl/ctl_uart.sv~bus_addr <= {rx_byte, bus_addr[31:8]};~bus_addr <= {bus_addr[23:0], rx_byte};
bus-discard~rtl/ctl/ctl_bus.sv~if (state != BUS_IDLE && master_reset[owner]) discard <= 1'"'"'b1;~if (1'"'"'b0) discard <= 1'"'"'b1;'

missed=0
echo "$mutants" | while IFS='~' read -r name file text replacement; do
  dir="$out/$name"
  rm -rf "$dir"
  mkdir -p "$dir/rtl/ctl" "$dir/rtl/common"
  cp rtl/ctl/*.sv "$dir/rtl/ctl/"
  cp rtl/common/hdc_pkg.sv rtl/common/cdc_sync.sv "$dir/rtl/common/"
  python3 - "$dir/$file" "$text" "$replacement" <<'PY'
import sys
path, text, replacement = sys.argv[1:4]
source = open(path).read()
if source.count(text) != 1:
    sys.exit(f"mutate: '{text}' found {source.count(text)} times in {path}")
open(path, "w").write(source.replace(text, replacement))
PY
  sources="$dir/rtl/common/hdc_pkg.sv $dir/rtl/common/cdc_sync.sv $dir/rtl/ctl/ctl_muldiv.sv
           $dir/rtl/ctl/ctl_core.sv $dir/rtl/ctl/ctl_ram.sv $dir/rtl/ctl/ctl_bus.sv
           $dir/rtl/ctl/ctl_flash.sv $dir/rtl/ctl/ctl_regs.sv $dir/rtl/ctl/ctl_uart.sv
           $dir/rtl/ctl/ctl_subsystem.sv $dir/rtl/ctl/reg_bridge.sv $dir/rtl/ctl/core_regs.sv
           tests/unit/ctl/dev/tb_ctl.sv"
  verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    --top-module tb_ctl --Mdir "$dir/obj" -o tb_ctl -GMODE='"core"' \
    -GFIRMWARE_HEX='"build/ctl/sim/core_test.hex"' -GEXPECTED_CHECKS="$checks" \
    $(echo $sources) > "$dir/build.log" 2>&1 || { echo "mutate: $name does not build"; exit 1; }
  if "$dir/obj/tb_ctl" > "$dir/sim.log" 2>&1; then
    echo "mutate: $name MISSED"
    echo missed >> "$out/missed"
  else
    echo "mutate: $name caught: $(grep -m1 FAIL "$dir/sim.log")"
  fi
done

if [ -f "$out/missed" ]; then
  rm -f "$out/missed"
  exit 1
fi
echo "mutate: every planted bug caught"
