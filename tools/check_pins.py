#!/usr/bin/env python3
"""Pin, bank and clock constraint check.

Checks constraints/hdc.lpf and constraints/clocks.lpf against the top level's
port list (from a synthesized netlist) and the Trellis package table: every
port bit has exactly one site and an IO_TYPE, no site is used twice, the
IO_TYPE matches the bank's planned VCCIO, clock inputs sit on clock-capable
pins, and every board clock has its specified frequency, and both PLLs give the
planned clocks within the VCO and PFD ranges.
Usage: check_pins.py NETLIST_JSON
"""

import json
import os
import re
import sys

DATABASE = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
IODB = os.path.join(DATABASE, "ECP5", "LFE5U-85F", "iodb.json")
PIN_FILE = "constraints/hdc.lpf"
CLOCK_FILE = "constraints/clocks.lpf"

BANK_IO_TYPE = {0: "LVCMOS33", 1: "LVCMOS33", 2: "LVCMOS18", 3: "LVCMOS18",
                6: "LVCMOS18", 7: "LVCMOS18", 8: "LVCMOS33"}
CLOCK_FREQUENCY = {"osc_clk": 25.0, "phy_tx_clk": 75.03, "phy_rx_clk": 75.03,
                   "ch0_nrz_clk": 80.0, "ch1_nrz_clk": 80.0}
PLL_OUTPUTS = [(90.0, 50.0), (125.0, 125.0)]
CLOCK_FUNCTION = re.compile(r"^(PCLKT|GR_PCLK|.*GPLL\d?T_IN)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_pins.py NETLIST_JSON")
    errors = []

    # port bits of the top level
    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)
    top = [module for module in netlist["modules"].values()
           if module.get("attributes", {}).get("top")]
    if len(top) != 1:
        sys.exit("check_pins: FAIL: no single top module in the netlist")
    bits = []
    for name, port in top[0]["ports"].items():
        width = len(port["bits"])
        if width == 1 and not port.get("upto") and "offset" not in port:
            bits.append(name)
        else:
            offset = port.get("offset", 0)
            bits.extend(f"{name}[{offset + index}]" for index in range(width))
    if len(bits) == 0:
        sys.exit("check_pins: FAIL: the top level has no ports")

    # package sites and their banks and functions
    with open(IODB) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    site_bank = {}
    site_function = {}
    for pin, location in database["packages"]["CABGA381"].items():
        meta = metadata[(location["row"], location["col"], location["pio"])]
        site_bank[pin] = meta["bank"]
        site_function[pin] = meta.get("function", "")

    # constraint lines
    sites = {}
    io_types = {}
    frequencies = {}
    for path in (PIN_FILE, CLOCK_FILE):
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.split("#", 1)[0].strip()
                if not text:
                    continue
                locate = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', text)
                iobuf = re.fullmatch(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+);', text)
                frequency = re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHz;', text)
                if locate:
                    if locate.group(1) in sites:
                        errors.append(f"{path}:{number}: {locate.group(1)} located twice")
                    sites[locate.group(1)] = locate.group(2)
                elif iobuf:
                    io_types[iobuf.group(1)] = iobuf.group(2)
                elif frequency:
                    frequencies[frequency.group(1)] = float(frequency.group(2))
                else:
                    errors.append(f"{path}:{number}: line not understood: {text}")

    # every bit placed once, on a real site, with the bank's standard
    used = {}
    for bit in bits:
        site = sites.get(bit)
        if site is None:
            errors.append(f"{bit}: no site")
            continue
        if site not in site_bank:
            errors.append(f"{bit}: site {site} is not a package pin")
            continue
        if site in used:
            errors.append(f"{bit}: site {site} also used by {used[site]}")
        used[site] = bit
        expected = BANK_IO_TYPE.get(site_bank[site])
        if io_types.get(bit) != expected:
            errors.append(f"{bit}: IO_TYPE {io_types.get(bit)} in bank {site_bank[site]}, expected {expected}")
    for name in sites:
        if name not in bits:
            errors.append(f"{name}: constrained but not a port")

    # clocks on clock pins at their specified frequency
    for clock, megahertz in CLOCK_FREQUENCY.items():
        site = sites.get(clock)
        if site and not CLOCK_FUNCTION.match(site_function.get(site, "")):
            errors.append(f"{clock}: site {site} ({site_function.get(site) or 'plain I/O'}) is not clock-capable")
        if frequencies.get(clock) != megahertz:
            errors.append(f"{clock}: frequency {frequencies.get(clock)} MHz, specified {megahertz} MHz")

    # PLL settings from the netlist, against the clock plan
    plls = []
    for module in netlist["modules"].values():
        for cell_name, cell in module.get("cells", {}).items():
            if cell["type"] == "EHXPLLL":
                plls.append((cell_name, {key: int(value, 2) if set(value) <= {"0", "1"} else value
                                         for key, value in cell["parameters"].items()}))
    found = set()
    for cell_name, parameters in plls:
        input_mhz = CLOCK_FREQUENCY["osc_clk"]
        pfd = input_mhz / parameters["CLKI_DIV"]
        clkop = pfd * parameters["CLKFB_DIV"]
        vco = clkop * parameters["CLKOP_DIV"]
        clkos = vco / parameters["CLKOS_DIV"]
        found.add((round(clkop, 3), round(clkos, 3)))
        if not 400.0 <= vco <= 800.0:
            errors.append(f"{cell_name}: VCO {vco:.1f} MHz outside 400-800 MHz")
        if not 3.125 <= pfd <= 400.0:
            errors.append(f"{cell_name}: PFD {pfd:.3f} MHz outside 3.125-400 MHz")
        print(f"check_pins: {cell_name}: PFD {pfd:.3f} MHz, VCO {vco:.1f} MHz, "
              f"CLKOP {clkop:.3f} MHz, CLKOS {clkos:.3f} MHz")
    for expected in PLL_OUTPUTS:
        if expected not in found:
            errors.append(f"no PLL gives CLKOP {expected[0]} MHz and CLKOS {expected[1]} MHz")

    banks = {}
    for site in used:
        banks[site_bank[site]] = banks.get(site_bank[site], 0) + 1
    print("check_pins: %d port bits, sites per bank: %s" % (
        len(bits), ", ".join(f"{bank}: {count}" for bank, count in sorted(banks.items()))))
    if errors:
        for error in errors:
            print("check_pins: FAIL: " + error)
        sys.exit(1)
    print("check_pins: pass")


if __name__ == "__main__":
    main()
