import argparse
import json
import math
from concurrent.futures import ProcessPoolExecutor
from dataclasses import replace

import numpy as np

from model import canceller, chain, detector
from model.quality import LOW_BIN_LIMIT, TARGET_GUARD_BINS, detection
from model.scene import generate, load_config
from model.settings import Settings

LOBE_BINS = 2
ROUNDING_NOISE = 0.437
PAIR_KINDS = ("no span", "repaired span", "zero-filled span")
MASKING_BINS = (10.0, 40.0, 100.0, 200.0)
MASKING_AMPLITUDES = (50.0, 100.0, 300.0, 1000.0, 3000.0, 24000.0)
RUNS = (("clean, no repair", "clean", False), ("clean", "clean", True), ("burst case", "raw", True))


def to_complex(bins):
    values = np.asarray(bins, dtype=np.float64)
    return values[..., 0] + 1j * values[..., 1]


def run(arguments):
    """Notched and cancelled bins of every chirp that has a reference, and the spans of every chirp."""
    config, source, repair = arguments
    _, chirps = generate(config)
    model = chain.Chain(replace(Settings(), canceller_enable=True))
    notched, cancelled, spans, touched = [], [], [], []
    references = 0
    previous = None
    for chirp in chirps:
        result = model.process_chirp(getattr(chirp, source), repair=repair)
        spans.append([channel.spans for channel in result.channels])
        # per channel: 0 no span in either chirp, 1 a span repaired, 2 a span zero-filled
        current = [2 if status.zero_filled else 1 if status.burst_count and repair else 0
                   for status in result.statuses]
        pair = [max(a, b) for a, b in zip(current, previous)] if previous else None
        previous = current
        if result.tick.chirp == 0:
            if not all(fields.no_reference for fields in result.cancel):
                raise AssertionError("chirp 0 was cancelled")
            continue
        if not all(fields.cancelled for fields in result.cancel):
            raise AssertionError(f"chirp {result.tick.chirp} of frame {result.tick.frame} was not cancelled")
        references += 1
        notched.append(to_complex(result.notched))
        cancelled.append(to_complex(result.bins))
        touched.append(pair)
    return np.array(notched), np.array(cancelled), spans, references, np.array(touched)


def lobe(bin_value):
    centre = int(round(bin_value))
    return list(range(centre - LOBE_BINS, centre + LOBE_BINS + 1))


def noise_bins(config, targets):
    keep = np.ones(chain.fft.BINS, dtype=bool)
    keep[:LOW_BIN_LIMIT] = False
    occupied = [target.bin for target in targets] + [entry[0] for entry in config.clutter + config.movers]
    for bin_value in occupied:
        keep[max(0, int(math.floor(bin_value)) - TARGET_GUARD_BINS):int(math.ceil(bin_value)) + TARGET_GUARD_BINS + 1] = False
    return keep


