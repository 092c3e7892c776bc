#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CELL_CORNERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95", "typ": "tt_025C_1v80"}
RCX_RULES = {"slow": "max", "fast": "min", "typ": "nom"}
DEFAULT_BRANCHES = ("tile clock ports=eg_tile/clk",
                    "SRAM clk0=sky130_sram_1kbyte_1rw1r_32x256_8/clk0",
                    "SRAM clk1=sky130_sram_1kbyte_1rw1r_32x256_8/clk1")
DEFAULT_SKIPPED_PORTS = ("scan_*", "*rst_n")
DELAY_MASTERS = ("*__clkdlybuf*", "*__dlygate*", "*__dlymetal*")
MARK = "clock_branches_data "
GATE_PINS = "clock gate clock pins"
ALL_REGISTERS = "all registers"


class BranchError(Exception):
    pass


def pair(text):
    name, _, value = text.partition("=")
    if not name or not value:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=VALUE")
    return name, value


def arguments_parser():
    parser = argparse.ArgumentParser(
        description="clock insertion delay and skew by branch, one timing session per corner",
        epilog="example: openroad -python -exit scripts/clock_branches.py build/flow/results/sky130hd/eg_finder/base/4_cts.odb "
               "--sdc build/flow/results/sky130hd/eg_finder/base/4_cts.sdc --liberty slow=... --liberty fast=...")
    parser.add_argument("design", type=Path, help="placed .odb, or a .def with --lef")
    parser.add_argument("--lef", action="append", default=[], help="LEF file of a DEF, technology first")
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--corner", action="append", choices=sorted(CELL_CORNERS), help="default: slow and fast")
    parser.add_argument("--liberty", action="append", type=pair, default=[], metavar="CORNER=FILE",
                        help="macro view of one corner, beside the PDK's cells")
    parser.add_argument("--spef", action="append", type=pair, default=[], metavar="CORNER=FILE",
                        help="parasitics of one corner; without, they are estimated from the placement")
    parser.add_argument("--branch", action="append", type=pair, default=[], metavar="LABEL=CELL/PIN",
                        help="sinks picked by master and pin name (globs); replaces the eg_finder macro branches")
    parser.add_argument("--skip-port", action="append", default=[], metavar="GLOB",
                        help=f"port left out of the port registers' search (default: {' '.join(DEFAULT_SKIPPED_PORTS)})")
    parser.add_argument("--openroad", default=shutil.which("openroad") or "openroad")
    parser.add_argument("--session", help=argparse.SUPPRESS)
    return parser


def check_files(arguments):
    if not arguments.design.is_file():
        raise BranchError(f"{arguments.design} not found")
    if arguments.design.suffix != ".odb" and not arguments.lef:
        raise BranchError("a DEF needs its LEF files (--lef)")
    corners = arguments.corner or ["slow", "fast"]
    for corner, _ in arguments.liberty + arguments.spef:
        if corner not in corners:
            raise BranchError(f"{corner} is not among the corners {' '.join(corners)}")
    spef_corners = {corner for corner, _ in arguments.spef}
    if spef_corners and spef_corners != set(corners):
        raise BranchError("parasitics are given for some corners only")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise BranchError("PDK_ROOT is not set")
    files = [arguments.sdc, *map(Path, arguments.lef)]
    files += [Path(path) for _, path in arguments.liberty + arguments.spef]
    files += [cell_liberty(corner) for corner in corners]
    for path in files:
        if not path.is_file():
            raise BranchError(f"{path} not found")
    return corners


