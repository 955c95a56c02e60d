#!/bin/sh
# Planted faults in copies of the cache RTL, each of which the smoke test must catch
set -u

root=$(cd "$(dirname "$0")/../../../.." && pwd)
dev=$root/tests/unit/sdram_cache/dev
work=$root/build/cache/plant
failed=0
caught=0

plant() {
  name=$1
  file=$2
  pattern=$3
  replacement=$4
  echo "plant: $name in $file"
  rm -rf "$work/$name"
  mkdir -p "$work/$name/rtl"
  cp "$root"/rtl/common/*.sv "$root"/rtl/cache/*.sv "$work/$name/rtl/"
  sed -i "s|$pattern|$replacement|" "$work/$name/rtl/$file"
  if cmp -s "$root/rtl/cache/$file" "$work/$name/rtl/$file"; then
    echo "plant: $name did not change $file"
    failed=$((failed + 1))
    return
  fi
  rtl=$work/$name/rtl
  if ! verilator --binary --timing -O2 --output-split-cfuncs 0 --output-groups 0 -Wno-fatal \
      -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_sdram_cache -Mdir "$work/$name/obj" \
      -o Vtb "$rtl/hdc_pkg.sv" "$rtl/cdc_sync.sv" "$rtl/reset_bridge.sv" "$rtl/async_fifo.sv" \
      "$rtl/sdram_pads.sv" "$rtl/sdram_ctrl.sv" "$rtl/cache_copy.sv" "$rtl/cache_pipe.sv" "$rtl/cache_front.sv" \
      "$rtl/sdram_cache.sv" "$dev/sdram_model.sv" "$dev/tb_sdram_cache.sv" > "$work/$name/build.log" 2>&1; then
    echo "plant: $name does not build"
    failed=$((failed + 1))
    return
  fi
  if "$work/$name/obj/Vtb" +seed=1 +operations=100 > "$work/$name/run.log" 2>&1; then
    echo "plant: $name NOT caught"
    failed=$((failed + 1))
  else
    echo "plant: $name caught: $(grep -m1 -E 'FAIL|sdram model' "$work/$name/run.log")"
    caught=$((caught + 1))
  fi
}

plant bypass cache_pipe.sv \
  "bypass_0 <= (fast_exec" "bypass_0 <= 1'b0 \&\& (fast_exec"
plant retired cache_pipe.sv \
  "(pins == 0) ? FRAME_FREE : FRAME_RETIRED" "FRAME_FREE"
plant activate sdram_ctrl.sv \
  "localparam int T_RCD = 3;" "localparam int T_RCD = 1;"

echo "$caught passed, $failed failed"
[ "$failed" -eq 0 ]
