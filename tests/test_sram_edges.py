# ----------------------------------------------------------------------
# test_sram_edges.py
# SRAM edge check on a one-bank case
# ----------------------------------------------------------------------
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
DESCRIPTION = CASES / "sram_edges_case.json"
NETLIST = CASES / "sram_edges_case.v"
CHAINS = CASES / "sram_edges_case_chains.txt"


def check(*arguments, environment=None):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "sram_edges_sim"),
                             *map(str, arguments)], cwd=ROOT, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True,
                            env={**os.environ, **(environment or {})})
    print(result.stdout)
    return result


def rtl_with(tmp_path, old, new):
    """The case's description, over a copy of the bank wrapper with one edit."""
    source = (ROOT / "rtl" / "bank_ram.sv").read_text()
    assert old in source
    wrapper = tmp_path / "bank_ram.sv"
    wrapper.write_text(source.replace(old, new))
    description = json.loads(DESCRIPTION.read_text())
    description["files"] = [str(wrapper), str(CASES / "sram_edges_case.sv")]
    path = tmp_path / "sram_edges_case.json"
    path.write_text(json.dumps(description))
    return path


# ----------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------
def test_rtl_passes(tmp_path):
    result = check("--work", tmp_path, "--design", DESCRIPTION)
    assert result.returncode == 0
    assert re.search(r"^u_bank0 +60 +20 +20 +0 +60 +12 +12 +0 +PASS$", result.stdout, re.M)
    assert "sram edges: PASS" in result.stdout


def test_rtl_fails_with_write_enable_tied_high(tmp_path):
    description = rtl_with(tmp_path, ".ENA  (write_enable)", ".ENA  (1'b1)")
    result = check("--work", tmp_path / "work", "--design", description, "--runs", "workload")
    assert result.returncode == 1
    assert "workload: u_bank0 wclk: 40 edges without wen_in" in result.stdout
    assert "workload: u_bank0 wclk: edges in all 60 cycles, wen_in in 20: " \
           "the clock is not gated" in result.stdout
    assert "sram edges: FAIL" in result.stdout


def test_rtl_fails_with_late_read_enable(tmp_path):
    description = rtl_with(tmp_path, ".ENA  (read_enable)", ".ENA  (read_enable_late)")
    wrapper = tmp_path / "bank_ram.sv"
    wrapper.write_text(wrapper.read_text().replace(
        "  logic gated_read_clk;\n",
        "  logic gated_read_clk;\n  logic read_enable_late;\n\n"
        "  always_ff @(posedge read_clk) read_enable_late <= read_enable;\n"))
    result = check("--work", tmp_path / "work", "--design", description, "--runs", "workload")
    assert result.returncode == 1
    assert "workload: u_bank0 rclk: 12 edges without ren_in" in result.stdout
    assert "workload: u_bank0 rclk: 12 cycles with ren_in and no edge" in result.stdout


# ----------------------------------------------------------------------
# Netlist and chain shift
# ----------------------------------------------------------------------
def test_netlist_passes_with_shift(tmp_path):
    result = check("--work", tmp_path, "--bench", DESCRIPTION, "--chains", CHAINS, NETLIST)
    assert result.returncode == 0
    assert re.search(r"^run shift: PASS$", result.stdout, re.M)
    # Shifted data reaches the enables, so a shift writes and reads too
    found = re.search(r"^u_bank0 +(\d+) +(\d+) +(\d+) +0 +(\d+) .*PASS$",
                      result.stdout.split("run shift")[1], re.M)
    assert found and int(found.group(2)) > 0
    assert found.group(2) == found.group(3) == found.group(4)
    assert "sram edges: PASS" in result.stdout


def test_shift_fails_with_test_enable_on_scan_en(tmp_path):
    text = NETLIST.read_text()
    damaged = re.sub(r"(\\u_bank0\.u_wclk_gate\s*\(.*?\.SE\()1'b0\)", r"\g<1>scan_en)",
                     text, count=1, flags=re.S)
    assert damaged != text
    netlist = tmp_path / "test_enable.v"
    netlist.write_text(damaged)
    result = check("--work", tmp_path / "work", "--bench", DESCRIPTION, "--chains", CHAINS,
                   netlist)
    assert result.returncode == 1
    # The bench holds scan_en low, so only the shift shows it
    assert re.search(r"^run workload: PASS$", result.stdout, re.M)
    assert re.search(r"^shift: u_bank0 wclk: \d+ edges without wen_in$", result.stdout, re.M)
    assert re.search(r"^run shift: FAIL$", result.stdout, re.M)


# ----------------------------------------------------------------------
# Runs that can't be judged
# ----------------------------------------------------------------------
def test_fails_when_the_simulator_fails(tmp_path):
    result = check("--work", tmp_path, "--design", DESCRIPTION, "--runs", "workload",
                   environment={"SIMULATOR": "false {filelist} {top}"})
    assert result.returncode == 1
    assert "workload: simulator exit 1" in result.stdout
    assert "workload: no SRAM probed" in result.stdout
    assert "sram edges: FAIL" in result.stdout


def test_fails_without_netlist(tmp_path):
    result = check("--work", tmp_path, "--bench", DESCRIPTION, tmp_path / "missing.v")
    assert result.returncode != 0
    assert "error: no file" in result.stdout
