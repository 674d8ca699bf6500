# run by nextpnr with --pre-route: pulls the second flop of every synchronizer next to its first flop,
# then writes one line per placed cell (bel and name), so that a run which never finishes routing still
# leaves its placement for the picture.
#
# The placer sees a synchronizer as an ordinary flop-to-flop path with a whole period of slack and may
# put the two flops some tiles apart, which eats the settling time that the crossing check bounds to 20%
# of a period. A pair is two flops of one synchronizer module on one clock, the second fed directly by
# the first, where the first takes its data from a flop on another clock, straight or through one LUT,
# or is a stage of a reset synchronizer. Flops outside these modules, such as the registered reset copies, stay where the
# placer put them.
import os
import re

import nextpnrpy_ecp5

SYNCHRONIZERS = re.compile(r"(?:^|[/|])rtl/(reset_sync|cdc_bit_sync|cdc_pulse|cdc_handshake|cdc_async_fifo)\.sv:")


def items(mapping):
    # the binding's iterators have no __iter__ of their own, so they are stepped by hand
    iterator = iter(mapping)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def ports(cell):
    return {item.first: item.second for item in items(cell.ports)}


def net_of(cell, port):
    info = ports(cell).get(port)
    return info.net if info is not None else None


def flop_driver(cell):
    # a flop takes its data on DI from the LUT of its slice, or on M straight from routing
    net = net_of(cell, "DI") or net_of(cell, "M")
    if net is None or net.driver.cell is None or net.driver.cell.type != "TRELLIS_FF":
        return None
    return net.driver.cell


def clock_name(cell):
    net = net_of(cell, "CLK")
    return net.name if net is not None else None


def source_text(cell):
    for item in items(cell.attrs):
        if item.first == "src":
            return str(item.second)
    return ""


def synchronizer_module(cell):
    match = SYNCHRONIZERS.search(source_text(cell))
    return match.group(1) if match else None


def synchronizer_pairs():
    pairs = []
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF":
            continue
        module = synchronizer_module(cell)
        first = flop_driver(cell)
        if module is None or first is None or clock_name(first) != clock_name(cell):
            continue
        if synchronizer_module(first) != module:
            continue
        if module == "reset_sync" or crosses(first):
            pairs.append((first, cell))
    return pairs


def crosses(first):
    # data from a flop on another clock, directly or through one LUT
    net = net_of(first, "DI") or net_of(first, "M")
    if net is None or net.driver.cell is None:
        return False
    driver = net.driver.cell
    if driver.type == "TRELLIS_FF":
        return clock_name(driver) != clock_name(first)
    if driver.type != "TRELLIS_COMB":
        return False
    for pin in ("A", "B", "C", "D"):
        source = net_of(driver, pin)
        if source is not None and source.driver.cell is not None and source.driver.cell.type == "TRELLIS_FF" \
                and clock_name(source.driver.cell) != clock_name(first):
            return True
    return False


def flop_sites():
    sites = {}
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) == "TRELLIS_FF":
            loc = ctx.getBelLocation(bel)
            sites.setdefault((loc.x, loc.y), []).append(bel)
    return sites


def pull_together():
    sites = flop_sites()
    moved = kept = failed = 0
    for first, second in synchronizer_pairs():
        near = ctx.getBelLocation(first.bel)
        here = ctx.getBelLocation(second.bel)
        if (here.x, here.y) == (near.x, near.y):
            kept += 1
            continue
        home = second.bel
        strength = second.belStrength
        ctx.unbindBel(home)
        placed = False
        for distance in range(0, 3):
            for x in range(near.x - distance, near.x + distance + 1):
                for y in range(near.y - distance, near.y + distance + 1):
                    if max(abs(x - near.x), abs(y - near.y)) != distance:
                        continue
                    for bel in sites.get((x, y), []):
                        if not ctx.checkBelAvail(bel):
                            continue
                        ctx.bindBel(bel, second, strength)
                        if ctx.isBelLocationValid(str(bel), False):
                            placed = True
                            break
                        ctx.unbindBel(bel)
                    if placed:
                        break
                if placed:
                    break
            if placed:
                break
        if placed:
            moved += 1
        else:
            ctx.bindBel(home, second, strength)
            failed += 1
    print(f"pre_route: synchronizer second flops moved {moved}, already beside the first {kept}, "
          f"left in place {failed}")


pull_together()

path = os.environ.get("PLACEMENT_OUT", "placement.txt")
with open(path, "w") as handle:
    for name, cell in ctx.cells:
        if cell.bel is not None and str(cell.bel):
            handle.write(f"{cell.bel} {name}\n")
