import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def flat_timing(tmp_path, *extra, top=CASES / "flat_top", block=CASES / "flat_block", sdc=CASES / "flat_func.sdc",
                budgets=CASES / "flat_block.toml"):
    command = [sys.executable, str(ROOT / "scripts" / "flat_timing.py"), "--top", str(top),
               "--block", f"flat_block={block}", "--budgets", f"flat_block={budgets}",
               "--mode", f"func={sdc}", "--macro-liberty", "--out", str(tmp_path / "out")] + [str(item) for item in extra]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout.splitlines()


def block_copy(tmp_path, replace=None, remove=None):
    block = tmp_path / "flat_block"
    shutil.copytree(CASES / "flat_block", block)
    if replace:
        target, source = replace
        shutil.copy(source, block / target)
    if remove:
        (block / remove).unlink()
    return block


def test_two_blocks_time_flat(tmp_path):
    status, lines = flat_timing(tmp_path)
    # the slow corner misses hold, so the run fails after its reports
    assert status == 1
    assert lines[0].split() == ["mode", "corner", "setup", "WNS", "setup", "TNS", "setup", "worst",
                                "hold", "WNS", "hold", "TNS", "hold", "worst", "endpoints", "s"]
    assert [line.split()[:4] for line in lines[1:3]] == [["func", "ss_100C_1v60", "0.000", "0.000"],
                                                         ["func", "ff_n40C_1v95", "0.000", "0.000"]]
    crossings = [line.split()[:6] for line in lines if line.startswith("func") and "_to_" in line]
    assert ["func", "ss_100C_1v60", "block_to_block", "setup", "3.128", "2"] in crossings
    assert ["func", "ss_100C_1v60", "top_to_block", "hold", "1.210", "2"] in crossings
    assert ["func", "ss_100C_1v60", "block_to_top", "setup", "2.766", "1"] in crossings
    budgets = [line.split()[:8] for line in lines if " latest " in line or " earliest " in line]
    assert ["func", "ss_100C_1v60", "xchg_in", "input", "latest", "1.252", "<=", "2.500"] in budgets
    assert ["func", "ff_n40C_1v95", "row_in", "input", "earliest", "0.266", ">=", "0.200"] in budgets
    assert ["func", "ff_n40C_1v95", "list_out", "output", "earliest", "0.286", ">=", "0.200"] in budgets
    assert "flat_timing: missed, func ss_100C_1v60 hold WNS -0.053 ns, 1 failing endpoints" in lines
    assert "flat_timing: missed, func ff_n40C_1v95 hold WNS -0.038 ns, 1 failing endpoints" in lines
    assert lines[-1].startswith("flat_timing: MISSED, 2 misses in 2 sessions")
    assert (tmp_path / "out" / "excerpt.txt").is_file()


def test_met_constraints_pass(tmp_path):
    # flat_met.sdc: no hold uncertainty and data_in held 0.2 ns, so every check is met
    status, lines = flat_timing(tmp_path, sdc=CASES / "flat_met.sdc")
    assert status == 0
    assert "flat_timing: setup and hold met in every session" in lines
    assert not any(line.startswith("flat_timing: missed") for line in lines)
    assert lines[-1].startswith("flat_timing: done, 2 sessions met")


def test_negative_budget_margin_fails(tmp_path):
    # the met constraints against a row_in hold budget of 0.3 ns, above the 0.266 ns found
    status, lines = flat_timing(tmp_path, sdc=CASES / "flat_met.sdc", budgets=CASES / "flat_block_tight.toml")
    assert status == 1
    assert "flat_timing: missed, func ff_n40C_1v95 budget row_in input earliest margin -0.034 ns at u_block0" in lines
    assert lines[-1].startswith("flat_timing: MISSED, ")


def test_spef_for_another_instance_path_fails(tmp_path):
    block = block_copy(tmp_path, replace=("parasitics/ss_100C_1v60.spef", CASES / "flat_block_other_path.spef"))
    status, lines = flat_timing(tmp_path, block=block)
    assert status == 1
    assert lines[-1].startswith("flat_timing: FAIL, func ss_100C_1v60, ")
    assert "72 warnings in read_spef, first: Warning 1648: " in lines[-1]
    assert lines[-1].endswith("line 26, instance u_block0/clock_buffer:A not found.")


def test_net_without_parasitics_fails(tmp_path):
    block = block_copy(tmp_path, replace=("parasitics/ff_n40C_1v95.spef", CASES / "flat_block_missing_net.spef"))
    status, lines = flat_timing(tmp_path, block=block)
    assert status == 1
    assert lines[-1] == ("flat_timing: FAIL, func ff_n40C_1v95, 2 connected drivers have no parasitics, "
                         "first u_block0/xchg_reg/Q")


def test_spef_of_another_design_fails(tmp_path):
    block = block_copy(tmp_path, replace=("parasitics/ss_100C_1v60.spef", CASES / "flat_top/parasitics/ss_100C_1v60.spef"))
    status, lines = flat_timing(tmp_path, block=block)
    assert status == 1
    assert lines[-1].endswith("parasitics/ss_100C_1v60.spef is the extraction of flat_top, not flat_block (u_block0)")


def test_missing_corner_fails(tmp_path):
    block = block_copy(tmp_path, remove="parasitics/ff_n40C_1v95.spef")
    status, lines = flat_timing(tmp_path, block=block)
    assert status == 1
    assert lines == [f"flat_timing: FAIL, func ff_n40C_1v95: {block}/parasitics/ff_n40C_1v95.spef not found"]


def test_link_error_fails(tmp_path):
    block = block_copy(tmp_path, replace=("layout/final.v", CASES / "flat_block_renamed.v"))
    status, lines = flat_timing(tmp_path, block=block)
    assert status == 1
    assert lines[-1].startswith("flat_timing: FAIL, func ss_100C_1v60, link of flat_top: Warning 199: ")
    assert lines[-1].endswith("module flat_block not found for instance u_block0.")


def test_unconstrained_endpoint_fails(tmp_path):
    status, lines = flat_timing(tmp_path, sdc=CASES / "flat_unconstrained.sdc")
    assert status == 1
    assert lines[-1].startswith("flat_timing: FAIL, func ss_100C_1v60, 1 of 9 endpoints unconstrained, first data_out")


def test_time_out_fails(tmp_path):
    status, lines = flat_timing(tmp_path, "--timeout", "0.001", "--corner", "ss_100C_1v60")
    assert status == 1
    assert lines[-1].startswith("flat_timing: FAIL, func ss_100C_1v60: timed out after 0.001 s")


def test_crash_fails(tmp_path):
    tool = tmp_path / "crashing_sta"
    tool.write_text("#!/bin/sh\nkill -SEGV $$\n")
    tool.chmod(0o755)
    status, lines = flat_timing(tmp_path, "--sta", tool, "--corner", "ss_100C_1v60")
    assert status == 1
    assert lines[-1].startswith("flat_timing: FAIL, func ss_100C_1v60: crashing_sta crashed (SIGSEGV)")
