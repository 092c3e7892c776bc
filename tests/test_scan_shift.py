import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SRAM_MODEL = ROOT / "tb" / "models" / "sky130_sram_1kbyte_1rw1r_32x256_8.v"


def scan_shift(*arguments):
    command = [sys.executable, str(ROOT / "scripts" / "scan_shift.py")] + [str(argument) for argument in arguments]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout.splitlines()


def test_tile_chains_pass():
    status, lines = scan_shift(CASES / "scan_tile.v")
    assert status == 0
    assert lines == [
        "scan_shift: chain 0, 3 flip-flops, pass",
        "scan_shift: chain 1, 4 flip-flops, pass",
        lines[-1],
    ]
    assert lines[-1].startswith("scan_shift: PASS, scan_tile, 2 chains, 7 of 7 scan flip-flops, 68 cycles at 40 ns")


def test_top_chains_pass_through_tiles():
    status, lines = scan_shift(CASES / "scan_top.v", CASES / "scan_tile.v", "--model", SRAM_MODEL)
    assert status == 0
    assert lines[:6] == [
        "scan_shift: chain 0, 3 flip-flops in u_tile0, pass",
        "scan_shift: chain 1, 4 flip-flops in u_tile0, pass",
        "scan_shift: chain 2, 3 flip-flops in u_tile1, pass",
        "scan_shift: chain 3, 4 flip-flops in u_tile1, pass",
        "scan_shift: chain 4, 3 flip-flops, pass",
        "scan_shift: chain 5, 3 flip-flops, pass",
    ]
    assert lines[-1].startswith("scan_shift: PASS, scan_top, 6 chains, 20 of 20 scan flip-flops")


def test_inverted_link_fails():
    status, lines = scan_shift(CASES / "scan_tile_inverted.v")
    assert status == 1
    assert lines[1] == ("scan_shift: chain 1, 4 flip-flops, FAIL, 1 inversion on the links, "
                        "scan_out is the pattern of scan_in[1] inverted, delayed by 4 cycles")
    assert lines[-1].startswith("scan_shift: FAIL")


def test_scan_enable_tied_low_fails_in_simulation():
    status, lines = scan_shift(CASES / "scan_tile_enable_low.v")
    assert status == 1
    assert lines[0] == "scan_shift: chain 0, 3 flip-flops, FAIL, scan_out shows no delayed copy of any scan_in pattern"
    assert lines[1] == "scan_shift: chain 1, 4 flip-flops, pass"


def test_swapped_scan_outputs_fail():
    status, lines = scan_shift(CASES / "scan_tile_swapped.v")
    assert status == 1
    assert lines[0] == ("scan_shift: chain 0, length unknown, FAIL, the chain starts at port scan_in[1], not scan_in[0], "
                        "scan_out is the pattern of scan_in[1], delayed by 4 cycles")
    assert lines[1].startswith("scan_shift: chain 1, length unknown, FAIL")


def test_flip_flop_off_every_chain_fails():
    status, lines = scan_shift(CASES / "scan_tile_unchained.v")
    assert status == 1
    assert "scan_shift: 1 scan flip-flop on no chain, FAIL, first u_spare/q_reg" in lines


def test_unparsed_netlist_fails():
    status, lines = scan_shift(CASES / "scan_unparsed.v")
    assert status == 1
    assert len(lines) == 1
    assert lines[0].startswith("scan_shift: FAIL, ")
    assert lines[0].endswith("scan_unparsed.v:12: instance input1 has positional connections, which are not read")


def test_missing_netlist_fails():
    status, lines = scan_shift(CASES / "scan_tile.v", CASES / "scan_absent.v")
    assert status == 1
    assert lines[-1].endswith("scan_absent.v not found")


def test_missing_macro_model_fails():
    status, lines = scan_shift(CASES / "scan_top.v", CASES / "scan_tile.v")
    assert status == 1
    assert "no netlist or model for sky130_sram_1kbyte_1rw1r_32x256_8" in lines[-1]


def test_simulator_error_fails():
    status, lines = scan_shift(CASES / "scan_top.v", CASES / "scan_tile.v", "--model", CASES / "scan_sram_broken.v")
    assert status == 1
    assert lines[-1].startswith("scan_shift: FAIL, iverilog failed")
    assert "scan_sram_broken.v:30: error" in lines[-1]


def test_time_out_fails():
    status, lines = scan_shift(CASES / "scan_tile.v", "--timeout", "0.01")
    assert status == 1
    assert "time-out" in lines[-1] or "timed out" in lines[-1]
