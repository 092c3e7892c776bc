"""Brings a routed top that was built with an earlier tile abstract to the present one.

usage: openroad -python -exit eco_prepare.py IN.odb TILE.lef OUT.odb NETS.txt

A database carries the macro views that it was made with. Tops routed before the tile
abstract had antenna values hold a 0.06 um2 gate area on every tile input, which makes
the ECO stage's antenna repair place diodes that the tile does not need. The antenna
values of each tile pin are replaced by those of TILE.lef (written by
flow/common/abstract.tcl from the tile's own database).

Each SRAM also gets a met4 routing blockage over its supply ring, as
flow/eg_finder/macro_place.tcl now lays one: on every routed top so far, the detailed
router ran met4 wires across the ring of the rotated SRAMs, where only the ring's pin
shapes and not a blockage stood, and left shorts with VDD and VSS there. The nets whose
met4 wires cross a new blockage are written to NETS.txt, which the ECO stage
(ECO_NETS_FILE) routes again.
"""
import re
import sys

import odb


def ring_rects(master):
    """Each side's met4 supply ring of the SRAM, out to its outline, in master coordinates."""
    margin = 600
    width = master.getWidth()
    sides = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getName() != "met4":
                    continue
                side = "west" if box.xMin() + box.xMax() < width else "east"
                sides.setdefault(side, []).append(box)
    if sorted(sides) != ["east", "west"]:
        sys.exit(f"eco_prepare: {master.getName()} has no met4 ring on both sides")
    rects = []
    for side, boxes in sorted(sides.items()):
        y0 = min(box.yMin() for box in boxes)
        y1 = max(box.yMax() for box in boxes)
        if side == "west":
            rects.append((0, y0, max(box.xMax() for box in boxes) + margin, y1))
        else:
            rects.append((min(box.xMin() for box in boxes) - margin, y0, width, y1))
    return rects


def met4_shapes(net):
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if not shape.isVia() and shape.getTechLayer().getName() == "met4":
                yield shape.getBox()


def overlaps(box, rects):
    return any(box.xMin() < rect.xMax() and rect.xMin() < box.xMax() and
               box.yMin() < rect.yMax() and rect.yMin() < box.yMax() for rect in rects)


def main():
    in_odb, lef_file, out_odb, nets_file = sys.argv[1:5]
    db = odb.dbDatabase.create()
    odb.read_db(db, in_odb)
    tech = db.getTech()
    with open(lef_file) as stream:
        text = stream.read()
    macro = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    master = db.findMaster(macro)
    if master is None:
        sys.exit(f"eco_prepare: no master {macro} in {in_odb}")

    count = 0
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        if "ANTENNA" not in body:
            continue
        mterm = master.findMTerm(name)
        if mterm is None:
            sys.exit(f"eco_prepare: {macro} has no pin {name}")
        if mterm.getDiffArea():
            sys.exit(f"eco_prepare: {macro}/{name} already has a diffusion area")
        model = mterm.createDefaultAntennaModel()  # replaces the old model
        for area in re.findall(r"ANTENNAGATEAREA ([0-9.]+) ;", body):
            model.addGateAreaEntry(float(area))
        for area in re.findall(r"ANTENNADIFFAREA ([0-9.]+) ;", body):
            mterm.addDiffAreaEntry(float(area))
        for area, layer in re.findall(r"ANTENNAPARTIALMETALAREA ([0-9.]+) LAYER (\S+) ;", body):
            mterm.addPartialMetalAreaEntry(float(area), tech.findLayer(layer))
        for area, layer in re.findall(r"ANTENNAPARTIALMETALSIDEAREA ([0-9.]+) LAYER (\S+) ;", body):
            mterm.addPartialMetalSideAreaEntry(float(area), tech.findLayer(layer))
        count += 1
    if count == 0:
        sys.exit(f"eco_prepare: {lef_file} has no antenna values")
    print(f"eco_prepare: antenna values of {count} pins of {macro} replaced")

    block = db.getChip().getBlock()
    met4 = tech.findLayer("met4")
    rings = []
    for inst in block.getInsts():
        if "sram" not in inst.getMaster().getName():
            continue
        for x0, y0, x1, y1 in ring_rects(inst.getMaster()):
            corners = [odb.Point(x0, y0), odb.Point(x1, y1)]
            for corner in corners:
                inst.getTransform().apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            odb.dbObstruction_create(block, met4, xs[0], ys[0], xs[1], ys[1])
            rings.append(odb.Rect(xs[0], ys[0], xs[1], ys[1]))
    print(f"eco_prepare: {len(rings)} met4 blockages laid over SRAM supply rings")

    crossing = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        if any(overlaps(shape, rings) for shape in met4_shapes(net)):
            crossing.append(net.getName())
    with open(nets_file, "w") as stream:
        stream.write("".join(name + "\n" for name in crossing))
    print(f"eco_prepare: {len(crossing)} nets cross a ring, written to {nets_file}")
    odb.write_db(db, out_odb)


main()
