"""Nets that cross the cut lines of the top floorplan, against the routing tracks there.

Run with OpenROAD's Python on a database whose fences are set (unit_regions.tcl) or placed:

    openroad -python -exit scripts/cut_budget.py DB [--placed] [--by-unit] [--no-scan]

Without --placed, a cell that is neither fixed nor placed by hand stands at the mean of the
points that it connects to, clamped to its fence, found in a few rounds from the fixed pins
outwards. With --placed, every cell stands where the database puts it. The estimate runs
before scan stitching, so --no-scan leaves the chains and the scan enable out of a placed
count as well.

A net crosses a horizontal cut when it has pins more than 3 um below it (so that pins on the
faces of the SRAMs below the cut do not count) and above it, and it is charged to the one
channel nearest to the mean x of its pins below the cut, even when those lie in several. Over
the SRAM rows this is done at every gcell row, and the highest count of each channel is given.
A net crosses a vertical cut in a strip, or over an SRAM row on met5, when it has pins in the
band on both sides of the cut, wherever its other pins are. Nets inside one fence count too,
and the nets between fences (between units, on a placed database, which has no fences) are
given beside them. The din0 band and write track lines count the nets that reach a din0 pin
east of a column from a driver west of it, traced back through buffers, inside the band of the
din0 pins and at any height. The script fails when the database holds no SRAM or tile, or an
SRAM row has no din0 pin.
"""

import argparse
import sys
from collections import Counter
from pathlib import Path

import odb

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
# Usable tracks per um, after the layer adjustments of the flow (route_layers.tcl gives
# met5 its whole capacity) and the supply straps: a met5 strap every 27.2 um takes one of
# eight tracks, and over the SRAM rows there are none.
VERTICAL = (1 / 0.46) * 0.85 + (1 / 0.92) * 0.95 * (11.8 / 14.8)
HORIZONTAL = (1 / 0.34) * 0.5 + (1 / 0.68) * 0.8 + (1 / 3.4) * 7 / 8
OVER_MACRO = 1 / 3.4


