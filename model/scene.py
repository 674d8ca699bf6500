import json
from dataclasses import asdict, dataclass, field, fields

import numpy as np

SAMPLE_RATE = 20e6
CHIRP_SAMPLES = 512
CHANNELS = 8
FULL_SCALE = 32767
NYQUIST = 0.5


@dataclass
class Target:
    bin: float
    amplitude: float
    angle_step: float
    doppler_step: float
    phase: float


@dataclass
class Burst:
    start: int
    length: int
    duration: int
    offset: int
    inr_db: float
    sweep_up: bool
    phase: float
    phase_step: float

    @property
    def truncated(self):
        return self.length < self.duration


@dataclass
class SceneConfig:
    seed: int = 1
    chirps: int = 16
    noise_sigma: float = 16.0
    dc_offset_max: float = 400.0
    leakage_amplitude_range: tuple = (2000.0, 4000.0)
    leakage_bin_range: tuple = (0.3, 0.9)
    targets: int = 4
    target_amplitude_range: tuple = (3.0, 12.0)
    target_bin_range: tuple = (12.0, 240.0)
    burst_probability: tuple = (0.1, 0.4, 0.5)
    burst_length_range: tuple = (16, 100)
    total_burst_limit: int = 128
    inr_range_db: tuple = (5.0, 40.0)
    passband_edge: float = 0.8
    highpass_corner: float = 0.02
    edge_probability: float = 0.15
    worst_case: bool = False
    # stationary reflectors (bin, amplitude) and movers (bin, amplitude, Doppler in Hz)
    clutter: tuple = ()
    movers: tuple = ()
    chirp_period: float = 50e-6


@dataclass
class Chirp:
    raw: np.ndarray
    clean: np.ndarray
    bursts: list = field(default_factory=list)
    above_floor: list = field(default_factory=list)


TUPLE_FIELDS = [f.name for f in fields(SceneConfig) if f.type == "tuple" or f.type is tuple]


def load_config(path):
    with open(path) as handle:
        values = json.load(handle)
    unknown = set(values) - {f.name for f in fields(SceneConfig)}
    if unknown:
        raise ValueError(f"unknown scene fields {sorted(unknown)}")
    for key in TUPLE_FIELDS:
        if key in values:
            values[key] = tuple(values[key])
    return SceneConfig(**values)


def save_config(config, path):
    with open(path, "w") as handle:
        json.dump(asdict(config), handle, indent=2)


def if_response(frequency, config):
    """Magnitude of the IF chain at a beat frequency in cycles per sample."""
    relative = np.abs(frequency) / NYQUIST
    edge = config.passband_edge
    lowpass = np.where(relative <= edge, 1.0,
                       0.5 * (1 + np.cos(np.pi * np.clip((relative - edge) / (1 - edge), 0, 1))))
    if config.highpass_corner <= 0:
        return lowpass
    ratio = relative / config.highpass_corner
    return lowpass * ratio / np.sqrt(1 + ratio ** 2)


def sweep(duration, sweep_up):
    """Beat frequency and phase of one crossing of the sampled band, -Nyquist to +Nyquist."""
    m = np.arange(duration)
    frequency = NYQUIST * (2 * (m + 0.5) / duration - 1)
    if not sweep_up:
        frequency = -frequency
    phase = 2 * np.pi * np.concatenate(([0.0], np.cumsum(frequency[:-1])))
    return frequency, phase


def burst_amplitude(inr_db, noise_sigma):
    return noise_sigma * np.sqrt(2 * 10 ** (inr_db / 10))


def burst_waveform(burst, config, channel):
    frequency, phase = sweep(burst.duration, burst.sweep_up)
    visible = slice(burst.offset, burst.offset + burst.length)
    envelope = burst_amplitude(burst.inr_db, config.noise_sigma) * if_response(frequency[visible], config)
    wave = envelope * np.cos(phase[visible] + burst.phase + channel * burst.phase_step)
    return wave, envelope


def burst_lengths(rng, config):
    low, high = config.burst_length_range
    if config.worst_case:
        first = int(rng.integers(config.total_burst_limit - high, high + 1))
        return [first, config.total_burst_limit - first]
    weights = np.array(config.burst_probability, dtype=float)
    count = int(rng.choice(len(weights), p=weights / weights.sum()))
    lengths = []
    budget = config.total_burst_limit
    for _ in range(count):
        if budget < low:
            break
        length = int(rng.integers(low, min(high, budget) + 1))
        lengths.append(length)
        budget -= length
    return lengths


def place_bursts(rng, lengths, edges):
    """Non-overlapping starts. A burst cut by the chirp edge sits at sample 0 or ends at 511."""
    for _ in range(1000):
        starts = []
        for length, edge in zip(lengths, edges):
            if edge == "left":
                starts.append(0)
            elif edge == "right":
                starts.append(CHIRP_SAMPLES - length)
            else:
                starts.append(int(rng.integers(0, CHIRP_SAMPLES - length + 1)))
        spans = sorted(zip(starts, lengths, range(len(lengths))))
        if all(spans[i][0] + spans[i][1] < spans[i + 1][0] for i in range(len(spans) - 1)):
            return [(start, length, index) for start, length, index in spans]
    raise RuntimeError("no burst placement found")


