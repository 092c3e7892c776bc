import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent"))
CELLS = PDK / "sky130A/libs.ref/sky130_fd_sc_hd"

sys.path.insert(0, str(ROOT / "scripts"))

from idle_power import cell_models  # noqa: E402


@pytest.fixture(scope="module")
def vcds(tmp_path_factory):
    work = tmp_path_factory.mktemp("idle_bench")
    sources = [CASES / "idle_bench.v", CASES / "flat_top/layout/final.v", CASES / "flat_block/layout/final.v",
               CELLS / "verilog/primitives.v", CELLS / "verilog/sky130_fd_sc_hd.v"]
    subprocess.run(["iverilog", "-g2005", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "idle_bench", "-o", "bench.vvp"]
                   + [str(path) for path in sources], cwd=work, check=True, timeout=300)
    found = {}
    for test, plusargs in (("workload", ["+busy"]), ("idle", [])):
        subprocess.run(["vvp", "-n", "bench.vvp"] + plusargs, cwd=work, check=True, timeout=300, capture_output=True)
        found[test] = work / f"{test}.vcd"
        (work / "idle_bench.vcd").rename(found[test])
    return found


def idle_power(tmp_path, vcds, *extra, block=CASES / "flat_block", scope="idle_bench/dut"):
    command = [sys.executable, str(ROOT / "scripts" / "idle_power.py"), "--top", str(CASES / "flat_top"),
               "--block", f"flat_block={block}", "--liberty", str(CELLS / "lib/sky130_fd_sc_hd__tt_025C_1v80.lib"),
               "--sdc", str(CASES / "flat_func.sdc"), "--period", "5", "--scope", scope, "--work", str(tmp_path / "work")]
    command += [f"--vcd={test}={path}" for test, path in vcds.items()] + [str(item) for item in extra]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout.splitlines()


def test_idle_against_workload(tmp_path, vcds):
    status, lines = idle_power(tmp_path, vcds)
    # the fixture idles at 70.7% of its workload, above the limit, so the run fails after its figures
    assert status == 1
    assert lines[0].split() == ["run", "window", "ns", "cycles", "annotated", "pins", "total", "mW", "macros", "mW",
                                "cells", "mW"]
    assert lines[1].split()[:8] == ["workload", "0.0", "to", "500.0", "100", "56", "of", "56"]
    assert lines[2].split()[:8] == ["idle", "0.0", "to", "500.0", "100", "56", "of", "56"]
    assert lines[3].startswith("idle_power: standard-cell power idle 0.102 mW, workload 0.144 mW, ratio 70.7%, ")
    assert lines[3].endswith("above the 15% limit")
    assert lines[-1].startswith("idle_power: MISSED, ratio 70.7% above the 15% limit")


def test_ratio_within_limit_passes(tmp_path, vcds):
    status, lines = idle_power(tmp_path, vcds, "--limit", "0.75")
    assert status == 0
    assert lines[3].endswith("within the 75% limit")
    assert lines[-1].startswith("idle_power: done")


def test_truncated_vcd_fails(tmp_path, vcds):
    status, lines = idle_power(tmp_path, dict(vcds, workload=CASES / "idle_truncated.vcd"))
    assert status == 1
    assert lines == [f"idle_power: FAIL, {CASES / 'idle_truncated.vcd'} ends before its first time stamp"]


def test_wrong_scope_fails_on_coverage(tmp_path, vcds):
    status, lines = idle_power(tmp_path, vcds, scope="idle_bench/other")
    assert status == 1
    assert lines[-1].startswith("idle_power: FAIL, workload: power tt_025C_1v80, only 0.0% of the pins are annotated "
                                "from the VCD, 99.0% needed")


def test_missing_corner_fails(tmp_path, vcds):
    block = tmp_path / "flat_block"
    shutil.copytree(CASES / "flat_block", block)
    (block / "parasitics/tt_025C_1v80.spef").unlink()
    status, lines = idle_power(tmp_path, vcds, block=block)
    assert status == 1
    assert lines == [f"idle_power: FAIL, {block}/parasitics/tt_025C_1v80.spef not found"]


def test_missing_bench_fails_before_simulation(tmp_path):
    status, lines = idle_power(tmp_path, {}, "--bench", CASES / "idle_absent_bench.sv")
    assert status == 1
    assert lines == [f"idle_power: FAIL, {CASES / 'idle_absent_bench.sv'} not found"]


def register_chain(tmp_path, models, unit_delay):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               f"-DUNIT_DELAY={unit_delay}", "--top-module", "register_chain_bench", "--Mdir", str(tmp_path / "obj"),
               "-j", "3"] + [str(path) for path in models] + [str(CASES / "register_chain_bench.sv")]
    subprocess.run(command, cwd=tmp_path, check=True, timeout=600, capture_output=True)
    result = subprocess.run([str(tmp_path / "obj/Vregister_chain_bench")], cwd=tmp_path, capture_output=True,
                            text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result.stdout.splitlines()


def test_cell_models_take_one_stage_per_edge(tmp_path):
    lines = register_chain(tmp_path, cell_models(CELLS / "verilog", tmp_path), "")
    assert "CHAIN PASS" in lines


def test_pdk_udps_race_under_verilator(tmp_path):
    # the reason for the replacement models, the same chain with the PDK's own primitives
    lines = register_chain(tmp_path, [CELLS / "verilog/primitives.v", CELLS / "verilog/sky130_fd_sc_hd.v"], "#1")
    assert "CHAIN FAIL" in lines
