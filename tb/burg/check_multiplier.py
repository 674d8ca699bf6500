#!/usr/bin/env python3
"""Compares the synthesized multiplier, block registers included, with its behavioural description, signed
and unsigned."""
import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build/burg/multiplier"
HERE = Path(__file__).resolve().parent


def run(command, timeout):
    print("+", " ".join(str(part) for part in command), flush=True)
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrupt", action="store_true", help="drop the output register from the netlist")
    args = parser.parse_args()

    for tool in ("yosys", "yosys-config", "verilator"):
        if shutil.which(tool) is None:
            print(f"{tool} not found")
            return 2
    BUILD.mkdir(parents=True, exist_ok=True)
    cells = run(["yosys-config", "--datdir"], 60).stdout.strip() + "/ecp5/cells_bb.v"
    status = 0
    for signed in (1, 0):
        status = max(status, check(cells, signed, args.corrupt))
    return status


def check(cells, signed, corrupt):
    build = BUILD / f"signed_{signed}"
    build.mkdir(parents=True, exist_ok=True)
    netlist = build / "netlist.v"
    result = run(["yosys", "-q", "-p", f"read_slang rtl/dsp_multiplier.sv -v {cells} --top dsp_multiplier "
                  f"-G SIGNED={signed}; synth_ecp5 -nowidelut -top dsp_multiplier; "
                  f"rename dsp_multiplier dsp_multiplier_netlist; write_verilog -noattr {netlist}"], 600)
    if result.returncode != 0 or not netlist.exists():
        print(result.stdout[-2000:], result.stderr[-2000:])
        return 2
    text = netlist.read_text()
    if "MULT18X18D" not in text:
        print("the netlist holds no MULT18X18D")
        return 1
    if corrupt:
        netlist.write_text(text.replace('.REG_OUTPUT_CLK("CLK0")', '.REG_OUTPUT_CLK("NONE")'))

    result = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", f"-GSIGNED={signed}",
                  "-Mdir", str(build / "obj"), str(HERE / "MULT18X18D.v"), str(netlist),
                  str(ROOT / "rtl/dsp_multiplier.sv"), str(HERE / "tb_multiplier.sv"),
                  "--top-module", "tb_multiplier", "-o", "tb_multiplier"], 1200)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        return 2
    result = run([str(build / "obj/tb_multiplier")], 600)
    log = result.stdout + result.stderr
    print(f"signed {signed}: " + log, end="")
    if result.returncode != 0 or "1 passed, 0 failed" not in log:
        return 1
    return 0

if __name__ == "__main__":
    sys.exit(main())
