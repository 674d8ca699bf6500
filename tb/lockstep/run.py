#!/usr/bin/env python3
"""Simulates a unit next to another revision of itself and compares every output on every cycle."""
import argparse
import fnmatch
import json
import re
import shutil
import subprocess
import sys
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
SUFFIX = "_reference"
PAIR = "lockstep_pair"


@dataclass
class Unit:
    top: str
    patterns: list
    testbench: str
    testbench_top: str
    cells: tuple = ()
    # the reference runs lag cycles behind: every input but clk and the undelayed ones reaches it through
    # registers, and every output but the aligned ones is compared with the candidate's of lag cycles before
    lag: int = 0
    undelayed: tuple = ()
    aligned: tuple = ()
    # the testbench's own cycle counter, printed with a difference
    cycle: str = "cycle"


UNITS = {
    "engine": Unit("burg_repair_engine", ["rim_pkg.sv", "dsp_multiplier.sv", "burg_*.sv"], "tb/burg/tb_burg.sv",
                   "tb_burg", ("tb/burg/MULT18X18D.v",)),
    "detector": Unit("burst_detector", ["rim_pkg.sv", "dsp_multiplier.sv", "detector_*.sv", "burst_detector.sv"],
                     "tb/detector/tb_burst_detector.sv", "tb_burst_detector", ("tb/burg/MULT18X18D.v",)),
    "row_mover": Unit("fb_row_mover", ["rim_pkg.sv", "fb_row_mover.sv"], "tb/frame_buffer/tb_row_mover.sv",
                      "tb_row_mover"),
    # the canceller stage adds a cycle ahead of the output queue, so the reference drain runs a cycle behind
    # and both queues see row_full in the same cycle
    "fft": Unit("range_fft_unit", ["rim_pkg.sv", "fft_*.sv", "range_fft_unit.sv"], "tb/fft/tb_range_fft_unit.sv",
                "tb_range_fft_unit", lag=1, undelayed=("row_full",), aligned=("row_word", "row_write"),
                cycle="cycle_count"),
}


class SetupError(Exception):
    pass


def run(command, timeout, cwd=ROOT):
    try:
        return subprocess.run([str(part) for part in command], cwd=cwd, capture_output=True, text=True,
                              timeout=timeout)
    except subprocess.TimeoutExpired as error:
        raise SetupError(f"{Path(str(command[0])).name} timed out after {timeout} s") from error


def selected(names, patterns):
    return sorted({name for name in names if any(fnmatch.fnmatch(name, p) for p in patterns)})


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def order_packages_first(sources):
    # a package must be parsed before the files that import it
    return sorted(sources, key=lambda item: (re.search(r"^\s*package\b", item[1], re.MULTILINE) is None,
                                             item[0]))


def reference_sources(reference, patterns):
    """Returns (file name, text) of the reference, from a directory or from a git revision."""
    path = Path(reference)
    if path.is_dir():
        rtl = path / "rtl" if (path / "rtl").is_dir() else path
        names = selected([item.name for item in rtl.iterdir()], patterns)
        return [(name, (rtl / name).read_text()) for name in names]
    result = run(["git", "rev-parse", "--verify", "--quiet", f"{reference}^{{commit}}"], 60)
    if result.returncode != 0:
        raise SetupError(f"reference {reference} is neither a directory nor a revision of {ROOT}")
    commit = result.stdout.strip()
    result = run(["git", "ls-tree", "--name-only", commit, "rtl/"], 60)
    if result.returncode != 0:
        raise SetupError(f"cannot list rtl/ of {reference}: {result.stderr.strip()}")
    names = selected([Path(line).name for line in result.stdout.split()], patterns)
    sources = []
    for name in names:
        shown = run(["git", "show", f"{commit}:rtl/{name}"], 60)
        if shown.returncode != 0:
            raise SetupError(f"cannot read rtl/{name} of {reference}: {shown.stderr.strip()}")
        sources.append((name, shown.stdout))
    return sources


def candidate_sources(candidate, patterns):
    path = Path(candidate)
    rtl = path / "rtl" if (path / "rtl").is_dir() else path
    if not rtl.is_dir():
        raise SetupError(f"candidate {candidate} is not a directory")
    names = selected([item.name for item in rtl.iterdir()], patterns)
    return [(name, (rtl / name).read_text()) for name in names]


