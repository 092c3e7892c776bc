import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
CHECK = ROOT / "scripts" / "check_abstract.py"


def run(eco):
    return subprocess.run([sys.executable, str(CHECK), str(CASES / "check_abstract_frozen.lef"), str(CASES / eco)],
                          capture_output=True, text=True)


def test_equal_abstract_passes():
    result = run("check_abstract_frozen.lef")
    assert result.returncode == 0, result.stdout + result.stderr


def test_moved_pin_and_taller_outline_fail():
    result = run("check_abstract_moved_pin.lef")
    assert result.returncode == 1
    assert "pin list_valid differs" in result.stdout
    assert "SIZE" in result.stdout
    assert "row_valid" not in result.stdout
