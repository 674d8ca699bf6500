import cmath
import math
import random
import re
from fractions import Fraction

import numpy as np
import pytest

import model.fft as model_fft
from model.metadata import ChirpStatus, TickInfo
from model.settings import FrameSettings
import spec_canceller as spec
import spec_metadata
from spec_documents import ROOT, document_text, table
from spec_model_canceller import model_settings, model_unit, status_of
from spec_registers import register_rows, reset_settings

FFT = "doc/spec/fft.rst"
INTERFACE = "doc/interface.rst"
CHIRP_PS = 50e-6


def exact_half(value):
    # nearest, a tie to the odd neighbour, by rational arithmetic
    half = Fraction(value, 2)
    low = math.floor(half)
    if half - low == Fraction(1, 2):
        return low if low % 2 else low + 1
    return round(half)


def random_bins(generator, low=-32768, high=32767):
    return [(generator.randint(low, high), generator.randint(low, high)) for _ in range(spec.BINS)]


# datapath

def test_every_difference_halves_to_nearest_with_ties_to_odd():
    for difference in range(-65535, 65536):
        value = spec.part(difference, 0) if -32768 <= difference <= 32767 else None
        result = model_fft.round_odd(difference, 1)
        assert int(result) == exact_half(difference), difference
        assert -32767 <= int(result) <= 32767
        if value is not None:
            assert value == exact_half(difference)


EXTREMES = [-32768, -32767, -16385, -2, -1, 0, 1, 2, 16383, 32766, 32767]


@pytest.mark.parametrize("x", EXTREMES)
def test_extremes_fit_16_bits_and_never_send_most_negative(x):
    for r in EXTREMES:
        value = spec.part(x, r)
        assert value == exact_half(x - r)
        assert -32767 <= value <= 32767
    assert spec.part(32767, -32768) == 32767
    assert spec.part(-32768, 32767) == -32767


def test_random_parts_against_exact_half():
    generator = random.Random(12)
    for _ in range(20000):
        x, r = generator.randint(-32768, 32767), generator.randint(-32768, 32767)
        assert spec.part(x, r) == exact_half(x - r) == int(model_fft.round_odd(x - r, 1))


def test_half_lsb_ties_go_to_odd():
    assert [spec.part(d, 0) for d in (1, -1, 3, -3, 5, -5)] == [1, -1, 1, -1, 3, -3]


def test_design_review_mover_is_not_clipped():
    # a mover of magnitude 22,360 at 10 kHz gives a difference of (40,000, 20,000)
    current, previous = (20000, 10000), (-20000, -10000)
    sent = spec.cancel([current], [previous])[0]
    assert sent == (20000, 10000)
    assert math.atan2(sent[1], sent[0]) == math.atan2(20000, 40000)


def test_notch_in_both_chirps_gives_zero_and_in_one_chirp_half_the_other():
    generator = random.Random(3)
    current = random_bins(generator)
    previous = random_bins(generator)
    notch = 7
    for k in range(notch):
        current[k] = previous[k] = (0, 0)
    sent = spec.cancel(current, previous)
    assert sent[:notch] == [(0, 0)] * notch
    only_now = [(0, 0)] * 3 + current[3:]
    sent = spec.cancel(only_now, previous)
    assert sent[:3] == [(spec.rnd_odd(-ri, 1), spec.rnd_odd(-rq, 1)) for ri, rq in previous[:3]]


def test_datapath_table_of_the_text():
    rows = {row["Row"]: row["Bin part sent"] for row in table(FFT, ("Row", "Bin part sent"), "Datapath")}
    assert rows == {"enable clear": "x", "enable set, the row has a reference": r"\mathrm{rnd_o}(x - r, 1)",
                    "enable set, no reference": "0"}
    assert "``round_odd`` in\n``model/fft.py``" in document_text(FFT) or "``round_odd``" in document_text(FFT)


# reference rule, one scenario per row of the text's table

OTHER = 0


