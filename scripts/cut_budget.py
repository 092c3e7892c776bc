"""Nets that cross the cut lines of the top floorplan, against the routing tracks there.

Run with OpenROAD's Python on a database whose fences are set (unit_regions.tcl) or placed:

    openroad -python -exit scripts/cut_budget.py DB [--placed] [--by-unit]

Without --placed, a cell that is neither fixed nor placed by hand stands at the mean of
the points that it connects to, clamped to its fence, found in a few rounds from the
fixed pins outwards. With --placed, every cell stands where the database puts it.
A net crosses a horizontal cut when it has pins more than 3 um below it (so that pins on the faces of the SRAMs below the
cut do not count) and above it, and
it is counted in the channel nearest to the mean x of its pins below the cut. A net
crosses a vertical cut in a strip when it joins two fences, or a fence and a fixed cell,
macro or port, has pins on both sides and has all of them in the strip's band; nets inside
one fence are counted too, and the nets between fences alone are given beside them. The
din0 band lines count the nets that reach a din0 pin east of a column from a driver west of
it, traced back through buffers, against the met5 tracks in the band of the din0 pins. The
script fails when the database holds no SRAM or tile, or an SRAM row has no din0 pin.
"""

import argparse
import sys
from collections import Counter
from pathlib import Path

import odb

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
# usable tracks per um, after the layer adjustments of the flow and the supply straps
VERTICAL = (1 / 0.46) * 0.85 + (1 / 0.92) * 0.95 * (11.8 / 14.8)
HORIZONTAL = (1 / 0.34) * 0.5 + (1 / 0.68) * 0.8 + (1 / 3.4) * 0.75
OVER_MACRO = 1 / 3.4


