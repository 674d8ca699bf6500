#!/usr/bin/env python3
"""Floorplan of the image for nextpnr-ecp5.

Run by nextpnr with --pre-place, it binds the multipliers and block RAMs of every detector, repair
engine and FFT unit to sites in its own side's half of the die, and the placer draws each unit's
logic around them. Run by python with --table, it prints the anchor table of doc/floorplan.rst.
"""
import re
import sys

# logic tiles of the LFE5U-85F span x 2 to 124, multipliers sit in rows 10, 34 and 58 and block RAMs
# in rows 22, 46, 70 and 82; the left ADC bank is on the left edge, the right one on the right edge
HALF = 63
MULTIPLIER_ROWS = (10, 34, 58)
MEMORY_ROWS = (22, 46, 70, 82)

# each side fills its multiplier rows group by group in this order, from the die edge inwards in
# the first row
SIDES = [
    ("left", 0, [("channel 0", r"^g_channel\[0\]\.u_(engine|detector)\."),
                 ("channel 1", r"^g_channel\[1\]\.u_(engine|detector)\."),
                 ("FFT unit 0", r"^g_unit\[0\]\.u_fft\."),
                 ("channel 2", r"^g_channel\[2\]\.u_(engine|detector)\."),
                 ("channel 3", r"^g_channel\[3\]\.u_(engine|detector)\.")]),
    ("right", 1, [("channel 4", r"^g_channel\[4\]\.u_(engine|detector)\."),
                  ("channel 5", r"^g_channel\[5\]\.u_(engine|detector)\."),
                  ("FFT unit 1", r"^g_unit\[1\]\.u_fft\."),
                  ("channel 6", r"^g_channel\[6\]\.u_(engine|detector)\."),
                  ("channel 7", r"^g_channel\[7\]\.u_(engine|detector)\.")]),
]

INTERFACES = [
    ("frame buffer and row FIFOs", r"^(u_frame_buffer|g_unit\[\d\]\.u_row_fifo)\.", (HALF, 0)),
    ("streamer", r"^u_streamer\.", (0, 95)),
]


def sites(ctx, kind, rows, side):
    found = []
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) != kind:
            continue
        loc = ctx.getBelLocation(bel)
        if loc.y in rows and (loc.x < HALF) == (side == 0):
            # rows alternate in direction, so a group that spills over into the next row stays close
            row = rows.index(loc.y)
            edge_distance = loc.x if side == 0 else -loc.x
            found.append((row, edge_distance if row % 2 == 0 else -edge_distance, loc.z, bel))
    found.sort(key=lambda site: site[:3])
    return [site[3] for site in found]


def bind(ctx, cell, free, strength):
    while free:
        bel = free.pop(0)
        ctx.bindBel(bel, cell, strength)
        if ctx.isBelLocationValid(str(bel), False):
            return ctx.getBelLocation(bel)
        ctx.unbindBel(bel)
    return None


def anchor(ctx, strength):
    cells = {}
    for name, cell in ctx.cells:
        cells.setdefault(str(cell.type), []).append((name, cell))
    report = []
    for side_name, side, groups in SIDES:
        # multipliers fill the rows from the edge inwards, group by group
        free = sites(ctx, "MULT18X18D", MULTIPLIER_ROWS, side)
        centres = {}
        for group, pattern in groups:
            wanted = sorted((name, cell) for name, cell in cells.get("MULT18X18D", []) if re.search(pattern, name))
            locations = []
            for name, cell in wanted:
                location = bind(ctx, cell, free, strength)
                if location is None:
                    raise RuntimeError(f"floorplan: no multiplier site left on the {side_name} side for {group}")
                locations.append((location.x, location.y))
            if locations:
                centres[group] = (sum(x for x, _ in locations) / len(locations),
                                  sum(y for _, y in locations) / len(locations))
            report.append((group, "MULT18X18D", locations))

        # block RAMs go to the free sites nearest the group's multipliers
        free = sites(ctx, "DP16KD", MEMORY_ROWS, side)
        for group, pattern in groups:
            wanted = sorted((name, cell) for name, cell in cells.get("DP16KD", []) if re.search(pattern, name))
            centre = centres.get(group, (HALF / 2 if side == 0 else HALF * 1.5, 47))
            locations = []
            for name, cell in wanted:
                free.sort(key=lambda bel: abs(ctx.getBelLocation(bel).x - centre[0])
                          + 2 * abs(ctx.getBelLocation(bel).y - centre[1]))
                location = bind(ctx, cell, free, strength)
                if location is None:
                    raise RuntimeError(f"floorplan: no block RAM site left on the {side_name} side for {group}")
                locations.append((location.x, location.y))
            report.append((group, "DP16KD", locations))

    # block RAMs of the units by the pins, the frame buffer under the SDRAM banks along the top and
    # the streamer beside the RGMII bank on the lower left. The row FIFOs go with the frame buffer,
    # because their read data feeds the mover's decisions in mem without a register.
    free = sites(ctx, "DP16KD", MEMORY_ROWS, 0) + sites(ctx, "DP16KD", MEMORY_ROWS, 1)
    for group, pattern, centre in INTERFACES:
        wanted = sorted((name, cell) for name, cell in cells.get("DP16KD", []) if re.search(pattern, name))
        locations = []
        for name, cell in wanted:
            free = [bel for bel in free if ctx.checkBelAvail(bel)]
            free.sort(key=lambda bel: abs(ctx.getBelLocation(bel).x - centre[0])
                      + abs(ctx.getBelLocation(bel).y - centre[1]))
            location = bind(ctx, cell, free, strength)
            if location is None:
                raise RuntimeError(f"floorplan: no block RAM site left for {group}")
            locations.append((location.x, location.y))
        report.append((group, "DP16KD", locations))

    for group, kind, locations in report:
        if locations:
            xs = [x for x, _ in locations]
            rows = sorted(set(y for _, y in locations))
            print(f"floorplan: {group}: {len(locations)} {kind}, x {min(xs)} to {max(xs)}, rows {rows}")
    if not any(locations for _, _, locations in report):
        raise RuntimeError("floorplan: no cell matched")
    return report


def table():
    print(".. anchor table, written by scripts/floorplan.py --table\n")
    rows = [("side", "order from the die edge", "multiplier rows", "block RAM rows")]
    for side_name, _, groups in SIDES:
        rows.append((side_name, ", ".join(group for group, _ in groups),
                     ", ".join(str(row) for row in MULTIPLIER_ROWS), ", ".join(str(row) for row in MEMORY_ROWS)))
    for group, _, centre in INTERFACES:
        rows.append(("", f"{group}, block RAMs nearest x {centre[0]}, y {centre[1]}", "", "all"))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    print("\n.. end of anchor table")


if "ctx" in globals() and not globals().get("FLOORPLAN_PROBE"):
    import nextpnrpy_ecp5
    anchor(globals()["ctx"], nextpnrpy_ecp5.STRENGTH_USER)
elif __name__ == "__main__":
    if sys.argv[1:] == ["--table"]:
        table()
    else:
        sys.exit("usage: floorplan.py --table, or nextpnr-ecp5 --pre-place floorplan.py")
