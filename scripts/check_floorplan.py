#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

# targets of the specification (Floorplan and Scan sections)
TARGETS = {
    "utilization_pct": 50.0,
    "utilization_margin_pct": 2.0,
    "aspect_ratio": 2.0,
    "aspect_margin": 0.02,
    "min_layer": "met1",
    "max_layer": "met4",
    "supply_layer": "met4",
    "scan_chains": 2,
}

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]

SIDES = [
    (r"(row_|cfg_|rst_n$|scan_en$|scan_mode$|scan_in\[)", "south"),
    (r"xchg_west_", "west"),
    (r"xchg_east_", "east"),
    (r"(list_|clk$|scan_out\[)", "north"),
]

BUFFERS = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf|dlygate|dlymetal)")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def def_from_db(path):
    if path.endswith(".def"):
        return path
    folder = tempfile.mkdtemp()
    out = os.path.join(folder, "placed.def")
    script = os.path.join(folder, "write.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {path}\nwrite_def {out}\n")
    subprocess.run(["openroad", "-no_splash", "-exit", script], check=True,
                   stdout=subprocess.DEVNULL)
    return out


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def parse_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in die.groups()]

    rows = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, _, step, _ = row.groups()
        rows.append((int(x), int(y), int(x) + int(count) * int(step)))
    design["rows"] = rows

    design["components"] = {}
    for block in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", block)
        if match:
            design["components"][match.group(1)] = match.group(2)

    design["pins"] = {}
    for block in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", block)
        if not name:
            continue
        use = re.search(r"\+ USE (\w+)", block)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", block)
        design["pins"][name.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": re.findall(r"\+ LAYER (\S+)", block),
            "location": tuple(int(value) for value in placed.groups()) if placed else None,
        }

    design["nets"] = {}
    design["wire_layers"] = set()
    for part in ("NETS", "SPECIALNETS"):
        for block in section(text, part).split(";"):
            name = re.search(r"-\s+(\S+)", block)
            if not name:
                continue
            terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)
            if part == "NETS":
                design["nets"][name.group(1)] = [t for t in terminals if not re.match(r"-?\d", t[0])]
            design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(met\d|li1)", block))
    return design