def drained(unit, rows, enable=True, lane=0):
    """rows are (frame, chirp, flags, extra) with extra None, "skip" (no row drained) or "reset" before."""
    generator = random.Random(len(rows) * 7 + unit)
    canceller = spec.Unit(unit)
    outcome = None
    history = []
    for frame, chirp, flags, extra in rows:
        if extra == "reset":
            canceller.reset()
        if extra == "skip":
            continue
        bins = random_bins(generator, -3000, 3000)
        row_enable = enable if not isinstance(extra, dict) else extra.get("enable", enable)
        outcome = canceller.drain(lane, frame, chirp, flags, row_enable, bins)
        history.append(bins)
    return outcome, history


def own(unit, kind):
    side = unit
    return 1 << {"lost": spec.FLAG_LEFT_LOST, "misaligned": spec.FLAG_LEFT_MISALIGNED}[kind] + side


def other(unit, kind):
    return own(1 - unit, kind)


def scenarios(unit):
    f = 0x1234
    zf = 1 << spec.FLAG_ZERO_FILLED
    dh = 1 << spec.FLAG_DEADLINE_HIT
    handover = 1 << spec.FLAG_HANDOVER
    step = 1 << spec.FLAG_TIMEBASE_STEP
    no_side = 1 << spec.FLAG_NO_SIDE
    return {
        "chirp 0 of a frame": [
            [(f - 1, 127, 0, None), (f, 0, 0, None)],
            [(f, 127, 0, None), (f, 0, 0, None)],
        ],
        "chirp n − 1 dropped on an FFT overrun": [
            [(f, 4, 0, None), (f, 5, 0, "skip"), (f, 6, 0, None)],
        ],
        "channel inactive in chirp n − 1, or the whole chirp idle": [
            [(f, 10, 0, None), (f, 11, 0, "skip"), (f, 12, 0, None)],
        ],
        "own side lost, misaligned or no side present in chirp n": [
            [(f, 3, 0, None), (f, 4, own(unit, "lost"), None)],
            [(f, 3, 0, None), (f, 4, own(unit, "misaligned"), None)],
            [(f, 3, 0, None), (f, 4, no_side, None)],
        ],
        "the same in chirp n − 1": [
            [(f, 3, own(unit, "lost"), None), (f, 4, 0, None)],
            [(f, 3, own(unit, "misaligned"), None), (f, 4, 0, None)],
            [(f, 3, no_side, None), (f, 4, 0, None)],
        ],
        "the other side lost or misaligned in either chirp": [
            [(f, 3, other(unit, "lost"), None), (f, 4, 0, None)],
            [(f, 3, 0, None), (f, 4, other(unit, "lost"), None)],
            [(f, 3, other(unit, "misaligned"), None), (f, 4, other(unit, "misaligned"), None)],
            [(f, 3, other(unit, "lost") | other(unit, "misaligned"), None),
             (f, 4, other(unit, "lost") | other(unit, "misaligned"), None)],
        ],
        "master handover or timebase step flagged on chirp n": [
            [(f, 3, 0, None), (f, 4, handover, None)],
            [(f, 3, 0, None), (f, 4, step, None)],
            [(f, 3, 0, None), (f, 4, handover | step, None)],
        ],
        "master handover or timebase step flagged on chirp n − 1 only": [
            [(f, 3, handover, None), (f, 4, 0, None)],
            [(f, 3, step, None), (f, 4, 0, None)],
        ],
        "tick of chirp n − 1 ignored, within 1,572 cycles of the tick before it": [
            [(f, 10, 0, None), (f, 11, 0, "skip"), (f, 12, 0, None)],
        ],
        "first chirp of a channel after a proc reset": [
            [(f, 3, 0, None), (f, 4, 0, "reset")],
        ],
        "row of chirp n − 1 dropped at mem": [
            [(f, 3, 0, None), (f, 4, 0, None)],
        ],
        "zero-filled span or deadline hit in chirp n − 1": [
            [(f, 3, zf, None), (f, 4, 0, None)],
            [(f, 3, dh, None), (f, 4, 0, None)],
            [(f, 3, zf | dh, None), (f, 4, zf | dh, None)],
        ],
        "enable clear in chirp n − 1 and set in chirp n (unit only)": [
            [(f, 3, 0, {"enable": False}), (f, 4, 0, None)],
        ],
    }


