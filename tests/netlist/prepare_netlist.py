#!/usr/bin/env python3
# Netlist preparation for the reset check

import argparse
import json
import re
import sys

# Registers that the RTL initialises to zero through the configuration, with
# the number of flip-flop bits each pattern must find in every build and the
# name that a +start_<name> plusarg of the testbench uses.
CONFIGURED = [
    (r"(^|\.)power_on_count$", 11, "power_on_count"),
    (r"(^|\.)u_mon[^.]*\.divider$", 16, "clock_monitor_divider"),
]

# Flops that yosys adds on the write side of a block RAM are named only after
# the RAM cell and its port (ring_memory.0.0_ADA11). Yosys relies on their
# configuration value, so they start there too.
WRITE_DELAY = r"\.\d+\.\d+_(AD|DI|WE|CE|CS)[AB]?\d*$"

CELL_MODELS = {"TRELLIS_FF": "netlist_ff", "DP16KD": "netlist_ebr"}

# Parameters that the project's models of these cells do not declare, or
# declare as strings, dropped when they hold the values the models assume.
UNMODELLED = {
    "ODDRX1F": {"GSR": ("ENABLED", "DISABLED")},
    "EHXPLLL": {"PLL_LOCK_MODE": (format(0, "032b"),),
                "PLL_LOCK_DELAY": (format(200, "032b"),)},
}


def fail(message):
    print(f"prepare: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, []).append((name, index))
    return names


def port_direction(modules, cell_type, port):
    if cell_type not in modules:
        fail(f"no port list for cell type {cell_type}")
    return modules[cell_type]["ports"][port]["direction"]


def find_driver(modules, module_name, bit):
    """Follow a net bit down the hierarchy to the cell output that drives it."""
    module = modules[module_name]
    for cell_name, cell in module["cells"].items():
        if cell["type"].startswith("$"):
            continue
        for port, bits in cell["connections"].items():
            if bit not in bits:
                continue
            if port_direction(modules, cell["type"], port) != "output":
                continue
            position = bits.index(bit)
            child = modules[cell["type"]]
            if child.get("attributes", {}).get("blackbox"):
                return module_name, cell_name, port
            inner_bit = child["ports"][port]["bits"][position]
            return find_driver(modules, cell["type"], inner_bit)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", default="hdc_top")
    parser.add_argument("--cells-only", action="store_true",
                        help="skip the registers of the controller, for the cell self-test")
    parser.add_argument("--drop-reset", metavar="PIN",
                        help="tie off the reset of the flop that drives PIN (planted fault)")
    args = parser.parse_args()

    with open(args.source) as handle:
        netlist = json.load(handle)
    modules = netlist["modules"]
    design = [name for name, module in modules.items()
              if not module.get("attributes", {}).get("blackbox")]
    if args.top not in design:
        fail(f"{args.source} has no {args.top}")

    # mark the flops that configuration initialises
    found = [0] * len(CONFIGURED)
    flops = 0
    without_reset = 0
    write_delay = 0
    for module_name in design:
        module = modules[module_name]
        names = bit_names(module)
        for cell in module["cells"].values():
            if cell["type"] != "TRELLIS_FF":
                continue
            flops += 1
            reset = cell["connections"].get("LSR", ["0"])
            if reset[0] in ("0", "x"):
                without_reset += 1
            q_names = names.get(cell["connections"]["Q"][0], [])
            if q_names and all(re.search(WRITE_DELAY, name) for name, _ in q_names):
                write_delay += 1
                cell["parameters"]["START"] = "CONFIGURED"
                cell["parameters"]["CONFIG_NAME"] = "memory_write_delay"
                continue
            for name, bit_index in q_names:
                matched = [index for index, (pattern, _, _) in enumerate(CONFIGURED)
                           if re.search(pattern, name)]
                if matched:
                    found[matched[0]] += 1
                    if cell["parameters"].get("REGSET", "RESET").strip() != "RESET":
                        fail(f"{name}[{bit_index}] is configured to one, not zero")
                    cell["parameters"]["START"] = "CONFIGURED"
                    cell["parameters"]["CONFIG_NAME"] = CONFIGURED[matched[0]][2]
                    cell["parameters"]["CONFIG_BIT"] = format(bit_index, "032b")
                    break

    for (pattern, expected, _), count in zip(CONFIGURED, found):
        print(f"prepare: configured flops {pattern}: {count}")
        if count != expected and not args.cells_only:
            fail(f"expected {expected} flops for {pattern}, found {count}")
    print(f"prepare: {flops} flops, {without_reset} without a reset, "
          f"{write_delay} added by yosys on RAM write ports")

    # planted fault
    if args.drop_reset:
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", args.drop_reset)
        if not match:
            fail(f"cannot read pin {args.drop_reset}")
        pin, index = match.group(1), int(match.group(2) or 0)
        top_ports = modules[args.top]["ports"]
        if pin not in top_ports or top_ports[pin]["direction"] != "output":
            fail(f"{pin} is not an output of {args.top}")
        driver = find_driver(modules, args.top, top_ports[pin]["bits"][index])
        if driver is None:
            fail(f"no driver found for {args.drop_reset}")
        module_name, cell_name, port = driver
        cell = modules[module_name]["cells"][cell_name]
        if cell["type"] != "TRELLIS_FF" or port != "Q":
            fail(f"{args.drop_reset} is driven by {cell['type']}.{port}, not by a flop")
        if cell["connections"].get("LSR", ["0"])[0] in ("0", "x"):
            fail(f"the flop behind {args.drop_reset} has no reset to remove")
        cell["connections"]["LSR"] = ["0"]
        for parameter in ("START", "CONFIG_NAME", "CONFIG_BIT"):
            cell["parameters"].pop(parameter, None)
        print(f"prepare: planted fault, reset of {module_name}/{cell_name} tied off")

    # drop parameters the project's models ignore
    for module_name in design:
        for cell_name, cell in modules[module_name]["cells"].items():
            for parameter, allowed in UNMODELLED.get(cell["type"], {}).items():
                value = cell["parameters"].pop(parameter, None)
                if value is not None and value.strip() not in allowed:
                    fail(f"{cell_name}: {parameter} = {value} is not modelled")

    # swap in the models that start unknown
    for module_name in design:
        for cell in modules[module_name]["cells"].values():
            cell["type"] = CELL_MODELS.get(cell["type"], cell["type"])

    with open(args.target, "w") as handle:
        json.dump(netlist, handle)
    print(f"prepare: wrote {args.target}")


if __name__ == "__main__":
    main()
