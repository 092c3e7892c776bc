import hashlib
import importlib.util
import json
import os
import pathlib
import subprocess
import sys
import tomllib
import types

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)

spec = importlib.util.spec_from_file_location("handoff", ROOT / "scripts" / "handoff.py")
handoff = importlib.util.module_from_spec(spec)
spec.loader.exec_module(handoff)


def check_views(*arguments):
    command = [PYTHON, str(ROOT / "scripts" / "check_views.py")] + [str(argument) for argument in arguments]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout.strip().splitlines()[-1]


# block drawn as the abstract case describes it, with pin shapes named by property and label
def block_gds(path, label_out=True, name_out=True, extra_shape=False, shift=0):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("block")
    cell.shapes(layout.layer(235, 4)).insert(db.Box(0, 0, 20000, 40000))
    cell.shapes(layout.layer(68, 20)).insert(db.Box(10000, 10000, 11000, 11000))
    if extra_shape:
        cell.shapes(layout.layer(68, 20)).insert(db.Box(12000, 10000, 13000, 11000))
    pins = [("data_in", 69, db.Box(9000 + shift, 0, 9140 + shift, 1000), True),
            ("data_out", 70, db.Box(19000, 20000, 20000, 20300), name_out),
            ("VDD", 71, db.Box(2000, 0, 3600, 40000), True)]
    for name, layer, box, named in pins:
        shape = cell.shapes(layout.layer(layer, 16)).insert(box)
        if named:
            shape.set_property(1, name)
        if named or label_out:
            cell.shapes(layout.layer(layer, 5)).insert(db.Text(name, db.Trans(box.center())))
    layout.write(str(path))
    return path


def top_gds(path, block):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(block))
    top = layout.create_cell("top")
    top.insert(db.CellInstArray(layout.cell("block").cell_index(), db.Trans(db.Point(50000, 0))))
    layout.write(str(path))
    return path


def test_abstract_matches_its_layout(tmp_path):
    status, line = check_views("abstract", CASES / "handoff_abstract.lef", block_gds(tmp_path / "block.gds"))
    assert status == 0
    assert line == "check_views: abstract handoff_abstract.lef matches block.gds: outline 20.0 x 40.0 um, 3 pins, 3 pin shapes"


@pytest.mark.parametrize("case, message", [
    ("size", "LEF SIZE 20.0 x 41.38 um, GDS boundary (0,0;20,40)"),
    ("moved", "pin data_in on met2: LEF and GDS shapes differ over (9,0;9.6,1)"),
    ("missing", "1 pins of the GDS are missing from the LEF: data_out"),
])
def test_abstract_that_differs_from_its_layout_fails(tmp_path, case, message):
    status, line = check_views("abstract", CASES / f"handoff_abstract_{case}.lef", block_gds(tmp_path / "block.gds"))
    assert status == 1
    assert line.startswith("check_views: FAIL, abstract ")
    assert message in line


def test_abstract_with_an_unread_statement_fails(tmp_path):
    status, line = check_views("abstract", CASES / "handoff_abstract_polygon.lef", block_gds(tmp_path / "block.gds"))
    assert status == 1
    assert "handoff_abstract_polygon.lef:17: unread statement 'POLYGON 9 0 9.14 0 9.14 1 9 1' in pin data_in" in line


def test_unnamed_pin_shape_fails(tmp_path):
    gds = block_gds(tmp_path / "block.gds", label_out=False, name_out=False)
    status, line = check_views("abstract", CASES / "handoff_abstract.lef", gds)
    assert status == 1
    assert "1 pin shapes on met3 carry no net name and no single label" in line
    assert "pin data_out: no GDS label on met3" in line


def test_block_inside_the_top_matches(tmp_path):
    block = block_gds(tmp_path / "block.gds")
    status, line = check_views("nested", top_gds(tmp_path / "top.gds", block), block, "--cell", "block")
    assert status == 0
    assert line == "check_views: cell block of top.gds equals block.gds: 8 layers, 0 placements"


def test_other_block_inside_the_top_fails(tmp_path):
    top = top_gds(tmp_path / "top.gds", block_gds(tmp_path / "old.gds"))
    block = block_gds(tmp_path / "block.gds", extra_shape=True)
    status, line = check_views("nested", top, block, "--cell", "block")
    assert status == 1
    assert line == "check_views: FAIL, cell block of top.gds is not block.gds: layer 68/20 differs over (12,10;13,11)"


def test_same_pins_in_both_designs(tmp_path):
    (tmp_path / "frozen" / "gds").mkdir(parents=True)
    (tmp_path / "eco" / "gds").mkdir(parents=True)
    frozen = block_gds(tmp_path / "frozen" / "gds" / "block.gds")
    eco = block_gds(tmp_path / "eco" / "gds" / "block.gds", extra_shape=True)
    status, line = check_views("pins", frozen, eco, "--cell", "block")
    assert status == 0
    assert line == "check_views: outline and pins of block equal in frozen/block.gds and eco/block.gds: 3 pin labels"


