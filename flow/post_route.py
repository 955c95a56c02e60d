# Post-route dump for the crossing check and the placement picture
#
# Runs inside nextpnr-ecp5 (--post-route). Writes, next to the report, the
# placed location of every cell and, for every net, its driver, its users,
# the routed delay to each user and the clock of every clocked cell.

import gzip
import json
import os


def each(container):
    # the bound iterators here lack __iter__, so walk them by hand
    iterator = iter(container)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


CLOCK_PORTS = {
    "TRELLIS_FF": ["CLK"],
    "TRELLIS_RAMW": ["WCK"],
    "TRELLIS_COMB": ["WCK"],
    "DP16KD": ["CLKA", "CLKB"],
    "MULT18X18D": ["CLK0"],
    "ALU54B": ["CLK0"],
    "IOLOGIC": ["CLK"],
    "SIOLOGIC": ["CLK"],
}

out_dir = os.environ.get("HDC_PNR_OUT", ".")

# cells: type, location, clocks, parameters the check needs
cells = {}
for name, cell in ctx.cells:
    entry = {"type": cell.type}
    if cell.bel is not None:
        location = ctx.getBelLocation(cell.bel)
        entry["x"] = location.x
        entry["y"] = location.y
        entry["z"] = location.z
        entry["bel"] = str(cell.bel)
    clocks = {}
    for port in CLOCK_PORTS.get(cell.type, []):
        try:
            net = cell.ports[port].net
        except (KeyError, IndexError):
            continue
        if net is not None:
            clocks[port] = net.name
    if clocks:
        entry["clocks"] = clocks
    keys = ()
    if cell.type == "TRELLIS_FF":
        keys = ("SRMODE", "CLKMUX", "REGSET")
    elif cell.type in ("IOLOGIC", "SIOLOGIC"):
        keys = ("CLKIMUX", "FF.INREGMODE")
    if keys:
        for key in keys:
            try:
                entry[key] = str(cell.params[key])
            except (KeyError, IndexError):
                pass
    ports = {}
    for pair in each(cell.ports):
        if pair.second.net is not None:
            ports[pair.first] = [pair.second.net.name, str(pair.second.type).split(".")[-1]]
    entry["ports"] = ports
    cells[name] = entry

# nets: driver, users and routed delay to each
nets = {}
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None:
        continue
    users = []
    for user in each(net.users):
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        users.append([user.cell.name, user.port, round(delay, 3)])
    nets[name] = {"driver": [driver.cell.name, driver.port], "users": users}

path = os.path.join(out_dir, "routed.json.gz")
with gzip.open(path, "wt") as handle:
    json.dump({"cells": cells, "nets": nets}, handle)
print("post_route: wrote %s (%d cells, %d nets)" % (path, len(cells), len(nets)))
