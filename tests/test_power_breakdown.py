# ----------------------------------------------------------------------
# test_power_breakdown.py
# Power breakdown on a small run folder
# ----------------------------------------------------------------------
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "power_breakdown.py"
CASE = ROOT / "tests" / "cases" / "power_case"
BAD = CASE / "bad"


def run(folder):
    return subprocess.run(
        [sys.executable, str(SCRIPT), str(folder), "--liberty", str(CASE / "macro.lib"),
         "--limits", str(CASE / "limits.toml")],
        capture_output=True, text=True)


def section(text, title):
    lines = text.splitlines()
    start = next(index for index, line in enumerate(lines) if line.startswith(title))
    body = []
    for line in lines[start + 3:]:
        if not line.strip():
            break
        body.append(line)
    return body


def row(lines, label):
    found = [line for line in lines if line.startswith(label + "  ")]
    assert len(found) == 1, f"no single row {label}"
    return found[0][len(label):].split()


@pytest.fixture
def folder(tmp_path):
    copy = tmp_path / "run"
    shutil.copytree(CASE, copy, ignore=shutil.ignore_patterns("bad"))
    return copy


# Good case

@pytest.fixture(scope="module")
def good():
    result = run(CASE)
    assert result.returncode == 0, result.stderr
    return result.stdout


def test_instances_add_up(good):
    assert "ok       instances and fixed macro power: 19.0160 against 19.0160 mW" in good
    assert "power_breakdown: PASS" in good


def test_classes(good):
    lines = section(good, "Instances by class")
    assert row(lines, "SRAM macros") == ["2", "8.000", "0.200", "0.200", "8.400"]
    assert row(lines, "clock tree buffers") == ["5", "1.310", "0.800", "0.001", "2.111"]
    assert row(lines, "repair buffers") == ["2", "0.203", "0.270", "0.030", "0.503"]
    assert row(lines, "fill, tap and end cells") == ["4", "0.000", "0.000", "0.000", "0.000"]
    assert row(lines, "all instances") == ["37", "11.865", "1.885", "0.266", "14.016"]


def test_units(good):
    lines = section(good, "Instances by unit")
    assert row(lines, "ingress crossbar") == ["2", "0.800", "1", "0.005", "0.805"]
    assert row(lines, "frame scheduler") == ["2", "0.600", "2", "0.068", "0.668"]
    assert row(lines, "egress crossbar") == ["1", "0.300", "3", "0.527", "0.827"]
    assert row(lines, "bank pairs") == ["3", "8.600", "4", "0.800", "9.400"]
    assert row(lines, "clock controllers") == ["1", "0.030", "2", "0.140", "0.170"]
    assert row(lines, "several units") == ["0", "0.000", "4", "2.060", "2.060"]
    assert row(lines, "no load") == ["0", "0.000", "1", "0.003", "0.003"]
    assert row(lines, "all instances") == ["13", "10.380", "24", "3.636", "14.016"]
    lines = section(good, "Cells outside the units")
    assert row(lines, "egress crossbar") == ["0.000", "0.000", "0.000", "0.007", "0.500", "0.000",
                                             "0.020", "0.000", "0.527"]
    assert row(lines, "clock controllers")[0:2] == ["0.040", "0.100"]


def test_sram_clock_pins(good):
    lines = section(good, "SRAM clock pins")
    assert row(lines, "g_bank[0] bank 0") == ["2000", "2000", "2.000", "2.000", "250", "300",
                                              "250", "300", "+50", "1.100", "4.200"]
    assert row(lines, "g_bank[0] bank 1") == ["2000", "2000", "2.000", "2.000", "200", "200",
                                              "200", "150", "+0", "0.800", "4.200"]
    assert "1900 edges, 1.900 mW against 8.000 mW free-running" in good
    assert "Saving 6.100 mW, block 12.916 mW" in good
    assert "exceed writes: 50, 0.100 mW" in good
    lines = section(good, "Reads of each bank pair against the words delivered")
    assert row(lines, "converter 0") == ["1600", "400", "500", "+100"]
    assert "Reads beyond the words delivered: 100, at most 0.200 mW with gated rclk" in good


def test_clock_tree(good):
    lines = section(good, "Clock tree cells")
    assert row(lines, "clock muxes of the controllers") == ["1", "0.040", "0.000", "0.000", "0.040"]
    assert row(lines, "tree from mux of u_in_clock") == ["1", "0.600", "0.400", "0.000", "1.000"]
    assert row(lines, "tree from u_ring.u_in_maps.g_map[*].u_gate.u_icg")[-1] == "0.001"
    assert row(lines, "SRAM wclk buffers") == ["2", "0.200", "0.200", "0.000", "0.400"]
    assert row(lines, "all clock cells") == ["12", "1.800", "1.200", "0.001", "3.001"]
    lines = section(good, "Registers and clock cells by unit")
    assert row(lines, "map banks") == ["1", "0.010", "2", "0.021", "0.031"]
    assert row(lines, "all units") == ["9", "1.930", "12", "3.001", "4.931"]


