#!/usr/bin/env python3
"""Timing summary of routed builds.

Reads build/pnr/<build>/seed<n>/report.json and pnr.log for the builds and
seeds given and prints one table: achieved frequency against target for
every clock, hold violations found, and utilization. A missing report is a
failure, not a blank.
Usage: timing_summary.py BUILD:SEED[,SEED...] ...
"""

import json
import re
import sys

TARGETS = {"clk_core": 90.0, "clk_sdram": 125.0, "clk_tx": 75.03, "clk_rx": 75.03,
           "clk_ctl": 50.0, "clk_nrz[0]": 80.0, "clk_nrz[1]": 80.0, "osc_clk": 25.0}
NAMES = {"clk_core": "core90", "clk_sdram": "sdram125", "clk_tx": "tx75", "clk_rx": "rx75",
         "clk_ctl": "ctl50", "clk_nrz[0]": "nrz0", "clk_nrz[1]": "nrz1", "osc_clk": "osc25"}


def clock_key(name):
    for key in TARGETS:
        if key in name:
            return key
    return None


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: timing_summary.py BUILD:SEED[,SEED...] ...")
    failed = False
    rows = []
    for argument in sys.argv[1:]:
        build, seeds = argument.split(":")
        for seed in seeds.split(","):
            folder = f"build/pnr/{build}/seed{seed}"
            try:
                with open(f"{folder}/report.json") as handle:
                    report = json.load(handle)
                with open(f"{folder}/pnr.log") as handle:
                    log = handle.read()
            except OSError as error:
                print(f"timing_summary: FAIL: {build} seed {seed}: {error}")
                failed = True
                continue
            if not report.get("fmax"):
                print(f"timing_summary: FAIL: {build} seed {seed}: no clock section in the report")
                failed = True
                continue
            hold = re.findall(r"(\d+) Hold/min time violations", log)
            hold_count = sum(int(count) for count in hold)
            figures = {}
            for name, values in report["fmax"].items():
                key = clock_key(name)
                if key is None:
                    print(f"timing_summary: FAIL: {build} seed {seed}: unknown clock {name}")
                    failed = True
                    continue
                figures[key] = values["achieved"]
            met = all(figures[key] >= TARGETS[key] for key in figures) and hold_count == 0
            failed |= not met
            comb = report["utilization"]["TRELLIS_COMB"]["used"]
            ram = report["utilization"]["DP16KD"]["used"]
            rows.append((build, seed, figures, hold_count, met, comb, ram))

    keys = [key for key in TARGETS if any(key in row[2] for row in rows)]
    header = "| Build | Seed | " + " | ".join(f"{NAMES[key]} ({TARGETS[key]:g})" for key in keys) + \
             " | Hold violations | LUT4 | EBR | Met |"
    print(header)
    print("|" + "---|" * (header.count("|") - 1))
    for build, seed, figures, hold_count, met, comb, ram in rows:
        cells = [f"{figures[key]:.2f}" if key in figures else "-" for key in keys]
        print(f"| {build} | {seed} | " + " | ".join(cells) +
              f" | {hold_count} | {comb:,} | {ram} | {'yes' if met else 'no'} |")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
