#!/bin/sh
# Check that the PHY word registers pack into the IOLOGIC
set -eu

out=build/link/iologic
rtl=${RTL:-rtl}
mkdir -p "$out"

sources="$rtl/common/hdc_pkg.sv $rtl/link/sata_pkg.sv $rtl/link/link_skid.sv $rtl/common/cdc_sync.sv
         $rtl/common/reset_bridge.sv $rtl/common/async_fifo.sv $rtl/link/sata_rx.sv $rtl/link/sata_tx.sv
         $rtl/link/link_oob.sv $rtl/link/link_recovery.sv $rtl/link/sata_transport.sv $rtl/link/sata_link.sv"
sources=$(echo $sources)

echo "iologic: synthesis with the unit's ports as pins"
yosys -q -l "$out/synth.log" -p "read_slang $sources --top sata_link; synth_ecp5 -top sata_link -json $out/sata_link.json"

# keep only the PHY pins of the board's pin file
grep -E '"phy_(rx|tx)_(data|k)' constraints/hdc.lpf > "$out/phy.lpf"

# The unit's other ports are not board pins, so they stay unconstrained in this
# packing check only.
echo "iologic: packing"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/sata_link.json" --lpf "$out/phy.lpf" \
  --lpf-allow-unconstrained --pack-only --write "$out/packed.json" -l "$out/pack.log" -q 2> "$out/pack.err"

python3 - "$out/packed.json" <<'PY'
import json, sys
cells = json.load(open(sys.argv[1]))["modules"]["top"]["cells"]
inputs, outputs = set(), set()
for name, cell in cells.items():
    if cell["type"] != "IOLOGIC":
        continue
    port = name.split("$")[0]
    if cell["parameters"].get("FF.INREGMODE") == "FF":
        inputs.add(port)
    if cell["parameters"].get("OUTREG.OUTREGMODE") == "FF":
        outputs.add(port)
want_in = {"phy_rx_data[%d]" % i for i in range(16)} | {"phy_rx_k[0]", "phy_rx_k[1]"}
want_out = {"phy_tx_data[%d]" % i for i in range(16)} | {"phy_tx_k[0]"}
print("iologic: %d input and %d output registers in the IOLOGIC" % (len(inputs), len(outputs)))
missing = sorted((want_in - inputs) | (want_out - outputs))
if missing:
    print("iologic: not packed:", " ".join(missing))
    sys.exit(1)
print("iologic: every PHY word register is in the IOLOGIC (phy_tx_k[1] is a constant zero)")
PY
