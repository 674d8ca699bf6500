import json
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "reset_domains"
CHECK = ROOT / "scripts" / "check_reset_domains.py"
RESETS = ["--domain-reset", "reset_a", "--domain-reset", "reset_b"]


@pytest.fixture(scope="module")
def netlists(tmp_path_factory):
    folder = tmp_path_factory.mktemp("reset_domains")
    built = {}
    for case in ("peer_clear", "peer_gated"):
        output = folder / f"{case}.json"
        subprocess.run(["yosys", "-q", "-p", f"read_slang {CASES / case}.sv --top {case}; "
                        f"synth_ecp5 -top {case} -json {output}"], check=True)
        built[case] = output
    return built


def run(netlist, *extra):
    result = subprocess.run(["python3", str(CHECK), str(netlist), *extra], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    assert lines, result.stderr
    if result.returncode:
        assert lines[-1].endswith(" failed") and not lines[-1].endswith(" 0 failed"), result.stdout
    return result.returncode, lines


def doctored(netlists, tmp_path, change, case="peer_gated"):
    design = json.loads(netlists[case].read_text())
    change(design["modules"][case])
    path = tmp_path / "doctored.json"
    path.write_text(json.dumps(design))
    return path


def test_peer_clear_listed(netlists):
    code, lines = run(netlists["peer_clear"], *RESETS)
    assert code == 1
    assert lines[-2:] == ["domain clk_b: 1 flops listed: FAIL", "1 passed, 1 failed"]
    listed = [line for line in lines if line.startswith("clk_b: ready ")]
    assert len(listed) == 1
    assert "cleared from clk_a" in listed[0] and "reaches 8 unreset: count[0]" in listed[0]


def test_peer_gated_passes(netlists):
    code, lines = run(netlists["peer_gated"], *RESETS)
    assert code == 0
    assert lines[0] == "15 flops in 2 clock domains: clk_a, clk_b"
    assert lines[-1] == "2 passed, 0 failed"


def test_domain_reset_from_a_pad_fails(netlists):
    code, lines = run(netlists["peer_gated"], "--domain-reset", "reset_a", "--domain-reset", "pin_reset_b")
    assert code == 1
    assert "domain reset pin_reset_b is not driven by a flop" in lines[0]


def test_unknown_domain_reset_fails(netlists):
    code, lines = run(netlists["peer_gated"], "--domain-reset", "reset_a", "--domain-reset", "no_such_reset")
    assert code == 1
    assert "domain reset no_such_reset not in the netlist" in lines[0]


def test_unreadable_netlist_fails(tmp_path):
    path = tmp_path / "broken.json"
    path.write_text('{"modules": {')
    code, lines = run(path, *RESETS)
    assert code == 1
    assert "cannot read" in lines[0]


def test_missing_netlist_fails(tmp_path):
    code, lines = run(tmp_path / "absent.json", *RESETS)
    assert code == 1
    assert "cannot read" in lines[0]


def test_no_flops_fails(netlists, tmp_path):
    def change(module):
        module["cells"] = {name: cell for name, cell in module["cells"].items() if cell["type"] != "TRELLIS_FF"}
    code, lines = run(doctored(netlists, tmp_path, change), *RESETS)
    assert code == 1
    assert "no flops" in lines[0]


def test_clock_from_logic_fails(netlists, tmp_path):
    def change(module):
        lut = next(cell for cell in module["cells"].values() if cell["type"] == "LUT4")
        flop = next(cell for cell in module["cells"].values() if cell["type"] == "TRELLIS_FF")
        flop["connections"]["CLK"] = lut["connections"]["Z"]
    code, lines = run(doctored(netlists, tmp_path, change), *RESETS)
    assert code == 1
    assert "cannot classify the clock" in lines[0]


def test_unknown_cell_fails(netlists, tmp_path):
    def change(module):
        for cell in module["cells"].values():
            if cell["type"] == "LUT4":
                cell["type"] = "MYSTERY"
    code, lines = run(doctored(netlists, tmp_path, change, "peer_clear"), *RESETS)
    assert code == 1
    assert "unknown cell type MYSTERY" in lines[0]
