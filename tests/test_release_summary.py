import json
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "release"
SUMMARY = ROOT / "scripts" / "release_summary.py"
TIMING = ROOT / "scripts" / "timing_summary.py"
SEEDS = "2 1 3 4"


@pytest.fixture
def release(tmp_path):
    """The base release (seed 1 past its limit, seeds 2 to 4 met), with stand-ins for the binary outputs."""
    folder = tmp_path / "release"
    shutil.copytree(CASES / "base", folder)
    for name in ("placement.png", "shelter_rim.bit", "flash.bin"):
        (folder / name).write_bytes(bytes(range(64)))
    return folder


def summarize(folder):
    result = subprocess.run(["python3", str(SUMMARY), str(folder), "--seeds", SEEDS, "--commit", "0123abc"],
                            capture_output=True, text=True)
    assert result.stdout.splitlines()[-1].endswith(" failed"), result.stdout + result.stderr
    summary = json.loads((folder / "summary.json").read_text())
    assert (folder / "summary.md").read_text().startswith("# Release of 0123abc")
    return result.returncode, summary


def steps(summary):
    return {entry["step"]: entry for entry in summary["steps"]}


def seed(summary, number):
    return next(record for record in summary["place_and_route"] if record["seed"] == number)


def failed(summary):
    return [entry["step"] for entry in summary["steps"] if not entry["passed"]]


def write_status(folder, name, code):
    (folder / "status" / name).write_text(f"{code} 10\n")


def miss_proc(folder):
    """Committed seed 2 routed with proc at 88.50 MHz, so nextpnr ended with exit 1."""
    report = json.loads((folder / "report_2.json").read_text())
    report["fmax"]["$glbnet$clk_proc"]["achieved"] = 88.5
    (folder / "report_2.json").write_text(json.dumps(report))
    (folder / "result_2.txt").write_text("seed 2: FAILED, nextpnr exit 1 after 3317 s\n")
    log = folder / "nextpnr_2.log"
    log.write_text(log.read_text().replace(
        "Info: Program finished normally.",
        "ERROR: Max frequency for clock '$glbnet$clk_proc': 88.50 MHz (FAIL at 90.00 MHz)\n"))


def test_seed_not_routed_alone_passes(release):
    """A non-committed seed past its limit is recorded, and the release passes on seeds 2, 3 and 4.

    Seen failing with a summary that failed the place-and-route step on every seed that was not met."""
    code, summary = summarize(release)
    assert failed(summary) == []
    assert code == 0 and summary["verdict"] == "pass" and summary["bar_met"]
    record = seed(summary, 1)
    assert record["outcome"] == "not routed"
    assert record["detail"] == "past its limit of 120 minutes, 746 arcs left after 3273 s of routing"
    assert seed(summary, 2)["outcome"] == "met"
    assert {clock["clock"]: clock["mhz"] for clock in seed(summary, 2)["clocks"]}["clk_proc"] == 103.57
    assert steps(summary)["synthesis"]["figures"]["utilization"]["TRELLIS_COMB"]["percent"] == 74.5
    assert steps(summary)["coverage"]["figures"]["percent"] == 95.1
    assert steps(summary)["fieldrate"]["figures"]["usable_sdram_mb_s"] == 280
    assert steps(summary)["routed checks"]["figures"]["seeds"] == [2, 3, 4]


def test_committed_seed_missing_fails(release):
    """Committed seed 2 at 88.50 MHz on proc misses the bar although seeds 3 and 4 met.

    Seen failing with a bar judged on any two seeds met."""
    miss_proc(release)
    code, summary = summarize(release)
    assert code != 0 and summary["verdict"] == "FAIL" and not summary["bar_met"]
    assert failed(summary) == ["timing bar"]
    record = seed(summary, 2)
    assert record["outcome"] == "missed"
    assert [clock["clock"] for clock in record["failing_clocks"]] == ["clk_proc"]
    assert record["failing_clocks"][0]["slack_ns"] == pytest.approx(-0.188, abs=0.001)
    assert "clk_proc 88.50 MHz at 90.00, slack -0.188 ns" in record["detail"]
    assert steps(summary)["timing bar"]["detail"] == "committed seed 2 missed; other seeds met: 3, 4"


