#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

# sky130 GDS layers of the routing metals, with the pin and label datatypes
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_TYPE = 16
LABEL_TYPE = 5
BOUNDARY = (235, 4)
EXAMPLES = 5


class ViewError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise ViewError(f"{path} not found")
    return path


def klayout_db():
    try:
        import klayout.db
    except ImportError:
        raise ViewError(f"{sys.executable} has no klayout module (run it with $PYTHON_EXE)")
    return klayout.db


def examples(items):
    items = sorted(items)
    text = ", ".join(str(item) for item in items[:EXAMPLES])
    return text + (f" and {len(items) - EXAMPLES} more" if len(items) > EXAMPLES else "")


def read_lef(path):
    statements = []
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            statements.append((number, line.rstrip(";").split()))

    macros = {}
    macro = pin = layer = None
    skipping = None
    for number, words in statements:
        keyword = words[0]
        if skipping:
            # an OBS section ends with a bare END
            if keyword == "END" and (words[1:] == [skipping] or (skipping == "OBS" and len(words) == 1)):
                skipping = None
            continue
        if macro is None:
            if keyword == "MACRO":
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "foreign": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif keyword in ("PROPERTYDEFINITIONS", "SITE", "UNITS"):
                skipping = words[1] if keyword == "SITE" else keyword
            continue
        if pin is None:
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "FOREIGN" and len(words) >= 4:
                macro["foreign"] = (float(words[2]), float(words[3]))
            elif keyword == "PIN":
                pin = macro["pins"].setdefault(words[1], collections.defaultdict(list))
                pin_name = words[1]
            elif keyword == "OBS":
                skipping = "OBS"
            elif keyword == "END" and words[1:] == [macro["name"]]:
                macro = None
            continue
        if layer is None:
            if keyword == "PORT":
                layer = ""
            elif keyword == "END" and words[1:] == [pin_name]:
                pin = None
            continue
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and len(words) == 5 and layer:
            if layer not in METALS:
                raise ViewError(f"{path}:{number}: pin {pin_name} on {layer}, which has no GDS pin layer here")
            pin[layer].append(tuple(float(word) for word in words[1:]))
        elif keyword == "END" and len(words) == 1:
            layer = None
        else:
            raise ViewError(f"{path}:{number}: unread statement '{' '.join(words)}' in pin {pin_name}")
    if macro is not None or skipping:
        raise ViewError(f"{path} ends inside {macro['name'] if macro else skipping}")
    return macros


def gds_cell(db, path, name):
    layout = db.Layout()
    layout.read(str(need(path)))
    cell = layout.cell(name)
    if cell is None:
        raise ViewError(f"{path} has no cell {name}")
    return layout, cell