def test_moved_pin_in_the_eco_fails(tmp_path):
    (tmp_path / "frozen" / "gds").mkdir(parents=True)
    (tmp_path / "eco" / "gds").mkdir(parents=True)
    frozen = block_gds(tmp_path / "frozen" / "gds" / "block.gds")
    eco = block_gds(tmp_path / "eco" / "gds" / "block.gds", shift=460)
    status, line = check_views("pins", frozen, eco, "--cell", "block")
    assert status == 1
    assert line.startswith("check_views: FAIL, outline and pins of block differ between frozen/block.gds and eco/block.gds: ")
    assert "layer 69/16 differs over (9,0;9.6,1)" in line
    assert "labels on 69/5 differ: data_in" in line


def test_netlist_in_another_order_matches():
    status, line = check_views("netlist", CASES / "handoff_netlist_reordered.v", CASES / "handoff_netlist_signoff.v")
    assert status == 0
    assert line.endswith("module block, 6 instances, 4 nets, 4 ports")


@pytest.mark.parametrize("case, message", [
    ("no_diode", "1 instances of sign-off's netlist missing: ANTENNA_1"),
    ("swapped", "1 instances connected otherwise: _1_"),
    ("master", "1 instances of another cell: output2"),
])
def test_netlist_unlike_signoffs_fails(case, message):
    status, line = check_views("netlist", CASES / f"handoff_netlist_{case}.v", CASES / "handoff_netlist_signoff.v")
    assert status == 1
    assert line.endswith(message)


def test_changed_source_fails(tmp_path):
    source = tmp_path / "6_final.gds"
    source.write_text("layout")
    recorded = hashlib.sha256(b"layout").hexdigest()
    handoff.verify_sources({"build/6_final.gds": (source, recorded)})
    source.write_text("other layout")
    with pytest.raises(handoff.HandoffError, match="is not the build/6_final.gds that sign-off read"):
        handoff.verify_sources({"build/6_final.gds": (source, recorded)})


def test_sdc_loses_the_arrival_procedures():
    text = handoff.resolve_sdc((CASES / "flat_func.sdc").read_text(), {"clk": "u_core/stage[0]$_DFF_P_/CLK"})
    assert handoff.ARRIVAL not in text
    assert "set_propagated_clock [all_clocks]" in text.splitlines()[1]
    assert "set core [list -clock clk -reference_pin [get_pins {u_core/stage[0]$_DFF_P_/CLK}]]" in text


def test_sdc_that_still_needs_the_arrival_procedures_fails():
    with pytest.raises(handoff.HandoffError, match="still needs sign-off's clock arrival procedures.*mean_clock_arrival clk"):
        handoff.resolve_sdc((CASES / "handoff_mean_arrival.sdc").read_text(), {"clk": "u_core/stage[0]$_DFF_P_/CLK"})


def test_sdc_read_alone_must_time_as_the_source():
    handoff.same_slack([0.114, 0.216], [0.1142, 0.216], "eg_finder.func.sdc")
    with pytest.raises(handoff.HandoffError, match=r"eg_finder.func.sdc gives setup and hold slack \[0.25, 0.216\] ns"):
        handoff.same_slack([0.114, 0.216], [0.25, 0.216], "eg_finder.func.sdc")
    with pytest.raises(handoff.HandoffError, match="sdc_read.log: 1 warnings, first: Warning 1554"):
        handoff.quiet(["Warning 1554: set_input_delay port not found.", "handoff_sdc: slack 0.1 0.2"], "sdc_read.log")


def test_budget_table():
    path = CASES / "flat_block.toml"
    lines = handoff.budget_table(tomllib.loads(path.read_text()), path).splitlines()
    assert lines[0].split() == ["ports", "modes", "input", "min", "input", "max", "output", "min", "output", "max"]
    assert lines[1].split() == ["row_in", "func", "0.200", "2.000", "-", "-"]
    assert lines[-1] == "*: driven by sky130_fd_sc_hd__buf_4, loaded with 20 fF"


def test_reversed_budget_fails():
    path = CASES / "handoff_budgets_reversed.toml"
    with pytest.raises(handoff.HandoffError, match=r"budget \[7.0, 0.2\] of row_\* is not \[earliest, latest\]"):
        handoff.budget_table(tomllib.loads(path.read_text()), path)


