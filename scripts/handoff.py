#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TILE = "eg_tile"
TOP = "eg_finder"
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
SLOW = "ss_100C_1v60"
TILE_VIEWS = {"lef": "eg_tile.lef", "slow": "eg_tile_slow.lib", "typ": "eg_tile_typ.lib", "fast": "eg_tile_fast.lib"}
FLAT_REPORTS = ("setup.rpt", "hold.rpt", "crossings.rpt", "summary.tsv")
ARRIVAL = "source /opt/signoff/sdc.tcl"
SLACK_TOLERANCE = 0.0005


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run(command, log, environment=None, timeout=1800):
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen([str(word) for word in command], cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                       env=dict(os.environ, **(environment or {})), start_new_session=True)
        except OSError as error:
            raise HandoffError(f"cannot run {command[0]}: {error}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise HandoffError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    lines = log.read_text(errors="replace").splitlines()
    if status != 0:
        last = next((line for line in reversed(lines) if line.strip()), "no output")
        raise HandoffError(f"{Path(command[0]).name} stopped with status {status}: {last} (see {log})")
    return lines


# every input of a variant is looked for before anything is written, and all missing ones are named
class Inputs:
    def __init__(self, build):
        self.build = build
        self.missing = []

    def file(self, path):
        path = Path(path)
        if not path.is_file():
            self.missing.append(str(path))
        return path

    def project_path(self, name):
        return self.build / name[len("build/"):] if name.startswith("build/") else ROOT / name

    def report(self, folder):
        path = self.file(folder / "report.json")
        if not path.is_file():
            return {"verdict": "missing", "inputs": {}}
        try:
            report = json.loads(path.read_text())
            return {"verdict": report["verdict"], "inputs": report["inputs"]}
        except (json.JSONDecodeError, KeyError, TypeError) as error:
            raise HandoffError(f"{path} cannot be read: {error}")

    # files that sign-off read, as its report names them with their SHA-256
    def signed_off(self, report, folder, pattern, count=None):
        found = {name: digest for name, digest in report["inputs"].items() if re.search(pattern, name)}
        if count is not None and len(found) != count and report["verdict"] != "missing":
            self.missing.append(f"{count} inputs matching {pattern} in {folder}/report.json (it lists {len(found)})")
        return {name: (self.file(self.project_path(name)), digest) for name, digest in found.items()}


def verify_sources(sources):
    changed = []
    for name, (path, digest) in sources.items():
        if path.is_file() and sha256(path) != digest:
            changed.append(f"{path} is not the {name} that sign-off read (SHA-256 differs)")
    if changed:
        raise HandoffError("; ".join(changed))


def read_modes(path, inputs):
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise HandoffError(f"cannot read {path}: {error}")
    modes = {}
    for mode in config.get("mode", []):
        sdc = mode.get("sdc", [])
        if len(sdc) != 1:
            raise HandoffError(f"{path}: mode {mode.get('name')} has {len(sdc)} SDC files, one is handled")
        modes[mode["name"]] = inputs.file(ROOT / sdc[0])
    if not modes:
        raise HandoffError(f"{path} names no [[mode]]")
    return modes, config


def budget_table(config, path):
    rows = [("ports", "modes", "input min", "input max", "output min", "output max")]
    environment = []
    for entry in config.get("timing", {}).get("port", []):
        if "name" not in entry:
            raise HandoffError(f"{path}: a [[timing.port]] entry has no name")
        if "driver" in entry or "load_ff" in entry:
            environment.append(f"{entry['name']}: driven by {entry.get('driver', 'no cell')}, "
                               f"loaded with {entry.get('load_ff', 0)} fF")
        budgets = [entry.get("input_ns"), entry.get("output_ns")]
        if budgets == [None, None]:
            continue
        cells = []
        for budget in budgets:
            if budget is None:
                cells += ["-", "-"]
            elif len(budget) != 2 or budget[0] > budget[1]:
                raise HandoffError(f"{path}: budget {budget} of {entry['name']} is not [earliest, latest]")
            else:
                cells += [f"{value:.3f}" for value in budget]
        rows.append((entry["name"], ",".join(entry.get("modes", ["all"])), *cells))
    if len(rows) == 1:
        raise HandoffError(f"{path} has no [[timing.port]] budgets")
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += ["",
              "ns from the clock edge at the tile register nearest the mean clock arrival",
              "input max and min: latest and earliest arrival at the tile pin after the edge",
              "output max: time that the receiver needs before the next edge",
              "output min: the output must not change earlier than minus this time after the edge"]
    return "\n".join(lines + environment) + "\n"


def resolve_sdc(text, references):
    if ARRIVAL not in text.splitlines():
        raise HandoffError(f"the SDC does not source sign-off's clock arrival procedures ({ARRIVAL})")
    lines = []
    for line in text.splitlines():
        if line.strip() == ARRIVAL:
            continue
        match = re.search(r"\[at_mean_arrival (\w+)\]", line)
        if match:
            clock = match.group(1)
            words = f"-clock {clock}"
            if clock in references:
                lines.append(f"# {clock}: the register nearest the mean clock arrival of the routed layout at {SLOW}")
                words += f" -reference_pin [get_pins {{{references[clock]}}}]"
            line = line.replace(match.group(0), f"[list {words}]")
        lines.append(line)
    while lines and not lines[0].strip():
        lines.pop(0)
    left = [line for line in lines if re.search(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::)|^\s*source\b", line)]
    if left:
        raise HandoffError(f"the SDC still needs sign-off's clock arrival procedures: '{left[0].strip()}'")

    # at_mean_arrival propagated every clock once the tree was built
    clocks = [number for number, line in enumerate(lines) if re.match(r"\s*create_(generated_)?clock\b", line)]
    if not clocks:
        raise HandoffError("the SDC creates no clock")
    lines.insert(clocks[-1] + 1, "set_propagated_clock [all_clocks]")
    return "\n".join(lines) + "\n"


def quiet(lines, name):
    warnings = [line for line in lines if re.match(r"(Warning|Error|\[WARNING|\[ERROR)", line)]
    if warnings:
        raise HandoffError(f"{name}: {len(warnings)} warnings, first: {warnings[0]}")


def slack(lines, log):
    for line in lines:
        if line.startswith("handoff_sdc: slack "):
            return [float(value) for value in line.split()[2:4]]
    raise HandoffError(f"no slack line in {log}")


def same_slack(source, alone, name):
    if any(abs(first - second) > SLACK_TOLERANCE for first, second in zip(source, alone)):
        raise HandoffError(f"{name} gives setup and hold slack {alone} ns at {SLOW}, the source SDC {source}")
    return alone


class Handoff:
    def __init__(self, arguments):
        self.arguments = arguments
        self.rows = []
        self.summary = []
        self.gds = {}
        self.out = arguments.out.with_name(arguments.out.name + ".partial")
        self.logs = arguments.out.with_name(arguments.out.name + ".logs")

    def copy(self, relative, source):
        target = self.out / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        return self.record(relative, str(source))

    def record(self, relative, source):
        target = self.out / relative
        self.rows.append((relative, target.stat().st_size, sha256(target), source))
        return target

    def write(self, relative, text, source):
        target = self.out / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        return self.record(relative, source)

    def check(self, variant, *words):
        lines = run([self.arguments.python, ROOT / "scripts" / "check_views.py", *words],
                    self.logs / f"{variant}_check_{words[0]}_{len(self.summary)}.log", timeout=self.arguments.timeout)
        result = lines[-1] if lines else ""
        if not result.startswith("check_views: ") or "FAIL" in result:
            raise HandoffError(result or f"check_views {words[0]} printed nothing")
        self.note(variant, result[len("check_views: "):])

    def note(self, variant, text):
        self.summary.append(f"{variant}: {text}")
        print(f"handoff: {variant}: {text}", flush=True)

    def gather(self, variant, folders):
        inputs = Inputs(self.arguments.build)
        found = {"variant": variant, "levels": {}}
        tile_views = None
        for level, signoff, config_path in ((TILE, folders["tile"], folders["tile_config"]),
                                            (TOP, folders["top"], folders["top_config"])):
            report = inputs.report(signoff)
            sources = {}
            # The flow keeps each level's results under results/PLATFORM/LEVEL/VARIANT. The
            # database is the one beside the GDS, since an ECO's report also names its start.
            gds = inputs.signed_off(report, signoff, rf"/{level}/[^/]+/[^/]+\.gds$", 1)
            folder = re.escape(os.path.dirname(next(iter(gds), "")))
            sources.update(gds)
            sources.update(inputs.signed_off(report, signoff, rf"^{folder}/[^/]+\.odb$", 1))
            sources.update(inputs.signed_off(report, signoff, r"\.sdc$"))
            if level == TOP:
                nested = inputs.signed_off(report, signoff, rf"/{TILE}/[^/]+/[^/]+\.gds$", 1)
                tile_gds = found["levels"][TILE]["sources"]
                for name, (path, digest) in nested.items():
                    if digest not in [entry[1] for key, entry in tile_gds.items() if key.endswith(".gds")]:
                        inputs.missing.append(f"the tile GDS that {signoff} read ({name}) signed off in {folders['tile']}")
                folder = re.escape(os.path.dirname(next(iter(nested), "")))
                tile_views = {kind: inputs.signed_off(report, signoff, rf"^{folder}/{re.escape(name)}$", 1)
                              for kind, name in TILE_VIEWS.items()}
                for views in tile_views.values():
                    sources.update(views)
            modes, config = read_modes(config_path, inputs) if inputs.file(config_path).is_file() else ({}, {})
            for mode, sdc in modes.items():
                if not any(path.resolve() == sdc.resolve() for path, _ in sources.values()):
                    inputs.missing.append(f"{sdc} (mode {mode} of {config_path}) among the inputs in {signoff}/report.json")
            found["levels"][level] = {
                "signoff": signoff, "config_path": config_path, "config": config, "report": report, "modes": modes,
                "sources": sources,
                "gds": next((path for name, (path, _) in sources.items() if name.endswith(".gds")), None),
                "odb": next((path for name, (path, _) in sources.items() if name.endswith(".odb")), None),
                "final_odb": inputs.file(signoff / "layout" / "final.odb"),
                "final_v": inputs.file(signoff / "layout" / "final.v"),
                "final_pg_v": inputs.file(signoff / "layout" / "final.pg.v"),
                "spef": {corner: inputs.file(signoff / "parasitics" / f"{corner}.spef") for corner in CORNERS},
            }
        found["tile_views"] = {kind: next(iter(views.values()))[0] if views else None for kind, views in tile_views.items()}

        flat = folders["flat"]
        found["flat"] = {"excerpt": inputs.file(flat / "excerpt.txt"), "sessions": {}}
        sessions = sorted(path for path in flat.glob("*_*") if path.is_dir()) if flat.is_dir() else []
        if not sessions:
            inputs.missing.append(f"{flat}/MODE_CORNER session folders")
        for session in sessions:
            found["flat"]["sessions"][session.name] = [inputs.file(session / name) for name in FLAT_REPORTS]

        for name in ("cells_slow", "sram_liberty"):
            inputs.file(getattr(self.arguments, name))
        if inputs.missing:
            raise HandoffError(f"{variant}: {len(inputs.missing)} inputs missing: " + "; ".join(inputs.missing))
        for level in found["levels"].values():
            verify_sources(level["sources"])
        return found

    def flat_verdict(self, excerpt):
        lines = [line for line in excerpt.read_text().splitlines() if line.startswith("flat_timing: ")]
        if not lines:
            raise HandoffError(f"{excerpt} has no flat_timing verdict line")
        return lines[0][len("flat_timing: "):]

    def build(self, found):
        variant = found["variant"]
        levels = found["levels"]
        views = found["tile_views"]
        logs = self.logs

        # layout and abstract
        gds = {level: self.copy(f"{variant}/gds/{level}.gds", levels[level]["gds"]) for level in levels}
        self.gds[variant] = gds
        lef = self.copy(f"{variant}/lef/{TILE}.lef", views["lef"])
        libs = {kind: self.copy(f"{variant}/lib/{TILE_VIEWS[kind]}", views[kind]) for kind in ("slow", "typ", "fast")}
        self.check(variant, "abstract", lef, gds[TILE])
        self.check(variant, "nested", gds[TOP], gds[TILE], "--cell", TILE)

        # parasitics
        spef = {}
        for level in levels:
            for corner in CORNERS:
                spef[level, corner] = self.copy(f"{variant}/spef/{level}.{corner}.spef", levels[level]["spef"][corner])

        # netlists from the final database, against those that sign-off read
        netlists = {}
        for level, entry in levels.items():
            stem = self.out / variant / "netlist" / level
            stem.parent.mkdir(parents=True, exist_ok=True)
            run([self.arguments.openroad, "-no_splash", "-no_init", "-threads", 1, "-exit", ROOT / "scripts" / "handoff_netlist.tcl"],
                logs / f"{variant}_{level}_netlist.log",
                {"HANDOFF_DB": str(entry["odb"]), "HANDOFF_OUT": str(stem), "HANDOFF_TOP": level}, self.arguments.timeout)
            how = f"openroad write_verilog of {entry['odb']}"
            netlists[level] = self.record(f"{variant}/netlist/{level}.v", how)
            self.record(f"{variant}/netlist/{level}.pg.v", how + " with supply pins")
            self.check(variant, "netlist", netlists[level], entry["final_v"])
            self.check(variant, "netlist", stem.with_suffix(".pg.v"), entry["final_pg_v"])

        # constraints by mode, made independent of the clock arrival procedures
        for level, entry in levels.items():
            liberty = [self.arguments.cells_slow]
            if level == TOP:
                liberty += [self.arguments.sram_liberty, libs["slow"]]
            for mode, sdc in entry["modes"].items():
                name = f"{variant}/sdc/{level}.{mode}.sdc"
                lines = run([self.arguments.openroad, "-no_splash", "-no_init", "-threads", 1, "-exit", ROOT / "scripts" / "handoff_sdc.tcl"],
                            logs / f"{variant}_{level}_{mode}_sdc.log",
                            {"HANDOFF_LIBERTY": " ".join(map(str, liberty)), "HANDOFF_DB": str(entry["final_odb"]),
                             "HANDOFF_SPEF": str(entry["spef"][SLOW]), "HANDOFF_SDC": str(sdc)}, self.arguments.timeout)
                quiet(lines, f"{sdc} on {entry['final_odb']}")
                references = dict(line.split()[2:4] for line in lines if line.startswith("handoff_sdc: reference "))
                target = self.write(name, resolve_sdc(sdc.read_text(), references),
                                    f"{sdc}, reference registers from {entry['final_odb']} at {SLOW}")

                # read back in plain OpenSTA on the hand-off's own netlist and parasitics
                log = logs / f"{variant}_{level}_{mode}_sdc_read.log"
                check = run([self.arguments.sta, "-no_splash", "-exit", ROOT / "scripts" / "handoff_sdc.tcl"], log,
                            {"HANDOFF_LIBERTY": " ".join(map(str, liberty)), "HANDOFF_NETLIST": str(netlists[level]),
                             "HANDOFF_TOP": level, "HANDOFF_SPEF": str(spef[level, SLOW]), "HANDOFF_SDC": str(target)},
                            self.arguments.timeout)
                quiet(check, name)
                alone = same_slack(slack(lines, logs / f"{variant}_{level}_{mode}_sdc.log"), slack(check, log), name)
                self.note(variant, f"{level} {mode} SDC read alone, slack at {SLOW} setup {alone[0]:.3f} ns "
                                   f"and hold {alone[1]:.3f} ns, as with the arrival procedures")

        # tile budgets
        tile = levels[TILE]
        self.write(f"{variant}/budgets/{TILE}.budgets.txt", budget_table(tile["config"], tile["config_path"]),
                   f"[[timing.port]] of {tile['config_path']}")

        # flat timing and sign-off reports
        flat = found["flat"]
        self.copy(f"{variant}/timing/excerpt.txt", flat["excerpt"])
        for session, reports in flat["sessions"].items():
            for report in reports:
                self.copy(f"{variant}/timing/{session}/{report.name}", report)
        for level, entry in levels.items():
            self.copy(f"{variant}/signoff/{level}.report.json", entry["signoff"] / "report.json")
            self.note(variant, f"{level} sign-off verdict {entry['report']['verdict']}")
        self.note(variant, f"flat timing, {self.flat_verdict(flat['excerpt'])}")

    def finish(self, absent):
        for variant, reason in absent:
            self.note(variant, f"absent, {reason}")
            self.rows.append((f"{variant}/", "absent", "-", reason))
        self.write("summary.txt", "\n".join(self.summary) + "\n", "make handoff")
        lines = ["\t".join(("file", "bytes", "sha256", "source"))]
        lines += ["\t".join(str(cell) for cell in row) for row in self.rows]
        (self.out / "manifest.tsv").write_text("\n".join(lines) + "\n")
        if self.arguments.out.exists():
            shutil.rmtree(self.arguments.out)
        self.out.rename(self.arguments.out)


def main():
    parser = argparse.ArgumentParser(description="hand-off views of the frozen design and the ECO from sign-off's outputs")
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="build folder that make signoff filled")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "handoff")
    for variant in ("frozen", "eco"):
        parser.add_argument(f"--{variant}-tile", type=Path, help="sign-off output folder of the tile")
        parser.add_argument(f"--{variant}-top", type=Path, help="sign-off output folder of the top")
        parser.add_argument(f"--{variant}-flat", type=Path, help="flat timing output folder")
        parser.add_argument(f"--{variant}-tile-config", type=Path, help="sign-off configuration of the tile")
        parser.add_argument(f"--{variant}-top-config", type=Path, help="sign-off configuration of the top")
    parser.add_argument("--eco", choices=("required", "absent"), default="required",
                        help="'absent' leaves the ECO views out and records that they are absent")
    parser.add_argument("--cells-slow", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
    parser.add_argument("--sram-liberty", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--python", default=sys.executable, help="Python with the klayout module")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool session")
    arguments = parser.parse_args()
    arguments.build = arguments.build.resolve()
    arguments.out = arguments.out.resolve()

    defaults = {
        "frozen": {"tile": "signoff/eg_tile", "top": "signoff/eg_finder", "flat": "flat_timing",
                   "tile_config": "signoff/eg_tile.toml", "top_config": "signoff/eg_finder.toml"},
        "eco": {"tile": "signoff/eg_tile_eco", "top": "signoff/eg_finder_eco", "flat": "flat_timing_eco",
                "tile_config": "signoff/eg_tile_eco.toml", "top_config": "signoff/eg_finder_eco.toml"},
    }
    variants = ["frozen"] + (["eco"] if arguments.eco == "required" else [])
    handoff = Handoff(arguments)
    try:
        for tool in (arguments.openroad, arguments.sta, arguments.python):
            if shutil.which(tool) is None:
                raise HandoffError(f"{tool} not found")
        found = []
        for variant in variants:
            folders = {}
            for key, default in defaults[variant].items():
                given = getattr(arguments, f"{variant}_{key}")
                config = key.endswith("config")
                folders[key] = ROOT / given if given else (ROOT / default if config else arguments.build / default)
            found.append(handoff.gather(variant, folders))
        for folder in (handoff.out, handoff.logs):
            if folder.exists():
                shutil.rmtree(folder)
        handoff.out.mkdir(parents=True)
        for entry in found:
            handoff.build(entry)

        # the ECO keeps the outline and pins of both levels
        if "eco" in handoff.gds:
            for level in (TILE, TOP):
                handoff.check("eco", "pins", handoff.gds["frozen"][level], handoff.gds["eco"][level], "--cell", level)
        handoff.finish([] if "eco" in variants else [("eco", "left out by request (--eco absent)")])
        print(f"handoff: done, {len(handoff.rows)} manifest rows in {arguments.out}")
        return 0
    except HandoffError as error:
        print(f"handoff: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
