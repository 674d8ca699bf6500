import math
from dataclasses import replace

import numpy as np
import pytest

from model import burg, canceller, chain, detector, fft, scene
from model.metadata import ROW_WORDS, CancelFields, ChirpStatus, TickInfo, metadata_words, row_words
from model.settings import Settings

PERIOD = 50e-6
ROUNDING_NOISE = 0.437
LEFT_LOST, RIGHT_LOST, LEFT_MISALIGNED, RIGHT_MISALIGNED = 0, 1, 2, 3
HANDOVER, TIMEBASE_STEP, NO_SIDE = 4, 5, 11


def status(frame=7, chirp=1, flags=0, zero_filled=False, deadline_hit=False):
    return ChirpStatus(tick=TickInfo(frame=frame, chirp=chirp, flags=flags), zero_filled=zero_filled,
                       deadline_hit=deadline_hit)


def random_bins(rng, low=-32768, high=32767):
    return [(int(i), int(q)) for i, q in rng.integers(low, high + 1, (fft.BINS, 2))]


def expected_half(difference):
    # nearest integer to difference / 2, a tie to the odd neighbour
    if difference % 2 == 0:
        return difference // 2
    below = (difference - 1) // 2
    return below if below % 2 else below + 1


def run_rows(unit, rows, enabled=True, lane=0, seed=1):
    """rows: ChirpStatus per chirp, None for a chirp the unit did not drain. Returns (bins in, out, fields)."""
    rng = np.random.default_rng(seed)
    results = []
    for row in rows:
        bins = random_bins(rng)
        if row is None:
            results.append((bins, None, None))
            continue
        out, fields = unit.row(lane, row, enabled, bins)
        results.append((bins, out, fields))
    return results


def is_cancelled(result, previous_bins):
    bins, out, fields = result
    return fields.cancelled and out == fft.cancel(bins, previous_bins)


def has_no_reference(result):
    _, out, fields = result
    return fields.enabled and fields.no_reference and out == [(0, 0)] * fft.BINS


# datapath

def test_difference_extremes_fit_16_bits():
    values = (-32768, -32767, -16385, -2, -1, 0, 1, 2, 16384, 32766, 32767)
    for x in values:
        for r in values:
            result = fft.cancel([(x, r)], [(r, x)])[0]
            assert result == (expected_half(x - r), expected_half(r - x))
            assert -32767 <= result[0] <= 32767
    assert fft.cancel([(32767, -32768)], [(-32768, 32767)]) == [(32767, -32767)]
    errors = [expected_half(d) - d / 2 for d in range(-65535, 65536)]
    assert sum(errors) == 0
    with pytest.raises(ValueError):
        fft.cancel([(32768, 0)], [(0, 0)])


def test_notched_bins_stay_zero():
    rng = np.random.default_rng(3)
    settings = replace(Settings(), canceller_enable=True, notch_bins=15)
    model = chain.Chain(settings)
    for _ in range(3):
        raw = rng.normal(0, 400, (chain.CHANNELS, fft.POINTS)).round().astype(int)
        result = model.process_chirp(raw, repair=False)
    for channel in range(chain.CHANNELS):
        assert result.cancel[channel].cancelled
        assert result.bins[channel][:15] == [(0, 0)] * 15
        assert any(value != (0, 0) for value in result.bins[channel][15:])


# reference rule

def test_consecutive_chirps_are_cancelled():
    unit = canceller.UnitCanceller(0)
    results = run_rows(unit, [status(chirp=n) for n in range(4)])
    assert has_no_reference(results[0])
    for n in (1, 2, 3):
        assert is_cancelled(results[n], results[n - 1][0])
        assert results[n][2].reference_chirp == n - 1


def test_chirp_zero_and_a_new_frame_have_no_reference():
    unit = canceller.UnitCanceller(1)
    rows = [status(frame=3, chirp=126), status(frame=3, chirp=127), status(frame=4, chirp=0),
            status(frame=4, chirp=1), status(frame=6, chirp=2), status(frame=6, chirp=3)]
    results = run_rows(unit, rows)
    assert is_cancelled(results[1], results[0][0])
    assert has_no_reference(results[2])
    assert is_cancelled(results[3], results[2][0])
    assert has_no_reference(results[4])
    assert is_cancelled(results[5], results[4][0])


