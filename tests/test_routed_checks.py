import json
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "routed"
CROSSINGS = ROOT / "scripts" / "check_crossings.py"
RESETS = ROOT / "scripts" / "check_reset_release.py"


def run(script, folder):
    result = subprocess.run(["python3", str(script), str(folder), "1"], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    assert lines, result.stderr
    assert lines[-1].endswith(" failed"), result.stdout + result.stderr
    return result.returncode, lines


def failures(lines):
    return [line for line in lines[:-1] if line.endswith(": FAIL")]


@pytest.fixture
def case(tmp_path):
    """A copy of the base excerpt that a test may doctor."""
    folder = tmp_path / "run"
    shutil.copytree(CASES / "base", folder)
    return folder


def edit(folder, name, change):
    path = folder / name
    data = json.loads(path.read_text())
    change(data)
    path.write_text(json.dumps(data))


def endpoint(report, cell, port):
    for net in report["detailed_net_timings"]:
        for sink in net["endpoints"]:
            if sink["cell"] == cell and sink["port"] == port:
                return net, sink
    raise KeyError((cell, port))


def add_flop(folder, name, source, clock, pins, q_bit):
    """A flop added to both the routed and the synthesized excerpt."""
    def routed_change(routed):
        cell = {"type": "TRELLIS_FF", "parameters": {"CLKMUX": "CLK", "SRMODE": "ASYNC", "LSRMUX": "LSR"},
                "attributes": {"src": source}, "port_directions": {"CLK": "input", "Q": "output"},
                "connections": {"CLK": [clock], "Q": [q_bit]}}
        for pin, bit in pins.items():
            cell["port_directions"][pin] = "input"
            cell["connections"][pin] = [bit]
        routed["modules"]["top"]["cells"][name] = cell
        routed["modules"]["top"]["netnames"][name + "_q"] = {"bits": [q_bit], "attributes": {}}

    def synthesized_change(synthesized):
        top = synthesized["modules"]["top"]
        top["cells"][name] = {"type": "TRELLIS_FF", "connections": {"Q": [q_bit + 1000]}}
        top["netnames"][name + "_q"] = {"hide_name": 0, "bits": [q_bit + 1000], "attributes": {}}

    edit(folder, "routed_1.json", routed_change)
    edit(folder, "design.json", synthesized_change)


def test_base_excerpt_passes():
    code, lines = run(CROSSINGS, CASES / "base")
    assert code == 0 and lines[-1] == "10 passed, 0 failed"
    assert "u_fifo (cdc_async_fifo) Gray pointer, clk_a -> clk_b, 2 bits: skew 0.280 ns, bound 8.00 ns: pass" in lines
    assert "u_hs (cdc_handshake) handshake, clk_a -> clk_b, request and 1 held bit: skew 0.280 ns, " \
           "bound 8.00 ns: pass" in lines
    code, lines = run(RESETS, CASES / "base")
    assert code == 0 and lines[-1] == "2 passed, 0 failed"
    assert "u_reset_b (reset_sync output) on clk_b, 12 reset pins: latest release 2.095 ns, bound 7.00 ns: pass" \
           in lines


def test_doctored_gray_skew_fails(case):
    shutil.copy(CASES / "skew_report_1.json", case / "report_1.json")
    code, lines = run(CROSSINGS, case)
    assert code == 1
    assert failures(lines) == ["u_fifo (cdc_async_fifo) Gray pointer, clk_a -> clk_b, 2 bits: skew 8.319 ns, "
                               "bound 8.00 ns: FAIL"]


def test_held_bit_lagging_request_fails(case):
    edit(case, "report_1.json",
         lambda report: endpoint(report, "u_hs.destination_data_0", "M")[1].update(delay=[8.9, 9.0]))
    code, lines = run(CROSSINGS, case)
    assert code == 1
    assert len(failures(lines)) == 1 and "request and 1 held bit: skew 8.158 ns" in failures(lines)[0]


def test_slow_single_bit_fails(case):
    edit(case, "report_1.json", lambda report: endpoint(report, "u_hs.acknowledge_sync_0", "M")[1].update(
        delay=[10.2, 10.4]))
    code, lines = run(CROSSINGS, case)
    assert code == 1
    assert any(line.startswith("u_hs (cdc_handshake) handshake, clk_b -> clk_a, 1 bit: latest arrival 10.400")
               for line in failures(lines))


def test_long_synchronizer_pair_fails(case):
    edit(case, "report_1.json",
         lambda report: endpoint(report, "u_fifo.write_gray_sync_1", "M")[1].update(delay=[1.8, 1.9]))
    code, lines = run(CROSSINGS, case)
    assert code == 1
    assert failures(lines) == ["u_fifo synchronizer, 2 flop pairs: tightest 1.900 ns against 1.60 ns: FAIL"]


def merge_sources(folder, inputs):
    """The first flop of u_sync fed through a LUT, with the typed-in cells of merged_input.json."""
    overlay = json.loads((CASES / "merged_input.json").read_text())
    lut = overlay["routed"]["cells"]["u_sync.data_in_LUT4_Z"]
    for pin in ("A", "B")[inputs:]:
        del lut["port_directions"][pin]
        del lut["connections"][pin]

    def routed_change(routed):
        top = routed["modules"]["top"]
        top["cells"].update(overlay["routed"]["cells"])
        top["netnames"].update(overlay["routed"]["netnames"])

    def synthesized_change(synthesized):
        top = synthesized["modules"]["top"]
        top["cells"].update(overlay["design"]["cells"])
        top["netnames"].update(overlay["design"]["netnames"])

    edit(folder, "routed_1.json", routed_change)
    edit(folder, "design.json", synthesized_change)
    edit(folder, "report_1.json", lambda report: report["detailed_net_timings"].extend(overlay["report"]))


def test_synchronizer_sampling_logic_of_two_registers_fails(case):
    """Seen failing on the routed design of run g as well, at u_stream_sync (an AND of two tx registers)."""
    merge_sources(case, 2)
    code, lines = run(CROSSINGS, case)
    assert code == 1
    assert failures(lines) == ["u_sync synchronizer, 1 flop pair: tightest 0.705 ns against 1.60 ns, first flop "
                               "u_sync.stages_0 samples logic of 2 registers (armed_a_ff, flag_a_ff): FAIL"]
    assert "u_sync (cdc_bit_sync) single bit, clk_a -> clk_b, 1 bit: latest arrival 1.237 ns, bound 8.00 ns: pass" \
        in lines


def test_synchronizer_sampling_one_register_through_a_lut_passes(case):
    merge_sources(case, 1)
    code, lines = run(CROSSINGS, case)
    assert code == 0 and lines[-1] == "10 passed, 0 failed"


def test_crossing_outside_a_crossing_instance_fails(case):
    add_flop(case, "rogue_ff", "rtl/top.sv:50.3", 2, {"M": 18}, 40)
    code, lines = run(CROSSINGS, case)
    assert code == 1
    assert failures(lines) == ["unknown crossing into rogue_ff.M on clk_b from flag_a_ff: not in a crossing "
                               "instance (module top): FAIL"]


def test_reset_from_another_clock_fails(case):
    add_flop(case, "late_ff", "rtl/top.sv:60.3", 2, {"LSR": 4}, 41)
    code, lines = run(CROSSINGS, case)
    assert code == 1
    assert failures(lines) == ["unknown crossing into late_ff.LSR on clk_b from reset_a_ff: asynchronous reset "
                               "from another clock outside a reset_sync: FAIL"]
    code, lines = run(RESETS, case)
    assert code == 1
    assert failures(lines) == ["late_ff on clk_b: asynchronous reset from clk_a released without a synchronizer "
                               "in its own clock: FAIL"]


def test_late_reset_release_fails(case):
    edit(case, "report_1.json",
         lambda report: endpoint(report, "u_hs.acknowledge_ff", "LSR")[1].update(delay=[6.9, 7.3]))
    code, lines = run(RESETS, case)
    assert code == 1
    assert failures(lines) == ["u_reset_b (reset_sync output) on clk_b, 12 reset pins: latest release 7.300 ns, "
                               "bound 7.00 ns: FAIL"]


def test_missing_arrival_fails(case):
    def drop(report):
        net, _ = endpoint(report, "u_sync.stages_0", "M")
        report["detailed_net_timings"].remove(net)
    edit(case, "report_1.json", drop)
    code, lines = run(CROSSINGS, case)
    assert code == 1
    assert failures(lines) == ["u_sync (cdc_bit_sync) single bit, clk_a -> clk_b: no arrival in the report at "
                               "u_sync.stages_0.M: FAIL"]


@pytest.mark.parametrize("script", [CROSSINGS, RESETS])
def test_missing_section_fails(case, script):
    edit(case, "report_1.json", lambda report: report.pop("detailed_net_timings"))
    code, lines = run(script, case)
    assert code == 1
    assert lines == [f"routed design {case} seed 1: report_1.json has no 'detailed_net_timings' section: FAIL",
                     "0 passed, 1 failed"]


@pytest.mark.parametrize("script", [CROSSINGS, RESETS])
def test_unparsed_entry_fails(case, script):
    edit(case, "report_1.json",
         lambda report: endpoint(report, "flag_b_ff", "M")[1].update(delay="fast"))
    code, lines = run(script, case)
    assert code == 1
    assert lines[0].startswith(f"routed design {case} seed 1: unparsed entry in detailed_net_timings")


@pytest.mark.parametrize("script", [CROSSINGS, RESETS])
def test_truncated_report_fails(case, script):
    text = (case / "report_1.json").read_text()
    (case / "report_1.json").write_text(text[:len(text) // 2])
    code, lines = run(script, case)
    assert code == 1
    assert lines[0].startswith(f"routed design {case} seed 1: cannot read the routed design")


@pytest.mark.parametrize("script", [CROSSINGS, RESETS])
def test_synthesized_netlist_of_another_run_fails(case, script):
    edit(case, "design.json", lambda synthesized: synthesized["modules"]["top"]["cells"].pop("flag_b_ff"))
    code, lines = run(script, case)
    assert code == 1
    assert lines == [f"routed design {case} seed 1: design.json does not match the routed design (1 flops differ, "
                     "first flag_b_ff): FAIL", "0 passed, 1 failed"]


@pytest.mark.parametrize("script", [CROSSINGS, RESETS])
def test_missing_synthesized_netlist_fails(case, script):
    (case / "design.json").unlink()
    code, lines = run(script, case)
    assert code == 1
    assert lines == [f"routed design {case} seed 1: missing {case / 'design.json'}: FAIL", "0 passed, 1 failed"]


@pytest.mark.parametrize("script", [CROSSINGS, RESETS])
def test_missing_netlist_fails(case, script):
    (case / "routed_1.json").unlink()
    code, lines = run(script, case)
    assert code == 1
    assert lines == [f"routed design {case} seed 1: missing {case / 'routed_1.json'}: FAIL", "0 passed, 1 failed"]


def test_make_target_runs_both_checks(case):
    result = subprocess.run(["make", "-s", "routed-checks", f"PNR_OUT={case}", "SEEDS=1"], cwd=ROOT,
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.count(" passed, 0 failed") == 2
    assert (case / "crossings_1.txt").read_text().count(" arrives ") == 15
    assert (case / "reset_release_1.txt").read_text().count(" arrives ") == 18
    shutil.copy(CASES / "skew_report_1.json", case / "report_1.json")
    result = subprocess.run(["make", "-s", "routed-checks", f"PNR_OUT={case}", "SEEDS=1"], cwd=ROOT,
                            capture_output=True, text=True)
    assert result.returncode != 0
