# usage: openroad -python -exit scripts/placement_map.py DATABASE OUTPUT.png [UM_PER_PIXEL [CONGESTION_REPORT]]
# Map of a placed top: macros in grey, cells coloured by the unit that holds them, and
# buffers added by repair in white. With a congestion report of the global router, every
# gcell that it lists is drawn over the map, red for a single overflow to bright magenta
# for eight or more.
import re
import sys

import numpy
import odb

from png_image import write_png

UNIT_COLOURS = {
    "u_link_input": (230, 80, 60),
    "u_link_align": (240, 150, 40),
    "u_buffer_write": (240, 220, 60),
    "u_buffer_read": (80, 200, 80),
    "u_row_distribution": (60, 170, 220),
    "u_config_sync": (150, 110, 230),
    "u_ctrl_port": (220, 90, 200),
    "u_status_sync": (220, 90, 200),
    "u_merge_sort": (40, 220, 200),
}
MACRO_COLOUR = (90, 90, 90)
REPAIR_COLOUR = (255, 255, 255)
OTHER_COLOUR = (150, 150, 150)


def colour_of(inst):
    master = inst.getMaster()
    if master.isBlock():
        return MACRO_COLOUR
    name = inst.getName()
    if master.getName().startswith(("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap")):
        return None
    if name.startswith(("rebuffer", "split", "input", "output", "wire", "max_cap", "max_length", "place", "hold")):
        return REPAIR_COLOUR
    unit = name.split("/")[0]
    return UNIT_COLOURS.get(unit, OTHER_COLOUR)


def main():
    if len(sys.argv) < 3:
        print("usage: placement_map.py DATABASE OUTPUT.png [UM_PER_PIXEL]")
        sys.exit(2)
    scale = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.xMax() / dbu / scale) + 1
    height = int(die.yMax() / dbu / scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    counts = {}
    for inst in block.getInsts():
        colour = colour_of(inst)
        if colour is None:
            continue
        box = inst.getBBox()
        x0 = int(box.xMin() / dbu / scale)
        x1 = max(x0 + 1, int(box.xMax() / dbu / scale))
        y0 = int(box.yMin() / dbu / scale)
        y1 = max(y0 + 1, int(box.yMax() / dbu / scale))
        image[height - y1:height - y0, x0:x1] = colour
        counts[colour] = counts.get(colour, 0) + 1
    gcells = 0
    if len(sys.argv) > 4:
        with open(sys.argv[4]) as stream:
            report = stream.read()
        pattern = r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
        for overflow, gx0, gy0, gx1, gy1 in re.findall(pattern, report):
            level = min(int(overflow), 8) / 8
            x0, x1 = int(float(gx0) / scale), max(int(float(gx0) / scale) + 1, int(float(gx1) / scale))
            y0, y1 = int(float(gy0) / scale), max(int(float(gy0) / scale) + 1, int(float(gy1) / scale))
            image[height - y1:height - y0, x0:x1] = (255, int(40 * (1 - level)), int(255 * level))
            gcells += 1
        if "overflow:" in report and not gcells:
            print(f"placement_map: no gcell read from {sys.argv[4]}")
            sys.exit(1)
    write_png(sys.argv[2], image)
    print(f"placement_map: {sys.argv[2]}, {width} x {height} pixels, "
          f"{counts.get(REPAIR_COLOUR, 0)} repair buffers, {gcells} congested gcells")


main()