def test_committed_seed_hold_violation_fails(release):
    """A hold violation after routing makes the committed seed a miss, one before routing does not.

    Seen failing with hold violations counted only before routing finished."""
    log = release / "nextpnr_2.log"
    violations = "Info: {} Hold/min time violations (showing 10 worst paths):\n"
    text = log.read_text().replace("Info: Routing 283451 arcs.", violations.format(5) + "Info: Routing 283451 arcs.")
    log.write_text(text.replace("Info: Program finished normally.", violations.format(3)))
    (release / "result_2.txt").write_text("seed 2: FAILED, nextpnr exit 1 after 3317 s\n")
    code, summary = summarize(release)
    assert code != 0 and not summary["bar_met"]
    assert seed(summary, 2)["outcome"] == "missed"
    assert seed(summary, 2)["hold_violations"] == 3


def test_no_other_seed_met_fails(release):
    """The committed seed alone is not the bar.

    Seen failing with a bar that took the committed seed as one of the others."""
    for number in (3, 4):
        (release / f"result_{number}.txt").write_text(f"seed {number}: FAILED, past its limit of 120 minutes\n")
        log = release / f"nextpnr_{number}.log"
        log.write_text(log.read_text().split("Info: Routing complete.")[0])
        (release / f"report_{number}.json").unlink()
    code, summary = summarize(release)
    assert code != 0 and not summary["bar_met"]
    assert [seed(summary, number)["outcome"] for number in (1, 3, 4)] == ["not routed"] * 3
    assert steps(summary)["timing bar"]["detail"] == "committed seed 2 met; other seeds met: none"
    assert steps(summary)["routed checks"]["figures"]["seeds"] == [2]


def test_missing_step_log_fails(release):
    """A sim step without its log fails, as does one without its exit status.

    Seen failing with a step judged on its exit status alone."""
    (release / "coverage.log").unlink()
    (release / "status" / "netlist").unlink()
    code, summary = summarize(release)
    assert code != 0 and summary["verdict"] == "FAIL" and summary["bar_met"]
    assert failed(summary) == ["coverage", "netlist"]
    assert "coverage.log missing" in steps(summary)["coverage"]["detail"]
    assert "no exit status recorded" in steps(summary)["netlist"]["detail"]


@pytest.mark.parametrize("text", ["0 passed, 0 failed\n", "30 passed, 1 failed\n", "pass all\n",
                                  "0 passed, 1 failed\n31 passed, 0 failed\n"])
def test_sim_count_line_not_a_pass_fails(release, text):
    """Only a last count line of N passed, 0 failed with N > 0 and no failing count before it passes.

    Each case seen failing, in turn with N = 0 accepted, a failed count ignored, a log without a count
    line accepted, and a failing earlier count line ignored."""
    (release / "netlist.log").write_text(text)
    code, summary = summarize(release)
    assert code != 0 and failed(summary) == ["netlist"]


def test_sim_exit_status_fails(release):
    """A passing count line with a nonzero exit status fails.

    Seen failing with the exit status ignored."""
    write_status(release, "fourstate", 2)
    code, summary = summarize(release)
    assert code != 0 and failed(summary) == ["fourstate"]


def test_coverage_below_bar_fails(release):
    """Line coverage below 90% fails even when its own count line passes.

    Seen failing with the coverage figure reported but not judged."""
    log = release / "coverage.log"
    log.write_text(log.read_text().replace("4350 of  4572 lines   95.1%", "4023 of  4572 lines   88.0%"))
    code, summary = summarize(release)
    assert code != 0 and failed(summary) == ["coverage"]


