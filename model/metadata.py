from dataclasses import dataclass, field

from .fft import BINS, bin_word

TAG_START = 0b1000
TAG_META = 0b0100
TAG_BIN = 0b0010
TAG_LAST = 0b0001

META_WORDS = 8
ROW_WORDS = 1 + META_WORDS + BINS

FLAG_LEFT_LOST = 0
FLAG_RIGHT_LOST = 1
FLAG_LEFT_MISALIGNED = 2
FLAG_RIGHT_MISALIGNED = 3
FLAG_MASTER_HANDOVER = 4
FLAG_TIMEBASE_STEP = 5
FLAG_SPAN_ZERO_FILLED = 6
FLAG_DEADLINE_HIT = 7
FLAG_FRAME_DROPPED = 8
FLAG_SPAN_OVERFLOW = 9
FLAG_ROW_LOST = 10
FLAG_NO_SIDE = 11
FLAG_CANCELLER = 12
FLAG_NO_REFERENCE = 13

# flags that arrive with the tick record
CAPTURE_FLAGS = 0x003F | (1 << FLAG_NO_SIDE)
# flags and fields that the frame buffer fills in on the mem side
MEM_FLAGS = (1 << FLAG_FRAME_DROPPED) | (1 << FLAG_ROW_LOST)


@dataclass
class CancelFields:
    """What the canceller did to a row, as its header reports it."""
    enabled: bool = False
    no_reference: bool = False
    reference_chirp: int = 0
    reference_zero_filled: bool = False
    reference_deadline_hit: bool = False

    @property
    def cancelled(self):
        return self.enabled and not self.no_reference

    def flags(self):
        return (int(bool(self.enabled)) << FLAG_CANCELLER
                | int(bool(self.enabled and self.no_reference)) << FLAG_NO_REFERENCE)

    def word(self):
        # bytes 24 and 25, zero unless the row was cancelled
        if not self.cancelled:
            return 0
        return ((self.reference_chirp & 0xFF) << 24 | int(bool(self.reference_zero_filled)) << 16
                | int(bool(self.reference_deadline_hit)) << 17)


@dataclass
class TickInfo:
    active: bool = True
    frame: int = 0
    chirp: int = 0
    sample_index: int = 0
    side_status: int = 0b011
    flags: int = 0


@dataclass
class ChirpStatus:
    tick: TickInfo = field(default_factory=TickInfo)
    burst_count: int = 0
    repaired_samples: int = 0
    zero_filled_samples: int = 0
    repair_cycles: int = 0
    zero_filled: bool = False
    deadline_hit: bool = False
    span_overflow: bool = False


def start_word(chirp_status, channel):
    tick = chirp_status.tick
    return ((tick.frame & 0xFFFF) << 16) | ((tick.chirp & 0xFF) << 8) | (channel & 0x7)


def flag_word(chirp_status, mem_flags=0, cancel=None):
    flags = chirp_status.tick.flags & CAPTURE_FLAGS
    flags |= int(bool(chirp_status.zero_filled)) << FLAG_SPAN_ZERO_FILLED
    flags |= int(bool(chirp_status.deadline_hit)) << FLAG_DEADLINE_HIT
    flags |= int(bool(chirp_status.span_overflow)) << FLAG_SPAN_OVERFLOW
    if cancel is not None:
        flags |= cancel.flags()
    return flags | (mem_flags & MEM_FLAGS)


def metadata_words(chirp_status, channel, settings, frames_dropped=0, mem_flags=0, cancel=None):
    """The 32-byte packet header as 8 big-endian words.

    settings is the set that processed the chirp, chosen by FrameSettings, so order, context,
    mode and notch describe this chirp. frames_dropped and the mem_flags bits (frame dropped,
    row lost) are zero in the words the FFT unit writes, and the frame buffer fills them in.
    cancel holds the canceller's CancelFields of the row, None giving the words of a unit
    without a canceller, which equal those of a disabled one.
    """
    tick = chirp_status.tick
    words = [
        start_word(chirp_status, channel),
        tick.sample_index & 0xFFFFFFFF,
        (flag_word(chirp_status, mem_flags, cancel) << 16) | ((chirp_status.burst_count & 0xFF) << 8)
        | (tick.side_status & 0xFF),
        ((chirp_status.repaired_samples & 0xFFFF) << 16) | (chirp_status.zero_filled_samples & 0xFFFF),
        (min(frames_dropped, 0xFFFF) << 16) | ((settings.order & 0x1F) << 8) | (settings.context_length & 0x7F),
        ((chirp_status.repair_cycles & 0xFFFF) << 16) | ((settings.detect_mode & 0x3) << 8)
        | (settings.notch_bins & 0xF),
        cancel.word() if cancel is not None else 0,
        0,
    ]
    return words


def word36(tag, data):
    return (tag << 32) | (data & 0xFFFFFFFF)


def row_words(chirp_status, channel, settings, bins, cancel=None):
    """The 265 crossing words of one row as the FFT unit writes them, bins after the canceller."""
    if len(bins) != BINS:
        raise ValueError("a row has 256 bins")
    words = [word36(TAG_START, start_word(chirp_status, channel))]
    words += [word36(TAG_META, w) for w in metadata_words(chirp_status, channel, settings, cancel=cancel)]
    words += [word36(TAG_BIN, bin_word(b)) for b in bins[:-1]]
    words.append(word36(TAG_LAST, bin_word(bins[-1])))
    return words