def test_overrun_drop_leaves_no_reference():
    unit = canceller.UnitCanceller(0)
    results = run_rows(unit, [status(chirp=0), status(chirp=1), None, status(chirp=3), status(chirp=4)])
    assert is_cancelled(results[1], results[0][0])
    assert has_no_reference(results[3])
    assert is_cancelled(results[4], results[3][0])


def test_inactive_channel_leaves_no_reference():
    unit = canceller.UnitCanceller(0)
    rng = np.random.default_rng(5)
    inputs = {lane: [random_bins(rng) for _ in range(4)] for lane in (0, 1)}
    outputs = {lane: [] for lane in (0, 1)}
    for n in range(4):
        for lane in (0, 1):
            if lane == 1 and n == 2:
                outputs[lane].append(None)
                continue
            outputs[lane].append(unit.row(lane, status(chirp=n), True, inputs[lane][n]))
    out, fields = outputs[0][3]
    assert fields.cancelled and out == fft.cancel(inputs[0][3], inputs[0][2])
    assert outputs[1][3][1].no_reference and outputs[1][3][0] == [(0, 0)] * fft.BINS


@pytest.mark.parametrize("unit_index", [0, 1])
@pytest.mark.parametrize("flag", [LEFT_LOST, RIGHT_LOST, LEFT_MISALIGNED, RIGHT_MISALIGNED, NO_SIDE])
def test_side_flags_are_judged_per_side(unit_index, flag):
    own = flag == NO_SIDE or flag % 2 == unit_index
    # flag on the current chirp
    unit = canceller.UnitCanceller(unit_index)
    results = run_rows(unit, [status(chirp=0), status(chirp=1, flags=1 << flag), status(chirp=2)])
    if own:
        assert has_no_reference(results[1])
        # the flagged chirp's record is invalid, so its successor has no reference either
        assert has_no_reference(results[2])
    else:
        assert is_cancelled(results[1], results[0][0])
        assert is_cancelled(results[2], results[1][0])


@pytest.mark.parametrize("flag", [HANDOVER, TIMEBASE_STEP])
def test_handover_leaves_no_reference(flag):
    for unit_index in (0, 1):
        unit = canceller.UnitCanceller(unit_index)
        results = run_rows(unit, [status(chirp=0), status(chirp=1), status(chirp=2, flags=1 << flag),
                                  status(chirp=3), status(chirp=4)])
        assert is_cancelled(results[1], results[0][0])
        assert has_no_reference(results[2])
        # both triggers of chirps 2 and 3 came from the new master
        assert is_cancelled(results[3], results[2][0])
        assert is_cancelled(results[4], results[3][0])


def test_timebase_step_leaves_no_reference():
    unit = canceller.UnitCanceller(0)
    results = run_rows(unit, [status(chirp=5), status(chirp=6, flags=1 << TIMEBASE_STEP | 1 << RIGHT_LOST)])
    assert has_no_reference(results[1])


def test_proc_reset_clears_every_reference():
    unit = canceller.UnitCanceller(1)
    rng = np.random.default_rng(9)
    bins = [[random_bins(rng) for _ in range(canceller.LANES)] for _ in range(3)]
    for lane in range(canceller.LANES):
        unit.row(lane, status(chirp=10), True, bins[0][lane])
    unit.reset()
    for lane in range(canceller.LANES):
        out, fields = unit.row(lane, status(chirp=11), True, bins[1][lane])
        assert fields.no_reference and out == [(0, 0)] * fft.BINS
    for lane in range(canceller.LANES):
        out, fields = unit.row(lane, status(chirp=12), True, bins[2][lane])
        assert fields.cancelled and out == fft.cancel(bins[2][lane], bins[1][lane])