@pytest.mark.parametrize("unit", [0, 1])
def test_every_case_of_the_reference_rule(unit):
    rows = table(FFT, ("Case", "Chirp n"), "Reference rule")
    cases = scenarios(unit)
    assert [row["Case"] for row in rows] == list(cases), "the table of the text and the scenarios differ"
    for row in rows:
        wanted = "cancelled" if row["Chirp n"].startswith("cancelled") else row["Chirp n"].split(",")[0]
        assert wanted in ("no reference", "cancelled"), row
        for sequence in cases[row["Case"]]:
            outcome, history = drained(unit, sequence)
            if wanted == "no reference":
                assert outcome.no_reference and outcome.enable, (row["Case"], sequence)
                assert outcome.bins == [(0, 0)] * spec.BINS
                assert outcome.word6 == 0
            else:
                assert outcome.enable and not outcome.no_reference, (row["Case"], sequence)
                assert outcome.bins == spec.cancel(history[-1], history[-2])
                previous_flags = [s for s in sequence if s[3] != "skip"][-2][2]
                assert outcome.word6 == (sequence[-2][1] << 24 | ((previous_flags >> 6) & 1) << 16
                                         | ((previous_flags >> 7) & 1) << 17)


def test_other_lanes_keep_their_reference_when_one_lane_is_inactive():
    generator = random.Random(5)
    canceller = spec.Unit(0)
    first = [random_bins(generator) for _ in range(4)]
    second = [random_bins(generator) for _ in range(4)]
    for lane in range(4):
        canceller.drain(lane, 9, 20, 0, True, first[lane])
    for lane in (0, 1, 3):
        canceller.drain(lane, 9, 21, 0, True, second[lane])
    for lane in range(4):
        outcome = canceller.drain(lane, 9, 22, 0, True, first[lane])
        if lane == 2:
            assert outcome.no_reference
        else:
            assert outcome.bins == spec.cancel(first[lane], second[lane])


def test_record_of_another_frame_is_no_reference():
    outcome, _ = drained(0, [(7, 30, 0, None), (8, 31, 0, None)])
    assert outcome.no_reference


def test_row_without_reference_becomes_the_next_reference():
    outcome, history = drained(1, [(7, 0, 0, None), (7, 1, 0, None)])
    assert outcome.bins == spec.cancel(history[1], history[0])
    # chirp 6 flags the unit's own side, so chirp 7 has none, and chirp 8 is cancelled against chirp 7
    outcome, history = drained(1, [(7, 5, 0, None), (7, 6, 2, None), (7, 7, 0, None), (7, 8, 1, None)])
    assert outcome.bins == spec.cancel(history[3], history[2])


def test_enable_clear_passes_every_word_and_still_writes_the_reference():
    generator = random.Random(8)
    canceller = spec.Unit(0)
    status = ChirpStatus(tick=TickInfo(active=True, frame=3, chirp=9, sample_index=77, side_status=7, flags=0x083F),
                         burst_count=2, repaired_samples=40, zero_filled=True, deadline_hit=True)
    settings = reset_settings()
    bins = random_bins(generator)
    words = spec_metadata.row(status, 2, settings, bins)
    outcome = canceller.drain(2, 3, 9, 0x00C0, False, bins)
    assert spec.patch_row(words, outcome) == words
    assert canceller.records[2] == spec.Record(True, 3, 9, True, True)
    assert canceller.memory[2] == bins


def test_own_side_bits_of_the_record_table():
    text = table(FFT, ("Field", "Bits", "Value written"), "Reference memory")[0]["Value written"]
    assert "0 and 2 for UNIT 0, the left side, 1 and 3 for UNIT 1, the right side" in text
    assert spec.own_side_bits(0) == 0b0101 and spec.own_side_bits(1) == 0b1010
    widths = {row["Field"]: int(row["Bits"]) for row in table(FFT, ("Field", "Bits", "Value written"),
                                                              "Reference memory")}
    assert widths == {"valid": 1, "frame": 16, "chirp": 8, "zero_filled": 1, "deadline_hit": 1}
    assert 4 * sum(widths.values()) == 108


