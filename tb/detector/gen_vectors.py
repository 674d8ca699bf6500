#!/usr/bin/env python3
import argparse
import json
import sys
from dataclasses import fields, replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.detector import CHIRP_SAMPLES, ChannelDetector, remove_dc  # noqa: E402
from model.settings import Settings  # noqa: E402

DEADLINE = 3200
RESET_CYCLES = 6
FIRST_TICK = 40
# the aligner sends the window flags this many cycles after the last sample
WINDOW_TAIL = 64
# capture flag bits: lost, misaligned, handover, timebase step, no side
CAPTURE_BITS = [0, 1, 2, 3, 4, 5, 11]
# both lost bits, set on a list released at the next tick
SIDE_LOST_FLAGS = 0x0003

# proc_settings_t, most significant field first
SETTINGS_LAYOUT = [
    ("detect_mode", 2), ("guard", 8), ("training", 6), ("scale", 16), ("margin", 6), ("gap", 6),
    ("dc_alpha", 4), ("order", 5), ("context_length", 7), ("min_context", 7),
    ("repair_budget", 13), ("notch_bins", 4), ("repair_enable", 1),
]

# tick_info_t, most significant field first
TICK_LAYOUT = [("active", 1), ("frame", 16), ("chirp", 10), ("sample_index", 32),
               ("side_status", 8), ("flags", 16)]


def pack(values, layout):
    word = 0
    for name, bits in layout:
        word = (word << bits) | (int(values[name]) & ((1 << bits) - 1))
    return word


def hex_of(word, bits):
    return f"{word:0{(bits + 3) // 4}x}"


def settings_from(base, overrides):
    known = {f.name for f in fields(Settings)}
    unknown = set(overrides) - known
    if unknown:
        raise ValueError(f"unknown settings {sorted(unknown)}")
    return replace(base, **overrides)


def spacing_pattern(kind, rng):
    if kind == "alternate":
        steps = [4 + (i % 2) for i in range(CHIRP_SAMPLES - 1)]
    elif kind == "random":
        steps = list(rng.integers(4, 6, CHIRP_SAMPLES - 1))
    elif kind == "five":
        steps = [5] * (CHIRP_SAMPLES - 1)
    elif kind == "four":
        steps = [4] * (CHIRP_SAMPLES - 1)
    else:
        raise ValueError(f"spacing {kind}")
    return [0] + list(np.cumsum(steps))


def chirp_signal(rng, spec, chirp):
    n = np.arange(CHIRP_SAMPLES)
    signal = spec.get("noise", 40.0) * rng.standard_normal(CHIRP_SAMPLES)
    for amplitude, frequency in spec.get("tones", []):
        signal += amplitude * np.sin(2 * np.pi * frequency * n + rng.uniform(0, 2 * np.pi))
    dc = spec.get("dc", 0)
    for first_chirp, value in spec.get("dc_steps", []):
        if chirp >= first_chirp:
            dc = value
    signal += dc
    # a constant chirp with 256 added to sample 0 has a mean with a fraction of exactly one half
    constant = spec.get("half_mean_chirps", {}).get(str(chirp))
    if constant is not None:
        signal = np.full(CHIRP_SAMPLES, float(constant))
        signal[0] += 256
    return signal


def add_bursts(rng, signal, spec, chirp):
    for burst in spec.get("bursts", []):
        if burst.get("chirp", chirp) != chirp:
            continue
        start, length = burst["start"], burst["length"]
        signal[start:start + length] += burst.get("amplitude", 3000) * rng.standard_normal(length)
    random_bursts = spec.get("random_bursts")
    if random_bursts:
        count = int(rng.integers(random_bursts["min"], random_bursts["max"] + 1))
        for _ in range(count):
            length = int(rng.integers(random_bursts.get("shortest", 4), random_bursts.get("longest", 100) + 1))
            start = int(rng.integers(0, CHIRP_SAMPLES - length + 1))
            amplitude = rng.uniform(*random_bursts.get("amplitude", [500, 8000]))
            signal[start:start + length] += amplitude * rng.standard_normal(length)
    for position in spec.get("spikes", []):
        signal[position] += spec.get("spike_amplitude", 6000)
    # an alternating ramp drives the window sums through the estimate clamp
    for start, length, peak in spec.get("alternating_ramps", []):
        n = np.arange(length)
        signal[start:start + length] += (-1.0) ** n * peak * (n + 1) / length


def window_flags_of(rng):
    # a third of the windows are clean, the rest carry one or several capture flags
    kind = int(rng.integers(0, 3))
    if kind == 0:
        return 0
    if kind == 1:
        return 1 << int(rng.choice(CAPTURE_BITS))
    return sum(1 << bit for bit in CAPTURE_BITS if rng.random() < 0.4)


