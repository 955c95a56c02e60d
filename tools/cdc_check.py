#!/usr/bin/env python3
"""Clock crossing check on a routed design.

Reads routed.json.gz written by flow/post_route.py and report.json written by
nextpnr, finds every path between clocked cells of different clocks and
checks each against the crossing rules:

  synchronizer  the sink is a first synchronizer stage (its output net is
                named meta), fed straight from a flop with no logic between,
                and the routed delay is below the faster clock's period
  async reset   the sink is the asynchronous reset of a flop
  memory read   the source is a dual-clock memory (a FIFO or page RAM, named
                memory) read through at most two LUTs: the word was written
                before its pointer or ownership crossed through a synchronizer,
                so it is stable; the routed delay must be below the faster
                clock's period
  waived        the sink net matches a line of the waiver file (data held
                stable by a synchronized handshake), and the routed delay is
                below the faster clock's period

Any other crossing, a missing input or an unknown clock fails the check.
Usage: cdc_check.py ROUTED_JSON_GZ REPORT_JSON WAIVERS [OUTPUT_TEXT]
"""

import gzip
import json
import re
import sys
from collections import defaultdict

LUT_DELAY_NS = 0.45

# ports of clocked cells, grouped by the clock port that times them
SEQUENTIAL = {
    "TRELLIS_FF": {"CLK": (["DI", "M", "CE", "LSR"], ["Q"])},
    "TRELLIS_RAMW": {"WCK": (["A0", "A1", "B0", "B1", "C0", "C1", "D0", "D1"], [])},
    "DP16KD": {
        "CLKA": (r"^(DIA\d+|ADA\d+|CEA|OCEA|WEA|CSA\d|RSTA)$", r"^DOA\d+$"),
        "CLKB": (r"^(DIB\d+|ADB\d+|CEB|OCEB|WEB|CSB\d|RSTB)$", r"^DOB\d+$"),
    },
}
RAM_COMB_WRITE = r"^(WAD\d|WD\d|WRE)$"

# which inputs of a logic cell reach each of its outputs
COMB_INPUTS = {
    "F": ("A", "B", "C", "D", "FCI"),
    "FCO": ("A", "B", "C", "D", "FCI"),
    "OFX": ("A", "B", "C", "D", "F1", "M", "FXA", "FXB"),
}


def fail(message):
    print("cdc_check: FAIL: " + message)
    sys.exit(1)


def port_matches(rule, port):
    if isinstance(rule, list):
        return port in rule
    return re.match(rule, port) is not None