def defined_names(sources):
    names = set()
    for _, text in sources:
        for match in re.finditer(r"^\s*(?:module|package|interface|program)\s+(?:automatic\s+|static\s+)?(\w+)",
                                 strip_comments(text), re.MULTILINE):
            names.add(match.group(1))
    return names


def rename(sources, names):
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    return [(name, pattern.sub(lambda match: match.group(1) + SUFFIX, text)) for name, text in sources]


def module_header(sources, top):
    """Returns the imports, the parameters (declaration, name) and the ports (direction, type, name,
    unpacked) of module top."""
    for _, text in sources:
        match = re.search(r"^\s*module\s+" + top + r"\b([^#(]*)(?:#\s*\(([^()]*)\)\s*)?\(([^()]*)\)\s*;",
                          strip_comments(text), re.MULTILINE)
        if match is None:
            continue
        imports = re.findall(r"import\s+[\w:*\s,]+;", match.group(1))
        parameters = []
        for item in filter(None, (" ".join(part.split()) for part in (match.group(2) or "").split(","))):
            parameter = re.fullmatch(r"parameter\s+(?:int\s+)?(\w+)\s*=\s*[\w']+", item)
            if parameter is None:
                raise SetupError(f"cannot parse the parameter '{item}' of {top}")
            parameters.append((item, parameter.group(1)))
        ports = []
        direction = None
        for item in match.group(3).split(","):
            item = " ".join(item.split())
            port = re.fullmatch(r"(?:(input|output|inout)\s+)?(.*?)\s*\b(\w+)\s*((?:\[[^\]]*\]\s*)*)", item)
            if port is None or (port.group(1) is None and direction is None):
                raise SetupError(f"cannot parse the port '{item}' of {top}")
            direction = port.group(1) or direction
            kind = port.group(2) or "logic"
            ports.append((direction, kind, port.group(3), port.group(4).strip()))
        return imports, parameters, ports
    raise SetupError(f"module {top} not found")


def package_types(sources, ports):
    """Returns, for each output and each array input whose type is a package typedef, that type as the
    reference declares it."""
    found = {}
    for _, text in sources:
        for package in re.finditer(r"^\s*package\s+(\w+)\s*;(.*?)\bendpackage\b", strip_comments(text),
                                   re.MULTILINE | re.DOTALL):
            for direction, kind, name, unpacked in ports:
                shape = not unpacked if direction == "output" else re.fullmatch(r"\[\s*\d+\s*\]", unpacked)
                if direction != "inout" and shape and re.fullmatch(r"\w+", kind) \
                        and re.search(r"(?:\btypedef\b[^;{}]*|\})\s*\b" + kind + r"\s*;", package.group(2)):
                    found[name] = f"{package.group(1)}{SUFFIX}::{kind}"
    return found


def declaration(kind, name, unpacked):
    return f"  {kind} {name}{(' ' + unpacked) if unpacked else ''};"


