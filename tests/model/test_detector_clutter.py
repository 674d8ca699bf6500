from dataclasses import replace
from pathlib import Path

import numpy as np

from model import detector_clutter as study
from model.scene import CHIRP_SAMPLES, generate, load_config
from model.settings import Settings

ROOT = Path(__file__).resolve().parents[2]


def tone(amplitude, bin_value, phase=0.3):
    n = np.arange(CHIRP_SAMPLES)
    return np.round(amplitude * np.cos(2 * np.pi * bin_value * n / CHIRP_SAMPLES + phase)).astype(np.int64)


def test_difference_of_a_ramp():
    ramp = np.arange(CHIRP_SAMPLES) * 6
    assert (study.difference(ramp, 1) == 3).all()
    assert (study.difference(ramp, 2) == 0).all()
    assert (study.difference(ramp, 0) == ramp).all()


def test_difference_stays_in_16_bits():
    alternating = np.where(np.arange(CHIRP_SAMPLES) % 2 == 0, 32767, -32768)
    for order in (1, 2):
        out = study.difference(alternating, order)
        assert out.max() <= 32767 and out.min() >= -32768


def test_prediction_error_notches_a_tone():
    single = tone(24000, 100.0)
    double = single + tone(3000, 0.5, 1.1)
    for samples, order, limit in ((single, 2, 4), (double, 4, 12)):
        coefficients = study.prediction_coefficients(samples, [], order)
        error = study.prediction_error(samples, coefficients)
        assert np.abs(error[order:]).max() <= limit, order


def test_prediction_skips_the_spans():
    samples = tone(24000, 100.0)
    corrupted = samples.copy()
    corrupted[200:300] += np.random.default_rng(5).integers(-5000, 5000, 100)
    coefficients = study.prediction_coefficients(corrupted, [(190, 120)], 2)
    assert np.abs(study.prediction_error(samples, coefficients)[2:]).max() <= 4


def test_two_pulse_falls_back_without_reference():
    samples = tone(24000, 40.0)
    for name in ("two-pulse, per frame", "two-pulse, across frames", "two-pulse, masked"):
        prefilter = study.Prefilter(name, 4)
        outputs = []
        for index in range(6):
            outputs.append(prefilter.apply(samples, samples, index))
            prefilter.update(samples, samples, [])
        assert (outputs[0] == samples).all()
        assert not outputs[1].any() and not outputs[5].any()
        assert (outputs[4] == samples).all() == (name != "two-pulse, across frames"), name
        assert prefilter.fallbacks == (1 if name == "two-pulse, across frames" else 2)


def test_masked_reference_holds_a_span_for_one_chirp():
    clean = tone(5000, 100.0)
    burst = clean.copy()
    burst[100:150] += 4000
    prefilter = study.Prefilter("two-pulse, masked", 128)
    for index, (samples, spans) in enumerate(((clean, []), (burst, [(90, 70)]), (clean, [(90, 70)]),
                                             (burst, [(90, 70)]), (burst, [(90, 70)]), (clean, []))):
        out = prefilter.apply(samples, samples, index)
        prefilter.update(samples, samples, spans)
        if index == 2:
            # the burst of the chirp before is not in the reference
            assert not out.any()
        if index == 5:
            # chirp 4 was held already, so its burst is the reference of chirp 5
            assert (out[100:150] == -2000).all()


def test_clutter_map_seeds_and_follows():
    samples = tone(5000, 100.0)
    prefilter = study.Prefilter("clutter map", 128)
    assert (prefilter.apply(samples, samples, 0) == samples).all()
    prefilter.update(samples, samples, [])
    assert not prefilter.apply(samples, samples, 1).any()
    for index in range(1, 4):
        prefilter.update(samples, samples + 64, [])
    # three updates of 1/8 leave 64 (7/8)**3 of the step, halved at the output
    out = prefilter.apply(samples, samples + 64, 4)
    assert np.abs(out - 64 * (7 / 8) ** 3 / 2).max() <= 1


def test_first_difference_is_the_detector_and_two_pulse_sees_through_clutter():
    config = replace(load_config(ROOT / "tests/cases/quality/main.json"), chirps=12)
    rates = study.case_rates((config, ((100.0, 3000.0),), (), ("first difference", "two-pulse, masked",
                                                                 "prediction error, order 4")))
    assert rates["first difference"]["detection_rate"] < 0.1
    assert rates["two-pulse, masked"]["detection_rate"] > 0.85
    assert rates["prediction error, order 4"]["detection_rate"] > 0.85


def test_first_difference_reproduces_the_stock_spans():
    config = replace(load_config(ROOT / "tests/cases/quality/main.json"), chirps=6)
    _, chirps = generate(config)
    raw = np.stack([chirp.raw for chirp in chirps]).astype(np.int32)
    from model.quality import detect_channel
    _, stock = detect_channel((raw[:, 3], Settings()))
    _, spans, _ = study.detect_channel((raw[:, 3], Settings(), ("first difference",)))
    assert spans["first difference"] == stock
