#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "idle_power.tcl"
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_LIBERTY = f"build/flow/kit_views/{SRAM}_TT_1p8V_25C.lib"
SEQUENTIAL_MODELS = ROOT / "tb/models/sky130_fd_sc_hd_sequential.v"
PERIOD_NS = 12.5
TESTS = ("workload", "idle")
BENCH_TOP = "idle_power_bench"
SCOPE = f"{BENCH_TOP}/eg_finder_tb/dut"

# The bench's clk rises at 6.25 ns and every 12.5 ns after. The cells have no delay, the SRAM
# model and the link driver act on the falling edge and ctrl_clk toggles 2.55 ns before a
# rising edge, so nothing changes in the high half of clk. Windows start and end 3.75 ns into it.
QUIET_NS = 10.0

# Activity windows. The idle run names its own window. The workload window is its
# sustained part, from the first candidate stream, when every stage from the links to the
# output carries events, to the last row that the links deliver.
WRAPPER = """`timescale 1ns/1ps

module idle_power_bench;

  eg_finder_tb eg_finder_tb ();

  real first_stream = -1.0;
  real last_row = -1.0;

  always @(posedge eg_finder_tb.clk) begin
    if (eg_finder_tb.cand_first && first_stream < 0.0)
      first_stream = $realtime;
    if (eg_finder_tb.link_valid != '0)
      last_row = $realtime;
  end

  final
    $display("IDLE_POWER first_stream_ns %0.3f last_row_ns %0.3f", first_stream, last_row);

  string path;
  real start;
  real stop;

  initial begin
    if ($value$plusargs("vcd=%s", path)) begin
      if (!$value$plusargs("start_ns=%f", start) || !$value$plusargs("stop_ns=%f", stop))
        $fatal(1, "IDLE_POWER: +vcd needs +start_ns and +stop_ns");
      #(start);
      $dumpfile(path);
      $dumpvars(0, eg_finder_tb.dut);
      #(stop - start);
      $dumpflush;
      $display("IDLE_POWER window %0.3f %0.3f", start, $realtime);
      $finish;
    end
  end

endmodule
"""


class PowerError(Exception):
    pass


def pair(text):
    name, _, value = text.partition("=")
    if not name or not value:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=VALUE")
    return name, value


def run(command, log, timeout, cwd=ROOT, environment=None):
    started = time.monotonic()
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, cwd=cwd, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise PowerError(f"cannot run {command[0]}: {error}")
        try:
            status = process.wait(timeout=max(timeout, 0.001))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise PowerError(f"{Path(command[0]).name} timed out after {timeout:.0f} s, see {log}")
    text = Path(log).read_text(errors="replace")
    if status < 0:
        raise PowerError(f"{Path(command[0]).name} crashed ({signal.Signals(-status).name}), see {log}")
    return status, text, time.monotonic() - started


def snap_up(time_ns):
    return QUIET_NS + PERIOD_NS * math.ceil((time_ns - QUIET_NS) / PERIOD_NS - 1e-9)


def snap_down(time_ns):
    return QUIET_NS + PERIOD_NS * math.floor((time_ns - QUIET_NS) / PERIOD_NS + 1e-9)


def cell_models(cells, work):
    # the PDK's sequential UDPs give way to modules of the same names
    text = (cells / "primitives.v").read_text()
    kept = re.sub(r"^primitive sky130_fd_sc_hd__udp_(dff|dlatch)\$.*?^endprimitive\n", "", text, flags=re.S | re.M)
    primitives = work / "primitives.v"
    if not primitives.is_file() or primitives.read_text() != kept:
        primitives.write_text(kept)
    return [primitives, SEQUENTIAL_MODELS, cells / "sky130_fd_sc_hd.v"]


def build(arguments, sources, work, deadline):
    obj = work / "obj"
    binary = obj / BENCH_TOP
    command = [arguments.verilator, "--binary", "--timing", "--trace", "--trace-underscore", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--top-module", BENCH_TOP, "--Mdir", str(obj), "-o", BENCH_TOP, "-j", "3",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"] + [str(path) for path in sources]

    # an unchanged build is reused
    stamp = hashlib.sha256(json.dumps([command] + [[str(path), path.stat().st_size, path.stat().st_mtime_ns]
                                                   for path in sources]).encode()).hexdigest()
    stamp_file = work / "build.stamp"
    if binary.is_file() and stamp_file.is_file() and stamp_file.read_text() == stamp:
        print(f"idle_power: simulation build unchanged, {binary}")
        return binary
    stamp_file.unlink(missing_ok=True)
    if obj.exists():
        shutil.rmtree(obj)
    status, text, seconds = run(command, work / "verilator.log", deadline - time.monotonic())
    errors = [line for line in text.splitlines() if line.startswith("%Error")]
    if status != 0 or errors or not binary.is_file():
        raise PowerError(f"verilator failed: {(errors or [f'status {status}'])[0]}, see {work / 'verilator.log'}")
    stamp_file.write_text(stamp)
    print(f"idle_power: simulation built in {seconds:.0f} s")
    return binary


