#!/bin/sh
# Out-of-context synthesis, placement and routing of dma_engine
set -eu

out=build/engine/ooc
seed=${1:-1}
mkdir -p "$out"

sources="rtl/common/hdc_pkg.sv rtl/engine/dma_fifo.sv rtl/engine/dma_read_context.sv
         rtl/engine/dma_write_context.sv rtl/engine/dma_transmit.sv rtl/engine/dma_engine.sv"
sources=$(echo $sources)

echo "ooc: synthesis"
yosys -q -l "$out/synth.log" -p "
  read_slang $sources --top dma_engine;
  synth_ecp5 -top dma_engine -nowidelut -json $out/dma_engine.json;
  tee -q -o $out/stat.txt stat
"
grep -E "LUT4|TRELLIS_FF|DP16KD|DPR16X4|CCU2C|MULT18" "$out/stat.txt"

echo "ooc: place and route, seed $seed, core90 at 120 MHz"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/dma_engine.json" --out-of-context \
  --placer static --freq 120 --seed "$seed" --threads 2 \
  --report "$out/report.json" -l "$out/pnr.log" -q || true
grep -E "Max frequency|Total LUT4s|Total DFFs|DP16KD:|TRELLIS_COMB" "$out/pnr.log" | tail -8
if grep -q "^ERROR" "$out/pnr.log"; then echo "ooc: failed"; exit 1; fi
echo "ooc: done"
