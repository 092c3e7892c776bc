"""Top utilization over the area left by the macros and their halos.

Run with OpenROAD's Python, on a placed database or on a DEF with its LEFs:

    openroad -python -exit scripts/top_utilization.py build/.../3_place.odb
    openroad -python -exit scripts/top_utilization.py design.def --lef tech.lef --lef cells.lef

The figure is the area of the placed standard cells, taps included, divided by the core
area less the union of every macro outline grown by its halo. The script exits with 1
when the figure is under the target (--target, 44% by default, the project's utilization
target of the top), and when the file, a macro or a placed standard cell is missing.
"""

import argparse
import sys
from pathlib import Path

import odb


def fail(message):
    print(f"top_utilization: {message}", file=sys.stderr)
    sys.exit(1)


def load(path, lefs):
    database = odb.dbDatabase.create()
    if not path.is_file():
        fail(f"{path} not found")
    if path.suffix == ".odb":
        odb.read_db(database, str(path))
    else:
        if not lefs:
            fail("a DEF needs its LEF files (--lef)")
        for lef in lefs:
            if not Path(lef).is_file():
                fail(f"{lef} not found")
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return chip.getBlock()


def union_area(boxes):
    """Area of a union of rectangles, by compressing the x and y coordinates."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def main():
    parser = argparse.ArgumentParser(description="top utilization over the area left by macros and halos")
    parser.add_argument("design", type=Path, help="placed .odb, or a .def with --lef")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--target", type=float, default=44.0, help="utilization target in percent")
    arguments = parser.parse_args()

    block = load(arguments.design, arguments.lef)
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    if core.dx() == 0 or core.dy() == 0:
        fail("the design has no core area")

    macro_boxes = []
    cell_area = 0
    tap_area = 0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            if not inst.isPlaced():
                fail(f"macro {inst.getName()} is not placed")
            box = inst.getBBox()
            halo = inst.getHalo()
            grow = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo else (0, 0, 0, 0)
            macro_boxes.append((
                max(box.xMin() - grow[0], core.xMin()),
                max(box.yMin() - grow[1], core.yMin()),
                min(box.xMax() + grow[2], core.xMax()),
                min(box.yMax() + grow[3], core.yMax()),
            ))
            continue
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.isFiller():
            continue
        if not inst.isPlaced():
            fail(f"cell {inst.getName()} is not placed")
        area = master.getWidth() * master.getHeight()
        if master.getType() == "CORE_WELLTAP":
            tap_area += area
        else:
            cell_area += area
            cells += 1

    if not macro_boxes:
        fail("no macro found, so the area left is undefined")
    if cells == 0:
        fail("no placed standard cell found")

    core_area = core.dx() * core.dy()
    left_area = core_area - union_area(macro_boxes)
    if left_area <= 0:
        fail("the macros and halos cover the whole core")

    square = units * units
    utilization = 100.0 * (cell_area + tap_area) / left_area
    print(f"core area          {core_area / square / 1e6:10.4f} mm2")
    print(f"macros and halos   {(core_area - left_area) / square / 1e6:10.4f} mm2 ({len(macro_boxes)} macros)")
    print(f"area left          {left_area / square / 1e6:10.4f} mm2")
    print(f"standard cells     {cell_area / square / 1e6:10.4f} mm2 ({cells} cells)")
    print(f"taps               {tap_area / square / 1e6:10.4f} mm2")
    print(f"top utilization    {utilization:10.1f} %")
    if round(utilization, 1) < arguments.target:
        print(f"top_utilization: MISSED, {utilization:.1f}% under the {arguments.target:g}% target")
        sys.exit(1)
    print(f"top_utilization: met, {utilization:.1f}% against the {arguments.target:g}% target")


if __name__ == "__main__":
    main()
