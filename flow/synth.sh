#!/bin/sh
# Synthesis of one build
set -eu

build=$1
firmware=$2
out=build/synth/$build
mkdir -p "$out"

case "$build" in
  dual)   params="-G ACTUATORS=2 -G GOLDEN=0" ;;
  single) params="-G ACTUATORS=1 -G GOLDEN=0" ;;
  golden) params="-G ACTUATORS=1 -G GOLDEN=1" ;;
  *) echo "synth: unknown build $build" >&2; exit 2 ;;
esac

cells=$(yosys-config --datdir)/ecp5/cells_bb.v

# shell units keep their own netlist, the same in every build
shell="sata_link* sdram_cache* ctl_subsystem* reg_bridge* clk_rst*"
sources=$(grep -v '^#' ${HDC_FILES:-rtl/files.f} | tr '\n' ' ')

echo "synth: $build from $(echo $sources | wc -w) files, firmware $firmware"
yosys -q -l "$out/synth.log" -p "
  read_slang -D SYNTHESIS --keep-hierarchy -v $cells $sources $params -G FIRMWARE_HEX=\"$firmware\" --top hdc_top;
  hierarchy -top hdc_top;
  setattr -mod -set keep_hierarchy 1 $shell;
  synth_ecp5 -top hdc_top -nowidelut -json $out/hdc.json;
  tee -o $out/stat.txt stat -top hdc_top
"
grep -A40 "=== design hierarchy ===" "$out/stat.txt" | grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18|TRELLIS_IO|EHXPLLL|Number of cells" | head -20 || true
echo "synth: $build done, netlist $out/hdc.json"
