#!/usr/bin/env python3
"""Reset-domain crossing check on a synthesized netlist"""

import json
import re
import sys
from collections import Counter, defaultdict

# combinational cells: output port -> input ports it depends on
COMB = {
    "LUT4": {"Z": ["A", "B", "C", "D"]},
    "LUT2": {"Z": ["A", "B"]},
    "INV": {"Z": ["A"]},
    "PFUMX": {"Z": ["ALUT", "BLUT", "C0"]},
    "L6MUX21": {"Z": ["D0", "D1", "SD"]},
    "CCU2C": {
        "S0": ["A0", "B0", "C0", "D0", "CIN"],
        "S1": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"],
        "COUT": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"],
    },
    "DELAYF": {"Z": ["A", "LOADN", "MOVE", "DIRECTION"]},
    "DCCA": {"CLKO": ["CLKI", "CE"]},
    "TRELLIS_DPR16X4": {"DO": ["RAD"]},
}
MULT_INPUTS = re.compile(r"^(A\d+|B\d+|C\d+|SIGNED[AB]|SOURCE[AB])$")

# inputs that leave the chip or only steer a clock
IGNORED_SINKS = {
    "TRELLIS_IO": {"I", "T"},
    "USRMCLK": {"USRMCLKI", "USRMCLKTS"},
    "EHXPLLL": None,
    "DCCA": None,
}

SYNCHRONIZER = re.compile(r"(^|\.)meta(\[\d+\])?$")
GENERATED = re.compile(r"_(LUT4|LUT2|TRELLIS_FF|CCU2C|PFUMX|L6MUX21|DO[AB]\d+)_")


def fail(message):
    print("rdc_check: FAIL: " + message)
    sys.exit(1)


def attribute_set(module, name):
    value = str(module.get("attributes", {}).get(name, "0"))
    return value.strip("0") != ""


class Netlist:
    """A flat view of a hierarchical yosys netlist."""

    def __init__(self, design):
        self.modules = design["modules"]
        tops = [name for name, module in self.modules.items()
                if attribute_set(module, "top")]
        if len(tops) != 1:
            fail(f"expected one top module, found {tops}")
        self.top = tops[0]
        self.parent = []
        self.names = defaultdict(list)
        self.cells = []
        self.constants = {value: self.new_bit() for value in ("0", "1", "x", "z")}
        self.inputs = {}

        # expand the top with its ports as fresh nets
        top = self.modules[self.top]
        connections = {}
        for port, info in top["ports"].items():
            bits = [self.new_bit() for _ in info["bits"]]
            connections[port] = bits
            if info["direction"] in ("input", "inout"):
                for index, bit in enumerate(bits):
                    self.inputs[bit] = port if len(bits) == 1 else f"{port}[{index}]"
        self.expand(self.top, "", connections)

        # resolve every net to its representative
        self.inputs = {self.find(bit): name for bit, name in self.inputs.items()}
        self.constant_nets = {self.find(bit): value for value, bit in self.constants.items()}
        best = {}
        for bit, names in self.names.items():
            root = self.find(bit)
            for generated, name in names:
                rank = ("$" in name, generated, name.count("."), len(name), name)
                if root not in best or rank < best[root][0]:
                    best[root] = (rank, name)
        self.net_name = {root: entry[1] for root, entry in best.items()}
        for cell in self.cells:
            cell["nets"] = {port: [self.find(bit) for bit in bits] for port, bits in cell["nets"].items()}

    def new_bit(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, bit):
        while self.parent[bit] != bit:
            self.parent[bit] = self.parent[self.parent[bit]]
            bit = self.parent[bit]
        return bit

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def global_bit(self, local, value):
        if isinstance(value, str):
            return self.constants.get(value, self.constants["x"])
        if value not in local:
            local[value] = self.new_bit()
        return local[value]

    def expand(self, module_name, prefix, connections):
        module = self.modules[module_name]
        local = {}
        for port, info in module["ports"].items():
            outer = connections.get(port)
            for index, value in enumerate(info["bits"]):
                bit = self.global_bit(local, value)
                if outer is not None and index < len(outer):
                    self.union(bit, outer[index])
        for name, info in module.get("netnames", {}).items():
            bits = info["bits"]
            for index, value in enumerate(bits):
                if isinstance(value, str):
                    continue
                full = prefix + name + (f"[{index}]" if len(bits) > 1 else "")
                generated = GENERATED.search(name) is not None
                self.names[self.global_bit(local, value)].append((generated, full))
        for name, cell in module["cells"].items():
            kind = cell["type"]
            nets = {port: [self.global_bit(local, value) for value in bits]
                    for port, bits in cell["connections"].items()}
            child = self.modules.get(kind)
            if child is not None and not attribute_set(child, "blackbox"):
                self.expand(kind, prefix + name + ".", nets)
                continue
            if kind.startswith("$scopeinfo"):
                continue
            self.cells.append({
                "name": prefix + name,
                "type": kind,
                "parameters": cell.get("parameters", {}),
                "directions": cell.get("port_directions", {}),
                "nets": nets,
            })

    def label(self, net):
        if net in self.constant_nets:
            return self.constant_nets[net]
        return self.net_name.get(net, f"net{net}")


