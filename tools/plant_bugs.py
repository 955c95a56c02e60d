#!/usr/bin/env python3
"""Planted-bug table: draw faults, then check that the project's checks catch them.

  plant_bugs.py draw --seed N --count K FILE...   append K drawn rows to the table
  plant_bugs.py run [--only ID,...] [--jobs N]    plant each row in a scratch copy
                                                  and run its check; every row must fail

Each row names a file, the text of the drawn line, an operator from the fixed
list below and the check that must catch it. A row whose verdict column says
"equivalent: <reason>" has been shown not to change behaviour; it stays in
the table and a further row is drawn in its place. The row follows its line by
text: where the line has moved it is found again, and where it has been
rewritten the most similar line of the file takes the fault.
"""

import argparse
import concurrent.futures
import difflib
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

TABLE = "tests/planted_bugs.tsv"
HEADER = "id\tfile\toperator\tcheck\tline\tverdict"

# fixed operator list: name, pattern that must occur in the line, replacement
OPERATORS = [
    ("equality-swap", r"==", "!="),
    ("inequality-swap", r"!=", "=="),
    ("and-to-or", r"&&", "||"),
    ("or-to-and", r"\|\|", "&&"),
    ("drop-not", r"!(?=[A-Za-z_(])", ""),
    ("increment-to-decrement", r"\+ 1'b1", "- 1'b1"),
    ("constant-plus-one", r"(?<![\w'])(\d+)(?![\w'.])", None),
    ("stuck-low", r"<= 1'b1;", "<= 1'b0;"),
    ("stuck-high", r"<= 1'b0;", "<= 1'b1;"),
    ("site-swap", r'SITE "[A-Z]+\d+"', None),
    ("io-type-swap", r"IO_TYPE=LVCMOS(18|33)", None),
    ("frequency-halve", r"(\d+(\.\d+)?) MHz", None),
]

CHECK_FOR_FILE = [
    (r"^constraints/.*\.lpf$", "pins"),
    (r"^rtl/(code|buffer)/", "unit-official"),
    (r"^rtl/link/", "link-smoke"),
    (r"^rtl/engine/", "engine-smoke"),
    (r"^rtl/media/", "media-smoke"),
    (r"^rtl/cache/", "cache-smoke"),
    (r"^rtl/ctl/", "ctl-smoke"),
]

CHECK_COMMANDS = {
    "pins": ["python3", "tools/check_pins.py", "build/synth/dual/hdc.json"],
    "unit-official": ["make", "-s", "unit-official"],
    "link-smoke": ["bash", "tests/unit/sata_link/dev/run.sh"],
    "engine-smoke": ["bash", "tests/unit/dma_engine/dev/run.sh"],
    "media-smoke": ["make", "-s", "-C", "tests/unit/media/dev"],
    "cache-smoke": ["make", "-s", "-C", "tests/unit/sdram_cache/dev"],
    "ctl-smoke": ["env", "CTL_RTL_ONLY=1", "bash", "tests/unit/ctl/dev/run.sh"],
}


def apply_operator(name, line, rng_seed):
    rng = random.Random(rng_seed)
    for operator, pattern, replacement in OPERATORS:
        if operator != name:
            continue
        matches = list(re.finditer(pattern, line))
        if not matches:
            return None
        match = matches[rng.randrange(len(matches))]
        if operator == "constant-plus-one":
            new = str(int(match.group(1)) + 1)
        elif operator == "site-swap":
            new = 'SITE "A2"' if 'SITE "A2"' not in line else 'SITE "A3"'
        elif operator == "io-type-swap":
            new = "IO_TYPE=LVCMOS33" if match.group(1) == "18" else "IO_TYPE=LVCMOS18"
        elif operator == "frequency-halve":
            new = f"{float(match.group(1)) / 2:g} MHz"
        else:
            new = replacement
        return line[:match.start()] + new + line[match.end():]
    raise SystemExit(f"plant_bugs: unknown operator {name}")


def check_for(path):
    for pattern, check in CHECK_FOR_FILE:
        if re.match(pattern, path):
            return check
    return None


DECLARATION = re.compile(r"^(logic|wire|reg|input|output|inout|typedef|parameter|localparam|"
                         r"module|function|task|import|genvar|int|integer|bit)\b")


def candidate(line):
    stripped = line.strip()
    return (stripped and not stripped.startswith(("//", "#", "`"))
            and not DECLARATION.match(stripped))


def read_table():
    if not os.path.exists(TABLE):
        return []
    rows = []
    with open(TABLE) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != HEADER:
        raise SystemExit(f"plant_bugs: {TABLE} has no header line")
    for number, text in enumerate(lines[1:], 2):
        fields = text.split("\t")
        if len(fields) == 5:
            fields.append("")
        if len(fields) != 6:
            raise SystemExit(f"plant_bugs: {TABLE}:{number}: expected 6 fields")
        rows.append(dict(zip(["id", "file", "operator", "check", "line", "verdict"], fields)))
    return rows


