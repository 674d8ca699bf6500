#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.fft import POINTS, WINDOW, fft_unit_chirp  # noqa: E402
from model.metadata import ROW_WORDS, ChirpStatus, TickInfo, row_words  # noqa: E402
from model.settings import Settings  # noqa: E402

FULL_SCALE = 32767
CHIRP_PERIOD = 50e-6
# flag bits that the unit copies from the tick record
CAPTURE_FLAGS = 0x083F


def clip16(value):
    return max(-32768, min(32767, int(value)))


def tone(rng, amplitude=None, bin_value=None):
    amplitude = FULL_SCALE if amplitude is None else amplitude
    bin_value = rng.uniform(0, 256) if bin_value is None else bin_value
    phase = rng.uniform(0, 2 * math.pi)
    return [clip16(round(amplitude * math.cos(2 * math.pi * bin_value * n / POINTS + phase))) for n in range(POINTS)]


def signal(kind, rng):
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


class Scene:
    """Signals that persist from chirp to chirp, drawn once per channel."""

    def __init__(self, rng):
        self.rng = rng
        self.channels = {}

    def parameters(self, kind, channel):
        key = (kind, channel)
        if key not in self.channels:
            rng = self.rng
            if kind == "clutter":
                # stationary reflectors from 100 LSB to near full scale, their sum inside 16 bits
                amplitudes = [[32000], [24000, 100], [8000, 2000], [2000, 400, 100]][channel % 4]
                self.channels[key] = [(a, rng.uniform(6, 250), rng.uniform(0, 2 * math.pi)) for a in amplitudes]
            elif kind == "mover":
                # full-scale tone, its phase advancing from chirp to chirp by a Doppler of 1 to 19 kHz
                doppler = [1e3, 10e3, 19e3, rng.uniform(1e3, 19e3)][channel % 4]
                self.channels[key] = (rng.uniform(2, 250), rng.uniform(0, 2 * math.pi),
                                      2 * math.pi * doppler * CHIRP_PERIOD)
            elif kind == "dc_step":
                self.channels[key] = rng.choice([0, 1])
            else:
                raise ValueError(f"unknown scene kind {kind}")
        return self.channels[key]

    def signal(self, kind, channel, chirp):
        if kind == "clutter":
            tones = self.parameters(kind, channel)
            return [clip16(round(sum(a * math.cos(2 * math.pi * b * n / POINTS + p) for a, b, p in tones)
                                 + self.rng.gauss(0, 16))) for n in range(POINTS)]
        if kind == "mover":
            bin_value, phase, step = self.parameters(kind, channel)
            phase += step * chirp
            return [clip16(round(FULL_SCALE * math.cos(2 * math.pi * bin_value * n / POINTS + phase)))
                    for n in range(POINTS)]
        if kind == "dc_step":
            # full-scale constants of alternating sign, which saturate bin 0 at either end
            first = self.parameters(kind, channel)
            return [-32768 if (chirp + first) % 2 else 32767] * POINTS
        return None


def chirp_status(rng, tick_fields, active):
    return ChirpStatus(tick=TickInfo(active=active, **tick_fields), burst_count=rng.getrandbits(8),
                       repaired_samples=rng.getrandbits(16), zero_filled_samples=rng.getrandbits(16),
                       repair_cycles=rng.getrandbits(16), zero_filled=bool(rng.getrandbits(1)),
                       deadline_hit=bool(rng.getrandbits(1)), span_overflow=bool(rng.getrandbits(1)))


def unit_canceller(unit):
    try:
        from model.canceller import UnitCanceller
    except ImportError as error:
        sys.exit(f"the model has no canceller ({error}), so the canceller cases cannot be built")
    return UnitCanceller(unit)