def pair_module(unit, imports, parameters, ports, reference_types=None):
    names = {name for _, _, name, _ in ports}
    if not {"clk", "reset"} <= names:
        raise SetupError(f"{unit.top} has no clk or reset port")
    outputs = [port for port in ports if port[0] == "output"]
    if not outputs:
        raise SetupError(f"{unit.top} has no outputs")
    missing = sorted(set(unit.undelayed + unit.aligned) - names)
    if missing:
        raise SetupError(f"{unit.top} has no port {', '.join(missing)}")
    override = " #(" + ", ".join(f".{name}({name})" for _, name in parameters) + ")" if parameters else ""
    delayed = [port for port in ports
               if unit.lag and port[0] == "input" and port[2] not in ("clk",) + unit.undelayed]
    lagging = [port for port in outputs if unit.lag and port[2] not in unit.aligned]

    lines = [f"module {PAIR}"]
    lines += [f"  {line}" for line in imports]
    if parameters:
        lines.append("#(")
        lines.append(",\n".join(f"  {text}" for text, _ in parameters))
        lines.append(")")
    lines.append("(")
    lines.append(",\n".join(f"  {direction} {kind} {name}{(' ' + unpacked) if unpacked else ''}"
                            for direction, kind, name, unpacked in ports))
    lines.append(");")
    lines.append("")
    # An output of a package type is declared as the reference declares it, and the two copies are compared
    # on the low bits they share, so a field added at the top of the candidate's type is not compared.
    reference_types = reference_types or {}
    for _, kind, name, unpacked in outputs:
        lines.append(declaration(reference_types.get(name, kind), name + SUFFIX, unpacked))
    for name in (port[2] for port in outputs if port[2] in reference_types):
        shared = f"{name}_shared_bits"
        lines.append(f"  localparam int {shared} = $bits({name}{SUFFIX}) < $bits({name}) ? $bits({name}{SUFFIX}) "
                     f": $bits({name});")
        lines.append("  initial")
        lines.append(f"    if ($bits({name}{SUFFIX}) != $bits({name}))")
        lines.append(f'      $display("lockstep port {name}: candidate %0d bits, reference %0d bits, low %0d compared",'
                     f" $bits({name}), $bits({name}{SUFFIX}), {shared});")
    lines.append("")
    lines.append(f"  {unit.top}{override} candidate (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name, _ in ports))
    lines.append("  );")
    lines.append("")

    # delayed inputs of the reference and delayed outputs of the candidate
    late = {}
    if delayed or lagging:
        lines.append(f"  // the reference runs {unit.lag} cycle{'s' if unit.lag > 1 else ''} behind the candidate")
        for _, kind, name, unpacked in delayed + lagging:
            for stage in range(unit.lag):
                lines.append(declaration(kind, f"{name}_lag{stage}", unpacked))
            late[name] = f"{name}_lag{unit.lag - 1}"
        lines.append("")
        lines.append("  always @(posedge clk) begin")
        for _, _, name, _ in delayed + lagging:
            lines.append(f"    {name}_lag0 <= {name};")
            for stage in range(1, unit.lag):
                lines.append(f"    {name}_lag{stage} <= {name}_lag{stage - 1};")
        lines.append("  end")
        lines.append("")
    # an array input of a package type reaches the reference element by element, cut to its width
    for direction, _, name, unpacked in ports:
        if direction == "input" and name in reference_types:
            source = late.get(name, name)
            late[name] = f"{name}_to{SUFFIX}"
            lines.append(declaration(reference_types[name], late[name], unpacked))
            lines.append(f"  for (genvar index = 0; index < $size({source}); index++)")
            lines.append(f"    assign {late[name]}[index] = {source}[index][$bits({late[name]}[index])-1:0];")
            lines.append("")
    lines.append(f"  {unit.top}{SUFFIX}{override} reference (")
    lines.append(",\n".join(
        f"    .{name}({name + SUFFIX if direction == 'output' else late.get(name, name)})"
        for direction, _, name, _ in ports))
    lines.append("  );")
    lines.append("")

    lines.append("  // outputs sampled at the edge that ends the cycle, from the first edge out of reset")
    lines.append("  logic armed = 1'b0;")
    lines.append("  longint compared = 0;")
    lines.append("  int differences = 0;")
    if unit.lag:
        # A register delays the release of an asynchronous reset by a whole cycle but its assertion by less,
        # so no port is compared while either copy is in reset.
        lines.append("  logic either_reset;")
        lines.append("")
        lines.append(f"  assign either_reset = reset || {late['reset']};")
    lines.append("")
    lines.append("  always @(posedge clk) begin")
    lines.append("    if (!reset)")
    lines.append("      armed <= 1'b1;")
    lines.append("    if (armed || !reset) begin")
    for _, _, name, _ in outputs:
        value = late.get(name, name)
        condition = f"{value} !== {name}{SUFFIX}"
        if name in reference_types:
            shared = f"{name}_shared_bits"
            condition = f"{value}[{shared}-1:0] !== {name}{SUFFIX}[{shared}-1:0]"
        if unit.lag:
            condition = f"!either_reset && {condition}"
        lines.append(f"      if ({condition}) begin")
        lines.append(f'        $display("lockstep difference in cycle %0d (testbench cycle %0d): port {name}, '
                     f'candidate %h, reference %h, bits %h differ", compared, {unit.testbench_top}.{unit.cycle}, '
                     f'{value}, {name}{SUFFIX}, {value} ^ {name}{SUFFIX});')
        lines.append("        differences++;")
        lines.append("      end")
    lines.append("      compared++;" if not unit.lag else "      compared += longint'(!either_reset);")
    lines.append("      if (differences != 0)")
    lines.append(f'        $fatal(1, "lockstep stopped after %0d cycles", compared);')
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  final")
    lines.append(f'    $display("lockstep compared %0d cycles of {len(outputs)} outputs, %0d differences",'
                 " compared, differences);")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def testbench(unit):
    text = (ROOT / unit.testbench).read_text()
    text, count = re.subn(r"\b" + unit.top + r"(\s+(?:#\s*\([^;]*?\)\s*)?)dut(\s*)\(", PAIR + r"\1dut\2(", text)
    if count != 1:
        raise SetupError(f"{unit.testbench} must place {unit.top} once as dut, found {count}")
    # probes of internal signals follow the reference copy
    text = re.sub(r"\bdut\.", "dut.reference.", text)
    return text


def build(unit, args, build_dir, overrides=()):
    reference = reference_sources(args.reference, unit.patterns)
    candidate = candidate_sources(args.candidate, unit.patterns)
    for label, sources in (("reference", reference), ("candidate", candidate)):
        if not any(name == unit.top + ".sv" for name, _ in sources):
            raise SetupError(f"{label} {getattr(args, label)} has no rtl/{unit.top}.sv")

    names = defined_names(reference)
    clashes = sorted(name for name in defined_names(candidate) if name.endswith(SUFFIX) or name == PAIR)
    if clashes:
        raise SetupError(f"candidate defines {', '.join(clashes)}, which the comparison uses itself")

    _, reference_parameters, reference_ports = module_header(reference, unit.top)
    imports, candidate_parameters, candidate_ports = module_header(candidate, unit.top)
    if [name for _, name in reference_parameters] != [name for _, name in candidate_parameters]:
        raise SetupError(f"parameters of {unit.top} differ")
    if reference_ports != candidate_ports:
        changed = [f"{' '.join(filter(None, old))} became {' '.join(filter(None, new))}"
                   for old, new in zip(reference_ports, candidate_ports) if old != new]
        if len(reference_ports) != len(candidate_ports):
            changed.append(f"{len(reference_ports)} ports became {len(candidate_ports)}")
        raise SetupError(f"ports of {unit.top} differ: {'; '.join(changed)}")

    for folder in ("reference", "candidate"):
        shutil.rmtree(build_dir / folder, ignore_errors=True)
        (build_dir / folder).mkdir(parents=True)
    files = []
    for folder, sources in (("reference", rename(reference, names)), ("candidate", candidate)):
        for name, text in order_packages_first(sources):
            (build_dir / folder / name).write_text(text)
            files.append(build_dir / folder / name)
    (build_dir / f"{PAIR}.sv").write_text(pair_module(unit, imports, candidate_parameters, candidate_ports,
                                                      package_types(reference, candidate_ports)))
    (build_dir / f"{unit.testbench_top}.sv").write_text(testbench(unit))
    files += [build_dir / f"{PAIR}.sv", build_dir / f"{unit.testbench_top}.sv"]
    if "SYNTHESIS" in args.define:
        # behavioural model of the vendor cells placed under SYNTHESIS
        files += [ROOT / cell for cell in unit.cells]

    print(f"reference {args.reference}: {len(reference)} files, {len(names)} names renamed with {SUFFIX}")
    print(f"candidate {args.candidate}: {len(candidate)} files")
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-O2", "-j", "2",
               *[f"-D{define}" for define in args.define], "-Mdir", build_dir / "obj", *files,
               "--top-module", unit.testbench_top, *[f"-G{item}" for item in overrides], "-o", "simulation"]
    result = run(command, 1800)
    (build_dir / "verilator.log").write_text(" ".join(map(str, command)) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-4000:])
        raise SetupError(f"build failed, see {build_dir / 'verilator.log'}")
    return build_dir / "obj/simulation"


