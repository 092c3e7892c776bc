#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
MODES = ("func=flow/eg_finder/func.sdc", "shift=flow/eg_finder/shift.sdc")
SRAM_LIBERTY = "build/flow/kit_views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
SUMMARY_KEYS = ("setup_wns", "setup_worst", "setup_tns", "setup_violations",
                "hold_wns", "hold_worst", "hold_tns", "hold_violations", "endpoints")


class FlatError(Exception):
    pass


def pair(text):
    name, _, value = text.partition("=")
    if not name or not value:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=VALUE")
    return name, value


def level_files(folder, corner):
    return folder / "layout" / "final.v", folder / "parasitics" / f"{corner}.spef"


def read_budgets(module, path, mode):
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise FlatError(f"cannot read the port budgets in {path}: {error}")
    budgets = []
    for entry in config.get("timing", {}).get("port", []):
        if "modes" in entry and mode not in entry["modes"]:
            continue
        for direction in ("input", "output"):
            if f"{direction}_ns" in entry:
                low, high = entry[f"{direction}_ns"]
                budgets.append("{" + f"{module} {entry['name']} {direction} {low} {high}" + "}")
    return " ".join(budgets)


def session(arguments, mode, sdc, corner, out):
    reports = out / f"{mode}_{corner}"
    if reports.exists():
        shutil.rmtree(reports)
    reports.mkdir(parents=True)

    cells = arguments.cells / f"sky130_fd_sc_hd__{corner}.lib"
    top_netlist, top_spef = level_files(arguments.top, corner)
    blocks = []
    budgets = []
    for module, folder in arguments.block:
        netlist, spef = level_files(Path(folder), corner)
        blocks += [module, str(netlist), str(spef)]
    for module, path in arguments.budgets:
        budgets.append(read_budgets(module, Path(path), mode))
    for path in [cells, *arguments.macro_liberty, top_netlist, top_spef, sdc, *map(Path, blocks[1::3] + blocks[2::3])]:
        if not path.is_file():
            raise FlatError(f"{mode} {corner}: {path} not found")

    environment = dict(os.environ,
                       FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_REPORTS=str(reports), FLAT_TOP=arguments.top_module,
                       FLAT_LIBERTY=" ".join(str(path) for path in [cells, *arguments.macro_liberty]),
                       FLAT_TOP_NETLIST=str(top_netlist), FLAT_TOP_SPEF=str(top_spef),
                       FLAT_BLOCKS=" ".join(blocks), FLAT_SDC=str(sdc), FLAT_BUDGETS=" ".join(budgets),
                       FLAT_PATHS=str(arguments.paths))
    command = [arguments.sta, "-no_splash", "-exit", str(SCRIPT)]
    started = time.monotonic()
    log = reports / "sta.log"
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise FlatError(f"cannot run {arguments.sta}: {error}")
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise FlatError(f"{mode} {corner}: timed out after {arguments.timeout:g} s, see {log}")
    seconds = time.monotonic() - started

    lines = log.read_text(errors="replace").splitlines()
    failures = [line for line in lines if line.startswith("flat_timing: FAIL")]
    if failures:
        raise FlatError(failures[0][len("flat_timing: FAIL "):])
    if status < 0:
        raise FlatError(f"{mode} {corner}: {Path(arguments.sta).name} crashed ({signal.Signals(-status).name}), see {log}")
    if status != 0 or f"flat_timing: {mode} {corner}, done" not in lines:
        last = next((line for line in reversed(lines) if line.strip()), "no output")
        raise FlatError(f"{mode} {corner}: {Path(arguments.sta).name} stopped with status {status}: {last}")
    return read_summary(reports / "summary.tsv", mode, corner, seconds)


