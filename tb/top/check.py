#!/usr/bin/env python3
"""Checks one top-level run against the bit-exact model chain."""

import argparse
import copy
import json
import sys
import traceback
from collections import defaultdict
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(ROOT / "tests" / "spec"))

from model import burg, detector, fft, metadata, repair_cycles  # noqa: E402
from model.settings import FrameSettings  # noqa: E402
import registers  # noqa: E402
import spec_canceller as canceller  # noqa: E402

CHANNELS = 8
CHIRP_SAMPLES = 512
BINS = 256
PROC_PERIOD_PS = 11_111
SAMPLE_PS = 50_000
PERIOD_PS = 1000 * SAMPLE_PS
SPI_FRAME_PS = 4_300_000
COPY_SETTLE_PS = 10_000_000
PAYLOAD_BYTES = 32 + 4 * BINS

# fault reach around the encode index logged with a pin event, in samples
FAULT_MARGIN = 24
# longest detection of a fault by the aligner: 8 slots of the continuous check, with margin
DETECTION_PS = 3_000_000
# window flags cover sample 0 to 511 and reach the detector 64 proc cycles after the last sample
WINDOW_PS = 511 * SAMPLE_PS
WINDOW_TAIL_PS = 64 * PROC_PERIOD_PS

SIDE_NAMES = ("left", "right")
DOMAINS = ("proc", "mem", "tx", "rx", "adc_left", "adc_right")

# latency spread allowed by synchronizer quantization, well below one sample period
LATENCY_SPREAD_PS = 2 * PROC_PERIOD_PS + 3_000

HOST_MAC = 0x0200_0000_00AA
HOST_IP = 0xC0A8_0101


class Report:
    """Named checks. A check fails if any problem is recorded against it."""

    def __init__(self):
        self.order = []
        self.problems = defaultdict(list)
        self.notes = defaultdict(list)

    def declare(self, name):
        if name not in self.order:
            self.order.append(name)

    def problem(self, name, message):
        self.declare(name)
        self.problems[name].append(message)

    def note(self, name, message):
        self.declare(name)
        self.notes[name].append(message)

    def expect(self, name, condition, message=""):
        self.declare(name)
        if not condition:
            self.problems[name].append(message or "condition not met")

    def finish(self):
        passed = failed = 0
        for name in self.order:
            problems = self.problems[name]
            notes = "; ".join(self.notes[name])
            if problems:
                failed += 1
                print(f"FAIL {name}: {len(problems)} problem(s)" + (f" [{notes}]" if notes else ""))
                for message in problems[:8]:
                    print(f"    {message}")
                if len(problems) > 8:
                    print(f"    ... {len(problems) - 8} more")
            else:
                passed += 1
                print(f"pass {name}" + (f" [{notes}]" if notes else ""))
        print(f"{passed} passed, {failed} failed")
        return failed == 0 and passed > 0


# inputs

def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


class Stream:
    """ADC samples by sample number, all eight channels."""

    def __init__(self, path):
        indices = []
        owners = []
        offsets = []
        values = []
        with open(path) as handle:
            for line in handle:
                parts = line.split()
                if len(parts) != 3 + CHANNELS:
                    continue
                indices.append(int(parts[0]))
                owners.append(int(parts[1]))
                offsets.append(int(parts[2]))
                values.append([signed16(int(p, 16)) for p in parts[3:]])
        if not indices:
            raise ValueError("no ADC samples logged")
        order = np.argsort(indices)
        self.first = int(indices[order[0]])
        count = int(indices[order[-1]]) - self.first + 1
        self.values = np.zeros((count, CHANNELS), dtype=np.int64)
        self.owner = np.full(count, -2, dtype=np.int64)
        self.offset = np.zeros(count, dtype=np.int64)
        self.known = np.zeros(count, dtype=bool)
        for i in order:
            k = indices[i] - self.first
            self.values[k] = values[i]
            self.owner[k] = owners[i]
            self.offset[k] = offsets[i]
            self.known[k] = True

    def window(self, start):
        k = start - self.first
        if k < 0 or k + CHIRP_SAMPLES > len(self.values) or not self.known[k:k + CHIRP_SAMPLES].all():
            return None
        return self.values[k:k + CHIRP_SAMPLES].T.copy()

    def layout(self, start):
        k = start - self.first
        return self.owner[k:k + CHIRP_SAMPLES], self.offset[k:k + CHIRP_SAMPLES]


class Tick:
    __slots__ = ("index", "time", "encode", "active", "frame", "chirp", "sample_index", "side_status", "flags",
                 "encode_time", "ppm", "epoch", "start", "segment", "packets", "present", "synthetic",
                 "disturbed", "settings")

    def __init__(self, index, parts):
        self.index = index
        self.time = int(parts[1])
        self.encode = int(parts[2])
        self.active = bool(int(parts[3]))
        self.frame = int(parts[4])
        self.chirp = int(parts[5])
        self.sample_index = int(parts[6])
        self.side_status = int(parts[7])
        self.flags = int(parts[8])
        self.encode_time = int(parts[9])
        self.ppm = float(parts[10])
        self.epoch = 0
        self.start = None
        self.segment = None
        self.packets = {}
        self.present = (bool(self.side_status & 1), bool(self.side_status & 2))
        self.synthetic = not any(self.present)
        self.disturbed = [False, False]
        self.settings = None


class Packet:
    def __init__(self, parts):
        self.parts = parts
        self.time = int(parts[1])
        self.dest_mac = int(parts[2], 16)
        self.source_mac = int(parts[3], 16)
        self.source_ip = int(parts[4], 16)
        self.dest_ip = int(parts[5], 16)
        self.source_port = int(parts[6], 16)
        self.dest_port = int(parts[7], 16)
        self.identification = int(parts[8], 16)
        payload = bytes.fromhex(parts[9])
        if len(payload) != PAYLOAD_BYTES:
            raise ValueError(f"payload of {len(payload)} bytes")
        self.payload = payload
        self.words = [int.from_bytes(payload[4 * w:4 * w + 4], "big") for w in range(8)]
        self.frame = self.words[0] >> 16
        self.chirp = (self.words[0] >> 8) & 0xFF
        self.channel = self.words[0] & 0xFF
        self.sample_index = self.words[1]
        self.flags = self.words[2] >> 16
        self.burst_count = (self.words[2] >> 8) & 0xFF
        self.side_status = self.words[2] & 0xFF
        self.repaired = self.words[3] >> 16
        self.zero_filled = self.words[3] & 0xFFFF
        self.frames_dropped = self.words[4] >> 16
        self.bins = np.frombuffer(payload[32:], dtype=">i2").astype(np.int64).reshape(BINS, 2)
        self.tick = None


class Run:
    def __init__(self, directory):
        self.directory = Path(directory)
        with open(self.directory / "scenario.json") as handle:
            self.scenario = json.load(handle)
        with open(self.directory / "scene.json") as handle:
            self.scene = json.load(handle)
        self.stream = Stream(self.directory / "samples.txt")

        self.ticks = []
        with open(self.directory / "ticks.txt") as handle:
            for line in handle:
                parts = line.split()
                if parts and parts[0] == "tick":
                    self.ticks.append(Tick(len(self.ticks), parts))

        self.triggers = []
        self.frame_pulses = []
        self.pin_falls = {"trigger": [], "frame": []}
        with open(self.directory / "pins.txt") as handle:
            for line in handle:
                parts = line.split()
                if parts and parts[0] == "trigger":
                    self.triggers.append((int(parts[1]), int(parts[2])))
                elif parts and parts[0] == "frame":
                    self.frame_pulses.append((int(parts[1]), int(parts[2])))
                elif parts and parts[0] in ("trigger_fall", "frame_fall"):
                    self.pin_falls[parts[0][:-5]].append(int(parts[1]))

        self.packets = []
        self.arp_replies = []
        self.bad_lines = []
        with open(self.directory / "packets.txt") as handle:
            for number, line in enumerate(handle, 1):
                parts = line.split()
                try:
                    if parts and parts[0] == "udp":
                        self.packets.append(Packet(parts))
                    elif parts and parts[0] == "arp":
                        self.arp_replies.append([int(parts[1])] + [int(p, 16) for p in parts[2:8]])
                except (ValueError, IndexError) as error:
                    self.bad_lines.append(f"packets.txt line {number}: {error}")

        self.resets = []
        self.events = []
        self.overruns = []
        self.register_writes = []
        self.readbacks = []
        self.summary = {}
        self.bench = None
        with open(self.directory / "events.txt") as handle:
            for line in handle:
                parts = line.split()
                if not parts:
                    continue
                if parts[0] == "reset":
                    self.resets.append((int(parts[1]), int(parts[2]), parts[3], int(parts[4])))
                elif parts[0] == "register":
                    self.register_writes.append((int(parts[1]), int(parts[3]), int(parts[4])))
                elif parts[0] == "readback":
                    self.readbacks.append((int(parts[1]), int(parts[3]), int(parts[4])))
                elif parts[0] == "event":
                    self.events.append((int(parts[1]), int(parts[2]), parts[3], parts[4:]))
                elif parts[0] == "summary":
                    values = parts[3:]
                    self.summary = {values[i]: int(values[i + 1]) for i in range(0, len(values) - 1, 2)}
                elif parts[0] == "testbench":
                    self.bench = (int(parts[1]), int(parts[3]))
                elif parts[0] == "overrun":
                    self.overruns.append((int(parts[1]), int(parts[3])))

        self.log_lines = []
        log = self.directory / "sim.log"
        if log.exists():
            self.log_lines = log.read_text(errors="replace").splitlines()
        self.end_time = max([t.time for t in self.ticks] + [p.time for p in self.packets]
                            + [e[0] for e in self.events] + [0])


# the frame buffer stores from 361 us after its power-up reset (200 us SDRAM wait, initialization,
# metadata clear), doc/spec/frame_buffer.rst
MEMORY_READY_PS = 362_000_000


# reset intervals, first release of each domain is power-up

def reset_intervals(run):
    intervals = {domain: [] for domain in DOMAINS}
    open_at = {}
    for time, _, domain, value in sorted(run.resets, key=lambda r: r[0]):
        if value and domain not in open_at:
            open_at[domain] = time
        elif not value and domain in open_at:
            intervals[domain].append((open_at.pop(domain), time))
    for domain, start in open_at.items():
        intervals[domain].append((start, run.end_time + 1))
    return intervals


def mid_traffic(intervals):
    return {domain: spans[1:] for domain, spans in intervals.items()}


# register timeline

class Timeline:
    """Register values over time, from the writes the register file took.

    Each write is logged in the proc cycle of its write strobe, and a tick logged in a later
    cycle sees it. The address registers are staged, and NETWORK_UPDATE takes all of them into
    the copies of tx and rx at once.
    """

    def __init__(self, run, proc_resets):
        self.writes = sorted(run.register_writes)
        if not self.writes and any(opcode == "write" for _, _, opcode, _ in run.events):
            raise ValueError("the run logged SPI writes but no register write strobe")
        self.proc_resets = [start for start, _ in proc_resets]
        self.names = {value: key for key, value in registers.ADDRESS.items()}
        self.network = self.network_history(proc_resets)

    def proc_values(self, time):
        """Proc-domain register values at a time; a proc reset returns them to their reset values."""
        last_reset = max([t for t in self.proc_resets if t <= time], default=-1)
        values = {}
        for strobe, address, data in self.writes:
            if last_reset < strobe < time:
                values[self.names.get(address, address)] = data
        return values

    def settings(self, time):
        return registers.model_settings(self.proc_values(time))

    def network_history(self, proc_resets):
        """Address sets in the tx and rx copies, with the packet interval, as (time, values).

        The copies keep their values through a proc reset and take the reset values once proc
        runs again, while the staged registers return to theirs at once.
        """
        steps = [(start, 0, None, None) for start, _ in proc_resets]
        steps += [(end, 1, None, None) for _, end in proc_resets]
        steps += [(strobe, 2, address, data) for strobe, address, data in self.writes]
        staged = dict(registers.TX_DEFAULTS)
        active = dict(registers.TX_DEFAULTS, PACKET_INTERVAL=None)
        history = [(-1, dict(active))]
        for time, kind, address, data in sorted(steps):
            name = self.names.get(address)
            if kind == 0:
                staged = dict(registers.TX_DEFAULTS)
                continue
            if kind == 1:
                active = dict(registers.TX_DEFAULTS, PACKET_INTERVAL=None)
            elif name in staged:
                staged[name] = data
                continue
            elif name == "NETWORK_UPDATE" and data & 1:
                active.update(staged)
            elif name == "PACKET_INTERVAL":
                active[name] = data
            else:
                continue
            history.append((time, dict(active)))
        return history

    def tx_values(self, time, grace=0):
        """Values of the tx copy at a time and at the time less the grace. The interval is None
        where pacing is not judged, before it is written and after a proc reset."""
        values = [entry for moment, entry in self.network if moment < time][-1]
        old = [entry for moment, entry in self.network if moment < time - grace][-1]
        return dict(values), dict(old)


