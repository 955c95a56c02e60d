#!/bin/sh
# Planted faults in copies of the buffer RTL, each of which the smoke test must catch
set -u

root=$(cd "$(dirname "$0")/../../../.." && pwd)
dev=$root/tests/unit/sector_buffer/dev
work=${PLANT_WORK:-$root/build/buffer/plant}
failed=0
caught=0

plant() {
  name=$1
  pattern=$2
  replacement=$3
  echo "plant: $name"
  rm -rf "$work/$name"
  mkdir -p "$work/$name/rtl"
  cp "$root/rtl/common/hdc_pkg.sv" "$root"/rtl/buffer/*.sv "$work/$name/rtl/"
  sed -i "s|$pattern|$replacement|" "$work/$name/rtl/sector_buffer.sv"
  if cmp -s "$root/rtl/buffer/sector_buffer.sv" "$work/$name/rtl/sector_buffer.sv"; then
    echo "plant: $name did not change the source"
    failed=$((failed + 1))
    return
  fi
  rtl=$work/$name/rtl
  if ! verilator --binary --timing -O2 --output-split-cfuncs 0 --output-groups 0 -Wno-fatal \
      -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_sector_buffer -Mdir "$work/$name/obj" \
      -o Vtb "$rtl/hdc_pkg.sv" "$rtl/buffer_bank.sv" "$rtl/sector_buffer.sv" \
      "$dev/tb_sector_buffer.sv" > "$work/$name/build.log" 2>&1; then
    echo "plant: $name does not build"
    failed=$((failed + 1))
    return
  fi
  if "$work/$name/obj/Vtb" +seed=1 +cycles=5000 > "$work/$name/run.log" 2>&1; then
    echo "plant: $name NOT caught"
    failed=$((failed + 1))
  else
    echo "plant: $name caught: $(grep -m1 -E 'FAIL' "$work/$name/run.log")"
    caught=$((caught + 1))
  fi
}

plant side_record "(bank_word \| rb_side_data)" "(bank_word)"
plant quota "? ENGINE_SLOT_QUOTA :" "? ENGINE_SLOT_QUOTA + 1 :"
plant patience "localparam int ACCESS_PATIENCE = 8;" "localparam int ACCESS_PATIENCE = 15;"
plant alloc_granted_left_out "alloc_eligible\[i\] = alloc_req\[i\] \&\& under" \
  "alloc_eligible[i] = alloc_req[i] \&\& !alloc_shown[i] \&\& under"
plant alloc_dropped_taken "free_next = alloc_taken ? free_lowest : free_kept_lowest;" "free_next = free_lowest;"
plant alloc_reset_order "alloc_last <= alloc_decide ? alloc_next_pick : 2'd2;" "alloc_last <= 2'd2;"

echo "$caught passed, $failed failed"
[ "$failed" -eq 0 ]