def test_proc_reset_of_the_chain_returns_the_canceller_to_off():
    rng = np.random.default_rng(4)
    model = chain.Chain(replace(Settings(), canceller_enable=True))
    for _ in range(3):
        result = model.process_chirp(rng.normal(0, 100, (chain.CHANNELS, fft.POINTS)).round().astype(int),
                                     repair=False)
    assert all(fields.cancelled for fields in result.cancel)
    model.reset()
    assert not any(record.valid for unit in model.cancellers for record in unit.records)
    # the reset values hold until chirp 0, so the canceller is off mid-frame
    tick = TickInfo(frame=0, chirp=40)
    result = model.process_chirp(rng.normal(0, 100, (chain.CHANNELS, fft.POINTS)).round().astype(int),
                                 repair=False, tick=tick)
    assert not any(fields.enabled for fields in result.cancel)
    assert result.bins == result.notched


def test_row_dropped_at_mem_still_updates_reference():
    # the model has no mem side: the rows of chirp 1 are produced and thrown away, as the row mover
    # discards them, and chirp 2 must be cancelled against the whole of chirp 1
    rng = np.random.default_rng(6)
    model = chain.Chain(replace(Settings(), canceller_enable=True))
    raws = [rng.normal(0, 300, (chain.CHANNELS, fft.POINTS)).round().astype(int) for _ in range(3)]
    results = []
    for raw in raws:
        result = model.process_chirp(raw, repair=False)
        results.append(result)
        if len(results) == 2:
            del result.bins[:]
    for channel in range(chain.CHANNELS):
        assert results[2].cancel[channel].reference_chirp == 1
        assert results[2].bins[channel] == fft.cancel(results[2].notched[channel], results[1].notched[channel])


def test_enable_follows_the_frame():
    rng = np.random.default_rng(8)
    registers = replace(Settings(), chirps_per_frame=4)
    model = chain.Chain(registers)
    enabled = []
    for index in range(12):
        if index == 2:
            model.settings = replace(registers, canceller_enable=True)
        if index == 9:
            model.settings = replace(registers, canceller_enable=False)
        result = model.process_chirp(rng.normal(0, 100, (chain.CHANNELS, fft.POINTS)).round().astype(int),
                                     repair=False)
        enabled.append((result.tick.frame, result.tick.chirp, result.cancel[0].enabled,
                        result.cancel[0].no_reference))
    assert [e[2] for e in enabled] == [False] * 4 + [True] * 8
    assert [e[3] for e in enabled] == [False] * 4 + [True, False, False, False] * 2
    result = model.process_chirp(np.zeros((chain.CHANNELS, fft.POINTS), dtype=int), repair=False)
    assert not result.cancel[0].enabled and result.tick.chirp == 0


# metadata

def test_metadata_fields():
    row = status(frame=0x1234, chirp=0x21, flags=0xFFFF & ~0x3F, zero_filled=True)
    settings = Settings(order=16, context_length=64, detect_mode=2, notch_bins=15)
    base = metadata_words(row, 6, settings)

    cancelled = CancelFields(enabled=True, reference_chirp=0x20, reference_zero_filled=True,
                             reference_deadline_hit=True)
    words = metadata_words(row, 6, settings, cancel=cancelled)
    # flag 12 is word 2 bit 28, flag 13 bit 29
    assert words[2] == base[2] | 1 << 28
    assert words[6] == 0x20030000
    assert words[:2] + words[3:6] + words[7:] == base[:2] + base[3:6] + base[7:]

    only_zero = replace(cancelled, reference_deadline_hit=False)
    assert metadata_words(row, 6, settings, cancel=only_zero)[6] == 0x20010000

    missing = replace(cancelled, no_reference=True)
    words = metadata_words(row, 6, settings, cancel=missing)
    assert words[2] == base[2] | 1 << 28 | 1 << 29
    assert words[6] == 0

    assert metadata_words(row, 6, settings, cancel=CancelFields()) == base
    assert metadata_words(row, 6, settings, cancel=replace(cancelled, enabled=False)) == base
    assert base[6] == 0 and base[7] == 0 and base[2] >> 28 & 3 == 0

    bins = [(k, -k) for k in range(fft.BINS)]
    assert row_words(row, 6, settings, bins, cancel=CancelFields()) == row_words(row, 6, settings, bins)
    assert len(row_words(row, 6, settings, bins, cancel=cancelled)) == ROW_WORDS


