#!/usr/bin/env python3
import pathlib
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "check_floorplan_bad"
CASES = ROOT / "tests" / "cases"
CONFIGS = {"tile": ROOT / "flow" / "eg_tile" / "config.mk", "top": ROOT / "flow" / "eg_finder" / "config.mk"}


class BadTile(unittest.TestCase):
    def test_bad_tile_fails(self):
        result = subprocess.run(
            [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
             "--config", str(ROOT / "flow" / "eg_tile" / "config.mk"),
             "--db", str(CASE / "tile.def"),
             "--synth-report", str(CASE / "synth_stat.txt")],
            capture_output=True, text=True)
        print(result.stdout)
        self.assertEqual(result.returncode, 1)
        failed = result.stdout.splitlines()[-1]
        for item in ("aspect ratio", "utilization of synthesized area", "signal pin layers",
                     "supply pins", "pins on their sides", "facing exchange pins aligned", "scan chains"):
            self.assertIn(item, failed)


class ScanChains(unittest.TestCase):
    def check(self, case):
        level = case.split("_")[0]
        result = subprocess.run(
            [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
             "--config", str(CONFIGS[level]), "--db", str(CASES / f"floorplan_scan_{case}.json"), "--scan-only"],
            capture_output=True, text=True)
        print(result.stdout, result.stderr)
        last = result.stdout.splitlines()[-1] if result.stdout else ""
        failed = set(last.split("): ", 1)[1].split(", ")) if "FAIL" in last else set()
        return result.returncode, failed

    def test_good_tile_passes(self):
        self.assertEqual(self.check("tile_good"), (0, set()))

    def test_good_top_passes(self):
        self.assertEqual(self.check("top_good"), (0, set()))

    def test_broken_chain_fails(self):
        self.assertEqual(self.check("tile_broken"), (1, {"scan chains", "scan flip-flops on chains"}))

    def test_flop_off_chain_fails(self):
        self.assertEqual(self.check("tile_off_chain"), (1, {"scan flip-flops on chains"}))

    def test_inverted_scan_enable_fails(self):
        self.assertEqual(self.check("tile_enable"), (1, {"scan enables from scan_en"}))

    def test_chain_on_two_clocks_fails(self):
        self.assertEqual(self.check("top_two_clocks"), (1, {"scan chains in their clock domain"}))

    def test_chain_ending_on_first_sync_stage_fails(self):
        self.assertEqual(self.check("top_synchronizer"), (1, {"scan outputs from synchronizers"}))

    def test_tile_chains_out_of_order_fail(self):
        self.assertEqual(self.check("top_tile_order"), (1, {"scan chains through tiles"}))


if __name__ == "__main__":
    unittest.main()
