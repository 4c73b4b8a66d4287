# ----------------------------------------------------------------------
# test_check_floorplan.py
# The floorplan check must reject a bad layout
# ----------------------------------------------------------------------
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run_check(definition, settings, *extra):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--floorplan", str(definition), "--placed", str(definition),
         "--settings", str(settings), "--lef", str(CASES / "check_floorplan_cells.lef"),
         *extra],
        capture_output=True, text=True)


def test_bad_layout_fails():
    result = run_check(CASES / "check_floorplan_bad.def", CASES / "check_floorplan_bad.mk")
    print(result.stdout)
    assert result.returncode == 1
    for miss in ("stray lies in the keep-out",
                 "SRAM u_ram orientation W is not MY or R0",
                 "pin in_clk at 100.00 40.00 is on the wrong side",
                 "out_data pins out of slot order (1 of 2)",
                 "MAX_ROUTING_LAYER = M9 is outside M1..M7",
                 "1 SRAMs placed, 16 planned",
                 "chain 0 ends"):
        assert miss in result.stdout


def test_missing_input_fails():
    result = run_check(CASES / "no_such.def", CASES / "check_floorplan_bad.mk")
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_chains_file_sets_the_count():
    result = run_check(CASES / "check_floorplan_bad.def", CASES / "check_floorplan_bad.mk",
                       "--chains", str(CASES / "check_case_chains.txt"))
    print(result.stdout)
    assert result.returncode == 1
    assert "chain 0 ends" in result.stdout
    assert "chain 2 ends" in result.stdout
    assert "chain 3 ends" not in result.stdout