def random_settings(rng, base):
    return replace(
        base,
        detect_mode=int(rng.integers(0, 4)),
        guard=int(rng.choice([0, 1, 16, 64, 127, 128, 200, int(rng.integers(0, 129))])),
        training=int(rng.choice([0, 1, 2, 16, 32, 40, int(rng.integers(1, 33))])),
        scale=int(rng.integers(0x0100, 0x1000)),
        margin=int(rng.integers(0, 64)),
        gap=int(rng.integers(0, 64)),
        order=int(rng.integers(0, 32)),
        dc_alpha=int(rng.integers(0, 16)),
    )


class Timeline:

    def __init__(self):
        self.events = {}

    def at(self, cycle, **values):
        self.events.setdefault(cycle, {}).update(values)


def generate(case, out_dir):
    rng = np.random.default_rng(case["seed"])
    # own stream, so the window flags leave the signals and settings of a case as they were
    flag_rng = np.random.default_rng([case["seed"], 1])
    chirps = case["chirps"]
    signal_spec = case.get("signal", {})
    base = settings_from(Settings(), case.get("settings", {}))

    settings_by_chirp = {}
    for change in case.get("settings_changes", []):
        settings_by_chirp[change["chirp"]] = (change.get("at_sample", 0), change["settings"])
    random_from = case.get("random_settings_from")
    inactive = set(case.get("inactive", []))
    flagged_spans = case.get("flagged", [])
    capture_resets = case.get("capture_resets", [])
    reset_spec = case.get("reset")
    # chirps whose window flags never come, and chirps cut short by an early tick
    missing_flags = set(case.get("missing_flags", []))
    early_ticks = {item["chirp"]: item for item in case.get("early_ticks", [])}
    # chirps whose whole window is followed by the next tick within this many cycles, before the
    # window flags and the span list, as after a change of FIRST_SAMPLE
    quick_ticks = {item["chirp"]: item["gap"] for item in case.get("quick_ticks", [])}

    timeline = Timeline()
    timeline.at(0, reset=1, settings=base, side_flagged=0)
    timeline.at(RESET_CYCLES, reset=0)

    detector = ChannelDetector()
    level_settings = base
    clean_expected = []
    spans_expected = []
    tick = case.get("first_tick", FIRST_TICK)
    frame = case.get("first_frame", 0)
    capture_pending = False
    # a list held past its window is released in the cycle of the next tick
    overdue = None

    for chirp in range(chirps):
        period = int(rng.integers(4498, 4503)) if case.get("period") is None else case["period"]
        offsets = spacing_pattern(case.get("spacing", "alternate"), rng)
        sample_cycles = [tick + int(o) for o in offsets]
        last_cycle = sample_cycles[-1]
        if overdue is not None:
            held_tick, record_word, spans, overflow = overdue
            spans_expected.append((held_tick, record_word, spans, overflow, tick - 1, tick + 1))
            overdue = None
        cut = early_ticks.get(chirp)
        if cut is not None:
            sample_cycles = sample_cycles[:cut["after_sample"] + 1]
            period = sample_cycles[-1] - tick + cut.get("gap", 4)
        quick = quick_ticks.get(chirp)
        if quick is not None:
            period = sample_cycles[-1] - tick + quick

        # settings level during this period
        if random_from is not None and chirp >= random_from:
            new = random_settings(rng, base)
            at = max(int(rng.integers(-200, 400)), RESET_CYCLES + 2 - tick)
            timeline.at(tick + at, settings=new)
            chirp_settings = new if at <= 0 else level_settings
            level_settings = new
        elif chirp in settings_by_chirp:
            at_sample, overrides = settings_by_chirp[chirp]
            new = settings_from(base, overrides)
            if at_sample == 0:
                timeline.at(tick - 10, settings=new)
                chirp_settings = new
            else:
                timeline.at(sample_cycles[at_sample], settings=new)
                chirp_settings = level_settings
            level_settings = new
        else:
            chirp_settings = level_settings

        # side flag level
        flagged = False
        for span in flagged_spans:
            if span["chirp"] != chirp:
                continue
            first = sample_cycles[span.get("from_sample", 0)] + span.get("delay", 0)
            final = sample_cycles[span.get("to_sample", CHIRP_SAMPLES - 1)] + span.get("delay", 0)
            timeline.at(first, side_flagged=1)
            timeline.at(final + 1, side_flagged=0)
            flagged = flagged or (first <= last_cycle and final >= tick)

        # a capture reset pulse counts for the chirp whose last sample is at or after it
        if capture_pending:
            detector.reset(capture=True)
            capture_pending = False
        for pulse in capture_resets:
            if pulse["chirp"] != chirp:
                continue
            cycle = sample_cycles[pulse.get("at_sample", 0)] + pulse.get("delay", 0)
            timeline.at(cycle, capture_reset_seen=1)
            if cycle <= last_cycle:
                detector.reset(capture=True)
            else:
                capture_pending = True

        active = chirp not in inactive
        info = {"active": int(active), "frame": frame, "chirp": chirp,
                "sample_index": 1000 * chirp + 17, "side_status": int(rng.integers(0, 256)),
                "flags": int(rng.integers(0, 1 << 16))}
        # the window flags are clear in the tick record, so that only their merge sets them
        window_flags = window_flags_of(flag_rng)
        window_cycle = last_cycle + WINDOW_TAIL
        info["flags"] &= ~window_flags
        tick_word = pack(info, TICK_LAYOUT)
        record_word = pack(dict(info, flags=info["flags"] | window_flags), TICK_LAYOUT)
        held_word = pack(dict(info, flags=info["flags"] | SIDE_LOST_FLAGS), TICK_LAYOUT)

        signal = chirp_signal(rng, signal_spec, chirp)
        add_bursts(rng, signal, signal_spec, chirp)
        raw = [int(v) for v in np.clip(np.round(signal), -32768, 32767)]

        for index, cycle in enumerate(sample_cycles):
            values = {"sample_valid": 1, "sample_first": int(index == 0), "sample": raw[index]}
            if index == 0:
                # flags offered without their strobe must be ignored
                values.update(tick=1, tick_info=tick_word, window_flags=int(flag_rng.integers(1, 1 << 16)))
            timeline.at(cycle, **values)
        if cut is None and quick is None and chirp not in missing_flags:
            timeline.at(window_cycle, window_flags_valid=1, window_flags=window_flags)

        if cut is not None:
            # no last sample, so no offset update and an empty list with both lost bits
            clean = remove_dc(raw, detector.offset)
            for index, cycle in enumerate(sample_cycles):
                clean_expected.append((cycle + 1, int(index == 0), clean[index]))
            overdue = (tick, held_word, [], False)
        elif reset_spec is not None and reset_spec["chirp"] == chirp:
            reset_cycle = sample_cycles[reset_spec["at_sample"]] + 2
            timeline.at(reset_cycle, reset=1)
            # released in the cycle of the next tick when asked, so that tick is the first access
            if reset_spec.get("release_at_next_tick"):
                timeline.at(tick + period, reset=0)
            else:
                timeline.at(reset_cycle + RESET_CYCLES, reset=0)
            clean = remove_dc(raw, detector.offset)
            for index, cycle in enumerate(sample_cycles):
                if cycle + 1 < reset_cycle:
                    clean_expected.append((cycle + 1, int(index == 0), clean[index]))
            detector.reset()
        else:
            clean, spans, model_info = detector.process_chirp(raw, active, flagged, chirp_settings)
            for index, cycle in enumerate(sample_cycles):
                clean_expected.append((cycle + 1, int(index == 0), clean[index]))
            if quick is not None:
                # the list is not complete at the next tick, so it is released empty
                overdue = (tick, held_word, [], False)
            elif chirp in missing_flags:
                overdue = (tick, held_word, spans, model_info["overflow"])
            else:
                spans_expected.append((tick, record_word, spans, model_info["overflow"], window_cycle,
                                       tick + DEADLINE))

        tick += period

    if overdue is not None:
        raise ValueError("the last chirp of a case must have its window flags and a whole window")
    end_cycle = tick + 10

    out_dir.mkdir(parents=True, exist_ok=True)
    with open(out_dir / "stimulus.txt", "w") as stream:
        for cycle in sorted(timeline.events):
            values = timeline.events[cycle]
            fields_out = [str(cycle)]
            for name in ("reset", "side_flagged"):
                fields_out.append(str(values.get(name, "-")))
            fields_out.append(hex_of(pack(vars(values["settings"]), SETTINGS_LAYOUT), 85)
                              if "settings" in values else "-")
            fields_out.append(str(values.get("capture_reset_seen", 0)))
            fields_out.append(str(values.get("tick", 0)))
            fields_out.append(hex_of(values.get("tick_info", 0), 83))
            fields_out.append(str(values.get("sample_valid", 0)))
            fields_out.append(str(values.get("sample_first", 0)))
            fields_out.append(hex_of(values.get("sample", 0) & 0xFFFF, 16))
            fields_out.append(str(values.get("window_flags_valid", 0)))
            fields_out.append(hex_of(values.get("window_flags", 0), 16))
            stream.write(" ".join(fields_out) + "\n")
        stream.write(f"{end_cycle} end\n")

    with open(out_dir / "clean.txt", "w") as stream:
        for cycle, first, value in clean_expected:
            stream.write(f"{cycle} {first} {value & 0xFFFF:04x}\n")

    with open(out_dir / "spans.txt", "w") as stream:
        for tick_cycle, record_word, spans, overflow, window_cycle, deadline in spans_expected:
            entries = list(spans) + [(0, 0)] * (8 - len(spans))
            pairs = " ".join(f"{start} {length}" for start, length in entries)
            stream.write(f"{tick_cycle} {deadline} {hex_of(record_word, 83)} "
                         f"{len(spans)} {int(overflow)} {pairs} {window_cycle}\n")

    return len(clean_expected), len(spans_expected)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    case = json.loads(args.case.read_text())
    samples, lists = generate(case, args.out)
    print(f"{args.case.stem}: {samples} clean samples, {lists} span lists")


if __name__ == "__main__":
    main()