def test_hold_and_leakage(good):
    assert row(section(good, "Hold buffers"), "all hold buffers") == ["2", "0.012"]
    lines = section(good, "Hold buffers by the register and SRAM pins")
    assert row(lines, "scan inputs") == ["1", "0.007"]
    assert row(lines, "other inputs") == ["1", "0.005"]
    lines = section(good, "Leakage by threshold")
    assert row(lines, "R") == ["17", "3", "0.005", "1.9"]
    assert row(lines, "L") == ["3", "0", "0.010", "3.8"]
    assert row(lines, "SL") == ["11", "1", "0.051", "19.2"]
    assert row(lines, "macro") == ["2", "0", "0.200", "75.2"]


# Bad inputs

def test_unparsed_instance_line_fails(folder):
    shutil.copy(BAD / "instances_unparsed.tsv", folder / "power" / "instances.tsv")
    result = run(folder)
    assert result.returncode == 1
    assert "instances.tsv:28: 5 fields, 6 expected" in result.stderr


def test_unknown_instance_fails(folder):
    shutil.copy(BAD / "instances_unknown.tsv", folder / "power" / "instances.tsv")
    result = run(folder)
    assert result.returncode == 1
    assert "unclassified instance spare_buffer_1" in result.stderr


def test_unknown_unit_fails(folder):
    shutil.copy(BAD / "instances_unknown_unit.tsv", folder / "power" / "instances.tsv")
    result = run(folder)
    assert result.returncode == 1
    assert "u_dsp.out_data[0]$_DFF_P_ (SDFHx1_ASAP7_75t_R) lies in no known unit" in result.stderr


def test_missing_column_fails(folder):
    shutil.copy(BAD / "instances_no_leakage.tsv", folder / "power" / "instances.tsv")
    result = run(folder)
    assert result.returncode == 1
    assert "no column leakage_w" in result.stderr


@pytest.mark.parametrize("name", ["report.json", "power/instances.tsv", "activity/activity.tcl",
                                  "activity/run.log", "layout/final.v"])
def test_missing_file_fails(folder, name):
    (folder / name).unlink()
    result = run(folder)
    assert result.returncode == 1
    assert f"missing file {folder / name}" in result.stderr


def test_missing_liberty_fails(folder):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), str(folder), "--liberty", str(folder / "none.lib"),
         "--limits", str(CASE / "limits.toml")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "missing file" in result.stderr


def test_missing_macro_pin_fails(folder):
    shutil.copy(BAD / "activity_no_wclk.tcl", folder / "activity" / "activity.tcl")
    result = run(folder)
    assert result.returncode == 1
    assert "no activity for macro pin g_bank[0].u_bank.u_bank1.u_ram.wclk" in result.stderr


def test_unparsed_activity_line_fails(folder):
    shutil.copy(BAD / "activity_unparsed.tcl", folder / "activity" / "activity.tcl")
    result = run(folder)
    assert result.returncode == 1
    assert "activity.tcl:12: unparsed line" in result.stderr


def test_sum_mismatch_fails(folder):
    shutil.copy(BAD / "report_mismatch.json", folder / "report.json")
    result = run(folder)
    assert result.returncode == 1
    assert "MISMATCH instances and fixed macro power: 19.0160 against 19.1160 mW" in result.stdout
    assert "power_breakdown: FAIL" in result.stdout


def test_instance_missing_from_netlist_fails(folder):
    netlist = folder / "layout" / "final.v"
    text = netlist.read_text()
    netlist.write_text(text.replace(" BUFx2_ASAP7_75t_L load_slew7 (.A(net16),\n    .Y(net21));\n", ""))
    result = run(folder)
    assert result.returncode == 1
    assert "1 instances not in the netlist" in result.stderr


def test_master_differing_from_netlist_fails(folder):
    table = folder / "power" / "instances.tsv"
    table.write_text(table.read_text().replace("hold1\tHB1xp67_ASAP7_75t_R", "hold1\tHB2xp67_ASAP7_75t_R"))
    result = run(folder)
    assert result.returncode == 1
    assert "hold1 is a HB2xp67_ASAP7_75t_R in the table and a HB1xp67_ASAP7_75t_R in the netlist" in result.stderr


def test_run_log_without_deliveries_fails(folder):
    (folder / "activity" / "run.log").write_text("BENCH PASS\n")
    result = run(folder)
    assert result.returncode == 1
    assert "no line 'converter N: M delivered'" in result.stderr
