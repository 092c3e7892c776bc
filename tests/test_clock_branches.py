import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "clock_branches"
LEF_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd" / "lef"


def clock_branches(design=CASES / "gated.def", sdc=CASES / "gated.sdc", branch="outputs=sky130_fd_sc_hd__dfxbp_1/CLK"):
    command = [sys.executable, str(ROOT / "scripts" / "clock_branches.py"), str(design),
               "--lef", str(LEF_DIR / "sky130_fd_sc_hd.tlef"), "--lef", str(LEF_DIR / "sky130_fd_sc_hd_merged.lef"),
               "--sdc", str(sdc), "--branch", branch]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout.splitlines()


def rows(lines, label):
    return [line[len(label):].split() for line in lines if line.startswith(label + " ")]


def test_branches_of_a_gated_design():
    status, lines = clock_branches()
    assert status == 0
    assert lines[-1] == "clock_branches: done"
    assert [row[:3] for row in rows(lines, "outputs")] == [["clk", "1", "slow"], ["clk", "1", "fast"]]
    assert [row[:3] for row in rows(lines, "port registers")] == [["clk", "2", "slow"], ["clk", "2", "fast"]]
    assert [row[:3] for row in rows(lines, "gated clock_gate")] == [["clk", "1", "slow"], ["clk", "1", "fast"]]
    assert [row[:3] for row in rows(lines, "clock gate clock pins")] == [["clk", "1", "slow"], ["clk", "1", "fast"]]
    assert [row[:3] for row in rows(lines, "all registers")] == [["clk", "4", "slow"], ["clk", "4", "fast"]]
    slow, fast = rows(lines, "port registers")
    # skew is max less min, and the fast corner is the earlier one
    assert abs(float(slow[6]) - (float(slow[5]) - float(slow[3]))) < 0.002
    assert float(fast[4]) < float(slow[4])
    assert "clock_branches: slow, 1 clock buffers and inverters, 0 of them delay buffers, 1 clock gates" in lines


def test_missing_database_fails():
    status, lines = clock_branches(design=CASES / "absent.odb")
    assert status == 1
    assert lines[-1] == f"clock_branches: FAIL, {CASES / 'absent.odb'} not found"


def test_constraints_without_a_clock_fail():
    status, lines = clock_branches(sdc=CASES / "gated_no_clock.sdc")
    assert status == 1
    assert lines[-1].startswith("clock_branches: FAIL, ")
    assert lines[-1].endswith("gated_no_clock.sdc creates no clock")


def test_branch_that_matches_nothing_fails():
    status, lines = clock_branches(branch="tile clock ports=eg_tile/clk")
    assert status == 1
    assert lines[-1] == "clock_branches: FAIL, branch tile clock ports matches no clocked sink"
