#!/usr/bin/env python3
"""Writes the scene table, its burst layout and the command file of one top-level scenario."""
import argparse
import json
import random
import sys
from dataclasses import fields
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(HERE))

from model.scene import CHANNELS, CHIRP_SAMPLES, SceneConfig, generate  # noqa: E402
import registers  # noqa: E402

PHY_ADDRESS = 0
PHY_DELAY_REGISTER = 0x14
PHY_DELAY_VALUE = 0x0002

# reset values that the interface document and the unit sections state
RESET_VALUES = [
    ("ID", registers.ID_VALUE),
    ("VERSION", registers.VERSION_VALUE),
    ("FRAME_CONFIG", 128),
    ("FIRST_SAMPLE", 64),
    ("FRAME_PERIOD", 800),
    ("SCRATCH", 0),
] + sorted(registers.proc_defaults().items()) + [
    ("DEST_MAC_HIGH", 0x0000_FFFF),
    ("DEST_MAC_LOW", 0xFFFF_FFFF),
    ("SOURCE_MAC_HIGH", 0x0000_0200),
    ("SOURCE_MAC_LOW", 0x0000_0001),
    ("DEST_IP", 0xC0A8_0101),
    ("SOURCE_IP", 0xC0A8_0164),
    ("UDP_PORTS", 0x1F90_1F90),
    ("PACKET_INTERVAL", 4500),
    ("MDIO_COMMAND", 0),
    ("MDIO_STATUS", 0),
    ("PHY_CONTROL", 0),
    ("IRQ_STATUS", 0),
    ("IRQ_ENABLE", 0),
    ("CAPTURE_DELAY_LEFT", 0),
    ("CAPTURE_DELAY_RIGHT", 0),
    ("REBOOT", 0),
    ("NETWORK_UPDATE", 0),
]

DOMAINS = ("proc", "mem", "tx", "rx", "adc_left", "adc_right")

# the board's configuration flash as the testbench models it
FLASH_ID = 0xEF_4018
FLASH_PAGE = 256
FLASH_BUSY = 1 << 31
FLASH_SELECT = 1
# a transfer of four bytes lasts 2.84 us
FLASH_WAIT_US = 3
SIDES = {"left": 0, "right": 1}
PLLS = {"A": 0, "B": 1}
PINS = {"trigger": 0, "frame": 1}


def load_scenario(path):
    with open(path) as handle:
        scenario = json.load(handle)
    scenario.setdefault("name", Path(path).stem)
    return scenario


def scene_config(values):
    known = {f.name for f in fields(SceneConfig)}
    unknown = set(values) - known
    if unknown:
        raise ValueError(f"unknown scene fields {sorted(unknown)}")
    values = dict(values)
    for key in ("burst_probability", "burst_length_range", "inr_range_db", "leakage_amplitude_range",
                "leakage_bin_range", "target_amplitude_range", "target_bin_range"):
        if key in values:
            values[key] = tuple(values[key])
    return SceneConfig(**values)


def scene_table(scenario):
    """Chirps of the scene, keeping only those whose bursts stay clear of the window edges."""
    config = scene_config(scenario.get("scene", {}))
    margin = int(scenario.get("burst_margin", 0))
    wanted = config.chirps
    if margin:
        config.chirps = 6 * wanted
    _, chirps = generate(config)
    kept = []
    for chirp in chirps:
        if all(margin <= b.start and b.start + b.length <= CHIRP_SAMPLES - margin for b in chirp.bursts):
            kept.append(chirp)
        if len(kept) == wanted:
            break
    if len(kept) < wanted:
        raise RuntimeError(f"only {len(kept)} of {wanted} chirps keep a margin of {margin} samples")
    return kept


def write_table(chirps, directory):
    with open(directory / "scene.hex", "w") as handle:
        for chirp in chirps:
            for channel in range(CHANNELS):
                for value in chirp.raw[channel]:
                    handle.write(f"{int(value) & 0xFFFF:04x}\n")
    layout = [[[b.start, b.length] for b in chirp.bursts] for chirp in chirps]
    with open(directory / "scene.json", "w") as handle:
        json.dump({"chirps": len(chirps), "bursts": layout}, handle)


def flash_page(scenario):
    """Address and bytes of the flash page the scenario reads, or None."""
    flash = scenario.get("flash")
    if flash is None:
        return None
    address = value(flash["address"])
    if address % FLASH_PAGE:
        raise ValueError(f"flash page address {address:#x} is not page-aligned")
    generator = random.Random(int(flash["seed"]))
    return address, [generator.randrange(256) for _ in range(FLASH_PAGE)]


def write_flash(scenario, directory):
    page = flash_page(scenario)
    if page is None:
        return
    address, data = page
    with open(directory / "flash.hex", "w") as handle:
        for offset, byte in enumerate(data):
            handle.write(f"{address + offset:06x} {byte:02x}\n")


def flash_select(length):
    return ["write", "FLASH_CONTROL", (length - 1) << 8 | FLASH_SELECT]


