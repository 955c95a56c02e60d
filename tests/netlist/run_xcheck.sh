#!/bin/sh
# Four-state reset check of one build
set -eu

build=$1
plant=${2:-}

json=${XCHECK_JSON:-build/synth/$build/hdc.json}
out=build/netlist/$build
if [ -n "$plant" ]; then
  out=build/netlist/$build-planted
fi
mkdir -p "$out"

if [ ! -f "$json" ]; then
  echo "xcheck: FAIL no netlist $json, run make synth-$build first" >&2
  exit 1
fi

start=$(date +%s)

# prepare the netlist and write it as Verilog
echo "xcheck: $build netlist $json"
if [ -n "$plant" ]; then
  python3 tests/netlist/prepare_netlist.py "$json" "$out/prepared.json" --drop-reset "$plant"
else
  python3 tests/netlist/prepare_netlist.py "$json" "$out/prepared.json"
fi
yosys -q -l "$out/write.log" -p "read_json $out/prepared.json; write_verilog -noattr $out/hdc_netlist.v"

# Take the cells that yosys has no model for from the project's own models,
# one module at a time, because that file also defines TRELLIS_IO and BB,
# which clash with the yosys library.
cells=$(yosys-config --datdir)/ecp5
project_models=tests/sim/ecp5_cells.sv
echo '`timescale 1ps / 1ps' > "$out/project_cells.sv"
for cell in EHXPLLL ODDRX1F DELAYF USRMCLK DCCA; do
  if ! grep -q "^module $cell\b" "$project_models"; then
    echo "xcheck: FAIL no model of $cell in $project_models" >&2
    exit 1
  fi
  awk -v cell="$cell" '$1 == "module" && $2 == cell { copy = 1 } copy { print } copy && /^endmodule/ { copy = 0 }' \
    "$project_models" >> "$out/project_cells.sv"
done

# compile and run
echo "xcheck: compiling with Icarus"
rm -f "$out/xcheck.vvp"
iverilog -g2012 -DNO_INCLUDES -o "$out/xcheck.vvp" -s tb_xcheck -I "$cells" \
  tests/netlist/tb_xcheck.sv tests/netlist/netlist_cells.v "$out/project_cells.sv" \
  "$cells/cells_sim.v" "$out/hdc_netlist.v" 2>&1 | tee "$out/compile.log"
if [ ! -f "$out/xcheck.vvp" ] || grep -q "error" "$out/compile.log"; then
  echo "xcheck: FAIL $build netlist does not compile" >&2
  exit 1
fi

compiled=$(date +%s)
echo "xcheck: compiled in $((compiled - start)) s, simulating"
rm -f "$out/status"
{ vvp -n "$out/xcheck.vvp" +build="$build" ${XCHECK_ARGS:-} 2>&1 && echo 0 > "$out/status" || echo $? > "$out/status"; } \
  | tee "$out/xcheck.log"
status=$(cat "$out/status" 2>/dev/null || echo 1)
finish=$(date +%s)
echo "xcheck: $build simulated in $((finish - compiled)) s, $((finish - start)) s in all"

# the last summary line decides, a crash leaves none
if [ "$status" -ne 0 ] || ! tail -n 5 "$out/xcheck.log" | grep -q "^xcheck: [0-9]* passed, 0 failed$"; then
  echo "xcheck: FAIL $build, see $out/xcheck.log" >&2
  exit 1
fi
echo "xcheck: $build passed"
