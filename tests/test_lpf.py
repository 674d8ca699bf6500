import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
LPF = ROOT / "constraints" / "shelter_rim.lpf"
CHECK = ROOT / "scripts" / "check_lpf.py"
PINPLAN = ROOT / "scripts" / "pinplan.py"


def run_check(*arguments):
    return subprocess.run([sys.executable, str(CHECK), *arguments],
                          capture_output=True, text=True, timeout=120)


def planted(tmp_path, old, new):
    text = LPF.read_text()
    assert text.count(old) == 1, old
    bad = tmp_path / "bad.lpf"
    bad.write_text(text.replace(old, new))
    return bad


def test_committed_lpf_passes():
    result = run_check()
    assert result.returncode == 0, result.stderr
    assert "PASS, 101 ports" in result.stdout


def test_generated_files_are_current():
    result = subprocess.run([sys.executable, str(PINPLAN), "--check"],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stderr


FAULTS = {
    "lvds_on_c_pad": ('"adc_left_data_p[0]" SITE "J6"', '"adc_left_data_p[0]" SITE "H4"',
                      "pad C is not the A pad of an A/B pair"),
    "lvds_on_b_pad": ('"adc_right_fco_p" SITE "K22"', '"adc_right_fco_p" SITE "J23"',
                      "pad B is not the A pad of an A/B pair"),
    "ball_used_twice": ('"led[1]" SITE "U21"', '"led[1]" SITE "U22"',
                        "ball U22 is already used by led[0]"),
    "complement_taken": ('"phy_int_n" SITE "P5"', '"phy_int_n" SITE "L4"',
                         "ball L4 is already used by adc_left_dco_p"),
    "mixed_vccio": ('"rgmii_txd[2]" IO_TYPE=LVCMOS25', '"rgmii_txd[2]" IO_TYPE=LVCMOS33',
                    "bank 6: mixed VCCIO"),
    "clock_off_pclk": ('"rgmii_rxc" SITE "H2"', '"rgmii_rxc" SITE "L3"',
                       "rgmii_rxc: L3 is neither a PCLK nor a GPLL input"),
    "spare_bank_used": ('"led[3]" SITE "W23"', '"led[3]" SITE "AA22"',
                        "is in spare bank 4"),
    "ball_not_in_package": ('"sdram_dq[7]" SITE "C16"', '"sdram_dq[7]" SITE "Z99"',
                            "is not in CABGA554"),
    "missing_locate": ('LOCATE COMP "sdram_dq[7]" SITE "C16";', "",
                       "sdram_dq[7]: no LOCATE"),
    "missing_io_type": ('IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33 PULLMODE=DOWN;', "",
                        "spi_sck: no IO_TYPE"),
    "unparsed_line": ('# input clocks', 'LOCATE COMP "led[0]" AT "U22";',
                      "unparsed statement"),
    "unknown_setting": ('"flash_miso" IO_TYPE=LVCMOS33 PULLMODE=UP', '"flash_miso" IO_TYPE=LVCMOS33 PULL=UP',
                        "unknown IOBUF setting"),
    "unbalanced_quote": ('LOCATE COMP "spi_miso" SITE "P21";', 'LOCATE COMP "spi_miso SITE "P21";',
                         "unbalanced quotes"),
    "missing_semicolon": ('FREQUENCY PORT "rgmii_rxc" 125 MHz;', 'FREQUENCY PORT "rgmii_rxc" 125 MHz',
                          "unparsed statement"),
    "pll_net_unconstrained": ('FREQUENCY NET "u_clock_plan.clk_tx90" 125 MHz;', "",
                              "u_clock_plan.clk_tx90: no FREQUENCY NET"),
    "termination_on_cmos": ('"rgmii_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE',
                            '"rgmii_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE DIFFRESISTOR=100',
                            "DIFFRESISTOR on single-ended"),
}


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_planted_fault_fails(tmp_path, fault):
    old, new, message = FAULTS[fault]
    result = run_check("--lpf", str(planted(tmp_path, old, new)))
    assert result.returncode != 0
    assert message in result.stderr, result.stderr


def test_positional_lpf_is_checked(tmp_path):
    result = run_check(str(planted(tmp_path, '"led[1]" SITE "U21"', '"led[1]" SITE "U22"')))
    assert result.returncode != 0
    assert "ball U22 is already used by led[0]" in result.stderr


def test_missing_lpf_fails(tmp_path):
    result = run_check("--lpf", str(tmp_path / "absent.lpf"))
    assert result.returncode != 0
    assert "missing file" in result.stderr


def test_missing_iodb_fails(tmp_path):
    result = run_check("--iodb", str(tmp_path / "iodb.json"))
    assert result.returncode != 0
    assert "missing file" in result.stderr


def test_pins_document_disagreeing_fails(tmp_path):
    pins = tmp_path / "pins.rst"
    text = (ROOT / "doc" / "pins.rst").read_text()
    pins.write_text(re.sub(r"^(sdram_cke +)E10 ", r"\1E11 ", text, flags=re.MULTILINE))
    assert pins.read_text() != text
    result = run_check("--pins", str(pins))
    assert result.returncode != 0
    assert "sdram_cke: ball E10, the pins document has E11" in result.stderr


# the pin plan is frozen at release 1.0 (eac9381), and every later release must keep its LPF byte for byte
RELEASE_LPF_SHA256 = "9baa0611493795c314027ef6adc4bea61f57800f655477004004587d66c12fca"


def test_lpf_unchanged_since_release_1_0():
    import hashlib
    assert hashlib.sha256(LPF.read_bytes()).hexdigest() == RELEASE_LPF_SHA256


def test_lpf_digest_check_fails_on_one_changed_byte(tmp_path):
    import hashlib
    text = LPF.read_bytes()
    changed = text[:-2] + bytes([text[-2] ^ 1]) + text[-1:]
    assert hashlib.sha256(changed).hexdigest() != RELEASE_LPF_SHA256
