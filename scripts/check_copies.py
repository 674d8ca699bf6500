#!/usr/bin/env python3
"""Checks that the registered copies of the top level survive synthesis as flip-flops of their own.

usage: check_copies.py NETLIST.json

Each group names nets that the RTL drives from separate flip-flops with the same input. yosys merges
such flip-flops unless they are kept, and one merged copy then drives every unit across the die. Only
copies whose net names survive synthesis are listed (the sample strobes and the FFT unit ticks lose
theirs).
"""
import json
import sys

CHANNELS = range(8)
UNITS = range(2)

GROUPS = {
    "proc reset copies": ["aligner_reset", "control_reset", "capture_left_proc_reset", "capture_right_proc_reset"]
    + [f"g_channel[{channel}].{name}" for channel in CHANNELS for name in ("detector_reset", "engine_reset")]
    + [f"g_unit[{unit}].unit_reset" for unit in UNITS],
    "channel tick copies": [f"g_channel[{channel}].local_tick" for channel in CHANNELS],
    "channel sample copies": [f"g_channel[{channel}].local_data" for channel in CHANNELS],
    "channel window flag copies": [f"g_channel[{channel}].local_window_flags" for channel in CHANNELS],
    "detector settings copies": [f"g_channel[{channel}].channel_detect_settings" for channel in CHANNELS],
    "engine settings copies": [f"g_channel[{channel}].channel_repair_settings" for channel in CHANNELS],
}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_copies.py NETLIST.json")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    module = design["modules"]["shelter_rim_top"]
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = (name, cell["type"])
    nets = module["netnames"]

    passed = failed = 0
    for group, names in GROUPS.items():
        problems = [f"{name} not in the netlist" for name in names if name not in nets]
        bit = None
        if not problems:
            # a bit that every copy still drives from a flip-flop; unused fields are removed
            width = min(len(nets[name]["bits"]) for name in names)
            for index in range(width):
                found = [drivers.get(nets[name]["bits"][index]) for name in names]
                if all(driver is not None and driver[1] == "TRELLIS_FF" for driver in found):
                    bit = index
                    break
            if bit is None:
                problems.append("no bit driven by a flip-flop in every copy")
        if not problems:
            seen = {}
            for name in names:
                driver = drivers[nets[name]["bits"][bit]][0]
                if driver in seen:
                    problems.append(f"{name} shares its flip-flop {driver} with {seen[driver]}")
                else:
                    seen[driver] = name
        if problems:
            failed += 1
            print(f"{group}: FAIL")
            for problem in problems[:8]:
                print(f"  {problem}")
            if len(problems) > 8:
                print(f"  and {len(problems) - 8} more")
        else:
            passed += 1
            print(f"{group}: {len(names)} flip-flops of their own (bit {bit}), pass")
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and passed > 0 else 1)


if __name__ == "__main__":
    main()
