# ----------------------------------------------------------------------
# test_vt_share.py
# SLVT share script on small netlists
# ----------------------------------------------------------------------
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "vt_share.py"
CASES = ROOT / "tests" / "cases"


def run(*words):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, words)], capture_output=True, text=True)


def test_all_slvt_fails():
    result = run(CASES / "vt_all_slvt.v")
    assert result.returncode == 1
    assert "FAIL: SLVT 100.0% of 3 cells" in result.stdout


def test_mixed_passes_and_skips_macro():
    result = run(CASES / "vt_mixed.v")
    assert result.returncode == 0
    assert "PASS: SLVT 20.0% of 5 cells" in result.stdout


def test_lower_limit_fails_mixed():
    result = run(CASES / "vt_mixed.v", "--limit", "19")
    assert result.returncode == 1


# Tap and fill cells are left out, so two SLVT cells of three logic cells fail
def test_def_counts_logic_cells_only():
    result = run(CASES / "vt_placed.def")
    assert result.returncode == 1
    assert "FAIL: SLVT 66.7% of 3 cells" in result.stdout


def test_missing_cells_is_an_error(tmp_path):
    empty = tmp_path / "empty.v"
    empty.write_text("module empty;\nendmodule\n")
    assert run(empty).returncode == 2
