"""External interface budgets of scripts/io_timing.py on the typed-in pads of tests/cases/io_timing.

Every doctored case must make the script fail. With the margin test of the script loosened to -100 ns,
the late lane and the late receive clock were reported as passing and their two tests failed, and with
the missing-pad test of the script taken out, test_missing_pad_fails failed.
"""
import json
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "io_timing"
SCRIPT = ROOT / "scripts" / "io_timing.py"


def expand(name):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    return [f"{match.group(1)}[{i}]" for i in range(int(match.group(2)), int(match.group(3)) + 1)]


def parse_arc(text):
    match = re.fullmatch(r"(\w+)([<>])(\w+)\.(\w+)=([\d.]+)", text)
    assert match, text
    pin, arrow, peer_type, peer_pin, delay = match.groups()
    return {"pin": pin, "net": "", "direction": "in" if arrow == ">" else "out", "peer": "",
            "peer_type": peer_type, "peer_pin": peer_pin, "delay": float(delay)}


def parse_hop(text):
    match = re.fullmatch(r"(\w+)\.(\w+)(?:/(\S+))?=([\d.]+)", text)
    assert match, text
    kind, pin, cell, delay = match.groups()
    return {"net": "", "from": cell or "", "from_type": kind, "from_pin": pin, "to": "", "to_pin": "",
            "delay": float(delay)}


def pads():
    result = []
    for line in (CASES / "pads.txt").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        pad_text, _, register_text = line.partition("|")
        name, ball, io_type, *arcs = pad_text.split()
        registers = []
        if register_text.strip():
            kind, *rest = register_text.split()
            params = {}
            clocks = {}
            pin = None
            for word in rest:
                if word.endswith(":"):
                    pin = word[:-1]
                    clocks[pin] = []
                elif pin is None:
                    key, value = word.split("=")
                    params[key] = value
                else:
                    clocks[pin].append(parse_hop(word))
            registers.append({"cell": "", "type": kind, "params": params, "clocks": clocks})
        for port in expand(name):
            result.append({"cell": f"{port}$tr_io", "type": "TRELLIS_IO", "port": port, "site": "",
                           "ball": ball, "io_type": io_type, "dir": "", "arcs": [parse_arc(arc) for arc in arcs],
                           "registers": json.loads(json.dumps(registers))})
    return result


@pytest.fixture
def case(tmp_path):
    """A run folder with the typed-in routed port list, pad delays and speed-grade excerpt."""
    shutil.copy(CASES / "routed_1.json", tmp_path / "routed_1.json")
    shutil.copy(CASES / "cells.json", tmp_path / "cells.json")
    (tmp_path / "routes.json").write_text(json.dumps({"pads": pads()}))
    return tmp_path


