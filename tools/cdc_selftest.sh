#!/bin/sh
# Crossing check on a clean and a broken design
set -eu

out=build/tests/cdc
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

run_case() {
  name=$1
  top=$2
  shift 2
  yosys -q -p "read_slang -v $cells $* --top $top; synth_ecp5 -top $top -json $out/$name.json"
  HDC_PNR_OUT=$out nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$name.json" \
    --out-of-context --placer static --freq 120 --post-route flow/post_route.py \
    --report "$out/$name.report.json" --log "$out/$name.log" --quiet
  mv "$out/routed.json.gz" "$out/$name.routed.json.gz"
  python3 tools/cdc_check.py "$out/$name.routed.json.gz" "$out/$name.report.json" constraints/cdc_waivers.txt
}

echo "cdc selftest: dual-clock FIFO, expected to pass"
run_case fifo async_fifo rtl/common/cdc_sync.sv rtl/common/reset_bridge.sv rtl/common/async_fifo.sv

echo "cdc selftest: raw crossing, expected to fail"
if run_case raw raw_crossing tests/cases/cdc/raw_crossing.sv; then
  echo "cdc selftest: FAIL, the raw crossing was not caught"
  exit 1
fi
echo "cdc selftest: pass, the raw crossing was caught"