def fail(message):
    print(f"cut_budget: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="nets across the cut lines of the top floorplan")
    parser.add_argument("design", type=Path)
    parser.add_argument("--placed", action="store_true", help="take every cell where it stands")
    parser.add_argument("--by-unit", action="store_true", help="split the strip lines by the unit that drives each net")
    arguments = parser.parse_args()
    if not arguments.design.is_file():
        fail(f"{arguments.design} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(arguments.design))
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    srams = sorted((i for i in block.getInsts() if i.getMaster().getName() == SRAM),
                   key=lambda i: (i.getBBox().xMin(), i.getBBox().yMin()))
    tiles = sorted((i for i in block.getInsts() if i.getMaster().getName() == "eg_tile"),
                   key=lambda i: i.getBBox().xMin())
    if len(srams) != 8 or len(tiles) != 4:
        fail(f"{len(srams)} SRAMs and {len(tiles)} tiles found")
    um = lambda value: value / unit
    boxes = {i.getName(): i.getBBox() for i in srams + tiles}
    south_top = um(min(b.yMax() for b in map(lambda i: i.getBBox(), srams)))
    north_bottom = um(max(b.yMin() for b in map(lambda i: i.getBBox(), srams)))
    north_top = um(max(b.yMax() for b in map(lambda i: i.getBBox(), srams)))
    tile_bottom = um(tiles[0].getBBox().yMin())
    tile_top = um(tiles[0].getBBox().yMax())
    core = block.getCoreArea()

    # vertical channels of the SRAM band: gaps between SRAM columns, the core edges included
    columns = sorted({(um(i.getBBox().xMin()), um(i.getBBox().xMax())) for i in srams})
    edges = [um(core.xMin())] + [x for column in columns for x in column] + [um(core.xMax())]
    channels = [(edges[k], edges[k + 1]) for k in range(0, len(edges), 2)]
    names = ["link column"] + [f"channel {k}" for k in range(len(channels) - 1)]

    fences = {}
    fence_names = {}
    for region in block.getRegions():
        box = region.getBoundaries()[0]
        for group in region.getGroups():
            for inst in group.getInsts():
                fences[inst.getName()] = (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))
                fence_names[inst.getName()] = region.getName()

    # points of every net, fixed ones first
    fixed = {}
    movable = []
    for inst in block.getInsts():
        master = inst.getMaster()
        status = inst.getPlacementStatus()
        if master.isBlock() or status in ("FIRM", "LOCKED", "FIXED", "COVER") or (arguments.placed and inst.isPlaced()):
            box = inst.getBBox()
            fixed[inst.getName()] = (um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2)
        else:
            movable.append(inst)
    if not arguments.placed:
        place_movable(block, movable, fixed, fences, um)

    def iterm_point(iterm):
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            box = iterm.getBBox()
            return um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2
        return fixed[inst.getName()]

    nets = []
    driver_unit = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        points = [iterm_point(iterm) for iterm in net.getITerms()]
        units = {fence_names.get(iterm.getInst().getName(), iterm.getInst().getName()) for iterm in net.getITerms()}
        for bterm in net.getBTerms():
            placed, x, y = bterm.getFirstPinLocation()
            if placed:
                points.append((um(x), um(y)))
                units.add(bterm.getName())
        if len(points) > 1:
            nets.append((net.getName(), points, len(units) > 1))
            drivers = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
            driver_unit[net.getName()] = drivers[0].split("/")[0] if drivers and "/" in drivers[0] else "top level"

    def horizontal_cut(y, channels=channels):
        counts = [0] * len(channels)
        for name, points, _ in nets:
            below = [p for p in points if p[1] < y - 3]
            if below and any(p[1] > y + 0.5 for p in points):
                x = sum(p[0] for p in below) / len(below)
                nearest = min(range(len(channels)), key=lambda k: max(channels[k][0] - x, x - channels[k][1], 0))
                counts[nearest] += 1
        return counts

    print("cut                      channel          nets  tracks   use")
    for title, y in (("row gap", (south_top + north_bottom) / 2), ("north SRAM row top", north_top)):
        for name, channel, count in zip(names, channels, horizontal_cut(y)):
            tracks = (channel[1] - channel[0]) * VERTICAL
            print(f"{title:24} {name:14} {count:6d} {tracks:7.0f} {100 * count / tracks:5.0f}%")

    # tile row: the area west of tile 0, the tile channels and the rows east of tile 3
    tile_edges = [um(core.xMin())] + [x for tile in tiles for x in (um(tile.getBBox().xMin()), um(tile.getBBox().xMax()))] + [um(core.xMax())]
    gaps = [(tile_edges[k], tile_edges[k + 1]) for k in range(0, len(tile_edges), 2)]
    gap_names = ["west of tile 0"] + [f"tile channel {k}/{k + 1}" for k in range(3)] + ["east of tile 3"]
    for name, gap, count in zip(gap_names, gaps, horizontal_cut((tile_bottom + tile_top) / 2, gaps)):
        tracks = (gap[1] - gap[0]) * VERTICAL
        print(f"{'tile row middle':24} {name:14} {count:6d} {tracks:7.0f} {100 * count / tracks:5.0f}%")

    # strips: vertical cuts at the tile channels and the west end of the tile row
    strips = (("distribution strip", north_top, tile_bottom), ("north strip", tile_top, um(core.yMax())))
    cuts = [um(tiles[0].getBBox().xMin()) - 1] + [
        (um(tiles[k].getBBox().xMax()) + um(tiles[k + 1].getBBox().xMin())) / 2 for k in range(3)]
    # Nets inside one fence count as well: outline C's placed strips carried twice the nets
    # between fences, because the placer spread the slot multiplexer, the row gating and the
    # stream buffers along them. The line ends with the count of nets between fences alone.
    for title, low, high in strips:
        for x in cuts:
            crossing = [(name, between) for name, points, between in nets
                        if all(low - 6 <= p[1] <= high + 6 for p in points)
                        and min(p[0] for p in points) < x < max(p[0] for p in points)]
            count = len(crossing)
            tracks = (high - low) * HORIZONTAL
            between_count = sum(between for _, between in crossing)
            print(f"{title:24} x {x:8.1f}     {count:6d} {tracks:7.0f} {100 * count / tracks:5.0f}%  ({between_count} between fences)")
            if arguments.by_unit:
                units = Counter(driver_unit[name] for name, _ in crossing)
                for unit_name, unit_count in units.most_common():
                    print(f"{'':24}   {unit_name:26} {unit_count:6d}")

    # met5 over the SRAM rows, east to west, over the middle of each SRAM column
    for x in [(c[0] + c[1]) / 2 for c in columns]:
        for title, low, high in (("south SRAM row", um(core.yMin()), south_top), ("north SRAM row", north_bottom, north_top)):
            count = sum(1 for _, points, between in nets
                        if between and all(low - 3 <= p[1] <= high + 3 for p in points)
                        and min(p[0] for p in points) < x - 1 and max(p[0] for p in points) > x + 1)
            tracks = (high - low) * OVER_MACRO
            print(f"{title + ' met5':24} x {x:8.1f}     {count:6d} {tracks:7.0f} {100 * count / tracks:5.0f}%")

    # The din0 nets of the SRAMs east of a column cross it on met5 inside the band of their
    # own pins unless they jog, and a jog needs a vertical layer, which exists only in the
    # link column and the channels (outline D, trial 2).
    for title, row in (("south din0 band", [i for i in srams if um(i.getBBox().yMax()) <= south_top + 1]),
                       ("north din0 band", [i for i in srams if um(i.getBBox().yMin()) >= north_bottom - 1])):
        pins = [(iterm, centre_of(iterm.getBBox(), um)) for i in row for iterm in i.getITerms()
                if iterm.getMTerm().getName().startswith("din0")]
        if not pins:
            fail(f"no din0 pin in the {title.split()[0]} SRAM row")
        low = min(point[1] for _, point in pins)
        high = max(point[1] for _, point in pins)
        west = {id(iterm): min(p[0] for p in driver_chain(iterm, iterm_point)) for iterm, _ in pins}
        for x in [(c[0] + c[1]) / 2 for c in columns]:
            count = sum(1 for iterm, point in pins if point[0] > x and west[id(iterm)] < x)
            tracks = (high - low) * OVER_MACRO
            print(f"{title:24} x {x:8.1f}     {count:6d} {tracks:7.0f} {100 * count / tracks:5.0f}%")


def driver_chain(iterm, iterm_point):
    """Points of the nets from a pin back through buffers to the first driver that is not one."""
    points = []
    net = iterm.getNet()
    for _ in range(16):
        if net is None:
            break
        points += [iterm_point(other) for other in net.getITerms()]
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers or "__buf_" not in drivers[0].getInst().getMaster().getName():
            break
        inputs = [other for other in drivers[0].getInst().getITerms() if other.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return points or [iterm_point(iterm)]


def centre_of(box, um):
    return um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2


def place_movable(block, movable, fixed, fences, um):
    """Each movable cell at the mean of its neighbours, clamped to its fence."""
    neighbours = {}
    for inst in movable:
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
                continue
            if len(net.getITerms()) + len(net.getBTerms()) > 40:
                continue
            for other in net.getITerms():
                if other.getInst().getName() != inst.getName():
                    points.append(other)
            for bterm in net.getBTerms():
                placed, x, y = bterm.getFirstPinLocation()
                if placed:
                    points.append((um(x), um(y)))
        neighbours[inst.getName()] = points
    for inst in movable:
        box = fences.get(inst.getName())
        fixed[inst.getName()] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) if box else (
            um(block.getCoreArea().xMin() + block.getCoreArea().xMax()) / 2,
            um(block.getCoreArea().yMin() + block.getCoreArea().yMax()) / 2)
    for _ in range(8):
        for inst in movable:
            name = inst.getName()
            coordinates = []
            for point in neighbours[name]:
                if isinstance(point, tuple):
                    coordinates.append(point)
                elif point.getInst().getMaster().isBlock():
                    box = point.getBBox()
                    coordinates.append((um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2))
                else:
                    coordinates.append(fixed[point.getInst().getName()])
            if not coordinates:
                continue
            x = sum(c[0] for c in coordinates) / len(coordinates)
            y = sum(c[1] for c in coordinates) / len(coordinates)
            box = fences.get(name)
            if box:
                x = min(max(x, box[0]), box[2])
                y = min(max(y, box[1]), box[3])
            fixed[name] = (x, y)


if __name__ == "__main__":
    main()