def lockstep_result(log):
    """Returns (good, note) of the comparison part of a simulation log."""
    differences = [line for line in log.splitlines() if line.startswith("lockstep difference")]
    compared = re.search(r"^lockstep compared (\d+) cycles of (\d+) outputs, (\d+) differences$", log, re.MULTILINE)
    narrowed = re.findall(r"^lockstep port (\w+): candidate (\d+) bits, reference (\d+) bits, low (\d+) compared$",
                          log, re.MULTILINE)
    for line in differences[:8]:
        print("  " + line)
    if differences:
        return False, f"outputs differ ({len(differences)} ports in the first differing cycle)"
    if compared is None:
        return False, "comparison did not reach its end"
    if int(compared.group(1)) == 0:
        return False, "no cycle compared"
    note = f"{compared.group(1)} cycles of {compared.group(2)} outputs equal"
    for name, candidate, reference, shared in narrowed:
        note += f", {name} on its low {shared} of {max(int(candidate), int(reference))} bits"
    return True, note


def report(name, good, note):
    print(f"{'pass' if good else 'FAIL'} {name}: {note}", flush=True)
    return good


def simulate(simulation, plusargs, log_path, timeout):
    try:
        result = subprocess.run([str(simulation), *plusargs], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, "simulation timed out"
    log = result.stdout + result.stderr
    log_path.write_text(log)
    return result.returncode, log


def run_engine(args, build_dir, simulation):
    vectors = build_dir / "vectors.txt"
    result = run([sys.executable, ROOT / "tb/burg/make_vectors.py", "--random", args.random, "--seed", args.seed,
                  "--out", vectors], 600)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr[-2000:])
        return [report("engine", False, "vector generation failed")]
    code, log = simulate(simulation, [f"+vectors={vectors}"], build_dir / "sim.log", args.timeout)
    if code is None:
        return [report("engine", False, log)]
    good, note = lockstep_result(log)
    for line in log.splitlines():
        if re.match(r"chirp \d+ (sample|status)|chirp \d+: \d+ cycles|chirp \d+: deadline|%Error|%Warning", line):
            print("  " + line)
    model = re.search(r"^(\d+) passed, (\d+) failed$", log, re.MULTILINE)
    if model is None:
        good = False
        note += ", no model result"
    else:
        note += f", model check {model.group(1)} chirps passed, {model.group(2)} failed"
        good = good and int(model.group(2)) == 0
    return [report(f"engine {args.random} random chirps, seed {args.seed}", good and code == 0, note)]


