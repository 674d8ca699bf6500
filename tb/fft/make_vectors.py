#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "spec"))

from model.fft import POINTS, WINDOW, fft_unit_chirp  # noqa: E402
from model.metadata import ROW_WORDS, ChirpStatus, TickInfo, flag_word, row_words  # noqa: E402
from model.settings import Settings  # noqa: E402
import spec_canceller as canceller  # noqa: E402

FULL_SCALE = 32767


def clip16(value):
    return max(-32768, min(32767, int(value)))


def tone(rng, amplitude=None, bin_value=None):
    amplitude = FULL_SCALE if amplitude is None else amplitude
    bin_value = rng.uniform(0, 256) if bin_value is None else bin_value
    phase = rng.uniform(0, 2 * math.pi)
    return [clip16(round(amplitude * math.cos(2 * math.pi * bin_value * n / POINTS + phase))) for n in range(POINTS)]


def clutter(rng, lane):
    # the same reflectors in every chirp of a lane, new noise each chirp
    fixed = random.Random(1000 + lane)
    value = [0.0] * POINTS
    for amplitude in (100, 1000, 6000, 14000):
        bin_value = fixed.uniform(6, 250)
        phase = fixed.uniform(0, 2 * math.pi)
        for n in range(POINTS):
            value[n] += amplitude * math.cos(2 * math.pi * bin_value * n / POINTS + phase)
    return [clip16(round(v + rng.gauss(0, 16))) for v in value]


def mover(chirp, lane):
    # a full-scale tone on a bin centre advancing by 2 pi f_d T per chirp, f_d from 1 to 19 kHz
    doppler = (1000, 7000, 13000, 19000)[lane]
    phase = 2 * math.pi * doppler * 50e-6 * chirp + 0.4 * lane
    bin_value = 20 + 53 * lane
    return [clip16(round(FULL_SCALE * math.cos(2 * math.pi * bin_value * n / POINTS + phase))) for n in range(POINTS)]


def signal(kind, rng, chirp=0, lane=0):
    if kind == "clutter":
        return clutter(rng, lane)
    if kind == "mover":
        return mover(chirp, lane)
    if kind == "flip":
        # bin 0 saturates at 32,767 and -32,768 in turn, so the difference reaches 65,535
        return [32767 if chirp % 2 else -32768] * POINTS
    if kind == "random":
        return [rng.randint(-32768, 32767) for _ in range(POINTS)]
    if kind == "noise":
        return [clip16(round(rng.gauss(0, 16))) for _ in range(POINTS)]
    if kind == "tone":
        return tone(rng, amplitude=rng.choice([FULL_SCALE, 20000, 1000, 40]))
    if kind == "full_tone":
        return tone(rng, bin_value=rng.choice([rng.uniform(0, 256), 1.0, 2.5, 255.0, 256.0, 100.0]))
    if kind == "low_tone":
        # both images in the main lobe, separation saturates
        return tone(rng, bin_value=rng.uniform(0.0, 0.75))
    if kind == "pair_tone":
        # both channels of a pair on one bin, so their images overlap in the packed transform
        return tone(rng, bin_value=37.0)
    if kind == "impulse":
        samples = [0] * POINTS
        samples[rng.randint(0, POINTS - 1)] = rng.choice([-32768, 32767])
        return samples
    if kind == "dc":
        return [rng.choice([-32768, 32767])] * POINTS
    if kind == "nyquist":
        return [-32768 if n % 2 else 32767 for n in range(POINTS)]
    if kind == "zero":
        return [0] * POINTS
    if kind == "window_tie":
        # y w[n] exactly halfway between two windowed values wherever w[n] is a multiple of 4
        samples = []
        for w in WINDOW:
            shift = 17 - (w & -w).bit_length()
            if shift <= 14:
                samples.append(rng.choice([-1, 1]) * rng.randrange(1, 1 << (15 - shift), 2) << shift)
            else:
                samples.append(rng.randint(-32768, 32767))
        return samples
    raise ValueError(f"unknown signal kind {kind}")


def chirp_status(rng, tick_fields, active):
    return ChirpStatus(tick=TickInfo(active=active, **tick_fields), burst_count=rng.getrandbits(8),
                       repaired_samples=rng.getrandbits(16), zero_filled_samples=rng.getrandbits(16),
                       repair_cycles=rng.getrandbits(16), zero_filled=bool(rng.getrandbits(1)),
                       deadline_hit=bool(rng.getrandbits(1)), span_overflow=bool(rng.getrandbits(1)))


