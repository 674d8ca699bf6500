#!/usr/bin/env python3
"""Writes stimulus and expected output of the repair engine testbench from model/burg.py."""
import argparse
import json
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import burg, repair_cycles  # noqa: E402
from model.settings import Settings  # noqa: E402

NOMINAL_WINDOW = 4500
# the next chirp's 512 samples arrive every 4.5 cycles and must fit the shortened period
DEADLINE_WINDOW_MIN = 2400
DEADLINE_CLEARANCE = 20
DEADLINE_SHARE = 0.25


def signal(kind, rng):
    n = np.arange(burg.CHIRP_SAMPLES)
    if kind == "tones":
        x = np.zeros(len(n))
        for _ in range(rng.integers(1, 4)):
            x += rng.uniform(200, 6000) * np.sin(2 * np.pi * rng.uniform(0.005, 0.45) * n + rng.uniform(0, 6.3))
        x += rng.normal(0, rng.uniform(2, 60), len(n))
    elif kind == "tone":
        x = 8000 * np.sin(2 * np.pi * 0.0625 * n + 0.4)
    elif kind == "constant":
        x = np.full(len(n), 1000.0)
    elif kind == "alternating":
        x = 1200.0 * (1 - 2 * (n % 2))
    elif kind == "zero":
        x = np.zeros(len(n))
    elif kind == "full scale":
        x = 40000 * np.sin(2 * np.pi * 0.11 * n) + rng.normal(0, 200, len(n))
    else:
        raise ValueError(kind)
    return np.clip(np.round(x), -32768, 32767).astype(int)


def cosine(case):
    n = np.arange(burg.CHIRP_SAMPLES)
    x = case["amplitude"] * np.cos(case["frequency"] * n + case["phase"])
    return np.clip(np.round(x), -32768, 32767).astype(int)


def fill_error(clean, expected, spans):
    return max((abs(int(expected[n]) - int(clean[n])) for start, length in spans
                for n in range(start, start + length)), default=0)


def corrupt(samples, spans, rng):
    out = samples.copy()
    for start, length in spans:
        out[start:start + length] = rng.integers(-32768, 32768, length)
    return out


def random_spans(rng):
    count = int(rng.integers(0, 9))
    spans = []
    position = int(rng.integers(0, 40))
    for _ in range(count):
        length = int(rng.integers(1, 90)) if rng.random() < 0.9 else int(rng.integers(90, 200))
        if position + length > burg.CHIRP_SAMPLES:
            break
        spans.append((position, length))
        # spans may touch, which the span map walks without a clean sample between them
        position += length + (0 if rng.random() < 0.1 else int(rng.integers(1, 80)))
        if position >= burg.CHIRP_SAMPLES:
            break
    return spans


def random_settings(rng, base):
    settings = base
    choice = rng.random()
    if choice < 0.5:
        return replace(settings, order=int(rng.integers(1, 17)), context_length=int(rng.integers(8, 72)),
                       min_context=int(rng.integers(0, 40)))
    if choice < 0.7:
        # a budget above the shortest period would let the deadline guard act
        return replace(settings, repair_budget=int(rng.integers(0, 4498)))
    return settings


def chirp_record(index, name, samples, spans, settings, window, deadline=False, overflow=False):
    out, status = burg.repair_chirp(samples, spans, settings)
    return {
        "index": index,
        "name": name,
        "window": window,
        "deadline": deadline,
        "settings": settings,
        "tick": (1, 7, index % 800, 1000 * index, 3, index & 0x3F),
        "spans": spans,
        "overflow": overflow,
        "samples": [int(x) for x in samples],
        "expected": out,
        "status": status,
        "schedule": repair_cycles.status_cycles(status, settings),
    }


