# ----------------------------------------------------------------------
# test_handoff_readback.py
# The view read-back must reject bad views
# ----------------------------------------------------------------------
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "handoff_case"


@pytest.fixture
def case(tmp_path):
    folder = tmp_path / "case"
    shutil.copytree(CASE, folder)
    return folder


def read_back(folder, grade=1):
    if not os.environ.get("FLOW_HOME"):
        pytest.fail("FLOW_HOME is not set; run through the Makefile")
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "handoff_readback.py"),
         "--grade", str(grade), "--speed-grades", str(ROOT / "constraints" / "speed_grades.sdc"),
         "--figures", str(folder / "figures"), "--views", str(folder / "views"),
         "--kit", str(Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"),
         "--floorplan", str(folder / "floorplan.mk"), "--corners", "slow", "--modes", "func",
         "--sdc-modes", "func", "--tolerance-ps", "2"],
        capture_output=True, text=True)
    print(result.stdout)
    return result


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


def test_good_views_pass(case):
    result = read_back(case)
    assert result.returncode == 0
    assert "keep-out 48.000 38.000 60.000 50.000 closed on M1 to M7" in result.stdout
    assert re.search(r"outputs_out_clk\s+hold .*estimate", result.stdout)
    assert result.stdout.strip().endswith("PASS")


def test_model_off_the_block_fails(case):
    edit(case / "figures" / "slow_func.model.txt", "8.69", "5.69")
    result = read_back(case)
    assert result.returncode == 1
    assert "outputs_out_clk setup: model 5.69 ps, block 9.11 ps" in result.stdout


def test_model_of_another_corner_fails(case):
    edit(case / "views" / "euanthe_xbar_slow.lib", "nom_voltage : 0.63", "nom_voltage : 0.77")
    result = read_back(case)
    assert result.returncode == 1
    assert "euanthe_xbar_slow.lib: operating point" in result.stdout


def test_model_without_a_pin_fails(case):
    edit(case / "views" / "euanthe_xbar_slow.lib", 'pin("ring_in_valid")', 'pin("ring_in_ready")')
    result = read_back(case)
    assert result.returncode == 1
    assert "pins differ from the abstract's" in result.stdout


def test_unresolved_constraints_fail(case):
    with open(case / "views" / "euanthe_xbar_func.sdc", "a") as handle:
        handle.write("source /opt/signoff/sdc.tcl\n")
    result = read_back(case)
    assert result.returncode == 1
    assert "euanthe_xbar_func.sdc:13: not resolved (source)" in result.stdout


def test_open_keepout_fails(case):
    lef = case / "views" / "euanthe_xbar.lef"
    lines = lef.read_text().splitlines()
    at = lines.index("    LAYER M6 ;")
    lines[at + 1] = "     RECT  0 0 50 50 ;"
    lef.write_text("\n".join(lines) + "\n")
    result = read_back(case)
    assert result.returncode == 1
    assert "the keep-out (48.0, 38.0, 60.0, 50.0) is open on M6" in result.stdout


def test_pin_off_its_edge_fails(case):
    edit(case / "views" / "euanthe_xbar.lef", "59.916 20 60 20.024", "50 20 50.084 20.024")
    result = read_back(case)
    assert result.returncode == 1
    assert "pin out_data[0] at 50.0 20.0 is not on the east edge" in result.stdout


def test_missing_figures_fail(case):
    (case / "figures" / "slow_func.model.txt").unlink()
    result = read_back(case)
    assert result.returncode == 1
    assert "slow_func.model.txt is missing" in result.stdout


# ----------------------------------------------------------------------
# Speed grade 2
# ----------------------------------------------------------------------
def test_grade2_views_pass(case):
    result = read_back(case, grade=2)
    assert result.returncode == 0
    assert "Speed grade 2 (in_clk 625 ps, out_clk 600 ps)" in result.stdout
    assert re.search(r"outputs_out_clk\s+setup\s+1\s+19.16\s+-30.89\s+-31.31\s+-0.42", result.stdout)
    assert result.stdout.strip().endswith("at grade 2: PASS")


def test_grade2_without_its_constraints_fails(case):
    (case / "views" / "euanthe_xbar_grade2_func.sdc").unlink()
    result = read_back(case, grade=2)
    assert result.returncode == 1
    assert "euanthe_xbar_grade2_func.sdc is missing" in result.stdout


def test_grade2_constraints_of_grade1_fail(case):
    shutil.copy(case / "views" / "euanthe_xbar_func.sdc", case / "views" / "euanthe_xbar_grade2_func.sdc")
    result = read_back(case, grade=2)
    assert result.returncode == 1
    assert "euanthe_xbar_grade2_func.sdc: in_clk period 666 ps, the grade's is 625 ps" in result.stdout
    assert "euanthe_xbar_grade2_func.sdc: out_clk period 640 ps, the grade's is 600 ps" in result.stdout


def test_grade1_constraints_of_grade2_fail(case):
    shutil.copy(case / "views" / "euanthe_xbar_grade2_func.sdc", case / "views" / "euanthe_xbar_func.sdc")
    result = read_back(case)
    assert result.returncode == 1
    assert "euanthe_xbar_func.sdc: in_clk period 625 ps, the grade's is 666 ps" in result.stdout


def test_grade2_without_its_figures_fails(case):
    (case / "figures" / "grade2_slow_func.model.txt").unlink()
    result = read_back(case, grade=2)
    assert result.returncode == 1
    assert "grade2_slow_func.model.txt is missing" in result.stdout


def test_grade1_figures_filed_as_grade2_fail(case):
    for side in ("block", "model"):
        shutil.copy(case / "figures" / f"slow_func.{side}.txt", case / "figures" / f"grade2_slow_func.{side}.txt")
    result = read_back(case, grade=2)
    assert result.returncode == 1
    assert "grade2_slow_func.block.txt: timed with in_clk at 666 ps, the grade's is 625 ps" in result.stdout
    assert "grade2_slow_func.model.txt: timed with out_clk at 640 ps, the grade's is 600 ps" in result.stdout


def test_figures_without_periods_fail(case):
    edit(case / "figures" / "slow_func.model.txt", "clock out_clk 640.00\n", "")
    result = read_back(case)
    assert result.returncode == 1
    assert "slow_func.model.txt gives no period of out_clk" in result.stdout


def test_grade2_model_off_the_block_fails(case):
    edit(case / "figures" / "grade2_slow_func.model.txt", "-31.31", "-34.31")
    result = read_back(case, grade=2)
    assert result.returncode == 1
    assert "outputs_out_clk setup: model -34.31 ps, block -30.89 ps" in result.stdout


def test_unknown_grade_fails(case):
    result = read_back(case, grade=3)
    assert result.returncode == 1
    assert "speed_grades.sdc gives no periods for grade 3" in result.stdout
