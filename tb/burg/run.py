#!/usr/bin/env python3
"""Builds the repair engine testbench with Verilator, runs it on model vectors and checks the result."""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build/burg"
HERE = Path(__file__).resolve().parent


def run(command, timeout):
    print("+", " ".join(str(part) for part in command), flush=True)
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--random", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit to see the check fail")
    parser.add_argument("--build", default=str(BUILD), help="build folder")
    parser.add_argument("--release-offset", type=int, default=None,
                        help="cycles from the tick to the first read, RELEASE_OFFSET unless given")
    parser.add_argument("--jobs", type=int, default=8, help="Verilator build jobs")
    args = parser.parse_args()
    build = Path(args.build)

    if shutil.which("verilator") is None:
        print("verilator not found")
        return 2
    build.mkdir(parents=True, exist_ok=True)
    vectors = build / "vectors.txt"
    command = [sys.executable, str(HERE / "make_vectors.py"), "--random", str(args.random),
               "--seed", str(args.seed), "--out", str(vectors)]
    if args.corrupt:
        command.append("--corrupt")
    result = run(command, 600)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr)
        return 1 if result.returncode == 1 else 2

    sources = [ROOT / line for line in (HERE / "files.f").read_text().split()]
    result = run(["verilator", "--binary", "--timing", "--assert", "-Wall", "-Wno-fatal", "-O2", "-j", str(args.jobs),
                  "-Mdir", str(build / "obj"), str(HERE / "lint.vlt"), *sources, str(HERE / "tb_burg.sv"),
                  "--top-module", "tb_burg", "-o", "tb_burg"], 1200)
    (build / "verilator.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        return 2

    plusargs = [f"+vectors={vectors}"]
    if args.release_offset is not None:
        plusargs.append(f"+release_offset={args.release_offset}")
    result = run([str(build / "obj/tb_burg"), *plusargs], 1800)
    log = result.stdout + result.stderr
    (build / "sim.log").write_text(log)
    for line in log.splitlines():
        if not re.match(r"chirp \d+: pass", line) and not line.startswith("- "):
            print(line)
    summary = re.search(r"^(\d+) passed, (\d+) failed$", log, re.MULTILINE)
    if summary is None:
        print("no summary from the simulation")
        return 2
    if result.returncode != 0 or int(summary.group(2)) != 0 or "%Error" in log:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
