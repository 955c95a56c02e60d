#!/bin/sh
# Reset crossing check on a clean and a broken hand-off
set -eu

out=build/tests/rdc
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

synth_case() {
  name=$1
  observer_reset=$2
  yosys -q -p "read_slang -v $cells rtl/common/reset_bridge.sv tests/cases/rdc/rdc_pair.sv \
    -G OBSERVER_RESET=$observer_reset --top rdc_pair; synth_ecp5 -top rdc_pair -json $out/$name.json"
}

echo "rdc selftest: observer reset with the page reset, expected to pass"
synth_case good 1
if ! python3 tools/rdc_check.py "$out/good.json" "$out/good.txt"; then
  echo "rdc selftest: FAIL, the clean hand-off was reported"
  exit 1
fi

echo "rdc selftest: observer reset by its domain alone, expected to fail"
synth_case bad 0
if python3 tools/rdc_check.py "$out/bad.json" "$out/bad.txt"; then
  echo "rdc selftest: FAIL, the broken hand-off was not caught"
  exit 1
fi
if ! grep -q -- "page_rst -> (top) in clk_b: 1 bits (taken) reset by rst_b, through page_ready; asserted without them by stopped" "$out/bad.txt"; then
  echo "rdc selftest: FAIL, the report does not name the observer taken"
  cat "$out/bad.txt"
  exit 1
fi

echo "rdc selftest: missing netlist, expected to fail"
if python3 tools/rdc_check.py "$out/absent.json"; then
  echo "rdc selftest: FAIL, a missing netlist passed"
  exit 1
fi

echo "rdc selftest: PASS"