def shapes_of(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return cell.shapes(index) if index is not None else None


def check_abstract(arguments):
    db = klayout_db()
    macros = read_lef(arguments.lef)
    if len(macros) != 1:
        raise ViewError(f"{arguments.lef} holds {len(macros)} macros, expected one")
    macro = next(iter(macros.values()))
    if macro["size"] is None:
        raise ViewError(f"{arguments.lef}: macro {macro['name']} has no SIZE")
    if macro["origin"] != (0.0, 0.0) or macro["foreign"] != (0.0, 0.0):
        raise ViewError(f"{arguments.lef}: ORIGIN {macro['origin']} and FOREIGN {macro['foreign']} must both be 0 0")
    layout, cell = gds_cell(db, arguments.gds, macro["name"])
    dbu = layout.dbu
    misses = []

    # outline
    width, height = macro["size"]
    outline = db.Box(0, 0, round(width / dbu), round(height / dbu))
    boundary = shapes_of(layout, cell, *BOUNDARY)
    boxes = [shape.bbox() for shape in boundary.each()] if boundary else []
    if len(boxes) != 1:
        misses.append(f"the GDS cell has {len(boxes)} boundary shapes on {BOUNDARY[0]}/{BOUNDARY[1]}, expected one")
    elif boxes[0] != outline:
        misses.append(f"LEF SIZE {width} x {height} um, GDS boundary {boxes[0].to_dtype(dbu)}")
    if not cell.bbox().inside(outline):
        misses.append(f"GDS cell extends to {cell.bbox().to_dtype(dbu)}, outside the LEF outline {outline.to_dtype(dbu)}")

    # pin shapes and labels of the GDS, by name
    drawn = collections.defaultdict(db.Region)
    labels = collections.defaultdict(list)
    for metal, number in METALS.items():
        texts = shapes_of(layout, cell, number, LABEL_TYPE)
        for text in texts.each(db.Shapes.STexts) if texts else []:
            labels[(text.text_string, metal)].append(text.text_pos)
        pins = shapes_of(layout, cell, number, PIN_TYPE)
        unnamed = 0
        for shape in pins.each() if pins else []:
            if shape.is_text():
                continue
            name = shape.property(1)
            if name is None:
                inside = [label for (label, on), points in labels.items() if on == metal
                          for point in points if shape.polygon.inside(point)]
                name = inside[0] if len(set(inside)) == 1 else None
            if name is None:
                unnamed += 1
                continue
            drawn[(str(name), metal)].insert(shape.polygon)
        if unnamed:
            misses.append(f"{unnamed} pin shapes on {metal} carry no net name and no single label")

    # each LEF pin against its GDS shapes and labels
    shapes = 0
    for name, layers in macro["pins"].items():
        if not any(labels.get((name, metal)) for metal in layers):
            misses.append(f"pin {name}: no GDS label on {'/'.join(sorted(layers))}")
        for metal, rects in layers.items():
            abstract = db.Region()
            for rect in rects:
                abstract.insert(db.Box(*(round(value / dbu) for value in rect)))
            shapes += len(rects)
            difference = abstract ^ drawn.get((name, metal), db.Region())
            if not difference.is_empty():
                misses.append(f"pin {name} on {metal}: LEF and GDS shapes differ over {difference.bbox().to_dtype(dbu)}")
            for point in labels.get((name, metal), []):
                if not abstract.interacting(db.Region(db.Box(point, point).enlarged(1, 1))).count():
                    misses.append(f"pin {name}: GDS label at {point.to_dtype(dbu)} lies outside its LEF shapes on {metal}")
    extra = {name for name, _ in list(drawn) + list(labels)} - set(macro["pins"])
    if extra:
        misses.append(f"{len(extra)} pins of the GDS are missing from the LEF: {examples(extra)}")

    if misses:
        raise ViewError(f"abstract {arguments.lef.name} against {arguments.gds.name}: {len(misses)} differences, "
                        + "; ".join(misses[:EXAMPLES]))
    return (f"abstract {arguments.lef.name} matches {arguments.gds.name}: outline {width} x {height} um, "
            f"{len(macro['pins'])} pins, {shapes} pin shapes")


def cell_content(db, layout, cell):
    layers = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        info = layout.get_info(index)
        texts = sorted((text.text_string, text.text_pos.x, text.text_pos.y) for text in shapes.each(db.Shapes.STexts))
        layers[(info.layer, info.datatype)] = (db.Region(shapes), texts)
    instances = collections.Counter()
    for instance in cell.each_inst():
        instances[(instance.cell.name, str(instance.cplx_trans), instance.size())] += 1
    return layers, instances


def check_nested(arguments):
    db = klayout_db()
    top_layout, top_cell = gds_cell(db, arguments.top_gds, arguments.cell)
    layout, cell = gds_cell(db, arguments.gds, arguments.cell)
    if abs(top_layout.dbu - layout.dbu) > 1e-12:
        raise ViewError(f"database units differ: {top_layout.dbu} and {layout.dbu}")
    nested_layers, nested_instances = cell_content(db, top_layout, top_cell)
    own_layers, own_instances = cell_content(db, layout, cell)
    misses = []
    for key in sorted(set(nested_layers) | set(own_layers)):
        if key not in nested_layers or key not in own_layers:
            misses.append(f"layer {key[0]}/{key[1]} only in {'the top' if key in nested_layers else arguments.gds.name}")
            continue
        difference = nested_layers[key][0] ^ own_layers[key][0]
        if not difference.is_empty():
            misses.append(f"layer {key[0]}/{key[1]} differs over {difference.bbox().to_dtype(layout.dbu)}")
        if nested_layers[key][1] != own_layers[key][1]:
            misses.append(f"labels on {key[0]}/{key[1]} differ")
    if nested_instances != own_instances:
        changed = (nested_instances - own_instances) + (own_instances - nested_instances)
        misses.append(f"{sum(changed.values())} cell placements differ, among them {examples(master for master, _, _ in changed)}")
    if misses:
        raise ViewError(f"cell {arguments.cell} of {arguments.top_gds.name} is not {arguments.gds.name}: "
                        + "; ".join(misses[:EXAMPLES]))
    return (f"cell {arguments.cell} of {arguments.top_gds.name} equals {arguments.gds.name}: "
            f"{len(own_layers)} layers, {sum(own_instances.values())} placements")


def pin_content(db, layout, cell):
    content = {}
    layers = [BOUNDARY] + [(number, datatype) for number in METALS.values() for datatype in (PIN_TYPE, LABEL_TYPE)]
    for layer, datatype in layers:
        shapes = shapes_of(layout, cell, layer, datatype)
        if shapes is None or shapes.is_empty():
            continue
        texts = sorted((text.text_string, text.text_pos.x, text.text_pos.y) for text in shapes.each(db.Shapes.STexts))
        content[(layer, datatype)] = (db.Region(shapes), texts)
    return content


def label(path):
    return f"{path.parent.parent.name}/{path.name}"


def check_pins(arguments):
    db = klayout_db()
    layout, cell = gds_cell(db, arguments.gds, arguments.cell)
    first = pin_content(db, layout, cell)
    second = pin_content(db, *gds_cell(db, arguments.other_gds, arguments.cell))
    misses = []
    for key in sorted(set(first) | set(second)):
        if key not in first or key not in second:
            misses.append(f"layer {key[0]}/{key[1]} only in {label(arguments.gds if key in first else arguments.other_gds)}")
            continue
        difference = first[key][0] ^ second[key][0]
        if not difference.is_empty():
            misses.append(f"layer {key[0]}/{key[1]} differs over {difference.bbox().to_dtype(layout.dbu)}")
        if first[key][1] != second[key][1]:
            changed = set(first[key][1]) ^ set(second[key][1])
            misses.append(f"labels on {key[0]}/{key[1]} differ: {examples({name for name, _, _ in changed})}")
    if misses:
        raise ViewError(f"outline and pins of {arguments.cell} differ between {label(arguments.gds)} and "
                        f"{label(arguments.other_gds)}: " + "; ".join(misses[:EXAMPLES]))
    labels = sum(len(texts) for key, (_, texts) in first.items() if key[1] == LABEL_TYPE)
    return (f"outline and pins of {arguments.cell} equal in {label(arguments.gds)} and {label(arguments.other_gds)}: "
            f"{labels} pin labels")


TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|\S", re.S)
DIRECTIONS = ("input", "output", "inout")


def statements(path):
    current = []
    for token in TOKEN.findall(need(path).read_text()):
        if token.startswith(("//", "/*")):
            continue
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current and current != ["endmodule"]:
        raise ViewError(f"{path} ends in an unfinished statement: {' '.join(current[:8])}")


def read_connections(tokens, path, instance):
    connections = {}
    position = 0
    while position < len(tokens):
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or position + 2 >= len(tokens) or tokens[position + 2] != "(":
            raise ViewError(f"{path}: instance {instance} has a connection that is not .PIN(NET)")
        pin = tokens[position + 1]
        depth = 0
        net = []
        for position in range(position + 2, len(tokens)):
            depth += {"(": 1, ")": -1}.get(tokens[position], 0)
            if depth == 0:
                break
            net.append(tokens[position])
        if depth != 0:
            raise ViewError(f"{path}: instance {instance} has an unbalanced connection at pin {pin}")
        connections[pin] = "".join(net[1:])
        position += 1
    return connections


def read_netlist(path):
    modules = []
    module = None
    for words in statements(path):
        while words and words[0] == "endmodule":
            module = None
            words = words[1:]
        if not words:
            continue
        keyword = words[0]
        if keyword == "module":
            module = {"name": words[1], "ports": {}, "nets": set(), "assigns": collections.Counter(), "instances": {}}
            modules.append(module)
            continue
        if module is None:
            raise ViewError(f"{path}: '{' '.join(words[:6])}' outside a module")
        if keyword in DIRECTIONS or keyword == "wire":
            rest = words[1:]
            width = ""
            if rest and rest[0] == "[":
                close = rest.index("]")
                width = "".join(rest[:close + 1])
                rest = rest[close + 1:]
            for name in (word for word in rest if word != ","):
                if keyword == "wire":
                    module["nets"].add((name, width))
                else:
                    module["ports"][name] = (keyword, width)
        elif keyword == "assign":
            module["assigns"]["".join(words[1:])] += 1
        elif len(words) >= 4 and words[2] == "(" and words[-1] == ")":
            connections = read_connections(words[3:-1], path, words[1])
            if words[1] in module["instances"]:
                raise ViewError(f"{path}: instance {words[1]} appears twice")
            module["instances"][words[1]] = (words[0], connections)
        else:
            raise ViewError(f"{path}: unread statement '{' '.join(words[:8])}'")
    if len(modules) != 1:
        raise ViewError(f"{path} holds {len(modules)} modules, expected one flat module")
    return modules[0]


def check_netlist(arguments):
    ours = read_netlist(arguments.netlist)
    theirs = read_netlist(arguments.reference)
    misses = []
    if ours["name"] != theirs["name"]:
        misses.append(f"module {ours['name']}, sign-off's {theirs['name']}")
    if ours["ports"] != theirs["ports"]:
        misses.append(f"ports differ: {examples(set(ours['ports'].items()) ^ set(theirs['ports'].items()))}")
    for label, key in (("nets", "nets"), ("assignments", "assigns")):
        if ours[key] != theirs[key]:
            misses.append(f"{label} differ: {examples(set(ours[key]) ^ set(theirs[key]))}")
    only_ours = set(ours["instances"]) - set(theirs["instances"])
    only_theirs = set(theirs["instances"]) - set(ours["instances"])
    if only_ours:
        misses.append(f"{len(only_ours)} instances not in sign-off's netlist: {examples(only_ours)}")
    if only_theirs:
        misses.append(f"{len(only_theirs)} instances of sign-off's netlist missing: {examples(only_theirs)}")
    masters = {name for name in set(ours["instances"]) & set(theirs["instances"])
               if ours["instances"][name][0] != theirs["instances"][name][0]}
    if masters:
        misses.append(f"{len(masters)} instances of another cell: {examples(masters)}")
    wiring = {name for name in set(ours["instances"]) & set(theirs["instances"]) - masters
              if ours["instances"][name][1] != theirs["instances"][name][1]}
    if wiring:
        misses.append(f"{len(wiring)} instances connected otherwise: {examples(wiring)}")
    if misses:
        raise ViewError(f"netlist {arguments.netlist.name} against {arguments.reference.name}: " + "; ".join(misses))
    return (f"netlist {arguments.netlist.name} matches {arguments.reference.name}: module {ours['name']}, "
            f"{len(ours['instances'])} instances, {len(ours['nets'])} nets, {len(ours['ports'])} ports")


def main():
    parser = argparse.ArgumentParser(description="hand-off views against the layout and sign-off's netlists")
    commands = parser.add_subparsers(dest="command", required=True)
    abstract = commands.add_parser("abstract", help="a LEF abstract's outline and pins against its GDS")
    abstract.add_argument("lef", type=Path)
    abstract.add_argument("gds", type=Path)
    abstract.set_defaults(run=check_abstract)
    nested = commands.add_parser("nested", help="a block's cell inside the top's GDS against the block's own GDS")
    nested.add_argument("top_gds", type=Path)
    nested.add_argument("gds", type=Path)
    nested.add_argument("--cell", required=True)
    nested.set_defaults(run=check_nested)
    pins = commands.add_parser("pins", help="a cell's boundary, pin shapes and labels in two GDS files")
    pins.add_argument("gds", type=Path)
    pins.add_argument("other_gds", type=Path)
    pins.add_argument("--cell", required=True)
    pins.set_defaults(run=check_pins)
    netlist = commands.add_parser("netlist", help="a flat netlist against the one that sign-off read")
    netlist.add_argument("netlist", type=Path)
    netlist.add_argument("reference", type=Path)
    netlist.set_defaults(run=check_netlist)
    arguments = parser.parse_args()
    try:
        print(f"check_views: {arguments.run(arguments)}")
        return 0
    except (ViewError, ValueError, IndexError) as error:
        print(f"check_views: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
