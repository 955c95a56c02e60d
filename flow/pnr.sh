#!/bin/sh
# Place and route of one build
set -eu

build=$1
seed=${2:-1}
mode=${3:-full}
netlist=build/synth/$build/hdc.json
out=build/pnr/$build/seed$seed
mkdir -p "$out"

if [ ! -s "$netlist" ]; then
  echo "pnr: no netlist $netlist" >&2
  exit 2
fi

# pack only, for CI
if [ "$mode" = pack ]; then
  echo "pnr: packing $build"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$netlist" \
    --lpf constraints/hdc.lpf --lpf constraints/clocks.lpf \
    --pack-only --log "$out/pack.log" --write "$out/packed.json" --quiet
  echo "pnr: $build packed"
  exit 0
fi

echo "pnr: $build seed $seed, log $out/pnr.log"
start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$netlist" \
  --lpf constraints/hdc.lpf --lpf constraints/clocks.lpf \
  --placer static --seed "$seed" \
  --post-route flow/post_route.py \
  --report "$out/report.json" --textcfg "$out/hdc.config" \
  --log "$out/pnr.log" --quiet
echo "pnr: $build seed $seed routed in $(( $(date +%s) - start )) s"

ecppack --compress "$out/hdc.config" "$out/hdc.bit"
echo "pnr: $build seed $seed packed into $out/hdc.bit"
