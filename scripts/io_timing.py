#!/usr/bin/env python3
import json
import math
import os
import subprocess
import sys
from pathlib import Path

CLOCK_CELLS = {"DCCA": "CLKI", "ECLKSYNCB": "ECLKI", "CLKDIVF": "CLKI", "TRELLIS_ECLKBUF": "ECLKI",
               "ECLKBRIDGECS": "CLK0"}
REGISTER_CELLS = ("IOLOGIC", "SIOLOGIC")
CLOCK_PINS = ("CLK", "ECLK")


# extraction, run inside nextpnr

def items(mapping):
    # the binding's iterators have no __iter__ of their own, so they are stepped by hand
    iterator = iter(mapping)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def text_map(mapping):
    return {item.first: str(item.second).strip() for item in items(mapping)}


def port_map(cell):
    return {item.first: item.second for item in items(cell.ports)}


def route_delay(context, net, user):
    return round(context.getDelayNS(context.getNetinfoRouteDelay(net, user)), 4)


def user_ref(net, cell, pin):
    for user in items(net.users):
        if user.cell is not None and user.cell.name == cell.name and user.port == pin:
            return user
    return None


def clock_chain(context, cell, pin):
    hops = []
    seen = set()
    while True:
        info = port_map(cell).get(pin)
        net = info.net if info is not None else None
        if net is None or net.driver.cell is None or net.name in seen:
            return hops
        seen.add(net.name)
        user = user_ref(net, cell, pin)
        driver = net.driver.cell
        hops.append({"net": net.name, "from": driver.name, "from_type": driver.type,
                     "from_pin": net.driver.port, "to": cell.name, "to_pin": pin,
                     "delay": route_delay(context, net, user) if user is not None else None})
        if driver.type not in CLOCK_CELLS:
            return hops
        cell, pin = driver, CLOCK_CELLS[driver.type]


def describe_register(context, cell):
    record = {"cell": cell.name, "type": cell.type, "params": text_map(cell.params), "clocks": {}}
    for pin in CLOCK_PINS:
        if port_map(cell).get(pin) is not None and port_map(cell)[pin].net is not None:
            record["clocks"][pin] = clock_chain(context, cell, pin)
    return record


def extract(context, path):
    cells = {item.first: item.second for item in items(context.cells)}
    pads = []
    for name in sorted(cells):
        cell = cells[name]
        if cell.type not in ("TRELLIS_IO", "USRMCLK"):
            continue
        attributes = text_map(cell.attrs)
        pad = {"cell": name, "type": cell.type, "port": name.removesuffix("$tr_io"),
               "site": str(cell.bel), "ball": attributes.get("LOC", ""),
               "io_type": attributes.get("IO_TYPE", ""), "dir": text_map(cell.params).get("DIR", ""),
               "arcs": [], "registers": []}
        for pin, info in sorted(port_map(cell).items()):
            net = info.net
            if net is None or pin == "B":
                continue
            if net.driver.cell is not None and net.driver.cell.name == name:
                peers = [(user, user.cell) for user in items(net.users) if user.cell is not None]
                for user, peer in peers:
                    pad["arcs"].append({"pin": pin, "net": net.name, "direction": "in", "peer": peer.name,
                                        "peer_type": peer.type, "peer_pin": user.port,
                                        "delay": route_delay(context, net, user)})
                    if peer.type in REGISTER_CELLS or peer.type == "TRELLIS_FF":
                        pad["registers"].append(describe_register(context, peer))
            elif net.driver.cell is not None:
                peer = net.driver.cell
                user = user_ref(net, cell, pin)
                pad["arcs"].append({"pin": pin, "net": net.name, "direction": "out", "peer": peer.name,
                                    "peer_type": peer.type, "peer_pin": net.driver.port,
                                    "delay": route_delay(context, net, user) if user is not None else None})
                if peer.type in REGISTER_CELLS or peer.type == "TRELLIS_FF":
                    pad["registers"].append(describe_register(context, peer))
        pads.append(pad)
    Path(path).write_text(json.dumps({"pads": pads}, indent=1) + "\n")


# interfaces and their ports

