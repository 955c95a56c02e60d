#!/bin/sh
# Planted faults in copies of the cache RTL, each of which the smoke test must catch
set -u

root=$(cd "$(dirname "$0")/../../../.." && pwd)
dev=$root/tests/unit/sdram_cache/dev
work=$root/build/cache/plant
failed=0
caught=0

# plant names on the command line run those alone
only=" $* "

plant() {
  name=$1
  file=$2
  pattern=$3
  replacement=$4
  [ "$only" = "  " ] || case $only in *" $name "*) ;; *) return ;; esac
  echo "plant: $name in $file"
  rm -rf "$work/$name"
  mkdir -p "$work/$name/rtl"
  cp "$root"/rtl/common/*.sv "$root"/rtl/cache/*.sv "$work/$name/rtl/"
  sed -i "s#$pattern#$replacement#" "$work/$name/rtl/$file"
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
  "same_0 <= {2{fast_select}}" "same_0 <= {2{1'b0}}"
plant retired cache_pipe.sv \
  "unpinned ? FRAME_FREE : FRAME_RETIRED" "FRAME_FREE"
plant copy_query cache_pipe.sv \
  "if (!candidate_free || query_busy) begin" "if (!candidate_free) begin"
plant evict_lba cache_pipe.sv \
  "op_lba <= side_lba;" "op_lba <= op_lba;"
plant failed_fill cache_pipe.sv \
  "unpinned ? FRAME_FREE : FRAME_ERROR" "unpinned ? FRAME_FREE : FRAME_RETIRED"
plant held cache_pipe.sv \
  "if (found_this && !found_held) begin" "if (found_this) begin"
plant stage_answer cache_front.sv \
  "(~is_stage | ~good | staged | is_local)" "(~is_stage | ~good | is_local)"
plant refresh sdram_ctrl.sv \
  "localparam int T_RFC = 8;" "localparam int T_RFC = 4;"
plant map_first sdram_ctrl.sv \
  "refresh_urgent || map_waiting)" "refresh_urgent)"

echo "$caught passed, $failed failed"
[ $((caught + failed)) -gt 0 ] || { echo "plant: no plant matched"; exit 1; }
[ "$failed" -eq 0 ]