def test_zero_filled_reference_flags_carried():
    unit = canceller.UnitCanceller(0)
    rows = [status(chirp=0), status(chirp=1, zero_filled=True, deadline_hit=True), status(chirp=2),
            status(chirp=3, deadline_hit=True), status(chirp=4)]
    fields = [result[2] for result in run_rows(unit, rows)]
    assert [(f.reference_zero_filled, f.reference_deadline_hit) for f in fields[1:]] == [
        (False, False), (True, True), (False, False), (False, True)]
    assert [f.word() for f in fields[1:]] == [0, 0x01030000, 0x02000000, 0x03020000]


def test_zero_filled_span_in_the_chain():
    config = scene.SceneConfig(seed=11, chirps=4, targets=0, clutter=((10.0, 8000.0),))
    _, chirps = scene.generate(config)
    raws = [chirp.clean.copy() for chirp in chirps]
    # a 40 dB burst in chirp 1, zero-filled because the budget leaves no room for a repair
    burst = scene.Burst(start=200, length=60, duration=60, offset=0, inr_db=40.0, sweep_up=True, phase=0.0,
                        phase_step=0.5)
    for channel in range(chain.CHANNELS):
        wave, _ = scene.burst_waveform(burst, config, channel)
        raws[1][channel, 200:260] += np.round(wave).astype(int)
    model = chain.Chain(replace(Settings(), canceller_enable=True, repair_budget=0))
    results = [model.process_chirp(raw) for raw in raws]
    assert all(s.zero_filled for s in results[1].statuses)
    for index in (1, 2, 3):
        for channel in range(chain.CHANNELS):
            fields = results[index].cancel[channel]
            reference = results[index - 1].statuses[channel]
            assert fields.cancelled and fields.reference_chirp == index - 1
            assert fields.reference_zero_filled == reference.zero_filled
            words = metadata_words(results[index].statuses[channel], channel, results[index].settings,
                                   cancel=fields)
            assert words[6] == (index - 1) << 24 | int(reference.zero_filled) << 16


# disabled path

def release_path(registers, raws):
    """The chain of release 1.0: detector, repair, transform and metadata without a canceller."""
    detectors = [detector.ChannelDetector() for _ in range(chain.CHANNELS)]
    out = []
    for raw in raws:
        repaired = []
        for channel in range(chain.CHANNELS):
            clean, spans, _ = detectors[channel].process_chirp([int(v) for v in raw[channel]], True, False,
                                                               registers)
            repaired.append(burg.repair_chirp(clean, spans, registers)[0])
        bins = []
        for unit in range(2):
            bins.extend(fft.fft_unit_chirp(repaired[4 * unit:4 * unit + 4], registers.notch_bins))
        out.append(bins)
    return out


def test_disabled_frames_equal_release_path():
    config = scene.SceneConfig(seed=21, chirps=24, clutter=((40.0, 20000.0), (97.5, 1500.0)),
                               movers=((60.0, 800.0, 5000.0),), leakage_amplitude_range=(2000.0, 3000.0))
    _, chirps = scene.generate(config)
    raws = [chirp.raw for chirp in chirps]
    registers = replace(Settings(), chirps_per_frame=12)
    expected = release_path(registers, raws)
    model = chain.Chain(registers)
    enabled = chain.Chain(replace(registers, canceller_enable=True))
    compared = 0
    for index, raw in enumerate(raws):
        result = model.process_chirp(raw)
        other = enabled.process_chirp(raw)
        assert result.bins == expected[index] == result.notched == other.notched
        for channel in range(chain.CHANNELS):
            fields = result.cancel[channel]
            assert fields == CancelFields()
            assert (row_words(result.statuses[channel], channel, result.settings, result.bins[channel], fields)
                    == row_words(result.statuses[channel], channel, result.settings, expected[index][channel]))
            compared += 1
        if result.tick.chirp != 0:
            assert other.bins != other.notched
    assert compared == 24 * chain.CHANNELS
    assert model.frame == 2 and model.next_chirp == 0


# movers and clutter

