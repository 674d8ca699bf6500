from dataclasses import dataclass, field, replace

from spec_fft import rnd_odd

BINS = 256
LANES = 4
FIELD_BIT = 4

FLAG_LEFT_LOST = 0
FLAG_RIGHT_LOST = 1
FLAG_LEFT_MISALIGNED = 2
FLAG_RIGHT_MISALIGNED = 3
FLAG_HANDOVER = 4
FLAG_TIMEBASE_STEP = 5
FLAG_ZERO_FILLED = 6
FLAG_DEADLINE_HIT = 7
FLAG_NO_SIDE = 11
FLAG_ENABLE = 12
FLAG_NO_REFERENCE = 13

# bit positions of the two canceller flags in metadata word 2
WORD2_ENABLE = 16 + FLAG_ENABLE
WORD2_NO_REFERENCE = 16 + FLAG_NO_REFERENCE


def own_side_bits(unit):
    side = unit
    return (1 << (FLAG_LEFT_LOST + side)) | (1 << (FLAG_LEFT_MISALIGNED + side))


def other_side_bits(unit):
    return own_side_bits(1 - unit)


def part(x, r):
    # the 17-bit difference halved like the separation, nearest with a tie to odd
    return rnd_odd(x - r, 1)


def cancel(bins, reference):
    return [(part(i, ri), part(q, rq)) for (i, q), (ri, rq) in zip(bins, reference)]


@dataclass(frozen=True)
class Record:
    valid: bool = False
    frame: int = 0
    chirp: int = 0
    zero_filled: bool = False
    deadline_hit: bool = False


def record_of(unit, frame, chirp, flags):
    valid = not (flags & own_side_bits(unit)) and not (flags >> FLAG_NO_SIDE) & 1
    return Record(valid=valid, frame=frame & 0xFFFF, chirp=chirp & 0xFF,
                  zero_filled=bool((flags >> FLAG_ZERO_FILLED) & 1), deadline_hit=bool((flags >> FLAG_DEADLINE_HIT) & 1))


def has_reference(unit, record, frame, chirp, flags):
    blocking = own_side_bits(unit) | (1 << FLAG_NO_SIDE) | (1 << FLAG_HANDOVER) | (1 << FLAG_TIMEBASE_STEP)
    return (record.valid and record.frame == frame & 0xFFFF and chirp & 0xFF >= 1
            and record.chirp == (chirp & 0xFF) - 1 and not flags & blocking)


@dataclass
class Outcome:
    bins: list
    enable: bool
    no_reference: bool
    word6: int
    reference: Record = None


def word6_of(enable, no_reference, record):
    if not enable or no_reference:
        return 0
    return (record.chirp & 0xFF) << 24 | int(record.zero_filled) << 16 | int(record.deadline_hit) << 17


@dataclass
class Unit:
    """Reference memory and records of one FFT unit, advanced by every row it drains."""

    unit: int = 0
    records: list = field(default_factory=lambda: [Record() for _ in range(LANES)])
    memory: list = field(default_factory=lambda: [[(0, 0)] * BINS for _ in range(LANES)])

    def reset(self):
        # a proc reset clears every valid bit and leaves the memory as it was
        self.records = [replace(record, valid=False) for record in self.records]

    def drain(self, lane, frame, chirp, flags, enable, bins):
        """One row of a lane: the bins sent and the canceller fields, then the row becomes the reference.

        frame, chirp and flags are those of the row's start word and word 2 (flags 0 to 15), bins the notched
        and uncancelled bins. A row that mem later drops is drained all the same.
        """
        record = self.records[lane]
        reference = has_reference(self.unit, record, frame, chirp, flags)
        if not enable:
            sent = [tuple(b) for b in bins]
        elif reference:
            sent = cancel(bins, self.memory[lane])
        else:
            sent = [(0, 0)] * BINS
        outcome = Outcome(bins=sent, enable=bool(enable), no_reference=bool(enable) and not reference,
                          word6=word6_of(enable, not reference, record), reference=record if reference else None)
        self.memory[lane] = [tuple(b) for b in bins]
        self.records[lane] = record_of(self.unit, frame, chirp, flags)
        return outcome


def patch_row(words, outcome):
    """The 265 words of a release 1.0 row with the canceller applied: word 2 bits 28 and 29, word 6, bins."""
    out = list(words)
    tag = 0b0100 << 32
    word2 = out[3] & 0xFFFF_FFFF
    word2 &= ~((1 << WORD2_ENABLE) | (1 << WORD2_NO_REFERENCE))
    word2 |= int(outcome.enable) << WORD2_ENABLE | int(outcome.no_reference) << WORD2_NO_REFERENCE
    out[3] = tag | word2
    out[7] = tag | outcome.word6
    for k, (i, q) in enumerate(outcome.bins):
        word = out[9 + k]
        out[9 + k] = (word >> 32) << 32 | (i & 0xFFFF) << 16 | (q & 0xFFFF)
    return out


def header_fields(words):
    # flags 12 and 13 and bytes 24 and 25 of a header given as 8 words
    flags = words[2] >> 16
    return {"enable": bool((flags >> FLAG_ENABLE) & 1), "no_reference": bool((flags >> FLAG_NO_REFERENCE) & 1),
            "reference_chirp": words[6] >> 24, "reference_flags": (words[6] >> 16) & 0xFF,
            "rest": (words[6] & 0xFFFF, words[7])}