def tx_expectation(values):
    return {
        "dest_mac": ((values["DEST_MAC_HIGH"] & 0xFFFF) << 32) | values["DEST_MAC_LOW"],
        "source_mac": ((values["SOURCE_MAC_HIGH"] & 0xFFFF) << 32) | values["SOURCE_MAC_LOW"],
        "dest_ip": values["DEST_IP"],
        "source_ip": values["SOURCE_IP"],
        "source_port": values["UDP_PORTS"] >> 16,
        "dest_port": values["UDP_PORTS"] & 0xFFFF,
    }


# model chain

class ModelState:
    def __init__(self):
        self.detectors = [detector.ChannelDetector() for _ in range(CHANNELS)]

    def clone(self):
        return copy.deepcopy(self)


# The deadline guard is not in the model. Its outcome is taken from the schedule of the repair engine
# section: a span is finished when its last phase ends before the tick after the one that started the
# repair. A span end this close to that tick, or an unfinished chirp whose span map may be incomplete,
# leaves the outcome undecided, which fails the run.
DEADLINE_DOUBT_CYCLES = 2
# the span map takes one entry a cycle after the planner's sweep and is complete within 532 cycles
SPAN_MAP_CYCLES = (512, 532)


def deadline_masked(status, settings_repair, cycles):
    """Spans masked by the deadline guard when the next tick comes `cycles` after the tick that started the
    repair, whether the whole chirp reads as zero, and whether the schedule leaves it undecided."""
    decisions = status.get("spans", [])
    if cycles is None or not decisions:
        return 0, False, False
    order = burg.repair_settings(settings_repair).order
    end = repair_cycles.START_DELAY + repair_cycles.PLAN
    finished = 0
    undecided = False
    for entry in decisions:
        if entry["decision"] == burg.REPAIR:
            lengths = [c for c, used in ((entry["left"], entry["use_left"]), (entry["right"], entry["use_right"]))
                       if used]
            end += repair_cycles.span_cycles(order, entry["length"], lengths)
        else:
            end += repair_cycles.zero_cycles(entry["length"])
        if abs(end - cycles) <= DEADLINE_DOUBT_CYCLES:
            undecided = True
        if end >= cycles:
            break
        finished += 1
    masked = len(decisions) - finished
    whole = bool(masked) and cycles < SPAN_MAP_CYCLES[0]
    if masked and SPAN_MAP_CYCLES[0] - DEADLINE_DOUBT_CYCLES <= cycles <= SPAN_MAP_CYCLES[1] + DEADLINE_DOUBT_CYCLES:
        undecided = True
    return (len(decisions) if whole else masked), whole, undecided


def span_counts(status, masked):
    """Spans predicted, tapered and masked in one row. Each listed span counts once: a span that the
    guard masks is neither predicted nor tapered, because it was not filled."""
    decisions = status.get("spans", [])
    filled = decisions[:len(decisions) - masked]
    predicted = sum(1 for entry in filled if entry["decision"] == burg.REPAIR)
    return predicted, len(filled) - predicted, masked


def run_unit(state, unit, raw, flagged, settings_detect, settings_repair, settings_fft, cycles=None):
    """Detector, repair and FFT of one unit's four channels; updates the detectors. With `cycles`, the
    cycles from the tick that starts the repair to the next one, spans cut by the deadline guard read as
    zero."""
    outputs = []
    for lane in range(4):
        channel = 4 * unit + lane
        clean, spans, info = state.detectors[channel].process_chirp(
            [int(v) for v in raw[channel]], True, flagged[channel], settings_detect)
        repaired, status = burg.repair_chirp(clean, spans, settings_repair)
        masked, whole, undecided = deadline_masked(status, settings_repair, cycles)
        if whole:
            repaired = [0] * CHIRP_SAMPLES
        elif masked:
            repaired = list(repaired)
            for entry in status["spans"][len(status["spans"]) - masked:]:
                repaired[entry["start"]:entry["start"] + entry["length"]] = [0] * entry["length"]
        outputs.append({"spans": spans, "info": info, "status": status, "repaired": repaired,
                        "counts": span_counts(status, masked), "undecided": undecided})
    bins = fft.fft_unit_chirp([o["repaired"] for o in outputs], settings_fft.notch_bins)
    for lane in range(4):
        outputs[lane]["bins"] = np.asarray(bins[lane], dtype=np.int64)
    return outputs


CANCELLER_FLAGS = "canceller flags 12 and 13 follow the reference rule"
DEADLINE_NAME = "deadline guard outcome decided by the repair schedule"
# 20 samples of 50 ns, and one sample more as margin
PULSE_LIMIT_PS = 1_050_000
PIN_NAMES = {"trigger": "chirp_trigger", "frame": "frame_pulse"}
# a chirp's counts reach the counters within this time of the tick that releases it
COUNT_SETTLE_PS = 2_000_000
COUNTER_WORDS = {"SPANS_REPAIRED": "predicted", "SPANS_ZERO_FILLED": "tapered",
                 "DEADLINE_HITS": "left masked by the deadline guard"}
# The FFT unit transforms a chirp at the second tick after the chirp's own tick record, after detection
# and repair, and its overrun pulse follows that tick by 547 proc cycles.
FFT_TICK_LAG = 2
OVERRUN_DELAY_PS = 547 * PROC_PERIOD_PS
# rows of unit 0 leave from 1,069 to 2,131 proc cycles after the tick while the FIFO takes every word
ROW_FIRST_CYCLE = 1069
ROW_LAST_CYCLE = 2131


def expected_payload(packet, out, enable, reference, disturbed):
    """The packet's payload with the canceller fields and bins that the checker expects, where it knows them."""
    words = list(packet.words)
    words[2] = (words[2] & ~(0xF << 28)) | (int(enable) | int(enable and reference is None) << 1) << 28
    words[6] = out.get("word6", 0)
    bins = packet.bins if disturbed or out["bins"] is None else out["bins"]
    header = b"".join(word.to_bytes(4, "big") for word in words)
    return header + np.asarray(bins, dtype=">i2").tobytes()


def cancelled_bins(bins, reference):
    current = [(int(i), int(q)) for i, q in bins]
    previous = [(int(i), int(q)) for i, q in reference]
    return np.asarray(canceller.cancel(current, previous), dtype=np.int64)