def short(name):
    # trim the names that synthesis gives to logic it made, keeping the register
    match = GENERATED.search(name)
    return name[:match.start()] + " (logic)" if match else name


def parameter(cell, name, default):
    return str(cell["parameters"].get(name, default)).strip()


def main():
    if len(sys.argv) < 2:
        fail("usage: rdc_check.py NETLIST_JSON [OUTPUT_TEXT]")
    output_path = sys.argv[2] if len(sys.argv) > 2 else None
    try:
        with open(sys.argv[1]) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(str(error))

    netlist = Netlist(design)
    cells = netlist.cells
    label = netlist.label
    constant = netlist.constant_nets
    print(f"rdc_check: {len(cells)} cells after flattening {netlist.top}")

    # drivers and users of every net
    driver = {}
    users = defaultdict(list)
    for index, cell in enumerate(cells):
        for port, nets in cell["nets"].items():
            direction = cell["directions"].get(port, "input")
            for bit, net in enumerate(nets):
                if direction == "output":
                    driver[net] = (index, port, bit)
                elif direction == "input":
                    users[net].append((index, port, bit))
                else:
                    users[net].append((index, port, bit))
                    driver.setdefault(net, (index, port, bit))

    # registers: domain, asynchronous reset net, observed inputs
    registers = {}
    for index, cell in enumerate(cells):
        kind = cell["type"]
        nets = cell["nets"]
        if kind == "TRELLIS_FF":
            asynchronous = parameter(cell, "SRMODE", "LSR_OVER_CE") == "ASYNC"
            reset = nets.get("LSR", [None])[0]
            if reset in constant:
                reset = None
            observed = ["DI", "CE"] + ([] if asynchronous else ["LSR"])
            registers[index] = {
                "domain": label(nets["CLK"][0]),
                "reset": reset if asynchronous else None,
                "observed": observed,
                "output": nets["Q"][0],
                "set": parameter(cell, "REGSET", "RESET") == "SET",
            }
        elif kind == "ODDRX1F":
            reset = nets.get("RST", [None])[0]
            registers[index] = {"domain": label(nets["SCLK"][0]),
                                "reset": None if reset in constant else reset,
                                "observed": ["D0", "D1"], "output": nets["Q"][0], "set": False}
        elif kind == "TRELLIS_DPR16X4":
            registers[index] = {"domain": label(nets["WCK"][0]), "reset": None,
                                "observed": ["WRE", "WAD", "DI"], "output": None, "memory": True}
        elif kind == "DP16KD":
            # an asynchronous output register reset makes the outputs follow it
            asynchronous = parameter(cell, "RESETMODE", "SYNC") == "ASYNC"
            resets = []
            for side in "AB":
                reset = nets.get("RST" + side, [None])[0]
                if asynchronous and reset is not None and reset not in constant:
                    outputs = [net for port, bits in nets.items()
                               if re.match(rf"^DO{side}\d+$", port) for net in bits]
                    resets.append((reset, outputs))
            registers[index] = {"domain": None, "reset": None, "observed": [], "output": None,
                                "memory": True, "asynchronous": asynchronous, "resets": resets}

    def dp16_domain(cell, port):
        side = "A" if re.match(r"^(DIA|ADA|CEA|OCEA|WEA|CSA|RSTA)", port) else "B"

        # in the 36-bit mode both data inputs belong to the writing port
        wide = int(str(cell["parameters"].get("DATA_WIDTH_A", "0")), 2) == 36
        if wide and port.startswith("DI"):
            side = "A" if constant.get(cell["nets"]["WEA"][0]) != "0" else "B"
        return label(cell["nets"]["CLK" + side][0])

    def dp16_observed(register, port):
        if re.match(r"^(DI[AB]|AD[AB]|CE[AB]|OCE[AB]|WE[AB]|CS[AB])\d*$", port):
            return True
        return port in ("RSTA", "RSTB") and not register["asynchronous"]

    # Roots of a net are the registers, PLL lock outputs and pins that can
    # assert it, each with the domain it is clocked in. A reset bridge stage
    # adds only the roots of its own reset, because its clocked value is
    # always the released one.
    roots_memo = {}
    unclassified = []

    def bridge_only(index, seen=()):
        # the clocked value of a reset bridge stage is never the asserted one
        register = registers[index]
        cell = cells[index]
        data = cell["nets"]["DI"][0]
        asserted = "1" if register["set"] else "0"
        if data in constant:
            return constant[data] != asserted
        source = driver.get(data)
        if source is None or source[0] in seen or cells[source[0]]["type"] != "TRELLIS_FF":
            return False
        other = registers[source[0]]
        return (other["reset"] == register["reset"] and other["set"] == register["set"]
                and bridge_only(source[0], seen + (index,)))

    def roots(net, active=frozenset()):
        if net in roots_memo:
            return roots_memo[net]
        if net in constant:
            return frozenset()
        if net in active:
            return frozenset()
        active = active | {net}
        if net in netlist.inputs:
            result = frozenset([("pin " + netlist.inputs[net], None)])
        elif net not in driver:
            unclassified.append(f"reset logic net {label(net)} has no driver")
            result = frozenset([("undriven " + label(net), None)])
        else:
            index, port, _ = driver[net]
            cell = cells[index]
            kind = cell["type"]
            result = set()
            if kind in ("TRELLIS_FF", "ODDRX1F"):
                register = registers[index]
                if register["reset"] is not None:
                    result |= roots(register["reset"], active)
                if register["reset"] is None or kind != "TRELLIS_FF" or not bridge_only(index):
                    result.add((label(register["output"]), register["domain"]))
            elif kind == "DP16KD":
                side = port[2]
                for reset, outputs in registers[index]["resets"]:
                    if net in outputs:
                        result |= roots(reset, active)
                result.add((cell["name"], label(cell["nets"]["CLK" + side][0])))
            elif kind == "EHXPLLL":
                result.add((cell["name"] + "." + port, None))
            elif kind == "TRELLIS_IO" and port == "O":
                result.add(("pad " + label(cell["nets"]["B"][0]), None))
            elif kind == "MULT18X18D":
                for in_port, nets in cell["nets"].items():
                    if MULT_INPUTS.match(in_port):
                        for in_net in nets:
                            result |= roots(in_net, active)
            elif kind in COMB and port in COMB[kind]:
                for in_port in COMB[kind][port]:
                    for in_net in cell["nets"].get(in_port, []):
                        result |= roots(in_net, active)
                if kind == "TRELLIS_DPR16X4":
                    result.add((cell["name"], label(cell["nets"]["WCK"][0])))
            else:
                unclassified.append(f"reset logic through {kind} {cell['name']}.{port}")
                result.add((f"{kind} {cell['name']}", None))
            result = frozenset(result)
        roots_memo[net] = result
        return result

    # asynchronous reset nets and the registers on each
    reset_users = defaultdict(list)
    reset_outputs = defaultdict(list)
    for index, register in registers.items():
        if register.get("reset") is not None:
            reset_users[register["reset"]].append(index)
            if register["output"] is not None:
                reset_outputs[register["reset"]].append(register["output"])
        for reset, outputs in register.get("resets", []):
            reset_users[reset].append(index)
            reset_outputs[reset].extend(outputs)

    # the reset most of each domain uses
    domain_resets = defaultdict(Counter)
    for index, register in registers.items():
        if cells[index]["type"] == "TRELLIS_FF" and register["reset"] is not None:
            domain_resets[register["domain"]][register["reset"]] += 1
    domain_reset = {domain: counts.most_common(1)[0][0] for domain, counts in domain_resets.items()}

    print(f"rdc_check: {len(reset_users)} asynchronous reset nets, "
          f"{len({r['domain'] for r in registers.values() if r['domain']})} clock domains")
    for domain in sorted(domain_reset):
        print(f"rdc_check:   domain {domain}: reset {label(domain_reset[domain])}, "
              f"{sum(domain_resets[domain].values())} of its registers on "
              f"{len(domain_resets[domain])} reset nets")

    # Follow each reset and the outputs of its registers to their observers.
    # An observer passes when every root not clocked in its own domain also
    # asserts its asynchronous reset. One without a reset passes when those
    # roots assert the main reset of its domain, as the whole domain is then
    # reset with it.
    findings = {}
    for reset, members in sorted(reset_users.items(), key=lambda item: label(item[0])):
        reset_roots = roots(reset)
        starts = {reset: label(reset)}
        for output in reset_outputs[reset]:
            if output not in reset_users:
                starts.setdefault(output, label(output))
        origin = dict(starts)
        queue = list(starts)
        while queue:
            net = queue.pop()
            for index, port, _ in users.get(net, []):
                cell = cells[index]
                kind = cell["type"]
                outputs = []
                if kind in COMB:
                    outputs = [out for out, ins in COMB[kind].items() if port in ins]
                elif kind == "MULT18X18D" and MULT_INPUTS.match(port):
                    outputs = [out for out in cell["nets"] if re.match(r"^P\d+$", out)]
                for out in outputs:
                    for out_net in cell["nets"][out]:
                        if out_net not in origin:
                            origin[out_net] = origin[net]
                            queue.append(out_net)
                if outputs or (kind in COMB and kind != "TRELLIS_DPR16X4"):
                    continue

                # a register or memory input
                register = registers.get(index)
                if register is not None:
                    if kind == "DP16KD":
                        if not dp16_observed(register, port):
                            continue
                        domain = dp16_domain(cell, port)
                    else:
                        if port not in register["observed"]:
                            continue
                        domain = register["domain"]
                    output = register.get("output")
                    if output is not None and SYNCHRONIZER.search(label(output)):
                        continue
                    foreign = frozenset(root for root in reset_roots if root[1] != domain)
                    if not foreign:
                        continue
                    own = register.get("reset")
                    main_reset = domain_reset.get(domain)
                    if own is not None:
                        covered = foreign <= roots(own)
                    else:
                        covered = main_reset is not None and foreign <= roots(main_reset)
                    if covered:
                        continue
                    name = label(output) if output is not None else cell["name"]
                    name = re.sub(r"\[\d+\]$", "", name)
                    instance, _, leaf = name.rpartition(".")
                    cover = roots(own if own is not None else main_reset) if (
                        own is not None or main_reset is not None) else frozenset()
                    key = (label(reset), instance or "(top)", domain)
                    entry = findings.setdefault(key, {
                        "registers": set(), "bits": set(), "via": set(), "own": set(), "open": set()})
                    entry["registers"].add(short(leaf))
                    entry["bits"].add(index)
                    entry["via"].add(short(re.sub(r"\[\d+\]$", "", origin[net])))
                    entry["own"].add(label(own) if own is not None else "none")
                    entry["open"] |= {short(root) for root, _ in foreign - cover}
                    continue
                ignored = IGNORED_SINKS.get(kind, set())
                if ignored is None or port in ignored:
                    continue
                if kind in ("TRELLIS_FF", "ODDRX1F"):
                    continue
                unclassified.append(f"{label(reset)} reaches {kind} {cell['name']}.{port}")

    lines = []
    def listing(names, most=3):
        names = sorted(names, key=lambda name: (len(name), name))
        more = f" and {len(names) - most} more" if len(names) > most else ""
        return ", ".join(names[:most]) + more

    for (reset, instance, domain), entry in sorted(findings.items()):
        lines.append(f"{reset} -> {instance} in {domain}: {len(entry['bits'])} bits "
                     f"({listing(entry['registers'])}) reset by {listing(entry['own'], 2)}, "
                     f"through {listing(entry['via'], 2)}; asserted without them by "
                     f"{listing(entry['open'], 4)}")
    for line in sorted(set(unclassified)):
        lines.append("unclassified: " + line)
    text = "\n".join(lines)
    if output_path:
        with open(output_path, "w") as handle:
            handle.write(text + ("\n" if text else ""))
    for line in lines:
        print("rdc_check: FAIL: " + line)
    if lines:
        print(f"rdc_check: {len(findings)} crossings of a reset into registers it does not reset, "
              f"{len(set(unclassified))} unclassified")
        sys.exit(1)
    print(f"rdc_check: pass, {len(reset_users)} reset nets followed")


if __name__ == "__main__":
    main()