def detector_cases(args):
    cases = [(path.stem, json.loads(path.read_text()))
             for path in sorted((ROOT / "tests/cases/detector").glob("*.json"))]
    if not cases:
        raise SetupError("no cases in tests/cases/detector")
    # extra random cases, built like random_mix with their own seeds
    template = dict(cases)["random_mix"] if args.random else None
    for index in range(args.random):
        case = dict(template, seed=args.seed * 1000 + index)
        cases.append((f"random_{case['seed']}", case))
    return cases


def run_detector(args, build_dir, simulation):
    sys.path.insert(0, str(ROOT / "tb/detector"))
    from gen_vectors import generate

    results = []
    for name, case in detector_cases(args):
        directory = build_dir / "vectors" / name
        generate(case, directory)
        code, log = simulate(simulation, [f"+vectors={directory}"], directory / "sim.log", args.timeout)
        if code is None:
            results.append(report(name, False, log))
            continue
        good, note = lockstep_result(log)
        model = re.search(r"^(\d+) passed, (\d+) failed$", log, re.MULTILINE)
        if model is None:
            good = False
            note += ", no model result"
        else:
            note += f", model check {model.group(1)} passed, {model.group(2)} failed"
            good = good and int(model.group(2)) == 0
            if int(model.group(2)) != 0:
                for line in log.splitlines():
                    if line.startswith("mismatch"):
                        print("  " + line)
        results.append(report(name, good and code == 0, note))
    return results


def fft_cases():
    # the cases that keep the canceller disabled, whose words must equal the reference's
    cases = [(path.stem, json.loads(path.read_text())) for path in sorted((ROOT / "tests/cases/fft").glob("*.json"))]
    cases = [(name, case) for name, case in cases if "canceller" not in case]
    if not cases:
        raise SetupError("no cases without the canceller in tests/cases/fft")
    return cases