def fail(message):
    print(f"cut_budget: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="nets across the cut lines of the top floorplan")
    parser.add_argument("design", type=Path)
    parser.add_argument("--placed", action="store_true", help="take every cell where it stands")
    parser.add_argument("--by-unit", action="store_true", help="split the strip lines by the unit that drives each net")
    parser.add_argument("--no-scan", action="store_true", help="leave out the scan chains and scan enable, as the estimate does")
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

    # A placed database has no fences (detail_place.tcl removes them before legalization),
    # so there a net is between units when it joins cells of two top-level instances.
    def unit_of(inst):
        if fences:
            return fence_names.get(inst.getName(), inst.getName())
        return inst.getName().split("/")[0] if "/" in inst.getName() else inst.getName()

    nets = []
    driver_unit = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        sinks = [iterm.getMTerm().getName() for iterm in net.getITerms() if iterm.isInputSignal()]
        if arguments.no_scan and sinks and all(sink in ("SCD", "SCE") for sink in sinks):
            continue
        points = [iterm_point(iterm) for iterm in net.getITerms()]
        units = {unit_of(iterm.getInst()) for iterm in net.getITerms()}
        for bterm in net.getBTerms():
            placed, x, y = bterm.getFirstPinLocation()
            if placed:
                points.append((um(x), um(y)))
                units.add(bterm.getName())
        if len(points) > 1:
            nets.append((net.getName(), points, len(units) > 1))
            drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                driver_unit[net.getName()] = "ports"
            elif drivers[0].getMaster().getName() == "eg_tile":
                driver_unit[net.getName()] = "tiles"
            elif "/" in drivers[0].getName():
                driver_unit[net.getName()] = drivers[0].getName().split("/")[0]
            else:
                driver_unit[net.getName()] = "top level"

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
                        if on_both_sides([p for p in points if low - 6 <= p[1] <= high + 6], x)]
            count = len(crossing)
            tracks = (high - low) * HORIZONTAL
            between_count = sum(between for _, between in crossing)
            kind = "fences" if fences else "units"
            print(f"{title:24} x {x:8.1f}     {count:6d} {tracks:7.0f} {100 * count / tracks:5.0f}%  ({between_count} between {kind})")
            if arguments.by_unit:
                units = Counter(driver_unit[name] for name, _ in crossing)
                for unit_name, unit_count in units.most_common():
                    print(f"{'':24}   {unit_name:26} {unit_count:6d}")

    # met5 over the SRAM rows, east to west, over the middle of each SRAM column
    for x in [(c[0] + c[1]) / 2 for c in columns]:
        for title, low, high in (("south SRAM row", um(core.yMin()), south_top), ("north SRAM row", north_bottom, north_top)):
            count = sum(1 for _, points, _ in nets
                        if on_both_sides([p for p in points if low - 3 <= p[1] <= high + 3], x, 1))
            tracks = (high - low) * OVER_MACRO
            print(f"{title + ' met5':24} x {x:8.1f}     {count:6d} {tracks:7.0f} {100 * count / tracks:5.0f}%")

    # Vertical load of the link column and the channels over the height of the SRAM rows,
    # one line per channel at the gcell row where it is highest. The jogs of the write data
    # (write_tracks.tcl) and the read data going up to the distribution strip both count.
    rows = [(um(core.yMin()), south_top), (north_bottom, north_top)]
    peaks = [(0, 0.0)] * len(channels)
    y = 6.9 * (int(um(core.yMin()) / 6.9) + 1)
    while y < north_top:
        if any(low + 3 < y < high - 1 for low, high in rows):
            for k, count in enumerate(horizontal_cut(y)):
                if count > peaks[k][0]:
                    peaks[k] = (count, y)
        y += 6.9
    for name, channel, (count, height) in zip(names, channels, peaks):
        tracks = (channel[1] - channel[0]) * VERTICAL
        print(f"{'SRAM rows, highest':24} {name:14} {count:6d} {tracks:7.0f} {100 * count / tracks:5.0f}%  (y {height:.1f})")

    # The write data that crosses a column runs over it on met5, so two nets at most may
    # share a 6.9 um gcell row there. The din0 band lines count the nets that cross inside
    # the band of the din0 pins, where outline D ran out of tracks; the write track lines
    # count them at any height, against the met5 tracks over the row and the fullest gcell
    # row. A net is traced from its din0 pin back through buffers, and the wire between two
    # cells of the chain counts at the mean height of the two.
    for title, row in (("south", [i for i in srams if um(i.getBBox().yMax()) <= south_top + 1]),
                       ("north", [i for i in srams if um(i.getBBox().yMin()) >= north_bottom - 1])):
        pins = [(iterm, centre_of(iterm.getBBox(), um)) for i in row for iterm in i.getITerms()
                if iterm.getMTerm().getName().startswith("din0")]
        if not pins:
            fail(f"no din0 pin in the {title} SRAM row")
        low = min(point[1] for _, point in pins)
        high = max(point[1] for _, point in pins)
        row_low = min(um(i.getBBox().yMin()) for i in row)
        row_high = max(um(i.getBBox().yMax()) for i in row)
        chains = [[(point, None)] + driver_chain(iterm, iterm_point) for iterm, point in pins]
        for x in [(c[0] + c[1]) / 2 for c in columns]:
            crossing = {}
            for chain in chains:
                for (near, _), (far, net) in zip(chain, chain[1:]):
                    if min(near[0], far[0]) < x < max(near[0], far[0]):
                        crossing[net.getName()] = (near[1] + far[1]) / 2
                        break
            heights = list(crossing.values())
            in_band = sum(1 for h in heights if low - 1 <= h <= high + 1)
            tracks = (high - low) * OVER_MACRO
            print(f"{title + ' din0 band':24} x {x:8.1f}     {in_band:6d} {tracks:7.0f} {100 * in_band / tracks:5.0f}%")
            fullest = max(Counter(int(h / 6.9) for h in heights).values(), default=0)
            tracks = (row_high - row_low) * OVER_MACRO
            print(f"{title + ' write tracks':24} x {x:8.1f}     {len(heights):6d} {tracks:7.0f} "
                  f"{100 * len(heights) / tracks:5.0f}%  (fullest gcell row {fullest} of 2)")


def on_both_sides(points, x, margin=0):
    """True when the points lie on both sides of x, so that the net runs along the band past it."""
    return any(p[0] < x - margin for p in points) and any(p[0] > x + margin for p in points)


def driver_chain(iterm, iterm_point):
    """Drivers from a pin back through buffers to the first one that is not a buffer, each as its
    point and the net that it drives."""
    points = []
    net = iterm.getNet()
    for _ in range(16):
        if net is None:
            break
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            break
        points.append((iterm_point(drivers[0]), net))
        if "__buf_" not in drivers[0].getInst().getMaster().getName():
            break
        inputs = [other for other in drivers[0].getInst().getITerms() if other.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return points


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
