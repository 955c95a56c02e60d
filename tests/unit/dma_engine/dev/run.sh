#!/bin/sh
# Build and run the DMA engine smoke testbench
# Usage: run.sh [engine source folder], rtl/engine by default, so that a copy
# with a planted fault can be shown to fail.
set -eu

rtl=${1:-rtl/engine}
out=build/engine/tb/$(echo "$rtl" | tr '/' '_')
mkdir -p "$out"

sources="rtl/common/hdc_pkg.sv $rtl/dma_fifo.sv $rtl/dma_read_context.sv
         $rtl/dma_write_context.sv $rtl/dma_transmit.sv $rtl/dma_engine.sv"

echo "tb: building from $rtl"
verilator --cc --exe --build -j 1 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module dma_engine \
  -Mdir "$out" -o tb_dma_engine -CFLAGS "-O2 -std=c++17" \
  $sources tests/unit/dma_engine/dev/tb_dma_engine.cpp > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"; exit 1; }

echo "tb: running"
"$out/tb_dma_engine"