def test_routed_check_failing_on_other_seed_fails(release):
    """A crossing missed on seed 4 fails the routed checks, and the bar still holds.

    Seen failing with routed checks run on the committed seed only."""
    (release / "crossings_4.log").write_text("u_rx_fcs_errors_sync acknowledge: FAIL\n152 passed, 1 failed\n")
    write_status(release, "crossings-4", 1)
    code, summary = summarize(release)
    assert code != 0 and summary["bar_met"]
    assert failed(summary) == ["routed checks"]
    assert "crossings seed 4" in steps(summary)["routed checks"]["detail"]


def test_unparsed_result_fails(release):
    """A result line that cannot be read is no outcome, so place and route fails.

    Seen failing with an unparsed result taken as a seed not routed."""
    (release / "result_3.txt").write_text("seed 3: done\n")
    code, summary = summarize(release)
    assert code != 0 and seed(summary, 3)["outcome"] == "no record"
    assert failed(summary) == ["place and route"]


def test_seed_without_log_fails(release):
    """A seed that left no nextpnr log was never reported, which fails place and route.

    Seen failing with a missing log taken as a seed not routed."""
    (release / "nextpnr_1.log").unlink()
    code, summary = summarize(release)
    assert code != 0 and seed(summary, 1)["outcome"] == "no record"
    assert failed(summary) == ["place and route"]


def test_allow_fail_option_fails(release):
    """Place and route with --timing-allow-fail does not count.

    Seen failing with the options not read."""
    (release / "pnr_options.txt").write_text("heap --placer-heap-beta 0.8 --timing-allow-fail\n")
    code, summary = summarize(release)
    assert code != 0 and failed(summary) == ["place and route"]


def test_io_timing_absent_fails(release):
    """The I/O timing step of a release whose script is absent fails.

    Seen failing with a summary that passed the step when the script had left no report."""
    (release / "io_timing.log").write_text("python3: can't open file 'scripts/io_timing.py': [Errno 2]\n")
    (release / "io_timing_2.txt").unlink()
    write_status(release, "io-timing", 2)
    code, summary = summarize(release)
    assert code != 0 and failed(summary) == ["io timing"]


def test_fieldrate_json_missing_fails(release):
    """The field-rate step needs its JSON figures.

    Seen failing with the JSON read only when present."""
    (release / "fieldrate.json").unlink()
    code, summary = summarize(release)
    assert code != 0 and failed(summary) == ["fieldrate"]


def test_committed_seed_not_routed_fails_its_steps(release):
    """With the committed seed past its limit, the bar, its picture, bitstream, flash image and I/O timing fail.

    Seen failing with the packing steps judged on their status files alone."""
    (release / "result_2.txt").write_text("seed 2: FAILED, past its limit of 120 minutes\n")
    log = release / "nextpnr_2.log"
    log.write_text(log.read_text().split("Info: Routing complete.")[0])
    code, summary = summarize(release)
    assert code != 0 and seed(summary, 2)["outcome"] == "not routed"
    assert failed(summary) == ["timing bar", "placement picture", "bitstream", "flash image", "io timing"]


def test_timing_summary_judges_as_release(release):
    """scripts/timing_summary.py, run by make pnr-seeds, gives the same bar.

    Seen failing while it judged the committed seed from the log's Fmax lines only."""
    assert subprocess.run(["python3", str(TIMING), str(release), "2", "1", "3", "4"],
                          capture_output=True).returncode == 0
    miss_proc(release)
    result = subprocess.run(["python3", str(TIMING), str(release), "2", "1", "3", "4"], capture_output=True, text=True)
    assert result.returncode != 0
    assert result.stdout.splitlines()[-1] == "committed seed 2 missed; other seeds met: 3, 4"


def test_reset_domain_listing_fails(release):
    """A listing of the reset-domain check fails the release.

    Seen failing with the step run by release.sh but not judged."""
    write_status(release, "reset-domains", 1)
    (release / "reset_domains.log").write_text("domain clk_proc: 79 flops listed: FAIL\n2 passed, 6 failed\n")
    code, summary = summarize(release)
    assert code != 0
    assert failed(summary) == ["reset-domains"]