def measured_mover(doppler, amplitude=31000.0, chirps=8, bin_value=100.0):
    config = scene.SceneConfig(seed=31, chirps=chirps, targets=0, dc_offset_max=0.0,
                               leakage_amplitude_range=(0.0, 0.0), movers=((bin_value, amplitude, doppler),))
    _, frames = scene.generate(config)
    model = chain.Chain(replace(Settings(), canceller_enable=True))
    ratios = []
    largest = 0
    magnitude = 0
    for index, chirp in enumerate(frames):
        assert np.abs(chirp.clean).max() < 32767
        result = model.process_chirp(chirp.clean, repair=False)
        for channel in range(chain.CHANNELS):
            if index:
                previous = previous_bins[channel]
                assert result.cancel[channel].cancelled
                assert result.bins[channel] == fft.cancel(result.notched[channel], previous)
                k = int(bin_value)
                x = complex(*result.notched[channel][k])
                y = complex(*result.bins[channel][k])
                assert abs(x) >= 1000
                magnitude = max(magnitude, abs(x))
                ratios.append(y / x)
                for (xi, xq), (ri, rq) in zip(result.notched[channel], previous):
                    largest = max(largest, abs(xi - ri), abs(xq - rq))
                assert all(-32767 <= part <= 32767 for value in result.bins[channel] for part in value)
        previous_bins = result.notched
    return np.mean(ratios), largest, magnitude


def expected_phase(doppler):
    product = doppler * PERIOD
    return (90.0 if product > 0 else -90.0) - 180.0 * product


@pytest.mark.parametrize("doppler", [1000.0, 2500.0, 5000.0, 7500.0, 10000.0, 12500.0, 15000.0, 19000.0,
                                     -7500.0])
def test_full_scale_movers_keep_gain_and_phase(doppler):
    ratio, largest, magnitude = measured_mover(doppler)
    gain = abs(math.sin(math.pi * doppler * PERIOD))
    assert abs(20 * math.log10(abs(ratio) / gain)) < 0.05
    error = (math.degrees(np.angle(ratio)) - expected_phase(doppler) + 180) % 360 - 180
    assert abs(error) < 0.2
    if 2 * magnitude * gain > 34000:
        # the difference itself would not fit 16 bits
        assert largest > 32767


def residue_bins(config):
    return sorted({int(round(b)) + offset for b, _ in config.clutter for offset in range(-2, 3)})


def test_residue_figures():
    noise = canceller.thermal_floor(16)
    assert round(noise, 3) == 2.064
    assert round(canceller.residue(noise), 3) == 1.613
    assert round(10 * math.log10((noise + ROUNDING_NOISE) / canceller.residue(noise)), 2) == 1.90
    # an error independent of the difference would give 1.46
    assert round((noise + ROUNDING_NOISE) / 2 + 2 * 0.423 / 4, 2) == 1.46


def test_clutter_residue_matches_derivation():
    config = scene.SceneConfig(seed=41, chirps=24, targets=0,
                               clutter=((40.0, 24000.0), (97.5, 1500.0), (150.0, 300.0)),
                               leakage_amplitude_range=(2000.0, 3000.0))
    _, chirps = scene.generate(config)
    model = chain.Chain(replace(Settings(), canceller_enable=True))
    bins = residue_bins(config)
    before, after = [], []
    for chirp in chirps:
        assert np.abs(chirp.clean).max() < 32767
        result = model.process_chirp(chirp.clean, repair=False)
        if result.tick.chirp == 0:
            continue
        for channel in range(chain.CHANNELS):
            assert result.cancel[channel].cancelled
            before += [abs(complex(*result.notched[channel][k])) ** 2 for k in bins]
            after += [abs(complex(*result.bins[channel][k])) ** 2 for k in bins]
    noise = canceller.thermal_floor(config.noise_sigma)
    residue = canceller.residue(noise)
    assert abs(10 * math.log10(np.mean(after) / residue)) < 0.3
    assert 10 * math.log10(np.mean(before) / np.mean(after)) > 60

    # peak bin of the strongest reflector against the derived 82.6 dB
    peak = bins.index(40)
    clutter = (24000.0 * sum(fft.WINDOW) / 2 ** 25) ** 2
    derived = 10 * math.log10((clutter + noise + ROUNDING_NOISE) / residue)
    assert round(derived, 1) == 82.6
    measured = 10 * math.log10(np.mean(before[peak::len(bins)]) / np.mean(after[peak::len(bins)]))
    assert abs(measured - derived) < 1.0
