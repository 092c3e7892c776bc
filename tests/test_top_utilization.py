import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
CELLS = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "sky130A/libs.ref/sky130_fd_sc_hd"

# A block macro of 40 x 40 um for the design below.
MACRO_LEF = """VERSION 5.8 ;
MACRO small_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 40 ;
END small_block
END LIBRARY
"""


def design(cells, taps, macro=True):
    """A core of 40 rows of 217 sites (99.82 x 108.8 um), a 40 um macro with a 5 um halo,
    and dfxtp_4 (23.7728 um2) and tap cells (1.2512 um2) placed over each other."""
    rows = [f"ROW row_{i} unithd 5060 {5440 + 2720 * i} N DO 217 BY 1 STEP 460 0 ;" for i in range(40)]
    components = []
    if macro:
        components.append("- u_macro small_block + PLACED ( 30000 30000 ) N + HALO 5000 5000 5000 5000 ;")
    components += [f"- u_flop_{i} sky130_fd_sc_hd__dfxtp_4 + PLACED ( 5060 5440 ) N ;" for i in range(cells)]
    components += [f"- u_tap_{i} sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5060 8160 ) N ;" for i in range(taps)]
    return "\n".join(["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN utilization ;",
                      "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 110000 120000 ) ;"] + rows
                     + [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS", "END DESIGN", ""])


def top_utilization(tmp_path, *extra, cells=100, taps=40, macro=True):
    (tmp_path / "macro.lef").write_text(MACRO_LEF)
    (tmp_path / "design.def").write_text(design(cells, taps, macro))
    command = ["openroad", "-python", "-exit", str(ROOT / "scripts/top_utilization.py"), str(tmp_path / "design.def"),
               "--lef", str(CELLS / "techlef/sky130_fd_sc_hd__nom.tlef"), "--lef", str(CELLS / "lef/sky130_fd_sc_hd.lef"),
               "--lef", str(tmp_path / "macro.lef")] + [str(item) for item in extra]
    result = subprocess.run(command, cwd=tmp_path, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result.returncode, [line for line in result.stdout.splitlines() if line.strip()]


def test_under_the_target_fails(tmp_path):
    # (100 x 23.7728 + 40 x 1.2512) / (10,860.416 - 2,500) um2 = 29.0%
    status, lines = top_utilization(tmp_path)
    assert status == 1
    assert "top utilization          29.0 %" in lines
    assert lines[-1] == "top_utilization: MISSED, 29.0% under the 44% target"


def test_at_the_target_passes(tmp_path):
    status, lines = top_utilization(tmp_path, "--target", "29")
    assert status == 0
    assert lines[-1] == "top_utilization: met, 29.0% against the 29% target"


def test_more_cells_meet_the_default_target(tmp_path):
    # (160 x 23.7728 + 40 x 1.2512) / 8,360.416 um2 = 46.1%
    status, lines = top_utilization(tmp_path, cells=160)
    assert status == 0
    assert lines[-1] == "top_utilization: met, 46.1% against the 44% target"


def test_design_without_macro_fails(tmp_path):
    status, _ = top_utilization(tmp_path, macro=False)
    assert status == 1
