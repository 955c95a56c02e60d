#!/bin/sh
# Lint the link alone
set -eu

echo "lint: sata_link"
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM tests/unit/sata_link/dev/lint.vlt \
  rtl/common/hdc_pkg.sv rtl/link/sata_pkg.sv rtl/link/link_skid.sv rtl/common/cdc_sync.sv \
  rtl/common/reset_bridge.sv rtl/common/async_fifo.sv rtl/link/sata_rx.sv rtl/link/sata_tx.sv \
  rtl/link/link_oob.sv rtl/link/link_recovery.sv rtl/link/sata_transport.sv rtl/link/sata_link.sv \
  --top-module sata_link
echo "lint: clean"
