#!/usr/bin/env python3
"""Pad register check on a packed design.

Every signal of the PHY word ports, the NRZ ports and the SDRAM must have its
register inside the pad's IOLOGIC: inputs an input register (the PHY receive
word and the NRZ read bytes one that samples on the falling edge), outputs an
output register, the SDRAM data pins all three (input, output and
tristate), and the forwarded SDRAM clock an output DDR register.
Usage: check_iologic.py PACKED_JSON BUILD
"""

import json
import re
import sys

RULES = [
    (r"^phy_rx_(data|k)\[\d+\]$", {"IREG", "FALLING"}),
    (r"^phy_tx_(data|k)\[\d+\]$", {"OREG"}),
    (r"^ch{channel}_nrz_rd\[\d+\]$", {"IREG", "FALLING"}),
    (r"^ch{channel}_nrz_wr\[\d+\]$", {"OREG"}),
    (r"^sd_dq\[\d+\]$", {"IREG", "OREG", "TSREG"}),
    (r"^sd_(cke|cs_n|ras_n|cas_n|we_n|ba\[\d+\]|a\[\d+\]|dqm\[\d+\])$", {"OREG"}),
    (r"^sd_clk$", {"ODDRX1F"}),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_iologic.py PACKED_JSON BUILD")
    build = sys.argv[2]
    channels = "[01]" if build == "dual" else "0" if build == "single" else "NONE"
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    errors_early = []
    modules = design["modules"]
    top = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    cells = (top or list(modules.values()))[0]["cells"]

    # port bit of every pad buffer, through its pad net
    bit_name = {}
    for name, port in (top or list(modules.values()))[0]["ports"].items():
        for index, bit in enumerate(port["bits"]):
            bit_name[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
    pad_of_buffer = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            bits = cell["connections"].get("B", [])
            if bits and bits[0] in bit_name:
                pad_of_buffer[name] = bit_name[bits[0]]
    pads = set(pad_of_buffer.values())

    # outputs tied to a constant need no register
    constant_bits = {"0", "1"}
    for name, cell in cells.items():
        if name.startswith(("$PACKER_GND", "$PACKER_VCC")):
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    constant_bits.update(bits)
    constant = set()
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO" and name in pad_of_buffer:
            driver = cell["connections"].get("I", [])
            if driver and driver[0] in constant_bits:
                constant.add(pad_of_buffer[name])

    # registers found in each pad's IOLOGIC
    modes = {}
    for name, cell in cells.items():
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
            continue
        buffer = name[:-len("$IOL")] if name.endswith("$IOL") else name
        pad = pad_of_buffer.get(buffer)
        if pad is None:
            errors_early.append(f"IOLOGIC {name} has no pad buffer")
            continue
        parameters = cell["parameters"]
        found = set()
        if parameters.get("FF.INREGMODE") == "FF":
            found.add("IREG")
            if parameters.get("CLKIMUX") == "INV":
                found.add("FALLING")
        if parameters.get("OUTREG.OUTREGMODE") == "FF":
            found.add("OREG")
        if parameters.get("TSREG.OUTREGMODE") == "FF":
            found.add("TSREG")
        if "ODDRX1" in parameters.get("MODE", "") and cell["connections"].get("TXDATA1"):
            found.add("ODDRX1F")
        modes[pad] = found

    errors = errors_early
    checked = 0
    for pattern, required in RULES:
        regex = re.compile(pattern.replace("{channel}", channels))
        matching = [pad for pad in set(pads) if regex.match(pad)]
        if not matching and channels != "NONE" or (not matching and "ch" not in pattern):
            errors.append(f"no pad matches {regex.pattern}")
        for pad in sorted(matching):
            checked += 1
            if pad in constant and required <= {"OREG"}:
                continue
            missing = required - modes.get(pad, set())
            if missing:
                errors.append(f"{pad}: no {', '.join(sorted(missing))} in its IOLOGIC "
                              f"(has {', '.join(sorted(modes.get(pad, set()))) or 'none'})")
    print(f"check_iologic: {build}: {checked} pads checked, {len(modes)} IOLOGIC cells in use")
    if errors:
        for error in errors:
            print("check_iologic: FAIL: " + error)
        sys.exit(1)
    print("check_iologic: pass")


if __name__ == "__main__":
    main()
