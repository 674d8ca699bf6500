# run by nextpnr with --pre-route: places the flops of every synchronizer in one tile, then writes one
# line per placed cell (bel and name), so that a run which never finishes routing still leaves its
# placement for the picture.
#
# The placer sees a synchronizer as an ordinary flop-to-flop path with a whole period of slack and may
# put its flops some tiles apart, which eats the settling time that the crossing check bounds to 20% of
# a period. A pair is two flops of one synchronizer module on one clock, the second fed directly by the
# first, where the first takes its data from a flop on another clock, straight or through one LUT, or
# is a stage of a reset synchronizer. Pairs that share a flop form one synchronizer, such as the three
# stages of a reset synchronizer. Flops outside these modules, such as the registered reset copies, stay
# where the placer put them.
#
# The later flops are first pulled into the tile of the first flop. When that tile has too few free
# sites with a matching clock and reset, the whole synchronizer moves to the nearest tile that takes
# all of its flops, which lengthens only the crossing path into the first flop, bounded by a whole
# period. A first flop that takes its data on DI from a LUT of its slice cannot leave that slice.
# A synchronizer left apart ends the run with exit status 1, so the seed counts as failed.
# PRE_ROUTE_STOP=1 ends the run after the report and the placement file, before routing.
import os
import re
import sys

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


def synchronizers(pairs):
    """Flops of each synchronizer, first flop first, with pairs that share a flop joined."""
    group_of = {}
    groups = []
    for first, second in pairs:
        joined = [group for group in (group_of.get(first.name), group_of.get(second.name)) if group is not None]
        if not joined:
            group = []
            groups.append(group)
        else:
            group = joined[0]
            if len(joined) == 2 and joined[1] is not group:
                group.extend(joined[1])
                groups.remove(joined[1])
        for cell in (first, second):
            if all(member.name != cell.name for member in group):
                group.append(cell)
        for member in group:
            group_of[member.name] = group
    seconds = {second.name for _, second in pairs}
    ordered = []
    for group in groups:
        heads = [cell for cell in group if cell.name not in seconds]
        rest = [cell for cell in group if cell.name in seconds]
        ordered.append(heads + rest)
    return ordered


def movable(cell):
    # DI comes only from the LUT of the flop's own slice
    net = net_of(cell, "DI")
    return net is None or net.driver.cell is None or net.driver.cell.type != "TRELLIS_COMB"


def flop_sites():
    sites = {}
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) == "TRELLIS_FF":
            loc = ctx.getBelLocation(bel)
            sites.setdefault((loc.x, loc.y), []).append(bel)
    return sites


def tile_of(cell):
    loc = ctx.getBelLocation(cell.bel)
    return loc.x, loc.y


def place_in(group, tile, sites):
    """Binds every flop of the group that is elsewhere to a free valid site of tile, or changes nothing."""
    homes = [(cell, cell.bel, cell.belStrength) for cell in group if tile_of(cell) != tile]
    for cell, home, _ in homes:
        ctx.unbindBel(home)
    placed = []
    for cell, _, strength in homes:
        for bel in sites.get(tile, []):
            if not ctx.checkBelAvail(bel):
                continue
            ctx.bindBel(bel, cell, strength)
            if ctx.isBelLocationValid(str(bel), False):
                placed.append(bel)
                break
            ctx.unbindBel(bel)
        else:
            break
    if len(placed) == len(homes):
        return True
    for bel in placed:
        ctx.unbindBel(bel)
    for cell, home, strength in homes:
        ctx.bindBel(home, cell, strength)
    return False


def by_distance(tile, tiles):
    return sorted(tiles, key=lambda other: (max(abs(other[0] - tile[0]), abs(other[1] - tile[1])),
                                            abs(other[0] - tile[0]) + abs(other[1] - tile[1]), other))


def pull_together():
    sites = flop_sites()
    kept = pulled = moved = 0
    apart = []
    for group in synchronizers(synchronizer_pairs()):
        head = tile_of(group[0])
        if all(tile_of(cell) == head for cell in group):
            kept += 1
            continue
        if place_in(group, head, sites):
            pulled += 1
            continue
        targets = by_distance(head, sites) if all(movable(cell) for cell in group) else []
        target = next((tile for tile in targets if tile != head and place_in(group, tile, sites)), None)
        if target is not None:
            moved += 1
            print(f"pre_route: {group[0].name} and {len(group) - 1} more moved from X{head[0]}/Y{head[1]} "
                  f"to X{target[0]}/Y{target[1]}")
        else:
            apart.append(group[0].name)
    print(f"pre_route: synchronizers {kept + pulled + moved + len(apart)}: already in one tile {kept}, "
          f"later flops pulled in {pulled}, moved whole {moved}, left apart {len(apart)}")
    for name in apart:
        print(f"pre_route: left apart: {name}")
    return apart


apart = pull_together()

path = os.environ.get("PLACEMENT_OUT", "placement.txt")
with open(path, "w") as handle:
    for name, cell in ctx.cells:
        if cell.bel is not None and str(cell.bel):
            handle.write(f"{cell.bel} {name}\n")

sys.stdout.flush()
if apart:
    os._exit(1)
if os.environ.get("PRE_ROUTE_STOP") == "1":
    os._exit(0)