def run_fft(args, build_dir):
    cases = fft_cases()
    simulations = {}
    for index in sorted({case.get("unit", 0) for _, case in cases}):
        simulations[index] = build(UNITS["fft"], args, build_dir / f"unit{index}", [f"UNIT={index}"])
    vectors = build_dir / "vectors"
    result = run([sys.executable, ROOT / "tb/fft/make_vectors.py", "--out", vectors, *[name for name, _ in cases]], 600)
    if result.returncode != 0:
        print(result.stderr[-2000:])
        return [report("fft", False, "vector generation failed")]
    results = []
    for name, case in cases:
        directory = vectors / name
        plusargs = (directory / "args").read_text().split()
        code, log = simulate(simulations[case.get("unit", 0)], plusargs, directory / "sim.log", args.timeout)
        if code is None:
            results.append(report(name, False, log))
            continue
        good, note = lockstep_result(log)
        model = re.search(r": (\d+) words, (\d+) rows, (\d+) overruns, (\d+) ignored ticks, (\d+) errors$", log,
                          re.MULTILINE)
        if model is None or not re.search(r"^PASS$", log, re.MULTILINE):
            good = False
            note += ", model check failed or gave no result"
            for line in log.splitlines():
                if line.startswith("error at"):
                    print("  " + line)
        else:
            note += f", model check {model.group(1)} words of {model.group(2)} rows equal"
        results.append(report(name, good and code == 0, note))
    return results


def run_random(args, build_dir, simulation):
    results = []
    for seed in range(args.seed, args.seed + max(args.random, 1)):
        code, log = simulate(simulation, [f"+seed={seed}"], build_dir / f"sim_{seed}.log", args.timeout)
        if code is None:
            results.append(report(f"seed {seed}", False, log))
            continue
        good, note = lockstep_result(log)
        summary = re.search(r"^(\d+) cycles, (\d+) rows, (\d+) notices, (\d+) cycles with a stale row$", log,
                            re.MULTILINE)
        passed = re.search(r"^1 passed, 0 failed$", log, re.MULTILINE)
        if summary is None or passed is None:
            good = False
            note += ", stimulus incomplete"
        else:
            note += f", {summary.group(2)} rows, {summary.group(3)} notices"
        results.append(report(f"seed {seed}", good and code == 0, note))
    return results


RUNNERS = {"engine": run_engine, "detector": run_detector, "row_mover": run_random}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", choices=sorted(UNITS), required=True)
    parser.add_argument("--reference", default="HEAD", help="git revision of this repository, or a source tree")
    parser.add_argument("--candidate", default=str(ROOT), help="source tree (with rtl/) or rtl folder")
    parser.add_argument("--random", type=int, default=None,
                        help="random chirps of the engine (300), extra random cases of the detector (0), "
                             "random seeds of the row mover (4), none for fft")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--define", action="append", default=[], help="macro for both copies, e.g. SYNTHESIS")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per simulation")
    parser.add_argument("--build", type=Path, default=None)
    args = parser.parse_args()
    if args.random is None:
        args.random = {"engine": 300, "row_mover": 4}.get(args.unit, 0)
    if args.unit == "fft" and args.random:
        print("FAIL setup: the FFT unit has no random cases")
        print("0 passed, 1 failed")
        return 2
    unit = UNITS[args.unit]
    # by default each candidate tree builds in its own build folder
    tree = Path(args.candidate)
    default = (tree if (tree / "build").is_dir() else ROOT) / "build/lockstep" / args.unit
    build_dir = (args.build or default).resolve()

    try:
        if shutil.which("verilator") is None:
            raise SetupError("verilator not found")
        build_dir.mkdir(parents=True, exist_ok=True)
        if args.unit == "fft":
            results = run_fft(args, build_dir)
        else:
            simulation = build(unit, args, build_dir)
            results = RUNNERS[args.unit](args, build_dir, simulation)
    except Exception as error:  # noqa: BLE001, any failure to set up or run is a failed check
        print(f"FAIL setup: {error if isinstance(error, SetupError) else repr(error)}")
        print("0 passed, 1 failed")
        return 2

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
