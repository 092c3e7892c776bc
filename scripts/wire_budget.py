"""Nets across the cut lines of the top floorplan, counted before placement.

Run with OpenROAD's Python on a database that holds the fences of unit_regions.tcl, the
placed macros and ports and the SRAM port registers, for example the first placement step:

    openroad -python -exit scripts/wire_budget.py build/.../3_1_place_gp_skip_io.odb

A cell in a fence stands for a point: a link FIFO and an aligned row register in a strip
at the write pins of the SRAM that stores its bits, a link input register at the middle of
its pin band, another cell of the link column at the height of the row gap, and other
cells at the mean of the points that they connect to, or else at the centre of their
fence. Nets joined through cells in no fence count as one connection where the joining
nets have at most four pins, so that a data bit through buffers and gates counts once,
while a shared select line and a reduction tree count once as well (the aligner's row
decision is undercounted so). Nets of more than 64 pins (clocks, resets, scan enable) do
not place cells. A connection with points on both sides of a cut line crosses it once,
through the passage (link column, SRAM channel or east write channel) that makes its path
shortest, or through every passage that holds one of its points beside the SRAM row at the
cut. Macro pins count 1 um outside their face.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

FANOUT_LIMIT = 64
JOIN_LIMIT = 4
# Global-route tracks per um of free width (vertical layers) or height (horizontal layers).
# They are the per-layer resources of the first signed-off floorplan's global route (clean
# rebuild 13, 5_1_grt.log: met1 221,644, met2 317,070, met3 223,162, met4 141,136 and met5
# 142,070 routing cells) over its free routing cells of 6.9 um (about 31,400 outside the
# macros, 86,168 in all for met5). They include the supply rails, straps and vias and the
# layer adjustments of flow/eg_finder/layer_adjustments.tcl, which the top keeps.
VERTICAL = {"met2": 1.46, "met4": 0.65}
HORIZONTAL = {"met1": 1.02, "met3": 1.03, "met5": 0.24}


def tracks(layers, size):
    return sum(per_um * size for per_um in layers.values())


def fail(message):
    print(f"wire_budget: {message}", file=sys.stderr)
    sys.exit(1)


def centre(box, dbu):
    return ((box.xMin() + box.xMax()) / 2.0 / dbu, (box.yMin() + box.yMax()) / 2.0 / dbu)


def main():
    parser = argparse.ArgumentParser(description="nets across the cut lines of the top floorplan")
    parser.add_argument("database", type=Path)
    args = parser.parse_args()
    if not args.database.is_file():
        fail(f"{args.database} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(args.database))
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    fences = {}
    members = {}
    for region in block.getRegions():
        boxes = region.getBoundaries()
        box = boxes[0]
        fences[region.getName()] = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
        for group in region.getGroups():
            for inst in group.getInsts():
                members[inst.getName()] = region.getName()
    for name in ("link", "south", "gap", "distribution", "control", "merge"):
        if name not in fences:
            fail(f"no {name} fence in {args.database}")

    srams = {}
    tiles = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            match = re.search(r"g_sram\\?\[(\d+)\\?\]", inst.getName())
            if match:
                srams[int(match.group(1))] = inst
            else:
                tiles.append(inst)
    if len(srams) != 8 or len(tiles) != 4:
        fail(f"{len(srams)} SRAMs and {len(tiles)} tiles, 8 and 4 expected")

    sram_boxes = [srams[index].getBBox() for index in range(8)]
    south_row_top = min(box.yMax() for box in sram_boxes) / dbu
    north_row_top = max(box.yMax() for box in sram_boxes) / dbu
    north_row_bottom = max(box.yMin() for box in sram_boxes) / dbu
    tile_bottom = min(tile.getBBox().yMin() for tile in tiles) / dbu
    tile_top = max(tile.getBBox().yMax() for tile in tiles) / dbu
    tile_west = min(tile.getBBox().xMin() for tile in tiles) / dbu
    tile_east = max(tile.getBBox().xMax() for tile in tiles) / dbu
    core = block.getCoreArea()
    core_x1 = core.xMax() / dbu
    core_y1 = core.yMax() / dbu

    # passages through the SRAM rows, each (name, x0, x1) in um, halos excluded
    columns = sorted({(box.xMin(), box.xMax()) for box in sram_boxes})
    passages = [("link column", fences["link"][0], fences["link"][2])]
    for index, (left, right) in enumerate(zip(columns, columns[1:])):
        passages.append((f"channel {index + 1}", left[1] / dbu + 2.0, right[0] / dbu - 2.0))
    passages.append(("east write channel", columns[-1][1] / dbu + 2.0, core_x1))

    def din0_centre(index):
        pins = [centre(iterm.getBBox(), dbu)[0] for iterm in srams[index].getITerms()
                if iterm.getMTerm().getName().startswith("din0")]
        return sum(pins) / len(pins)

    # fixed points
    points = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() and inst.getPlacementStatus() == "FIRM":
            points[inst.getName()] = centre(inst.getBBox(), dbu)

    link_pins = defaultdict(list)
    for bterm in block.getBTerms():
        match = re.match(r"link_(data|valid|orbit)\[(\d+)\]", bterm.getName())
        if match:
            link = int(match.group(2)) // 12 if match.group(1) == "data" else int(match.group(2))
            link_pins[link].append(centre(bterm.getBBox(), dbu)[1])
    if len(link_pins) != 20:
        fail(f"link pins of {len(link_pins)} links found, 20 expected")

    link_x = (fences["link"][0] + fences["link"][2]) / 2.0
    gap_y = (fences["gap"][1] + fences["gap"][3]) / 2.0
    for inst in block.getInsts():
        name = inst.getName()
        fence = members.get(name)
        if fence is None or name in points:
            continue
        x0, y0, x1, y1 = fences[fence]
        match_fifo = re.match(r"u_link_align/g_link\\?\[(\d+)\\?\]\.u_fifo/", name)
        match_aligned = re.match(r"u_link_align/aligned_data\\?\[(\d+)\\?\]", name)
        match_input = re.match(r"u_link_input/in_(data|valid|orbit)\\?\[(\d+)\\?\]", name)
        if match_fifo and fence in ("south", "gap"):
            link = int(match_fifo.group(1))
            first = (12 * link) // 30
            last = (12 * link + 11) // 30
            sram = first if (first % 2 == 0) == (fence == "south") else last
            points[name] = (din0_centre(sram), (y0 + y1) / 2.0)
        elif match_aligned and fence in ("south", "gap"):
            points[name] = (din0_centre(int(match_aligned.group(1)) // 30), (y0 + y1) / 2.0)
        elif match_input:
            bit = int(match_input.group(2))
            link = bit // 12 if match_input.group(1) == "data" else bit
            pins = link_pins[link]
            points[name] = (link_x, sum(pins) / len(pins))
        elif fence == "link":
            points[name] = (link_x, gap_y)

    # a macro pin counts 1 um outside the face that holds it
    def face_point(iterm):
        pin = iterm.getBBox()
        macro = iterm.getInst().getBBox()
        x, y = centre(pin, dbu)
        reach = round(1.1 * dbu)
        if pin.yMax() >= macro.yMax() - reach:
            y = macro.yMax() / dbu + 1.0
        elif pin.yMin() <= macro.yMin() + reach:
            y = macro.yMin() / dbu - 1.0
        elif pin.xMax() >= macro.xMax() - reach:
            x = macro.xMax() / dbu + 1.0
        elif pin.xMin() <= macro.xMin() + reach:
            x = macro.xMin() / dbu - 1.0
        return (x, y)

    # terminals of every signal net
    nets = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        terms = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                terms.append(("pin", face_point(iterm), inst.getName()))
            else:
                terms.append(("cell", None, inst.getName()))
        for bterm in net.getBTerms():
            terms.append(("pin", centre(bterm.getBBox(), dbu), bterm.getName()))
        nets.append((net.getName(), terms))

    # cells still without a point: the mean of the fixed points they connect to
    neighbours = defaultdict(set)
    for name, terms in nets:
        if len(terms) > FANOUT_LIMIT:
            continue
        cells = [term[2] for term in terms if term[0] == "cell"]
        pins = [term[1] for term in terms if term[0] == "pin"]
        for cell in cells:
            for other in cells:
                if other != cell:
                    neighbours[cell].add(other)
            for pin in pins:
                neighbours[cell].add(pin)
    for _ in range(3):
        for name, fence in members.items():
            if name in points:
                continue
            located = [points[other] if isinstance(other, str) else other
                       for other in neighbours[name] if not isinstance(other, str) or other in points]
            if located:
                x0, y0, x1, y1 = fences[fence]
                x = sum(point[0] for point in located) / len(located)
                y = sum(point[1] for point in located) / len(located)
                points[name] = (min(max(x, x0), x1), min(max(y, y0), y1))
    for name, fence in members.items():
        if name not in points:
            x0, y0, x1, y1 = fences[fence]
            points[name] = ((x0 + x1) / 2.0, (y0 + y1) / 2.0)

    # connections: nets joined through cells in no fence, along nets of at most 4 pins, so
    # that a data bit through a buffer or a gate counts once and a shared select line apart
    parent = {}

    def root(item):
        parent.setdefault(item, item)
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    joined_by = defaultdict(list)
    for name, terms in nets:
        root(name)
        if len(terms) <= JOIN_LIMIT:
            for term in terms:
                if term[0] == "cell" and term[2] not in points:
                    joined_by[term[2]].append(name)
    for cell_nets in joined_by.values():
        for other in cell_nets[1:]:
            parent[root(other)] = root(cell_nets[0])
    anchors = defaultdict(set)
    for name, terms in nets:
        for kind, point, label in terms:
            if kind == "pin":
                anchors[root(name)].add(point)
            elif label in points:
                anchors[root(name)].add(points[label])
    connections = [sorted(values) for values in anchors.values() if len(values) > 1]

    def passage_for(below, above):
        x_below = sum(point[0] for point in below) / len(below)
        x_above = sum(point[0] for point in above) / len(above)
        best = None
        for name, x0, x1 in passages:
            x = min(max((x_below + x_above) / 2.0, x0), x1)
            cost = abs(x_below - x) + abs(x_above - x)
            if best is None or cost < best[0]:
                best = (cost, name, (x0 + x1) / 2.0)
        return best[1], best[2]

    # A point inside a passage beside an SRAM row (a side-face pin or a cell in a channel)
    # is reached through that passage, so a connection crosses a cut once in every passage
    # that holds such a point in the SRAM row on either side of the cut, and else once in
    # the shortest.
    row_spans = sorted({(box.yMin() / dbu, box.yMax() / dbu) for box in sram_boxes})

    def forced(points_of, cut):
        rows = [span for span in row_spans if span[0] - 1.0 <= cut <= span[1] + 1.0 or
                abs(span[1] - cut) < 1.0 or abs(span[0] - cut) < 1.0]
        held = set()
        for x, y in points_of:
            for name, x0, x1 in passages:
                if x0 - 2.5 <= x <= x1 + 2.5 and any(low <= y <= high for low, high in rows):
                    held.add(name)
        return held

    def crossing(cut):
        counts = defaultdict(int)
        for points_of in connections:
            below = [point for point in points_of if point[1] < cut]
            above = [point for point in points_of if point[1] >= cut]
            if below and above:
                for name in forced(points_of, cut) or {passage_for(below, above)[0]}:
                    counts[name] += 1
        return counts

    print(f"wire_budget: {len(connections)} connections from {len(nets)} nets")
    print()
    print("cut line                          crossing  passage            nets   tracks")
    for label, cut in (("top edge of the north SRAM row", north_row_top),
                       ("bottom edge of the north SRAM row", north_row_bottom),
                       ("top edge of the south SRAM row", south_row_top)):
        counts = crossing(cut)
        total = sum(counts.values())
        first = True
        for name, x0, x1 in passages:
            capacity = tracks(VERTICAL, x1 - x0)
            print(f"{label if first else '':34s}{total if first else '':>8}  {name:18s} {counts.get(name, 0):5d} {capacity:8.0f}")
            first = False

    # link column: vertical demand beside the SRAM rows
    busiest = (0, 0.0)
    heights = [y for box in sram_boxes[:2] for y in range(int(box.yMin() / dbu) + 5, int(box.yMax() / dbu), 5)]
    for step in heights:
        count = 0
        for points_of in connections:
            below = [point for point in points_of if point[1] < step]
            above = [point for point in points_of if point[1] >= step]
            if below and above and passage_for(below, above)[0] == "link column":
                count += 1
        busiest = max(busiest, (count, float(step)))
    print()
    print(f"link column at y {busiest[1]:.0f} um: {busiest[0]} nets, "
          f"{tracks(VERTICAL, fences['link'][2] - fences['link'][0]):.0f} tracks")

    # horizontal traffic along each strip, at the middle of every SRAM and passage
    # a band reaches 3 um past its fence, so that it holds the macro pins on its edges
    bands = [("south strip", fences["south"][1], fences["south"][3] + 3.0),
             ("row gap", fences["gap"][1] - 3.0, fences["gap"][3] + 3.0),
             ("distribution strip", fences["distribution"][1] - 3.0, tile_bottom + 3.0),
             ("north strip", tile_top - 3.0, core_y1)]
    probes = sorted({(x0 + x1) / 2.0 for _, x0, x1 in passages[1:-1]} |
                    {(box.xMin() + box.xMax()) / 2.0 / dbu for box in sram_boxes} | {tile_west + 1.0, tile_east - 1.0})
    print()
    print("strip               height   tracks  busiest x   nets")
    for label, y0, y1 in bands:
        spans = []
        for points_of in connections:
            # the blocks beside the tile row are regions of their own
            over_tiles = [not any(fences[block][0] <= point[0] <= fences[block][2] and
                                  fences[block][1] <= point[1] <= fences[block][3] for block in ("control", "merge"))
                          and (label != "north strip" or tile_west - 2.0 <= point[0] <= tile_east + 2.0)
                          for point in points_of]
            inside = [point[0] for point, over in zip(points_of, over_tiles) if over and y0 <= point[1] <= y1]
            outside = [point for point, over in zip(points_of, over_tiles) if not over or not y0 <= point[1] <= y1]
            if not inside or not outside and len(inside) < 2:
                continue
            xs = list(inside)
            for point in outside:
                if label == "north strip":
                    # the blocks beside the tile row are entered from the strip at their edges
                    xs.append(min(max(point[0], tile_west), tile_east))
                elif point[0] < fences["link"][2]:
                    xs.append(point[0])
                elif point[1] < y0 and label != "south strip":
                    xs.append(passage_for([point], [(x, y0) for x in inside])[1])
                elif point[1] > y1 and label in ("south strip", "row gap"):
                    xs.append(passage_for([(x, y1) for x in inside], [point])[1])
                else:
                    xs.append(point[0])
            if len(xs) < 2:
                continue
            spans.append((min(xs), max(xs)))
        worst = max(((sum(1 for low, high in spans if low < x < high), x) for x in probes), default=(0, 0.0))
        print(f"{label:18s} {y1 - y0:7.1f} {tracks(HORIZONTAL, y1 - y0):8.0f} {worst[1]:10.0f} {worst[0]:6d}")

    # tile channels: exchange wires across, and connections up past the tile row
    print()
    tiles.sort(key=lambda inst: inst.getBBox().xMin())
    for left, right in zip(tiles, tiles[1:]):
        shared = 0
        for net in block.getNets():
            insts = {iterm.getInst().getName() for iterm in net.getITerms()}
            if left.getName() in insts and right.getName() in insts and len(insts) == 2:
                shared += 1
        width = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
        print(f"tile channel {left.getName()}-{right.getName()}: {shared} exchange nets across, "
              f"{width:.1f} um wide, {tracks(VERTICAL, width - 4.0):.0f} vertical tracks")
    upward = sum(1 for points_of in connections
                 if any(point[1] < tile_bottom and tile_west < point[0] < tile_east for point in points_of)
                 and any(point[1] > tile_top and tile_west < point[0] < tile_east for point in points_of))
    print(f"connections from under the tile row to above it: {upward}")


if __name__ == "__main__":
    main()
