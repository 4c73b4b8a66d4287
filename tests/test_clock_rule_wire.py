# ----------------------------------------------------------------------
# test_clock_rule_wire.py
# Ruled and tapered wire of the clock rule on a small DEF
# ----------------------------------------------------------------------
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "clock_rule_wire.py"
CASES = ROOT / "tests" / "cases"


def run(*words):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, words)], capture_output=True, text=True)


def test_ruled_and_tapered_by_layer():
    result = run(CASES / "clock_rule_wire.def")
    assert result.returncode == 0, result.stdout
    lines = result.stdout.splitlines()
    assert lines[0] == "2 nets carry rule clock_double"
    assert lines[2].split() == ["M2", "5.5", "0.0"]
    assert lines[3].split() == ["M3", "0.0", "2.0"]
    assert lines[4].split() == ["all", "5.5", "2.0"]


def test_diagonal_segment_fails():
    result = run(CASES / "clock_rule_wire_bad.def")
    assert result.returncode == 1
    assert "FAIL clock_rule_wire: net clk_b: diagonal segment" in result.stdout


def test_unknown_rule_fails():
    result = run(CASES / "clock_rule_wire.def", "--rule", "clock_triple")
    assert result.returncode == 1
    assert "rule clock_triple is not declared" in result.stdout
