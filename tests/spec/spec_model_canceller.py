import importlib

from model.metadata import CAPTURE_FLAGS, ChirpStatus, TickInfo


class MissingCanceller(AssertionError):
    pass


def model_unit(unit):
    """The model's canceller of one FFT unit, seen through the reference's interface (reset, drain).

    The specification names no function of the model's canceller, only its place in the FFT unit's model
    and its state carried from chirp to chirp, so this is the one place that names it.
    """
    try:
        module = importlib.import_module("model.canceller")
    except ImportError as error:
        raise MissingCanceller(f"the model has no two-pulse canceller: {error}") from None
    found = getattr(module, "UnitCanceller", None)
    if found is None:
        raise MissingCanceller("model.canceller has no UnitCanceller")
    return Bound(found(unit))


def status_of(frame, chirp, flags):
    # the row's word 2 flags as a chirp status: capture flags in the tick, 6 and 7 from repair
    return ChirpStatus(tick=TickInfo(active=True, frame=frame, chirp=chirp, flags=flags & CAPTURE_FLAGS),
                       zero_filled=bool((flags >> 6) & 1), deadline_hit=bool((flags >> 7) & 1),
                       span_overflow=bool((flags >> 9) & 1))


class Bound:
    def __init__(self, canceller):
        self.canceller = canceller
        self.fields = None

    def reset(self):
        self.canceller.reset()

    def drain(self, lane, frame, chirp, flags, enable, bins):
        out, fields = self.canceller.row(lane, status_of(frame, chirp, flags), enable, bins)
        self.fields = fields
        return normal(out), bool(fields.enabled), bool(fields.enabled and fields.no_reference), int(fields.word())


def normal(bins):
    return [(int(i), int(q)) for i, q in bins]


def model_settings(**values):
    from model.settings import Settings

    if "canceller_enable" not in getattr(Settings, "__dataclass_fields__", {}):
        raise MissingCanceller("model.settings.Settings has no canceller_enable")
    return Settings(**values)
