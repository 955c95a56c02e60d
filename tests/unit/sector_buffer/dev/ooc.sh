#!/bin/sh
# Out-of-context synthesis, placement and routing of the buffer
set -eu

root=$(cd "$(dirname "$0")/../../../.." && pwd)
seed=${1:-1}
out=${OOC_OUT:-$root/build/buffer/ooc}
mkdir -p "$out"
cd "$root"

echo "ooc: synthesis"
yosys -q -l "$out/synth.log" -p "
  read_slang rtl/common/hdc_pkg.sv rtl/buffer/buffer_bank.sv rtl/buffer/sector_buffer.sv --top sector_buffer;
  synth_ecp5 -top sector_buffer -nowidelut -json $out/sector_buffer.json;
  tee -o $out/stat.txt stat"
grep -E "LUT4|TRELLIS_FF|DP16KD|DPR16X4|CCU2C" "$out/stat.txt"

echo "ooc: place and route, seed $seed"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/sector_buffer.json" --out-of-context \
  --placer static --seed "$seed" --freq 120 --threads 2 --report "$out/report_$seed.json" \
  -l "$out/pnr_$seed.log" > /dev/null 2>&1 || true
grep -E "Total LUT4s|Total DFFs|Max frequency" "$out/pnr_$seed.log" | tail -3
