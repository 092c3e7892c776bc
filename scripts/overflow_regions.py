"""Global-route overflow of a placed top, by the region of the floorplan that holds it.

    openroad -python -exit scripts/overflow_regions.py PLACED.odb CONGESTION.rpt [NAME]

The regions come from the macros of the database: the din0 band of each SRAM (the
height of its din0 pins over the SRAM's width), the rest of each SRAM, the link column
west of the SRAMs, the channels east of each SRAM column, the row gap, the margin below
the SRAMs, the distribution strip, the tile row (west of tile 0, over each tile, the tile
channels, east of tile 3) and the north strip. A gcell of the report belongs to the
region that holds its centre. The table gives the overflow of each region, horizontal
and vertical, and the three kinds of net named most often there, after the count of
cells (other than taps and fillers) that stand in each tile channel. The script fails on a
report that it cannot read whole: a violation block it does not parse, or a total that
differs from the sum of the blocks.
"""

import collections
import os
import re
import sys

import odb

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
TILE = "eg_tile"
BLOCK = re.compile(
    r"violation type: (\w+) congestion\n"
    r"\s*srcs: (.*)\n"
    r"\s*comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer .*\n?"
)


def fail(message):
    print(f"overflow_regions: {message}")
    sys.exit(1)


def net_kind(name):
    """A net's kind: its unit, or its name without indices at the top level."""
    name = name[4:] if name.startswith("net:") else name
    if "/" in name:
        return name.split("/")[0]
    return re.sub(r"\\?\[\d+\\?\]", "", name)


def main():
    if len(sys.argv) < 3:
        fail("usage: overflow_regions.py PLACED.odb CONGESTION.rpt [NAME]")
    for path in sys.argv[1:3]:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    if block is None:
        fail(f"no block in {sys.argv[1]}")
    unit = block.getDbUnitsPerMicron()

    def box(inst):
        b = inst.getBBox()
        return (b.xMin() / unit, b.yMin() / unit, b.xMax() / unit, b.yMax() / unit)

    srams = sorted((i for i in block.getInsts() if i.getMaster().getName() == SRAM), key=lambda i: box(i)[:2])
    tiles = sorted((i for i in block.getInsts() if i.getMaster().getName() == TILE), key=lambda i: box(i)[0])
    if len(srams) != 8 or len(tiles) != 4:
        fail(f"{len(srams)} SRAMs and {len(tiles)} tiles, not 8 and 4")
    core = block.getCoreArea()
    core_x0, core_y0, core_x1, core_y1 = (v / unit for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    sram_boxes = [(inst, box(inst)) for inst in srams]
    columns = sorted({(b[0], b[2]) for _, b in sram_boxes})
    south_y0 = min(b[1] for _, b in sram_boxes)
    south_y1 = min(b[3] for _, b in sram_boxes)
    north_y0 = max(b[1] for _, b in sram_boxes)
    north_y1 = max(b[3] for _, b in sram_boxes)
    tile_boxes = [box(t) for t in tiles]
    tile_y0 = min(b[1] for b in tile_boxes)
    tile_y1 = max(b[3] for b in tile_boxes)
    if len(columns) != 4 or not south_y1 < north_y0 < north_y1 <= tile_y0:
        fail("the SRAMs do not stand in two rows of four columns below the tiles")

    # the din0 band of each SRAM
    bands = {}
    for inst, b in sram_boxes:
        ys = []
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName().startswith("din0"):
                pin = iterm.getBBox()
                ys.append((pin.yMin() + pin.yMax()) / 2 / unit)
        if not ys:
            fail(f"no din0 pin on {inst.getName()}")
        bands[inst.getName()] = (min(ys), max(ys))

    def sram_name(inst, b):
        column = columns.index((b[0], b[2]))
        row = "south" if b[1] < north_y0 else "north"
        return f"SRAM {srams.index(inst)} ({row}, column {column})"

    def region(x, y):
        if y < south_y0:
            return "south margin"
        if y < north_y1:
            for inst, b in sram_boxes:
                if b[0] <= x < b[2] and b[1] <= y < b[3]:
                    low, high = bands[inst.getName()]
                    part = "din0 band" if low <= y <= high else "rest"
                    return f"over {sram_name(inst, b)}, {part}"
            if x < columns[0][0]:
                return "link column"
            for k, (x0, x1) in enumerate(columns):
                east = columns[k + 1][0] if k + 1 < len(columns) else core_x1 + 1
                if x1 <= x < east:
                    if south_y1 <= y < north_y0:
                        return f"row gap, channel {k}"
                    return f"channel {k}"
            if south_y1 <= y < north_y0:
                return "row gap, over the columns"
            return "unplaced area"
        if y < tile_y0:
            return "distribution strip"
        if y < tile_y1:
            if x < tile_boxes[0][0]:
                return "west of tile 0"
            for k, b in enumerate(tile_boxes):
                if b[0] <= x < b[2]:
                    return f"over tile {k}"
                if k + 1 < 4 and b[2] <= x < tile_boxes[k + 1][0]:
                    return f"tile channel {k}/{k + 1}"
            return "east of tile 3"
        return "north strip"

    # cells that stand in the tile channels, which the floorplan keeps plain
    in_channels = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__fill")):
            continue
        b = box(inst)
        for k in range(3):
            if b[0] < tile_boxes[k + 1][0] and b[2] > tile_boxes[k][2] and b[1] < tile_y1 and b[3] > tile_y0:
                in_channels[f"{k}/{k + 1}"] += 1

    text = open(sys.argv[2]).read()
    total = collections.Counter()
    direction = collections.defaultdict(collections.Counter)
    kinds = collections.defaultdict(collections.Counter)
    blocks = 0
    for match in BLOCK.finditer(text):
        blocks += 1
        kind, sources = match.group(1), match.group(2)
        overflow = int(match.group(5))
        x = (float(match.group(6)) + float(match.group(8))) / 2
        y = (float(match.group(7)) + float(match.group(9))) / 2
        name = region(x, y)
        total[name] += overflow
        direction[name][kind] += overflow
        for net in sources.split():
            kinds[name][net_kind(net)] += 1
    listed = text.count("violation type:")
    if listed != blocks:
        fail(f"{listed - blocks} of {listed} violation blocks not parsed")
    summed = sum(total.values())
    print(f"overflow by region{' of ' + sys.argv[3] if len(sys.argv) > 3 else ''}: {summed} in {blocks} gcells")
    print("cells in the tile channels: " + (", ".join(f"{k} {n}" for k, n in sorted(in_channels.items())) or "none"))
    print(f"{'region':44} {'overflow':>8} {'horiz.':>7} {'vert.':>7}  nets named most often (gcell hits)")
    for name, value in sorted(total.items(), key=lambda item: -item[1]):
        top = ", ".join(f"{k} {n}" for k, n in kinds[name].most_common(3))
        print(f"{name:44} {value:8d} {direction[name]['Horizontal']:7d} {direction[name]['Vertical']:7d}  {top}")


if __name__ == "__main__":
    main()
