#!/usr/bin/env python3
"""Judge a release folder written by scripts/release.sh and write OUT/summary.md and OUT/summary.json.

usage: release_summary.py OUT --seeds "2 1 3 4" [--committed-seed 2] [--limit 120] [--commit C] [--date D]

Exits non-zero when the timing bar is missed or any step failed.
"""
import argparse
import json
import re
import sys
from pathlib import Path

COVERAGE_BAR = 90.0
FORBIDDEN_OPTIONS = ("--timing-allow-fail", "--lpf-allow-unconstrained", "--force")
UTILIZATION = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")
STAT_CELLS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D")

COUNT = re.compile(r"^(\d+) passed, (\d+) failed$")
RESULT_FINISHED = re.compile(r"^seed (\d+): finished in (\d+) s$")
RESULT_LIMIT = re.compile(r"^seed (\d+): FAILED, past its limit of (\d+) minutes$")
RESULT_EXIT = re.compile(r"^seed (\d+): FAILED, nextpnr exit (\d+) after (\d+) s$")
USAGE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%$")
HOLD = re.compile(r"(\d+) Hold/min time violations")
ROUTER_TIME = re.compile(r"^Info: Router[12] time ([\d.]+)s$")
ROUTER_PROGRESS = re.compile(r"^Info:\s+\d+ \|\s+\d+\s+\d+ \|\s+\d+\s+\d+ \|\s+(\d+)\|\s+[\d.]+\s+([\d.]+)\|$")
PLACER_TIME = re.compile(r"^Info: (?:HeAP Placer Time: |SA placement time )([\d.]+)s$")
STAT_LINE = re.compile(r"^\s+(\d+)\s+(\S+)$")
COVERAGE_TOTAL = re.compile(r"^rtl/ total\s+(\d+) of\s+(\d+) lines\s+([\d.]+)%$")


class Missing(Exception):
    """A file or line that a step needs is absent or cannot be read."""


