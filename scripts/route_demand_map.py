"""Map of global-route demand over capacity, from the route guides of a database.

Run with OpenROAD's Python on a globally routed database, for example:

    openroad -python -exit scripts/route_demand_map.py build/.../3_grt.odb runs/picture.png

The left half shows horizontal layers (met1, met3, met5) and the right half vertical
layers (met2, met4). Each routing cell counts the guides that cover it on those layers,
against the tracks per um of scripts/wire_budget.py; inside a macro only met5 counts. Guides cover a little more than the final wires, so the
map reads high. Black is empty, green half full, yellow three quarters and red full or over;
macros are drawn in grey where their demand is nil.
"""

import sys

import numpy
import odb

from png_image import write_png
from wire_budget import HORIZONTAL, VERTICAL

LAYERS = {**{name: "horizontal" for name in HORIZONTAL}, **{name: "vertical" for name in VERTICAL}}
MACRO_COLOUR = (70, 70, 70)


def colour(ratio):
    if ratio <= 0.5:
        return (0, int(255 * ratio / 0.5), 0)
    if ratio <= 0.75:
        return (int(255 * (ratio - 0.5) / 0.25), 255, 0)
    if ratio < 1.0:
        return (255, int(255 * (1.0 - ratio) / 0.25), 0)
    return (255, 0, 0)


def main():
    if len(sys.argv) != 3:
        print("usage: route_demand_map.py DATABASE OUTPUT.png")
        sys.exit(2)
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    gcell = round(6.9 * dbu)
    columns = die.xMax() // gcell + 1
    rows = die.yMax() // gcell + 1

    demand = {direction: numpy.zeros((rows, columns)) for direction in ("horizontal", "vertical")}
    guides = 0
    for net in block.getNets():
        if net.isSpecial():
            continue
        for guide in net.getGuides():
            direction = LAYERS.get(guide.getLayer().getName())
            if direction is None:
                continue
            box = guide.getBox()
            x0, x1 = box.xMin() // gcell, max(box.xMin() // gcell, (box.xMax() - 1) // gcell)
            y0, y1 = box.yMin() // gcell, max(box.yMin() // gcell, (box.yMax() - 1) // gcell)
            demand[direction][y0:y1 + 1, x0:x1 + 1] += 1
            guides += 1
    if not guides:
        print(f"route_demand_map: {sys.argv[1]} holds no route guides", file=sys.stderr)
        sys.exit(1)

    size = gcell / dbu
    capacity = {
        "horizontal": numpy.full((rows, columns), size * sum(HORIZONTAL.values())),
        "vertical": numpy.full((rows, columns), size * sum(VERTICAL.values())),
    }
    inside = numpy.zeros((rows, columns), dtype=bool)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            inside[box.yMin() // gcell:box.yMax() // gcell, box.xMin() // gcell:box.xMax() // gcell] = True
    capacity["horizontal"][inside] = size * HORIZONTAL["met5"]
    capacity["vertical"][inside] = 0.0

    scale = 3
    image = numpy.zeros((rows * scale, 2 * columns * scale + 10, 3), dtype=numpy.uint8)
    for panel, direction in enumerate(("horizontal", "vertical")):
        with numpy.errstate(divide="ignore", invalid="ignore"):
            ratio = numpy.where(capacity[direction] > 0, demand[direction] / capacity[direction],
                                numpy.where(demand[direction] > 0, 2.0, 0.0))
        offset = panel * (columns * scale + 10)
        for row in range(rows):
            for column in range(columns):
                if inside[row, column] and demand[direction][row, column] == 0:
                    pixel = MACRO_COLOUR
                else:
                    pixel = colour(ratio[row, column])
                top = (rows - 1 - row) * scale
                image[top:top + scale, offset + column * scale:offset + (column + 1) * scale] = pixel
        outside = ratio[~inside]
        print(f"route_demand_map: {direction}, outside macros: {numpy.sum(outside >= 1.0)} routing cells full or over, "
              f"{numpy.sum(outside >= 0.9)} at 90% or more, mean {numpy.mean(outside):.2f}")
    write_png(sys.argv[2], image)
    print(f"route_demand_map: {sys.argv[2]}, {guides} guides")


if __name__ == "__main__":
    main()
