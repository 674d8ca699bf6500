import argparse
import json
import time
from concurrent.futures import ProcessPoolExecutor
from dataclasses import replace

import numpy as np

from model import detector, quality
from model.canceller_quality import MASKING_AMPLITUDES, MASKING_BINS
from model.scene import CHANNELS, CHIRP_SAMPLES, generate, load_config
from model.settings import Settings

COEFFICIENT_SHIFT = 12
COEFFICIENT_BITS = {2: 16, 4: 16, 6: 20, 8: 20, 12: 28, 16: 28}
SWEEP_BINS = MASKING_BINS + (240.0,)
MOVERS = ((100.0, 1000.0, 5000.0), (100.0, 3000.0, 1000.0), (200.0, 24000.0, 2500.0))
MAP_SHIFT = 3
MAP_FRACTION = 8
CANDIDATES = ("first difference", "two-pulse, per frame", "two-pulse, across frames", "two-pulse, masked",
              "clutter map", "second difference", "third difference", "prediction error, order 2",
              "prediction error, order 4")
EXTRA_CANDIDATES = ("prediction error, order 6", "prediction error, order 8", "prediction error, order 12",
                    "prediction error, order 16")


def saturate(values):
    return np.clip(values, -32768, 32767)


def difference(samples, order):
    """Fast-time difference of the given order, scaled by 2**-order so that it stays in 16 bits."""
    values = np.asarray(samples, dtype=np.int64)
    if order == 0:
        return values
    coefficients = np.array([1], dtype=np.int64)
    for _ in range(order):
        coefficients = np.convolve(coefficients, [1, -1])
    out = np.convolve(values, coefficients)[order:CHIRP_SAMPLES]
    out = saturate((out + (1 << (order - 1))) >> order)
    # the first samples have no full history and repeat the first complete output
    return np.concatenate((np.full(order, out[0]), out))


def span_mask(spans):
    mask = np.zeros(CHIRP_SAMPLES, dtype=bool)
    for start, length in spans:
        mask[start:start + length] = True
    return mask


def prediction_coefficients(samples, spans, order):
    """Least-squares forward predictor of the chirp over the samples outside its spans."""
    values = np.asarray(samples, dtype=np.float64)
    usable = ~span_mask(spans)
    rows = order + np.flatnonzero(np.lib.stride_tricks.sliding_window_view(usable, order + 1).all(axis=1))
    if len(rows) < 4 * order:
        return None
    history = values[rows[:, None] - np.arange(1, order + 1)]
    solution, *_ = np.linalg.lstsq(history, values[rows], rcond=None)
    quantized = np.round(-solution * (1 << COEFFICIENT_SHIFT))
    # an order-n filter with zeros near DC has coefficients up to n choose n/2, so orders above 4 get
    # wider words
    limit = 1 << (COEFFICIENT_BITS[order] - 1)
    return np.clip(quantized, -limit, limit - 1).astype(np.int64)


def prediction_error(samples, coefficients):
    values = np.asarray(samples, dtype=np.int64)
    order = len(coefficients)
    acc = np.zeros(CHIRP_SAMPLES - order, dtype=np.int64)
    for k, a in enumerate(coefficients, start=1):
        acc += a * values[order - k:CHIRP_SAMPLES - k]
    out = saturate(values[order:] + ((acc + (1 << (COEFFICIENT_SHIFT - 1))) >> COEFFICIENT_SHIFT))
    return np.concatenate((np.full(order, out[0]), out))


