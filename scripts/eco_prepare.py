"""Brings the routed top of route r1 to the flow's present views before its ECO stage.

usage: openroad -python -exit eco_prepare_r1.py IN.odb TILE.lef OUT.odb NETS.txt VIOLATIONS.txt

Route r1 was built before two changes of the flow, which a database carries inside it:
  - the tile abstract's antenna values: the database holds the first abstract's 0.06 um2
    gate area on every tile input; they are replaced by the values of TILE.lef (written by
    flow/common/abstract.tcl from the tile's own database);
  - the met4 blockages that stand for the macros' obstructions: each gets the wide width
    that flow/eg_finder/macro_place.tcl now gives it, so that the router keeps 0.4 um.
Nets whose met4 wires stand closer than 0.4 um to such a blockage are written to NETS.txt,
which the ECO stage (ECO_NETS_FILE) routes again, and so are the nets that route r1's
sign-off named in its routing violations (VIOLATIONS.txt, supplies left out).
"""
import re
import sys

import odb

WIDE_UM = 3.0
SPACING_UM = 0.4


def patch_master(db, lef_file):
    tech = db.getTech()
    with open(lef_file) as stream:
        text = stream.read()
    macro = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    master = db.findMaster(macro)
    if master is None:
        sys.exit(f"eco_prepare: no master {macro}")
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
    print(f"eco_prepare: antenna values of {count} pins of {macro} replaced")


def main():
    in_odb, lef_file, out_odb, nets_file, violations = sys.argv[1:6]
    db = odb.dbDatabase.create()
    odb.read_db(db, in_odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    patch_master(db, lef_file)

    rects = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == "met4":
            obstruction.setEffectiveWidth(int(round(WIDE_UM * dbu)))
            rects.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    print(f"eco_prepare: {len(rects)} met4 blockages set to a width of {WIDE_UM} um")
    if not rects:
        sys.exit("eco_prepare: no met4 blockage")

    # coarse bins over the blockages, then an exact distance test
    reach = int(round(SPACING_UM * dbu))
    step = 50 * dbu
    bins = {}
    for index, (x0, y0, x1, y1) in enumerate(rects):
        for bx in range((x0 - reach) // step, (x1 + reach) // step + 1):
            for by in range((y0 - reach) // step, (y1 + reach) // step + 1):
                bins.setdefault((bx, by), []).append(index)
    close = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        found = False
        while not found and paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia() or shape.getTechLayer().getName() != "met4":
                    continue
                box = shape.getBox()
                near = set()
                for bx in range(box.xMin() // step, box.xMax() // step + 1):
                    for by in range(box.yMin() // step, box.yMax() // step + 1):
                        near.update(bins.get((bx, by), []))
                for index in near:
                    x0, y0, x1, y1 = rects[index]
                    dx = max(x0 - box.xMax(), box.xMin() - x1, 0)
                    dy = max(y0 - box.yMax(), box.yMin() - y1, 0)
                    if max(dx, dy) < reach and not (dx == 0 and dy == 0):
                        found = True
                        break
                if found:
                    break
        if found:
            close.append(net.getName())
    named = set()
    with open(violations) as stream:
        for line in stream:
            match = re.match(r"[^:]+: (\S+) and (\S+) at ", line)
            if not match:
                sys.exit(f"eco_prepare: unread line of {violations}: {line.strip()}")
            for name in match.groups():
                if name.startswith("inst:") or name in ("VDD", "VSS"):
                    continue
                net = block.findNet(name) or block.findNet(re.sub(r"([\[\]])", r"\\\1", name))
                if net is None:
                    sys.exit(f"eco_prepare: net {name} of {violations} is not in the design")
                named.add(net.getName())
    print(f"eco_prepare: {len(named)} nets named by the sign-off's routing violations")
    print(f"eco_prepare: {len(close)} nets with met4 wires within {SPACING_UM} um of a blockage")
    close = sorted(set(close) | named)
    with open(nets_file, "w") as stream:
        stream.write("".join(name + "\n" for name in close))
    print(f"eco_prepare: {len(close)} nets to route again, written to {nets_file}")
    odb.write_db(db, out_odb)


main()
