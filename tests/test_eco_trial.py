import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]


def run_trial(patch, folder):
    environment = dict(os.environ, ECO_TRIAL_FOLDER=str(ROOT / "build" / folder))
    return subprocess.run(["bash", str(ROOT / "eco" / "trial_synth.sh"), str(patch)],
                          cwd=ROOT, env=environment, capture_output=True, text=True)


def test_ownership_rule_adds_no_flip_flop():
    result = run_trial(ROOT / "eco" / "ownership_rule.patch", "eco_trial")
    print(result.stdout, result.stderr)
    assert result.returncode == 0
    assert "of which 0 are new" in result.stdout


def test_patch_with_a_new_register_fails():
    result = run_trial(ROOT / "tests" / "cases" / "eco_adds_flop.patch", "eco_trial_bad")
    print(result.stdout, result.stderr)
    assert result.returncode == 1
    assert "eco trial: FAIL" in result.stdout
