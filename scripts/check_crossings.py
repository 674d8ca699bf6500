#!/usr/bin/env python3
"""Find every clock-domain crossing of a routed design and bound it by its routed arrival times.

usage: check_crossings.py RUN_FOLDER SEED [--netlist NETLIST] [--details FILE]

Reads routed_SEED.json and report_SEED.json, written by nextpnr-ecp5 with --write, --report and
--detailed-timing-report, and the synthesized netlist, RUN_FOLDER/design.json by default.
"""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from routed_netlist import ASYNC, DesignError, RoutedDesign, clock_label  # noqa: E402

# the first flop of a synchronizer keeps at least 80% of a period to settle
SYNCHRONIZER_FRACTION = 0.2

FIFO = "cdc_async_fifo"
HANDSHAKE = "cdc_handshake"
SINGLE_BIT = {"cdc_bit_sync", "cdc_pulse"}
RESET = "reset_sync"


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def find_crossings(design):
    """Every flop pin reached from a flop, RAM or register on another clock."""
    crossings = []
    for name, cell in design.cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        clock = design.clock_of(name)
        if clock is None:
            continue
        pins = [(pin, "data") for pin in design.data_pins(name)]
        if design.asynchronous_reset(name):
            pins.append(("LSR", "reset"))
        for pin, role in pins:
            other = design.pin_clocks(name, pin) - {clock, ASYNC}
            foreign = design.pin_sources(name, pin, other) if other else {}
            if foreign:
                crossings.append({"sink": name, "pin": pin, "role": role, "clock": clock, "sources": foreign})
    # RAM write ports and hard blocks: only their clocked pins have arrivals in the report, and
    # their reset pins are left out, as the resets of I/O registers are released on purpose
    for name, cell in design.cells.items():
        if cell["type"] == "TRELLIS_FF":
            continue
        for port, direction in cell.get("port_directions", {}).items():
            entries = design.entries.get((name, port))
            if (direction != "input" or not entries or design.pin_net(name, port) is None
                    or port == "LSR" or port.startswith("RST")):
                continue
            capture = entries[0][0]
            if capture == ASYNC:
                continue
            other = design.pin_clocks(name, port) - {capture, ASYNC}
            foreign = design.pin_sources(name, port, other) if other else {}
            if foreign:
                crossings.append({"sink": name, "pin": port, "role": "hard block", "clock": capture,
                                  "sources": foreign})
    return crossings


def classify(design, crossing):
    """Kind of a crossing, or the reason it belongs to no known crossing instance."""
    sink = crossing["sink"]
    if crossing["role"] == "hard block":
        return None, "crossing into a RAM write port or a hard block"
    instance = design.owner(sink)
    if design.source_module(sink) is None:
        # a RAM read register has no source line and may carry a consumer's name; the RAM's
        # own instance, when the register is known there too, holds it
        names = {alias for alias, _ in design.aliases.get(sink, ())}
        rams = {source.rsplit(".", 1)[0] for source in crossing["sources"] if design.kind(source) == "DPRAM"}
        for ram in rams:
            parts = ram.split(".")
            held = [".".join(parts[:length]) for length in range(len(parts), 0, -1)
                    if ".".join(parts[:length]) in names and design.modules.get(".".join(parts[:length])) == FIFO]
            if held:
                instance = held[0]
                break
    module = design.modules.get(instance) if instance is not None else None
    crossing["instance"], crossing["module"] = instance, module
    inside = all(design.owner(source) == instance or source.startswith(instance + ".")
                 for source in crossing["sources"]) if instance else False
    if crossing["role"] == "reset":
        if module == RESET:
            return "asynchronous reset", None
        return None, "asynchronous reset from another clock outside a reset_sync"
    if module == FIFO:
        if not inside:
            return None, "FIFO flop fed from outside its instance"
        storage = [design.kind(source) == "DPRAM" for source in crossing["sources"]]
        if all(storage):
            return "storage", None
        if not any(storage):
            return "Gray pointer", None
        return None, "FIFO flop fed from both storage and flops"
    if module == HANDSHAKE:
        if not inside:
            return None, "handshake flop fed from outside its instance"
        return "handshake", None
    if module in SINGLE_BIT:
        return "single bit", None
    return None, f"not in a crossing instance (module {module or 'unknown'})"


def second_stages(design, first, instance):
    """Flops of the same instance and clock that take the first flop's output straight from its net."""
    clock = design.clock_of(first)
    found = []
    for name, port in design.sinks.get(design.pin_net(first, "Q"), []):
        if (design.cells[name]["type"] == "TRELLIS_FF" and port in ("DI", "M")
                and design.clock_of(name) == clock and design.owner(name) == instance):
            found.append((name, port))
    return found