ADC_LANES = ["fco_p", "data_p[0]", "data_p[1]", "data_p[2]", "data_p[3]"]
SDRAM_COMMANDS = (["sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]
                  + [f"sdram_ba[{i}]" for i in range(2)] + [f"sdram_addr[{i}]" for i in range(12)]
                  + [f"sdram_dqm[{i}]" for i in range(4)])
SDRAM_DATA = [f"sdram_dq[{i}]" for i in range(32)]
RGMII_TX_DATA = ["rgmii_tx_ctl"] + [f"rgmii_txd[{i}]" for i in range(4)]
RGMII_RX_DATA = ["rgmii_rx_ctl"] + [f"rgmii_rxd[{i}]" for i in range(4)]
FLASH_CLOCK = "u_registers.flash.clock_pin"

INTERFACES = {
    "adc_left": ["adc_left_dco_p"] + [f"adc_left_{lane}" for lane in ADC_LANES],
    "adc_right": ["adc_right_dco_p"] + [f"adc_right_{lane}" for lane in ADC_LANES],
    "sdram": ["sdram_clk"] + SDRAM_COMMANDS + SDRAM_DATA,
    "rgmii_tx": ["rgmii_txc"] + RGMII_TX_DATA,
    "rgmii_rx": ["rgmii_rxc"] + RGMII_RX_DATA,
    "spi": ["spi_sck", "spi_mosi", "spi_cs_n", "spi_miso"],
    "mdio": ["phy_mdc", "phy_mdio"],
    "flash": [FLASH_CLOCK, "flash_mosi", "flash_miso", "flash_cs_n"],
}

# ports without a cycle budget, with the reason printed beside their routed delays
UNTIMED = {
    "clk_ref_25": "PLL reference, only its jitter matters",
    "board_reset_n": "asynchronous, released through reset synchronizers",
    "phy_int_n": "level, synchronized in proc",
    "phy_reset_n": "level held by a register for many cycles",
    "reboot_n": "pulse of 65,536 proc cycles",
    "mcu_irq": "level, read by the MCU over SPI",
    "chirp_trigger": "event, its rise is counted in samples at a fixed latency, a forced fall is asynchronous",
    "frame_pulse": "event, its rise is counted in samples at a fixed latency, a forced fall is asynchronous",
    "led[0]": "indicator",
    "led[1]": "indicator",
    "led[2]": "indicator",
    "led[3]": "indicator",
    "flash_cs_n": "changes only between transfers, at least one SPI frame away from a clock edge",
}

# every clock chain must end where the clock plan puts it
CLOCK_ROOTS = {
    "adc_left": ("TRELLIS_IO", "adc_left_dco_p$tr_io"),
    "adc_right": ("TRELLIS_IO", "adc_right_dco_p$tr_io"),
    "rgmii_rx": ("TRELLIS_IO", "rgmii_rxc$tr_io"),
    "clk_mem": ("EHXPLLL", "CLKOP"),
    "clk_sdram": ("EHXPLLL", "CLKOS3"),
    "clk_tx": ("EHXPLLL", "CLKOS"),
    "clk_tx90": ("EHXPLLL", "CLKOS2"),
}

# figures that no installed tool gives, each with the part it assumes
ASSUMED = {
    "adc_skew": (0.30, "ADC data to DCO skew"),
    "adc_jitter": (0.10, "ADC DCO jitter and duty-cycle distortion"),
    "adc_board": (0.05, "board, lane to DCO within one side, 7 mm"),
    "edge_tree": ((0.30, 0.80), "ECLKSYNCB and edge clock tree insertion"),
    "tap": (0.025, "DELAYF tap size"),
    "phy_rx_window": (1.20, "PHY output window with its receive delay on"),
    "rgmii_board": (0.10, "board, clock to data, 15 mm"),
    "primary_tree": ((0.30, 0.60), "primary clock tree insertion from a PCLK pin"),
    "tree_difference": (0.10, "primary clock tree, two clocks to neighbouring I/O cells"),
    "pll_phase": (0.10, "PLL B phase error between outputs"),
    "pll_jitter": (0.10, "PLL B output jitter, peak"),
    "duty_cycle": (0.20, "duty-cycle distortion on the falling-edge nibble"),
    "pin_skew": (0.10, "pin-to-pin output skew within a bank"),
    "phy_tx_setup_hold": (1.00, "PHY input setup and hold with its transmit delay off"),
    "sdram_board_skew": (0.30, "board, SDRAM clock to command and address"),
    "sdram_tis_tih": ((1.50, 0.80), "SDRAM tIS and tIH, -7 grade"),
    "sdram_tac_toh": ((5.40, 2.50), "SDRAM tAC at CAS latency 3 and tOH, -7 grade"),
    "sdram_flights": ((0.40, 1.20), "board, clock and data flights together"),
    "spi_trace": (1.00, "board, MCU to FPGA trace"),
    "mdio_board_skew": (1.00, "board, MDC to MDIO"),
    "mdio_flights": ((0.50, 2.00), "board, MDC and MDIO flights together"),
    "usrmclk_pin": ((0.50, 6.00), "USRMCLK to the configuration clock pin and its trace"),
    "flash_valid": ((0.00, 8.00), "flash output hold to valid after its clock falls"),
    "flash_trace": ((0.50, 1.00), "board, flash data trace"),
    "flash_setup_hold": ((2.00, 5.00), "flash input setup and hold"),
}

# design and specification figures
PROC_PERIOD = 1000 / 90
MEM_PERIOD = 10.0
SDRAM_PHASE = 6.0
BIT_TIME_ADC = 1000 / 320
MAX_TAPS = 63


class InputError(Exception):
    pass


def assumed(key):
    value, _ = ASSUMED[key]
    return value


def assumed_label(key):
    return "assumed, " + ASSUMED[key][1]


# speed-grade figures

TRELLIS_PLACES = [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database",
                  "/usr/share/trellis/database"]


def trellis_cells():
    for place in TRELLIS_PLACES:
        path = Path(place) / "ECP5" / "timing" / "speed_8" / "cells.json"
        if place and path.is_file():
            return path
    raise InputError("no Trellis timing database (ECP5/timing/speed_8/cells.json), set TRELLIS_DB")


class SpeedGrade:
    def __init__(self, path):
        try:
            self.cells = json.loads(Path(path).read_text())
        except (OSError, json.JSONDecodeError) as error:
            raise InputError(f"cannot read {path}: {error}") from error

    def entries(self, cell):
        if cell not in self.cells:
            raise InputError(f"speed-grade data has no {cell}")
        return self.cells[cell]

    def path(self, cell, source, sink):
        # smallest and largest of the corner figures, in ns
        for entry in self.entries(cell):
            if entry.get("type") == "IOPath" and entry.get("from_pin") == source and entry.get("to_pin") == sink:
                figures = entry["rising"] + entry["falling"]
                return min(figures) / 1000, max(figures) / 1000
        raise InputError(f"speed-grade data has no {cell} {source} to {sink}")

    def setup_hold(self, cell, pin):
        for entry in self.entries(cell):
            if entry.get("type") == "SetupHold" and entry.get("pin") == pin:
                return max(entry["setup"]) / 1000, max(entry["hold"]) / 1000
        raise InputError(f"speed-grade data has no setup and hold of {cell} {pin}")


# routed figures

class Routes:
    def __init__(self, path):
        try:
            data = json.loads(Path(path).read_text())
            self.pads = {pad["port"]: pad for pad in data["pads"]}
        except (OSError, json.JSONDecodeError, KeyError, TypeError) as error:
            raise InputError(f"cannot read the routed delays {path}: {error}") from error

    def pad(self, port):
        if port not in self.pads:
            raise InputError(f"no routed pad for {port}")
        return self.pads[port]

    def arc(self, port, pin, peer_types):
        found = [arc for arc in self.pad(port)["arcs"] if arc["pin"] == pin and arc["peer_type"] in peer_types]
        if not found or any(arc["delay"] is None for arc in found):
            raise InputError(f"{port}: no routed arc on {pin} to {'/'.join(peer_types)}")
        return max(arc["delay"] for arc in found)

    def register(self, port, types):
        found = [register for register in self.pad(port)["registers"] if register["type"] in types]
        if not found:
            raise InputError(f"{port}: no {'/'.join(types)} register")
        return found[0]

    def clock(self, port, types, pin, root):
        chain = self.register(port, types)["clocks"].get(pin)
        if not chain:
            raise InputError(f"{port}: no clock on {pin}")
        last = chain[-1]
        kind, name = CLOCK_ROOTS[root]
        if last["from_type"] != kind or (last["from"] if kind == "TRELLIS_IO" else last["from_pin"]) != name:
            raise InputError(f"{port}: {pin} comes from {last['from_type']} {last['from']} {last['from_pin']}, "
                             f"not {root}")
        if any(hop["delay"] is None for hop in chain):
            raise InputError(f"{port}: a hop of its {pin} clock has no routed delay")
        return sum(hop["delay"] for hop in chain)


# budgets

class Budget:
    def __init__(self, name, columns):
        self.name = name
        self.columns = columns
        self.rows = []
        self.note = None

    def add(self, label, first, second, source):
        self.rows.append((label, first, second, source))

    def margins(self):
        return (sum(row[1] for row in self.rows), sum(row[2] for row in self.rows))

    def lines(self):
        text = [f"budget {self.name} (ns, {self.columns[0]} and {self.columns[1]})"]
        for label, first, second, source in self.rows:
            text.append(f"  {label:<62} {first:8.3f} {second:8.3f}  {source}")
        first, second = self.margins()
        text.append(f"  {'margin':<62} {first:8.3f} {second:8.3f}")
        return text


def spread(values):
    return min(values), max(values)


def adc_budget(side, routes, grade):
    lanes = [f"adc_{side}_{lane}" for lane in ADC_LANES]
    clock = [routes.clock(lane, ("IOLOGIC",), "ECLK", f"adc_{side}") for lane in lanes]
    data = [routes.arc(lane, "O", ("IOLOGIC",)) for lane in lanes]
    for lane in lanes:
        mode = routes.register(lane, ("IOLOGIC",))["params"].get("IDDRXN.MODE")
        if mode != "IDDRX2":
            raise InputError(f"{lane}: IDDRXN.MODE {mode}, not IDDRX2")
    tree = assumed("edge_tree")
    setup, hold = grade.setup_hold("IOLOGIC:MODE=IDDRX2F", "DI")
    budget = Budget(f"adc_{side} capture", ("setup", "hold"))
    budget.add("half bit time at 320 Mb/s", BIT_TIME_ADC / 2, BIT_TIME_ADC / 2, "specification")
    budget.add("data to DCO skew at the ADC", -assumed("adc_skew"), -assumed("adc_skew"), assumed_label("adc_skew"))
    budget.add("DCO jitter and duty cycle", -assumed("adc_jitter"), -assumed("adc_jitter"),
               assumed_label("adc_jitter"))
    budget.add("board skew", -assumed("adc_board"), -assumed("adc_board"), assumed_label("adc_board"))
    budget.add("DCO pad to ECLKSYNCB and edge clock to IDDRX2F, routed", min(clock), -max(clock), "nextpnr")
    budget.add("edge clock insertion not in the timing data", tree[0], -tree[1], assumed_label("edge_tree"))
    budget.add("lane pad to IDDRX2F, routed", -max(data), min(data), "nextpnr")
    budget.add("IDDRX2F setup and hold", -setup, -hold, "Trellis speed 8")
    # the DELAYF taps move the data later, so the best count balances the two columns
    first, second = budget.margins()
    step = assumed("tap")
    taps = max(0, min(MAX_TAPS, round((first - second) / (2 * step))))
    fewest = max(0, math.ceil(-second / step - 1e-9))
    most = min(MAX_TAPS, math.floor(first / step + 1e-9))
    budget.add(f"DELAYF, {taps} taps", -taps * step, taps * step, assumed_label("tap"))
    budget.note = (f"margins {first:.3f} and {second:.3f} at 0 taps, both met from {fewest} to {most} taps "
                   f"of 0 to {MAX_TAPS}")
    return budget


def rgmii_rx_budget(routes, grade):
    clock = [routes.clock(port, ("IOLOGIC", "SIOLOGIC"), "CLK", "rgmii_rx") for port in RGMII_RX_DATA]
    for port in RGMII_RX_DATA:
        x1_register(routes, port)
    data = [routes.arc(port, "O", ("IOLOGIC", "SIOLOGIC")) for port in RGMII_RX_DATA]
    tree = assumed("primary_tree")
    setup, hold = grade.setup_hold("IOLOGIC:MODE=IDDRX1F", "DI")
    budget = Budget("rgmii receive", ("setup", "hold"))
    budget.add("PHY output window", assumed("phy_rx_window"), assumed("phy_rx_window"), assumed_label("phy_rx_window"))
    budget.add("board skew", -assumed("rgmii_board"), -assumed("rgmii_board"), assumed_label("rgmii_board"))
    budget.add("RXC pad to DCCA and clock to IDDRX1F, routed", min(clock), -max(clock), "nextpnr")
    budget.add("primary clock insertion not in the timing data", tree[0], -tree[1], assumed_label("primary_tree"))
    budget.add("data pad to IDDRX1F, routed", -max(data), min(data), "nextpnr")
    budget.add("IDDRX1F setup and hold", -setup, -hold, "Trellis speed 8")
    return budget


def x1_register(routes, port):
    mode = routes.register(port, ("IOLOGIC", "SIOLOGIC"))["params"].get("MODE")
    if mode != "IDDRX1_ODDRX1":
        raise InputError(f"{port}: I/O register in mode {mode}, not IDDRX1_ODDRX1")


def output_path(routes, grade, port, io_type):
    # clock to pad of an ODDRX1F output, without the clock
    x1_register(routes, port)
    clock_to_output = grade.path("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    buffer = grade.path(f"PIO:IOTYPE={io_type}", "PADDO", "PAD")
    route = routes.arc(port, "IOLDO", ("IOLOGIC", "SIOLOGIC"))
    return clock_to_output, route, buffer


def rgmii_tx_budget(routes, grade):
    txc = routes.clock("rgmii_txc", ("IOLOGIC", "SIOLOGIC"), "CLK", "clk_tx90")
    data = [routes.clock(port, ("IOLOGIC", "SIOLOGIC"), "CLK", "clk_tx") for port in RGMII_TX_DATA]
    txc_path = output_path(routes, grade, "rgmii_txc", "LVCMOS25")
    data_paths = [output_path(routes, grade, port, "LVCMOS25") for port in RGMII_TX_DATA]
    budget = Budget("rgmii transmit", ("setup", "hold"))
    budget.add("TXC 90 degrees after the data, CLKOS2 against CLKOS", 2.0, 2.0, "clock plan")
    budget.add("phase error of the 90 degree output", -assumed("pll_phase"), -assumed("pll_phase"),
               assumed_label("pll_phase"))
    budget.add("output jitter", -assumed("pll_jitter"), -assumed("pll_jitter"), assumed_label("pll_jitter"))
    budget.add("duty-cycle distortion", -assumed("duty_cycle"), -assumed("duty_cycle"), assumed_label("duty_cycle"))
    budget.add("PLL B to the ODDRX1F clocks, TXC less data, routed", txc - max(data), -(txc - min(data)), "nextpnr")
    budget.add("primary clock tree, TXC less data", -assumed("tree_difference"), -assumed("tree_difference"),
               assumed_label("tree_difference"))
    budget.add("IOLDO to pad, TXC less data, routed", txc_path[1] - max(path[1] for path in data_paths),
               -(txc_path[1] - min(path[1] for path in data_paths)), "nextpnr")
    budget.add("ODDRX1F and output buffers, one cell type on every pin", 0.0, 0.0, "Trellis speed 8")
    budget.add("pin-to-pin output skew", -assumed("pin_skew"), -assumed("pin_skew"), assumed_label("pin_skew"))
    budget.add("board skew", -assumed("rgmii_board"), -assumed("rgmii_board"), assumed_label("rgmii_board"))
    budget.add("PHY setup and hold", -assumed("phy_tx_setup_hold"), -assumed("phy_tx_setup_hold"),
               assumed_label("phy_tx_setup_hold"))
    return budget


def sdram_budgets(routes, grade):
    clock = routes.clock("sdram_clk", ("IOLOGIC", "SIOLOGIC"), "CLK", "clk_sdram")
    commands = [routes.clock(port, ("IOLOGIC", "SIOLOGIC"), "CLK", "clk_mem") for port in SDRAM_COMMANDS + SDRAM_DATA]
    clock_path = output_path(routes, grade, "sdram_clk", "LVCMOS33")
    command_paths = [output_path(routes, grade, port, "LVCMOS33") for port in SDRAM_COMMANDS + SDRAM_DATA]
    tis, tih = assumed("sdram_tis_tih")

    command = Budget("sdram command, address and write data", ("setup", "hold"))
    command.add("clk_sdram after clk_mem, CLKOS3", SDRAM_PHASE, -SDRAM_PHASE, "clock plan")
    command.add("period of clk_mem", 0.0, MEM_PERIOD, "clock plan")
    command.add("PLL B to the ODDRX1F clocks, clock pin less the others, routed", clock - max(commands),
                -(clock - min(commands)), "nextpnr")
    command.add("primary clock tree, clock pin less the others", -assumed("tree_difference"),
                -assumed("tree_difference"), assumed_label("tree_difference"))
    command.add("IOLDO to pad, clock pin less the others, routed",
                clock_path[1] - max(path[1] for path in command_paths),
                -(clock_path[1] - min(path[1] for path in command_paths)), "nextpnr")
    command.add("ODDRX1F and output buffers, one cell type on every pin", 0.0, 0.0, "Trellis speed 8")
    command.add("pin-to-pin output skew", -assumed("pin_skew"), -assumed("pin_skew"), assumed_label("pin_skew"))
    command.add("board skew", -assumed("sdram_board_skew"), -assumed("sdram_board_skew"),
                assumed_label("sdram_board_skew"))
    command.add("SDRAM tIS and tIH", -tis, -tih, assumed_label("sdram_tis_tih"))

    # read data: launched by the SDRAM clock, taken by IDDRX1F on clk_mem four edges after the READ
    capture = [routes.clock(port, ("IOLOGIC", "SIOLOGIC"), "CLK", "clk_mem") for port in SDRAM_DATA]
    data = [routes.arc(port, "O", ("IOLOGIC", "SIOLOGIC")) for port in SDRAM_DATA]
    tac, toh = assumed("sdram_tac_toh")
    flights = assumed("sdram_flights")
    buffer_in = grade.path("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI")
    setup, hold = grade.setup_hold("IOLOGIC:MODE=IDDRX1F", "DI")
    read = Budget("sdram read data", ("setup", "hold"))
    read.add("two periods less the clock phase, one period less for hold", 2 * MEM_PERIOD - SDRAM_PHASE,
             SDRAM_PHASE - MEM_PERIOD, "clock plan")
    read.add("SDRAM tAC and tOH", -tac, toh, assumed_label("sdram_tac_toh"))
    read.add("PLL B to the ODDRX1F of the clock less to the IDDRX1F, routed", -(clock - min(capture)),
             clock - max(capture), "nextpnr")
    read.add("primary clock tree, clock pin less the data pins", -assumed("tree_difference"),
             -assumed("tree_difference"), assumed_label("tree_difference"))
    read.add("ODDRX1F clock to output of the clock pin", -clock_path[0][1], clock_path[0][0], "Trellis speed 8")
    read.add("IOLDO to pad of the clock pin, routed", -clock_path[1], clock_path[1], "nextpnr")
    read.add("output buffer of the clock pin", -clock_path[2][1], clock_path[2][0], "Trellis speed 8")
    read.add("board flights", -flights[1], flights[0], assumed_label("sdram_flights"))
    read.add("input buffer of the data pins", -buffer_in[1], buffer_in[0], "Trellis speed 8")
    read.add("data pad to IDDRX1F, routed", -max(data), min(data), "nextpnr")
    read.add("IDDRX1F setup and hold", -setup, -hold, "Trellis speed 8")
    return [command, read]


def fabric_output(routes, grade, port, io_type):
    clock_to_output = grade.path("SLOGICB", "CLK", "Q0")
    route = routes.arc(port, "I", ("TRELLIS_FF",))
    buffer = grade.path(f"PIO:IOTYPE={io_type}", "PADDO", "PAD")
    return (clock_to_output[0] + route + buffer[0], clock_to_output[1] + route + buffer[1])


def fabric_input(routes, grade, port, io_type):
    buffer = grade.path(f"PIO:IOTYPE={io_type}", "PAD", "PADDI")
    route = routes.arc(port, "O", ("TRELLIS_FF",))
    return buffer, route


def spi_budgets(routes, grade):
    sck_buffer, sck = fabric_input(routes, grade, "spi_sck", "LVCMOS33")
    _, mosi = fabric_input(routes, grade, "spi_mosi", "LVCMOS33")
    _, select = fabric_input(routes, grade, "spi_cs_n", "LVCMOS33")
    clock_to_output = grade.path("SLOGICB", "CLK", "Q0")
    miso_route = routes.arc("spi_miso", "I", ("TRELLIS_FF",))
    miso_buffer = grade.path("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD")
    _, flop_hold = grade.setup_hold("SLOGICB", "M0")
    trace = assumed("spi_trace")

    miso = Budget("spi MISO at the MCU at 10 MHz", ("setup", "hold"))
    miso.add("SCK period", 100.0, 0.0, "specification")
    miso.add("SCK trace", -trace, trace, assumed_label("spi_trace"))
    miso.add("SCK input buffer", -sck_buffer[1], sck_buffer[0], "Trellis speed 8")
    miso.add("SCK pad to the first synchronizer flop, routed", -sck, sck, "nextpnr")
    miso.add("synchronizer, edge detect and MISO register, 2 to 3 proc cycles", -3 * PROC_PERIOD,
             2 * PROC_PERIOD, "design")
    miso.add("MISO register clock to output", -clock_to_output[1], clock_to_output[0], "Trellis speed 8")
    miso.add("MISO register to pad, routed", -miso_route, miso_route, "nextpnr")
    miso.add("MISO output buffer", -miso_buffer[1], miso_buffer[0], "Trellis speed 8")
    miso.add("MISO trace", -trace, trace, assumed_label("spi_trace"))
    miso.add("setup and hold the slave guarantees", -50.0, -25.0, "specification")

    # inputs: the three pins pass one buffer type, so only their routes differ
    data = Budget("spi MOSI at the synchronizer", ("setup", "hold"))
    data.add("MOSI setup and hold at the balls, master limits", 5.0, 15.0, "specification")
    data.add("MOSI route less SCK route", -(mosi - sck), mosi - sck, "nextpnr")
    data.add("sampling uncertainty, one proc cycle", 0.0, -PROC_PERIOD, "design")
    data.add("synchronizer flop setup and hold", 0.0, -flop_hold, "Trellis speed 8")

    frame = Budget("spi CS_N at the synchronizer", ("lead", "lag"))
    frame.add("CS_N low before the first and high after the last SCK edge", 20.0, 20.0, "specification")
    frame.add("CS_N route less SCK route", -(select - sck), select - sck, "nextpnr")
    frame.add("sampling uncertainty, one proc cycle", -PROC_PERIOD, -PROC_PERIOD, "design")
    frame.add("synchronizer flop setup and hold", 0.0, -flop_hold, "Trellis speed 8")
    return [miso, data, frame]


def mdio_budgets(routes, grade):
    mdc = routes.arc("phy_mdc", "I", ("TRELLIS_FF",))
    mdio_out = routes.arc("phy_mdio", "I", ("TRELLIS_FF",))
    buffer_in, mdio_in = fabric_input(routes, grade, "phy_mdio", "LVCMOS25")
    clock_to_output = grade.path("SLOGICB", "CLK", "Q0")
    buffer_out = grade.path("PIO:IOTYPE=LVCMOS25", "PADDO", "PAD")
    _, flop_hold = grade.setup_hold("SLOGICB", "M0")

    write = Budget("mdio write at the PHY", ("setup", "hold"))
    write.add("half MDC period, MDIO changes with the falling edge", 200.0, 200.0, "design")
    write.add("MDIO route less MDC route", -(mdio_out - mdc), mdio_out - mdc, "nextpnr")
    write.add("board skew", -assumed("mdio_board_skew"), -assumed("mdio_board_skew"), assumed_label("mdio_board_skew"))
    write.add("PHY setup and hold", -10.0, -10.0, "IEEE 802.3 clause 22")

    flights = assumed("mdio_flights")
    read = Budget("mdio read at the synchronizer", ("setup", "hold"))
    read.add("MDC period less one proc cycle, one proc cycle for hold", 400.0 - PROC_PERIOD, PROC_PERIOD, "design")
    read.add("PHY output delay after MDC rises, 0 to 300 ns", -300.0, 0.0, "IEEE 802.3 clause 22")
    read.add("MDC register clock to output", -clock_to_output[1], clock_to_output[0], "Trellis speed 8")
    read.add("MDC register to pad, routed", -mdc, mdc, "nextpnr")
    read.add("MDC output buffer", -buffer_out[1], buffer_out[0], "Trellis speed 8")
    read.add("board flights", -flights[1], flights[0], assumed_label("mdio_flights"))
    read.add("MDIO input buffer", -buffer_in[1], buffer_in[0], "Trellis speed 8")
    read.add("MDIO pad to the first synchronizer flop, routed", -mdio_in, mdio_in, "nextpnr")
    read.add("synchronizer flop setup and hold", 0.0, -flop_hold, "Trellis speed 8")
    return [write, read]


def flash_budgets(routes, grade):
    clock_route = routes.arc(FLASH_CLOCK, "PADDO", ("TRELLIS_FF",))
    mosi_route = routes.arc("flash_mosi", "I", ("TRELLIS_FF",))
    buffer_in, miso_route = fabric_input(routes, grade, "flash_miso", "LVCMOS33")
    buffer_out = grade.path("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD")
    clock_to_output = grade.path("SLOGICB", "CLK", "Q0")
    _, flop_hold = grade.setup_hold("SLOGICB", "M0")
    pin = assumed("usrmclk_pin")
    trace = assumed("flash_trace")
    valid = assumed("flash_valid")
    flash_setup, flash_hold = assumed("flash_setup_hold")

    miso = Budget("flash MISO at the register", ("setup", "hold"))
    miso.add("bit taken 7 proc cycles after the clock fell, next fall 8 cycles after", 7 * PROC_PERIOD,
             PROC_PERIOD, "design")
    miso.add("clock register clock to output", -clock_to_output[1], clock_to_output[0], "Trellis speed 8")
    miso.add("clock register to USRMCLK, routed", -clock_route, clock_route, "nextpnr")
    miso.add("USRMCLK to the flash", -pin[1], pin[0], assumed_label("usrmclk_pin"))
    miso.add("flash output hold to valid", -valid[1], valid[0], assumed_label("flash_valid"))
    miso.add("MISO trace", -trace[1], trace[0], assumed_label("flash_trace"))
    miso.add("MISO input buffer", -buffer_in[1], buffer_in[0], "Trellis speed 8")
    miso.add("MISO pad to the register, routed", -miso_route, miso_route, "nextpnr")
    miso.add("register setup and hold", 0.0, -flop_hold, "Trellis speed 8")

    mosi = Budget("flash MOSI at the flash", ("setup", "hold"))
    mosi.add("four proc cycles either side of the rising clock", 4 * PROC_PERIOD, 4 * PROC_PERIOD, "design")
    mosi.add("clock register to USRMCLK less MOSI register to pad, routed", clock_route - mosi_route,
             -(clock_route - mosi_route), "nextpnr")
    mosi.add("USRMCLK to the flash", pin[0], -pin[1], assumed_label("usrmclk_pin"))
    mosi.add("MOSI output buffer", -buffer_out[1], buffer_out[0], "Trellis speed 8")
    mosi.add("MOSI trace", -trace[1], trace[0], assumed_label("flash_trace"))
    mosi.add("flash setup and hold", -flash_setup, -flash_hold, assumed_label("flash_setup_hold"))
    return [mosi, miso]


# ports and report

def top_ports(path):
    # the port list heads the routed JSON, so only the lines before the cells are parsed
    text = []
    try:
        with open(path) as handle:
            for line in handle:
                if line.strip().startswith('"cells"'):
                    break
                text.append(line)
            else:
                raise InputError(f"{path}: no cells section after the ports")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from error
    head = "".join(text).rstrip().rstrip(",") + "}}}"
    try:
        ports = json.loads(head)["modules"]["top"]["ports"]
    except (json.JSONDecodeError, KeyError) as error:
        raise InputError(f"{path}: cannot parse the port list: {error}") from error
    names = []
    for name, port in ports.items():
        width = len(port["bits"])
        names.extend([name] if width == 1 else [f"{name}[{i}]" for i in range(width)])
    return names


def describe(pad):
    arcs = []
    for arc in pad["arcs"]:
        arrow = "to" if arc["direction"] == "in" else "from"
        delay = "no delay" if arc["delay"] is None else f"{arc['delay']:.3f} ns"
        arcs.append(f"{arc['pin']} {arrow} {arc['peer_type']}.{arc['peer_pin']} {delay}")
    return ", ".join(arcs)


def check_ports(names, routes):
    results = []
    budgeted = {port for ports in INTERFACES.values() for port in ports}
    for port in names + [FLASH_CLOCK]:
        where = [interface for interface, ports in INTERFACES.items() if port in ports]
        pad = routes.pads.get(port)
        if pad is None:
            results.append((f"port {port}: no routed pad", False))
        elif not pad["arcs"] or any(arc["delay"] is None for arc in pad["arcs"]):
            results.append((f"port {port}: no routed delay", False))
        elif port in UNTIMED:
            group = f"{where[0]}, " if where else ""
            results.append((f"port {port} ({pad['ball']}, {pad['io_type']}): {describe(pad)}; {group}untimed, "
                            f"{UNTIMED[port]}", True))
        elif port == FLASH_CLOCK:
            results.append((f"flash clock (USRMCLK {port}): {describe(pad)}; {where[0]}", True))
        elif where:
            results.append((f"port {port} ({pad['ball']}, {pad['io_type']}): {describe(pad)}; {where[0]}", True))
        else:
            results.append((f"port {port}: in no interface", False))
    for port in sorted(set(routes.pads) - set(names) - {FLASH_CLOCK}):
        results.append((f"pad {port}: not a top-level port", False))
    for port in sorted(budgeted - set(names) - {FLASH_CLOCK}):
        results.append((f"port {port}: budgeted but not in the design", False))
    return results


BUDGETS = [
    lambda routes, grade: [adc_budget("left", routes, grade)],
    lambda routes, grade: [adc_budget("right", routes, grade)],
    lambda routes, grade: [rgmii_tx_budget(routes, grade)],
    lambda routes, grade: [rgmii_rx_budget(routes, grade)],
    sdram_budgets,
    spi_budgets,
    mdio_budgets,
    flash_budgets,
]


def report(routed, routes_path, cells_path):
    lines = []
    results = []
    try:
        names = top_ports(routed)
        routes = Routes(routes_path)
        grade = SpeedGrade(cells_path)
        results += check_ports(names, routes)
    except InputError as error:
        return lines, results + [(f"input: {error}", False)]
    # one budget that cannot be filled fails alone, the others are still reported
    for make in BUDGETS:
        try:
            made = make(routes, grade)
        except InputError as error:
            results.append((f"input: {error}", False))
            continue
        for budget in made:
            lines += budget.lines()
            if budget.note:
                lines.append(f"  {budget.note}")
            for column, margin in zip(budget.columns, budget.margins()):
                results.append((f"{budget.name} {column}: margin {margin:.3f} ns", margin >= 0))
    return lines, results


def extract_routes(routed, routes_path):
    lpf = Path(__file__).resolve().parents[1] / "constraints" / "shelter_rim.lpf"
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--json", str(routed),
               "--lpf", str(lpf), "--run", str(Path(__file__).resolve())]
    environment = dict(os.environ, IO_TIMING_ROUTES=str(routes_path))
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"nextpnr-ecp5 did not run: {error}") from error
    if result.returncode != 0 or not Path(routes_path).is_file():
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-5:])
        raise InputError(f"nextpnr-ecp5 exit {result.returncode}:\n{tail}")


