#!/bin/sh
# Half-period capture check on a direct and a broken capture
set -eu

out=build/tests/half_cycle
mkdir -p "$out"

run_case() {
  name=$1
  shift
  yosys -q -p "read_slang $* tests/cases/half_cycle/capture.sv --top capture; synth_ecp5 -top capture -json $out/$name.json"
  HDC_PNR_OUT=$out nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$name.json" \
    --lpf tests/cases/half_cycle/capture.lpf --post-route flow/post_route.py \
    --log "$out/$name.log" --quiet
  mv "$out/routed.json.gz" "$out/$name.routed.json.gz"
  python3 tools/check_half_cycle.py "$out/$name.routed.json.gz" golden
}

echo "half-cycle selftest: direct capture, expected to pass"
run_case direct

echo "half-cycle selftest: logic between the pad register and its flop, expected to fail"
if run_case logic_between -D LOGIC_BETWEEN; then
  echo "half-cycle selftest: FAIL, the logic between was not caught"
  exit 1
fi
echo "half-cycle selftest: pass, the logic between was caught"
