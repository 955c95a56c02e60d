#!/bin/sh
# Out-of-context synthesis and place and route of one media unit
set -eu

unit=$1
placer=${2:-static}
seed=${3:-1}
root=$(cd "$(dirname "$0")/../../../.." && pwd)
out=$root/build/media/ooc/$unit
mkdir -p "$out"

common="$root/rtl/common/hdc_pkg.sv $root/rtl/common/cdc_sync.sv $root/rtl/common/reset_bridge.sv \
  $root/rtl/common/toggle_sync.sv $root/rtl/common/async_fifo.sv"

case "$unit" in
  rs_encoder)
    files="$common $root/rtl/code/rs_enc_page.sv $root/rtl/code/rs_encoder.sv"
    clocks="clk_core:120 clk_nrz:107" ;;
  formatter)
    files="$common $root/rtl/media/formatter.sv"
    clocks="clk_core:120 clk_nrz:107" ;;
  media_seq)
    files="$common $root/rtl/media/media_fifo.sv $root/rtl/media/media_serial.sv $root/rtl/media/media_seq.sv"
    clocks="clk:120" ;;
  *) echo "ooc: unknown unit $unit" >&2; exit 2 ;;
esac

# Pad registers carry syn_useioff, which only a placed pin can honour, so the
# attribute is dropped here and those flops are timed in the fabric.
echo "ooc: synthesizing $unit"
yosys -q -l "$out/synth.log" -p "
  read_slang $files --top $unit;
  synth_ecp5 -top $unit -nowidelut;
  setattr -unset syn_useioff t:TRELLIS_FF;
  write_json $out/$unit.json;
  tee -q -o $out/stat.txt stat
"
grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C|TRELLIS_DPR16X4)$" "$out/stat.txt" || true

: > "$out/clocks.py"
for clock in $clocks; do
  echo "ctx.addClock(\"${clock%%:*}\", ${clock##*:})" >> "$out/clocks.py"
done

echo "ooc: placing and routing $unit with the $placer placer, seed $seed"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$unit.json" --out-of-context \
  --placer "$placer" --seed "$seed" --pre-pack "$out/clocks.py" --threads 2 \
  --report "$out/report_$placer$seed.json" --log "$out/pnr_$placer$seed.log" --quiet
grep -E "Max frequency for clock|Total LUT4s|(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW):" \
  "$out/pnr_$placer$seed.log" | sed "s/^Info:[[:space:]]*//"
echo "ooc: $unit done, log $out/pnr_$placer$seed.log"
