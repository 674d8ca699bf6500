import math

import numpy as np

from .fixed import sat

POINTS = 512
BINS = 256
SAMPLE_BITS = 16
DATA_BITS = 18
COEFFICIENT_SHIFT = 17
COEFFICIENT_MAX = (1 << COEFFICIENT_SHIFT) - 1
EXACT_STAGES = 2
BLACKMAN_HARRIS = (0.35875, 0.48829, 0.14128, 0.01168)


def _round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def _window_value(n):
    t = (n + 0.5) / POINTS
    a0, a1, a2, a3 = BLACKMAN_HARRIS
    bh = a0 - a1 * math.cos(2 * math.pi * t) + a2 * math.cos(4 * math.pi * t) - a3 * math.cos(6 * math.pi * t)
    return min(_round_half_away(bh * (1 << COEFFICIENT_SHIFT)), COEFFICIENT_MAX)


def _twiddle_value(exponent):
    angle = 2 * math.pi * exponent / POINTS
    real = _round_half_away(math.cos(angle) * (1 << COEFFICIENT_SHIFT))
    imag = _round_half_away(-math.sin(angle) * (1 << COEFFICIENT_SHIFT))
    clamp = lambda v: max(-COEFFICIENT_MAX, min(COEFFICIENT_MAX, v))
    return clamp(real), clamp(imag)


WINDOW = [_window_value(n) for n in range(POINTS)]
TWIDDLES = [_twiddle_value(e) for e in range(POINTS)]


def round_odd(value, shift):
    """value / 2^shift to the nearest integer, a tie to the odd neighbour"""
    half = 1 << (shift - 1)
    if value & ((1 << shift) - 1) == half:
        return (value >> shift) | 1
    return (value + half) >> shift


def bit_reverse(value, bits=9):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def window(samples):
    if len(samples) != POINTS:
        raise ValueError("a chirp has 512 samples")
    out = []
    for y, w in zip(samples, WINDOW):
        y = int(y)
        if sat(y, SAMPLE_BITS) != y:
            raise ValueError("sample outside 16-bit range")
        out.append(round_odd(y * w, COEFFICIENT_SHIFT))
    return out


# vectorized integer helpers on int64 arrays