class Checker:
    def __init__(self, run, report, corrupt=False):
        self.run = run
        self.report = report
        self.corrupt = corrupt
        self.expected_payloads = {}
        intervals = reset_intervals(run)
        self.mid = mid_traffic(intervals)
        # at power-up the frame buffer stores nothing until the SDRAM is initialized and the stream is on
        mem_release = intervals["mem"][0][1] if intervals["mem"] else 0
        self.storing_from = max(mem_release + MEMORY_READY_PS, self.stream_restart(0))
        self.timeline = Timeline(run, self.mid["proc"])
        registers_written = run.scenario.get("registers", {})
        self.frame_period = int(registers_written.get("FRAME_PERIOD", 800))
        self.frame_ps = self.frame_period * PERIOD_PS
        self.proc_period_ps = 1e6 / 90 / (1.0 + float(run.scenario.get("reference_ppm", 0.0)) * 1e-6)
        self.row_counts = {}
        self.faults = self.fault_windows()
        self.frame_settings = None
        self.distinct_sets = 0
        self.k_values = []
        self.compared = 0
        self.skipped_disturbed = 0
        self.corrupted = False
        self.enables = {}
        self.dropped = set()
        self.reference_of = {}
        self.uncancelled = {}
        self.cancelled_compared = 0
        self.field_figures = {"frame_rate_hz": None, "frames": [], "peak_sdram_mb_s": None}

    # faults
    def fault_windows(self):
        windows = [[], []]
        pending_off = {}
        for time, encode, opcode, arguments in self.run.events:
            if opcode not in ("dco", "dco_drop", "slip", "skew") or not arguments:
                continue
            side = int(arguments[0])
            if opcode == "dco":
                if int(arguments[1]) == 0:
                    pending_off[side] = encode
                elif side in pending_off:
                    windows[side].append((pending_off.pop(side) - FAULT_MARGIN, encode + FAULT_MARGIN))
            elif opcode == "dco_drop":
                windows[side].append((encode - FAULT_MARGIN, encode + FAULT_MARGIN + int(arguments[1]) // 8))
            else:
                windows[side].append((encode - FAULT_MARGIN, encode + FAULT_MARGIN))
        for side, encode in pending_off.items():
            windows[side].append((encode - FAULT_MARGIN, 1 << 62))
        return windows

    def is_disturbed(self, side, start):
        return any(low < start + CHIRP_SAMPLES and start <= high for low, high in self.faults[side])

    # structure
    def assign_epochs(self):
        resets = [start for start, _ in self.mid["proc"]]
        for tick in self.run.ticks:
            tick.epoch = sum(1 for r in resets if r <= tick.time)

    def assign_packets(self):
        report = self.report
        name = "every packet maps to one processed chirp, no duplicate"
        report.declare(name)
        by_key = defaultdict(list)
        for tick in self.run.ticks:
            if tick.active:
                by_key[(tick.frame & 0xFFFF, tick.chirp & 0xFF, tick.sample_index & 0xFFFF_FFFF)].append(tick)
        for packet in self.run.packets:
            candidates = [t for t in by_key.get((packet.frame, packet.chirp, packet.sample_index), [])
                          if t.time < packet.time]
            if not candidates:
                report.problem(name, f"packet at {packet.time} ps, frame {packet.frame} chirp {packet.chirp} "
                                     f"channel {packet.channel} index {packet.sample_index}, matches no active tick")
                continue
            tick = candidates[-1]
            if packet.channel >= CHANNELS:
                report.problem(name, f"packet at {packet.time} ps has channel {packet.channel}")
                continue
            if packet.channel in tick.packets:
                report.problem(name, f"frame {packet.frame} chirp {packet.chirp} channel {packet.channel} "
                                     f"arrived twice ({tick.packets[packet.channel].time} and {packet.time} ps)")
                continue
            tick.packets[packet.channel] = packet
            packet.tick = tick

    def stage_settings(self, tick):
        """Settings of the detector, the engine and the FFT unit for one chirp.

        The image takes the registers with the first chirp of each frame and carries that set
        with every chirp of the frame through all three stages, as FrameSettings of the model
        does. A proc reset returns to the reset values until the next first chirp.
        """
        if self.frame_settings is None:
            self.frame_settings = {}
            frame = FrameSettings()
            epoch = None
            for other in self.run.ticks:
                if other.epoch != epoch:
                    frame.reset()
                    epoch = other.epoch
                self.frame_settings[other.index] = frame.chirp(other.chirp, self.timeline.settings(other.time))
        chosen = self.frame_settings[tick.index]
        return chosen, chosen, chosen

    # expected output of one tick, updating the state
    def expected(self, state, tick, start, units=(0, 1), settings=None):
        if settings is None:
            settings = self.stage_settings(tick)
        if tick.synthetic:
            raw = np.zeros((CHANNELS, CHIRP_SAMPLES), dtype=np.int64)
        else:
            raw = self.run.stream.window(start)
            if raw is None:
                return None
            for side in range(2):
                if not tick.present[side]:
                    raw[4 * side:4 * side + 4] = 0
        flagged = []
        for channel in range(CHANNELS):
            side = channel // 4
            flagged.append(not tick.present[side] or tick.disturbed[side])
        # a side that was flagged passed through a capture reset before it returned
        for side in range(2):
            if not tick.present[side] or tick.disturbed[side]:
                for channel in range(4 * side, 4 * side + 4):
                    state.detectors[channel].reset(capture=True)
        outputs = [None] * CHANNELS
        for unit in units:
            result = run_unit(state, unit, raw, flagged, *settings, cycles=self.repair_cycles(tick))
            for lane in range(4):
                outputs[4 * unit + lane] = result[lane]
        return outputs, settings

    def repair_cycles(self, tick):
        """Proc cycles between the two ticks after a chirp's own, in which its engine repairs it."""
        if tick.index + 2 >= len(self.run.ticks):
            return None
        start, end = self.run.ticks[tick.index + 1], self.run.ticks[tick.index + 2]
        if start.epoch != tick.epoch or end.epoch != tick.epoch:
            return None
        return round((end.time - start.time) / self.proc_period_ps)

    # two-pulse canceller
    def canceller_setup(self):
        """Enable of every chirp, the chirps each FFT unit dropped, and the reference of every drained chirp.

        The enable is FFT_CONFIG bit 4 of the set taken at the first tick of the frame, cleared by a proc
        reset until the next chirp 0. A unit drains every active chirp but those it drops on an overrun, so
        a row that mem drops still becomes the reference. The rule needs only the tick records and the
        overruns, so it does not depend on the sample-index offset.
        """
        report = self.report
        enable = False
        epoch = None
        for tick in self.run.ticks:
            if tick.epoch != epoch:
                enable = False
                epoch = tick.epoch
            if tick.chirp == 0:
                enable = registers.canceller_enable(self.timeline.proc_values(tick.time))
            self.enables[tick.index] = enable

        if not any(self.enables.values()):
            return
        name = "every FFT overrun drops an active chirp"
        report.declare(name)
        for time, unit in self.run.overruns:
            before = [tick for tick in self.run.ticks if tick.time < time]
            if not before or time - before[-1].time > OVERRUN_DELAY_PS + PERIOD_PS // 50:
                report.problem(name, f"overrun of unit {unit} at {time} ps is not {OVERRUN_DELAY_PS} ps after a tick")
                continue
            position = before[-1].index - FFT_TICK_LAG
            tick = self.run.ticks[position] if position >= 0 else None
            if tick is None or not tick.active or tick.epoch != before[-1].epoch:
                report.problem(name, f"overrun of unit {unit} at {time} ps drops no active chirp")
                continue
            self.dropped.add((tick.index, unit))
        if self.run.overruns:
            report.note(name, f"{len(self.run.overruns)} overruns")

        last = {}
        epoch = None
        for tick in self.run.ticks:
            if tick.epoch != epoch:
                last = {}
                epoch = tick.epoch
            if not tick.active:
                continue
            for unit in range(2):
                if (tick.index, unit) in self.dropped:
                    continue
                previous = last.get(unit)
                found = previous is not None and canceller.has_reference(
                    unit, canceller.record_of(unit, previous.frame, previous.chirp, self.row_flags(previous, unit)),
                    tick.frame, tick.chirp, self.row_flags(tick, unit))
                self.reference_of[(tick.index, unit)] = previous.index if found else None
                last[unit] = tick

        dropped_name = "no packet of a chirp that its FFT unit dropped"
        report.declare(dropped_name)
        for tick_index, unit in sorted(self.dropped):
            tick = self.run.ticks[tick_index]
            sent = [channel for channel in tick.packets if channel // 4 == unit]
            if sent:
                report.problem(dropped_name, f"frame {tick.frame} chirp {tick.chirp}: channels {sent} sent")

    def row_flags(self, tick, unit):
        """Capture flags of a chirp's rows as the FFT unit writes them.

        The detector merges the lost bits of a fault inside the window, and a handover inside the window,
        into the record after the tick, so the flags are taken from a packet of the chirp. A chirp that sent
        no packet gets the flags of its tick record and those that the capture section requires.
        """
        sent = [p for channel, p in sorted(tick.packets.items()) if channel // 4 == unit] or list(tick.packets.values())
        if sent:
            return sent[0].flags & metadata.CAPTURE_FLAGS
        required, _ = self.capture_flags(tick)
        return (tick.flags | required) & metadata.CAPTURE_FLAGS

    def apply_canceller(self, tick, outputs):
        """Cancelled bins and fields of every channel from the model's uncancelled bins, per the rule."""
        enable = self.enables[tick.index]
        for unit in range(2):
            if (tick.index, unit) in self.dropped:
                continue
            reference = self.reference_of.get((tick.index, unit))
            side_trusted = tick.synthetic or (tick.present[unit] and not tick.disturbed[unit])
            for lane in range(4):
                channel = 4 * unit + lane
                out = outputs[channel]
                if out is None:
                    continue
                status = out["status"]
                self.uncancelled[(tick.index, channel)] = {
                    "bins": out["bins"] if side_trusted else None,
                    "zero_filled": bool(status.get("zero_filled", False)), "deadline_hit": False}
                out["canceller"] = (enable, reference)
                out["word6"] = 0
                if not enable:
                    continue
                if reference is None:
                    out["bins"] = np.zeros((BINS, 2), dtype=np.int64)
                    continue
                previous = self.uncancelled.get((reference, channel))
                out["reference_chirp"] = self.run.ticks[reference].chirp
                if previous is None or previous["bins"] is None:
                    out["bins"] = None
                else:
                    out["bins"] = cancelled_bins(out["bins"], previous["bins"])
                record = canceller.Record(True, 0, self.run.ticks[reference].chirp,
                                          previous["zero_filled"] if previous else False,
                                          previous["deadline_hit"] if previous else False)
                out["word6"] = canceller.word6_of(True, False, record)

    def canceller_summary(self):
        if not any(self.enables.values()):
            return
        report = self.report
        report.declare(CANCELLER_FLAGS)
        outcomes = defaultdict(int)
        for tick in self.run.ticks:
            for channel, packet in tick.packets.items():
                outcomes[(packet.flags >> 12) & 3] += 1
        report.note(CANCELLER_FLAGS, f"{outcomes[1]} packets cancelled, {outcomes[3]} without a reference, "
                                     f"{outcomes[0]} with the canceller off, {self.cancelled_compared} cancelled "
                                     f"packets compared bin for bin")

    def comparable_units(self, tick):
        return [side for side in range(2) if tick.present[side] and not tick.disturbed[side]
                and all(4 * side + lane in tick.packets for lane in range(4))]

    @staticmethod
    def unit_matches(outputs, tick, unit):
        return all(np.array_equal(outputs[4 * unit + lane]["bins"], tick.packets[4 * unit + lane].bins)
                   for lane in range(4))

    # sample-index offset search for the first tick of a segment
    def find_offset(self, state, segment, previous):
        report = self.report
        probe = None
        for position, tick in enumerate(segment):
            # a cancelled probe needs its reference chirp inside the trial, and a probe without one is all zero
            earlier = {other.index for other in segment[:position]}
            units = [unit for unit in self.comparable_units(tick) if not self.enables.get(tick.index)
                     or self.reference_of.get((tick.index, unit)) in earlier]
            if units:
                probe = (position, units[0])
                break
        if probe is None:
            return None
        position, unit = probe
        probe_tick = segment[position]
        centre = probe_tick.encode - 14
        candidates = []
        if previous is not None:
            candidates.append(previous)
        candidates += [probe_tick.sample_index - a for a in range(centre - 100, centre + 20)
                       if probe_tick.sample_index - a != previous]
        matches = []
        uncancelled_matches = []
        for offset in candidates:
            trial = state.clone()
            good = True
            trial_outputs = {}
            for tick in segment[:position + 1]:
                start = tick.sample_index - offset
                for side in range(2):
                    tick.disturbed[side] = tick.present[side] and self.is_disturbed(side, start)
                if tick is probe_tick and tick.disturbed[unit]:
                    good = False
                    break
                result = self.expected(trial, tick, start, units=(unit,) if tick is probe_tick else (0, 1))
                if result is None:
                    good = False
                    break
                trial_outputs[tick.index] = result[0]
            if good and self.enables.get(probe_tick.index):
                if self.unit_matches(result[0], probe_tick, unit):
                    uncancelled_matches.append(offset)
                reference = trial_outputs[self.reference_of[(probe_tick.index, unit)]]
                probe_outputs = list(result[0])
                for lane in range(4):
                    channel = 4 * unit + lane
                    probe_outputs[channel] = {"bins": cancelled_bins(result[0][channel]["bins"],
                                                                     reference[channel]["bins"])}
                result = (probe_outputs,) + tuple(result[1:])
            if good and self.unit_matches(result[0], probe_tick, unit):
                matches.append(offset)
                if offset == previous:
                    break
        if previous is not None and matches and matches[0] == previous:
            return previous
        if not matches and uncancelled_matches:
            # the search goes on with the uncancelled bins so that the other checks still run
            report.problem("cancelled bins where the canceller is enabled",
                           f"frame {probe_tick.frame} chirp {probe_tick.chirp} unit {unit} matches the model only "
                           f"without the canceller, at offsets {uncancelled_matches[:4]}")
            matches = uncancelled_matches
        if len(matches) != 1:
            report.problem("sample-index offset found by exact match",
                           f"frame {probe_tick.frame} chirp {probe_tick.chirp}: {len(matches)} offsets "
                           f"match bit for bit ({matches[:4]})")
            return matches[0] if matches else None
        return matches[0]

    def segments(self):
        """Runs of active ticks that share one sample-index offset."""
        segments = []
        current = []
        epoch = None
        for tick in self.run.ticks:
            if not tick.active:
                continue
            starts = (tick.epoch != epoch or (tick.flags >> metadata.FLAG_TIMEBASE_STEP) & 1
                      or (current and current[-1].synthetic and not tick.synthetic))
            if starts and current:
                segments.append(current)
                current = []
            epoch = tick.epoch
            current.append(tick)
        if current:
            segments.append(current)
        return segments

    # main pass
    def process(self):
        report = self.report
        state = None
        epoch = None
        previous_offset = None
        previous_real = None
        for segment in self.segments():
            if segment[0].epoch != epoch:
                state = ModelState()
                epoch = segment[0].epoch
                previous_real = None
            offset = None
            real = [t for t in segment if not t.synthetic]
            if real:
                offset = self.find_offset(state, real, previous_offset)
                if offset is None:
                    report.problem("sample-index offset found by exact match",
                                   f"no offset for the segment from frame {real[0].frame} chirp {real[0].chirp}")
                else:
                    self.k_values.append((segment[0], offset, previous_real))
                    previous_offset = offset
            for tick in segment:
                tick.segment = offset
                if tick.synthetic:
                    tick.start = None
                    tick.disturbed = [False, False]
                elif offset is None:
                    continue
                else:
                    tick.start = tick.sample_index - offset
                    for side in range(2):
                        tick.disturbed[side] = tick.present[side] and self.is_disturbed(side, tick.start)
                result = self.expected(state, tick, tick.start)
                if result is None:
                    if tick.packets:
                        report.problem("ADC stream covers every window", f"frame {tick.frame} chirp {tick.chirp}")
                    continue
                outputs, settings = result
                tick.settings = settings
                self.apply_canceller(tick, outputs)
                self.compare(tick, outputs, settings)
                if not tick.synthetic:
                    previous_real = tick

    def previous_tick(self, tick):
        if tick.index == 0:
            return None
        previous = self.run.ticks[tick.index - 1]
        return previous if previous.epoch == tick.epoch else None

    def next_tick(self, tick):
        if tick.index + 1 >= len(self.run.ticks):
            return None
        following = self.run.ticks[tick.index + 1]
        return following if following.epoch == tick.epoch else None

    def restarted(self, tick):
        """The chirp's window started again within its own period, so only the later window is sent."""
        following = self.next_tick(tick)
        return (following is not None and following.chirp == tick.chirp
                and (following.sample_index - tick.sample_index) & 0xFFFF_FFFF < 1000)

    def sent_once(self):
        """A chirp leaves once, frames leave whole in number order, and every sent frame has its chirp 0.

        The reader sends a buffer in chirp and channel order, so a frame number opened a second time shows
        as a chirp that goes back. Only a proc reset restarts the numbers, which the epochs keep apart.
        """
        report = self.report
        once_name = "every chirp sent once, with the later window where its window started twice"
        order_name = "packets leave in frame, chirp and channel order, so no frame number opens twice"
        first_name = "every sent frame carries its chirp 0"
        for name in (once_name, order_name, first_name):
            report.declare(name)

        sent = defaultdict(list)
        for tick in self.run.ticks:
            for channel, packet in tick.packets.items():
                sent[(tick.epoch, tick.frame, tick.chirp, channel)].append(tick)
            if tick.packets and self.restarted(tick):
                following = self.next_tick(tick)
                report.problem(once_name, f"frame {tick.frame} chirp {tick.chirp} sent from its cut window at index "
                                          f"{tick.sample_index}, which started again at index {following.sample_index}")
        for (epoch, frame, chirp, channel), ticks in sorted(sent.items()):
            if len(ticks) > 1:
                report.problem(once_name, f"frame {frame} chirp {chirp} channel {channel} (epoch {epoch}) sent "
                                          f"{len(ticks)} times, from windows at index "
                                          f"{', '.join(str(t.sample_index) for t in ticks)}")

        last = {}
        for packet in sorted(self.run.packets, key=lambda p: p.time):
            if packet.tick is None:
                continue
            key = (packet.frame, packet.chirp, packet.channel)
            previous = last.get(packet.tick.epoch)
            if previous is not None and key <= previous[0]:
                report.problem(order_name, f"frame {packet.frame} chirp {packet.chirp} channel {packet.channel} at "
                                           f"{packet.time} ps follows frame {previous[0][0]} chirp {previous[0][1]} "
                                           f"channel {previous[0][2]} at {previous[1]} ps")
            last[packet.tick.epoch] = (key, packet.time)

        frames = defaultdict(list)
        for packet in self.run.packets:
            if packet.tick is not None:
                frames[(packet.tick.epoch, packet.frame)].append(packet)
        for (epoch, frame), packets in sorted(frames.items()):
            first = min(packets, key=lambda p: (p.chirp, p.time))
            if first.chirp != 0 and not self.excused(first.tick, ("proc", "mem", "tx")):
                report.problem(first_name, f"frame {frame} (epoch {epoch}) sent from chirp {first.chirp} on, "
                                           f"without chirp 0")
        report.note(first_name, f"{len(frames)} frames sent")

    def fault_times(self, side, low, high):
        return [time for time, _, opcode, arguments in self.run.events
                if opcode in ("dco", "dco_drop", "slip", "skew") and arguments and int(arguments[0]) == side
                and low < time <= high]

    def capture_flags(self, tick):
        """Required and allowed capture flags of a tick record.

        The lost bits describe the chirp's own samples: a side absent at the tick or met by a fault
        inside the window is lost, and a side that joined before the window is not. The other
        capture bits carry every event since the previous tick. A fault shortly before the tick or
        after the window may be detected late and then shows here as well.
        """
        previous = self.previous_tick(tick)
        since = previous.time if previous is not None else -1
        window_end = tick.time + WINDOW_PS
        following = self.next_tick(tick)
        required = 0
        allowed = 0
        for s in range(2):
            absent = not tick.present[s]
            inside = self.fault_times(s, tick.time, window_end)
            before = self.fault_times(s, since, tick.time)
            late = self.fault_times(s, since - DETECTION_PS, since) + \
                self.fault_times(s, tick.time - DETECTION_PS, tick.time) + \
                self.fault_times(s, window_end, window_end + WINDOW_TAIL_PS)
            lost_bit = 1 << (metadata.FLAG_LEFT_LOST + s)
            misaligned_bit = 1 << (metadata.FLAG_LEFT_MISALIGNED + s)
            if absent or inside:
                required |= lost_bit
            if absent or inside or late:
                allowed |= lost_bit | misaligned_bit
            if before:
                allowed |= misaligned_bit
        synthetic_since = tick.synthetic or (previous is not None and previous.synthetic)
        if synthetic_since:
            required |= 1 << metadata.FLAG_NO_SIDE
        if following is not None and following.synthetic:
            allowed |= 1 << metadata.FLAG_NO_SIDE
        if (following is not None and not following.synthetic and not tick.synthetic
                and (following.side_status & 4) != (tick.side_status & 4)):
            allowed |= 1 << metadata.FLAG_MASTER_HANDOVER
        if previous is not None and previous.synthetic and not tick.synthetic:
            required |= 1 << metadata.FLAG_TIMEBASE_STEP
        if (previous is not None and not previous.synthetic and not tick.synthetic
                and (previous.side_status & 4) != (tick.side_status & 4)):
            required |= 1 << metadata.FLAG_MASTER_HANDOVER
        return required, allowed | required

    def compare(self, tick, outputs, settings):
        report = self.report
        bins_name = "bins of every packet bit-exact to the model"
        meta_name = "metadata of every packet matches the model and the tick"
        flag_name = "flags follow the specification"
        report.declare(bins_name)
        report.declare(meta_name)
        report.declare(flag_name)
        where = f"frame {tick.frame} chirp {tick.chirp}"
        _, repair_settings, fft_settings = settings

        self.row_counts[tick.index] = [None if tick.disturbed[channel // 4] or outputs[channel] is None
                                       else outputs[channel]["counts"] for channel in range(CHANNELS)]
        masked = [outputs[channel]["counts"][2] for channel in tick.packets
                  if not tick.disturbed[channel // 4] and outputs[channel] is not None]
        if any(masked):
            report.note(DEADLINE_NAME, f"{where}: {sum(masked)} spans masked in {sum(1 for m in masked if m)} rows")
        required, allowed = self.capture_flags(tick)
        dropped_allowed = self.excused(tick, ("proc", "mem", "tx"), frames=3) or any(
            start <= tick.time for domain in ("mem", "tx") for start, _ in self.mid[domain])
        for channel, packet in sorted(tick.packets.items()):
            side = channel // 4
            out = outputs[channel]
            disturbed = tick.disturbed[side]

            if self.corrupt and not self.corrupted and not disturbed and not tick.synthetic:
                self.corrupted = True
                packet.bins = packet.bins.copy()
                packet.bins[100, 0] ^= 1
            enable, reference = out.get("canceller", (False, None))
            self.expected_payloads[id(packet)] = expected_payload(packet, out, enable, reference, disturbed)
            if disturbed:
                self.skipped_disturbed += 1
            elif out["bins"] is None:
                report.problem("reference of every cancelled chirp known to the model",
                               f"{where} channel {channel}: reference chirp {out['reference_chirp']} has no "
                               f"trusted model bins")
            else:
                if enable and reference is not None:
                    self.cancelled_compared += 1
                self.compared += 1
                if not np.array_equal(out["bins"], packet.bins):
                    wrong = int(np.count_nonzero((out["bins"] != packet.bins).any(axis=1)))
                    first = int(np.argmax((out["bins"] != packet.bins).any(axis=1)))
                    report.problem(bins_name, f"{where} channel {channel}: {wrong} of {BINS} bins differ, "
                                              f"first bin {first} is {tuple(int(v) for v in packet.bins[first])}, model "
                                              f"{tuple(int(v) for v in out['bins'][first])}")

            # header against the tick record and the model
            status = out["status"]
            fields = [
                ("side status", packet.side_status, tick.side_status & 0x07),
                ("frames dropped", packet.frames_dropped, packet.frames_dropped if dropped_allowed else 0),
                ("model order", (packet.words[4] >> 8) & 0xFF, fft_settings.order & 0x1F),
                ("context length", packet.words[4] & 0xFF, fft_settings.context_length & 0x7F),
                ("detector mode", (packet.words[5] >> 8) & 0xFF, fft_settings.detect_mode & 0x3),
                ("notch bins", packet.words[5] & 0xFF, fft_settings.notch_bins & 0xF),
                ("bytes 24 to 31", (packet.words[6], packet.words[7]), (out.get("word6", 0), 0)),
            ]
            if not disturbed:
                fields += [
                    ("burst count", packet.burst_count, len(out["spans"])),
                    ("repaired samples", packet.repaired, status.get("repaired_samples", 0)),
                    ("zero-filled samples", packet.zero_filled, status.get("zero_filled_samples", 0)),
                    ("repair cycles", packet.words[5] >> 16,
                     status.get("cost_cycles", 0) if repair_settings.repair_enable else 0),
                ]
            for label, seen, wanted in fields:
                if seen != wanted:
                    report.problem(meta_name, f"{where} channel {channel}: {label} {seen}, expected {wanted}")

            flags = packet.flags
            capture = flags & metadata.CAPTURE_FLAGS
            if capture & required != required:
                report.problem(flag_name, f"{where} channel {channel}: capture flags {capture:03x}, "
                                          f"bits {required & ~capture:03x} missing")
            if capture & ~allowed:
                report.problem(flag_name, f"{where} channel {channel}: capture flags {capture:03x}, "
                                          f"bits {capture & ~allowed:03x} without a cause")
            expected_fixed = {metadata.FLAG_DEADLINE_HIT: False}
            if not disturbed:
                expected_fixed[metadata.FLAG_DEADLINE_HIT] = bool(out["counts"][2])
                expected_fixed[metadata.FLAG_SPAN_ZERO_FILLED] = bool(status.get("zero_filled", False))
                if out["undecided"]:
                    report.problem(DEADLINE_NAME, f"{where} channel {channel}: a span ends within "
                                                  f"{DEADLINE_DOUBT_CYCLES} cycles of the tick that ends its repair")
                expected_fixed[metadata.FLAG_SPAN_OVERFLOW] = bool(out["info"]["overflow"])
            for bit, wanted in expected_fixed.items():
                if bool((flags >> bit) & 1) != wanted:
                    report.problem(flag_name, f"{where} channel {channel}: flag bit {bit} is "
                                              f"{(flags >> bit) & 1}, expected {int(wanted)}")
            if not enable and flags >> 12:
                report.problem(flag_name, f"{where} channel {channel}: reserved flag bits {flags >> 12:x} set")
            if enable:
                wanted = 1 | int(reference is None) << 1
                report.declare(CANCELLER_FLAGS)
                if flags >> 12 != wanted:
                    report.problem(CANCELLER_FLAGS, f"{where} channel {channel}: flag bits 15 to 12 are "
                                                    f"{flags >> 12:x}, expected {wanted:x} (reference "
                                                    f"{'none' if reference is None else self.run.ticks[reference].chirp})")
            if (flags >> metadata.FLAG_ROW_LOST) & 1 and not self.excused(tick, ("proc", "mem")):
                report.problem(flag_name, f"{where} channel {channel}: row-lost flag outside any reset")
            if (flags >> metadata.FLAG_FRAME_DROPPED) & 1 and not self.excused(tick, ("proc", "mem", "tx"),
                                                                              frames=3):
                report.problem(flag_name, f"{where} channel {channel}: frame-dropped flag with no reset before")

    def stream_restart(self, after):
        """End of the first write that sets CONTROL.stream after a time, or the end of the run."""
        for time, _, opcode, arguments in self.run.events:
            if (opcode == "write" and time > after and int(arguments[0]) == registers.ADDRESS["CONTROL"]
                    and int(arguments[1]) & 2):
                return time + SPI_FRAME_PS + COPY_SETTLE_PS
        return self.run.end_time

    def excused(self, tick, domains, frames=2):
        """A chirp near a reset of one of the domains, where the reset tables let rows go.

        A proc reset also sends the reset value of CONTROL to the tx copy, so the stream stops
        until the MCU sets CONTROL.stream again. The frame buffer then ends the readout under way
        and skips the frames that open meanwhile.
        """
        reach = frames * self.frame_ps + 3 * PERIOD_PS
        for domain in domains:
            for start, end in self.mid[domain]:
                if start - reach <= tick.time <= end + PERIOD_PS:
                    return True
                if domain == "proc" and tick.time >= start and self.frame_opens(tick) < self.stream_restart(end):
                    return True
        return False

    def frame_opens(self, tick):
        """When the first row of the tick's frame reaches the frame buffer, two periods after its first tick."""
        first = min(t.time for t in self.run.ticks if t.epoch == tick.epoch and t.frame == tick.frame)
        return first + 2 * PERIOD_PS + 40_000_000

    def crossing_cut(self, tick):
        """Rows of this chirp were crossing from proc to mem when proc was reset."""
        return any(start - 3 * PERIOD_PS <= tick.time <= end + PERIOD_PS for start, end in self.mid["proc"])

    # completeness (R3, R4)
    def completeness(self):
        report = self.report
        name = "every due chirp arrives with all eight channels (R3)"
        report.declare(name)
        # Frames leave in order, so a frame is due once a later frame has begun to arrive.
        arrived = sorted({(p.tick.epoch, p.tick.frame) for p in self.run.packets if p.tick is not None})
        drained = bool(self.run.scenario.get("drain_last_frame"))

        def is_due(tick):
            if tick.epoch == 0 and self.frame_opens(tick) < self.storing_from:
                return False
            later = [key for key in arrived if key > (tick.epoch, tick.frame)]
            return bool(later) or (drained and arrived and (tick.epoch, tick.frame) == arrived[-1])

        excused_rows = 0
        due = 0
        for tick in self.run.ticks:
            if not tick.active or not is_due(tick):
                continue
            # a window restarted by a FIRST_SAMPLE change keeps its chirp number, and only the later one is sent
            if self.restarted(tick):
                continue
            due += 1
            missing = sorted(set(range(CHANNELS)) - set(tick.packets))
            if not missing:
                continue
            if self.excused(tick, ("proc", "mem", "tx")):
                excused_rows += len(missing)
                if len(missing) < CHANNELS and self.crossing_cut(tick):
                    for channel, packet in tick.packets.items():
                        if not (packet.flags >> metadata.FLAG_ROW_LOST) & 1:
                            report.problem("remaining rows of a chirp that lost a row carry the row-lost flag",
                                           f"frame {tick.frame} chirp {tick.chirp} channel {channel}")
                continue
            report.problem(name, f"frame {tick.frame} chirp {tick.chirp} (epoch {tick.epoch}, tick at "
                                 f"{tick.time} ps) lacks channels {missing}")
        report.note(name, f"{due} due chirps, {excused_rows} rows excused by resets")
        report.expect("packets received", len(self.run.packets) > 0, "no UDP packet at all")
        report.note("packets received", f"{len(self.run.packets)} UDP packets, {self.compared} compared, "
                                        f"{self.skipped_disturbed} of faulted sides not compared")

        # one reader owns a full buffer until its last packet is sent, so frames leave whole and in order
        order_name = "frames leave one at a time and in order"
        report.declare(order_name)
        finished = set()
        current = None
        for packet in sorted(self.run.packets, key=lambda p: p.time):
            if packet.tick is None:
                continue
            key = (packet.tick.epoch, packet.frame)
            if key != current:
                if key in finished:
                    report.problem(order_name, f"frame {packet.frame} of epoch {key[0]} resumes at {packet.time} ps "
                                               f"after another frame")
                if current is not None:
                    finished.add(current)
                current = key

        # the first frame after each reset: chirp 0 to the last active chirp of every epoch's frames
        first_name = "first frame of every epoch complete (R3)"
        report.declare(first_name)
        frames = defaultdict(lambda: defaultdict(set))
        for tick in self.run.ticks:
            if tick.active and is_due(tick):
                frames[tick.epoch][tick.frame].add(tick.chirp)
        for epoch, by_frame in frames.items():
            first = min(by_frame)
            chirps = [t for t in self.run.ticks if t.active and t.epoch == epoch and t.frame == first]
            opened = [tick.frame for tick in self.run.ticks
                      if tick.epoch == 0 and tick.active and self.frame_opens(tick) >= self.storing_from]
            if epoch == 0 and opened and first != min(opened):
                report.problem(first_name, f"first frame stored after power-up is {first}, not {min(opened)}")
            for tick in chirps:
                if len(tick.packets) != CHANNELS and not self.excused(tick, ("proc", "mem", "tx")):
                    report.problem(first_name, f"epoch {epoch} frame {first} chirp {tick.chirp} incomplete")
            # the active count may change during the first frame, while the MCU programs it
            if sorted(by_frame[first]) != list(range(len(by_frame[first]))):
                report.problem(first_name, f"epoch {epoch} frame {first} ticked chirps {sorted(by_frame[first])}")

    def settings_per_frame(self):
        """Order, context, mode and notch in the headers form one set per frame, since the image takes
        the settings with the first chirp of a frame and carries them with each chirp."""
        report = self.report
        name = "every chirp of a frame carries one settings set"
        report.declare(name)
        sets = defaultdict(set)
        for packet in self.run.packets:
            if packet.tick is not None:
                sets[(packet.tick.epoch, packet.frame)].add((packet.words[4] & 0xFFFF, packet.words[5] & 0xFFFF))
        for (epoch, frame), found in sorted(sets.items()):
            if len(found) > 1:
                report.problem(name, f"frame {frame} of epoch {epoch} carries {len(found)} sets: "
                                     f"{sorted(f'{a:04x} {b:04x}' for a, b in found)}")
        self.distinct_sets = len({value for found in sets.values() for value in found})
        report.note(name, f"{len(sets)} frames, {self.distinct_sets} distinct sets")

    def readout_follows_frame(self):
        """A frame is read out once its last chirp is over, not when the next frame begins.

        Rows of the last active chirp reach mem about 140 us after its tick and take 25 us, the
        writer closes a frame at the latest 82 us after its last row, and readout then starts
        within 10 us. Seven chirp periods leave 93 us for link pauses and packet pacing. A frame
        waits also for the readout of the one before it, and the time that mem spends in reset or
        the link down is not counted. A proc reset stops the stream, so a frame across one is not
        judged.
        """
        report = self.report
        name = "every frame is read out within 7 chirp periods of its last chirp or of the frame before"
        report.declare(name)
        pauses = list(self.mid["mem"])
        down = None
        for time, _, opcode, arguments in self.run.events:
            if opcode == "link" and arguments and arguments[0] == "0" and down is None:
                down = time
            elif opcode == "link" and arguments and arguments[0] != "0" and down is not None:
                pauses.append((down, time))
                down = None
        if down is not None:
            pauses.append((down, self.run.end_time))
        sent = defaultdict(list)
        for packet in self.run.packets:
            if packet.tick is not None:
                sent[(packet.tick.epoch, packet.tick.frame)].append(packet.time)
        previous_end = 0
        waits = []
        for key in sorted(sent, key=lambda k: min(sent[k])):
            first = min(sent[key])
            last_tick = max(t.time for t in self.run.ticks if t.active and (t.epoch, t.frame) == key)
            start = max(last_tick, previous_end)
            previous_end = max(sent[key])
            if any(low <= first and high >= start for low, high in self.mid["proc"]):
                continue
            wait = first - start - sum(max(0, min(high, first) - max(low, start)) for low, high in pauses)
            waits.append(wait)
            if wait > 7 * PERIOD_PS:
                report.problem(name, f"frame {key[1]} (epoch {key[0]}) starts {wait / 1e6:.0f} us after its "
                                     f"last chirp at {last_tick} ps or the frame before")
        report.expect(name, bool(waits), "no frame to judge")
        if waits:
            report.note(name, f"{len(waits)} frames, longest wait {max(waits) / 1e6:.0f} us")

    def damage_reported(self):
        """A fault inside a window is flagged on that chirp, one near the window's end possibly on the next."""
        report = self.report
        name = "every chirp damaged by a side fault is flagged in a packet (requirement 2)"
        report.declare(name)
        for tick in self.run.ticks:
            if not tick.active or not tick.packets:
                continue
            for s in range(2):
                if not (tick.present[s] and tick.disturbed[s]):
                    continue
                bits = (1 << (metadata.FLAG_LEFT_LOST + s)) | (1 << (metadata.FLAG_LEFT_MISALIGNED + s))
                if any(p.flags & bits for p in tick.packets.values()):
                    continue
                inside = self.fault_times(s, tick.time + FAULT_MARGIN * SAMPLE_PS,
                                          tick.time + WINDOW_PS - FAULT_MARGIN * SAMPLE_PS)
                if inside:
                    report.problem(name, f"frame {tick.frame} chirp {tick.chirp}: {SIDE_NAMES[s]} side fault inside "
                                         f"the window at {inside[0]} ps, not flagged on this chirp")
                    continue
                following = self.run.ticks[tick.index + 1] if tick.index + 1 < len(self.run.ticks) else None
                if following is not None and following.epoch == tick.epoch and following.active:
                    if any(p.flags & bits for p in following.packets.values()) or not following.packets:
                        continue
                    report.problem(name, f"frame {tick.frame} chirp {tick.chirp}: {SIDE_NAMES[s]} side damaged, "
                                         f"neither this chirp nor the next is flagged")
                else:
                    report.problem(name, f"frame {tick.frame} chirp {tick.chirp}: {SIDE_NAMES[s]} side damaged in "
                                         f"the window, and the flag falls on the next tick, which is idle and "
                                         f"never sent")

    # R1
    def fixed_latency(self):
        report = self.report
        # The sample index counts slots since the proc reset, synthetic slots included, so it may
        # take a new offset in a new epoch and after a flagged rejoin, and nowhere else.
        k_name = "sample-index offset fixed between proc resets and flagged rejoins (R1)"
        report.declare(k_name)
        if self.k_values:
            reference = None
            epoch = None
            for tick, offset, previous_real in self.k_values:
                if tick.epoch != epoch:
                    if epoch is not None:
                        report.note(k_name, f"offset {offset} after proc reset {tick.epoch}")
                    epoch = tick.epoch
                    reference = offset
                    continue
                if offset == reference:
                    continue
                if (tick.flags >> metadata.FLAG_TIMEBASE_STEP) & 1:
                    report.note(k_name, f"offset {offset} after the flagged rejoin at frame {tick.frame}")
                else:
                    report.problem(k_name, f"offset {offset} from frame {tick.frame} chirp {tick.chirp}, "
                                           f"was {reference}")
                reference = offset
            report.note(k_name, f"offsets {sorted(set(k for _, k, _ in self.k_values))}")
        else:
            report.problem(k_name, "no offset found")

        trigger_name = "window starts a fixed number of samples after the chirp trigger (R1)"
        report.declare(trigger_name)
        latency_name = "tick latency after the first sample fixed within synchronizer jitter (R1)"
        report.declare(latency_name)
        triggers = sorted(e for _, e in self.run.triggers)
        # the pins are gated by CONTROL.acquire from a frame start on, so a frame that opens while
        # the MCU programs the image has ticks but no pulses
        first_frame = min([time for time, _ in self.run.frame_pulses], default=self.run.end_time)
        # The window follows the FIRST_SAMPLE that the capture took at the frame pulse. With 0, the
        # window of chirp 0 starts 10 samples before its pulse.
        pulses = sorted(self.run.frame_pulses, key=lambda pulse: pulse[1])
        offsets = []
        latencies = []
        for tick in self.run.ticks:
            if not tick.active or tick.synthetic or tick.start is None or tick.time < first_frame:
                continue
            pulse = [time for time, e in pulses if e <= tick.start + 100]
            mark = self.timeline.proc_values(pulse[-1]).get("FIRST_SAMPLE", 64) if pulse else 64
            before = [e for e in triggers if tick.start - mark - 500 < e <= tick.start - mark + 500]
            if not before:
                report.problem(trigger_name, f"no chirp trigger before the window of frame {tick.frame} "
                                             f"chirp {tick.chirp}")
                continue
            offsets.append((tick.start - mark - before[-1], tick))
            period = SAMPLE_PS / (1.0 + tick.ppm * 1.0e-6)
            first_sample = tick.encode_time - (tick.encode - tick.start) * period
            latencies.append((tick.time - first_sample, tick))
        if offsets:
            values = [o for o, _ in offsets]
            if max(values) - min(values) > 1:
                report.problem(trigger_name, f"offsets from {min(values)} to {max(values)} samples")
            report.note(trigger_name, f"{min(values)} to {max(values)} samples over {len(values)} chirps")
        if latencies:
            values = [v for v, _ in latencies]
            spread = max(values) - min(values)
            if spread > LATENCY_SPREAD_PS:
                worst = max(latencies, key=lambda item: abs(item[0] - np.median(values)))[1]
                report.problem(latency_name, f"latency from {min(values) / 1000:.1f} to {max(values) / 1000:.1f} ns, "
                                             f"furthest at frame {worst.frame} chirp {worst.chirp} epoch {worst.epoch}")
            report.note(latency_name, f"{min(values) / 1000:.1f} to {max(values) / 1000:.1f} ns")

    # chirp trigger and frame pulse
    def pin_pulses(self):
        """Both pins carry pulses of 20 samples, so no pulse may outlast PULSE_LIMIT_PS, whatever becomes of
        the side that raised it. A pin still high at the end of the run is measured to the end."""
        report = self.report
        name = f"no chirp_trigger or frame_pulse pulse longer than {PULSE_LIMIT_PS / 1e6:g} us"
        report.declare(name)
        longest = {}
        for pin, rises in (("trigger", self.run.triggers), ("frame", self.run.frame_pulses)):
            starts = sorted(time for time, _ in rises)
            falls = sorted(self.run.pin_falls[pin])
            if starts and not falls:
                report.problem(name, f"{len(starts)} {PIN_NAMES[pin]} rises and no falling edge logged")
                continue
            widths = []
            for position, start in enumerate(starts):
                following = starts[position + 1] if position + 1 < len(starts) else None
                ends = [f for f in falls if f > start and (following is None or f <= following)]
                if not ends and following is not None:
                    report.problem(name, f"{PIN_NAMES[pin]} rose at {start} ps and again at {following} ps "
                                         f"without a falling edge logged")
                    continue
                end = ends[0] if ends else self.run.end_time
                widths.append(end - start)
                if end - start > PULSE_LIMIT_PS:
                    report.problem(name, f"{PIN_NAMES[pin]} high from {start} ps for {(end - start) / 1e6:.3f} us"
                                         + ("" if ends else ", still high at the end of the run"))
            longest[pin] = max(widths, default=None)
            report.note(name, f"{len(starts)} {PIN_NAMES[pin]} pulses"
                              + (f", longest {longest[pin] / 1e6:.3f} us" if widths else ""))
        if not self.run.triggers:
            report.problem(name, "no chirp_trigger pulse at all")

    def frame_mark(self, tick):
        """FIRST_SAMPLE that the capture took at the frame pulse of the tick's frame."""
        first = min((t for t in self.run.ticks if t.epoch == tick.epoch and t.frame == tick.frame),
                    key=lambda t: t.time)
        pulses = [time for time, _ in self.run.frame_pulses if time <= first.time]
        moment = pulses[-1] if pulses else first.time
        return self.timeline.proc_values(moment).get("FIRST_SAMPLE", 64)

    def pins_every_chirp(self, name, after):
        """One chirp_trigger rise for every active chirp with samples after the mark, and one frame_pulse rise
        for every such chirp 0, about FIRST_SAMPLE samples before the chirp's tick."""
        report = self.report
        triggers = sorted(time for time, _ in self.run.triggers)
        frames = sorted(time for time, _ in self.run.frame_pulses)
        judged = 0
        for tick in self.run.ticks:
            if not tick.active or tick.synthetic or tick.time <= after:
                continue
            following = self.next_tick(tick)
            if following is not None and (following.frame, following.chirp) == (tick.frame, tick.chirp):
                continue
            centre = tick.time - self.frame_mark(tick) * SAMPLE_PS
            low, high = centre - 500 * SAMPLE_PS, centre + 480 * SAMPLE_PS
            wanted = [("chirp_trigger", triggers)] + ([("frame_pulse", frames)] if tick.chirp == 0 else [])
            for pin, rises in wanted:
                found = [time for time in rises if low < time <= high]
                if len(found) != 1:
                    report.problem(name, f"frame {tick.frame} chirp {tick.chirp} (tick at {tick.time} ps, "
                                         f"{'right' if tick.side_status & 4 else 'left'} master): {len(found)} "
                                         f"{pin} rises before its window")
            judged += 1
        report.expect(name, judged > 0, "no active chirp after the mark")
        report.note(name, f"{judged} chirps")

    # repair counters
    def span_counters(self):
        """Growth of SPANS_REPAIRED, SPANS_ZERO_FILLED and DEADLINE_HITS between reads, against the spans
        the model predicted, tapered and the deadline guard masked, over the rows of every active chirp.

        A chirp is counted once its status reaches the FFT read buffer, at the second tick after its own,
        and not before its repair starts at the first. A read within that interval of a chirp that adds
        to the counter cannot be judged and fails, as does a chirp whose rows the model does not know.
        """
        report = self.report
        reads = defaultdict(list)
        for time, address, data in self.run.readbacks:
            reads[address].append((time, data))
        for position, register in enumerate(("SPANS_REPAIRED", "SPANS_ZERO_FILLED", "DEADLINE_HITS")):
            values = reads.get(registers.ADDRESS[register], [])
            if not values:
                continue
            name = f"{register} grows by the spans the model {COUNTER_WORDS[register]}"
            report.declare(name)
            grown = []
            for (before, first), (after, second) in zip(values, values[1:]):
                if any(before <= start <= after for start, _ in self.mid["proc"]):
                    report.note(name, f"reads at {before} and {after} ps straddle a proc reset, not judged")
                    continue
                wanted = 0
                for tick in self.run.ticks:
                    if not tick.active:
                        continue
                    counted = self.counted_between(tick, before, after)
                    counts = self.row_counts.get(tick.index)
                    known = counts is not None and all(row is not None for row in counts)
                    if counted is None:
                        if not known or any(row[position] for row in counts):
                            report.problem(name, f"read at {before} or {after} ps falls while frame {tick.frame} "
                                                 f"chirp {tick.chirp} is counted")
                        continue
                    if not counted:
                        continue
                    if not known:
                        report.problem(name, f"frame {tick.frame} chirp {tick.chirp} counted between the reads at "
                                             f"{before} and {after} ps, its rows not known to the model")
                        continue
                    wanted += sum(row[position] for row in counts)
                seen = (second - first) & 0xFFFF_FFFF
                grown.append(f"{seen}/{wanted}")
                if seen != wanted:
                    report.problem(name, f"grew by {seen} between the reads at {before} and {after} ps, "
                                         f"the model {COUNTER_WORDS[register]} {wanted} spans")
            report.expect(name, len(values) > 1, f"{register} read {len(values)} times, two reads needed")
            report.note(name, "growth seen/expected " + ", ".join(grown))
        self.deadline_interrupt(reads)

    def counted_between(self, tick, before, after):
        """True if the chirp is counted after the read at `before` and before the one at `after`, False if
        outside them, None if either read falls while it may be counted."""
        ticks = self.run.ticks
        start = ticks[tick.index + 1].time if tick.index + 1 < len(ticks) else None
        release = ticks[tick.index + 2].time if tick.index + 2 < len(ticks) else None
        if start is None or start > after:
            return False
        # a read is logged at its end and takes its value up to one SPI frame earlier
        high = (release if release is not None else self.run.end_time) + COUNT_SETTLE_PS
        if high < before - SPI_FRAME_PS:
            return False
        if before < start and high < after - SPI_FRAME_PS:
            return True
        return None

    def deadline_interrupt(self, reads):
        """IRQ_STATUS bit 2 is set exactly when DEADLINE_HITS changed since the bit was last cleared."""
        report = self.report
        irq_reads = reads.get(registers.ADDRESS["IRQ_STATUS"], [])
        hits = reads.get(registers.ADDRESS["DEADLINE_HITS"], [])
        if not irq_reads or not hits:
            return
        name = "IRQ_STATUS bit 2 set when DEADLINE_HITS changed"
        report.declare(name)
        clears = [time for time, address, data in self.run.register_writes
                  if address == registers.ADDRESS["IRQ_STATUS"] and data & 4]
        judged = 0
        for time, status in irq_reads:
            cleared = [moment for moment in clears if moment < time]
            if not cleared:
                continue
            older = [value for moment, value in hits if moment < cleared[-1]]
            newer = [value for moment, value in hits if cleared[-1] < moment < time]
            if not older or not newer:
                continue
            wanted = older[-1] != newer[-1]
            judged += 1
            if bool(status & 4) != wanted:
                report.problem(name, f"IRQ_STATUS {status:#x} at {time} ps, DEADLINE_HITS went from {older[-1]} "
                                     f"to {newer[-1]} since bit 2 was cleared")
        report.expect(name, judged > 0, "no IRQ_STATUS read with DEADLINE_HITS read before and after its clear")
        report.note(name, f"{judged} reads judged")

    # addresses, pacing, ARP, link
    def addressing(self):
        report = self.report
        name = "every packet goes to the programmed MAC, IP and ports (R13, R18)"
        report.declare(name)
        for packet in self.run.packets:
            new_values, old_values = self.timeline.tx_values(packet.time, grace=COPY_SETTLE_PS)
            wanted = [tx_expectation(v) for v in (new_values, old_values)]
            seen = {"dest_mac": packet.dest_mac, "source_mac": packet.source_mac, "dest_ip": packet.dest_ip,
                    "source_ip": packet.source_ip, "source_port": packet.source_port,
                    "dest_port": packet.dest_port}
            if seen not in wanted:
                wrong = {k: f"{v:x}" for k, v in seen.items() if v != wanted[0][k]}
                report.problem(name, f"packet at {packet.time} ps (frame {packet.frame} chirp {packet.chirp} "
                                     f"channel {packet.channel}): {wrong}")

        pace = "packets keep the programmed interval"
        report.declare(pace)
        udp = sorted(self.run.packets, key=lambda p: p.time)
        tx_resets = self.mid["tx"]
        for first, second in zip(udp, udp[1:]):
            values, _ = self.timeline.tx_values(second.time)
            interval = values.get("PACKET_INTERVAL")
            if interval is None:
                continue
            if any(first.time <= end and start <= second.time for start, end in tx_resets):
                continue
            if second.time - first.time < interval * 8000 * (1 - 2e-4):
                report.problem(pace, f"packets at {first.time} and {second.time} ps are "
                                     f"{(second.time - first.time) / 1000:.0f} ns apart, interval {interval}")

        arp_name = "ARP requests answered with the programmed addresses"
        report.declare(arp_name)
        replies = list(self.run.arp_replies)
        for time, _, opcode, arguments in self.run.events:
            if opcode != "arp":
                continue
            bad = int(arguments[0]) != 0
            answered = [r for r in replies if time < r[0] < time + 100_000_000]
            disturbed = any(start - 20_000_000 <= time <= end + 20_000_000
                            for domain in ("rx", "tx") for start, end in self.mid[domain])
            if bad:
                if answered:
                    report.problem(arp_name, f"request with a bad FCS at {time} ps was answered")
                continue
            if not answered:
                if not disturbed:
                    report.problem(arp_name, f"request at {time} ps not answered")
                continue
            reply = answered[0]
            replies.remove(reply)
            values, _ = self.timeline.tx_values(time)
            own = tx_expectation(values)
            wanted = [HOST_MAC, own["source_mac"], own["source_mac"], own["source_ip"], HOST_MAC, HOST_IP]
            if reply[1:] != wanted:
                report.problem(arp_name, f"reply at {reply[0]} ps is {[hex(v) for v in reply[1:]]}, "
                               f"expected {[hex(v) for v in wanted]}")

        fcs_name = "frames with a bad FCS only from transmit resets"
        tx_count = len(self.mid["tx"])
        errors = self.run.summary.get("fcs_errors")
        report.expect(fcs_name, errors is not None and errors <= tx_count,
                      f"{errors} FCS errors with {tx_count} transmit resets")

    # scenario expectations
    def marks(self):
        found = {}
        for time, encode, opcode, arguments in self.run.events:
            if opcode == "mark" and arguments:
                found.setdefault(arguments[0], time)
        return found

    def expectations(self):
        report = self.report
        marks = self.marks()
        real = [t for t in self.run.ticks if t.active and not t.synthetic]
        for item in self.run.scenario.get("expect", []):
            kind = item["check"]
            name = item.get("name", kind)
            report.declare(name)
            after = marks.get(item.get("after")) if item.get("after") else 0
            if item.get("after") and after is None:
                report.problem(name, f"mark {item['after']} never reached")
                continue
            later = [t for t in real if t.time > after]
            side = SIDE_NAMES.index(item["side"]) if "side" in item else None

            if kind == "worst_case_load":
                self.worst_case(name, item)
            elif kind == "present_at_end":
                last = real[-1] if real else None
                report.expect(name, last is not None and all(last.present),
                              f"last real chirp has side status {last.side_status if last else None}")
            elif kind == "recovered_by_next_frame":
                # the window of the tick just before the fault may hold it
                reach = [t for t in real if t.time > after - PERIOD_PS]
                faulted = [t for t in reach if not t.present[side] or t.disturbed[side]]
                if not faulted:
                    report.problem(name, f"{item['side']} side never left after {item['after']}")
                    continue
                frame = faulted[0].frame
                epoch = faulted[0].epoch
                nxt = [t for t in reach if t.epoch == epoch and t.frame == frame + 1]
                if not nxt:
                    report.problem(name, f"no chirp of frame {frame + 1}")
                elif not all(t.present[side] and not t.disturbed[side] for t in nxt):
                    report.problem(name, f"{item['side']} side not back in every chirp of frame {frame + 1}")
                else:
                    report.note(name, f"out in frame {frame}, back in frame {frame + 1}")
            elif kind == "stays_out":
                flag_bit = metadata.FLAG_LEFT_MISALIGNED + side
                flagged = any((t.flags >> flag_bit) & 1 for t in self.run.ticks if t.time > after)
                back = [t for t in later if t.present[side]]
                report.expect(name, not back, f"{item['side']} side rejoined at frame {back[0].frame if back else 0}")
                report.expect(name, flagged, f"{item['side']} side never flagged misaligned")
            elif kind == "rejoins":
                back = [t for t in later if t.present[side]]
                report.expect(name, bool(back), f"{item['side']} side never rejoined after {item['after']}")
            elif kind == "handover":
                moved = [t for t in later if bool(t.side_status & 4) == (side == 1)]
                report.expect(name, bool(moved), f"master never moved to the {item['side']} side")
            elif kind == "last_chirp_partial":
                # the last chirp before the mark lost rows to the reset and its other rows were sent
                before = [t for t in real if t.time <= after]
                if not before:
                    report.problem(name, f"no chirp before {item['after']}")
                    continue
                last = before[-1]
                lost = [p for p in last.packets.values() if (p.flags >> metadata.FLAG_ROW_LOST) & 1]
                report.expect(name, 0 < len(last.packets) < CHANNELS and len(lost) == len(last.packets),
                              f"frame {last.frame} chirp {last.chirp} sent {len(last.packets)} channels, "
                              f"{len(lost)} flagged row lost")
                report.note(name, f"frame {last.frame} chirp {last.chirp}: {len(last.packets)} channels sent")
            elif kind == "synthetic_after":
                synthetic = [t for t in self.run.ticks if t.active and t.synthetic and t.time > after]
                report.expect(name, bool(synthetic), "no chirp of synthetic zeros while no side was present")
            elif kind == "timebase_step_after":
                steps = [t for t in later if (t.flags >> metadata.FLAG_TIMEBASE_STEP) & 1]
                report.expect(name, bool(steps), "no flagged timebase step")
            elif kind == "restarted_chirps":
                restarts = [t for t in self.run.ticks if t.active and t.time > after and self.restarted(t)]
                report.expect(name, len(restarts) >= int(item["count"]),
                              f"{len(restarts)} active chirps whose window started twice, {item['count']} wanted")
                report.note(name, "; ".join(f"frame {t.frame} chirp {t.chirp} again after "
                                            f"{self.next_tick(t).sample_index - t.sample_index} samples"
                                            for t in restarts))
            elif kind == "real_chirps":
                report.expect(name, len(later) >= int(item["count"]),
                              f"{len(later)} real chirps, {item['count']} wanted")
            elif kind == "active_contiguous":
                # a frame whose active part restarted after an idle chirp would be split over two buffers
                frames = {}
                for t in self.run.ticks:
                    if t.time > after:
                        frames.setdefault((t.epoch, t.frame), []).append(t)
                broken = [f"frame {frame}: active chirps {[t.chirp for t in ticks if t.active]}"
                          for (_, frame), ticks in sorted(frames.items())
                          if [t.chirp for t in ticks if t.active] != list(range(sum(t.active for t in ticks)))]
                report.expect(name, len(frames) >= int(item["count"]) and not broken,
                              f"{len(frames)} frames, {item['count']} wanted, {'; '.join(broken) or 'no gap'}")
            elif kind == "canceller_outcome":
                self.canceller_outcome(name, item, marks, after)
            elif kind == "reset_mid_row":
                self.reset_mid_row(name, item, after)
            elif kind == "overruns":
                count = sum(1 for time, _ in self.run.overruns if time > after)
                report.expect(name, count >= int(item.get("at_least", 1)),
                              f"{count} FFT overruns after {item.get('after')}, {item.get('at_least', 1)} wanted")
                report.note(name, f"{count} overruns")
            elif kind == "register":
                self.register_value(name, item, marks)
            elif kind == "pins_every_chirp":
                self.pins_every_chirp(name, after)
            elif kind == "settings_sets":
                report.expect(name, self.distinct_sets >= int(item["count"]),
                              f"{self.distinct_sets} distinct settings sets in the headers, {item['count']} wanted")
            else:
                report.problem(name, f"unknown expectation {kind}")

    def canceller_outcome(self, name, item, marks, after):
        """Packets of the named channels after a mark (and before another) with one canceller outcome: cancelled
        (flag 12 alone), none (flags 12 and 13) or off. With "every" each such packet must have it, with
        "flags_any" only chirps whose tick record has one of those flag bits count, and with
        "reference_flags_any" only packets with one of those bits in byte 25."""
        report = self.report
        before = marks.get(item["before"]) if item.get("before") else None
        if item.get("before") and before is None:
            report.problem(name, f"mark {item['before']} never reached")
            return
        wanted = {"cancelled": 1, "none": 3, "off": 0}[item["outcome"]]
        channels = set(item.get("channels", range(CHANNELS)))
        mask = int(item.get("flags_any", 0))
        reference_mask = int(item.get("reference_flags_any", 0))
        matching = 0
        other = []
        for tick in self.run.ticks:
            if tick.time <= after or (before is not None and tick.time > before):
                continue
            if mask and not tick.flags & mask:
                continue
            for channel, packet in tick.packets.items():
                if channel not in channels:
                    continue
                if reference_mask and not (packet.words[6] >> 16) & reference_mask:
                    continue
                if (packet.flags >> 12) & 3 == wanted:
                    matching += 1
                else:
                    other.append(f"frame {tick.frame} chirp {tick.chirp} channel {channel} flags {packet.flags:04x}")
        report.expect(name, matching >= int(item.get("at_least", 1)),
                      f"{matching} packets {item['outcome']}, {item.get('at_least', 1)} wanted")
        if item.get("every") and other:
            report.problem(name, f"{len(other)} packets otherwise, first {other[0]}")
        report.note(name, f"{matching} packets {item['outcome']}")

    def reset_mid_row(self, name, item, after):
        """The first reset of the domain after the mark starts while unit 0 drains its rows, 1,069 to 2,131
        proc cycles after the FFT unit's tick, for an active chirp with the canceller on."""
        report = self.report
        domain = item.get("domain", "mem")
        starts = [start for start, _ in self.mid[domain] if start >= after]
        if not starts:
            report.problem(name, f"no {domain} reset after {item.get('after')}")
            return
        ticks = [tick for tick in self.run.ticks if tick.time < starts[0]]
        if len(ticks) <= FFT_TICK_LAG:
            report.problem(name, f"no chirp drained at the {domain} reset")
            return
        cycles = (starts[0] - ticks[-1].time) / PROC_PERIOD_PS
        tick = self.run.ticks[ticks[-1].index - FFT_TICK_LAG]
        report.expect(name, ROW_FIRST_CYCLE <= cycles <= ROW_LAST_CYCLE and tick.active and self.enables.get(tick.index),
                      f"{domain} reset {cycles:.0f} proc cycles after the tick of frame {tick.frame} chirp "
                      f"{tick.chirp}, canceller {'on' if self.enables.get(tick.index) else 'off'}")
        report.note(name, f"{domain} reset {cycles:.0f} proc cycles after the tick of frame {tick.frame} chirp "
                          f"{tick.chirp}")

    def register_value(self, name, item, marks):
        """A register read by an observe command: the first read after the mark, less the first read
        after the baseline mark when one is given, must meet every stated bound."""
        report = self.report
        register = item["register"]
        address = registers.ADDRESS[register]

        def first_read(mark):
            moment = marks.get(mark, None) if mark else 0
            if moment is None:
                report.problem(name, f"mark {mark} never reached")
                return None
            values = [value for time, where, value in self.run.readbacks if where == address and time > moment]
            if not values:
                report.problem(name, f"{register} never read after {mark or 'the start'}")
                return None
            value = values[0] & int(item.get("mask", 0xFFFF_FFFF))
            if item.get("signed") and value & 0x8000_0000:
                value -= 1 << 32
            return value

        value = first_read(item.get("after"))
        if value is None:
            return
        label = register
        if "baseline" in item:
            base = first_read(item["baseline"])
            if base is None:
                return
            value -= base
            label = f"{register} change"
        report.note(name, f"{label} {value}")
        bounds = {"equals": lambda v, b: v == b, "at_least": lambda v, b: v >= b,
                  "at_most": lambda v, b: v <= b, "differs_from": lambda v, b: v != b}
        if not any(key in item for key in bounds):
            report.problem(name, "no bound given")
        for key, test in bounds.items():
            if key in item and not test(value, int(item[key])):
                report.problem(name, f"{label} is {value}, {key.replace('_', ' ')} {item[key]} required")

    def worst_case(self, name, item):
        report = self.report
        total = int(item.get("total", 128))
        bursts = self.run.scene["bursts"]
        count = 0
        for tick in self.run.ticks:
            if not tick.active or tick.synthetic or tick.start is None or not tick.packets:
                continue
            owners, offsets = self.run.stream.layout(tick.start)
            covered = 0
            spans = set()
            for owner, offset in zip(owners, offsets):
                if owner < 0:
                    continue
                for index, (start, length) in enumerate(bursts[owner % len(bursts)]):
                    if start <= offset < start + length:
                        covered += 1
                        spans.add((owner, index))
            count += 1
            if covered < total or len(spans) < 2:
                report.problem(name, f"frame {tick.frame} chirp {tick.chirp}: {covered} burst samples in "
                                     f"{len(spans)} bursts")
            for channel, packet in tick.packets.items():
                if (packet.flags >> metadata.FLAG_DEADLINE_HIT) & 1:
                    report.problem(name, f"frame {tick.frame} chirp {tick.chirp} channel {channel} hit the deadline")
        report.expect(name, count >= int(item.get("chirps", 1)), f"{count} loaded chirps")
        report.note(name, f"{count} chirps with at least {total} burst samples")

    def bench_results(self):
        report = self.report
        name = "testbench checks"
        report.declare(name)
        if self.run.bench is None:
            report.problem(name, "testbench summary missing, the simulation did not finish")
        for line in self.run.log_lines:
            parts = line.split(" ", 2)
            if len(parts) == 3 and parts[1] == "FAIL":
                report.problem(name, parts[2])
        if self.run.bench is not None:
            report.note(name, f"{self.run.bench[0]} passed, {self.run.bench[1]} failed")
        for message in self.run.bad_lines:
            report.problem("packet log readable", message)

    # field rate
    def field_rate(self):
        """Frame starts, packets, readout and SDRAM demand of the frames at the field settings.

        The rate is measured between the ticks of chirp 0 and must be 800,000 ADC samples within one
        sample of tick jitter. Demand counts the data beats of the SDRAM model, 4 bytes each, over
        windows of one chirp period, in which the rows of every channel arrive once, and over 128
        chirp periods, the chirps of a frame. Any window lies inside a logged span one microsecond
        longer, so the beats of that span over the window's length bound it from above.
        """
        report = self.report
        item = self.run.scenario["field_rate"]
        frames_wanted = int(item.get("frames", 2))
        active = int(item.get("active_chirps", 128))
        chirp_periods = int(item.get("chirp_periods", 800))
        rate_wanted = float(item.get("frame_rate_hz", 25.0))
        tolerance = float(item.get("clock_tolerance_ppm", 200.0)) * 1e-6
        usable = float(item.get("usable_mb_s", 280))
        figures = self.field_figures

        frames_name = f"field rate: {frames_wanted} consecutive whole frames of {active} chirps"
        rate_name = f"field rate: {rate_wanted:g} frames a second from the ticks of chirp 0"
        packets_name = "field rate: every packet of every field frame sent"
        readout_name = "field rate: every field frame leaves within its frame period, before the next readout"
        demand_name = f"field rate: peak SDRAM demand within {usable:g} MB/s usable"
        for name in (frames_name, rate_name, packets_name, readout_name, demand_name):
            report.declare(name)

        after = self.marks().get(item.get("after"), 0 if not item.get("after") else None)
        if after is None:
            report.problem(frames_name, f"mark {item['after']} never reached")
            return
        ticks = defaultdict(list)
        for tick in self.run.ticks:
            if tick.active and tick.time > after - PERIOD_PS:
                ticks[(tick.epoch, tick.frame)].append(tick)
        keys = sorted((k for k in ticks if any(t.chirp == 0 for t in ticks[k])),
                      key=lambda k: min(t.time for t in ticks[k]))
        chosen = keys[:frames_wanted]
        if len(chosen) < frames_wanted:
            report.problem(frames_name, f"{len(chosen)} frames start after {item.get('after')}")
        for previous, key in zip(chosen, chosen[1:]):
            if key != (previous[0], previous[1] + 1):
                report.problem(frames_name, f"frame {key[1]} of epoch {key[0]} follows frame {previous[1]}")
        for key in chosen:
            chirps = sorted(t.chirp for t in ticks[key])
            if chirps != list(range(active)):
                report.problem(frames_name, f"frame {key[1]} ticked {len(chirps)} chirps, not 0 to {active - 1} once")
            if any(t.synthetic or not all(t.present) for t in ticks[key]):
                report.problem(frames_name, f"frame {key[1]} has chirps without both sides")
        report.note(frames_name, "frames " + ", ".join(str(k[1]) for k in chosen))

        # frame starts, with the start of the frame after the last
        starts = [min((t for t in ticks[k] if t.chirp == 0), key=lambda t: t.time) for k in keys[:frames_wanted + 1]]
        if len(starts) < frames_wanted + 1:
            report.problem(rate_name, f"{len(starts)} frame starts logged, {frames_wanted + 1} needed")
        rates = []
        for first, second in zip(starts, starts[1:]):
            samples = second.encode - first.encode
            rate = 1e12 / (second.time - first.time)
            rates.append(rate)
            if abs(samples - chirp_periods * 1000) > 1:
                report.problem(rate_name, f"frames {first.frame} to {second.frame}: {samples} samples, "
                                          f"{chirp_periods * 1000} wanted")
            if abs(rate / rate_wanted - 1) > tolerance + SAMPLE_PS / (second.time - first.time):
                report.problem(rate_name, f"frames {first.frame} to {second.frame}: {rate:.5f} Hz")
        if rates:
            figures["frame_rate_hz"] = sum(rates) / len(rates)
            report.note(rate_name, ", ".join(f"{r:.5f} Hz" for r in rates))

        # packets and readout of each frame
        wire_ps = 1110 * 8000
        interval_ps = int(item.get("packet_interval", 4500)) * 8000 * (1 - 2e-4)
        for position, key in enumerate(chosen):
            sent = sorted((p for p in self.run.packets if p.tick is not None and (p.tick.epoch, p.tick.frame) == key),
                          key=lambda p: p.time)
            expected = CHANNELS * len(ticks[key])
            rows = {(p.chirp, p.channel) for p in sent}
            entry = {"frame": key[1], "packets_expected": expected, "packets_sent": len(sent), "readout_ms": None,
                     "last_tick_to_last_packet_ms": None}
            figures["frames"].append(entry)
            if expected != CHANNELS * active or len(sent) != expected or len(rows) != expected:
                report.problem(packets_name, f"frame {key[1]}: {len(rows)} distinct of {expected} packets "
                                             f"({CHANNELS * active} wanted), {len(sent)} sent")
            report.note(packets_name, f"frame {key[1]} {len(sent)} of {expected}")
            if not sent:
                report.problem(readout_name, f"frame {key[1]} sent nothing")
                continue
            first_tick = min(t.time for t in ticks[key])
            last_tick = max(t.time for t in ticks[key])
            end = sent[-1].time + wire_ps
            entry["readout_ms"] = (end - sent[0].time) / 1e9
            entry["last_tick_to_last_packet_ms"] = (end - last_tick) / 1e9
            gaps = [b.time - a.time for a, b in zip(sent, sent[1:])]
            if gaps and min(gaps) < interval_ps:
                report.problem(readout_name, f"frame {key[1]}: packets {min(gaps) / 1e6:.2f} us apart")
            if position + 1 >= len(starts):
                report.problem(readout_name, f"frame {key[1]}: no start of the next frame to judge against")
                continue
            period = starts[position + 1].time - starts[position].time
            # the next frame's readout may start once its last chirp is over
            next_readout = starts[position + 1].time + (last_tick - first_tick)
            if end - sent[0].time > period or end - last_tick > period or end > next_readout:
                report.problem(readout_name, f"frame {key[1]} takes {entry['readout_ms']:.3f} ms, ends "
                                             f"{entry['last_tick_to_last_packet_ms']:.3f} ms after its last tick, "
                                             f"{(next_readout - end) / 1e9:.3f} ms before the next readout")
            report.note(readout_name, f"frame {key[1]} {entry['readout_ms']:.3f} ms on the wire, "
                                      f"{entry['last_tick_to_last_packet_ms']:.3f} ms after its last tick, "
                                      f"{(next_readout - end) / 1e9:.3f} ms to spare, "
                                      f"{min(gaps) / 1e6 if gaps else 0:.2f} us apart at least")

        # sdram demand from the bus counters logged every microsecond
        samples = []
        with open(self.run.directory / "events.txt") as handle:
            for line in handle:
                if line.startswith("sdram "):
                    parts = line.split()
                    samples.append((int(parts[1]), int(parts[4])))
        if not chosen or len(samples) < 2:
            report.problem(demand_name, f"{len(samples)} SDRAM bus samples")
            return
        times = np.array([t for t, _ in samples], dtype=np.int64)
        beats = np.array([b for _, b in samples], dtype=np.int64)
        low = min(min(t.time for t in ticks[k]) for k in chosen)
        high = max([p.time for p in self.run.packets if p.tick is not None and (p.tick.epoch, p.tick.frame) in chosen]
                   + [low])

        def peak(window_us):
            inside = np.nonzero((times >= low) & (times <= high))[0]
            if len(inside) <= window_us + 1:
                return None, None
            first = inside[:-window_us - 1]
            last = first + window_us + 1
            rates = 4 * (beats[last] - beats[first]) / window_us
            best = int(np.argmax(rates))
            return float(rates[best]), int(times[first[best]])

        # chirps of one frame while the frame before is still read out, from its first row in mem
        overlaps = []
        for previous, key in zip(chosen, chosen[1:]):
            start = min(t.time for t in ticks[key]) + 3 * PERIOD_PS
            end = max([p.time for p in self.run.packets if p.tick is not None
                       and (p.tick.epoch, p.tick.frame) == previous] + [start])
            span = np.nonzero((times >= start) & (times <= end))[0]
            if len(span) > 1:
                overlaps.append(4 * (beats[span[-1]] - beats[span[0]]) * 1e6 / (times[span[-1]] - times[span[0]]))

        window = int(item.get("demand_window_us", 50))
        short, short_at = peak(window)
        chirps, chirps_at = peak(active * PERIOD_PS // 1_000_000)
        if short is None or chirps is None:
            report.problem(demand_name, f"{len(samples)} SDRAM bus samples do not span the field frames")
            return
        figures.update({"peak_sdram_mb_s": short, "peak_window_us": window, "chirps_sdram_mb_s": chirps,
                        "chirps_window_us": active * PERIOD_PS // 1_000_000,
                        "chirps_with_readout_sdram_mb_s": max(overlaps) if overlaps else None,
                        "required_sdram_mb_s": item.get("required_mb_s")})
        if short > usable or chirps > usable:
            report.problem(demand_name, f"{short:.1f} MB/s over {window} us, {chirps:.1f} MB/s over the chirps")
        report.note(demand_name, f"at most {short:.1f} MB/s over {window} us near {short_at / 1e9:.3f} ms, "
                                 f"{chirps:.1f} MB/s over {active} chirp periods near {chirps_at / 1e9:.3f} ms, "
                                 + "".join(f"{o:.1f} MB/s over chirps with readout, " for o in overlaps)
                                 + f"{item.get('required_mb_s')} MB/s in the requirements")

    def check(self):
        self.bench_results()
        self.assign_epochs()
        self.assign_packets()
        self.canceller_setup()
        self.process()
        self.canceller_summary()
        self.completeness()
        self.sent_once()
        self.readout_follows_frame()
        self.damage_reported()
        self.fixed_latency()
        self.pin_pulses()
        self.span_counters()
        self.settings_per_frame()
        self.addressing()
        self.expectations()
        if "field_rate" in self.run.scenario:
            self.field_rate()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--corrupt", action="store_true", help="flip one bin bit of the first compared packet")
    parser.add_argument("--expected-packets", help="write the packet log with the payloads the checker expects, "
                                                   "for the self-test of the canceller checks")
    args = parser.parse_args()

    report = Report()
    try:
        run = Run(args.directory)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        report.problem("run outputs present and readable", str(error))
        report.finish()
        return 1
    checker = None
    try:
        checker = Checker(run, report, corrupt=args.corrupt)
        checker.check()
    except Exception:  # a crash of the checker is a failed check, never a pass
        report.problem("checker ran to completion", traceback.format_exc().splitlines()[-1])
        traceback.print_exc()
    passed = report.finish()
    if args.expected_packets and checker is not None:
        with open(args.expected_packets, "w") as handle:
            for packet in run.packets:
                payload = checker.expected_payloads.get(id(packet), packet.payload)
                handle.write(" ".join(packet.parts[:9] + [payload.hex()]) + "\n")
    if "field_rate" in run.scenario:
        figures = dict(checker.field_figures) if checker is not None else {"frames": []}
        figures["usable_sdram_mb_s"] = float(run.scenario["field_rate"].get("usable_mb_s", 280))
        figures["passed"] = passed
        with open(run.directory / "fieldrate.json", "w") as handle:
            json.dump(figures, handle, indent=2)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