def main(arguments):
    import argparse
    parser = argparse.ArgumentParser(description="external interface timing budgets of one routed seed")
    parser.add_argument("out")
    parser.add_argument("seed")
    parser.add_argument("--routes", help="routed pad delays written by an earlier run, instead of nextpnr")
    parser.add_argument("--cells", help="speed-grade cells.json, instead of the installed Trellis database")
    options = parser.parse_args(arguments)

    folder = Path(options.out)
    routed = folder / f"routed_{options.seed}.json"
    results = []
    lines = []
    try:
        if not routed.is_file():
            raise InputError(f"missing {routed}")
        cells = Path(options.cells) if options.cells else trellis_cells()
        routes = Path(options.routes) if options.routes else folder / f"io_routes_{options.seed}.json"
        if not options.routes:
            routes.unlink(missing_ok=True)
            extract_routes(routed, routes)
        lines, results = report(routed, routes, cells)
    except InputError as error:
        results.append((f"input: {error}", False))

    passed = sum(1 for _, good in results if good)
    failed = len(results) - passed
    text = lines + [f"{message}: {'PASS' if good else 'FAIL'}" for message, good in results]
    text.append(f"{passed} passed, {failed} failed")
    output = folder / f"io_timing_{options.seed}.txt"
    if folder.is_dir():
        output.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 0 if failed == 0 and passed > 0 else 1


if "ctx" in globals() and os.environ.get("IO_TIMING_ROUTES"):
    extract(ctx, os.environ["IO_TIMING_ROUTES"])
elif __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