def test_proc_reset_keeps_the_memory_and_clears_every_valid_bit():
    canceller = spec.Unit(0)
    for lane in range(4):
        canceller.drain(lane, 1, 1, 0, True, [(lane, lane)] * spec.BINS)
    canceller.reset()
    assert not any(record.valid for record in canceller.records)
    assert canceller.memory[3] == [(3, 3)] * spec.BINS


# metadata

def canceller_header(status, channel, settings, outcome):
    words = spec_metadata.header_words(spec_metadata.header_bytes(status, channel, settings))
    words[2] |= int(outcome.enable) << spec.WORD2_ENABLE | int(outcome.no_reference) << spec.WORD2_NO_REFERENCE
    words[6] = outcome.word6
    return words


def test_header_bytes_24_and_25_and_flags_12_and_13():
    status = ChirpStatus(tick=TickInfo(active=True, frame=0x0102, chirp=0x45, flags=0x0003))
    outcome, _ = drained(0, [(0x0102, 0x44, 1 << 6, None), (0x0102, 0x45, 0x0002, None)])
    words = canceller_header(status, 1, reset_settings(), outcome)
    data = b"".join(w.to_bytes(4, "big") for w in words)
    assert data[24] == 0x44 and data[25] == 0b01 and data[26:32] == bytes(6)
    assert (int.from_bytes(data[8:10], "big") >> 12) & 3 == 0b01
    fields = spec.header_fields(words)
    assert fields["enable"] and not fields["no_reference"] and fields["reference_chirp"] == 0x44

    outcome, _ = drained(0, [(0x0102, 0x44, 1 << 7, None), (0x0102, 0x45, 0x0001, None)])
    words = canceller_header(status, 1, reset_settings(), outcome)
    data = b"".join(w.to_bytes(4, "big") for w in words)
    assert data[24] == 0 and data[25] == 0
    assert (int.from_bytes(data[8:10], "big") >> 12) & 3 == 0b11


def test_interface_tables_give_the_same_positions():
    packet = {row["Bytes"]: row["Field"] for row in table(INTERFACE, ("Bytes", "Field"))}
    assert packet["24"] == "reference chirp number of a cancelled chirp"
    assert packet["25"].startswith("flags of the reference chirp: bit 0 its flag 6 (zero-filled), bit 1 its flag 7")
    assert packet["26 to 31"] == "zero"
    flags = {row["Flag bit"]: row["Meaning"] for row in table(INTERFACE, ("Flag bit", "Meaning"))}
    assert "canceller is enabled" in flags["12"] and "no reference" in flags["13"]
    words = {row["Word"]: row["Fields from bit 31 down"] for row in table(FFT, ("Word", "Fields from bit 31 down"))}
    assert "flags 12 and 13 in bits 28 and 29" in words["2"]
    assert "bit 16 its zero_filled, bit 17 its deadline_hit" in words["6"]
    # byte 25 is bits 23 to 16 of word 6, so its bit 0 is word bit 16
    assert 31 - 8 * (25 % 4) - 7 == 16


def test_fft_config_bit_4_resets_clear():
    row = register_rows()["FFT_CONFIG"]
    assert "bit 4 canceller enable" in row["Fields"] and "reset 0" in row["Fields"]
    assert (int(row["Reset"], 0) >> spec.FIELD_BIT) & 1 == 0


# full-scale movers

def mover(amplitude, doppler_hz, chirps, phase=0.3):
    theta = 2 * math.pi * doppler_hz * CHIRP_PS
    bins = []
    for n in range(chirps):
        value = amplitude * cmath.exp(1j * (phase + theta * n))
        bins.append((max(-32768, min(32767, round(value.real))), max(-32768, min(32767, round(value.imag)))))
    return bins


