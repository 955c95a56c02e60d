# Shell placement lock, applied before placement
#
# Binds every shell cell named in constraints/shell_sites.json.gz to the site
# it had in the dual build that wrote the file, so the shell is placed the
# same in every build. Pads, pad registers, PLLs and clock buffers keep the
# sites their pins fix and are not in the file.

import gzip
import json
import os

SITES = os.environ.get("HDC_SHELL_SITES", "constraints/shell_sites.json.gz")

if not os.path.exists(SITES):
    print("shell_lock: no %s, the shell is placed freely in this run" % SITES)
else:
    with gzip.open(SITES, "rt") as handle:
        sites = json.load(handle)["sites"]
    present = set()
    for name, cell in ctx.cells:
        site = sites.get(name)
        if site is not None:
            cell.setAttr("BEL", site)
            present.add(name)
    missing = len(sites) - len(present)
    print("shell_lock: %d of %d shell cells locked, %d not in this netlist" % (len(present), len(sites), missing))
