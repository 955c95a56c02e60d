#!/bin/sh
# Decoder smoke test against the sector code model
set -eu

# RTL and OUT may point at a copy with a planted fault
root=$(pwd)
rtl=${RTL:-rtl}
out=${OUT:-build/decoder/dev}
mkdir -p "$out"

sources="$rtl/common/hdc_pkg.sv $rtl/common/cdc_sync.sv $rtl/common/reset_bridge.sv $rtl/common/toggle_sync.sv
         $rtl/code/gf_pkg.sv $rtl/code/rs_dec_syndrome.sv $rtl/code/rs_dec_ribm.sv $rtl/code/rs_dec_chien.sv
         $rtl/code/rs_decoder.sv"

echo "smoke: verilate"
verilator --cc --exe --build -j 2 -O2 --public-flat-rw --top-module rs_decoder -Mdir "$out/obj" -o tb_rs_decoder \
  -CFLAGS "-std=c++17 -O2 -I$root/model/code" \
  $sources tests/unit/rs_decoder/dev/tb_rs_decoder.cpp \
  "$root/model/code/sector_code.cpp" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

echo "smoke: run"
"$out/obj/tb_rs_decoder" --vectors tests/cases/code "$@"

echo "smoke: four-state reset check"
iverilog -g2012 -o "$out/tb_reset_x.vvp" -s tb_reset_x $sources tests/unit/rs_decoder/dev/tb_reset_x.sv \
  > "$out/iverilog.log" 2>&1 || { grep -v "sorry: constant selects" "$out/iverilog.log" | tail -20; exit 1; }
vvp -n "$out/tb_reset_x.vvp"