def draw(arguments):
    rows = read_table()
    rng = random.Random(arguments.seed)
    taken = {(row["file"], row["line"]) for row in rows}
    added = 0
    attempts = 0
    while added < arguments.count and attempts < 10000:
        attempts += 1
        path = rng.choice(arguments.files)
        check = check_for(path)
        if check is None:
            raise SystemExit(f"plant_bugs: no check covers {path}")
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
        index = rng.randrange(len(lines))
        line = lines[index]
        if not candidate(line) or (path, line.strip()) in taken:
            continue
        operators = [name for name, pattern, _ in OPERATORS if re.search(pattern, line)]
        if not operators:
            continue
        operator = rng.choice(operators)
        row_id = f"B{len(rows) + 1:03d}"
        rows.append({"id": row_id, "file": path, "operator": operator,
                     "check": check, "line": line.strip(), "verdict": ""})
        taken.add((path, line.strip()))
        added += 1
        print(f"plant_bugs: drew {row_id} {path}: {operator}: {line.strip()}")
    with open(TABLE, "w") as handle:
        handle.write(HEADER + "\n")
        for row in rows:
            handle.write("\t".join(row[key] for key in ["id", "file", "operator", "check", "line", "verdict"]) + "\n")
    print(f"plant_bugs: {added} rows added, {len(rows)} in {TABLE}")


def locate(lines, text):
    stripped = [line.strip() for line in lines]
    if text in stripped:
        return stripped.index(text), "exact"
    best = difflib.get_close_matches(text, stripped, n=1, cutoff=0.6)
    if best:
        return stripped.index(best[0]), "followed"
    return None, "lost"


def scratch_check(check, timeout, plant=None):
    """Run one check in a scratch copy of the tracked tree, with a line
    replaced when plant is (file, index, text). Returns (status, last line),
    status None on a time-out."""
    scratch = tempfile.mkdtemp(prefix="planted-")
    try:
        tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True,
                                 check=True).stdout.split()
        for path in tracked:
            target = os.path.join(scratch, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(path, target)
        os.makedirs(os.path.join(scratch, "build"), exist_ok=True)
        if os.path.exists("build/synth"):
            shutil.copytree("build/synth", os.path.join(scratch, "build/synth"))
        if plant:
            path, index, text = plant
            with open(path) as handle:
                lines = handle.read().split("\n")
            lines[index] = text
            with open(os.path.join(scratch, path), "w") as handle:
                handle.write("\n".join(lines))
        result = subprocess.run(CHECK_COMMANDS[check], cwd=scratch,
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, "timed out"
    finally:
        shutil.rmtree(scratch, ignore_errors=True)
    # report the last failure line, or the last line
    output = (result.stdout + result.stderr).strip().splitlines() or [""]
    failures = [line for line in output if re.search(r"FAIL|[Ee]rror", line)]
    return result.returncode, (failures or output)[-1].strip()[:120]


def run(arguments):
    rows = read_table()
    if not rows:
        raise SystemExit(f"plant_bugs: FAIL: {TABLE} is empty")
    only = set(arguments.only.split(",")) if arguments.only else None
    missed = []
    plants = []
    for row in rows:
        if only and row["id"] not in only:
            continue
        if row["verdict"].startswith("equivalent"):
            print(f"plant_bugs: {row['id']} listed as {row['verdict']}, not run")
            continue
        with open(row["file"]) as handle:
            lines = handle.read().split("\n")
        index, how = locate(lines, row["line"])
        if index is None:
            missed.append(f"{row['id']}: line lost in {row['file']}")
            continue
        planted = apply_operator(row["operator"], lines[index], row["id"])
        if planted is None:
            missed.append(f"{row['id']}: operator {row['operator']} does not apply to the followed line")
            continue
        print(f"plant_bugs: {row['id']} {row['file']}:{index + 1} ({how}) {row['operator']}")
        print(f"  - {lines[index].strip()}\n  + {planted.strip()}")
        plants.append((row, (row["file"], index, planted)))

    # A check that already fails on the design as committed cannot catch a
    # planted bug, so every check must first pass without one.
    checks = sorted({row["check"] for row, _ in plants})
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        clean = dict(zip(checks, pool.map(lambda check: scratch_check(check, arguments.timeout), checks)))
        for check in checks:
            status, tail = clean[check]
            if status != 0:
                missed.append(f"check {check} fails without a planted bug ({tail}), its rows cannot be judged")
            else:
                print(f"plant_bugs: check {check} passes on the committed design")
        judged = [(row, plant) for row, plant in plants if clean[row["check"]][0] == 0]
        outcomes = pool.map(lambda item: scratch_check(item[0]["check"], arguments.timeout, item[1]), judged)
        for (row, _), (status, tail) in zip(judged, outcomes):
            if status is None:
                missed.append(f"{row['id']}: check {row['check']} timed out")
            elif status == 0:
                missed.append(f"{row['id']}: check {row['check']} passed with the bug planted")
                print(f"plant_bugs: {row['id']} MISSED")
            else:
                print(f"plant_bugs: {row['id']} caught by {row['check']}: {tail}")
    if missed:
        for line in missed:
            print("plant_bugs: FAIL: " + line)
        sys.exit(1)
    print(f"plant_bugs: pass, every planted bug was caught")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("files", nargs="+")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--only")
    run_parser.add_argument("--timeout", type=int, default=1800)
    run_parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments)
    else:
        run(arguments)


if __name__ == "__main__":
    main()
