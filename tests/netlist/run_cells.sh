#!/bin/sh
# Self-test of the netlist cell models
set -eu

out=build/netlist/cells
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5
models=${CELLS_MODELS:-tests/netlist/netlist_cells.v}
start=$(date +%s)

# synthesize the memory shapes and a buffer bank for the device
echo "cells: synthesizing the memory shapes and a buffer bank"
yosys -q -l "$out/shapes.log" -p "
  read_verilog tests/cases/netlist/memory_shapes.v;
  synth_ecp5 -top memory_shapes;
  select -assert-count 1 t:DP16KD r:DATA_WIDTH_A=1 %i;
  select -assert-count 1 t:DP16KD r:DATA_WIDTH_A=2 %i;
  select -assert-count 1 t:DP16KD r:DATA_WIDTH_A=4 %i;
  select -assert-count 2 t:DP16KD r:DATA_WIDTH_A=9 %i;
  select -assert-count 1 t:DP16KD r:DATA_WIDTH_A=18 %i;
  select -assert-count 1 t:DP16KD r:DATA_WIDTH_A=36 %i;
  rename memory_shapes memory_shapes_netlist;
  write_json $out/shapes.json
"
yosys -q -l "$out/bank.log" -p "
  read_slang -D SYNTHESIS rtl/buffer/buffer_bank.sv -G SELECT=5 --top buffer_bank;
  synth_ecp5 -top buffer_bank;
  select -assert-count 1 t:DP16KD;
  rename buffer_bank buffer_bank_netlist;
  write_json $out/bank.json
"

# swap in the netlist models as the reset check does
for design in shapes:memory_shapes_netlist bank:buffer_bank_netlist; do
  name=${design%%:*}
  python3 tests/netlist/prepare_netlist.py --cells-only --top "${design#*:}" "$out/$name.json" "$out/${name}_prepared.json"
  yosys -q -p "read_json $out/${name}_prepared.json; write_verilog -noattr $out/${name}_netlist.v"
done

# compile and run against the RTL
echo "cells: synthesized in $(( $(date +%s) - start )) s, compiling $models with Icarus"
rm -f "$out/cells.vvp"
iverilog -g2012 -DNO_INCLUDES -o "$out/cells.vvp" -s tb_cells -I "$cells" \
  tests/netlist/tb_cells.sv "$models" "$cells/cells_sim.v" \
  tests/cases/netlist/memory_shapes.v rtl/buffer/buffer_bank.sv \
  "$out/shapes_netlist.v" "$out/bank_netlist.v"

rm -f "$out/status"
{ vvp -n "$out/cells.vvp" ${CELLS_ARGS:-} 2>&1 && echo 0 > "$out/status" || echo $? > "$out/status"; } \
  | tee "$out/cells.log"
status=$(cat "$out/status" 2>/dev/null || echo 1)
if [ "$status" -ne 0 ] || ! tail -n 3 "$out/cells.log" | grep -q "^cells: [0-9]* passed, 0 failed$"; then
  echo "cells: FAIL, see $out/cells.log" >&2
  exit 1
fi
echo "cells: passed in $(( $(date +%s) - start )) s"
