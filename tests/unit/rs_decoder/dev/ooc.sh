#!/bin/sh
# Out-of-context synthesis, placement and routing of rs_decoder
set -eu

out=build/decoder/ooc
seed=${1:-1}
mkdir -p "$out"

sources="rtl/common/hdc_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_bridge.sv rtl/common/toggle_sync.sv
         rtl/code/gf_pkg.sv rtl/code/rs_dec_syndrome.sv rtl/code/rs_dec_ribm.sv rtl/code/rs_dec_chien.sv
         rtl/code/rs_decoder.sv"
sources=$(echo $sources)

echo "ooc: synthesis"
yosys -q -l "$out/synth.log" -p "
  read_slang $sources --top rs_decoder;
  synth_ecp5 -top rs_decoder -nowidelut -json $out/rs_decoder.json;
  tee -q -o $out/stat.txt stat
"
grep -E "LUT4|TRELLIS_FF|DP16KD|DPR16X4|CCU2C|MULT18|PFUMX|L6MUX21" "$out/stat.txt"

echo "ooc: place and route, seed $seed"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/rs_decoder.json" --out-of-context \
  --placer static --sdc tests/unit/rs_decoder/dev/ooc.sdc --seed "$seed" --threads 2 \
  --report "$out/report.json" -l "$out/pnr.log"
grep -E "Max frequency|TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18" "$out/pnr.log" | tail -12
echo "ooc: done"