def lead_degrees(doppler_hz):
    ratio = doppler_hz * CHIRP_PS
    return (90 - 180 * ratio) if ratio > 0 else (-90 - 180 * ratio)


@pytest.mark.parametrize("doppler_hz", [1000, 2500, 5000, 7500, 10000, 13000, 19000, -3000, -10000, -19000])
@pytest.mark.parametrize("amplitude", [1000, 32767])
def test_full_scale_movers_keep_gain_and_phase(amplitude, doppler_hz):
    bins = mover(amplitude, doppler_hz, 400)
    sent = [spec.cancel([bins[n]], [bins[n - 1]])[0] for n in range(1, len(bins))]
    assert all(-32767 <= part <= 32767 for value in sent for part in value)
    gain = sum(abs(complex(*y)) ** 2 for y in sent) / sum(abs(complex(*x)) ** 2 for x in bins[1:])
    expected = abs(math.sin(math.pi * doppler_hz * CHIRP_PS))
    assert 10 * math.log10(gain) == pytest.approx(20 * math.log10(expected), abs=0.05)
    leads = [math.degrees(cmath.phase(complex(*y) / complex(*x))) for y, x in zip(sent, bins[1:])]
    assert sum(leads) / len(leads) == pytest.approx(lead_degrees(doppler_hz), abs=0.2)


def test_alternating_extremes_reach_the_full_difference():
    low, high = (-32768, 32767), (32767, -32768)
    assert spec.cancel([high], [low])[0] == (32767, -32767)
    assert spec.cancel([low], [high])[0] == (-32767, 32767)


def test_mover_gain_is_largest_at_10_khz_and_zero_at_20_khz():
    assert abs(math.sin(math.pi * 10000 * CHIRP_PS)) == pytest.approx(1)
    assert abs(math.sin(math.pi * 20000 * CHIRP_PS)) == pytest.approx(0, abs=1e-12)
    bins = mover(20000, 20000, 10)
    assert all(abs(part) <= 1 for n in range(1, 10) for part in spec.cancel([bins[n]], [bins[n - 1]])[0])


# clutter suppression, figures read from the text

NOISE = 2.064
ROUNDING = 0.437


def normalized(text):
    return " ".join(text.split())


def suppression_text():
    text = normalized(document_text(FFT))
    return text[text.index("Clutter suppression and mover gain"):text.index("A mover whose bin advances")]


def stated(pattern):
    found = re.findall(pattern, suppression_text())
    assert len(found) == 1, f"{len(found)} matches of {pattern!r} in the section on clutter suppression"
    return float(found[0].replace(",", ""))


def stated_residue():
    # either "P_res = 1.613 LSB^2" in the formula or "1.500 LSB² at sigma = 16" after it
    text = suppression_text()
    found = re.findall(r"P_\\mathrm\{res\} = ([\d.]+)\\ \\mathrm\{LSB\}\^2", text)
    found += re.findall(r"([\d.]+) LSB² at :math:`\\sigma` = 16, in every bin", text)
    assert len(found) == 1, f"residue figure found {len(found)} times"
    return float(found[0])


def stated_gain():
    return stated(r"= ([\d.]+) A`")


def suppression(clutter_power, residue):
    return 10 * math.log10((clutter_power + NOISE + ROUNDING) / residue)


def test_noise_alone_falls_by_the_stated_figure():
    assert suppression(0, stated_residue()) == pytest.approx(stated(r"A bin of noise alone falls by ([\d.]+) dB"),
                                                             abs=0.005)


def test_stated_suppressions_follow_from_the_stated_bin_gain_and_residue():
    text = suppression_text()
    figures = re.findall(r"(?:reflector|one) of ([\d,]+) LSB is suppressed by ([\d.]+) dB|"
                         r"one of ([\d,]+) LSB by ([\d.]+) dB", text)
    pairs = [(a or c, b or d) for a, b, c, d in figures]
    assert len(pairs) == 3, pairs
    for amplitude, figure in pairs:
        power = (stated_gain() * float(amplitude.replace(",", ""))) ** 2
        assert suppression(power, stated_residue()) == pytest.approx(float(figure), abs=0.05), amplitude