def build(case, out):
    rng = random.Random(case.get("seed", 1))
    unit = case.get("unit", 0)
    chirps = case["chirps"]
    kinds = case["signals"]
    notches = case.get("notch", [2])
    inactive = set(case.get("inactive", []))
    inactive_channels = {int(k): set(v) for k, v in case.get("inactive_channels", {}).items()}
    enables = case.get("canceller", [0])
    flag_list = case.get("flags")
    frames = {int(k): v for k, v in case.get("frames", {}).items()}
    chirp_numbers = case.get("chirp_numbers")
    dropped = set(case.get("dropped", []))
    reset_chirp = case.get("reset", {}).get("chirp", -1)
    state = canceller.Unit(unit)
    # flags that the reference rule reads stay clear unless the case names them
    rule_bits = canceller.own_side_bits(unit) | (1 << canceller.FLAG_NO_SIDE) | (1 << canceller.FLAG_HANDOVER) | (
        1 << canceller.FLAG_TIMEBASE_STEP)

    samples_lines, status_lines, settings_lines, expected, rows = [], [], [], [], []
    frame = rng.getrandbits(16)
    for j in range(chirps):
        kind = kinds[j % len(kinds)]
        chirp_samples = [signal(kind, rng, j, c) for c in range(4)]
        for c in range(4):
            samples_lines += [f"{s & 0xFFFF:04x}" for s in chirp_samples[c]]

        settings = Settings(notch_bins=notches[j % len(notches)], order=rng.randint(1, 16),
                            context_length=rng.randint(16, 64), detect_mode=rng.randint(0, 2))
        enable = int(enables[j % len(enables)])
        settings_lines.append(f"{settings.notch_bins:x} {settings.order:x} {settings.context_length:x} "
                              f"{settings.detect_mode:x} {enable:x}")

        bins = fft_unit_chirp(chirp_samples, settings.notch_bins)
        # the tick record is common to the four engines, random flags check the mask
        tick_fields = dict(frame=frame, chirp=j % 128, sample_index=rng.getrandbits(32),
                           side_status=rng.getrandbits(8), flags=rng.getrandbits(16))
        if "canceller" in case:
            frame = frames.get(j, frame)
            tick_fields["frame"] = frame
            tick_fields["flags"] = flag_list[j % len(flag_list)] if flag_list else tick_fields["flags"] & ~rule_bits
            if chirp_numbers:
                tick_fields["chirp"] = chirp_numbers[j]
        if j == reset_chirp + 1:
            state.reset()
        for c in range(4):
            active = j not in inactive and c not in inactive_channels.get(j, set())
            status = chirp_status(rng, tick_fields, active)
            t = status.tick
            status_lines.append(" ".join(f"{v:x}" for v in (
                int(t.active), t.frame, t.chirp, t.sample_index, t.side_status, t.flags, status.burst_count,
                status.repaired_samples, status.zero_filled_samples, status.repair_cycles, int(status.zero_filled),
                int(status.deadline_hit), int(status.span_overflow))))
            if active:
                words = [int(w) for w in row_words(status, unit * 4 + c, settings, bins[c])]
                if j not in dropped:
                    outcome = state.drain(c, t.frame, t.chirp, flag_word(status), enable,
                                          [(int(i), int(q)) for i, q in bins[c]])
                    words = canceller.patch_row(words, outcome)
                expected += words
                rows.append(j)

    out.mkdir(parents=True, exist_ok=True)
    (out / "samples.hex").write_text("\n".join(samples_lines) + "\n")
    (out / "status.txt").write_text("\n".join(status_lines) + "\n")
    (out / "settings.txt").write_text("\n".join(settings_lines) + "\n")
    (out / "expected.hex").write_text("".join(f"{w:09x}\n" for w in expected) or "0\n")
    (out / "rows.hex").write_text("".join(f"{r:x}\n" for r in rows) or "0\n")

    period = case.get("period", [4500, 4500])
    args = {
        "chirps": chirps, "rows": len(rows), "stall": case.get("stall", 0), "seed": case.get("seed", 1),
        "period_min": period[0], "period_max": period[1], "latency": case.get("latency", 0),
        "reset_chirp": case.get("reset", {}).get("chirp", -1), "reset_offset": case.get("reset", {}).get("offset", 0),
        "hold_chirp": case.get("hold", {}).get("chirp", -1), "hold_offset": case.get("hold", {}).get("offset", 0),
        "hold_cycles": case.get("hold", {}).get("cycles", 0), "min_overruns": case.get("min_overruns", 0),
    }
    (out / "args").write_text(" ".join(f"+{k}={v}" for k, v in args.items()) + f" +vectors={out}\n")
    (out / "unit").write_text(f"{unit}\n")
    assert len(expected) == len(rows) * ROW_WORDS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases" / "fft"))
    parser.add_argument("--out", default=str(ROOT / "build" / "fft" / "vectors"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    files = sorted(pathlib.Path(args.cases).glob("*.json"))
    if not files:
        sys.exit(f"no cases in {args.cases}")
    for path in files:
        if args.names and path.stem not in args.names:
            continue
        build(json.loads(path.read_text()), pathlib.Path(args.out) / path.stem)
        print(path.stem)


if __name__ == "__main__":
    main()
