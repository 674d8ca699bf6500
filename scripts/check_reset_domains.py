#!/usr/bin/env python3
"""Lists flops that a peer domain's reset clears asynchronously while their own domain keeps running.

usage: check_reset_domains.py NETLIST.json [--domain-reset NET ...] [--details FILE]

Reads the synthesized netlist of synth_ecp5. Prints one line per listed flop, one per instance,
one per clock domain and a final `N passed, N failed` over the domains, and exits non-zero when a
flop is listed or the netlist cannot be read or classified.
"""
import argparse
import json
import re
import sys
from pathlib import Path

DOMAIN_RESETS = ["proc_reset", "mem_reset", "tx_reset", "rx_reset", "adc_left_reset", "adc_right_reset"]

# combinational paths, output from inputs; None stands for every input
COMBINATIONAL = {
    "LUT4": {"Z": None},
    "CCU2C": {"S0": ("A0", "B0", "C0", "D0", "CIN"), "S1": None, "COUT": None},
    "PFUMX": {"Z": None},
    "L6MUX21": {"Z": None},
    "$_TBUF_": {"Y": None},
    "DELAYF": {"Z": ("A",)},
    "TRELLIS_DPR16X4": {"DO": ("RAD",)},
}
# clock primitives a clock net passes through, and those that start a clock
CLOCK_BUFFERS = {"DCCA": "CLKI", "ECLKSYNCB": "ECLKI", "TRELLIS_ECLKBUF": "ECLKI", "DCSC": "CLK0"}
CLOCK_ROOTS = {"EHXPLLL", "CLKDIVF", "OSCG", "TRELLIS_IO"}
# cells that neither hold data of a domain nor pass it on
TERMINAL = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA", "USRMCLK", "$scopeinfo", "GSR", "OSCG", "TRELLIS_IO",
            "DCSC", "TRELLIS_ECLKBUF", "DP16KD"}
IO_REGISTERS = {"IDDRX1F": "SCLK", "IDDRX2F": "SCLK", "ODDRX1F": "SCLK", "ODDRX2F": "SCLK"}

SOURCE_LINE = re.compile(r"([A-Za-z0-9_]+\.s?v:\d+)")
MADE_UP = re.compile(r"_(TRELLIS_[A-Z0-9]+|LUT4|CCU2C|PFUMX|L6MUX21|DP16KD|MULT18X18D)_|\$")


class NetlistError(Exception):
    pass


def ram_side(port):
    """Port A or B of a DP16KD pin, from its name (DIA3, ADB12, OCEA, CSB1, CLKA)."""
    match = re.match(r"(DI|DO|AD|CS|CE|OCE|WE|RST|CLK)([AB])\d*$", port)
    return match.group(2) if match else None


