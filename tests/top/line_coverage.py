#!/usr/bin/env python3
# Line coverage of the RTL from an LCOV file

import sys
from pathlib import Path

TARGET = 90.0


def main():
    if len(sys.argv) != 3:
        print("usage: line_coverage.py <lcov file> <rtl directory>")
        return 1
    info = Path(sys.argv[1])
    root = Path(sys.argv[2]).resolve()
    if not info.exists():
        print(f"line_coverage: {info} is missing")
        return 1

    # count lines with a counter and those hit, per RTL file
    files = {}
    current = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            path = Path(line[3:]).resolve()
            current = files.setdefault(path, {}) if root in path.parents else None
        elif line.startswith("DA:") and current is not None:
            number, hits = line[3:].split(",")[:2]
            current[int(number)] = max(current.get(int(number), 0), int(hits))
    if not files:
        print(f"line_coverage: no RTL file under {root} in {info}")
        return 1

    total = hit = 0
    for path in sorted(files):
        lines = files[path]
        covered = sum(1 for count in lines.values() if count > 0)
        total += len(lines)
        hit += covered
        print(f"{100.0 * covered / len(lines):6.1f} %  {covered:5d} of {len(lines):5d}  {path.relative_to(root.parent)}")
    share = 100.0 * hit / total
    print(f"{share:6.1f} %  {hit:5d} of {total:5d}  all RTL lines, target {TARGET:.0f} %")
    return 0 if share >= TARGET else 1


if __name__ == "__main__":
    sys.exit(main())
