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
export HDC_PNR_OUT=$out
start=$(date +%s)
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$netlist" \
  --lpf constraints/hdc.lpf --lpf constraints/clocks.lpf \
  --placer heap --router router1 --seed "$seed" \
  --pre-place flow/shell_lock.py \
  --post-route flow/post_route.py \
  --report "$out/report.json" --textcfg "$out/hdc.config" \
  --log "$out/pnr.log" --quiet || status=$?
echo "pnr: $build seed $seed finished in $(( $(date +%s) - start )) s, nextpnr status $status"

# pack whatever was routed, so a timing failure still shows the bitstream packs
if [ -s "$out/hdc.config" ]; then
  ecppack --compress "$out/hdc.config" "$out/hdc.bit"
  echo "pnr: $build seed $seed packed into $out/hdc.bit"
fi
exit $status