def draw_bursts(rng, config):
    lengths = burst_lengths(rng, config)
    high = config.burst_length_range[1]
    edges = []
    for _ in lengths:
        if rng.random() < config.edge_probability:
            edges.append("left" if rng.random() < 0.5 else "right")
        else:
            edges.append(None)
    if edges.count("left") > 1 or edges.count("right") > 1:
        edges = [None] * len(lengths)
    bursts = []
    for start, length, index in place_bursts(rng, lengths, edges):
        duration = length
        offset = 0
        if edges[index] is not None and length < high:
            # the crossing began before sample 0 or ends after sample 511
            duration = int(rng.integers(length + 1, high + 1))
            offset = duration - length if edges[index] == "left" else 0
        bursts.append(Burst(start=start, length=length, duration=duration, offset=offset,
                            inr_db=float(rng.uniform(*config.inr_range_db)),
                            sweep_up=bool(rng.integers(0, 2)),
                            phase=float(rng.uniform(-np.pi, np.pi)),
                            phase_step=float(rng.uniform(-np.pi, np.pi))))
    return bursts


@dataclass
class Reflector:
    bin: float
    amplitude: float
    doppler: float
    phase: float
    angle_step: float

    def wave(self, channel, index, n, chirp_period):
        return self.amplitude * np.cos(2 * np.pi * self.bin * n / CHIRP_SAMPLES + self.phase
                                       + channel * self.angle_step + 2 * np.pi * self.doppler * chirp_period * index)


def reflectors(config):
    """Clutter and movers of the case, with phases from their own generator."""
    rng = np.random.default_rng([config.seed, 2])
    found = []
    for bin_, amplitude in config.clutter:
        found.append(Reflector(float(bin_), float(amplitude), 0.0, float(rng.uniform(-np.pi, np.pi)),
                               float(rng.uniform(-np.pi, np.pi))))
    for bin_, amplitude, doppler in config.movers:
        found.append(Reflector(float(bin_), float(amplitude), float(doppler), float(rng.uniform(-np.pi, np.pi)),
                               float(rng.uniform(-np.pi, np.pi))))
    return found


def quantize(values):
    return np.clip(np.round(values), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)


def generate(config):
    rng = np.random.default_rng(config.seed)
    targets = [Target(bin=float(rng.uniform(*config.target_bin_range)),
                      amplitude=float(np.exp(rng.uniform(*np.log(config.target_amplitude_range)))),
                      angle_step=float(rng.uniform(-np.pi, np.pi)),
                      doppler_step=float(rng.uniform(-np.pi, np.pi)),
                      phase=float(rng.uniform(-np.pi, np.pi)))
               for _ in range(config.targets)]
    offsets = rng.uniform(-config.dc_offset_max, config.dc_offset_max, CHANNELS)
    leakage_amplitude = rng.uniform(*config.leakage_amplitude_range, CHANNELS)
    leakage_bin = rng.uniform(*config.leakage_bin_range, CHANNELS)
    leakage_phase = rng.uniform(-np.pi, np.pi, CHANNELS)
    n = np.arange(CHIRP_SAMPLES)

    # leakage and offset repeat exactly from chirp to chirp
    fixed = np.empty((CHANNELS, CHIRP_SAMPLES))
    for channel in range(CHANNELS):
        fixed[channel] = offsets[channel] + leakage_amplitude[channel] * np.cos(
            2 * np.pi * leakage_bin[channel] * n / CHIRP_SAMPLES + leakage_phase[channel])

    scatterers = reflectors(config)
    for reflector in scatterers:
        if reflector.doppler == 0:
            for channel in range(CHANNELS):
                fixed[channel] += reflector.wave(channel, 0, n, config.chirp_period)
    movers = [reflector for reflector in scatterers if reflector.doppler != 0]

    chirps = []
    for index in range(config.chirps):
        signal = fixed.copy()
        for reflector in movers:
            for channel in range(CHANNELS):
                signal[channel] += reflector.wave(channel, index, n, config.chirp_period)
        for target in targets:
            for channel in range(CHANNELS):
                signal[channel] += target.amplitude * np.cos(
                    2 * np.pi * target.bin * n / CHIRP_SAMPLES + target.phase
                    + channel * target.angle_step + index * target.doppler_step)
        clean = signal + rng.normal(0.0, config.noise_sigma, (CHANNELS, CHIRP_SAMPLES))

        interference = np.zeros((CHANNELS, CHIRP_SAMPLES))
        bursts = draw_bursts(rng, config)
        above = []
        for burst in bursts:
            span = slice(burst.start, burst.start + burst.length)
            for channel in range(CHANNELS):
                wave, envelope = burst_waveform(burst, config, channel)
                interference[channel, span] += wave
            mask = np.zeros(CHIRP_SAMPLES, dtype=bool)
            mask[span] = envelope > config.noise_sigma
            above.append(mask)
        chirps.append(Chirp(raw=quantize(clean + interference), clean=quantize(clean),
                            bursts=bursts, above_floor=above))
    return targets, chirps