def read_cell_sizes(lef):
    sizes = {}
    name = None
    for line in open(lef):
        start = re.match(r"MACRO (\S+)", line)
        if start:
            name = start.group(1)
        size = re.match(r"\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if size and name:
            sizes[name] = float(size.group(1)) * float(size.group(2))
    return sizes


def trace_chains(design):
    loads = {}
    outputs = {}
    pin_nets = {}
    for net, terminals in design["nets"].items():
        for component, pin in terminals:
            if component == "PIN":
                pin_nets[pin] = net
            elif pin in ("Q", "X"):
                outputs[component] = net
            else:
                loads.setdefault(net, []).append((component, pin))

    def next_stage(net):
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in design["nets"][current]:
                if component == "PIN" and pin.startswith("scan_out["):
                    return "end", pin
            for component, pin in loads.get(current, []):
                if pin == "SCD":
                    return "flop", component
            for component, pin in loads.get(current, []):
                if pin == "A" and BUFFERS.match(design["components"].get(component, "")) and component in outputs:
                    frontier.append(outputs[component])
        return None, None

    chains = []
    for port in sorted(pin_nets):
        if not port.startswith("scan_in["):
            continue
        net = pin_nets[port]
        length = 0
        end = None
        visited = set()
        while net and net not in visited:
            visited.add(net)
            kind, found = next_stage(net)
            if kind == "end":
                end = found
                break
            if kind is None:
                break
            length += 1
            net = outputs.get(found)
        chains.append((port, end, length))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--db", required=True, help="placed .odb or .def")
    parser.add_argument("--synth-report", required=True)
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"))
    args = parser.parse_args()

    failures = []

    def judge(label, measured, good):
        print(f"{label:<34} {measured}{'' if good else '   FAIL'}")
        if not good:
            failures.append(label)

    settings = read_settings(args.config)
    design = parse_def(def_from_db(args.db))
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    width = (x1 - x0) / units
    height = (y1 - y0) / units

    # outline and utilization
    if design["rows"]:
        core_x0 = min(row[0] for row in design["rows"])
        core_x1 = max(row[2] for row in design["rows"])
        core_y0 = min(row[1] for row in design["rows"])
        heights = sorted({row[1] for row in design["rows"]})
        row_height = min((b - a for a, b in zip(heights, heights[1:])), default=int(2.72 * units))
        core_y1 = heights[-1] + row_height
        core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / units ** 2
    else:
        core_area = 0.0
    synth_area = None
    for line in open(args.synth_report):
        match = re.search(r"Chip area for (?:top )?module .*: ([\d.]+)", line)
        if match:
            synth_area = float(match.group(1))
    judge("die width x height (um)", f"{width:.2f} x {height:.2f}", True)
    aspect = height / width if width else 0.0
    judge("aspect ratio (height/width)", f"{aspect:.4f}",
          abs(aspect / TARGETS["aspect_ratio"] - 1) <= TARGETS["aspect_margin"])
    judge("setting CORE_ASPECT_RATIO", settings.get("CORE_ASPECT_RATIO"),
          settings.get("CORE_ASPECT_RATIO") is not None
          and float(settings["CORE_ASPECT_RATIO"]) == TARGETS["aspect_ratio"])
    utilization = 100.0 * synth_area / core_area if synth_area and core_area else 0.0
    judge("synthesized area (um2)", f"{synth_area}", synth_area is not None)
    judge("core area (um2)", f"{core_area:.1f}", core_area > 0)
    judge("utilization of synthesized area", f"{utilization:.2f}%",
          abs(utilization - TARGETS["utilization_pct"]) <= TARGETS["utilization_margin_pct"])
    judge("setting CORE_UTILIZATION", settings.get("CORE_UTILIZATION"),
          settings.get("CORE_UTILIZATION") is not None
          and float(settings["CORE_UTILIZATION"]) == TARGETS["utilization_pct"])
    sizes = read_cell_sizes(args.lef)
    placed_area = sum(sizes.get(master, 0.0) for master in design["components"].values()
                      if "fill" not in master and "decap" not in master)
    if core_area:
        print(f"{'placed cells and taps':<34} {100.0 * placed_area / core_area:.2f}% of the core")

    # routing layers and supply pins
    judge("setting MIN_ROUTING_LAYER", settings.get("MIN_ROUTING_LAYER"),
          settings.get("MIN_ROUTING_LAYER") == TARGETS["min_layer"])
    judge("setting MAX_ROUTING_LAYER", settings.get("MAX_ROUTING_LAYER"),
          settings.get("MAX_ROUTING_LAYER") == TARGETS["max_layer"])
    top = LAYERS.index(TARGETS["max_layer"])
    above = sorted(layer for layer in design["wire_layers"] if LAYERS.index(layer) > top)
    judge("wires above the top layer", ", ".join(above) or "none", not above)
    signal_layers = sorted({layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                            for layer in pin["layers"]})
    judge("signal pin layers", ", ".join(signal_layers),
          all(layer in LAYERS and LAYERS.index(layer) <= top for layer in signal_layers))
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = sorted({layer for pin in supplies.values() for layer in pin["layers"]})
    judge("supply pins", f"{len(supplies)} on {', '.join(supply_layers) or 'nothing'}",
          bool(supplies) and supply_layers == [TARGETS["supply_layer"]])

    # pin sides
    tolerance = units
    misplaced = []
    ys = {}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        location = pin["location"]
        if location is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = location
        side = ("west" if abs(x - x0) <= tolerance else "east" if abs(x - x1) <= tolerance
                else "south" if abs(y - y0) <= tolerance else "north" if abs(y - y1) <= tolerance else "inside")
        wanted = next((edge for pattern, edge in SIDES if re.match(pattern, name)), None)
        if wanted is None:
            misplaced.append(f"{name} has no side")
        elif side != wanted:
            misplaced.append(f"{name} on {side}, not {wanted}")
        ys[name] = y
    judge("pins on their sides", f"{len(design['pins']) - len(supplies) - len(misplaced)} of "
          f"{len(design['pins']) - len(supplies)}", not misplaced)
    for line in misplaced[:20]:
        print(f"    {line}")

    exchange = {name: y for name, y in ys.items() if name.startswith("xchg_")}
    middle = (y0 + y1) / 2
    band = 0.1 * (y1 - y0)
    off_middle = [name for name, y in exchange.items() if abs(y - middle) > band]
    spread = (f"{(min(exchange.values()) - y0) / units:.2f} to {(max(exchange.values()) - y0) / units:.2f} um"
              if exchange else "no exchange pins")
    judge("exchange pins at mid-height", spread, bool(exchange) and not off_middle)
    unaligned = []
    for out_side, in_side in (("east_out", "west_in"), ("east_in", "west_out")):
        for name, y in exchange.items():
            if name.startswith(f"xchg_{out_side}"):
                facing = name.replace(out_side, in_side)
                if exchange.get(facing) != y:
                    unaligned.append(f"{name} / {facing}")
    judge("facing exchange pins aligned", f"{len(unaligned)} pairs apart", bool(exchange) and not unaligned)
    for line in unaligned[:10]:
        print(f"    {line}")

    # scan chains
    scan_flops = [name for name, master in design["components"].items() if re.search(r"__s(e)?df", master)]
    if scan_flops:
        chains = trace_chains(design)
        complete = [chain for chain in chains if chain[1]]
        for port, end, length in chains:
            print(f"    chain {port} -> {end or 'open'}: {length} flip-flops")
        judge("scan chains", f"{len(complete)} of {TARGETS['scan_chains']}",
              len(complete) == TARGETS["scan_chains"] == int(settings.get("SCAN_CHAINS", 0)))
        on_chains = sum(chain[2] for chain in complete)
        judge("scan flip-flops on chains", f"{on_chains} of {len(scan_flops)}", on_chains == len(scan_flops))
    else:
        print(f"{'scan chains':<34} no scan flip-flops yet")

    if failures:
        print(f"check_floorplan: FAIL ({len(failures)}): {', '.join(failures)}")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
