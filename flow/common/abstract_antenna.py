"""Antenna values of a hardened block's abstract, read from the block's own routed database.

usage: openroad -python -exit abstract_antenna.py BLOCK.odb ABSTRACT.lef TECH.lef

For every pin of the abstract, the net behind it inside the block gives:
  ANTENNAGATEAREA             the gate area of the inputs that it drives,
  ANTENNADIFFAREA             the diffusion of its driver and of any antenna diode on it,
  ANTENNAPARTIALMETALAREA     the block's own wire area on each metal layer, and
  ANTENNAPARTIALMETALSIDEAREA that wire's side area (perimeter times the layer's thickness),
so that a net of the level above is judged with what the block hangs on it. The abstract
written by OpenROAD has none of these. The LEF is rewritten in place. A pin of the abstract
that the database lacks, or a pin with neither gate nor diffusion behind it, stops the script.
"""
import collections
import re
import sys

import odb


def wire_areas(net, thickness):
    """Area and side area of the net's routed wire by layer, in um2."""
    areas = collections.defaultdict(lambda: [0.0, 0.0])
    wire = net.getWire()
    if not wire:
        return areas
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            box = shape.getBox()
            width, height = box.dx() / 1000.0, box.dy() / 1000.0
            areas[layer][0] += width * height
            areas[layer][1] += 2.0 * (width + height) * thickness[layer]
    return areas


def layer_thickness(tech_lef):
    """THICKNESS of each routing layer of the technology LEF, in um."""
    with open(tech_lef) as stream:
        text = stream.read()
    thickness = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            match = re.search(r"^\s*THICKNESS\s+([0-9.]+)\s*;", body, re.M)
            if match:
                thickness[name] = float(match.group(1))
    return thickness


def pin_values(block, thickness, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"abstract_antenna: pin {name} of the abstract is not in the database")
    net = bterm.getNet()
    gate = 0.0
    diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        diff += sum(area for area, _ in mterm.getDiffArea())
    if gate == 0.0 and diff == 0.0:
        sys.exit(f"abstract_antenna: pin {name} has neither gate nor diffusion behind it")
    lines = []
    if gate > 0.0:
        lines.append(f"ANTENNAGATEAREA {gate:.4f} ;")
    if diff > 0.0:
        lines.append(f"ANTENNADIFFAREA {diff:.4f} ;")
    for layer, (area, side) in sorted(wire_areas(net, thickness).items()):
        lines.append(f"ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;")
        lines.append(f"ANTENNAPARTIALMETALSIDEAREA {side:.4f} LAYER {layer} ;")
    return lines


def main():
    odb_file, lef_file = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_file)
    block = db.getChip().getBlock()
    thickness = layer_thickness(sys.argv[3])
    for layer in db.getTech().getLayers():
        if layer.getType() == "ROUTING" and layer.getName() not in thickness:
            sys.exit(f"abstract_antenna: layer {layer.getName()} has no thickness in {sys.argv[3]}")

    with open(lef_file) as stream:
        text = stream.read()
    if "ANTENNA" in text:
        sys.exit(f"abstract_antenna: {lef_file} already has antenna values")
    out = []
    pin = None
    done = 0
    for line in text.splitlines():
        out.append(line)
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"(\s*)DIRECTION\s+(INPUT|OUTPUT|INOUT)\s*;", line)
        if match and pin is not None:
            if match.group(2) != "INOUT":
                indent = match.group(1)
                out.extend(indent + entry for entry in pin_values(block, thickness, pin))
                done += 1
            pin = None
    if done == 0:
        sys.exit(f"abstract_antenna: no signal pin in {lef_file}")
    with open(lef_file, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"abstract_antenna: antenna values on {done} pins of {lef_file}")


main()