def flash_commands(scenario, command):
    """Register accesses of one flash command, composed from its bytes as the interface describes."""
    opcode, arguments = command[0], command[1:]
    page = flash_page(scenario)
    if page is None:
        raise ValueError(f"{opcode} needs a flash page in the scenario")
    address, data = page
    deselect = ["write", "FLASH_CONTROL", 0]
    if opcode == "flash_id":
        return [flash_select(4), ["write", "FLASH_DATA", 0x9F00_0000],
                ["read", "FLASH_CONTROL", FLASH_BUSY | 0x301, 0xFFFF_FFFF],
                ["poll", "FLASH_CONTROL", FLASH_BUSY, 0, 100],
                ["read", "FLASH_DATA", 0xFF00_0000 | FLASH_ID, 0xFFFF_FFFF], deselect]
    if opcode == "flash_read":
        words = int(arguments[0])
        commands = [flash_select(4), ["write", "FLASH_DATA", 0x0300_0000 | address], ["wait_us", FLASH_WAIT_US]]
        for word in range(words):
            expected = int.from_bytes(bytes(data[4 * word:4 * word + 4]), "big")
            commands += [["write", "FLASH_DATA", 0], ["wait_us", FLASH_WAIT_US],
                         ["read", "FLASH_DATA", expected, 0xFFFF_FFFF]]
        return commands + [deselect]
    if opcode == "flash_status":
        return [flash_select(2), ["write", "FLASH_DATA", 0x0500], ["wait_us", FLASH_WAIT_US],
                ["read", "FLASH_DATA", 0xFF00 | value(arguments[0]), 0xFF00 | value(arguments[1])], deselect]
    if opcode == "flash_write_enable":
        return [flash_select(1), ["write", "FLASH_DATA", 0x06], deselect]
    if opcode == "flash_program_cut":
        return [flash_select(4), ["write", "FLASH_DATA", 0x0200_0000 | address], ["wait_us", FLASH_WAIT_US],
                ["flash_cut", 0, arguments[0], arguments[1]]]
    raise ValueError(f"unknown flash command {opcode}")


def value(item):
    if isinstance(item, str):
        if item in registers.ADDRESS:
            return registers.ADDRESS[item]
        if item in SIDES:
            return SIDES[item]
        if item in PLLS:
            return PLLS[item]
        if item in PINS:
            return PINS[item]
        return int(item, 0)
    return int(item)


def start_up(scenario):
    commands = [["mark", "start_up"]]
    commands += [["dco", side, 0] for side in scenario.get("adc", {}).get("dco_off", [])]
    commands.append(["poll", "STATUS", registers.STATUS_PLL_A | registers.STATUS_PLL_B,
                     registers.STATUS_PLL_A | registers.STATUS_PLL_B, 400])
    for name, reset_value in RESET_VALUES:
        commands.append(["read", name, reset_value, 0xFFFF_FFFF])
    commands.append(["mdio_write", PHY_ADDRESS, PHY_DELAY_REGISTER, PHY_DELAY_VALUE])
    commands.append(["mdio_read", PHY_ADDRESS, PHY_DELAY_REGISTER, PHY_DELAY_VALUE])
    commands += program(scenario)[:-1]
    for _, name, setting in program(scenario)[:-2]:
        commands.append(["read", name, setting, 0xFFFF_FFFF])
    commands.append(program(scenario)[-1])
    commands.append(["mark", "running"])
    return commands


def program(scenario):
    """Writes of the scenario's registers, then NETWORK_UPDATE and CONTROL. Proc settings it
    leaves out are written with the model's defaults, so the run does not rest on the image's
    reset values, which the start-up reads check on their own."""
    values = {name: setting for name, setting in registers.proc_defaults().items() if name != "CONTROL"}
    values.update(scenario.get("registers", {}))
    commands = [["write", name, setting] for name, setting in values.items()]
    commands.append(["write", "NETWORK_UPDATE", 1])
    commands.append(["write", "CONTROL", scenario.get("control", 7)])
    return commands


def reprogram(scenario):
    """Writes after a proc reset: only the registers that differ from their reset values, CONTROL last."""
    reset = dict(RESET_VALUES)
    return [command for command in program(scenario)
            if command[1] == "CONTROL" or value(command[2]) != reset.get(command[1])]


# ranges of the random sequencer writes, small so that frames stay short
RANDOM_RANGES = {"FIRST_SAMPLE": (0, 488), "FRAME_CONFIG": (1, 4), "FRAME_PERIOD": (2, 6)}


def random_writes(command):
    """Writes of FIRST_SAMPLE, FRAME_CONFIG and FRAME_PERIOD drawn from a seed, with random gaps."""
    seed, count, shortest, longest = (int(argument) for argument in command[1:5])
    generator = random.Random(seed)
    commands = []
    for _ in range(count):
        name = generator.choice(sorted(RANDOM_RANGES))
        commands.append(["write", name, generator.randint(*RANDOM_RANGES[name])])
        commands.append(["wait_us", generator.randint(shortest, longest)])
    return commands


def command_lines(scenario):
    script = []
    for command in scenario.get("script", []):
        if command[0] == "program":
            script += program(scenario)
        elif command[0] == "reprogram":
            script += reprogram(scenario)
        elif command[0] == "random_writes":
            script += random_writes(command)
        elif command[0] in ("flash_id", "flash_read", "flash_status", "flash_write_enable", "flash_program_cut"):
            script += flash_commands(scenario, command)
        else:
            script.append(command)
    lines = []
    for command in start_up(scenario) + script + [["end"]]:
        opcode, arguments = command[0], command[1:]
        if opcode in ("mark", "wait_release"):
            if opcode == "wait_release" and arguments[0] not in DOMAINS:
                raise ValueError(f"unknown domain {arguments[0]}")
            lines.append(" ".join([opcode] + [str(a) for a in arguments]))
        else:
            lines.append(" ".join([opcode] + [str(value(a)) for a in arguments]))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenario")
    parser.add_argument("directory")
    args = parser.parse_args()

    scenario = load_scenario(args.scenario)
    directory = Path(args.directory)
    directory.mkdir(parents=True, exist_ok=True)

    chirps = scene_table(scenario)
    write_table(chirps, directory)
    write_flash(scenario, directory)
    with open(directory / "commands.txt", "w") as handle:
        handle.write("\n".join(command_lines(scenario)) + "\n")
    with open(directory / "scenario.json", "w") as handle:
        json.dump(scenario, handle, indent=2)
    return 0


if __name__ == "__main__":
    sys.exit(main())
