import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
BUILD = pathlib.Path(os.environ.get("RESET_X_BUILD", ROOT / "build"))


def run_reset_x(folder, *options):
    command = ["bash", str(ROOT / "scripts" / "reset_x.sh"), "--out", str(BUILD / folder), *options]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)


def test_design_has_no_unknown_output():
    result = run_reset_x("reset_x")
    print(result.stdout, result.stderr)
    assert result.returncode == 0
    assert "reset_x: PASS" in result.stdout
    assert "unknown" not in result.stdout


def test_read_counter_without_reset_fails():
    patch = ROOT / "tests" / "cases" / "reset_x_unread_no_reset.patch"
    result = run_reset_x("reset_x_bad", "--patch", str(patch))
    print(result.stdout, result.stderr)
    assert result.returncode == 1
    assert "unknown cand_valid" in result.stdout
    assert "reset_x: FAIL" in result.stdout