def build(cases_path, random_count, seed, only=None):
    rng = np.random.default_rng(seed)
    records = []
    cases = json.loads(Path(cases_path).read_text())
    base = replace(Settings(), **cases["base"])
    for case in cases["chirps"]:
        if only and only not in case["name"]:
            continue
        spans = [tuple(span) for span in case["spans"]]
        settings = replace(base, **case.get("settings", {}))
        clean = cosine(case) if case["signal"] == "cosine" else signal(case["signal"], rng)
        samples = corrupt(clean, spans, rng)
        window = case.get("window", NOMINAL_WINDOW + int(rng.integers(-2, 3)))
        record = chirp_record(len(records), case["name"], samples, spans, settings, window,
                              case.get("deadline", False), case.get("overflow", False))
        # the engine must reproduce this fill bit for bit, so a bound on it bounds the engine's fill
        if "fill_limit" in case:
            record["fill_error"] = fill_error(clean, record["expected"], spans)
            record["fill_bound"] = int(case["fill_limit"] * case["amplitude"])
        records.append(record)
    for _ in range(random_count):
        spans = random_spans(rng)
        settings = random_settings(rng, base)
        kind = ["tones", "tones", "tones", "tone", "full scale", "constant"][int(rng.integers(0, 6))]
        samples = corrupt(signal(kind, rng), spans, rng)
        record = chirp_record(len(records), f"random {kind}", samples, spans, settings,
                              NOMINAL_WINDOW + int(rng.integers(-2, 3)))
        # an early tick for some long repairs lets the deadline guard mask the spans left open
        if rng.random() < DEADLINE_SHARE and record["schedule"] > DEADLINE_WINDOW_MIN + DEADLINE_CLEARANCE:
            record["window"] = int(rng.integers(DEADLINE_WINDOW_MIN, record["schedule"] - DEADLINE_CLEARANCE))
            record["deadline"] = True
            record["name"] += " deadline"
        records.append(record)
    return records


def write(records, path, corrupt_expected=False):
    lines = [str(len(records))]
    for record in records:
        settings = record["settings"]
        spans = list(record["spans"]) + [(0, 0)] * (burg.MAX_SPANS - len(record["spans"]))
        status = record["status"]
        expected = list(record["expected"])
        if corrupt_expected and record["index"] == 0:
            expected[record["spans"][0][0]] ^= 1
        lines.append(" ".join(str(v) for v in (
            record["window"], int(record["deadline"]), int(settings.repair_enable), settings.order,
            settings.context_length, settings.min_context, settings.repair_budget)))
        lines.append(" ".join(str(v) for v in record["tick"]))
        lines.append(" ".join(str(v) for v in [len(record["spans"]), int(record["overflow"])]
                              + [v for span in spans for v in span]))
        lines.append(" ".join(str(v) for v in record["samples"]))
        lines.append(" ".join(str(v) for v in expected))
        # spans to be predicted and to be tapered, one bit each
        predicted = sum(1 << index for index, entry in enumerate(status["spans"])
                        if entry["decision"] == burg.REPAIR)
        tapered = sum(1 << index for index, entry in enumerate(status["spans"])
                      if entry["decision"] != burg.REPAIR)
        lines.append(" ".join(str(v) for v in (
            status["repaired_samples"], status["zero_filled_samples"], int(status["zero_filled"]),
            status["cost_cycles"], record["schedule"], predicted, tapered)))
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=str(ROOT / "tests/cases/burg/review.json"))
    parser.add_argument("--random", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=str(ROOT / "build/burg/vectors.txt"))
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit of chirp 0")
    parser.add_argument("--only", help="keep the review cases whose name contains this")
    args = parser.parse_args()
    records = build(args.cases, args.random, args.seed, args.only)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    write(records, args.out, args.corrupt)
    names = Path(args.out).with_suffix(".names")
    names.write_text("\n".join(r["name"] for r in records) + "\n")
    print(f"{len(records)} chirps written to {args.out}")
    bounded = [r for r in records if "fill_bound" in r]
    over = [r for r in bounded if r["fill_error"] >= r["fill_bound"]]
    for record in over:
        print(f"chirp {record['index']} ({record['name']}): fill off by {record['fill_error']}, "
              f"bound {record['fill_bound']}")
    print(f"fill bound: {len(bounded) - len(over)} passed, {len(over)} failed")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