def tone_bin_gain(amplitude=10000, bin_position=100):
    samples = [round(amplitude * math.cos(2 * math.pi * bin_position * n / 512 + 0.3)) for n in range(512)]
    bins = model_fft.fft_unit_chirp([samples, [0] * 512, [0] * 512, [0] * 512], 0)
    i, q = bins[0][bin_position]
    return math.hypot(int(i), int(q)) / amplitude


def test_bin_gain_of_a_tone_on_a_bin_centre():
    measured = tone_bin_gain()
    # half the window sum for a real tone, seven halving stages, and the separation keeps the channel's part
    derived = sum(model_fft.WINDOW) / 2 / 2 ** 17 / 2 ** 7
    assert measured == pytest.approx(derived, rel=1e-3)
    assert measured == pytest.approx(stated_gain(), rel=1e-3), (
        f"a tone of amplitude A on a bin centre gives {measured:.4f} A, not {stated_gain()} A")


def noisy_chirps(generator, reflectors, chirps=48, sigma=16.0):
    out = []
    for _ in range(chirps):
        channels = []
        for lane in range(4):
            value = np.zeros(512)
            for amplitude, bin_position, phase in reflectors[lane]:
                value += amplitude * np.cos(2 * np.pi * bin_position * np.arange(512) / 512 + phase)
            value += generator.normal(0, sigma, 512)
            channels.append([int(v) for v in np.clip(np.round(value), -32768, 32767)])
        out.append(channels)
    return out


def measured_residue(chirps=48):
    generator = np.random.default_rng(17)
    reflectors = [[(a, b, generator.uniform(0, 2 * np.pi)) for a, b in ((8000, 40), (2000, 90), (500, 150),
                                                                          (100, 210))] for _ in range(4)]
    canceller = spec.Unit(0)
    residues = []
    for n, channels in enumerate(noisy_chirps(generator, reflectors, chirps)):
        bins = model_fft.fft_unit_chirp(channels, 0)
        for lane in range(4):
            row = [(int(i), int(q)) for i, q in bins[lane]]
            outcome = canceller.drain(lane, 1, n, 0, True, row)
            if n == 0:
                continue
            for _, bin_position, _ in reflectors[lane]:
                for k in range(bin_position - 3, bin_position + 4):
                    i, q = outcome.bins[k]
                    residues.append(i * i + q * q)
    return float(np.mean(residues))


def test_residue_of_stationary_reflectors_within_0_3_db_of_the_stated_figure():
    # the bar that the text sets for the model, measured on the release 1.0 transform and the reference
    measured = measured_residue()
    assert 10 * math.log10(measured / stated_residue()) == pytest.approx(0, abs=0.3), (
        f"measured {measured:.3f} LSB², stated {stated_residue()} LSB²")


def test_residue_with_an_independent_rounding_error_is_too_low():
    # an error of the canceller's halving independent of the difference would give (N + R)/2 + 1/4
    independent = (NOISE + ROUNDING) / 2 + 0.25
    assert 10 * math.log10(measured_residue() / independent) > 0.3


# latency and resources of the text

def test_drain_latency_figures():
    text = normalized(document_text(FFT))
    assert "first word of row *r* at *T* + 1,069 + 266 *r* and the last word of row 3 at *T* + 2,131" in text
    assert 1068 + 1 == 1069 and 1069 + 3 * 266 + 265 - 1 == 2131
    assert "reaches ``row_word`` in cycle *c* + 6" in text and "at most seven words are in flight" in text
    assert 6 + 1 <= 9
    sequence = {row["Event"]: row["Cycle"] for row in table(FFT, ("Cycle", "Event"), "Chirp sequence")}
    assert any(cycle == "T + 1,069" for cycle in sequence.values())