def main():
    if len(sys.argv) < 4:
        fail("usage: cdc_check.py ROUTED_JSON_GZ REPORT_JSON WAIVERS [OUTPUT_TEXT]")
    routed_path, report_path, waiver_path = sys.argv[1:4]
    output_path = sys.argv[4] if len(sys.argv) > 4 else None

    try:
        with gzip.open(routed_path, "rt") as handle:
            design = json.load(handle)
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(str(error))

    # read the waivers: one regular expression and a reason a line
    waivers = []
    with open(waiver_path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            parts = line.split(None, 1)
            if len(parts) != 2:
                fail(f"{waiver_path}:{number}: expected a pattern and a reason")
            waivers.append((re.compile(parts[0]), parts[1], number))

    # clock periods from the report
    periods = {}
    for clock, figures in report.get("fmax", {}).items():
        constraint = figures.get("constraint")
        if not constraint:
            fail(f"clock {clock} has no constraint in {report_path}")
        periods[clock] = 1000.0 / constraint
    if not periods:
        fail(f"no clock section in {report_path}")

    cells = design["cells"]
    nets = design["nets"]
    print(f"cdc_check: {len(cells)} cells, {len(nets)} nets, clocks: "
          + ", ".join(f"{name} {1000.0 / period:.2f} MHz" for name, period in sorted(periods.items())))

    # sequential outputs and inputs with their clock
    source_clock = {}
    sink_clock = {}
    for name, cell in cells.items():
        ports = cell.get("ports", {})
        kind = cell["type"]
        if kind == "TRELLIS_COMB" and "WCK" in ports:
            clock = ports["WCK"][0]
            source_clock[(name, "F")] = clock
            for port in ports:
                if re.match(RAM_COMB_WRITE, port):
                    sink_clock[(name, port)] = clock
            continue
        # a dual-clock EBR reads on the port whose clock enable is driven, and
        # in its 36-bit mode that port drives both DOA and DOB
        read_port = None
        if kind == "DP16KD" and ("CEA" in ports) != ("CEB" in ports):
            read_port = "CLKA" if "CEA" in ports else "CLKB"
        for clock_port, (inputs, outputs) in SEQUENTIAL.get(kind, {}).items():
            if clock_port not in ports:
                continue
            clock = ports[clock_port][0]
            if read_port is not None:
                write_port = "CLKB" if read_port == "CLKA" else "CLKA"
                for port, (net, direction) in ports.items():
                    if direction == "PORT_OUT" and re.match(r"^DO[AB]\d+$", port):
                        source_clock[(name, port)] = ports[read_port][0]
                    elif direction == "PORT_IN" and re.match(r"^DI[AB]\d+$", port) and write_port in ports:
                        sink_clock[(name, port)] = ports[write_port][0]
            for port, (net, direction) in ports.items():
                if direction == "PORT_OUT" and port_matches(outputs, port):
                    if read_port is None:
                        source_clock[(name, port)] = clock
                elif direction == "PORT_IN" and port_matches(inputs, port):
                    if read_port is None or not re.match(r"^DI[AB]\d+$", port):
                        sink_clock[(name, port)] = clock

    # worst arrival per source clock at every net, through the logic
    user_delay = {}
    for net_name, net in nets.items():
        for user_cell, user_port, delay in net["users"]:
            user_delay[(net_name, user_cell, user_port)] = delay
    net_source = {}
    for (cell_name, port), clock in source_clock.items():
        net_source[cells[cell_name]["ports"][port][0]] = (cell_name, clock)

    memo = {}
    sys.setrecursionlimit(100000)

    def arrival(net_name, depth=0):
        if net_name in memo:
            return memo[net_name]
        if depth > 5000:
            fail(f"logic loop through net {net_name}")
        result = {}
        if net_name in net_source:
            cell_name, clock = net_source[net_name]
            result[clock] = (0.0, cell_name, 0)
        else:
            net = nets.get(net_name)
            driver = net["driver"][0] if net else None
            cell = cells.get(driver)
            if cell and cell["type"] == "TRELLIS_COMB" and "WCK" not in cell.get("ports", {}):
                out_port = net["driver"][1]
                for in_port, (in_net, direction) in cell["ports"].items():
                    if direction != "PORT_IN" or in_port not in COMB_INPUTS.get(out_port, ()):
                        continue
                    wire = user_delay.get((in_net, driver, in_port), 0.0)
                    for clock, (time, start, luts) in arrival(in_net, depth + 1).items():
                        total = time + wire + LUT_DELAY_NS
                        if clock not in result or total > result[clock][0]:
                            result[clock] = (total, start, luts + 1)
        memo[net_name] = result
        return result

    crossings = []
    for (cell_name, port), sink_domain in sink_clock.items():
        net_name = cells[cell_name]["ports"][port][0]
        wire = user_delay.get((net_name, cell_name, port), 0.0)
        for clock, (time, start, luts) in arrival(net_name).items():
            crossings.append((start, clock, cell_name, port, sink_domain, time + wire, luts, net_name))

    # classify every path that ends on another clock
    summary = defaultdict(lambda: [0, 0.0, "", 0.0])
    failures = []
    for start, clock, sink, port, sink_domain, delay, luts, net_name in crossings:
        if clock == sink_domain:
            continue
        if clock not in periods or sink_domain not in periods:
            failures.append(f"unconstrained clock on crossing {start} -> {sink}.{port} "
                            f"({clock} -> {sink_domain})")
            continue
        bound = min(periods[clock], periods[sink_domain])
        sink_cell = cells[sink]
        sink_output = sink_cell.get("ports", {}).get("Q", [""])[0]
        leaf = sink_output.split(".")[-1]
        memory_read = ".memory" in start and cells[start]["type"] in ("TRELLIS_COMB", "DP16KD") and luts <= 2
        if port == "LSR" and sink_cell.get("SRMODE") == "ASYNC":
            kind = "async reset"
        elif memory_read:
            kind = "memory read"
            if delay >= bound:
                failures.append(f"memory read {start} -> {sink}: {delay:.3f} ns >= {bound:.3f} ns")
        elif re.match(r"^meta(\[\d+\])?$", leaf):
            kind = "synchronizer"
            if luts:
                failures.append(f"logic before synchronizer {sink_output}: {luts} LUTs from {start}")
            if delay >= bound:
                failures.append(f"synchronizer {sink_output}: {delay:.3f} ns >= {bound:.3f} ns")
        else:
            kind = None
            for pattern, reason, number in waivers:
                if pattern.search(sink_output) or pattern.search(net_name) or pattern.search(sink):
                    kind = "waived:" + str(number)
                    break
            if kind is None:
                failures.append(f"unsynchronized crossing {start} -> {sink}.{port} "
                                f"({clock} -> {sink_domain}, net {net_name})")
                kind = "unsynchronized"
            elif delay >= bound:
                failures.append(f"waived crossing {sink}.{port}: {delay:.3f} ns >= {bound:.3f} ns")
        row = summary[(clock, sink_domain, kind)]
        row[0] += 1
        if delay > row[1]:
            row[1] = delay
            row[2] = f"{start} -> {sink}.{port}"
        row[3] = bound

    lines = [f"{'from':<24} {'to':<24} {'kind':<16} {'paths':>6} {'worst ns':>9} {'bound ns':>9}  worst path"]
    for (clock, sink_domain, kind), (count, worst, path, bound) in sorted(summary.items()):
        lines.append(f"{clock:<24} {sink_domain:<24} {kind:<16} {count:>6} {worst:>9.3f} {bound:>9.3f}  {path}")
    text = "\n".join(lines)
    print(text)
    if output_path:
        with open(output_path, "w") as handle:
            handle.write(text + "\n")
            for line in failures:
                handle.write("FAIL " + line + "\n")
    if failures:
        for line in failures[:50]:
            print("cdc_check: FAIL: " + line)
        print(f"cdc_check: {len(failures)} failures")
        sys.exit(1)
    print(f"cdc_check: pass, {sum(row[0] for row in summary.values())} crossing paths checked")


if __name__ == "__main__":
    main()
