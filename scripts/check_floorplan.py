#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

# targets of the specification (Floorplan section)
TARGETS = {
    "utilization_pct": 50.0,
    "utilization_margin_pct": 2.0,
    "aspect_ratio": 2.0,
    "aspect_margin": 0.02,
    "min_layer": "met1",
    "max_layer": "met4",
    "supply_layer": "met4",
}

# chains of each level by index and the clock of their domain (specification, Scan section)
# The tile stitch takes its chain count from SCAN_CHAINS, which must agree with this table.
# At the top, tile t (by instance name) takes scan_in[2t+1:2t] and scan_out[2t+1:2t].
SCAN = {
    "eg_tile": {"chains": {0: "clk", 1: "clk"}},
    "eg_finder": {"chains": {8: "clk", 9: "clk", 10: "ctrl_clk"}, "tile": "eg_tile", "tiles": 4},
}

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]

SIDES = [
    (r"(row_|cfg_|rst_n$|scan_en$|scan_mode$|scan_in\[)", "south"),
    (r"xchg_west_", "west"),
    (r"xchg_east_", "east"),
    (r"(list_|clk$|scan_out\[)", "north"),
]

BUFFERS = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
INVERTERS = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(e)?df")
CLOCK_PASSES = [(BUFFERS, "A"), (INVERTERS, "A"), (CLOCK_GATE, "CLK")]
ENABLE_PASSES = [(BUFFERS, "A")]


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
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", block)
        design["pins"][name.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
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
            # terminals come ahead of the first option, routing points after it
            terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+", 1)[0])
            if part == "NETS":
                design["nets"][name.group(1)] = terminals
            design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(met\d|li1)", block))
    return design


def read_cells(lefs):
    sizes = {}
    outputs = {}
    for lef in lefs:
        name = None
        pin = None
        for line in open(lef):
            start = re.match(r"MACRO (\S+)", line)
            if start:
                name = start.group(1)
                outputs[name] = set()
            size = re.match(r"\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if size and name:
                sizes[name] = float(size.group(1)) * float(size.group(2))
            terminal = re.match(r"\s+PIN (\S+)", line)
            if terminal:
                pin = terminal.group(1)
            if name and pin and re.match(r"\s+DIRECTION OUTPUT", line):
                outputs[name].add(pin)
    return sizes, outputs


def netlist_from_def(design, outputs):
    nets = {}
    for net, terminals in design["nets"].items():
        driver = None
        loads = []
        for component, pin in terminals:
            pin = pin.replace("\\", "")
            if component == "PIN":
                drives = design["pins"].get(pin, {}).get("direction") == "INPUT"
            else:
                drives = pin in outputs.get(design["components"].get(component), ())
            if drives and driver is None:
                driver = (component, pin)
            else:
                loads.append((component, pin))
        nets[net] = {"driver": driver, "loads": loads}
    return {"cells": design["components"], "nets": nets}


def read_netlist(path):
    data = json.load(open(path))
    nets = {}
    for net, ends in data["nets"].items():
        nets[net] = {"driver": tuple(ends["driver"]) if ends["driver"] else None,
                     "loads": [tuple(load) for load in ends["loads"]]}
    return {"cells": data["cells"], "nets": nets}


def pin_nets(netlist):
    nets = {}
    for net, ends in netlist["nets"].items():
        for terminal in ([ends["driver"]] if ends["driver"] else []) + ends["loads"]:
            nets[terminal] = net
    return nets


def fanout(netlist, nets, net):
    found = []
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for component, pin in netlist["nets"][current]["loads"]:
            master = netlist["cells"].get(component, "")
            if pin == "A" and BUFFERS.match(master) and (component, "X") in nets:
                frontier.append(nets[(component, "X")])
            else:
                found.append((component, pin))
    return found


def source(netlist, nets, net, passes):
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = netlist["nets"][net]["driver"]
        if driver is None or driver[0] == "PIN":
            return driver
        master = netlist["cells"].get(driver[0], "")
        step = next((pin for pattern, pin in passes if pattern.match(master)), None)
        if step is None:
            return driver
        net = nets.get((driver[0], step))
    return None


def describe(terminal):
    if terminal is None:
        return "nothing"
    component, pin = terminal
    return pin if component == "PIN" else f"{component}/{pin}"


def trace_chain(netlist, nets, port, taken):
    flops = []
    net = nets.get(("PIN", port))
    if net is None:
        return flops, None, "no net on the port"
    while True:
        stages = [(component, pin) for component, pin in fanout(netlist, nets, net)
                  if (component == "PIN" and pin.startswith("scan_out["))
                  or (pin == "SCD" and SCAN_FLOP.match(netlist["cells"].get(component, "")))]
        last = flops[-1] if flops else port
        if not stages:
            return flops, None, f"open after {last}"
        if len(stages) > 1:
            return flops, None, f"forks after {last} to {', '.join(describe(stage) for stage in stages[:3])}"
        component, pin = stages[0]
        if component == "PIN":
            return flops, pin, None
        if component in taken:
            return flops, None, f"runs into {taken[component]} at {component}"
        taken[component] = port
        flops.append(component)
        net = nets.get((component, "Q"))
        if net is None:
            return flops, None, f"open after {component}"


def check_scan(netlist, settings, judge):
    level = SCAN.get(settings.get("DESIGN_NAME"))
    judge("scan targets of the design", settings.get("DESIGN_NAME"), level is not None)
    if level is None:
        return
    cells = netlist["cells"]
    nets = pin_nets(netlist)
    flops = sorted(name for name, master in cells.items() if SCAN_FLOP.match(master))
    judge("scan flip-flops", len(flops), bool(flops))
    if not flops:
        return

    # own chains
    taken = {}
    chained = set()
    complete = 0
    in_domain = 0
    ends = []
    for index, clock in sorted(level["chains"].items()):
        port = f"scan_in[{index}]"
        members, end, fault = trace_chain(netlist, nets, port, taken)
        roots = {}
        for flop in members:
            clock_pin = (flop, "CLK") if (flop, "CLK") in nets else (flop, "CLK_N")
            root = source(netlist, nets, nets.get(clock_pin), CLOCK_PASSES)
            name = describe(root) if root else "no clock"
            roots[name] = roots.get(name, 0) + 1
        domains = ", ".join(f"{root} ({count})" for root, count in sorted(roots.items()))
        if end is not None and end != f"scan_out[{index}]":
            fault = f"ends on {end}"
        print(f"    chain {port} -> {end or 'open'}: {len(members)} flip-flops on {domains or 'no clock'}"
              f"{'' if fault is None else ', ' + fault}")
        if fault is None:
            complete += 1
            chained.update(members)
        in_domain += bool(members) and list(roots) == [clock]
        if fault is None and "/stage1" in members[-1]:
            ends.append(f"{port} from {members[-1]}")
    judge("scan chains", f"{complete} of {len(level['chains'])}", complete == len(level["chains"]))
    if "SCAN_CHAINS" in settings:
        judge("setting SCAN_CHAINS", settings["SCAN_CHAINS"], settings["SCAN_CHAINS"] == str(len(level["chains"])))
    judge("scan chains in their clock domain", f"{in_domain} of {len(level['chains'])}",
          in_domain == len(level["chains"]))
    judge("scan outputs from synchronizers", "; ".join(ends) or "none", not ends)

    # chains through the tiles
    if "tile" in level:
        tiles = sorted(name for name, master in cells.items() if master == level["tile"])
        judge("tile instances", f"{len(tiles)} of {level['tiles']}", len(tiles) == level["tiles"])
        per_tile = len(SCAN[level["tile"]]["chains"])
        wired = 0
        for index in range(level["tiles"] * per_tile):
            tile = tiles[index // per_tile] if index // per_tile < len(tiles) else "no tile"
            local = index % per_tile
            net = nets.get(("PIN", f"scan_in[{index}]"))
            reached = fanout(netlist, nets, net) if net else []
            output = nets.get(("PIN", f"scan_out[{index}]"))
            driver = source(netlist, nets, output, ENABLE_PASSES) if output else None
            good = reached == [(tile, f"scan_in[{local}]")] and driver == (tile, f"scan_out[{local}]")
            wired += good
            into = ", ".join(describe(terminal) for terminal in reached[:3]) or "nothing"
            print(f"    chain scan_in[{index}] -> {into} ... {describe(driver)} -> scan_out[{index}]"
                  f"{'' if good else f', not {tile} scan_in[{local}] to scan_out[{local}]'}")
        judge("scan chains through tiles", f"{wired} of {level['tiles'] * per_tile}",
              wired == level["tiles"] * per_tile)

    # flip-flops left off
    off = [flop for flop in flops if flop not in chained]
    judge("scan flip-flops on chains", f"{len(chained)} of {len(flops)}", not off)
    for flop in off[:10]:
        print(f"    {flop} on {'an open chain' if flop in taken else 'no chain'}")

    # scan enable
    enabled = [name for name, master in cells.items() if SCAN_FLOP.match(master) or CLOCK_GATE.match(master)]
    enabled += [name for name, master in cells.items() if master == level.get("tile")]
    wrong = []
    for name in sorted(enabled):
        pin = "scan_en" if cells[name] == level.get("tile") else "SCE"
        root = source(netlist, nets, nets.get((name, pin)), ENABLE_PASSES)
        if root != ("PIN", "scan_en"):
            wrong.append(f"{name}/{pin} from {describe(root)}")
    judge("scan enables from scan_en", f"{len(enabled) - len(wrong)} of {len(enabled)}", not wrong)
    for line in wrong[:10]:
        print(f"    {line}")


def check_outline(design, settings, sizes, synth_report, judge):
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
    for line in open(synth_report):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--db", required=True, help="placed .odb or .def, or a netlist as .json")
    parser.add_argument("--synth-report")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"))
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--scan-only", action="store_true", help="check the scan chains alone")
    args = parser.parse_args()
    if not args.scan_only and (args.synth_report is None or args.db.endswith(".json")):
        parser.error("the floorplan checks need a database and --synth-report")

    failures = []

    def judge(label, measured, good):
        print(f"{label:<34} {measured}{'' if good else '   FAIL'}")
        if not good:
            failures.append(label)

    settings = read_settings(args.config)
    if args.db.endswith(".json"):
        netlist = read_netlist(args.db)
    else:
        placed = def_from_db(args.db)
        design = parse_def(placed)
        if placed != args.db:
            shutil.rmtree(os.path.dirname(placed))
        sizes, outputs = read_cells([args.lef] + args.macro_lef)
        if not args.scan_only:
            check_outline(design, settings, sizes, args.synth_report, judge)
        masters = set(design["components"].values())
        missing = sorted(masters - set(outputs))
        judge("cell masters in the LEFs", f"{len(masters) - len(missing)} of {len(masters)}", not missing)
        for master in missing[:10]:
            print(f"    {master} has no LEF")
        netlist = netlist_from_def(design, outputs)

    # scan chains
    check_scan(netlist, settings, judge)

    if failures:
        print(f"check_floorplan: FAIL ({len(failures)}): {', '.join(failures)}")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
