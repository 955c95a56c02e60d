#!/bin/sh
# Build and run the link smoke testbench
set -eu

out=build/link/tb
rtl=${RTL:-rtl}
mkdir -p "$out"

echo "tb: building from $rtl"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-DECLFILENAME \
  --top-module tb_sata_link -Mdir "$out" -o tb_sata_link \
  $rtl/common/hdc_pkg.sv $rtl/link/sata_pkg.sv $rtl/link/link_skid.sv $rtl/common/cdc_sync.sv \
  $rtl/common/reset_bridge.sv $rtl/common/async_fifo.sv $rtl/link/sata_rx.sv $rtl/link/sata_tx.sv \
  $rtl/link/link_oob.sv $rtl/link/link_recovery.sv $rtl/link/sata_transport.sv $rtl/link/sata_link.sv \
  tests/unit/sata_link/dev/tb_sata_link.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

echo "tb: running"
"$out/tb_sata_link" "$@"