class Netlist:
    def __init__(self, path, domain_resets):
        try:
            design = json.loads(Path(path).read_text())
            modules = design["modules"]
            tops = [name for name, module in modules.items()
                    if str(module.get("attributes", {}).get("top", "0")).strip("0")]
            if len(tops) != 1:
                raise NetlistError(f"{len(tops)} top modules in {path}")
            top = modules[tops[0]]
            self.cells = top["cells"]
            netnames = top["netnames"]
            ports = top.get("ports", {})
        except (OSError, UnicodeDecodeError, json.JSONDecodeError, KeyError, TypeError, AttributeError) as error:
            raise NetlistError(f"cannot read {path}: {error}") from error

        self.names = {}
        for name, net in netnames.items():
            for index, bit in enumerate(net.get("bits", [])):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.names.setdefault(bit, []).append(label)
        self.inputs = {bit for port in ports.values() if port.get("direction") == "input"
                       for bit in port.get("bits", []) if isinstance(bit, int)}
        self.driver = {}
        self.sinks = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                if port not in directions:
                    raise NetlistError(f"{name} ({cell.get('type')}) has no direction for port {port}")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions[port] == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks.setdefault(bit, []).append((name, port))

        # clocked elements: flops, RAM write ports, block RAM ports, registered multipliers, I/O registers
        self.elements = {}
        for name in self.cells:
            for key, clock_pins in self._elements_of(name):
                self.elements[key] = (name, clock_pins)
        if not any(self.kind(key) == "TRELLIS_FF" for key in self.elements):
            raise NetlistError(f"no flops in {path}")
        self.domain = {key: self._domain_of(key) for key in sorted(self.elements)}
        self.own = self._own_resets(domain_resets)
        self._origin_memo = {}

    # cells and elements
    def parameter(self, name, key, default=""):
        return str(self.cells[name].get("parameters", {}).get(key, default)).strip()

    def pin(self, name, port):
        bits = [bit for bit in self.cells[name]["connections"].get(port, []) if isinstance(bit, int)]
        return bits[0] if bits else None

    def kind(self, key):
        return self.cells[self.elements[key][0]]["type"]

    def _elements_of(self, name):
        kind = self.cells[name]["type"]
        if kind == "TRELLIS_FF":
            return [(name, ["CLK"])]
        if kind == "TRELLIS_DPR16X4":
            return [(name, ["WCK"])]
        if kind == "DP16KD":
            return [(f"{name}/{side}", [f"CLK{side}"]) for side in "AB" if self.pin(name, f"CLK{side}") is not None]
        if kind == "MULT18X18D":
            clocks = sorted({self.parameter(name, key) for key in self.cells[name].get("parameters", {})
                             if key.endswith("_CLK") and self.parameter(name, key) != "NONE"})
            return [(name, clocks)] if clocks else []
        if kind in IO_REGISTERS:
            return [(name, [IO_REGISTERS[kind]])]
        return []

    def element_at(self, name, port):
        """Element that owns a pin of a cell, or None."""
        if self.cells[name]["type"] == "DP16KD":
            side = ram_side(port)
            key = f"{name}/{side}"
            return key if side and key in self.elements else None
        return name if name in self.elements else None

    def clock_root(self, net, seen=()):
        if net in self.inputs:
            return net
        if net not in self.driver or net in seen:
            return None
        name, port = self.driver[net]
        kind = self.cells[name]["type"]
        if kind in CLOCK_ROOTS:
            return net
        if kind in CLOCK_BUFFERS and port != CLOCK_BUFFERS[kind]:
            upstream = self.pin(name, CLOCK_BUFFERS[kind])
            return self.clock_root(upstream, seen + (net,)) if upstream is not None else None
        return None

    def _domain_of(self, key):
        name, clock_pins = self.elements[key]
        roots = set()
        for port in clock_pins:
            net = self.pin(name, port)
            root = self.clock_root(net) if net is not None else None
            if root is None:
                clock = self.label(net) if net is not None else "unconnected"
                raise NetlistError(f"cannot classify the clock of {name} ({self.cells[name]['type']}), "
                                   f"{port} on {clock}")
            roots.add(root)
        if len(roots) != 1:
            raise NetlistError(f"{name} ({self.cells[name]['type']}) has {len(roots)} clocks")
        return self.label(roots.pop(), deepest=False)

    def label(self, net, deepest=True):
        names = self.names.get(net, [])
        clean = [name for name in names if not MADE_UP.search(name)]
        if not clean:
            return names[0] if names else f"net {net}"
        depth = -1 if deepest else 1
        return min(clean, key=lambda name: (depth * name.count("."), len(name), name))

    def element_label(self, key):
        name = self.elements[key][0]
        if self.kind(key) != "TRELLIS_FF":
            return f"{key} ({self.kind(key)})"
        # the cell is named after its register, the Q net after the bit
        register = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", name)
        names = self.names.get(self.pin(name, "Q"), [])
        # a wire of the top level names a reset or copy on purpose, so it goes first
        top = [label for label in names if "." not in label and not MADE_UP.search(label)]
        own = [label for label in names if label.split("[")[0] == register and not MADE_UP.search(register)]
        label = min(top or own, key=len) if top or own else self.label(self.pin(name, "Q"))
        sources = [SOURCE_LINE.search(text) for text in self.cells[name].get("attributes", {}).get("src", "").split("|")
                   if "/share/yosys/" not in text]
        sources = [source.group(1) for source in sources if source]
        return f"{label} ({sources[0]})" if sources else label

    def asynchronous_reset(self, key):
        """Net of the asynchronous set or clear of an element, or None."""
        name = self.elements[key][0]
        kind = self.kind(key)
        if kind == "TRELLIS_FF":
            if self.parameter(name, "SRMODE", "LSR_OVER_CE") != "ASYNC":
                return None
            return self.pin(name, "LSR")
        if kind in IO_REGISTERS:
            return self.pin(name, "RST")
        return None

    def samples(self, key, port):
        """Whether an element is a flop that samples a pin of its cell on its clock."""
        name = self.elements[key][0]
        kind = self.kind(key)
        if kind == "TRELLIS_FF":
            if port == "DI":
                return True
            if port == "CE":
                return self.parameter(name, "CEMUX", "CE") not in ("1", "0")
            return port == "LSR" and self.asynchronous_reset(key) is None
        if kind in IO_REGISTERS:
            return port.startswith("D")
        return False

    # own resets of each domain
    def _own_resets(self, nets):
        own = set()
        for net_name in nets:
            bits = [bit for bit, names in self.names.items() if net_name in names]
            if not bits:
                raise NetlistError(f"domain reset {net_name} not in the netlist")
            head = self.driver.get(bits[0])
            if head is None or self.cells[head[0]]["type"] != "TRELLIS_FF":
                raise NetlistError(f"domain reset {net_name} is not driven by a flop")
            stage = head[0]
            # the stages of its synchronizer, flop to flop on the same clock
            while stage is not None and stage not in own:
                own.add(stage)
                upstream = self.driver.get(self.pin(stage, "DI"))
                stage = None
                if (upstream and upstream[0] in self.elements and self.kind(upstream[0]) == "TRELLIS_FF"
                        and self.domain[upstream[0]] == self.domain[head[0]]
                        and self.asynchronous_reset(upstream[0]) is not None):
                    stage = upstream[0]
        return own

    # backward: peer elements behind an asynchronous reset
    def _behind(self, net):
        """Element launching net, if any, and the nets that net follows combinationally."""
        if net not in self.driver:
            return None, []
        name, port = self.driver[net]
        kind = self.cells[name]["type"]
        element = self.element_at(name, port)
        pins = ()
        if kind in COMBINATIONAL:
            pins = COMBINATIONAL[kind].get(port, ())
        elif kind == "MULT18X18D" and element is None:
            pins = None
        elif element is None and kind not in TERMINAL:
            raise NetlistError(f"unknown cell type {kind} ({name}) driving {self.label(net)}")
        if pins is None:
            pins = [pin for pin, direction in self.cells[name]["port_directions"].items() if direction == "input"]
        return element, [self.pin(name, pin) for pin in pins if self.pin(name, pin) is not None]

    def origins(self, net, domain):
        """Elements of other domains that can change net at once, as seen from a domain."""
        key = (net, domain)
        if key in self._origin_memo:
            return self._origin_memo[key]
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            element, behind = self._behind(current)
            stack.extend(behind)
            if element is None:
                continue
            if self.domain[element] != domain:
                found.add(element)
            elif element not in self.own:
                reset = self.asynchronous_reset(element)
                if reset is not None:
                    stack.append(reset)
        self._origin_memo[key] = frozenset(found)
        return self._origin_memo[key]

    # forward: elements whose sampled inputs a flop reaches through logic
    def reached(self, key):
        found = set()
        stack = [self.pin(self.elements[key][0], "Q")]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for sink, port in self.sinks.get(net, []):
                kind = self.cells[sink]["type"]
                element = self.element_at(sink, port)
                if element is not None and self.samples(element, port):
                    found.add(element)
                if kind in COMBINATIONAL:
                    for output, pins in COMBINATIONAL[kind].items():
                        if pins is None or port in pins:
                            stack.append(self.pin(sink, output))
                elif kind == "MULT18X18D" and element is None:
                    stack.extend(self.pin(sink, output) for output, direction
                                 in self.cells[sink]["port_directions"].items() if direction == "output")
                elif element is None and kind not in TERMINAL:
                    raise NetlistError(f"unknown cell type {kind} ({sink}) reached from {self.element_label(key)}")
        return found


