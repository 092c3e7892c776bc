#!/usr/bin/env python3
import pathlib
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "check_floorplan_bad"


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


if __name__ == "__main__":
    unittest.main()