def cell_liberty(corner):
    return Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/lib" / f"sky130_fd_sc_hd__{CELL_CORNERS[corner]}.lib"


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def clock_tree_latency(liberty_files, cell, pin):
    """Mean of the min and max clock tree path (rise) that a macro's view gives at its clock pin."""
    pattern = re.compile(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)|pin\s*\(\s*"?([^")\s]+)"?\s*\)'
                         r'|timing_type\s*:\s*(min|max)_clock_tree_path|cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"')
    found = {}
    for path in liberty_files:
        current_cell = current_pin = side = None
        for match in pattern.finditer(Path(path).read_text()):
            if match.group(1):
                current_cell, current_pin, side = match.group(1), None, None
            elif match.group(2):
                current_pin, side = match.group(2), None
            elif match.group(3):
                side = match.group(3)
            elif side and fnmatch.fnmatchcase(current_cell or "", cell) and fnmatch.fnmatchcase(current_pin or "", pin):
                found[side] = float(match.group(4))
                side = None
    if set(found) != {"min", "max"}:
        return None
    return (found["min"] + found["max"]) / 2


def session(arguments, corner):
    from openroad import Design, Tech, Timing

    tech = Tech()
    design = Design(tech)

    design.evalTclString("proc clock_branches_eval {script} {\n"
                         "  if {[catch {uplevel #0 $script} result]} { return \"clock_branches_error $result\" }\n"
                         "  return $result\n}")
    design.evalTclString("proc clock_branches_names {objects} {\n"
                         "  set names {}\n"
                         "  foreach object $objects { lappend names [get_full_name $object] }\n"
                         "  return [join $names]\n}")

    def tcl(command):
        result = design.evalTclString(f"clock_branches_eval {{{command}}}")
        if result.startswith("clock_branches_error "):
            raise BranchError(f"{corner}: {command.split()[0]}: {result.split(' ', 1)[1]}")
        return result

    liberty = [str(cell_liberty(corner))] + [path for name, path in arguments.liberty if name == corner]
    tcl(f"define_corners {corner}")
    for path in liberty:
        tcl(f"read_liberty -corner {corner} {{{path}}}")
    if arguments.design.suffix == ".odb":
        tcl(f"read_db {{{arguments.design}}}")
    else:
        for lef in arguments.lef:
            tcl(f"read_lef {{{lef}}}")
        tcl(f"read_def {{{arguments.design}}}")
    block = design.getBlock()
    if block is None:
        raise BranchError(f"{arguments.design} holds no design")
    tcl("set ::clock_tree_built 1")
    tcl(f"read_sdc {{{arguments.sdc}}}")
    clocks = tcl("clock_branches_names [all_clocks]").split()
    if not clocks:
        raise BranchError(f"{arguments.sdc} creates no clock")
    tcl("set_propagated_clock [all_clocks]")

    spef = dict(arguments.spef)
    if corner in spef:
        tcl(f"read_spef -corner {corner} {{{spef[corner]}}}")
        parasitics = f"read from {Path(spef[corner]).name}"
    else:
        rules = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.tech/openlane"
        tcl(f"set ::env(CORNERS) {corner}")
        tcl(f"set ::env({corner.upper()}_RCX_RULES) {{{rules / f'rules.openrcx.sky130A.{RCX_RULES[corner]}.calibre'}}}")
        tcl(f"set ::env(NOMINAL_RCX_RULES) {{{rules / 'rules.openrcx.sky130A.nom.calibre'}}}")
        tcl(f"source {{{ROOT / 'flow/common/rc.tcl'}}}")
        tcl("estimate_parasitics -placement")
        parasitics = "estimated from the placement"

    # clock network from each clock's source ports
    sinks = []
    gate_pins = []
    buffers = delay_buffers = 0
    gates = set()
    for clock in clocks:
        sources = tcl(f"clock_branches_names [get_property [get_clocks {{{clock}}}] sources]").split()
        if not sources:
            raise BranchError(f"clock {clock} has no source port")
        for port in sources:
            bterm = block.findBTerm(port)
            if bterm is None or bterm.getNet() is None:
                raise BranchError(f"clock {clock}: port {port} drives no net")
            pending = [(bterm.getNet(), None)]
            seen = set()
            while pending:
                net, gate = pending.pop()
                if net.getName() in seen:
                    continue
                seen.add(net.getName())
                for iterm in net.getITerms():
                    if iterm.isOutputSignal() or not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    master = inst.getMaster()
                    outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
                    if fnmatch.fnmatchcase(master.getName(), "*dlclkp_*") and iterm.getMTerm().getName() == "CLK":
                        gates.add(inst.getName())
                        gate_pins.append((iterm, clock))
                        pending += [(term.getNet(), inst.getName()) for term in outputs]
                    elif design.isBuffer(master) or design.isInverter(master):
                        buffers += 1
                        if inst.getName().startswith("delaybuf_") or "/delaybuf_" in inst.getName() or \
                                any(fnmatch.fnmatchcase(master.getName(), glob) for glob in DELAY_MASTERS):
                            delay_buffers += 1
                        pending += [(term.getNet(), gate) for term in outputs]
                    elif design.isSequential(master) or master.isBlock():
                        sinks.append((iterm, clock, gate))

    if not sinks:
        raise BranchError("no register or macro is clocked")

    # registers on port paths
    skipped = arguments.skip_port or list(DEFAULT_SKIPPED_PORTS)
    inputs = [name for name in tcl("clock_branches_names [all_inputs -no_clocks]").split()
              if not any(fnmatch.fnmatchcase(name, glob) for glob in skipped)]
    outputs = [name for name in tcl("clock_branches_names [all_outputs]").split()
               if not any(fnmatch.fnmatchcase(name, glob) for glob in skipped)]
    port_instances = set()
    if inputs:
        pins = tcl(f"clock_branches_names [get_fanout -flat -endpoints_only -trace_arcs enabled -from [get_ports {{{' '.join(inputs)}}}]]")
        port_instances |= {pin.rsplit("/", 1)[0] for pin in pins.split()}
    if outputs:
        pins = tcl(f"clock_branches_names [get_fanin -flat -startpoints_only -trace_arcs enabled -to [get_ports {{{' '.join(outputs)}}}]]")
        port_instances |= {pin.rsplit("/", 1)[0] for pin in pins.split()}

    # each sink in exactly one branch: macro branches, port registers, gated groups, ungated rest
    branches = {}
    macro_branches = [tuple(value.rsplit("/", 1)) + (label,) for label, value in (arguments.branch or map(pair, DEFAULT_BRANCHES))]
    for cell, pin, label in macro_branches:
        if "/" not in f"{cell}/{pin}" or not cell or not pin:
            raise BranchError(f"branch {label}: '{cell}/{pin}' is not CELL/PIN")
        branches[label] = []
    branches["port registers"] = []
    timing = Timing(design)
    timing.getWorstSlack(Timing.Max)
    for iterm, clock, gate in sinks + [(iterm, clock, "clock gate") for iterm, clock in gate_pins]:
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if gate == "clock gate":
            label = GATE_PINS
        else:
            label = next((label for cell, pin, label in macro_branches
                          if fnmatch.fnmatchcase(master, cell) and fnmatch.fnmatchcase(iterm.getMTerm().getName(), pin)), None)
        if label is None:
            if inst.getMaster().isBlock():
                label = f"other macro {master}"
            elif inst.getName().replace("\\", "") in port_instances:
                label = "port registers"
            elif gate:
                label = f"gated {gate}"
            else:
                label = "ungated rest"
        early = timing.getPinArrival(iterm, Timing.Rise, Timing.Min)
        late = timing.getPinArrival(iterm, Timing.Rise, Timing.Max)
        if timing.isTimeInf(early) or timing.isTimeInf(late):
            continue
        slew = timing.getPinSlew(iterm, Timing.Max)
        branches.setdefault(label, []).append((clock, (early + late) / 2 * 1e9, slew * 1e9, iterm.getName(),
                                               not inst.getMaster().isBlock()))

    for label, members in branches.items():
        if not members:
            raise BranchError(f"branch {label} matches no clocked sink")

    inside = {}
    for cell, pin, label in macro_branches:
        latency = clock_tree_latency(liberty[1:], cell, pin)
        if latency is not None:
            inside[label] = latency

    return {"corner": corner, "parasitics": parasitics, "buffers": buffers, "delay_buffers": delay_buffers,
            "gates": len(gates), "inside": inside,
            "branches": {label: members for label, members in branches.items()}}


