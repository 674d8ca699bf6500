from dataclasses import dataclass, field, replace

import numpy as np

from model import burg, detector, fft
from model.canceller import LANES, UnitCanceller
from model.metadata import FLAG_LEFT_LOST, FLAG_RIGHT_LOST, ChirpStatus, TickInfo
from model.settings import FrameSettings, Settings

CHANNELS = 8


@dataclass
class ChannelResult:
    clean: list
    spans: list
    repaired: list
    repair_status: dict
    detector_info: dict


@dataclass
class ChirpResult:
    settings: Settings = None
    tick: TickInfo = None
    channels: list = field(default_factory=list)
    # notched bins, then the bins that leave the unit after the canceller
    notched: list = field(default_factory=list)
    bins: list = field(default_factory=list)
    # deadline_hit and repair_cycles stay zero, the model has no repair schedule
    statuses: list = field(default_factory=list)
    # CancelFields of each channel's row, None where the unit sent no row
    cancel: list = field(default_factory=list)


class Chain:
    """The bit-exact chain of the eight channels, one chirp at a time.

    settings holds the register values. Each chirp uses the set taken at the last chirp 0, as
    FrameSettings does, and the first chirp processed uses settings whatever its number.
    """

    def __init__(self, settings=None):
        self.settings = settings or Settings()
        self.detectors = [detector.ChannelDetector() for _ in range(CHANNELS)]
        self.cancellers = [UnitCanceller(unit) for unit in range(2)]
        self.frame_settings = FrameSettings()
        self.frame_settings.current = replace(self.settings)
        self.frame = 0
        self.next_chirp = 0

    def reset(self):
        """proc reset: detectors, settings and canceller records return to their reset state."""
        for unit in self.detectors:
            unit.reset()
        for unit in self.cancellers:
            unit.reset()
        self.frame_settings.reset()
        self.frame = 0
        self.next_chirp = 0

    def next_tick(self, active, side_flagged):
        flags = int(bool(side_flagged[0])) << FLAG_LEFT_LOST | int(bool(side_flagged[1])) << FLAG_RIGHT_LOST
        return TickInfo(active=active, frame=self.frame, chirp=self.next_chirp, flags=flags)

    def advance(self, tick):
        self.frame = tick.frame
        self.next_chirp = tick.chirp + 1
        if self.next_chirp >= self.settings.chirps_per_frame:
            self.frame = (tick.frame + 1) & 0xFFFF
            self.next_chirp = 0

    def process_chirp(self, raw, active=True, side_flagged=(False, False), repair=True, tick=None,
                      dropped_units=()):
        """One chirp of all channels.

        tick is the chirp's tick record, numbered on from the previous chirp when None, with the
        lost flag of each flagged side. A unit in dropped_units loses the chirp to an FFT overrun:
        it sends no rows and keeps its reference.
        """
        if tick is None:
            tick = self.next_tick(active, side_flagged)
        self.advance(tick)
        settings = self.frame_settings.chirp(tick.chirp, self.settings)
        result = ChirpResult(settings=settings, tick=tick)
        for channel in range(CHANNELS):
            flagged = side_flagged[channel // 4]
            clean, spans, info = self.detectors[channel].process_chirp(
                [int(value) for value in raw[channel]], tick.active, flagged, settings)
            if repair:
                repaired, status = burg.repair_chirp(clean, spans, settings)
            else:
                repaired, status = list(clean), {}
            result.channels.append(ChannelResult(clean, spans, repaired, status, info))
            result.statuses.append(ChirpStatus(
                tick=tick, burst_count=len(spans), repaired_samples=status.get("repaired_samples", 0),
                zero_filled_samples=status.get("zero_filled_samples", 0),
                zero_filled=status.get("zero_filled", False), span_overflow=bool(info["overflow"])))
        for unit in range(2):
            samples = [result.channels[LANES * unit + lane].repaired for lane in range(LANES)]
            notched = fft.fft_unit_chirp(samples, settings.notch_bins)
            result.notched.extend(notched)
            for lane in range(LANES):
                channel = LANES * unit + lane
                if not tick.active or unit in dropped_units:
                    result.bins.append(notched[lane])
                    result.cancel.append(None)
                    continue
                out, fields = self.cancellers[unit].row(lane, result.statuses[channel],
                                                        settings.canceller_enable, notched[lane])
                result.bins.append(out)
                result.cancel.append(fields)
        return result


def bins_to_complex(bins):
    values = np.asarray(bins, dtype=float)
    return values[:, 0] + 1j * values[:, 1]
