"""Feed points of the top's supply for sign-off's IR-drop check.

usage: openroad -python -exit scripts/power_sources.py DATABASE

met5 is the kit's top layer, so a chip can join the top's grid only at the ends of its
met5 straps, at the west and east edges of the core. The script prints a source 0.8 um
inside each strap end that lies on one of those edges, as [power] sources lines for
signoff/eg_finder.toml.
"""
import sys

import odb


def strap_ends(block, net_name):
    core = block.getCoreArea()
    ends = []
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"power_sources: no net {net_name}")
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "met5":
                continue
            middle = (box.yMin() + box.yMax()) / 2
            if box.xMin() <= core.xMin():
                ends.append((box.xMin() + 800, middle))
            if box.xMax() >= core.xMax():
                ends.append((box.xMax() - 800, middle))
    if not ends:
        sys.exit(f"power_sources: no met5 strap of {net_name} reaches the core edge")
    return sorted(set(ends))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_sources.py DATABASE")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    print("# written by scripts/power_sources.py")
    for net_name in ("VDD", "VSS"):
        points = ", ".join(
            f'["met5", {x / unit:.2f}, {y / unit:.2f}]' for x, y in strap_ends(block, net_name))
        print(f"sources.{net_name} = [{points}]")


main()
