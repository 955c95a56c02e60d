#!/bin/sh
# Out-of-context synthesis, placement and routing of ctl_subsystem
set -eu

out=build/ctl/ooc
seed=${1:-1}
firmware=${2:-build/fw/firmware.hex}
mkdir -p "$out"

if [ ! -f "$firmware" ]; then
  echo "ooc: firmware image $firmware missing, run make -f fw/fw.mk first" >&2
  exit 1
fi

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
sources="rtl/common/cdc_sync.sv rtl/ctl/ctl_muldiv.sv rtl/ctl/ctl_core.sv rtl/ctl/ctl_ram.sv
         rtl/ctl/ctl_bus.sv rtl/ctl/ctl_flash.sv rtl/ctl/ctl_regs.sv rtl/ctl/ctl_uart.sv
         rtl/ctl/ctl_subsystem.sv"
sources=$(echo $sources)

echo "ooc: synthesis with $firmware"
yosys -q -l "$out/synth.log" -p "
  read_slang -v $cells $sources -G FIRMWARE_HEX=\"$firmware\" --top ctl_subsystem;
  synth_ecp5 -nowidelut -top ctl_subsystem -json $out/ctl_subsystem.json;
  setattr -unset syn_useioff t:TRELLIS_FF;
  write_json $out/ctl_subsystem.json;
  tee -q -o $out/stat.txt stat
"
grep -E "LUT4|TRELLIS_FF|DP16KD|DPR16X4|CCU2C|MULT18" "$out/stat.txt"

echo "ooc: place and route at 67 MHz, seed $seed"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/ctl_subsystem.json" --out-of-context \
  --placer static --sdc tests/unit/ctl/dev/ooc.sdc --seed "$seed" --threads 2 \
  --report "$out/report.json" -l "$out/pnr.log" -q
grep -E "Max frequency|TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D" "$out/pnr.log" | tail -8
echo "ooc: done"