def run(folder):
    result = subprocess.run(["python3", str(SCRIPT), str(folder), "1", "--routes", str(folder / "routes.json"),
                             "--cells", str(folder / "cells.json")], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    assert lines, result.stderr
    assert re.fullmatch(r"\d+ passed, \d+ failed", lines[-1]), result.stdout + result.stderr
    return result.returncode, lines


def failures(lines):
    return [line for line in lines if line.endswith(": FAIL")]


def doctor(folder, change):
    path = folder / "routes.json"
    data = json.loads(path.read_text())
    pads_by_port = {pad["port"]: pad for pad in data["pads"]}
    change(pads_by_port, data)
    path.write_text(json.dumps(data))


def test_base_case_passes(case):
    code, lines = run(case)
    assert code == 0, "\n".join(failures(lines))
    assert lines[-1] == "128 passed, 0 failed"
    assert (case / "io_timing_1.txt").read_text().splitlines()[-1] == lines[-1]
    assert "adc_left capture hold: margin 0.664 ns: PASS" in lines


def test_every_budget_marks_its_assumed_figures(case):
    _, lines = run(case)
    sources = [line for line in lines if line.startswith("  ") and not line.strip().startswith(("margin", "margins"))]
    assert sources
    for line in sources:
        assert re.search(r"(nextpnr|Trellis speed 8|assumed, .+|specification|design|clock plan|"
                         r"IEEE 802.3 clause 22)$", line), line


def test_missing_pad_fails(case):
    doctor(case, lambda pads, data: data["pads"].remove(pads["sdram_dq[7]"]))
    code, lines = run(case)
    assert code != 0
    assert "port sdram_dq[7]: no routed pad: FAIL" in lines


def test_pad_that_is_no_port_fails(case):
    def change(pads, data):
        extra = json.loads(json.dumps(pads["led[0]"]))
        extra["port"] = "led[4]"
        data["pads"].append(extra)
    doctor(case, change)
    code, lines = run(case)
    assert code != 0
    assert "pad led[4]: not a top-level port: FAIL" in lines


def test_port_in_no_interface_fails(case):
    path = case / "routed_1.json"
    path.write_text(path.read_text().replace('"led"', '"lamp"'))
    doctor(case, lambda pads, data: [pads[f"led[{i}]"].update(port=f"lamp[{i}]") for i in range(4)])
    code, lines = run(case)
    assert code != 0
    assert "port lamp[0]: in no interface: FAIL" in lines


def test_port_without_routed_delay_fails(case):
    doctor(case, lambda pads, data: pads["spi_miso"]["arcs"][0].update(delay=None))
    code, lines = run(case)
    assert code != 0
    assert "port spi_miso: no routed delay: FAIL" in lines


def test_lane_beyond_the_delay_range_fails(case):
    doctor(case, lambda pads, data: pads["adc_right_data_p[2]"]["arcs"][0].update(delay=2.5))
    code, lines = run(case)
    assert code != 0
    assert any(line.startswith("adc_right capture setup: margin -") and line.endswith("FAIL") for line in lines)
    assert "adc_left capture setup: margin 0.678 ns: PASS" in lines


def test_late_receive_clock_fails_hold(case):
    doctor(case, lambda pads, data: pads["rgmii_rxd[1]"]["registers"][0]["clocks"]["CLK"][-1].update(delay=0.5))
    code, lines = run(case)
    assert code != 0
    assert any(line.startswith("rgmii receive hold: margin -") and line.endswith("FAIL") for line in lines)


def test_sdram_clock_from_the_wrong_pll_output_fails(case):
    doctor(case, lambda pads, data: pads["sdram_clk"]["registers"][0]["clocks"]["CLK"][-1].update(from_pin="CLKOP"))
    code, lines = run(case)
    assert code != 0
    assert any(line.startswith("input: sdram_clk: CLK comes from EHXPLLL") for line in lines)


def test_fabric_register_instead_of_io_register_fails(case):
    doctor(case, lambda pads, data: pads["rgmii_txd[2]"]["registers"][0]["params"].update(MODE="IREG_OREG"))
    code, lines = run(case)
    assert code != 0
    assert any("rgmii_txd[2]: I/O register in mode IREG_OREG" in line for line in lines)


def test_missing_speed_grade_entry_fails(case):
    path = case / "cells.json"
    cells = json.loads(path.read_text())
    del cells["IOLOGIC:MODE=IDDRX2F"]
    path.write_text(json.dumps(cells))
    code, lines = run(case)
    assert code != 0
    assert "input: speed-grade data has no IOLOGIC:MODE=IDDRX2F: FAIL" in lines


def test_missing_routed_design_fails(case):
    (case / "routed_1.json").unlink()
    code, lines = run(case)
    assert code != 0
    assert lines[-1] == "0 passed, 1 failed"


def test_truncated_port_list_fails(case):
    path = case / "routed_1.json"
    path.write_text("\n".join(path.read_text().splitlines()[:20]) + "\n")
    code, lines = run(case)
    assert code != 0
    assert any(line.startswith("input: ") and "no cells section" in line for line in lines)


def test_missing_pad_delays_fail(case):
    (case / "routes.json").unlink()
    code, lines = run(case)
    assert code != 0
    assert any(line.startswith("input: cannot read the routed delays") for line in lines)
