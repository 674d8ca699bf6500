from dataclasses import dataclass, replace

MODE_CA = 0
MODE_GO = 1
MODE_SO = 2


@dataclass
class Settings:
    # detector
    detect_mode: int = MODE_SO
    guard: int = 100
    training: int = 32
    scale: int = 0x0440
    # wide margin and gap bridge the weak zero-beat middle and the filtered ends of a burst
    margin: int = 20
    gap: int = 63
    dc_alpha: int = 3
    # repair
    repair_enable: bool = True
    order: int = 16
    # short context keeps four order-16 spans inside the budget
    context_length: int = 20
    min_context: int = 16
    repair_budget: int = 4300
    # fft
    notch_bins: int = 5
    canceller_enable: bool = False
    # sequencer
    chirps_per_frame: int = 128
    frame_period: int = 800
    first_sample: int = 64


class FrameSettings:
    """Processing settings of each chirp as the image applies them.

    The register values are taken with the first chirp of a frame and kept for the rest of it.
    Detection, repair, transform and metadata of a chirp all use the set of that chirp, also
    when the later stages run after the next frame has begun. A proc reset returns to the
    reset values, which are the defaults of Settings.
    """

    def __init__(self):
        self.current = Settings()

    def reset(self):
        self.current = Settings()

    def chirp(self, chirp, registers):
        """Set of the chirp with this number, registers being the settings written so far."""
        if chirp == 0:
            self.current = replace(registers)
        return self.current
