#!/usr/bin/env python3
"""Planted-fault check.

draw: picks new lines at random from the target files and a fault for each from the fixed operator
list, and appends the rows to tests/mutants.csv. Rows are never removed by this script.
run: applies each row to a fresh copy of the tracked tree, runs the row's check there and requires
it to fail. A row marked equivalent is reported but does not count, and a planned row fails the run.
"""
import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TABLE = ROOT / "tests/mutants.csv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "status"]

# target files and the check that must catch a fault in them
TARGETS = {
    "rtl/burst_detector.sv": "make -C tb/detector",
    "rtl/detector_threshold.sv": "make -C tb/detector",
    "rtl/detector_spans.sv": "make -C tb/detector",
    "rtl/detector_windows.sv": "make -C tb/detector",
    "rtl/burg_divider.sv": "make -C tb/burg",
    "rtl/burg_trainer.sv": "make -C tb/burg",
    "rtl/fft_butterfly.sv": "make -C tb/fft",
    "rtl/fft_output_buffer.sv": "make -C tb/fft",
    "rtl/fft_canceller.sv": "make -C tb/fft",
    "rtl/flash_access.sv": "make -C tb/flash",
    "constraints/shelter_rim.lpf": "make lpf-check",
}

RTL_OPERATORS = [
    ("relational-flip", r"(?<![<>=!])==(?!=)", "!="),
    ("relational-flip", r"!=", "=="),
    ("boundary-shift", r"(?<![<>=])<(?![<=])", "<="),
    ("boundary-shift", r"(?<![<>=])>(?![>=])", ">="),
    ("arithmetic-swap", r"(?<=\w|\)|\]) \+ (?=\w|\()", " - "),
    ("arithmetic-swap", r"(?<=\w|\)|\]) - (?=\w|\()", " + "),
    ("logic-swap", r"&&", "||"),
    ("logic-swap", r"\|\|", "&&"),
    ("constant-step", r"(?<![\w'.])([1-9]\d*)(?![\w'.])", None),
]

LPF_OPERATORS = [
    ("io-standard", r"IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"),
    ("io-standard", r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
    ("site-move", r'SITE "([A-Z]+)(\d+)"', None),
]


def applicable(path, text):
    operators = LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
    stripped = text.split("//")[0] if not path.endswith(".lpf") else text.split("#")[0]
    if not stripped.strip():
        return []
    if not path.endswith(".lpf") and re.match(r"\s*(module|import|parameter|localparam|input|output|logic\s*\[|typedef)", stripped):
        return []
    found = []
    for name, pattern, replacement in operators:
        if re.search(pattern, stripped):
            found.append((name, pattern, replacement))
    return found


def mutate(text, pattern, replacement, name):
    if name == "constant-step":
        return re.sub(pattern, lambda m: str(int(m.group(1)) + 1), text, count=1)
    if name == "site-move":
        return re.sub(pattern, lambda m: 'SITE "%s%d"' % (m.group(1), int(m.group(2)) + 1), text, count=1)
    return re.sub(pattern, replacement, text, count=1)


def load():
    if not TABLE.exists():
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def save(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def draw(count, seed, only=None):
    rows = load()
    rng = random.Random(seed)
    used = {(row["file"], row["line"]) for row in rows}
    next_id = max([int(row["id"]) for row in rows], default=0) + 1
    files = sorted(only or TARGETS)
    added = 0
    attempts = 0
    while added < count and attempts < 10000:
        attempts += 1
        path = rng.choice(files)
        lines = (ROOT / path).read_text().splitlines()
        number = rng.randrange(len(lines))
        if (path, str(number + 1)) in used:
            continue
        choices = applicable(path, lines[number])
        if not choices:
            continue
        name, pattern, replacement = rng.choice(choices)
        mutated = mutate(lines[number], pattern, replacement, name)
        if mutated == lines[number]:
            continue
        rows.append({"id": str(next_id), "file": path, "line": str(number + 1), "operator": name,
                     "original": lines[number], "mutated": mutated, "check": TARGETS[path],
                     "status": "drawn"})
        used.add((path, str(number + 1)))
        next_id += 1
        added += 1
    save(rows)
    print(f"drew {added} rows")


def tracked_copy(destination):
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True)
    for name in files.stdout.splitlines():
        source = ROOT / name
        if source.is_file():
            target = destination / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)


def run(selected, timeout):
    rows = load()
    if not rows:
        print("no rows in " + str(TABLE))
        return 1
    killed = survived = broken = 0
    baseline = {}
    for row in rows:
        if selected and row["id"] not in selected:
            continue
        if row["status"] in ("equivalent", "gone"):
            print(f"row {row['id']}: {row['status']}, not counted")
            continue
        # a row planned against RTL that is not written yet holds a line in the specification's names, so
        # it cannot run until its line is bound to the real one and its status set to drawn
        if row["status"] == "planned":
            print(f"row {row['id']}: planned against {row['file']} before its line exists, could not run")
            broken += 1
            continue
        # the unchanged tree must pass the check, or a failure says nothing about the fault
        if row["check"] not in baseline:
            with tempfile.TemporaryDirectory(prefix="mutant_base_") as directory:
                tracked_copy(Path(directory))
                try:
                    result = subprocess.run(row["check"], shell=True, cwd=directory, capture_output=True,
                                            text=True, timeout=timeout)
                    baseline[row["check"]] = result.returncode == 0
                except subprocess.TimeoutExpired:
                    baseline[row["check"]] = False
            if not baseline[row["check"]]:
                print(f"check '{row['check']}' fails on the unchanged tree")
        if not baseline[row["check"]]:
            print(f"row {row['id']}: could not run, its check fails without the fault")
            broken += 1
            continue
        with tempfile.TemporaryDirectory(prefix="mutant_") as directory:
            copy = Path(directory)
            tracked_copy(copy)
            path = copy / row["file"]
            lines = path.read_text().splitlines(keepends=True)
            matches = [number for number, text in enumerate(lines) if text.rstrip("\n") == row["original"]]
            if not matches:
                print(f"row {row['id']}: its line is gone from {row['file']}, not counted")
                continue
            index = min(matches, key=lambda number: abs(number + 1 - int(row["line"])))
            lines[index] = row["mutated"] + "\n"
            path.write_text("".join(lines))
            try:
                result = subprocess.run(row["check"], shell=True, cwd=copy, capture_output=True,
                                        text=True, timeout=timeout)
                caught = result.returncode != 0
            except subprocess.TimeoutExpired:
                caught = False
                print(f"row {row['id']}: check timed out")
                broken += 1
                continue
        if caught:
            killed += 1
            print(f"row {row['id']}: caught ({row['file']}:{row['line']} {row['operator']})")
        else:
            survived += 1
            print(f"row {row['id']}: NOT caught ({row['file']}:{row['line']} {row['operator']})")
    print(f"mutants: {killed} caught, {survived} not caught, {broken} could not run")
    return 0 if survived == 0 and broken == 0 and killed > 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=3)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--file", action="append")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("ids", nargs="*")
    run_parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments.count, arguments.seed, arguments.file)
        return 0
    return run(set(arguments.ids), arguments.timeout)


if __name__ == "__main__":
    sys.exit(main())
