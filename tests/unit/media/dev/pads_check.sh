#!/bin/sh
# Check that the channel 0 pad registers land in their IOLOGIC
set -eu

root=$(cd "$(dirname "$0")/../../../.." && pwd)
here=$(cd "$(dirname "$0")" && pwd)
out=$root/build/media/pads
mkdir -p "$out"
top=${1:-$here/pads_top.sv}
formatter=${2:-$root/rtl/media/formatter.sv}

echo "pads: synthesizing the channel 0 fixture"
sources="$root/rtl/common/hdc_pkg.sv $root/rtl/common/cdc_sync.sv $root/rtl/common/reset_bridge.sv"
sources="$sources $root/rtl/common/async_fifo.sv $formatter $top"
yosys -q -l "$out/synth.log" -p "read_slang $sources --top pads_top; synth_ecp5 -top pads_top -json $out/pads.json"

echo "pads: packing with the project pin file"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/pads.json" \
  --lpf "$root/constraints/hdc.lpf" --pack-only --write "$out/packed.json" \
  --log "$out/pack.log" --quiet

python3 - "$out/packed.json" <<'PY'
import json
import sys

cells = json.load(open(sys.argv[1]))["modules"]["top"]["cells"]
placed = {name.split("$")[0] for name, cell in cells.items() if cell["type"] == "IOLOGIC"}
wanted = [f"ch0_nrz_rd[{b}]" for b in range(8)] + [f"ch0_nrz_wr[{b}]" for b in range(8)]
wanted += ["ch0_read_gate", "ch0_write_gate"]
missing = [pin for pin in wanted if pin not in placed]
print(f"pads: {len(wanted) - len(missing)} of {len(wanted)} pad registers in their IOLOGIC")
for pin in missing:
    print(f"pads:   no IOLOGIC register on {pin}")
if missing:
    print("pads: FAIL")
    sys.exit(1)
print("pads: PASS")
PY