def test_reference_memory_addressing_and_read_before_write():
    text = normalized(document_text(FFT))
    assert "addressed by ``{channel[1:0], bin[7:0]}``" in text
    assert 4 * 256 == 1024
    # an address is read again only by the next row of its channel, 265 issues later, after its write
    assert 265 > 4


def test_block_ram_totals():
    text = normalized(document_text(FFT))
    assert "The image needs 102 of 208 DP16KD (98 in run g)" in text
    counts = {row["Resource"]: row["Count"] for row in table(FFT, ("Resource", "Count", "Release 1.0"), "Resources")}
    assert counts["DP16KD"] == "14"
    assert 12 + 2 == 14 and 98 + 2 * 2 == 102


# settings set

def canceller_sets(events):
    # FFT_CONFIG bit 4 taken at the first tick of each frame, cleared by a proc reset
    registers = 0
    current = 0
    sets = []
    for cycle, kind, payload in sorted(events, key=lambda event: (event[0], event[1] != "tick")):
        if kind == "write":
            registers = payload
        elif kind == "reset":
            registers = current = 0
        else:
            if payload == 0:
                current = registers
            sets.append(bool(current))
    return sets


def canceller_timeline(seed):
    generator = random.Random(seed)
    events = []
    for tick in range(40):
        cycle = tick * 4500
        events.append((cycle, "tick", tick % 5))
        if generator.random() < 0.4:
            events.append((cycle + generator.choice([-1, 0, 1, 2000]), "write", generator.randint(0, 1)))
    events.append((21 * 4500 + 300, "reset", None))
    return events


def test_reference_settings_rule_waits_for_chirp_0():
    events = [(0, "tick", 0), (10, "write", 1), (4500, "tick", 1), (9000, "tick", 0), (9000, "write", 0),
              (13500, "tick", 1), (14000, "reset", None), (18000, "tick", 2), (22500, "tick", 0)]
    assert canceller_sets(events) == [False, False, True, True, False, False]


@pytest.mark.parametrize("seed", range(4))
def test_model_frame_settings_carry_the_enable(seed):
    events = canceller_timeline(seed)
    wanted = canceller_sets(events)
    registers = model_settings()
    sets = FrameSettings()
    seen = []
    for cycle, kind, payload in sorted(events, key=lambda event: (event[0], event[1] != "tick")):
        if kind == "write":
            registers = model_settings(canceller_enable=bool(payload))
        elif kind == "reset":
            registers = model_settings()
            sets.reset()
        else:
            seen.append(bool(sets.chirp(payload, registers).canceller_enable))
    assert seen == wanted


def test_model_settings_reset_value():
    assert model_settings().canceller_enable is False


# the model's canceller against the reference

def random_sequence(seed, unit, length=60):
    generator = random.Random(seed)
    frame = generator.getrandbits(16)
    chirp = 0
    events = []
    for _ in range(length):
        roll = generator.random()
        if roll < 0.05:
            events.append(("reset",))
            continue
        if roll < 0.1:
            frame = (frame + 1) & 0xFFFF
            chirp = 0
        flags = 0
        for bit, chance in ((0, 0.06), (1, 0.06), (2, 0.04), (3, 0.04), (4, 0.05), (5, 0.03), (11, 0.03),
                            (6, 0.2), (7, 0.1), (9, 0.1)):
            if generator.random() < chance:
                flags |= 1 << bit
        lanes = [lane for lane in range(4) if generator.random() > 0.1]
        skipped = generator.random() < 0.08
        enable = generator.random() > 0.15
        bins = [random_bins(generator) for _ in range(4)]
        events.append(("chirp", frame, chirp, flags, enable, lanes, skipped, bins))
        chirp = (chirp + 1) % 128
    return events


def run_sequence(canceller, events):
    out = []
    for event in events:
        if event[0] == "reset":
            canceller.reset()
            continue
        _, frame, chirp, flags, enable, lanes, skipped, bins = event
        if skipped:
            continue
        for lane in lanes:
            result = canceller.drain(lane, frame, chirp, flags, enable, bins[lane])
            if isinstance(result, spec.Outcome):
                result = (result.bins, result.enable, result.no_reference, result.word6)
            out.append((frame, chirp, lane, result))
    return out


