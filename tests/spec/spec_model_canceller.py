import importlib


class MissingCanceller(AssertionError):
    pass


def model_unit(unit):
    """The model's canceller of one FFT unit, seen through the reference's interface (reset, drain).

    The specification names no function of the model's canceller, only its place in the FFT unit's model
    and its state carried from chirp to chirp, so the binding below is the one place that names it.
    """
    for module_name, class_name in (("model.canceller", "Canceller"), ("model.fft", "Canceller")):
        try:
            module = importlib.import_module(module_name)
        except ImportError:
            continue
        found = getattr(module, class_name, None)
        if found is not None:
            return Bound(found(unit))
    raise MissingCanceller("the model has no two-pulse canceller (model.canceller.Canceller or model.fft.Canceller)")


class Bound:
    def __init__(self, canceller):
        self.canceller = canceller

    def reset(self):
        self.canceller.reset()

    def drain(self, lane, frame, chirp, flags, enable, bins):
        result = self.canceller.drain(lane, frame, chirp, flags, enable, bins)
        return (normal(result.bins), bool(result.enable), bool(result.no_reference), int(result.word6))


def normal(bins):
    return [(int(i), int(q)) for i, q in bins]


def model_settings(**values):
    from model.settings import Settings

    settings = Settings(**values)
    if not hasattr(settings, "canceller_enable"):
        raise MissingCanceller("model.settings.Settings has no canceller_enable")
    return settings