def clock_label(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def read_text(path):
    if not path.is_file():
        raise Missing(f"{path.name} missing")
    return path.read_text(errors="replace")


def read_status(out, name):
    """Exit status and seconds that release.sh recorded for a step."""
    path = out / "status" / name
    if not path.is_file():
        raise Missing(f"no exit status recorded (status/{name} missing)")
    text = path.read_text().split()
    if len(text) != 2 or not all(word.lstrip("-").isdigit() for word in text):
        raise Missing(f"status/{name} unparsed: {' '.join(text)!r}")
    return int(text[0]), int(text[1])


def count_line(text, source):
    """The last `N passed, N failed` line of a log, checked against every earlier one."""
    counts = [COUNT.match(line.strip()) for line in text.splitlines()]
    counts = [(int(m.group(1)), int(m.group(2))) for m in counts if m]
    if not counts:
        raise Missing(f"{source} has no count line")
    passed, failed = counts[-1]
    earlier = [pair for pair in counts[:-1] if pair[1]]
    return passed, failed, earlier


def step(name, passed, detail, **figures):
    return {"step": name, "passed": bool(passed), "detail": detail, "figures": figures}


def counted_step(out, name, log, **figures):
    """A step that passes on exit 0 and its own `N passed, 0 failed` line with N > 0."""
    problems = []
    try:
        code, seconds = read_status(out, name)
        figures.update(seconds=seconds, exit=code)
        if code != 0:
            problems.append(f"exit {code}")
    except Missing as error:
        problems.append(str(error))
    try:
        passed, failed, earlier = count_line(read_text(out / log), log)
        figures.update(checks_passed=passed, checks_failed=failed)
        counts = [f"{passed} passed, {failed} failed"]
        if not passed or failed:
            problems.append("count line not a pass")
        if earlier:
            problems.append(f"an earlier count line of {log} has {earlier[0][1]} failed")
    except Missing as error:
        counts = []
        problems.append(str(error))
        last = (out / log).read_text(errors="replace").strip().splitlines()[-1:] if (out / log).is_file() else []
        problems += [f"its last line: {line.strip()[:160]}" for line in last]
    if not problems:
        counts[0] += f" in {figures['seconds']} s"
    return step(name, not problems, "; ".join(counts + problems), **figures)


def parse_result(out, seed):
    path = out / f"result_{seed}.txt"
    if not path.is_file():
        return None
    line = path.read_text().strip()
    for kind, pattern in (("finished", RESULT_FINISHED), ("limit", RESULT_LIMIT), ("exit", RESULT_EXIT)):
        match = pattern.match(line)
        if match and match.group(1) == str(seed):
            return kind, [int(value) for value in match.groups()[1:]], line
    return "unparsed", [], line


def seed_outcome(out, seed):
    """Outcome of one seed: met, missed, not routed, nextpnr failed or no record."""
    record = {"seed": int(seed), "clocks": [], "failing_clocks": [], "hold_violations": None,
              "placement_s": None, "routing_s": None, "arcs_left": None, "result": None, "routed": False}
    log_path = out / f"nextpnr_{seed}.log"
    result = parse_result(out, seed)
    if result:
        record["result"] = result[2]
    if not log_path.is_file():
        record.update(outcome="no record", detail=f"nextpnr_{seed}.log missing")
        return record
    lines = log_path.read_text(errors="replace").splitlines()

    placement = [float(m.group(1)) for m in map(PLACER_TIME.match, lines) if m]
    if placement:
        record["placement_s"] = round(sum(placement), 1)
    routed_at = next((index for index, line in enumerate(lines) if line.startswith("Info: Routing complete.")), None)
    routed = routed_at is not None
    if routed:
        times = [float(m.group(1)) for m in map(ROUTER_TIME.match, lines[routed_at:]) if m]
        record["routing_s"] = times[0] if times else None
        record["hold_violations"] = max([int(m.group(1)) for m in map(HOLD.search, lines[routed_at:]) if m], default=0)
    else:
        progress = [m for m in map(ROUTER_PROGRESS.match, lines) if m]
        if progress:
            record["arcs_left"] = int(progress[-1].group(1))
            record["routing_s"] = float(progress[-1].group(2))
    record["routed"] = routed
    errors = [line for line in lines if line.startswith("ERROR:")]

    if result is None:
        if routed:
            record.update(outcome="no record", detail=f"result_{seed}.txt missing after routing finished")
        else:
            record.update(outcome="not routed", detail=unrouted_detail(record, f"result_{seed}.txt missing"))
        return record
    kind, values, line = result
    if kind == "unparsed":
        record.update(outcome="no record", detail=f"result_{seed}.txt unparsed: {line!r}")
        return record
    if kind == "limit":
        record.update(outcome="not routed",
                      detail=unrouted_detail(record, f"past its limit of {values[0]} minutes"))
        return record
    exit_code = 0 if kind == "finished" else values[0]
    record["exit"] = exit_code
    if not routed:
        reason = errors[0] if errors else "no error line"
        record.update(outcome="nextpnr failed", detail=f"exit {exit_code} before routing finished: {reason}")
        return record

    report_path = out / f"report_{seed}.json"
    try:
        fmax = json.loads(report_path.read_text())["fmax"]
        clocks = []
        for name, value in sorted(fmax.items()):
            achieved, target = float(value["achieved"]), float(value["constraint"])
            # nextpnr passes a clock only above its target, so equal is a miss
            clocks.append({"clock": clock_label(name), "mhz": round(achieved, 2), "target_mhz": round(target, 2),
                           "slack_ns": round(1000.0 / target - 1000.0 / achieved, 3), "met": achieved > target})
    except (OSError, ValueError, KeyError, TypeError, ZeroDivisionError) as error:
        record.update(outcome="nextpnr failed", detail=f"routed, but report_{seed}.json unreadable ({error})")
        return record
    if not clocks:
        record.update(outcome="nextpnr failed", detail=f"routed, but report_{seed}.json has no clock")
        return record
    record["clocks"] = clocks
    record["failing_clocks"] = [clock for clock in clocks if not clock["met"]]
    misses = [f"{c['clock']} {c['mhz']:.2f} MHz at {c['target_mhz']:.2f}, slack {c['slack_ns']:+.3f} ns"
              for c in record["failing_clocks"]]
    if record["hold_violations"]:
        misses.append(f"{record['hold_violations']} hold violations")
    if misses:
        record.update(outcome="missed", detail="; ".join(misses))
    elif exit_code != 0:
        reason = errors[0] if errors else "no error line"
        record.update(outcome="nextpnr failed", detail=f"every clock met, but exit {exit_code}: {reason}")
    else:
        worst = min(clocks, key=lambda clock: clock["slack_ns"])
        record.update(outcome="met", detail=f"worst slack {worst['slack_ns']:+.3f} ns ({worst['clock']})")
    return record


def unrouted_detail(record, reason):
    if record["arcs_left"] is not None:
        return f"{reason}, {record['arcs_left']} arcs left after {record['routing_s']:.0f} s of routing"
    return f"{reason}, routing not started"


def utilization(out, seeds):
    """Packed resource counts from the first nextpnr log that has them."""
    for seed in seeds:
        path = out / f"nextpnr_{seed}.log"
        if not path.is_file():
            continue
        found = {}
        for line in path.read_text(errors="replace").splitlines():
            match = USAGE.match(line.replace("\t", " "))
            if match and match.group(1) in UTILIZATION:
                found[match.group(1)] = {"used": int(match.group(2)), "available": int(match.group(3)),
                                         "percent": round(100.0 * int(match.group(2)) / int(match.group(3)), 1)}
        if len(found) == len(UTILIZATION):
            return seed, {name: found[name] for name in UTILIZATION}
    return None, {}


def synthesis_step(out, seeds):
    problems = []
    figures = {}
    try:
        code, seconds = read_status(out, "synthesis")
        figures.update(seconds=seconds, exit=code)
        if code != 0:
            problems.append(f"exit {code}")
    except Missing as error:
        problems.append(str(error))
    cells = {}
    try:
        for line in read_text(out / "stat.txt").splitlines():
            match = STAT_LINE.match(line)
            if match and match.group(2) in STAT_CELLS:
                cells[match.group(2)] = int(match.group(1))
        if set(cells) != set(STAT_CELLS):
            problems.append("stat.txt lacks " + ", ".join(sorted(set(STAT_CELLS) - set(cells))))
    except Missing as error:
        problems.append(str(error))
    source, usage = utilization(out, seeds)
    if not usage:
        problems.append("no device utilisation in any nextpnr log")
    figures.update(cells=cells, utilization=usage, utilization_seed=source)
    detail = "; ".join(problems) if problems else ", ".join(
        f"{name} {value['used']} of {value['available']} ({value['percent']}%)" for name, value in usage.items())
    return step("synthesis", not problems, detail, **figures)


def clean_step(out):
    try:
        code, _ = read_status(out, "clean-checkout")
    except Missing as error:
        return step("clean checkout", False, str(error))
    return step("clean checkout", code == 0, "clean" if code == 0 else "tracked files modified")


def tools_step(out):
    try:
        lines = read_text(out / "tools.txt").splitlines()
    except Missing as error:
        return step("tool versions", False, str(error))
    yosys = next((line for line in lines if line.startswith("Yosys ")), None)
    nextpnr = next((line for line in lines if "nextpnr-ecp5" in line), None)
    if not yosys or not nextpnr:
        return step("tool versions", False, "tools.txt lacks the yosys or nextpnr-ecp5 version")
    return step("tool versions", True, f"{yosys}; {nextpnr}", versions=lines)


def pnr_step(out, seeds, records):
    problems = [f"seed {r['seed']}: {r['detail']}" for r in records if r["outcome"] == "no record"]
    try:
        code, _ = read_status(out, "pnr-netlist")
        if code != 0:
            problems.append(f"netlist for place and route: exit {code}")
    except Missing as error:
        problems.append(str(error))
    try:
        options = read_text(out / "pnr_options.txt").strip()
        problems += [f"option {option} given" for option in FORBIDDEN_OPTIONS if option in options.split()]
    except Missing as error:
        options = None
        problems.append(str(error))
    counts = {}
    for record in records:
        counts[record["outcome"]] = counts.get(record["outcome"], 0) + 1
    detail = ", ".join(f"{count} {outcome}" for outcome, count in counts.items())
    if problems:
        detail += "; " + "; ".join(problems)
    return step("place and route", not problems, detail, options=options, outcomes=counts)


def bar_step(records, committed):
    met = {record["seed"]: record["outcome"] == "met" for record in records}
    others = [seed for seed, ok in met.items() if ok and seed != committed]
    committed_record = next((record for record in records if record["seed"] == committed), None)
    if committed_record is None:
        return step("timing bar", False, f"committed seed {committed} not in the seed list")
    ok = met[committed] and bool(others)
    detail = (f"committed seed {committed} {committed_record['outcome']}; other seeds met: "
              f"{', '.join(map(str, others)) if others else 'none'}")
    return step("timing bar", ok, detail, committed_met=met[committed], others_met=others)


def routed_checks_step(out, records):
    routed = [record["seed"] for record in records if record["routed"]]
    if not routed:
        return step("routed checks", False, "no routed seed")
    results = []
    problems = []
    for seed in routed:
        for name, log in (("crossings", f"crossings_{seed}.log"), ("reset-release", f"reset_release_{seed}.log")):
            checked = counted_step(out, f"{name}-{seed}", log)
            figures = checked["figures"]
            if not checked["passed"]:
                problems.append(f"{name} seed {seed}: {checked['detail']}")
                continue
            total = figures["checks_passed"] + figures["checks_failed"]
            results.append(f"{name} seed {seed} {figures['checks_passed']} of {total}")
    return step("routed checks", not problems, "; ".join(results + problems), seeds=routed, results=results)


def file_step(out, name, status, output, committed_record, extra=None):
    """A step of the committed seed that passes on exit 0 and a non-empty output file."""
    if committed_record is None or not committed_record.get("routed"):
        return step(name, False, "not run, the committed seed did not route")
    problems = []
    figures = {}
    try:
        code, seconds = read_status(out, status)
        figures.update(seconds=seconds, exit=code)
        if code != 0:
            problems.append(f"exit {code}")
    except Missing as error:
        problems.append(str(error))
    path = out / output
    size = path.stat().st_size if path.is_file() else 0
    figures["bytes"] = size
    if not size:
        problems.append(f"{output} missing or empty")
    if extra:
        try:
            figures.update(extra())
        except Missing as error:
            problems.append(str(error))
    detail = "; ".join(problems) if problems else f"{output} {size:,} bytes in {figures['seconds']} s"
    return step(name, not problems, detail, **figures)


def flash_check(out):
    passed, failed, earlier = count_line(read_text(out / "flash.check.txt"), "flash.check.txt")
    if failed or earlier or not passed:
        raise Missing(f"flash image check {passed} passed, {failed} failed")
    return {"checks_passed": passed}


def coverage_step(out):
    result = counted_step(out, "coverage", "coverage.log")
    try:
        totals = [m for m in map(COVERAGE_TOTAL.match, read_text(out / "coverage.log").splitlines()) if m]
    except Missing:
        return result
    if not totals:
        result.update(passed=False, detail=result["detail"] + "; no rtl/ total line")
        return result
    hit, total, percent = int(totals[-1].group(1)), int(totals[-1].group(2)), float(totals[-1].group(3))
    result["figures"].update(lines_hit=hit, lines=total, percent=percent, bar=COVERAGE_BAR)
    result["detail"] = f"{percent}% of rtl/ ({hit} of {total} lines), bar {COVERAGE_BAR:.0f}%; " + result["detail"]
    if percent < COVERAGE_BAR:
        result.update(passed=False, detail=result["detail"] + "; below the bar")
    return result


def fieldrate_step(out):
    result = counted_step(out, "fieldrate", "fieldrate.log")
    try:
        data = json.loads(read_text(out / "fieldrate.json"))
        frames = [{key: frame[key] for key in ("frame", "packets_expected", "packets_sent", "readout_ms")}
                  for frame in data["frames"]]
        figures = {"frame_rate_hz": data["frame_rate_hz"], "frames": frames,
                   "peak_sdram_mb_s": data["peak_sdram_mb_s"], "usable_sdram_mb_s": data["usable_sdram_mb_s"]}
    except (Missing, ValueError, KeyError, TypeError) as error:
        result.update(passed=False, detail=result["detail"] + f"; fieldrate.json unusable ({error})")
        return result
    if not frames:
        result.update(passed=False, detail=result["detail"] + "; fieldrate.json has no frame")
        return result
    result["figures"].update(figures)
    sent = ", ".join(f"frame {f['frame']} {f['packets_sent']} of {f['packets_expected']} packets "
                     f"in {f['readout_ms']} ms" for f in frames)
    result["detail"] = (f"{figures['frame_rate_hz']} frames/s, {sent}, SDRAM peak {figures['peak_sdram_mb_s']} of "
                        f"{figures['usable_sdram_mb_s']} MB/s; " + result["detail"])
    return result


def io_timing_step(out, committed, committed_record):
    if committed_record is None or not committed_record.get("routed"):
        return step("io timing", False, "not run, the committed seed did not route")
    # the count line is taken from the script's output, or from its report when the output has none
    log = "io_timing.log"
    try:
        count_line(read_text(out / log), log)
    except Missing:
        log = f"io_timing_{committed}.txt"
    result = counted_step(out, "io-timing", log)
    result["step"] = "io timing"
    report = out / f"io_timing_{committed}.txt"
    if (not report.is_file() or not report.stat().st_size) and report.name not in result["detail"]:
        result.update(passed=False, detail=result["detail"] + f"; {report.name} missing or empty")
    return result


def judge(out, seeds, committed):
    records = [seed_outcome(out, seed) for seed in seeds]
    committed_record = next((record for record in records if record["seed"] == committed), None)
    steps = [
        clean_step(out),
        tools_step(out),
        synthesis_step(out, [committed] + [seed for seed in seeds if seed != committed]),
        pnr_step(out, seeds, records),
        bar_step(records, committed),
        routed_checks_step(out, records),
        counted_step(out, "reset-domains", "reset_domains.log"),
        file_step(out, "placement picture", "placement", "placement.png", committed_record),
        file_step(out, "bitstream", "bitstream", "shelter_rim.bit", committed_record),
        file_step(out, "flash image", "flash-image", "flash.bin", committed_record, lambda: flash_check(out)),
        io_timing_step(out, committed, committed_record),
        counted_step(out, "worstcase-full", "worstcase-full.log"),
        coverage_step(out),
        counted_step(out, "fourstate", "fourstate.log"),
        counted_step(out, "netlist", "netlist.log"),
        fieldrate_step(out),
    ]
    return records, steps


def cell(text):
    return str(text).replace("|", "\\|")


def markdown(summary):
    lines = [f"# Release of {summary['commit']}", ""]
    lines.append(f"Run on {summary['date']} from commit {summary['commit']}, committed seed "
                 f"{summary['committed_seed']}, seeds {' '.join(map(str, summary['seeds']))}, each under "
                 f"{summary['limit_minutes']} minutes. Verdict: **{summary['verdict']}**.")
    lines.append("")
    failed = [entry["step"] for entry in summary["steps"] if not entry["passed"]]
    if failed:
        lines += [f"Failed steps: {', '.join(failed)}.", ""]
    lines += ["## Steps", "", "| step | result | figures |", "|---|---|---|"]
    for entry in summary["steps"]:
        lines.append(f"| {entry['step']} | {'pass' if entry['passed'] else 'FAIL'} | {cell(entry['detail'])} |")
    lines += ["", "## Place and route", ""]
    clocks = sorted({clock["clock"] for record in summary["place_and_route"] for clock in record["clocks"]})
    lines.append("| seed | outcome | " + " | ".join(clocks) + " | hold | placement s | routing s |")
    lines.append("|---" * (len(clocks) + 5) + "|")
    for record in summary["place_and_route"]:
        figures = {clock["clock"]: f"{clock['mhz']:.2f} ({clock['target_mhz']:.0f}, {clock['slack_ns']:+.3f} ns)"
                   for clock in record["clocks"]}
        seed = f"{record['seed']}, committed" if record["seed"] == summary["committed_seed"] else str(record["seed"])
        hold = "" if record["hold_violations"] is None else str(record["hold_violations"])
        placement = "" if record["placement_s"] is None else f"{record['placement_s']:.0f}"
        routing = "" if record["routing_s"] is None else f"{record['routing_s']:.0f}"
        lines.append(f"| {seed} | {record['outcome']}: {cell(record['detail'])} | "
                     + " | ".join(figures.get(clock, "") for clock in clocks)
                     + f" | {hold} | {placement} | {routing} |")
    lines += ["", "Each clock is given as achieved MHz (target, setup slack)."]
    synthesis = next(entry for entry in summary["steps"] if entry["step"] == "synthesis")
    usage = synthesis["figures"].get("utilization") or {}
    if usage:
        lines += ["", "## Utilization", "", "| resource | used | available | percent |", "|---|---|---|---|"]
        for name, value in usage.items():
            lines.append(f"| {name} | {value['used']} | {value['available']} | {value['percent']} |")
        lines += ["", f"Packed counts from the log of seed {synthesis['figures']['utilization_seed']}. Synthesis "
                  "cells: " + ", ".join(f"{name} {count}" for name, count in synthesis["figures"]["cells"].items())
                  + "."]
    lines += ["", "## Tools", ""] + [f"    {line}" for line in summary["tools"]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--committed-seed", type=int, default=2)
    parser.add_argument("--limit", type=int, default=120)
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--date", default="unknown")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    seeds = [int(seed) for seed in arguments.seeds.split()]
    if not out.is_dir() or not seeds:
        print(f"no release folder {out} or no seeds")
        return 1

    records, steps = judge(out, seeds, arguments.committed_seed)
    tools = next(entry for entry in steps if entry["step"] == "tool versions")
    bar = next(entry for entry in steps if entry["step"] == "timing bar")
    verdict = "pass" if all(entry["passed"] for entry in steps) else "FAIL"
    summary = {"commit": arguments.commit, "date": arguments.date, "committed_seed": arguments.committed_seed,
               "seeds": seeds, "limit_minutes": arguments.limit, "tools": tools["figures"].get("versions", []),
               "bar_met": bar["passed"], "verdict": verdict, "steps": steps, "place_and_route": records}
    (out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    text = markdown(summary)
    (out / "summary.md").write_text(text)
    print(text, end="")
    passed = sum(entry["passed"] for entry in steps)
    print(f"{passed} passed, {len(steps) - passed} failed")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