class Prefilter:
    """Detector input of one candidate for one channel, with the state it keeps between chirps."""

    def __init__(self, name, chirps_per_frame):
        self.name = name
        self.chirps_per_frame = chirps_per_frame
        self.previous = None
        self.reference = np.zeros(CHIRP_SAMPLES, dtype=np.int64)
        self.referenced = np.zeros(CHIRP_SAMPLES, dtype=bool)
        self.held = np.zeros(CHIRP_SAMPLES, dtype=bool)
        self.map = None
        self.coefficients = None
        self.fallbacks = 0

    def apply(self, clean, raw, index):
        # the references are kept of the raw samples, because the offset in use changes between chirps
        values = np.asarray(clean, dtype=np.int64)
        raw = np.asarray(raw, dtype=np.int64)
        if self.name == "first difference":
            return values
        if self.name == "two-pulse, masked":
            if index % self.chirps_per_frame == 0:
                self.referenced[:] = False
                self.held[:] = False
            if not self.referenced.any():
                self.fallbacks += 1
                return values
            return saturate((raw - self.reference + 1) >> 1)
        if self.name == "clutter map":
            if self.map is None:
                self.fallbacks += 1
                return values
            reference = (self.map + (1 << (MAP_FRACTION - 1))) >> MAP_FRACTION
            return saturate((raw - reference + 1) >> 1)
        if self.name.startswith("two-pulse"):
            frame_start = self.name.endswith("per frame") and index % self.chirps_per_frame == 0
            if self.previous is None or frame_start:
                # without a reference the chirp goes to the detector as it is
                self.fallbacks += 1
                return values
            return saturate((raw - self.previous + 1) >> 1)
        if self.name == "second difference":
            return difference(values, 1)
        if self.name == "third difference":
            return difference(values, 2)
        if self.coefficients is None:
            self.fallbacks += 1
            return values
        return prediction_error(values, self.coefficients)

    def update(self, clean, raw, spans):
        self.previous = np.asarray(raw, dtype=np.int64)
        if self.name == "two-pulse, masked":
            # a cell inside a span keeps its older sample for one chirp, so a burst leaves no ghost in the
            # next chirp, and a ghost that was flagged itself cannot hold the cell for ever
            hold = span_mask(spans) & ~self.held & self.referenced
            self.reference[~hold] = self.previous[~hold]
            self.referenced[:] = True
            self.held = hold
        if self.name == "clutter map":
            scaled = self.previous << MAP_FRACTION
            inside = span_mask(spans)
            if self.map is None:
                self.map = scaled
                self.referenced = ~inside
                self.held = inside
                return
            # the one-chirp hold of the masked reference keeps bursts out of the average, and a cell
            # that was held is seeded or updated by the next chirp whatever its spans
            hold = inside & ~self.held
            updated = np.where(self.referenced, self.map + ((scaled - self.map) >> MAP_SHIFT), scaled)
            self.map = np.where(hold, self.map, updated)
            self.referenced |= ~hold
            self.held = hold
        if self.name.startswith("prediction error"):
            order = int(self.name.rsplit(" ", 1)[1])
            self.coefficients = prediction_coefficients(clean, spans, order)


def detect_channel(arguments):
    """DC-removed samples and the spans of every candidate for one channel of a run of chirps."""
    raw_chirps, settings, names = arguments
    unit = detector.ChannelDetector()
    config = detector.detector_settings(settings)
    filters = [Prefilter(name, settings.chirps_per_frame) for name in names]
    clean = np.empty(raw_chirps.shape, dtype=np.int32)
    spans = {name: [] for name in names}
    for index, raw in enumerate(raw_chirps):
        samples, stock, _ = unit.process_chirp(raw.tolist(), True, False, settings)
        clean[index] = samples
        for prefilter in filters:
            found, _ = detector.detect(prefilter.apply(samples, raw, index).tolist(), config)
            if prefilter.name == "first difference" and found != stock:
                raise AssertionError(f"first difference differs from the detector in chirp {index}")
            prefilter.update(samples, raw, found)
            spans[prefilter.name].append(found)
    return clean, spans, {prefilter.name: prefilter.fallbacks for prefilter in filters}


def case_rates(arguments):
    config, clutter, movers, names, *rest = arguments
    settings = rest[0] if rest else Settings()
    _, chirps = generate(replace(config, clutter=clutter, movers=movers))
    raw = np.stack([chirp.raw for chirp in chirps]).astype(np.int32)
    per_channel = [detect_channel((raw[:, channel], settings, names)) for channel in range(CHANNELS)]
    rates = {}
    for name in names:
        spans = [[per_channel[channel][1][name][index] for channel in range(CHANNELS)]
                 for index in range(len(chirps))]
        found = quality.detection(chirps, spans, settings)
        listed = quality.span_census(chirps, spans, [[[] for _ in range(CHANNELS)] for _ in chirps])
        rates[name] = {"detection_rate": found["detection_rate"], "burst_instances": found["burst_instances"],
                       "false_alarm_spans": listed["false_alarm_spans"], "spans": listed["spans"]}
    return rates


def sweep(config, names, workers, rows, settings):
    cases = [((), ())] if "none" in rows else []
    cases += [(((bin_value, amplitude),), ()) for bin_value in SWEEP_BINS if f"{bin_value:g}" in rows
              for amplitude in MASKING_AMPLITUDES]
    cases += [((), (mover,)) for mover in MOVERS] if "movers" in rows else []
    cases += [(config.clutter, config.movers)] if "case" in rows else []
    with ProcessPoolExecutor(max_workers=workers) as pool:
        results = list(pool.map(case_rates, [(config, clutter, movers, names, settings)
                                             for clutter, movers in cases]))
    return [{"clutter": [list(entry) for entry in clutter], "movers": [list(entry) for entry in movers],
             "rates": rates} for (clutter, movers), rates in zip(cases, results)]