def test_missing_inputs_fail(tmp_path):
    command = [sys.executable, str(ROOT / "scripts" / "handoff.py"), "--build", str(tmp_path / "build"),
               "--out", str(tmp_path / "handoff"), "--python", PYTHON]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    assert result.returncode == 1
    line = result.stdout.strip().splitlines()[-1]
    assert line.startswith("handoff: FAIL, frozen: ")
    assert f"{tmp_path}/build/signoff/eg_tile/report.json" in line
    assert f"{tmp_path}/build/flat_timing/excerpt.txt" in line
    assert not (tmp_path / "handoff").exists()


# a build folder with sign-off outputs of both levels, the ECO's tile report also naming its start
def fake_build(tmp_path):
    build = tmp_path / "build"
    results = "flow/results/sky130hd"
    sdc = "tests/cases/flat_func.sdc"

    def put(relative, text="x"):
        path = build / relative
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        return f"build/{relative}", hashlib.sha256(text.encode()).hexdigest()

    config = tmp_path / "config.toml"
    config.write_text(f'[[mode]]\nname = "func"\nsdc = ["{sdc}"]\n')
    sdc_input = (sdc, hashlib.sha256((ROOT / sdc).read_bytes()).hexdigest())
    tile = dict([put(f"{results}/eg_tile/eco/6_final.gds", "tile"), put(f"{results}/eg_tile/eco/6_final.odb", "eco"),
                 put(f"{results}/eg_tile/base/6_final.odb", "start"), sdc_input])
    top = dict([put(f"{results}/eg_finder/eco/6_final.gds"), put(f"{results}/eg_finder/eco/6_signoff.odb"), sdc_input,
                put(f"{results}/eg_tile/eco/6_final.gds", "tile")]
               + [put(f"{results}/eg_tile/eco/{name}") for name in handoff.TILE_VIEWS.values()])
    for name, inputs in (("eg_tile_eco", tile), ("eg_finder_eco", top)):
        put(f"signoff/{name}/report.json", json.dumps({"verdict": "PASS", "inputs": inputs}))
        for file in ("layout/final.odb", "layout/final.v", "layout/final.pg.v"):
            put(f"signoff/{name}/{file}")
        for corner in handoff.CORNERS:
            put(f"signoff/{name}/parasitics/{corner}.spef")
    put("flat_timing_eco/excerpt.txt", "flat_timing: setup and hold met in every session\n")
    for report in handoff.FLAT_REPORTS:
        put(f"flat_timing_eco/func_ss_100C_1v60/{report}")
    folders = {"tile": build / "signoff/eg_tile_eco", "top": build / "signoff/eg_finder_eco", "flat": build / "flat_timing_eco",
               "tile_config": config, "top_config": config}
    arguments = types.SimpleNamespace(build=build, out=tmp_path / "handoff", cells_slow=config, sram_liberty=config)
    return build, folders, handoff.Handoff(arguments)


def test_eco_database_is_the_one_beside_its_gds(tmp_path):
    build, folders, run = fake_build(tmp_path)
    found = run.gather("eco", folders)
    assert found["levels"]["eg_tile"]["odb"] == build / "flow/results/sky130hd/eg_tile/eco/6_final.odb"
    assert found["levels"]["eg_finder"]["odb"] == build / "flow/results/sky130hd/eg_finder/eco/6_signoff.odb"
    assert found["tile_views"]["lef"] == build / "flow/results/sky130hd/eg_tile/eco/eg_tile.lef"


def test_every_missing_input_is_named(tmp_path):
    build, folders, run = fake_build(tmp_path)
    (build / "signoff/eg_finder_eco/parasitics/tt_025C_1v80.spef").unlink()
    (build / "flow/results/sky130hd/eg_tile/eco/eg_tile_fast.lib").unlink()
    with pytest.raises(handoff.HandoffError) as error:
        run.gather("eco", folders)
    assert str(error.value).startswith("eco: 2 inputs missing: ")
    assert f"{build}/flow/results/sky130hd/eg_tile/eco/eg_tile_fast.lib" in str(error.value)
    assert f"{build}/signoff/eg_finder_eco/parasitics/tt_025C_1v80.spef" in str(error.value)


def test_top_signed_off_with_another_tile_fails(tmp_path):
    build, folders, run = fake_build(tmp_path)
    report = build / "signoff/eg_tile_eco/report.json"
    content = json.loads(report.read_text())
    content["inputs"]["build/flow/results/sky130hd/eg_tile/eco/6_final.gds"] = hashlib.sha256(b"other tile").hexdigest()
    report.write_text(json.dumps(content))
    (build / "flow/results/sky130hd/eg_tile/eco/6_final.gds").write_text("other tile")
    with pytest.raises(handoff.HandoffError, match="the tile GDS that .*eg_finder_eco read .* signed off in .*eg_tile_eco"):
        run.gather("eco", folders)
