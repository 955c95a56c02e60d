#!/usr/bin/env python3
"""Half-period capture check on a routed design.

The PHY receive word and the NRZ read bytes are sampled on the falling edge
of their clock in the pad's IOLOGIC and taken on the next rising edge by a
fabric flop. nextpnr times the IOLOGIC register as a rising-edge source, so it
allows that path a whole period. This check reads routed.json.gz written by
flow/post_route.py and requires, for every such pad of the build:

  the IOLOGIC samples on the falling edge (CLKIMUX INV, input register on)
  its registered output goes straight to flops on the same clock net that
  sample on the rising edge, with no logic between
  each routed delay is within the limit of its clock (doc/specification.rst,
  PHY and channel port timing)

Usage: check_half_cycle.py ROUTED_JSON_GZ BUILD
"""

import gzip
import json
import re
import sys

# routed delay limits in ns, derived in the specification
LIMITS = [
    (r"^phy_rx_(data|k)\[\d+\]$", 4.5),
    (r"^ch{channel}_nrz_rd\[\d+\]$", 4.0),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_half_cycle.py ROUTED_JSON_GZ BUILD")
    build = sys.argv[2]
    channels = {"dual": "[01]", "single": "0", "golden": None}
    if build not in channels:
        sys.exit(f"check_half_cycle: FAIL: unknown build {build}")
    with gzip.open(sys.argv[1], "rt") as handle:
        design = json.load(handle)
    cells = design["cells"]
    nets = design["nets"]

    # IOLOGIC of each pad, found through the pad's input net
    errors = []
    checked = 0
    worst = {}
    iologic = {name: cell for name, cell in cells.items() if cell["type"] in ("IOLOGIC", "SIOLOGIC")}
    for pattern, limit in LIMITS:
        if "{channel}" in pattern and channels[build] is None:
            continue
        regex = re.compile(pattern.replace("{channel}", channels[build] or ""))
        pads = {}
        for name, cell in iologic.items():
            pad = name[:-len("$tr_io$IOL")] if name.endswith("$tr_io$IOL") else None
            if pad and regex.match(pad):
                pads[pad] = (name, cell)
        if not pads:
            errors.append(f"no IOLOGIC for a pad matching {regex.pattern}")
            continue

        for pad, (name, cell) in sorted(pads.items()):
            checked += 1
            clock = cell.get("clocks", {}).get("CLK")
            if cell.get("CLKIMUX") != "INV" or cell.get("FF.INREGMODE") != "FF":
                errors.append(f"{pad}: IOLOGIC does not sample on the falling edge "
                              f"(CLKIMUX {cell.get('CLKIMUX')}, input register {cell.get('FF.INREGMODE')})")
                continue
            output = cell["ports"].get("INFF")
            if output is None or output[0] not in nets:
                errors.append(f"{pad}: IOLOGIC register output is not connected")
                continue
            users = nets[output[0]]["users"]
            if not users:
                errors.append(f"{pad}: IOLOGIC register output has no user")
            for user, port, delay in users:
                sink = cells.get(user, {})
                if sink.get("type") != "TRELLIS_FF" or port not in ("DI", "M"):
                    errors.append(f"{pad}: output reaches {user}.{port} ({sink.get('type')}), not a flop's data input")
                    continue
                if sink.get("clocks", {}).get("CLK") != clock:
                    errors.append(f"{pad}: {user} is clocked by {sink.get('clocks', {}).get('CLK')}, not {clock}")
                    continue
                if sink.get("CLKMUX") == "INV":
                    errors.append(f"{pad}: {user} samples on the falling edge")
                    continue
                if delay > limit:
                    errors.append(f"{pad}: routed delay to {user} is {delay:.3f} ns, limit {limit:.1f} ns")
                key = regex.pattern
                if delay > worst.get(key, (0.0, ""))[0]:
                    worst[key] = (delay, f"{pad} to {user}")

    for key, (delay, where) in sorted(worst.items()):
        print(f"check_half_cycle: {build}: worst routed delay {delay:.3f} ns ({where})")
    print(f"check_half_cycle: {build}: {checked} pads checked")
    if errors:
        for error in errors:
            print("check_half_cycle: FAIL: " + error)
        sys.exit(1)
    print("check_half_cycle: pass")


if __name__ == "__main__":
    main()
