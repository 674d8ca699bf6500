from dataclasses import replace

from model.settings import Settings
from spec_documents import number, table

REGISTER_HEADER = ("Address", "Name", "Access", "Reset", "Domain", "Fields")
COUNTER_HEADER = ("Address", "Name", "Counted in", "Counts")


def register_table():
    return table("doc/interface.rst", REGISTER_HEADER)


def counter_table():
    return table("doc/interface.rst", COUNTER_HEADER)


def register_rows():
    # every named register of the interface, the counters included
    rows = {}
    for row in register_table() + counter_table():
        if row["Name"] == "counters":
            continue
        assert row["Name"] not in rows, f"{row['Name']} listed twice"
        rows[row["Name"]] = row
    return rows


# settings fields: register, bits, label and range in the interface's field column
LAYOUT = {
    "repair_enable": ("CONTROL", 2, 2, "repair enable", None),
    "detect_mode": ("DETECT_CONFIG", 1, 0, "mode", None),
    "guard": ("DETECT_CONFIG", 15, 8, "guard", (0, 128)),
    "training": ("DETECT_CONFIG", 21, 16, "training", (1, 32)),
    "scale": ("DETECT_SCALE", 15, 0, "threshold scale", None),
    "margin": ("SPAN_CONFIG", 5, 0, "margin", None),
    "gap": ("SPAN_CONFIG", 13, 8, "merge gap", None),
    "order": ("REPAIR_CONFIG", 4, 0, "order", (1, 16)),
    "context_length": ("REPAIR_CONFIG", 14, 8, "context", (16, 64)),
    "min_context": ("REPAIR_CONFIG", 22, 16, "minimum context", (0, 64)),
    "repair_budget": ("REPAIR_BUDGET", 12, 0, "cycles", None),
    "notch_bins": ("FFT_CONFIG", 3, 0, "notch bins", (0, 15)),
    "canceller_enable": ("FFT_CONFIG", 4, 4, "canceller enable", None),
    "dc_alpha": ("DC_CONFIG", 3, 0, "averaging shift", (0, 8)),
    "chirps_per_frame": ("FRAME_CONFIG", 7, 0, "active chirps per frame", (1, 128)),
    "first_sample": ("FIRST_SAMPLE", 9, 0, "first-sample offset", (0, 488)),
    "frame_period": ("FRAME_PERIOD", 9, 0, "chirp periods per frame", (2, 800)),
}

PROC_REGISTERS = ("DETECT_CONFIG", "DETECT_SCALE", "SPAN_CONFIG", "REPAIR_CONFIG", "REPAIR_BUDGET", "FFT_CONFIG",
                  "DC_CONFIG")
PROC_FIELDS = tuple(field for field, (register, *_) in LAYOUT.items()
                    if register in PROC_REGISTERS or field == "repair_enable")


def field_text(field):
    # pattern of the field in the interface's field column, its range before the next field
    register, high, low, label, limits = LAYOUT[field]
    bits = f"bit {high}" if high == low else rf"\[{high}:{low}\]"
    pattern = rf"{bits} {label}\b"
    if limits:
        pattern += rf"[^\[]*?\b{limits[0]} to {limits[1]}\b"
    return register, pattern


def reset_words():
    rows = register_rows()
    return {register: number(rows[register]["Reset"]) for register, *_ in LAYOUT.values()}


def decode(words):
    values = {}
    for field, (register, high, low, *_) in LAYOUT.items():
        value = words[register] >> low & ((1 << (high - low + 1)) - 1)
        values[field] = bool(value) if field in ("repair_enable", "canceller_enable") else value
    return values


RESET_WORDS = reset_words()


def reset_settings(**changes):
    values = decode(RESET_WORDS)
    values.update(changes)
    return Settings(**values)


# settings boundaries of the interface

def processing(settings):
    return tuple(getattr(settings, field) for field in PROC_FIELDS)


def frame_sets(events):
    # events are (cycle, "write", changes), (cycle, "tick", chirp) or (cycle, "reset", None), a write at the
    # cycle in which the register file takes it. Ticks sort ahead of writes of their own cycle, so such a
    # write waits for the next frame.
    registers = reset_settings()
    current = processing(registers)
    sets = []
    ordered = sorted(enumerate(events), key=lambda item: (item[1][0], item[1][1] != "tick", item[0]))
    for _, (cycle, kind, payload) in ordered:
        if kind == "write":
            registers = replace(registers, **payload)
        elif kind == "reset":
            registers = reset_settings()
            current = processing(registers)
        else:
            if payload == 0:
                current = processing(registers)
            sets.append((cycle, payload, current))
    return sets


def words_of(settings):
    words = {}
    for field, (register, high, low, *_) in LAYOUT.items():
        value = int(getattr(settings, field))
        assert 0 <= value < 1 << (high - low + 1), field
        words[register] = words.get(register, 0) | value << low
    return words
