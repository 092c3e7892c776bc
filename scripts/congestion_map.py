"""Map of the congested routing cells in a global-route congestion report.

Run with OpenROAD's Python on the placed database and the report that the global route
wrote (flow/eg_finder/placed_route.tcl), for example:

    openroad -python -exit scripts/congestion_map.py build/.../3_place.odb \\
        build/.../3_grt_congestion.rpt runs/picture.png

Macros are grey. A routing cell with horizontal overflow is red, one with vertical overflow
blue, and one with both magenta; the brighter, the larger the overflow (full at 4 tracks).
"""

import re
import sys
from collections import defaultdict

import numpy
import odb

from png_image import write_png


def main():
    if len(sys.argv) != 4:
        print("usage: congestion_map.py DATABASE REPORT OUTPUT.png")
        sys.exit(2)
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = 2.3
    width = int(die.xMax() / dbu / scale) + 1
    height = int(die.yMax() / dbu / scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            x0, x1 = int(box.xMin() / dbu / scale), int(box.xMax() / dbu / scale)
            y0, y1 = int(box.yMin() / dbu / scale), int(box.yMax() / dbu / scale)
            image[height - y1:height - y0, x0:x1] = (70, 70, 70)

    with open(sys.argv[2]) as stream:
        text = stream.read()
    entries = re.findall(r"violation type: (Horizontal|Vertical) congestion.*?overflow:(\d+).*?"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
    if not entries and "violation type" in text:
        print(f"congestion_map: no entry of {sys.argv[2]} could be read", file=sys.stderr)
        sys.exit(1)
    cells = defaultdict(lambda: [0, 0])
    totals = {"Horizontal": 0, "Vertical": 0}
    for kind, overflow, x0, y0, x1, y1 in entries:
        key = (float(x0), float(y0), float(x1), float(y1))
        cells[key][0 if kind == "Horizontal" else 1] += int(overflow)
        totals[kind] += int(overflow)
    for (x0, y0, x1, y1), (horizontal, vertical) in cells.items():
        red = min(255, 80 + 44 * horizontal) if horizontal else 0
        blue = min(255, 80 + 44 * vertical) if vertical else 0
        colour = (red, 0, blue)
        image[height - int(y1 / scale) - 1:height - int(y0 / scale), int(x0 / scale):int(x1 / scale) + 1] = colour
    write_png(sys.argv[3], image)
    print(f"congestion_map: {sys.argv[3]}, {len(cells)} routing cells, horizontal overflow "
          f"{totals['Horizontal']}, vertical overflow {totals['Vertical']}")


if __name__ == "__main__":
    main()