def sampled_registers(design, first):
    """Every flop, RAM or pad behind the data pins of a synchronizer's first flop, on any clock."""
    found = {}
    for pin in design.data_pins(first):
        found.update(design.pin_sources(first, pin, design.pin_clocks(first, pin)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_folder")
    parser.add_argument("seed")
    parser.add_argument("--details")
    parser.add_argument("--netlist", help="synthesized netlist placed and routed, RUN_FOLDER/design.json by default")
    arguments = parser.parse_args()

    results = []
    details = []

    def report(text, ok):
        results.append(ok)
        print(f"{text}: {'pass' if ok else 'FAIL'}")

    def finish():
        if arguments.details:
            Path(arguments.details).write_text("\n".join(details) + "\n")
        print(f"{results.count(True)} passed, {results.count(False)} failed")
        sys.exit(0 if results and all(results) else 1)

    try:
        design = RoutedDesign(arguments.run_folder, arguments.seed, arguments.netlist)
        crossings = find_crossings(design)
    except (DesignError, KeyError, TypeError, ValueError, RecursionError) as error:
        report(f"routed design {arguments.run_folder} seed {arguments.seed}: {error}", False)
        finish()
    if not crossings:
        report("crossings: none found in the routed design", False)
        finish()

    groups = {}
    for crossing in crossings:
        kind, reason = classify(design, crossing)
        sources = ", ".join(sorted(crossing["sources"]))
        if kind is None:
            report(f"unknown crossing into {crossing['sink']}.{crossing['pin']} on "
                   f"{clock_label(crossing['clock'])} from {sources}: {reason}", False)
            continue
        launches = sorted(set(crossing["sources"].values()))
        for launch in launches:
            key = (crossing["instance"], crossing["module"], kind, launch, crossing["clock"])
            groups.setdefault(key, []).append(crossing)

    first_stages = {}
    for (instance, module, kind, launch, capture), members in sorted(groups.items()):
        label = f"{instance} ({module}) {kind}, {clock_label(launch)} -> {clock_label(capture)}"
        try:
            period = design.period(capture)
            source_period = design.period(launch)
            timed = []
            for member in members:
                if kind == "storage":
                    timed.append((member, None))
                    details.append(f"{label}: {', '.join(sorted(member['sources']))} -> "
                                   f"{member['sink']}.{member['pin']}, not timed by nextpnr")
                    continue
                low, high, exact = design.arrival(member["sink"], member["pin"])
                timed.append((member, (low, high)))
                details.append(f"{label}: {', '.join(sorted(member['sources']))} -> "
                               f"{member['sink']}.{member['pin']} arrives {low:.3f} to {high:.3f} ns"
                               f"{'' if exact else ' (hull of several launches)'}")
        except DesignError as error:
            report(f"{label}: {error}", False)
            continue
        arrivals = [delay for _, delay in timed if delay]
        count = len(members)
        if kind == "Gray pointer":
            bound = min(period, source_period)
            skew = max(high for _, high in arrivals) - min(low for low, _ in arrivals)
            report(f"{label}, {plural(count, 'bit')}: skew {skew:.3f} ns, bound {bound:.2f} ns", skew <= bound)
        elif kind == "handshake" and count > 1:
            skew = max(high for _, high in arrivals) - min(low for low, _ in arrivals)
            report(f"{label}, request and {plural(count - 1, 'held bit')}: skew {skew:.3f} ns, "
                   f"bound {period:.2f} ns",
                   skew <= period)
        elif kind in ("handshake", "single bit"):
            longest = max(high for _, high in arrivals)
            report(f"{label}, {plural(count, 'bit')}: latest arrival {longest:.3f} ns, "
                   f"bound {period:.2f} ns", longest <= period)
        elif kind == "storage":
            report(f"{label}, {plural(count, 'bit')}: written two read edges before the pointer shows them, "
                   "no bound",
                   True)
        else:
            longest = max(high for _, high in arrivals)
            report(f"{label}, {plural(count, 'flop')}: latest arrival {longest:.3f} ns, released in its own clock, "
                   f"no bound", True)

        if kind == "storage":
            continue
        entry = first_stages.setdefault(instance, {"sinks": set(), "needed": set()})
        entry["sinks"].update(member["sink"] for member in members)
        if kind in ("Gray pointer", "single bit") or (kind == "handshake" and count == 1):
            entry["needed"].update(member["sink"] for member in members)

    for name, cell in design.cells.items():
        if cell["type"] == "TRELLIS_FF" and design.source_module(name) == RESET and design.owner(name):
            first_stages.setdefault(design.owner(name), {"sinks": set(), "needed": set()})["sinks"].add(name)

    for instance, entry in sorted(first_stages.items()):
        pairs = []
        missing = sorted(sink for sink in entry["needed"] if not second_stages(design, sink, instance))
        # a first flop must sample one register, because logic of several can glitch between them
        problem = f", no second flop after {', '.join(missing)}" if missing else ""
        for first in sorted(entry["needed"]):
            sources = sorted(sampled_registers(design, first))
            if len(sources) > 1:
                problem += f", first flop {first} samples logic of {len(sources)} registers ({', '.join(sources)})"
        try:
            for first in sorted(entry["sinks"]):
                for second, port in second_stages(design, first, instance):
                    low, high, exact = design.arrival(second, port)
                    bound = SYNCHRONIZER_FRACTION * design.period(design.clock_of(second))
                    pairs.append((bound - high, high, bound))
                    details.append(f"{instance} synchronizer: {first} -> {second}.{port} arrives "
                                   f"{low:.3f} to {high:.3f} ns, bound {bound:.2f} ns"
                                   f"{'' if exact else ' (hull of several launches)'}")
        except DesignError as error:
            report(f"{instance} synchronizer: {error}{problem}", False)
            continue
        if not pairs:
            report(f"{instance} synchronizer: no second flop found{problem}", False)
            continue
        margin, latest, bound = min(pairs)
        report(f"{instance} synchronizer, {plural(len(pairs), 'flop pair')}: tightest {latest:.3f} ns against "
               f"{bound:.2f} ns{problem}", margin >= 0 and not problem)

    finish()


if __name__ == "__main__":
    main()