def simulate(binary, test, work, deadline, window=None):
    name = f"{test}_{'vcd' if window else 'check'}"
    command = [str(binary), f"+test={test}"]
    if window:
        command += [f"+vcd={work / (test + '.vcd')}", f"+start_ns={window[0]:.3f}", f"+stop_ns={window[1]:.3f}"]
    status, text, seconds = run(command, work / f"{name}.log", deadline - time.monotonic())
    if status != 0:
        raise PowerError(f"{test}: the simulation stopped with status {status}, see {work / (name + '.log')}")
    return text, seconds


def figure(text, name, test):
    match = re.search(rf"^FIGURE {name} (\S+)$", text, re.M)
    if not match:
        raise PowerError(f"{test}: the run printed no FIGURE {name}")
    return float(match.group(1))


def windows(texts):
    for test, text in texts.items():
        if "BENCH PASS" not in text.splitlines():
            mismatch = next((line for line in text.splitlines() if "mismatch" in line), "no BENCH PASS")
            raise PowerError(f"{test}: the bench fails on the netlist ({mismatch.strip()}), so its activity is "
                             f"not the design's")
    idle = (snap_up(figure(texts["idle"], "idle_start_ns", "idle")), snap_down(figure(texts["idle"], "idle_end_ns", "idle")))
    match = re.search(r"^IDLE_POWER first_stream_ns (\S+) last_row_ns (\S+)$", texts["workload"], re.M)
    if not match or float(match.group(1)) < 0 or float(match.group(2)) < 0:
        raise PowerError("workload: no candidate stream or no row was seen")
    workload = (snap_up(float(match.group(1))), snap_up(float(match.group(2))))
    for test, (start, stop) in (("workload", workload), ("idle", idle)):
        if stop - start < 100 * PERIOD_NS:
            raise PowerError(f"{test}: the window {start:.1f} to {stop:.1f} ns is shorter than 100 cycles")
    return {"workload": workload, "idle": idle}


def vcd_span(path):
    # first and last time stamp in ns
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    header = ""
    first = None
    with open(path, "rb") as stream:
        for raw in stream:
            line = raw.decode(errors="replace")
            if first is None and "$enddefinitions" not in header:
                if len(header) < 4096:
                    header += line
                if "$enddefinitions" in line:
                    header += line
                continue
            if line.startswith("#"):
                first = line
                break
        stream.seek(max(0, path.stat().st_size - 4096))
        tail = stream.read().decode(errors="replace")
    match = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", header)
    if not match or match.group(2) not in units:
        raise PowerError(f"{path} has no readable $timescale")
    if first is None or not re.match(r"#\d+\s*$", first):
        raise PowerError(f"{path} ends before its first time stamp")
    stamps = re.findall(r"^#(\d+)\s*$", tail, re.M)
    if not stamps:
        raise PowerError(f"{path} has no time stamp near its end")
    unit = int(match.group(1)) * units[match.group(2)]
    return int(first[1:]) * unit, int(stamps[-1]) * unit