@pytest.mark.parametrize("unit", [0, 1])
@pytest.mark.parametrize("seed", range(3))
def test_model_canceller_against_the_reference(unit, seed):
    events = random_sequence(seed, unit)
    wanted = run_sequence(spec.Unit(unit), events)
    assert sum(1 for *_, result in wanted if result[1] and not result[2]) > 20
    assert sum(1 for *_, result in wanted if result[2]) > 10
    seen = run_sequence(model_unit(unit), events)
    assert seen == wanted


@pytest.mark.parametrize("case", ["chirp 0 of a frame", "chirp n − 1 dropped on an FFT overrun",
                                  "own side lost, misaligned or no side present in chirp n",
                                  "the other side lost or misaligned in either chirp",
                                  "master handover or timebase step flagged on chirp n",
                                  "first chirp of a channel after a proc reset",
                                  "zero-filled span or deadline hit in chirp n − 1"])
def test_model_canceller_on_the_cases_of_the_rule(case):
    for unit in (0, 1):
        for sequence in scenarios(unit)[case]:
            generator = random.Random(1)
            reference = spec.Unit(unit)
            candidate = model_unit(unit)
            for frame, chirp, flags, extra in sequence:
                if extra == "reset":
                    reference.reset()
                    candidate.reset()
                if extra == "skip":
                    continue
                bins = random_bins(generator)
                outcome = reference.drain(1, frame, chirp, flags, True, bins)
                assert candidate.drain(1, frame, chirp, flags, True, bins) == (
                    outcome.bins, outcome.enable, outcome.no_reference, outcome.word6), (case, sequence)


def test_model_disabled_path_is_release_1_0():
    from model.metadata import metadata_words

    generator = random.Random(21)
    candidate = model_unit(0)
    for chirp in range(8):
        bins = random_bins(generator)
        flags = generator.getrandbits(16)
        result = candidate.drain(chirp % 4, 5, chirp, flags, False, bins)
        assert result == (bins, False, False, 0)
        status = status_of(5, chirp, flags)
        words = [int(w) for w in metadata_words(status, chirp % 4, reset_settings(), cancel=candidate.fields)]
        assert words == spec_metadata.header_words(spec_metadata.header_bytes(status, chirp % 4, reset_settings()))


def test_model_metadata_words_carry_the_canceller_fields():
    from model.metadata import metadata_words

    generator = random.Random(22)
    candidate = model_unit(0)
    reference = spec.Unit(0)
    zero_filled = 1 << spec.FLAG_ZERO_FILLED
    deadline = 1 << spec.FLAG_DEADLINE_HIT
    for chirp, flags in ((0, zero_filled), (1, deadline), (2, 2), (3, 1), (4, zero_filled | deadline), (5, 0)):
        bins = random_bins(generator)
        candidate.drain(1, 0x0102, chirp, flags, True, bins)
        outcome = reference.drain(1, 0x0102, chirp, flags, True, bins)
        status = status_of(0x0102, chirp, flags)
        words = [int(w) for w in metadata_words(status, 1, reset_settings(), cancel=candidate.fields)]
        assert words == canceller_header(status, 1, reset_settings(), outcome), chirp


def test_model_tests_named_by_the_review_exist():
    # the review table gives these model tests as the cover of R47 to R50
    text = document_text("doc/design_review.rst")
    path = ROOT / "tests" / "model" / "test_canceller.py"
    assert path.exists(), "tests/model/test_canceller.py is missing"
    source = path.read_text()
    for name in ("test_side_flags_are_judged_per_side", "test_handover_leaves_no_reference",
                 "test_timebase_step_leaves_no_reference", "test_row_dropped_at_mem_still_updates_reference",
                 "test_difference_extremes_fit_16_bits", "test_full_scale_movers_keep_gain_and_phase",
                 "test_zero_filled_reference_flags_carried"):
        assert "``" + name + "``" in text, name
        assert re.search(r"^def " + name + r"\b", source, re.M), name