def repaired(config, names, workers, settings):
    """Detection, false alarms and floor of the full chain with the spans of each candidate."""
    targets, chirps = generate(config)
    raw = np.stack([chirp.raw for chirp in chirps]).astype(np.int32)
    reference_clean = np.stack([chirp.clean for chirp in chirps]).astype(np.int32)
    count = len(chirps)
    with ProcessPoolExecutor(max_workers=workers) as pool:
        jobs = [(raw[:, channel], settings, names) for channel in range(CHANNELS)]
        jobs += [(reference_clean[:, channel], settings, ("first difference",)) for channel in range(CHANNELS)]
        results = list(pool.map(detect_channel, jobs))
        detected = np.stack([results[channel][0] for channel in range(CHANNELS)], axis=1)
        reference = np.stack([results[CHANNELS + channel][0] for channel in range(CHANNELS)], axis=1)
        keep = quality.floor_bins(targets, settings.notch_bins)
        for entry in config.clutter + config.movers:
            # reflectors and movers are kept out of the floor like the targets
            keep[max(0, int(np.floor(entry[0])) - quality.TARGET_GUARD_BINS):
                 int(np.ceil(entry[0])) + quality.TARGET_GUARD_BINS + 1] = False
        report = {}
        for name in names:
            spans = [[results[channel][1][name][index] for channel in range(CHANNELS)] for index in range(count)]
            blocks = [(detected[first:first + quality.BLOCK_CHIRPS], spans[first:first + quality.BLOCK_CHIRPS],
                       reference[first:first + quality.BLOCK_CHIRPS], settings)
                      for first in range(0, count, quality.BLOCK_CHIRPS)]
            bins = {kind: [] for kind in ("repaired", "unrepaired", "clean")}
            decisions = []
            for block_bins, block_decisions in pool.map(quality.process_block, blocks):
                for kind in bins:
                    bins[kind].append(block_bins[kind])
                decisions.extend(block_decisions)
            bins = {kind: np.concatenate(value) for kind, value in bins.items()}
            energy = {kind: np.sum(np.abs(value[:, :, keep]) ** 2, axis=2) for kind, value in bins.items()}
            floor = {kind: float(value.sum() / (value.size * keep.sum())) for kind, value in energy.items()}
            found = quality.detection(chirps, spans, settings)
            census = quality.span_census(chirps, spans, decisions)
            report[name] = {
                "detection_rate": found["detection_rate"], "burst_instances": found["burst_instances"],
                "miss_causes": found["miss_causes"],
                "floor_clean": floor["clean"], "floor_repaired": floor["repaired"],
                "floor_excess_db": float(10 * np.log10(floor["repaired"] / floor["clean"])),
                "fallback_chirps": sum(results[channel][2][name] for channel in range(CHANNELS)),
                **census}
    return report


def main():
    parser = argparse.ArgumentParser(description="burst detection with a pre-filter ahead of the detector")
    parser.add_argument("case")
    parser.add_argument("--sweep", action="store_true", help="one reflector or mover at a time, no repair")
    parser.add_argument("--row", action="append", choices=["none", "movers", "case"] + [f"{b:g}" for b in SWEEP_BINS],
                        help="sweep rows to run, all by default")
    parser.add_argument("--chirps", type=int)
    parser.add_argument("--candidate", action="append", choices=CANDIDATES + EXTRA_CANDIDATES)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--workers", type=int, default=3)
    parser.add_argument("--out")
    arguments = parser.parse_args()
    config = load_config(arguments.case)
    if arguments.chirps:
        config = replace(config, chirps=arguments.chirps)
    names = tuple(arguments.candidate or CANDIDATES)
    settings = quality.parse_settings(arguments.set)
    began = time.time()
    if arguments.sweep:
        rows = arguments.row or ["none", "movers"] + [f"{b:g}" for b in SWEEP_BINS]
        result = sweep(config, names, arguments.workers, rows, settings)
    else:
        result = repaired(config, names, arguments.workers, settings)
    text = json.dumps({"chirps": config.chirps, "settings": vars(settings), "seconds": round(time.time() - began, 1), "result": result},
                      indent=2, default=float)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