def find(netlist):
    """Listed flops, each with its domain, the peer domain, the peer's flops and the unreset sinks."""
    listed = []
    for name in sorted(netlist.elements):
        if netlist.kind(name) != "TRELLIS_FF" or name in netlist.own:
            continue
        reset = netlist.asynchronous_reset(name)
        if reset is None:
            continue
        domain = netlist.domain[name]
        sources = netlist.origins(reset, domain)
        if not sources:
            continue
        peers = {}
        for source in sources:
            peers.setdefault(netlist.domain[source], set()).add(source)
        reached = [sink for sink in netlist.reached(name) if netlist.domain[sink] == domain and sink != name]
        for peer, peer_sources in sorted(peers.items()):
            unreset = []
            for sink in reached:
                sink_reset = netlist.asynchronous_reset(sink)
                if sink_reset is None or not netlist.origins(sink_reset, domain) & peer_sources:
                    unreset.append(sink)
            if unreset:
                listed.append({"flop": name, "domain": domain, "peer": peer, "sources": sorted(peer_sources),
                               "unreset": sorted(unreset, key=netlist.element_label)})
    return listed


def instance_of(netlist, key):
    """Deepest instance that names a flop's output, and the module of its source line."""
    name = netlist.elements[key][0]
    deepest = re.sub(r"\[\d+\]$", "", netlist.label(netlist.pin(name, "Q")))
    instance = deepest.rsplit(".", 1)[0] if "." in deepest else "top"
    source = netlist.element_label(key).partition(" (")[2]
    module = source.split(".")[0]
    return f"{instance} ({module})" if module else instance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--domain-reset", action="append",
                        help=f"net of a domain's own reset, repeatable (default {', '.join(DOMAIN_RESETS)})")
    parser.add_argument("--details", help="file for every listed flop with all the flops it reaches")
    parser.add_argument("--shown", type=int, default=4, help="unreset flops printed per listed flop")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.domain_reset or DOMAIN_RESETS)
        listed = find(netlist)
    except (NetlistError, KeyError, TypeError, ValueError, RecursionError) as error:
        print(f"netlist {arguments.netlist}: {error}: FAIL")
        print("0 passed, 1 failed")
        sys.exit(1)

    domains = sorted(set(netlist.domain.values()))
    flops = sum(1 for name in netlist.elements if netlist.kind(name) == "TRELLIS_FF")
    print(f"{flops} flops in {len(domains)} clock domains: {', '.join(domains)}")
    print(f"own domain resets: {', '.join(sorted(netlist.element_label(name) for name in netlist.own))}")

    details = []
    groups = {}
    for entry in listed:
        label = netlist.element_label(entry["flop"])
        sources = [netlist.element_label(source) for source in entry["sources"]]
        unreset = [netlist.element_label(sink) for sink in entry["unreset"]]
        shown = ", ".join(unreset[:arguments.shown]) + (", ..." if len(unreset) > arguments.shown else "")
        print(f"{entry['domain']}: {label} cleared from {entry['peer']} ({', '.join(sources[:2])}"
              f"{', ...' if len(sources) > 2 else ''}), reaches {len(unreset)} unreset: {shown}")
        details.append(f"{entry['domain']}: {label} cleared from {entry['peer']} ({', '.join(sources)})")
        details.extend(f"  {sink}" for sink in unreset)
        group = groups.setdefault((instance_of(netlist, entry["flop"]), entry["domain"], entry["peer"]), [0, set()])
        group[0] += 1
        group[1].update(entry["unreset"])
    if arguments.details:
        Path(arguments.details).write_text("\n".join(details) + "\n")

    for (instance, domain, peer), (count, sinks) in sorted(groups.items()):
        print(f"{instance}: {domain} cleared from {peer}, {count} flops, {len(sinks)} unreset flops reached")

    failed = 0
    for domain in domains:
        count = sum(1 for entry in listed if entry["domain"] == domain)
        failed += count > 0
        print(f"domain {domain}: {count} flops listed: {'FAIL' if count else 'pass'}")
    print(f"{len(domains) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