def power(arguments, test, vcd, scope, work, deadline):
    reports = work / test
    if reports.exists():
        shutil.rmtree(reports)
    reports.mkdir(parents=True)
    blocks = []
    for module, folder in arguments.block:
        blocks += [module, str(Path(folder) / "layout/final.v"), str(Path(folder) / f"parasitics/{arguments.corner}.spef")]
    environment = dict(os.environ,
                       FLAT_CORNER=arguments.corner, FLAT_MODE="power", FLAT_REPORTS=str(reports), FLAT_TOP=arguments.top_module,
                       FLAT_LIBERTY=" ".join(str(path) for path in arguments.liberty),
                       FLAT_TOP_NETLIST=str(arguments.top / "layout/final.v"),
                       FLAT_TOP_SPEF=str(arguments.top / f"parasitics/{arguments.corner}.spef"),
                       FLAT_BLOCKS=" ".join(blocks), FLAT_SDC=str(arguments.sdc),
                       IDLE_VCD=str(vcd), IDLE_SCOPE=scope, IDLE_COVERAGE=str(arguments.coverage))
    log = reports / "sta.log"
    status, text, seconds = run([arguments.sta, "-no_splash", "-exit", str(SCRIPT)], log, deadline - time.monotonic(),
                                environment=environment)
    lines = text.splitlines()
    failures = [line for line in lines if re.match(r"(flat_timing|idle_power): FAIL", line)]
    if failures:
        raise PowerError(f"{test}: {failures[0].split('FAIL ', 1)[1]}")
    if status != 0 or "idle_power: done" not in lines:
        last = next((line for line in reversed(lines) if line.strip()), "no output")
        raise PowerError(f"{test}: {Path(arguments.sta).name} stopped with status {status}: {last}")
    figures = {}
    for line in (reports / "summary.tsv").read_text().splitlines():
        key, _, value = line.partition("\t")
        figures[key] = float(value)
    for key in ("pins", "annotated", "total_w", "macros_w", "macro_count"):
        if key not in figures:
            raise PowerError(f"{reports / 'summary.tsv'} has no {key}")
    figures["cells_w"] = figures["total_w"] - figures["macros_w"]
    figures["seconds"] = seconds
    return figures