def table(results, design):
    print(f"clock_branches: {design}, {', '.join(result['corner'] + ' parasitics ' + result['parasitics'] for result in results)}")
    print(f"{'branch':44} {'clock':9} {'sinks':>5} {'corner':6} {'min':>6} {'mean':>6} {'max':>6} {'skew':>6} {'slew':>6}")
    for result in results:
        registers = [member for label, members in result["branches"].items() if label != GATE_PINS
                     for member in members if member[4]]
        result["branches"][ALL_REGISTERS] = registers
    labels = list(results[0]["branches"])
    for label in labels:
        for result in results:
            members = result["branches"].get(label, [])
            for clock in sorted({member[0] for member in members}):
                times = [member[1] for member in members if member[0] == clock]
                slews = [member[2] for member in members if member[0] == clock]
                line = f"{label:44} {clock:9} {len(times):5} {result['corner']:6} {min(times):6.3f} " \
                       f"{sum(times) / len(times):6.3f} {max(times):6.3f} {max(times) - min(times):6.3f} {max(slews):6.3f}"
                print(line)
                if label in result["inside"]:
                    shift = result["inside"][label]
                    print(f"{label + ', registers inside':44} {clock:9} {len(times):5} {result['corner']:6} "
                          f"{min(times) + shift:6.3f} {sum(times) / len(times) + shift:6.3f} {max(times) + shift:6.3f} "
                          f"{max(times) - min(times):6.3f} {'':>6}")
    for result in results:
        print(f"clock_branches: {result['corner']}, {result['buffers']} clock buffers and inverters, "
              f"{result['delay_buffers']} of them delay buffers, {result['gates']} clock gates")
        worst = max(((member[2], member[3], label) for label, members in result["branches"].items()
                     for member in members if member[4] and label not in (GATE_PINS, ALL_REGISTERS)), default=None)
        if worst:
            print(f"clock_branches: {result['corner']}, worst register clock-pin slew "
                  f"{worst[0] * 1000:.1f} ps at {worst[1]} ({worst[2]})")