def _sat_array(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def _round_odd_array(values, shift):
    half = 1 << (shift - 1)
    tie = (values & ((1 << shift) - 1)) == half
    return np.where(tie, (values >> shift) | 1, (values + half) >> shift)


def _butterfly(a_re, a_im, b_re, b_im, subtract, stage):
    if subtract:
        re, im = a_re - b_re, a_im - b_im
    else:
        re, im = a_re + b_re, a_im + b_im
    if stage > EXACT_STAGES:
        re, im = _round_odd_array(re, 1), _round_odd_array(im, 1)
    # a halved result of two 18-bit parts always fits, -131072 - 131072 and 131071 + 131072 included
    if np.any(_sat_array(re, DATA_BITS) != re) or np.any(_sat_array(im, DATA_BITS) != im):
        raise AssertionError(f"stage {stage} left the 18-bit range")
    return re, im


def _twiddle_product(a_re, a_im, w_re, w_im):
    re = _round_odd_array(a_re * w_re - a_im * w_im, COEFFICIENT_SHIFT)
    im = _round_odd_array(a_re * w_im + a_im * w_re, COEFFICIENT_SHIFT)
    return _sat_array(re, DATA_BITS), _sat_array(im, DATA_BITS)


_TWIDDLE_RE = np.array([w[0] for w in TWIDDLES], dtype=np.int64)
_TWIDDLE_IM = np.array([w[1] for w in TWIDDLES], dtype=np.int64)


def _dif(re, im, stage):
    # re, im: (batch, size), returns the transforms in natural order
    batch, size = re.shape
    if size == 2:
        x0, x1 = (re[:, 0], im[:, 0]), (re[:, 1], im[:, 1])
        s = _butterfly(*x0, *x1, False, stage)
        d = _butterfly(*x0, *x1, True, stage)
        return np.stack([s[0], d[0]], axis=1), np.stack([s[1], d[1]], axis=1)

    q = size // 4
    xr = re.reshape(batch, 4, q)
    xi = im.reshape(batch, 4, q)
    x = [(xr[:, i, :], xi[:, i, :]) for i in range(4)]

    # first butterfly of the pair
    s02 = _butterfly(*x[0], *x[2], False, stage)
    d02 = _butterfly(*x[0], *x[2], True, stage)
    s13 = _butterfly(*x[1], *x[3], False, stage)
    d13 = _butterfly(*x[1], *x[3], True, stage)

    # second butterfly, -j(x1 - x3) taken exactly
    minus_j = (d13[1], -d13[0])
    h = [None] * 4
    h[0] = _butterfly(*s02, *s13, False, stage + 1)
    h[2] = _butterfly(*s02, *s13, True, stage + 1)
    h[1] = _butterfly(*d02, *minus_j, False, stage + 1)
    h[3] = _butterfly(*d02, *minus_j, True, stage + 1)

    # twiddle W_M^(n m), m = k1 + 2 k2, on every sample
    n = np.arange(q, dtype=np.int64)
    step = POINTS // size
    hr = np.empty((batch, 4, q), dtype=np.int64)
    hi = np.empty((batch, 4, q), dtype=np.int64)
    for m in range(4):
        exponent = (n * m * step) % POINTS
        hr[:, m, :], hi[:, m, :] = _twiddle_product(*h[m], _TWIDDLE_RE[exponent], _TWIDDLE_IM[exponent])

    sub_re, sub_im = _dif(hr.reshape(batch * 4, q), hi.reshape(batch * 4, q), stage + 2)
    out_re = sub_re.reshape(batch, 4, q).transpose(0, 2, 1).reshape(batch, size)
    out_im = sub_im.reshape(batch, 4, q).transpose(0, 2, 1).reshape(batch, size)
    return out_re, out_im


def packed_fft(za, zb):
    """Z[k] of z = za + j zb, natural order, as a list of (re, im)."""
    if len(za) != POINTS or len(zb) != POINTS:
        raise ValueError("a chirp has 512 samples")
    re = np.array([int(v) for v in za], dtype=np.int64)
    im = np.array([int(v) for v in zb], dtype=np.int64)
    for part in (re, im):
        if np.any(_sat_array(part, SAMPLE_BITS) != part):
            raise ValueError("windowed sample outside 16-bit range")
    out_re, out_im = _dif(re.reshape(1, POINTS), im.reshape(1, POINTS), 1)
    return [(int(r), int(i)) for r, i in zip(out_re[0], out_im[0])]


def output_stream(Z):
    """Z in the order the pipeline delivers it (bit-reversed)."""
    return [Z[bit_reverse(t)] for t in range(POINTS)]


def separate(Z, notch_bins):
    """Bins 0 to 255 of both real channels of a packed transform."""
    xa, xb = [], []
    for k in range(BINS):
        mirror = (POINTS - k) % POINTS
        zr, zi = Z[k]
        mr, mi = Z[mirror]
        if k < notch_bins:
            xa.append((0, 0))
            xb.append((0, 0))
            continue
        xa.append((sat(round_odd(zr + mr, 1), SAMPLE_BITS), sat(round_odd(zi - mi, 1), SAMPLE_BITS)))
        xb.append((sat(round_odd(zi + mi, 1), SAMPLE_BITS), sat(round_odd(mr - zr, 1), SAMPLE_BITS)))
    return xa, xb


def fft_unit_chirp(four_channel_samples, notch):
    """bins[4][256] of (I, Q) for the four channels of one unit."""
    if len(four_channel_samples) != 4:
        raise ValueError("an FFT unit takes four channels")
    windowed = [window(samples) for samples in four_channel_samples]
    bins = []
    for pair in range(2):
        Z = packed_fft(windowed[2 * pair], windowed[2 * pair + 1])
        xa, xb = separate(Z, notch)
        bins += [xa, xb]
    return bins


def cancel(bins, reference):
    """Half the difference of each part from its reference, rounded as the separation halves."""
    if len(bins) != len(reference):
        raise ValueError("a reference needs one word per bin")
    out = []
    for current, previous in zip(bins, reference):
        for value in current + previous:
            if sat(value, SAMPLE_BITS) != value:
                raise ValueError("bin outside 16-bit range")
        out.append((round_odd(current[0] - previous[0], 1), round_odd(current[1] - previous[1], 1)))
    return out


def bin_word(bin_value):
    real, imag = bin_value
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


# twiddle exponent factor of each quarter block in the order the pipeline delivers them
_BLOCK_FACTOR = np.array([0, 2, 1, 3])


def rounding_noise():
    """Rounding noise of every step at one output bin, the parity model of the specification.

    Each row is (step, share of its results that are rounded, power of a rounded complex result in LSB²,
    power gain to the output bin). A halving that rounds leaves an odd result, so the chance that a part is
    odd is tracked per position through the pipeline.
    """
    product = 2 / 12
    halving = 2 / 4
    position = np.arange(POINTS)
    odd = np.full(POINTS, 0.5)
    rows = [("window", 1.0, product, 2.0 ** -6)]
    stage = EXACT_STAGES + 1
    for size in (512, 128, 32, 8):
        quarter = size // 4
        exponent = (position % quarter) * _BLOCK_FACTOR[position % size // quarter] * (POINTS // size) % POINTS
        trivial = np.array([0 in TWIDDLES[e] for e in exponent])
        odd = np.where(trivial, odd, 0.5)
        rows.append((f"twiddle W{size}", float(np.mean(~trivial)), product, 2.0 ** (stage - 11)))
        for delay in (quarter // 2, quarter // 4):
            if delay == 0:
                break
            partner = odd[position ^ delay]
            rounded = odd * (1 - partner) + partner * (1 - odd)
            odd = (1 + rounded) / 2
            rows.append((f"stage {stage}", float(np.mean(rounded)), halving, 2.0 ** (stage - 10)))
            stage += 1
    bins = np.array([bit_reverse(k) for k in range(BINS)])
    mirrors = np.array([bit_reverse((POINTS - k) % POINTS) for k in range(BINS)])
    near, far = odd[bins], odd[mirrors]
    rows.append(("separation", float(np.mean(near * (1 - far) + far * (1 - near))), halving, 1.0))
    return rows
