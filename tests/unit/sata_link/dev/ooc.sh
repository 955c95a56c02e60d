#!/bin/sh
# Out-of-context synthesis, placement and routing of sata_link
set -eu

out=build/link/ooc
seed=${1:-1}
mkdir -p "$out"

sources="rtl/common/hdc_pkg.sv rtl/link/sata_pkg.sv rtl/link/link_skid.sv rtl/common/cdc_sync.sv rtl/common/reset_bridge.sv
         rtl/common/async_fifo.sv rtl/link/sata_rx.sv rtl/link/sata_tx.sv rtl/link/link_oob.sv
         rtl/link/link_recovery.sv rtl/link/sata_transport.sv rtl/link/sata_link.sv"
sources=$(echo $sources)

# The pad registers have no pins out of context, so they stay in the fabric.
echo "ooc: synthesis"
yosys -q -l "$out/synth.log" -p "
  read_slang $sources --top sata_link;
  synth_ecp5 -top sata_link -nowidelut -json $out/sata_link.json;
  setattr -unset syn_useioff t:TRELLIS_FF;
  write_json $out/sata_link.json;
  tee -q -o $out/stat.txt stat
"
grep -E "LUT4|TRELLIS_FF|DP16KD|DPR16X4|CCU2C|MULT18" "$out/stat.txt"

echo "ooc: place and route, seed $seed"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/sata_link.json" --out-of-context \
  --placer static --sdc tests/unit/sata_link/dev/ooc.sdc --seed "$seed" --threads 2 \
  --report "$out/report.json" -l "$out/pnr.log" -q
grep -E "Max frequency|Device utilisation|TRELLIS_COMB|TRELLIS_FF|DP16KD" "$out/pnr.log" | tail -12
echo "ooc: done"
