#!/usr/bin/env python3
"""Logic depth report of a synthesized build.

Flattens build/synth/<build>/hdc.json (shell modules included) and reports,
for each clock, the deepest register-to-register paths in LUT levels, once
per pair of units, with the units each path crosses. A carry chain counts
0.05 a bit after its first cell. The figure ignores routing, which is about
two thirds of a path's delay on this device, so it finds structure, not
slack.
Usage: logic_depth.py BUILD [CLOCK_SUBSTRING] [ROWS]
"""

import json
import os
import subprocess
import sys
from collections import defaultdict

SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO", "ODDRX1F",
              "USRMCLK", "DELAYF", "DCCA"}
WEIGHT = {"LUT4": 1.0, "CCU2C": 1.0, "PFUMX": 0.3, "L6MUX21": 0.3, "TRELLIS_DPR16X4": 1.0}


def unit_of(name):
    parts = str(name).split(".")
    if parts[0].startswith("g_actuator"):
        return ".".join(parts[:3])
    if parts[0] == "g_variant":
        return ".".join(parts[:2])
    if parts[0].startswith("u_") and len(parts) > 1:
        return parts[0]
    return "top"


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: logic_depth.py BUILD [CLOCK_SUBSTRING] [ROWS]")
    build = sys.argv[1]
    clock_filter = sys.argv[2] if len(sys.argv) > 2 else ""
    rows = int(sys.argv[3]) if len(sys.argv) > 3 else 20
    source = f"build/synth/{build}/hdc.json"
    flat = f"build/synth/{build}/flat.json"
    if not os.path.exists(source):
        sys.exit(f"logic_depth: FAIL: no netlist {source}")

    # flatten the shell modules too
    subprocess.run(["yosys", "-q", "-p", f"read_json {source}; hierarchy -top hdc_top; "
                    f"setattr -mod -unset keep_hierarchy *; flatten; write_json {flat}"], check=True)
    with open(flat) as handle:
        module = json.load(handle)["modules"]["hdc_top"]
    cells = module["cells"]
    names = {}
    for net_name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and bit not in names:
                names[bit] = net_name

    driver = {}
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (cell_name, port)

    # depth of every net, with the register it starts from and the net before
    sys.setrecursionlimit(1000000)
    memo = {}

    def depth(bit):
        if bit in memo:
            return memo[bit]
        memo[bit] = (0.0, None, None)
        found = driver.get(bit)
        result = (0.0, None, None)
        if found is not None:
            cell_name, _ = found
            cell = cells[cell_name]
            kind = cell["type"]
            if kind in SEQUENTIAL:
                result = (0.0, cell_name, None)
            else:
                best = (0.0, None, None)
                carry = None
                for port, bits in cell["connections"].items():
                    if cell["port_directions"].get(port) != "input":
                        continue
                    if kind == "TRELLIS_DPR16X4" and port != "RAD":
                        continue
                    for source_bit in bits:
                        if not isinstance(source_bit, int):
                            continue
                        level, start, _ = depth(source_bit)
                        if kind == "CCU2C" and port == "CIN":
                            carry = (level + 0.05, start, source_bit)
                        elif level > best[0] or best[1] is None:
                            best = (level, start, source_bit)
                result = (best[0] + WEIGHT.get(kind, 1.0), best[1], best[2])
                if carry is not None and carry[0] > result[0]:
                    result = carry
        memo[bit] = result
        return result

    # every register input, worst first, once per unit pair and clock
    ends = []
    for cell_name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        clock = names.get(cell["connections"].get("CLK", [None])[0], "?")
        if clock_filter not in clock:
            continue
        for port in ("DI", "CE", "LSR", "M"):
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int):
                    level, start, _ = depth(bit)
                    ends.append((level, start, cell_name, bit, clock))
    ends.sort(key=lambda entry: -entry[0])

    shown = set()
    printed = 0
    print(f"logic_depth: {build}, {len(ends)} register inputs, clocks matching '{clock_filter}'")
    for level, start, end, bit, clock in ends:
        key = (clock, unit_of(start), unit_of(end))
        if key in shown:
            continue
        shown.add(key)

        # walk back to list the units the path crosses
        crossed = []
        walk = bit
        while walk is not None:
            found = driver.get(walk)
            if found is None:
                break
            unit = unit_of(found[0])
            if not crossed or crossed[-1] != unit:
                crossed.append(unit)
            walk = memo.get(walk, (0, None, None))[2]
        print(f"{level:5.1f}  {clock.split('.')[-1]:<18} {' <- '.join(crossed)}")
        printed += 1
        if printed >= rows:
            break


if __name__ == "__main__":
    main()