def main():
    pdk = os.environ.get("PDK_ROOT", "")
    parser = argparse.ArgumentParser(description="standard-cell power of the flat netlist, all links idle against the workload")
    parser.add_argument("--top", type=Path, default=ROOT / "build/signoff/eg_finder",
                        help="sign-off output of the top, with layout/final.v and parasitics/CORNER.spef")
    parser.add_argument("--top-module", help="top module, by default the folder's name")
    parser.add_argument("--block", type=pair, action="append", help="MODULE=FOLDER, a block's sign-off output")
    parser.add_argument("--corner", default="tt_025C_1v80")
    parser.add_argument("--liberty", type=Path, action="append",
                        help="Liberty files, the standard cells first, by default sky130_fd_sc_hd and the SRAM")
    parser.add_argument("--sdc", type=Path, default=ROOT / "flow/eg_finder/func.sdc")
    parser.add_argument("--bench", type=Path, action="append",
                        help="bench sources, by default rtl/eg_pkg.sv and tb/eg_finder_tb.sv")
    parser.add_argument("--model", type=Path, action="append", help=f"macro models, by default tb/models/{SRAM}.v")
    parser.add_argument("--cells", type=Path, default=Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog",
                        help="folder of the sky130_fd_sc_hd Verilog models")
    parser.add_argument("--vcd", type=pair, action="append",
                        help="TEST=VCD, activity already simulated, for workload and idle; the simulation is skipped")
    parser.add_argument("--scope", default=SCOPE, help="the design's scope in the VCD")
    parser.add_argument("--work", type=Path, default=ROOT / "build/idle_power")
    parser.add_argument("--period", type=float, default=PERIOD_NS, help="clk period in ns, for the cycle count")
    parser.add_argument("--limit", type=float, default=0.15, help="idle standard-cell power over workload")
    parser.add_argument("--coverage", type=float, default=0.99, help="least share of pins annotated from the VCD")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for the whole run")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()

    started = time.monotonic()
    deadline = started + arguments.timeout
    arguments.top = arguments.top.resolve()
    arguments.top_module = arguments.top_module or arguments.top.name
    arguments.block = arguments.block or [("eg_tile", str(ROOT / "build/signoff/eg_tile"))]
    arguments.liberty = arguments.liberty or [Path(pdk) / f"sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{arguments.corner}.lib",
                                              ROOT / SRAM_LIBERTY]
    arguments.bench = arguments.bench or [ROOT / "rtl/eg_pkg.sv", ROOT / "tb/eg_finder_tb.sv"]
    arguments.model = arguments.model or [ROOT / f"tb/models/{SRAM}.v"]
    arguments.sdc = arguments.sdc.resolve()

    try:
        # inputs
        netlists = [arguments.top / "layout/final.v"] + [Path(folder) / "layout/final.v" for _, folder in arguments.block]
        parasitics = [arguments.top / f"parasitics/{arguments.corner}.spef"] + \
                     [Path(folder) / f"parasitics/{arguments.corner}.spef" for _, folder in arguments.block]
        inputs = netlists + parasitics + arguments.liberty + [arguments.sdc]
        if arguments.vcd:
            vcds = {test: Path(path).resolve() for test, path in arguments.vcd}
            if sorted(vcds) != sorted(TESTS):
                raise PowerError(f"--vcd needs exactly {' and '.join(TESTS)}")
            inputs += list(vcds.values())
        else:
            inputs += [arguments.cells / "primitives.v", arguments.cells / "sky130_fd_sc_hd.v", SEQUENTIAL_MODELS]
            inputs += arguments.model + arguments.bench
        for path in inputs:
            if not path.is_file():
                raise PowerError(f"{path} not found")
        for tool in [arguments.sta] + ([] if arguments.vcd else [arguments.verilator]):
            if shutil.which(tool) is None:
                raise PowerError(f"{tool} not found")
        arguments.work.mkdir(parents=True, exist_ok=True)
        work = arguments.work.resolve()

        # activity
        planned = {}
        if not arguments.vcd:
            wrapper = work / f"{BENCH_TOP}.sv"
            wrapper.write_text(WRAPPER)
            sources = cell_models(arguments.cells, work) + arguments.model + arguments.bench[:-1] + netlists + \
                arguments.bench[-1:] + [wrapper]
            binary = build(arguments, sources, work, deadline)
            with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
                texts = dict(zip(TESTS, pool.map(lambda test: simulate(binary, test, work, deadline)[0], TESTS)))
            planned = windows(texts)
            for test in TESTS:
                print(f"idle_power: {test} passes the bench on the netlist, window {planned[test][0]:.1f} "
                      f"to {planned[test][1]:.1f} ns")
            print(f"idle_power: workload FIGURE cycles_per_event {figure(texts['workload'], 'cycles_per_event', 'workload'):g}")
            with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
                list(pool.map(lambda test: simulate(binary, test, work, deadline, planned[test]), TESTS))
            vcds = {test: work / f"{test}.vcd" for test in TESTS}
        spans = {}
        for test, path in vcds.items():
            if not path.is_file():
                raise PowerError(f"{test}: the simulation wrote no {path}")
            spans[test] = vcd_span(path)
            if test in planned and any(abs(got - want) > 0.01 for got, want in zip(spans[test], planned[test])):
                raise PowerError(f"{test}: {path} spans {spans[test][0]:.1f} to {spans[test][1]:.1f} ns, "
                                 f"not the window {planned[test][0]:.1f} to {planned[test][1]:.1f} ns")
            if spans[test][1] <= spans[test][0]:
                raise PowerError(f"{test}: {path} spans no time")

        # power
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            futures = {test: pool.submit(power, arguments, test, vcds[test], arguments.scope, work, deadline)
                       for test in TESTS}
            results = {}
            errors = []
            for test, future in futures.items():
                try:
                    results[test] = future.result()
                except PowerError as error:
                    errors.append(str(error))
            if errors:
                raise PowerError("; ".join(errors))

        # figures
        header = ("run", "window ns", "cycles", "annotated pins", "total mW", "macros mW", "cells mW")
        rows = [header]
        for test in TESTS:
            figures = results[test]
            start, stop = spans[test]
            rows.append((test, f"{start:.1f} to {stop:.1f}", f"{(stop - start) / arguments.period:.0f}",
                         f"{figures['annotated']:.0f} of {figures['pins']:.0f}",
                         f"{figures['total_w'] * 1e3:.3f}", f"{figures['macros_w'] * 1e3:.3f}",
                         f"{figures['cells_w'] * 1e3:.3f}"))
        widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
        for row in rows:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if results["workload"]["cells_w"] <= 0:
            raise PowerError("the workload's standard-cell power is not positive")
        ratio = results["idle"]["cells_w"] / results["workload"]["cells_w"]
        verdict = "within" if ratio <= arguments.limit else "above"
        print(f"idle_power: standard-cell power idle {results['idle']['cells_w'] * 1e3:.3f} mW, "
              f"workload {results['workload']['cells_w'] * 1e3:.3f} mW, ratio {100 * ratio:.1f}%, "
              f"{verdict} the {100 * arguments.limit:.0f}% limit")
        (work / "summary.json").write_text(json.dumps({"spans_ns": spans, "results": results, "ratio": ratio}, indent=1))
        if ratio > arguments.limit:
            print(f"idle_power: MISSED, ratio {100 * ratio:.1f}% above the {100 * arguments.limit:.0f}% limit, "
                  f"in {time.monotonic() - started:.0f} s, reports in {work}")
            return 1
        print(f"idle_power: done in {time.monotonic() - started:.0f} s, reports in {work}")
        return 0

    except PowerError as error:
        print(f"idle_power: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