def main():
    arguments = arguments_parser().parse_args()
    try:
        if arguments.session:
            result = session(arguments, arguments.session)
            print(MARK + json.dumps(result))
            return 0
        corners = check_files(arguments)
        results = []
        for corner in corners:
            command = [arguments.openroad, "-python", "-exit", "-no_splash", "-threads", "1",
                       str(Path(__file__).resolve()), *sys.argv[1:], "--session", corner]
            try:
                run = subprocess.run(command, capture_output=True, text=True, timeout=1800)
            except (OSError, subprocess.TimeoutExpired) as error:
                raise BranchError(f"{corner}: {error}")
            data = [line[len(MARK):] for line in run.stdout.splitlines() if line.startswith(MARK)]
            failures = [line for line in run.stdout.splitlines() if line.startswith("clock_branches: FAIL")]
            if failures:
                raise BranchError(failures[-1].split("FAIL, ", 1)[1])
            if run.returncode != 0 or len(data) != 1:
                tail = (run.stderr.strip() or run.stdout.strip()).splitlines()[-3:]
                raise BranchError(f"{corner}: the timing session ended with status {run.returncode}: {' | '.join(tail)}")
            results.append(json.loads(data[0]))
        table(results, arguments.design)
    except BranchError as error:
        print(f"clock_branches: FAIL, {error}")
        return 1
    print("clock_branches: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
