#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 JSON as a small PNG, one colour per top-level unit."""
import json
import re
import struct
import sys
import zlib

SCALE = 4
PALETTE = {
    "u_capture_left": (230, 25, 75), "u_capture_right": (245, 130, 48),
    "u_aligner": (255, 225, 25), "u_detector": (60, 180, 75), "u_engine": (0, 130, 200),
    "u_fft": (145, 30, 180), "u_frame_buffer": (70, 240, 240), "u_streamer": (240, 50, 230),
    "u_registers": (210, 245, 60), "u_mdio": (250, 190, 212), "fifo": (0, 128, 128),
    "u_clock_plan": (170, 110, 40),
}
OTHER = (128, 128, 128)
BACKGROUND = (16, 16, 16)


def colour(name):
    for key, value in PALETTE.items():
        if key in name:
            return value
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    routed, output = sys.argv[1], sys.argv[2]
    cells = []
    if routed.endswith(".txt"):
        # placement dumped before routing by pre_route.py
        with open(routed) as handle:
            for line in handle:
                bel, name = line.split(maxsplit=1)
                match = re.match(r"X(\d+)/Y(\d+)/", bel)
                if match:
                    cells.append((int(match.group(1)), int(match.group(2)), name.strip()))
        draw(cells, output, routed)
        return
    with open(routed) as handle:
        design = json.load(handle)
    for module in design["modules"].values():
        for name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                continue
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if match:
                cells.append((int(match.group(1)), int(match.group(2)), name))
    draw(cells, output, routed)


def draw(cells, output, source):
    if not cells:
        sys.exit("no placed cells in " + source)
    width = (max(x for x, _, _ in cells) + 2) * SCALE
    height = (max(y for _, y, _ in cells) + 2) * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for x, y, name in cells:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour(name)
    write_png(output, width, height, pixels)


if __name__ == "__main__":
    main()
