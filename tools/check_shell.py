#!/usr/bin/env python3
"""Shell placement check across builds.

Every cell of constraints/shell_sites.json.gz must be in each routed build
given and sit on its recorded site. Any shell cell placed elsewhere, missing
from a build, or a shell cell of a build that the file does not name, fails.
Usage: check_shell.py ROUTED_JSON_GZ...
"""

import gzip
import json
import sys

SITES = "constraints/shell_sites.json.gz"
SHELL = ("u_link.", "u_cache.", "u_ctl.", "u_bridge.", "u_clk_rst.")
LOCKED_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_shell.py ROUTED_JSON_GZ...")
    with gzip.open(SITES, "rt") as handle:
        sites = json.load(handle)["sites"]
    failed = False
    for path in sys.argv[1:]:
        with gzip.open(path, "rt") as handle:
            cells = json.load(handle)["cells"]
        moved = [name for name, site in sites.items() if name in cells and cells[name].get("bel") != site]
        missing = [name for name in sites if name not in cells]
        extra = [name for name, cell in cells.items()
                 if name.startswith(SHELL) and cell["type"] in LOCKED_TYPES and name not in sites]
        print(f"check_shell: {path}: {len(sites) - len(missing) - len(moved)} of {len(sites)} shell cells on "
              f"their sites, {len(moved)} moved, {len(missing)} missing, {len(extra)} not in the site file")
        for label, names in (("moved", moved), ("missing", missing), ("unlisted", extra)):
            for name in names[:5]:
                print(f"check_shell: FAIL: {label}: {name}")
        if moved or missing or extra:
            failed = True
    if failed:
        sys.exit(1)
    print("check_shell: pass")


if __name__ == "__main__":
    main()