def measure(config, workers=3):
    targets, chirps = generate(config)
    clipped = int(sum(np.sum(np.abs(chirp.raw) >= 32767) for chirp in chirps))
    largest_clean = int(max(np.abs(chirp.clean).max() for chirp in chirps))
    noise = canceller.thermal_floor(config.noise_sigma)
    residue = canceller.residue(noise)
    with ProcessPoolExecutor(max_workers=workers) as pool:
        outputs = list(pool.map(run, [(config, source, repair) for _, source, repair in RUNS]))

    report = {"chirps": config.chirps, "derived_residue": residue, "thermal_floor": noise,
              "largest_clean_sample": largest_clean, "raw_samples_at_full_scale": clipped, "runs": {}}
    keep = noise_bins(config, targets)
    for (name, _, _), (notched, cancelled, spans, references, touched) in zip(RUNS, outputs):
        entry = {"chirps_cancelled": references, "reflectors": [], "movers": [],
                 "pairs": {kind: int(np.sum(touched == code)) for code, kind in enumerate(PAIR_KINDS)}}
        for bin_value, amplitude in config.clutter:
            bins = lobe(bin_value)
            before = float(np.mean(np.abs(notched[:, :, bins]) ** 2))
            after = float(np.mean(np.abs(cancelled[:, :, bins]) ** 2))
            by_pair = {}
            for code, kind in enumerate(PAIR_KINDS):
                chosen = touched == code
                if chosen.any():
                    power = float(np.mean(np.abs(cancelled[:, :, bins][chosen]) ** 2))
                    by_pair[kind] = {"after": power, "suppression_db": 10 * math.log10(before / power)}
            entry["reflectors"].append({
                "bin": bin_value, "amplitude": amplitude, "before": before, "after": after,
                "residue_error_db": 10 * math.log10(after / residue),
                "suppression_db": 10 * math.log10(before / after),
                "expected_db": 10 * math.log10(before / residue), "by_pair": by_pair})
        floor_before = float(np.mean(np.abs(notched[:, :, keep]) ** 2))
        floor_after = float(np.mean(np.abs(cancelled[:, :, keep]) ** 2))
        entry["noise_bins"] = {"count": int(keep.sum()), "before": floor_before, "after": floor_after,
                               "drop_db": 10 * math.log10(floor_before / floor_after),
                               "expected_drop_db": 10 * math.log10((noise + ROUNDING_NOISE) / residue)}
        for bin_value, amplitude, doppler in config.movers:
            k = int(round(bin_value))
            # E[Y X*] holds half the noise of X besides g |S|², which is taken off for weak movers
            floor = noise + ROUNDING_NOISE
            cross = np.mean(cancelled[:, :, k] * np.conj(notched[:, :, k])) - floor / 2
            ratio = cross / (np.mean(np.abs(notched[:, :, k]) ** 2) - floor)
            product = doppler * config.chirp_period
            gain = abs(math.sin(math.pi * product))
            phase = (90.0 if product > 0 else -90.0) - 180.0 * product
            measured_phase = math.degrees(np.angle(ratio))
            entry["movers"].append({
                "bin": bin_value, "amplitude": amplitude, "doppler_hz": doppler,
                "bin_magnitude": float(np.mean(np.abs(notched[:, :, k]))),
                "gain": float(abs(ratio)), "expected_gain": gain,
                "gain_error_db": 20 * math.log10(abs(ratio) / gain),
                "phase_deg": measured_phase, "expected_phase_deg": phase,
                "phase_error_deg": (measured_phase - phase + 180) % 360 - 180})
        if name == "burst case":
            found = detection(chirps, spans, Settings())
            entry["detection_rate"] = found["detection_rate"]
            entry["burst_instances"] = found["burst_instances"]
        report["runs"][name] = entry
    return report


def detection_rate(arguments):
    config, clutter = arguments
    _, chirps = generate(replace(config, clutter=clutter, movers=()))
    units = [detector.ChannelDetector() for _ in range(chain.CHANNELS)]
    spans = [[units[channel].process_chirp(chirp.raw[channel].tolist(), True, False, Settings())[1]
              for channel in range(chain.CHANNELS)] for chirp in chirps]
    return detection(chirps, spans, Settings())["detection_rate"]


def masking(config, workers=3):
    """Burst detection rate of the case with one stationary reflector at a time instead of its own."""
    cases = [()] + [((bin_value, amplitude),) for bin_value in MASKING_BINS for amplitude in MASKING_AMPLITUDES]
    with ProcessPoolExecutor(max_workers=workers) as pool:
        rates = list(pool.map(detection_rate, [(config, clutter) for clutter in cases]))
    return [{"clutter": [list(entry) for entry in clutter], "detection_rate": rate}
            for clutter, rate in zip(cases, rates)]


def main():
    parser = argparse.ArgumentParser(description="clutter suppression and mover gain of the canceller model")
    parser.add_argument("case")
    parser.add_argument("--chirps", type=int)
    parser.add_argument("--workers", type=int, default=3)
    parser.add_argument("--masking", action="store_true", help="detection rate against one reflector")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    config = load_config(arguments.case)
    if arguments.chirps:
        config = replace(config, chirps=arguments.chirps)
    result = masking(config, arguments.workers) if arguments.masking else measure(config, arguments.workers)
    text = json.dumps(result, indent=2)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
