import os
import pathlib
import subprocess
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "tile_channels"
TECH = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd" / "lef" / "sky130_fd_sc_hd.tlef"


def check(layout):
    script = f"""
read_lef {TECH}
read_lef {CASES / 'eg_tile.lef'}
read_def {CASES / layout}
source {ROOT / 'flow' / 'eg_finder' / 'tile_channels.tcl'}
check_tile_channels [ord::get_db_block] 40.0
puts "tile channels: pass"
"""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as stream:
        stream.write(script)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", stream.name],
                            capture_output=True, text=True, timeout=120)
    os.unlink(stream.name)
    print(result.stdout, result.stderr)
    return result


def test_tiles_stepped_by_whole_sites_pass():
    result = check("stepped.def")
    assert "tile channels: pass" in result.stdout
    assert result.stdout.count("39.775 um") == 3


def test_tiles_rounded_one_by_one_fail():
    result = check("wide.def")
    assert "tile channels: pass" not in result.stdout
    assert "FLW-0952" in result.stdout + result.stderr
    assert "40.235 um wide" in result.stdout + result.stderr
