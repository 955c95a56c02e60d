#!/usr/bin/env python3
"""Shell site file from a routed dual build.

Writes constraints/shell_sites.json.gz: the site of every placed logic, RAM
and multiplier cell of the shell units in the routed design given. The place
and route script then locks those cells to the same sites in every build.
Usage: shell_sites.py ROUTED_JSON_GZ SOURCE_DESCRIPTION
"""

import gzip
import json
import sys

SHELL = ("u_link.", "u_cache.", "u_ctl.", "u_bridge.", "u_clk_rst.")
LOCKED_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}
OUTPUT = "constraints/shell_sites.json.gz"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: shell_sites.py ROUTED_JSON_GZ SOURCE_DESCRIPTION")
    with gzip.open(sys.argv[1], "rt") as handle:
        cells = json.load(handle)["cells"]
    sites = {name: cell["bel"] for name, cell in sorted(cells.items())
             if name.startswith(SHELL) and cell["type"] in LOCKED_TYPES and "bel" in cell}
    if not sites:
        sys.exit("shell_sites: FAIL: no placed shell cells in " + sys.argv[1])
    record = {"generator": "tools/shell_sites.py", "source": sys.argv[2], "sites": sites}
    with gzip.GzipFile(OUTPUT, "wb", mtime=0) as handle:
        handle.write(json.dumps(record, indent=0, sort_keys=True).encode())
    print(f"shell_sites: {len(sites)} shell cells written to {OUTPUT}")


if __name__ == "__main__":
    main()
