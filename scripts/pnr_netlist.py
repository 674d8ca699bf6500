#!/usr/bin/env python3
"""Writes the netlist that place and route reads: the synthesized netlist with the C inputs of every
MULT18X18D left open.

C only feeds the ROC output towards an ALU54B, which this design does not use, but yosys ties all 18
bits to zero. nextpnr then routes 18 arcs of the ground net into every multiplier, 2,664 in all, into
the rows where the multiplier operands already compete for the same wires.
"""
import json
import sys

OPEN_PORTS = [f"C{bit}" for bit in range(18)]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pnr_netlist.py SYNTHESIZED.json OUT.json")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    opened = 0
    for module in design["modules"].values():
        for cell in module.get("cells", {}).values():
            if cell["type"] != "MULT18X18D":
                continue
            for port in OPEN_PORTS:
                bits = cell["connections"].get(port)
                if bits is None:
                    continue
                if any(bit not in ("0", "1", "x") for bit in bits):
                    sys.exit(f"pnr_netlist: {port} of a multiplier carries a signal, not a constant")
                del cell["connections"][port]
                cell.get("port_directions", {}).pop(port, None)
                opened += 1
    with open(sys.argv[2], "w") as handle:
        json.dump(design, handle)
    print(f"pnr_netlist: {opened} multiplier C inputs left open")


if __name__ == "__main__":
    main()
