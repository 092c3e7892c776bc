"""Wire budget of a top floorplan, calibrated on placed trials.

Run with OpenROAD's Python on the outputs of scripts/cut_budget.py:

    openroad -python -exit scripts/budget_calibration.py PLAN.txt TRIAL... [--fills-only NAME...]

PLAN.txt is cut_budget.py on the plan's fenced floorplan. Each TRIAL is
NAME:ESTIMATE.txt:PLACED.txt:PLACED.odb:CONGESTION.rpt, with cut_budget.py on the trial's fenced
floorplan and on its placed database (--placed --no-scan), the placed database and the
congestion report of its global route ("none" for a floorplan whose global route had no
overflow). Lines are matched by their cut and their order. The ratio of a line is its placed
count over its estimate in each trial not named by --fills-only. The overflow near a line is
that of the congested gcells within 60 um of a channel cut, within 200 um of a strip cut (with
the gcells 40 um above and below the strip) and over the SRAM of a met5 or din0 line (inside
the band of the din0 pins for a din0 line). The clean fill of a kind of line is the highest
placed fill of that kind with no overflow near it in any trial. The script fails when a file is
missing, a line does not parse or the plan has a line that a trial lacks.
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
LINE = re.compile(r"^(row gap|north SRAM row top|SRAM rows, highest|tile row middle|distribution strip|north strip|"
                  r"south SRAM row met5|north SRAM row met5|south din0 band|north din0 band|south write tracks|"
                  r"north write tracks)\s+(.+?)\s+(\d+)\s+(\d+)\s+(\d+)%")
REPORT = re.compile(r"violation type: (\w+) congestion\s+srcs:.*?\n\s+comment: capacity:\d+ usage:\d+ overflow:(\d+)"
                    r"\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def fail(message):
    print(f"budget_calibration: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    if not Path(path).is_file():
        fail(f"{path} not found")
    lines = []
    order = defaultdict(int)
    for text in Path(path).read_text().splitlines():
        match = LINE.match(text)
        if match:
            cut, place, nets, tracks, _ = match.groups()
            lines.append(((cut, order[cut]), place.strip(), int(nets), int(tracks)))
            order[cut] += 1
    if not lines:
        fail(f"no cut line in {path}")
    return lines


def kind_of(cut, place):
    if cut in ("row gap", "north SRAM row top", "SRAM rows, highest"):
        # the highest load over the SRAM rows is judged with the north row top, which it contains
        name = "north SRAM row top" if cut == "SRAM rows, highest" else cut
        return f"{name}, {'link column' if place == 'link column' else 'channels'}"
    if cut == "tile row middle":
        return f"{cut}, {place if place in ('west of tile 0', 'east of tile 3') else 'tile channels'}"
    return cut


def overflow_near(design, report, lines):
    """Overflow of the congested gcells near each line of a placed database."""
    if not Path(design).is_file():
        fail(f"{design} not found")
    if report == "none":
        return [0] * len(lines)
    if not Path(report).is_file():
        fail(f"{report} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, design)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    box = lambda inst: tuple(v / unit for v in (inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax()))
    srams = [i for i in block.getInsts() if i.getMaster().getName() == SRAM]
    tiles = sorted((i for i in block.getInsts() if i.getMaster().getName() == "eg_tile"), key=lambda i: i.getBBox().xMin())
    if len(srams) != 8 or len(tiles) != 4:
        fail(f"{design}: {len(srams)} SRAMs and {len(tiles)} tiles")
    core = block.getCoreArea()
    south_top = min(box(i)[3] for i in srams)
    north_bottom = max(box(i)[1] for i in srams)
    north_top = max(box(i)[3] for i in srams)
    tile_bottom, tile_top = box(tiles[0])[1], box(tiles[0])[3]
    columns = sorted({(box(i)[0], box(i)[2]) for i in srams})
    edges = [core.xMin() / unit] + [x for column in columns for x in column] + [core.xMax() / unit]
    channels = dict(zip(["link column"] + [f"channel {k}" for k in range(4)], [(edges[k], edges[k + 1]) for k in range(0, 10, 2)]))
    tile_edges = [core.xMin() / unit] + [x for t in tiles for x in (box(t)[0], box(t)[2])] + [core.xMax() / unit]
    gaps = dict(zip(["west of tile 0", "tile channel 0/1", "tile channel 1/2", "tile channel 2/3", "east of tile 3"],
                    [(tile_edges[k], tile_edges[k + 1]) for k in range(0, 10, 2)]))
    rows = {"south": (core.yMin() / unit, south_top), "north": (north_bottom, north_top)}
    bands = {}
    for row, (low, high) in rows.items():
        heights = [(t.getBBox().yMin() + t.getBBox().yMax()) / 2 / unit for i in srams for t in i.getITerms()
                   if t.getMTerm().getName().startswith("din0") and low - 1 <= box(i)[1] and box(i)[3] <= high + 1]
        bands[row] = (min(heights), max(heights))
    gcells = [(int(o), (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
              for _, o, x0, y0, x1, y1 in REPORT.findall(Path(report).read_text())]

    figures = []
    for (cut, _), place, _, _ in lines:
        if cut in ("row gap", "north SRAM row top", "SRAM rows, highest", "tile row middle"):
            low, high = gaps[place] if cut == "tile row middle" else channels[place]
            if cut == "row gap":
                y0, y1 = (south_top + north_bottom) / 2 - 60, (south_top + north_bottom) / 2 + 60
            elif cut == "tile row middle":
                y0, y1 = (tile_bottom + tile_top) / 2 - 60, (tile_bottom + tile_top) / 2 + 60
            else:
                y0, y1 = north_top - 60, north_top
            inside = lambda x, y: low <= x <= high and y0 <= y <= y1
        elif "strip" in cut:
            x = float(place.split()[-1])
            low, high = (north_top, tile_bottom) if cut == "distribution strip" else (tile_top, core.yMax() / unit)
            inside = lambda xx, y: abs(xx - x) <= 200 and low - 40 <= y <= high + 40
        else:
            x = float(place.split()[-1])
            row = cut.split()[0]
            column = min(columns, key=lambda c: abs((c[0] + c[1]) / 2 - x))
            y0, y1 = bands[row] if "din0" in cut else rows[row]
            inside = lambda xx, y: column[0] <= xx <= column[1] and y0 <= y <= y1
        figures.append(sum(o for o, x, y in gcells if inside(x, y)))
    return figures


def main():
    arguments = sys.argv[1:]
    fills_only = set()
    if "--fills-only" in arguments:
        index = arguments.index("--fills-only")
        fills_only = set(arguments[index + 1:])
        arguments = arguments[:index]
    if len(arguments) < 2:
        fail("usage: budget_calibration.py PLAN.txt NAME:ESTIMATE.txt:PLACED.txt:PLACED.odb:CONGESTION.rpt...")
    plan = read_lines(arguments[0])

    ratios = defaultdict(list)
    clean = defaultdict(lambda: (None, None))
    for trial in arguments[1:]:
        fields = trial.split(":")
        if len(fields) != 5:
            fail(f"trial {trial} is not NAME:ESTIMATE:PLACED:DATABASE:REPORT")
        name, estimate_file, placed_file, design, report = fields
        estimate = {key: nets for key, _, nets, _ in read_lines(estimate_file)}
        placed = read_lines(placed_file)
        for (key, place, nets, tracks), overflow in zip(placed, overflow_near(design, report, placed)):
            if name not in fills_only and estimate.get(key):
                ratios[key].append(nets / estimate[key])
            fill = 100 * nets / tracks
            kind = kind_of(key[0], place)
            if overflow == 0 and (clean[kind][0] is None or fill > clean[kind][0]):
                clean[kind] = (fill, name)

    print(f"{'line':22} {'place':16} {'estimate':>8} {'ratio':>10} {'placed':>11} {'tracks':>6} {'fill':>11} {'clean fill':>16}  budget")
    for key, place, nets, tracks in plan:
        if key not in ratios and nets:
            fail(f"no trial has the line {key[0]} {place}")
        kind = kind_of(key[0], place)
        if not nets:
            print(f"{key[0]:22} {place:16} {nets:8d}")
            continue
        low, high = min(ratios[key]), max(ratios[key])
        fill_low, fill_high = 100 * nets * low / tracks, 100 * nets * high / tracks
        limit, source = clean[kind]
        if limit is None:
            verdict, clean_text = "no record", "none"
        else:
            clean_text = f"{limit:.0f}% ({source})"
            verdict = "inside" if fill_high <= limit else "outside" if fill_low > limit else "outside at the upper ratio"
        print(f"{key[0]:22} {place:16} {nets:8d} {low:4.2f}-{high:4.2f} {nets * low:5.0f}-{nets * high:5.0f} {tracks:6d} "
              f"{fill_low:4.0f}-{fill_high:4.0f}% {clean_text:>16}  {verdict}")


if __name__ == "__main__":
    main()
