#!/bin/sh
# Out-of-context synthesis, placement and routing of the cache controller
set -eu

root=$(cd "$(dirname "$0")/../../../.." && pwd)
seed=${1:-1}
placer=${2:-heap}
out=$root/build/cache/ooc
dev=tests/unit/sdram_cache/dev
mkdir -p "$out"
cd "$root"

# The pads need pins, so synthesis leaves SYNTHESIS undefined (no BB, DELAYF or
# ODDRX1F), turns the data tristate into logic through the wrapper, and drops
# syn_useioff so that the pad registers stay in the fabric.
sources="rtl/common/hdc_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_bridge.sv"
sources="$sources rtl/common/async_fifo.sv rtl/cache/sdram_pads.sv rtl/cache/sdram_ctrl.sv"
sources="$sources rtl/cache/cache_copy.sv rtl/cache/cache_pipe.sv rtl/cache/cache_front.sv rtl/cache/sdram_cache.sv"
sources="$sources $dev/sdram_cache_ooc.sv"

echo "ooc: synthesis"
yosys -q -l "$out/synth.log" -p "
  read_slang -U SYNTHESIS $sources --top sdram_cache_ooc;
  hierarchy -top sdram_cache_ooc; proc; flatten; tribuf -logic;
  synth_ecp5 -top sdram_cache_ooc -nowidelut;
  setattr -unset syn_useioff;
  write_json $out/sdram_cache.json;
  tee -o $out/stat.txt stat"
grep -E "LUT4|TRELLIS_FF|DP16KD|DPR16X4|CCU2C" "$out/stat.txt"

echo "ooc: place and route, seed $seed, $placer placer"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/sdram_cache.json" --out-of-context \
  --placer "$placer" --seed "$seed" --sdc $dev/ooc.sdc --threads 2 --report "$out/report_$seed.json" \
  -l "$out/pnr_$seed.log" > /dev/null 2>&1 || true
grep -E "Total LUT4s|Total DFFs|Max frequency" "$out/pnr_$seed.log" | tail -4
