#!/bin/bash
# Planted bugs for the top-level checks
set -u

if [ $# -lt 2 ]; then
  echo "usage: plant.sh <work directory> <jobs>"
  exit 1
fi
work=$1
jobs=$2
mkdir -p "$work"
caught=0
missed=0

# report whether a planted bug made its check fail
verdict() {
  local name=$1
  local status=$2
  if [ "$status" -ne 0 ]; then
    echo "caught: $name"
    caught=$((caught + 1))
  else
    echo "MISSED: $name"
    missed=$((missed + 1))
  fi
}

# copy the RTL and change one line, failing when the line is not found
plant_rtl() {
  local name=$1 file=$2 from=$3 to=$4
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r rtl "$work/$name/rtl"
  if ! grep -qF "$from" "$work/$name/rtl/$file"; then
    echo "plant $name: line not found in rtl/$file"
    return 1
  fi
  python3 - "$work/$name/rtl/$file" "$from" "$to" <<'PY'
import sys
path, before, after = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(before, after, 1))
PY
}

# a device link that backs off at X_RDY as the host does
echo "plant: device link backs off on an X_RDY collision"
sed 's/line_ == X_RDY \&\& role_ == Role::host/line_ == X_RDY/' tests/top/link_layer.cpp > "$work/link_layer.cpp"
if cmp -s tests/top/link_layer.cpp "$work/link_layer.cpp"; then
  echo "plant: back-off line not found"
  exit 1
fi
g++ -std=c++17 -O2 -Itests/top -o "$work/link_loopback" "$work/link_layer.cpp" tests/top/link_loopback.cpp
timeout 600 "$work/link_loopback" > "$work/link_loopback.log" 2>&1
verdict "livelock on X_RDY, link_loopback" $?

# run one scenario on a planted copy of the RTL
run_plant() {
  local name=$1 scenario=$2
  echo "plant: $name, scenario $scenario"
  make -s -f tests/top/top.mk TB_RTL_DIR="$work/$name/rtl" TB_BUILD="$work/$name/build" \
    "$work/$name/build/dual/Vtb_top" > "$work/$name/build.log" 2>&1 || { echo "MISSED: plant $name did not build"; missed=$((missed + 1)); return; }
  tests/top/run.sh "$work/$name/build/dual" 1 1 "$scenario"
  verdict "$name, scenario $scenario" $?
}

plant_rtl good_crc link/sata_transport.sv "h2d_good <= hold_good;" "h2d_good <= 1'b1;" || exit 1
run_plant good_crc crc

plant_rtl signature link/sata_transport.sv "3'd3: signature_dword = 32'h0000_0001;" \
  "3'd3: signature_dword = 32'h0000_0000;" || exit 1
run_plant signature link

plant_rtl ring_sweep engine/dma_engine.sv "if (sweep_tag == 5'd31) sweeping <= 1'b0;" \
  "if (sweep_tag != 5'd31) sweeping <= 1'b0;" || exit 1
run_plant ring_sweep reset_rings

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
