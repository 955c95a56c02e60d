#!/bin/bash
# Build and run the event queue testbench
set -euo pipefail

out=build/core_regs/tb
rtl=${RTL:-rtl}
mkdir -p "$out"

echo "tb: building from $rtl"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-DECLFILENAME \
  --top-module tb_core_regs -Mdir "$out" -o tb_core_regs \
  "$rtl/common/hdc_pkg.sv" "$rtl/ctl/core_regs.sv" tests/unit/core_regs/dev/tb_core_regs.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "FAIL build"; exit 1; }

# A run that stops without its own PASS line counts as a failure.
echo "tb: running"
if "$out/tb_core_regs" +verilator+quiet "$@" | tee "$out/run.log" && grep -qx PASS "$out/run.log"; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