def numbering(case, frame, j):
    """Frame and chirp number of tick j, the frame counting on at every chirp 0."""
    length = case.get("frame_chirps", 128)
    # a restarted window keeps the frame and chirp of the window it cut
    restarts = sum(1 for r in case.get("restarts", []) if r <= j)
    position = case.get("first_chirp", 0) + j - restarts
    return (frame + position // length) & 0xFFFF, position % length


def build(case, out):
    rng = random.Random(case.get("seed", 1))
    unit = case.get("unit", 0)
    chirps = case["chirps"]
    kinds = case["signals"]
    notches = case.get("notch", [2])
    inactive = set(case.get("inactive", []))
    inactive_channels = {int(k): set(v) for k, v in case.get("inactive_channels", {}).items()}
    # canceller cases carry the reference from row to row and set the capture flags themselves
    with_canceller = "canceller" in case
    enables = case.get("canceller", [0])
    toggle = case.get("toggle_probability")
    tick_flags = {int(k): v for k, v in case.get("flags", {}).items()}
    dropped = set(case.get("dropped", []))
    resets = [r["chirp"] for r in (case.get("reset"), case.get("reset2")) if r]
    for j in case.get("restarts", []):
        if not with_canceller or j < 1 or j - 1 not in inactive:
            sys.exit(f"restart at tick {j}: a restart cuts an idle chirp and needs the canceller numbering")
    canceller = unit_canceller(unit) if with_canceller else None
    scene = Scene(rng)
    differences = []
    previous = [None] * 4

    samples_lines, status_lines, settings_lines, expected, rows = [], [], [], [], []
    frame = rng.getrandbits(16)
    enable = enables[0]
    for j in range(chirps):
        # a kind for all four channels or a list of one per channel
        kind = kinds[j % len(kinds)]
        channel_kinds = kind if isinstance(kind, list) else [kind] * 4
        chirp_samples = [scene.signal(k, c, j) or signal(k, rng) for c, k in enumerate(channel_kinds)]
        for c in range(4):
            samples_lines += [f"{s & 0xFFFF:04x}" for s in chirp_samples[c]]

        settings = Settings(notch_bins=notches[j % len(notches)], order=rng.randint(1, 16),
                            context_length=rng.randint(16, 64), detect_mode=rng.randint(0, 2))
        if with_canceller:
            if toggle is None:
                enable = enables[j % len(enables)]
            elif rng.random() < toggle:
                enable = 1 - enable
                settings.notch_bins = rng.randint(0, 15)
            settings.canceller_enable = bool(enable)
        settings_lines.append(f"{settings.notch_bins:x} {settings.order:x} {settings.context_length:x} "
                              f"{settings.detect_mode:x} {int(bool(getattr(settings, 'canceller_enable', 0))):x}")

        bins = fft_unit_chirp(chirp_samples, settings.notch_bins)
        # the tick record is common to the four engines, random flags check the mask
        if with_canceller:
            frame_number, chirp_number = numbering(case, frame, j)
            flags = tick_flags.get(j, 0) | rng.getrandbits(16) & ~CAPTURE_FLAGS
            tick_fields = dict(frame=frame_number, chirp=chirp_number, sample_index=rng.getrandbits(32),
                               side_status=rng.getrandbits(8), flags=flags)
        else:
            tick_fields = dict(frame=frame, chirp=j % 128, sample_index=rng.getrandbits(32),
                               side_status=rng.getrandbits(8), flags=rng.getrandbits(16))
        # a proc reset clears the records, and the rows it cuts never reach the checker
        if canceller is not None and j - 1 in resets:
            canceller.reset()
        for c in range(4):
            active = j not in inactive and c not in inactive_channels.get(j, set())
            status = chirp_status(rng, tick_fields, active)
            t = status.tick
            status_lines.append(" ".join(f"{v:x}" for v in (
                int(t.active), t.frame, t.chirp, t.sample_index, t.side_status, t.flags, status.burst_count,
                status.repaired_samples, status.zero_filled_samples, status.repair_cycles, int(status.zero_filled),
                int(status.deadline_hit), int(status.span_overflow))))
            if not active or j in dropped:
                continue
            if canceller is None:
                expected += row_words(status, unit * 4 + c, settings, bins[c])
            else:
                sent, fields = canceller.row(c, status, settings.canceller_enable, bins[c])
                if fields.cancelled:
                    differences += [abs(x - r) for b, p in zip(bins[c], previous[c]) for x, r in zip(b, p)]
                previous[c] = bins[c]
                expected += row_words(status, unit * 4 + c, settings, sent, cancel=fields)
            rows.append(j)

    # a case that promises an extreme must reach it
    if "min_difference" in case and max(differences, default=0) < case["min_difference"]:
        sys.exit(f"largest cancelled difference {max(differences, default=0)}, the case needs "
                 f"{case['min_difference']}")

    out.mkdir(parents=True, exist_ok=True)
    (out / "samples.hex").write_text("\n".join(samples_lines) + "\n")
    (out / "status.txt").write_text("\n".join(status_lines) + "\n")
    (out / "settings.txt").write_text("\n".join(settings_lines) + "\n")
    (out / "expected.hex").write_text("".join(f"{w:09x}\n" for w in expected) or "0\n")
    (out / "rows.hex").write_text("".join(f"{r:x}\n" for r in rows) or "0\n")

    period = case.get("period", [4500, 4500])
    if "periods" in case:
        if len(case["periods"]) != chirps - 1:
            sys.exit("a case with periods gives one before every tick after the first")
        (out / "periods.hex").write_text("".join(f"{p:x}\n" for p in [0] + case["periods"]))
    args = {
        "chirps": chirps, "rows": len(rows), "stall": case.get("stall", 0), "seed": case.get("seed", 1),
        "period_min": period[0], "period_max": period[1], "period_list": int("periods" in case),
        "latency": case.get("latency", 0),
        "reset_chirp": case.get("reset", {}).get("chirp", -1), "reset_offset": case.get("reset", {}).get("offset", 0),
        "reset2_chirp": case.get("reset2", {}).get("chirp", -1),
        "reset2_offset": case.get("reset2", {}).get("offset", 0),
        "drop_check": int("dropped" in case), "drop_mask": sum(1 << j for j in dropped),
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