def read_summary(path, mode, corner, seconds):
    figures = {"mode": mode, "corner": corner, "seconds": seconds, "crossings": [], "budgets": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "crossing" and len(fields) in (4, 7):
            figures["crossings"].append(fields[1:])
        elif fields[0] == "budget" and len(fields) == 10:
            figures["budgets"].append(fields[1:])
        elif fields[0] in SUMMARY_KEYS and len(fields) == 2:
            figures[fields[0]] = fields[1]
        else:
            raise FlatError(f"{path}:{number}: unread line '{line}'")
    missing = [key for key in SUMMARY_KEYS if key not in figures]
    if missing:
        raise FlatError(f"{path} has no {', '.join(missing)}")
    return figures


def first_path(path):
    paths = path.read_text().split("Startpoint:")
    return ("Startpoint:" + paths[1]).rstrip() if len(paths) > 1 else "(no path)"


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def report(results, out):
    lines = []
    rows = [("mode", "corner", "setup WNS", "setup TNS", "setup worst", "hold WNS", "hold TNS", "hold worst", "endpoints", "s")]
    for figures in results:
        rows.append((figures["mode"], figures["corner"], figures["setup_wns"], figures["setup_tns"], figures["setup_worst"],
                     figures["hold_wns"], figures["hold_tns"], figures["hold_worst"], figures["endpoints"],
                     f"{figures['seconds']:.0f}"))
    lines += table(rows) + [""]

    rows = [("mode", "corner", "crossing", "check", "slack", "endpoints", "worst path")]
    for figures in results:
        for crossing in figures["crossings"]:
            if crossing[2] == "none":
                rows.append((figures["mode"], figures["corner"], crossing[0], crossing[1], "none", "0", ""))
            else:
                label, check, slack, start, end, count = crossing
                rows.append((figures["mode"], figures["corner"], label, check, slack, count, f"{start} -> {end}"))
    lines += table(rows) + [""]

    # the instance with the least margin stands for each port group
    misses = []
    rows = [("mode", "corner", "ports", "check", "at port", "budget", "margin", "instance", "path")]
    for figures in results:
        worst = {}
        for block, pattern, direction, side, at, limit, port, start, end in figures["budgets"]:
            margin = float(limit) - float(at) if side == "max" else float(at) - float(limit)
            key = (direction, pattern, side)
            if key not in worst or margin < worst[key][0]:
                worst[key] = (margin, block, at, limit, start, end)
        for (direction, pattern, side), (margin, block, at, limit, start, end) in sorted(worst.items()):
            check = f"{direction} {'latest' if side == 'max' else 'earliest'}"
            rows.append((figures["mode"], figures["corner"], pattern, check, at,
                         f"{'<=' if side == 'max' else '>='} {limit}", f"{margin:.3f}", block, f"{start} -> {end}"))
            if margin < 0:
                misses.append(f"{figures['mode']} {figures['corner']} budget {pattern} {check} margin {margin:.3f} ns "
                              f"at {block}")
    if len(rows) > 1:
        lines += table(rows) + [""]

    for figures in results:
        for check in ("setup", "hold"):
            if figures[f"{check}_wns"] not in ("none",) and float(figures[f"{check}_wns"]) < 0:
                misses.append(f"{figures['mode']} {figures['corner']} {check} WNS {figures[f'{check}_wns']} ns, "
                              f"{figures[f'{check}_violations']} failing endpoints")
    lines += [f"flat_timing: missed, {miss}" for miss in misses] or ["flat_timing: setup and hold met in every session"]

    # the excerpt keeps the worst path of each check and of the exchange between blocks
    excerpt = lines + [""]
    for check in ("setup", "hold"):
        timed = [figures for figures in results if figures[f"{check}_worst"] != "none"]
        if timed:
            figures = min(timed, key=lambda figures: float(figures[f"{check}_worst"]))
            folder = out / f"{figures['mode']}_{figures['corner']}"
            excerpt += [f"{figures['mode']} {figures['corner']}, worst {check} path", "",
                        first_path(folder / f"{check}.rpt"), ""]
        crossed = [(float(crossing[2]), figures) for figures in results for crossing in figures["crossings"]
                   if crossing[:2] == ["block_to_block", check] and crossing[2] != "none"]
        if crossed:
            slack, figures = min(crossed, key=lambda pair: pair[0])
            folder = out / f"{figures['mode']}_{figures['corner']}"
            sections = re.split(r"^(\w+, (?:setup|hold), the worst of \d+ endpoints)$",
                                (folder / "crossings.rpt").read_text(), flags=re.M)
            for title, text in zip(sections[1::2], sections[2::2]):
                if title.startswith(f"block_to_block, {check},"):
                    excerpt += [f"{figures['mode']} {figures['corner']}, {title}", "", text.strip(), ""]
    (out / "excerpt.txt").write_text("\n".join(excerpt))
    return lines, misses


def main():
    pdk = os.environ.get("PDK_ROOT", "")
    parser = argparse.ArgumentParser(description="flat timing of the top and its blocks with extracted parasitics")
    parser.add_argument("--top", type=Path, default=ROOT / "build/signoff/eg_finder",
                        help="sign-off output of the top, with layout/final.v and parasitics/CORNER.spef")
    parser.add_argument("--top-module", help="top module, by default the folder's name")
    parser.add_argument("--block", type=pair, action="append", help="MODULE=FOLDER, a block's sign-off output")
    parser.add_argument("--budgets", type=pair, action="append", help="MODULE=TOML with the block's [[timing.port]] budgets")
    parser.add_argument("--mode", type=pair, action="append", help="NAME=SDC")
    parser.add_argument("--corner", action="append")
    parser.add_argument("--macro-liberty", type=Path, nargs="*", help="Liberty of the macros, none when given empty")
    parser.add_argument("--cells", type=Path, default=Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/lib",
                        help="folder of the sky130_fd_sc_hd Liberty files")
    parser.add_argument("--out", type=Path, default=ROOT / "build/flat_timing")
    parser.add_argument("--paths", type=int, default=10, help="worst paths in each setup and hold report")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=900, help="seconds for each session")
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()

    arguments.block = arguments.block or [("eg_tile", str(ROOT / "build/signoff/eg_tile"))]
    arguments.budgets = arguments.budgets or [("eg_tile", str(ROOT / "signoff/eg_tile.toml"))]
    arguments.mode = arguments.mode or [pair(text) for text in MODES]
    arguments.corner = arguments.corner or list(CORNERS)
    if arguments.macro_liberty is None:
        arguments.macro_liberty = [ROOT / SRAM_LIBERTY]
    arguments.top = arguments.top.resolve()
    arguments.top_module = arguments.top_module or arguments.top.name
    arguments.jobs = max(1, min(arguments.jobs, 4))

    try:
        if not pdk and not any(argument.startswith("--cells") for argument in sys.argv):
            raise FlatError("PDK_ROOT is not set and --cells is not given")
        if shutil.which(arguments.sta) is None:
            raise FlatError(f"{arguments.sta} not found")
        arguments.out.mkdir(parents=True, exist_ok=True)
        jobs = [(mode, (ROOT / sdc).resolve(), corner) for mode, sdc in arguments.mode for corner in arguments.corner]
        results = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = [pool.submit(session, arguments, mode, sdc, corner, arguments.out) for mode, sdc, corner in jobs]
            errors = []
            for future in futures:
                try:
                    results.append(future.result())
                except FlatError as error:
                    errors.append(str(error))
            if errors:
                raise FlatError("; ".join(errors))
        lines, misses = report(results, arguments.out)
        for line in lines:
            print(line)
        if misses:
            count = f"{len(misses)} {'miss' if len(misses) == 1 else 'misses'}"
            print(f"flat_timing: MISSED, {count} in {len(results)} sessions, reports in {arguments.out}")
            return 1
        print(f"flat_timing: done, {len(results)} sessions met, reports in {arguments.out}")
        return 0
    except FlatError as error:
        print(f"flat_timing: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
