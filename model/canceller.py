import math
from dataclasses import dataclass

import numpy as np

from . import fft
from .metadata import (FLAG_LEFT_LOST, FLAG_LEFT_MISALIGNED, FLAG_MASTER_HANDOVER, FLAG_NO_SIDE,
                       FLAG_RIGHT_LOST, FLAG_RIGHT_MISALIGNED, FLAG_TIMEBASE_STEP, CancelFields, flag_word)

LANES = 4

# unit 0 holds the left side's channels, unit 1 the right side's
OWN_SIDE_FLAGS = (
    1 << FLAG_LEFT_LOST | 1 << FLAG_LEFT_MISALIGNED | 1 << FLAG_NO_SIDE,
    1 << FLAG_RIGHT_LOST | 1 << FLAG_RIGHT_MISALIGNED | 1 << FLAG_NO_SIDE,
)
TRIGGER_FLAGS = 1 << FLAG_MASTER_HANDOVER | 1 << FLAG_TIMEBASE_STEP


@dataclass
class ReferenceRecord:
    valid: bool = False
    frame: int = 0
    chirp: int = 0
    zero_filled: bool = False
    deadline_hit: bool = False


class UnitCanceller:
    """Reference memory and records of one FFT unit, carried from row to row."""

    def __init__(self, unit):
        if unit not in (0, 1):
            raise ValueError("unit is 0 or 1")
        self.unit = unit
        self.memory = [[(0, 0)] * fft.BINS for _ in range(LANES)]
        self.records = [ReferenceRecord() for _ in range(LANES)]

    def reset(self):
        # a proc reset clears the valid bits and leaves the memory as it is
        for record in self.records:
            record.valid = False

    def has_reference(self, lane, chirp_status):
        record = self.records[lane]
        tick = chirp_status.tick
        flags = flag_word(chirp_status)
        if flags & (OWN_SIDE_FLAGS[self.unit] | TRIGGER_FLAGS):
            return False
        chirp = tick.chirp & 0xFF
        return record.valid and record.frame == tick.frame & 0xFFFF and chirp != 0 and record.chirp == chirp - 1

    def row(self, lane, chirp_status, enabled, bins):
        """Bins as the row sends them and its CancelFields. Every drained row becomes the reference."""
        if len(bins) != fft.BINS:
            raise ValueError("a row has 256 bins")
        bins = [tuple(value) for value in bins]
        record = self.records[lane]
        fields = CancelFields(enabled=bool(enabled))
        if not enabled:
            out = list(bins)
        elif self.has_reference(lane, chirp_status):
            out = fft.cancel(bins, self.memory[lane])
            fields.reference_chirp = record.chirp
            fields.reference_zero_filled = record.zero_filled
            fields.reference_deadline_hit = record.deadline_hit
        else:
            out = [(0, 0)] * fft.BINS
            fields.no_reference = True

        tick = chirp_status.tick
        self.memory[lane] = bins
        self.records[lane] = ReferenceRecord(
            valid=not flag_word(chirp_status) & OWN_SIDE_FLAGS[self.unit],
            frame=tick.frame & 0xFFFF, chirp=tick.chirp & 0xFF,
            zero_filled=bool(chirp_status.zero_filled), deadline_hit=bool(chirp_status.deadline_hit))
        return out, fields


def residue(noise_power):
    """Expected power of a cancelled stationary bin (LSB², complex) for a thermal floor noise_power.

    The two parts of a bin differ by an integer d of variance noise + rounding per part, odd with the
    chance 2p(1 - p) where p is the chance that a separation output is odd. The halving of d is taken
    exactly over that distribution, because a tie to odd rounds d = ±1 away from zero and the error
    is therefore correlated with d.
    """
    rows = fft.rounding_noise()
    rounding = sum(share * power * gain for _, share, power, gain in rows)
    separation = next(share for name, share, _, _ in rows if name == "separation")
    odd_output = (1 + separation) / 2
    odd_difference = 2 * odd_output * (1 - odd_output)
    variance = noise_power + rounding
    values = np.arange(-int(12 * math.sqrt(variance)) - 2, int(12 * math.sqrt(variance)) + 3)
    density = np.exp(-values ** 2 / (2 * variance))
    odd = values % 2 != 0
    chance = np.where(odd, density * odd_difference / density[odd].sum(),
                      density * (1 - odd_difference) / density[~odd].sum())
    halved = np.array([fft.round_odd(int(value), 1) for value in values])
    return 2 * float(np.sum(chance * halved ** 2))


def thermal_floor(sigma):
    """Power per bin (LSB², complex) of white input noise of sigma LSB rms."""
    return sigma ** 2 * sum((w / 2 ** fft.COEFFICIENT_SHIFT) ** 2 for w in fft.WINDOW) * 2.0 ** -14
