# ----------------------------------------------------------------------
# test_checks.py
# Each own check passes a good case and fails a bad one
# ----------------------------------------------------------------------
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
RTL = [ROOT / "rtl" / name for name in
       ("sync_cell.sv", "reset_sync.sv", "clock_gate.sv", "clock_mux.sv", "clock_controller.sv")]
CASE_SOURCES = RTL + [CASES / "check_case.sv"]


def command(variable, **fields):
    template = os.environ.get(variable)
    if not template:
        pytest.fail(f"{variable} is not set; run through tools/checks.mk")
    words = []
    for word in shlex.split(template):
        if word == "{files}":
            words += [str(path) for path in fields["files"]]
            continue
        for key, value in fields.items():
            if key != "files":
                word = word.replace("{" + key + "}", str(value))
        words.append(word)
    return words


def run(arguments, environment=None):
    result = subprocess.run(arguments, cwd=ROOT, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True,
                            env={**os.environ, **(environment or {})})
    print(result.stdout)
    return result


@pytest.fixture(scope="session")
def netlist(tmp_path_factory):
    folder = tmp_path_factory.mktemp("case")
    output = folder / "check_case.v"
    result = run(command("CASE_SYNTHESIS", top="check_case", output=output, files=CASE_SOURCES))
    assert result.returncode == 0 and output.is_file()
    return output


def check(script, *arguments):
    return run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)])


# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------
def test_scan_shift_passes(netlist, tmp_path):
    result = check("scan_shift_sim", "--top", "check_case", "--work", tmp_path,
                   "--chains", CASES / "check_case_chains.txt", netlist)
    assert result.returncode == 0
    assert "scan shift: PASS" in result.stdout


def test_scan_shift_fails_on_swapped_links(netlist, tmp_path):
    text = netlist.read_text()
    first = re.search(r"(\\g_in\[1\]\.u_flop\s*\(.*?\.SI\()([^)]*)\)", text, re.S)
    second = re.search(r"(\\g_in\[2\]\.u_flop\s*\(.*?\.SI\()([^)]*)\)", text, re.S)
    swapped = (text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)]
               + first.group(2) + text[second.end(2):])
    broken = tmp_path / "swapped.v"
    broken.write_text(swapped)
    result = check("scan_shift_sim", "--top", "check_case", "--work", tmp_path,
                   "--chains", CASES / "check_case_chains.txt", broken)
    assert result.returncode == 1
    assert re.search(r"^\s+0\s+in_clk .*FAIL", result.stdout, re.M)


# ----------------------------------------------------------------------
# Capture pulses
# ----------------------------------------------------------------------
def test_capture_passes(netlist, tmp_path):
    result = check("capture_sim", "--top", "check_case", "--work", tmp_path, netlist)
    assert result.returncode == 0
    assert "capture: PASS" in result.stdout


def test_capture_fails_with_gate_held_open(netlist, tmp_path):
    text = netlist.read_text()
    opened = re.sub(r"(\\u_in_clock\.u_gate\.u_icg\s*\(.*?\.ENA\()[^)]*\)", r"\g<1>1'b1)",
                    text, count=1, flags=re.S)
    assert opened != text
    broken = tmp_path / "open_gate.v"
    broken.write_text(opened)
    result = check("capture_sim", "--top", "check_case", "--work", tmp_path, broken)
    assert result.returncode == 1
    assert re.search(r"^capture\s+0\s+u_in_clock\s+1\s+\d+\s+FAIL", result.stdout, re.M)


# ----------------------------------------------------------------------
# Unknown control outputs
# ----------------------------------------------------------------------
def test_xcheck_passes(tmp_path):
    result = check("xcheck_sim", "--top", "check_case", "--outputs", "out_valid,ring_out_valid",
                   "--work", tmp_path, *CASE_SOURCES)
    assert result.returncode == 0
    assert "xcheck: PASS" in result.stdout


def test_xcheck_fails_without_reset(tmp_path):
    result = check("xcheck_sim", "--top", "unreset_case", "--outputs", "out_valid,ring_out_valid",
                   "--work", tmp_path, CASES / "unreset_case.sv")
    assert result.returncode == 1
    assert "UNKNOWN out_valid" in result.stdout


# ----------------------------------------------------------------------
# Capture from power-up
# ----------------------------------------------------------------------
POWER_UP_SOURCES = RTL[:4] + [CASES / "power_up_case.sv"]


@pytest.fixture(scope="session")
def power_up_netlist(tmp_path_factory):
    folder = tmp_path_factory.mktemp("power_up")
    output = folder / "power_up_case.v"
    result = run(command("CASE_SYNTHESIS", top="power_up_case", output=output,
                         files=POWER_UP_SOURCES))
    assert result.returncode == 0 and output.is_file()
    return output


def test_power_up_passes_with_controller_reset(tmp_path):
    result = check("power_up_capture_sim", "--top", "power_up_case", "--work", tmp_path,
                   *POWER_UP_SOURCES)
    assert result.returncode == 0
    assert "power-up capture: PASS" in result.stdout


def test_power_up_fails_without_controller_reset(tmp_path):
    result = check("power_up_capture_sim", "--top", "check_case", "--work", tmp_path,
                   *CASE_SOURCES)
    assert result.returncode == 1
    assert re.search(r"^LEVEL u_in_clock\.pulse_count xx when test_mode rose", result.stdout, re.M)
    assert "power-up capture: FAIL" in result.stdout


def test_power_up_netlist_passes_with_controller_reset(power_up_netlist, tmp_path):
    result = check("power_up_capture_sim", "--top", "power_up_case", "--work", tmp_path,
                   power_up_netlist)
    assert result.returncode == 0
    assert re.search(r"^u_out_clock flop g_out\[0\]\.u_flop +0 +0 +no +PASS", result.stdout, re.M)
    # Raised in the high phase, each output falls once as its gate closes
    assert re.search(r"^u_out_clock flop g_out\[0\]\.u_flop +0 +0 +yes +PASS", result.stdout, re.M)
    assert "sequences passed: 4 of 4" in result.stdout
    assert "power-up capture: PASS" in result.stdout


def test_power_up_netlist_fails_without_controller_reset(netlist, tmp_path):
    result = check("power_up_capture_sim", "--top", "check_case", "--work", tmp_path, netlist)
    assert result.returncode == 1
    assert re.search(r"^UNKNOWN u_in_clock at [\d.]+ before the first shift", result.stdout, re.M)
    assert "power-up capture: FAIL" in result.stdout


def test_power_up_fails_on_gate_open_before_shift(power_up_netlist, tmp_path):
    text = power_up_netlist.read_text()
    opened = re.sub(r"(\\u_in_clock\.u_gate\.u_icg\s*\(.*?\.ENA\()[^)]*\)", r"\g<1>1'b1)",
                    text, count=1, flags=re.S)
    assert opened != text
    broken = tmp_path / "open_gate.v"
    broken.write_text(opened)
    result = check("power_up_capture_sim", "--top", "power_up_case", "--work", tmp_path, broken)
    assert result.returncode == 1
    assert re.search(r"^EDGE u_in_clock to 1 at [\d.]+ before the first shift", result.stdout, re.M)
    # The fall allowed at a rise in the high phase hides no later edge
    assert re.search(r"^sequence staggered: FAIL", result.stdout, re.M)
    assert "sequences passed: 0 of 4" in result.stdout


# ----------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------
CASE_CROSSINGS = ("in reset", "out reset", "ring reset", "in pulse count", "out pulse count",
                  "scan inputs", "scan outputs", "reset bypass")


def clock_report(netlist, folder, **limits):
    environment = {"CLOCK_REPORT_DESIGN": str(netlist), "CLOCK_REPORT_TOP": "check_case",
                   "SRAM_GATE_COUNT": "0",
                   "CLOCK_REPORT_SDC_DIR": str(CASES / "clock_case"),
                   "CLOCK_REPORT_CROSSINGS": ",".join(CASE_CROSSINGS),
                   "CLOCK_REPORT_OUT": str(folder), **limits}
    return run(command("TIMING_SHELL") + [str(ROOT / "scripts" / "clock_report.tcl")], environment)


def test_clock_report_passes(netlist, tmp_path):
    result = clock_report(netlist, tmp_path)
    assert result.returncode == 0
    assert "clock report: PASS" in result.stdout
    assert re.search(r"^func +out reset +out_clk +640\.0 +640\.0 +640\.0 +PASS$", result.stdout, re.M)
    assert re.search(r"^shift +reset bypass +scan_clk +10000\.0 +5000\.0 +5000\.0 +PASS$",
                     result.stdout, re.M)
    report = json.loads((tmp_path / "clock_report.json").read_text())
    assert report["result"] == "PASS"
    assert len(report["crossings"]) == 21
    assert all(row["result"] == "PASS" for row in report["crossings"])


def test_clock_report_fails_on_bound_over_period(netlist, tmp_path):
    result = clock_report(netlist, tmp_path, CLOCK_REPORT_MODES="func",
                          CLOCK_REPORT_SDC_DIR=str(CASES / "clock_case" / "long_bound"))
    assert result.returncode == 1
    assert "func out reset: bound 666.0 ps over out_clk's 640.0 ps" in result.stdout
    assert re.search(r"^func +out reset +out_clk +640\.0 +640\.0 +666\.0 +FAIL$", result.stdout, re.M)
    assert "func scan inputs: bound 10000.0 ps over half scan_clk's 10000.0 ps" in result.stdout


def test_clock_report_fails_on_unclassified_bound(netlist, tmp_path):
    result = clock_report(netlist, tmp_path, CLOCK_REPORT_MODES="func",
                          CLOCK_REPORT_SDC_DIR=str(CASES / "clock_case" / "unclassified"))
    assert result.returncode == 1
    assert re.search(r"^func: set_max_delay 640\.0 ps from in_stage\[0\]\S* and 3 more to out_valid\[0\]\S* "
                     r"and 3 more matches no crossing rule$", result.stdout, re.M)
    assert re.search(r"^func: set_max_delay 5000\.0 ps from in_rst_n and 2 more matches no crossing rule$",
                     result.stdout, re.M)


# Without a list of its crossings, the case is held to every crossing of
# the block
def test_clock_report_fails_on_missing_bound(netlist, tmp_path):
    result = clock_report(netlist, tmp_path, CLOCK_REPORT_MODES="func", CLOCK_REPORT_CROSSINGS="")
    assert result.returncode == 1
    assert "func read pointer: no bound set" in result.stdout
    assert "func in reset: no bound set" not in result.stdout


def test_clock_report_fails_on_other_grade(netlist, tmp_path):
    result = clock_report(netlist, tmp_path, CLOCK_REPORT_MODES="func", CLOCK_REPORT_GRADE="2")
    assert result.returncode == 1
    assert re.search(r"^clock report, speed grade 2$", result.stdout, re.M)
    assert "set no speed grade, where grade 2 is asked for" in result.stdout


# The shorter fast period bounds a Gray pointer, here out_clk against a bound
# at in_clk's period
def test_clock_report_takes_shorter_period_for_pointer(tmp_path):
    case = CASES / "crossing_case"
    result = clock_report(case / "crossing_case.v", tmp_path, CLOCK_REPORT_TOP="crossing_case",
                          CLOCK_REPORT_MODES="func", CLOCK_REPORT_SDC_DIR=str(case),
                          CLOCK_REPORT_CROSSINGS="read pointer")
    assert result.returncode == 1
    assert re.search(r"^clock report, speed grade 1$", result.stdout, re.M)
    assert "func read pointer: bound 666.0 ps over out_clk's 640.0 ps" in result.stdout


def test_clock_report_fails_without_its_sram_gates(netlist, tmp_path):
    result = clock_report(netlist, tmp_path, SRAM_GATE_COUNT="32", CLOCK_REPORT_MODES="func")
    assert result.returncode == 1
    assert "func slow: 0 SRAM clock gates found, not 32" in result.stdout


def test_clock_report_fails_over_insertion_limit(netlist, tmp_path):
    result = clock_report(netlist, tmp_path, INSERTION_LIMIT_PS="50", CLOCK_REPORT_MODES="func")
    assert result.returncode == 1
    assert "func slow in_clk: insertion" in result.stdout


# ----------------------------------------------------------------------
# Scan enable report
# ----------------------------------------------------------------------
def scan_enable_report(netlist, folder, **limits):
    environment = {"SCAN_ENABLE_DESIGN": str(netlist), "SCAN_ENABLE_TOP": "check_case",
                   "SCAN_ENABLE_SDC": str(CASES / "clock_case" / "capture.sdc"),
                   "SCAN_ENABLE_SPEF_SLOW": "none", "SCAN_ENABLE_SPEF_FAST": "none",
                   "SCAN_ENABLE_OUT": str(folder), **limits}
    return run(command("TIMING_SHELL") + [str(ROOT / "scripts" / "scan_enable_report.tcl")],
               environment)


def test_scan_enable_passes(netlist, tmp_path):
    result = scan_enable_report(netlist, tmp_path)
    assert result.returncode == 0
    assert re.search(r"^SE pins +2 +9 +2 +9$", result.stdout, re.M)
    assert "scan enable: PASS" in result.stdout


def test_scan_enable_fails_on_other_grade(netlist, tmp_path):
    result = scan_enable_report(netlist, tmp_path, SCAN_ENABLE_GRADE="2")
    assert result.returncode == 1
    assert re.search(r"^scan enable report, speed grade 2$", result.stdout, re.M)
    assert "capture.sdc sets no speed grade, where grade 2 is asked for" in result.stdout


def test_scan_enable_fails_over_settling_time(netlist, tmp_path):
    result = scan_enable_report(netlist, tmp_path, SCAN_ENABLE_SETTLE_PS="50")
    assert result.returncode == 1
    assert re.search(r"^slow ring_clk fall: settling needed [\d.]+ ps over the tester's 50 ps",
                     result.stdout, re.M)
    assert re.search(r"^slow rise: settling needed [\d.]+ ps over the tester's 50 ps",
                     result.stdout, re.M)
    assert "scan enable: FAIL" in result.stdout


# ----------------------------------------------------------------------
# Routed block against the pending list
# ----------------------------------------------------------------------
ROUTE = CASES / "route_case"


def check_route(drc, report, pending):
    return check("check_route.py", "--drc", ROUTE / drc, "--report", ROUTE / report,
                 "--pending", ROUTE / pending)


def test_route_passes_clean():
    result = check_route("drc_clean.rpt", "report_clean.log", "pending_empty")
    assert result.returncode == 0
    assert result.stdout.strip().endswith("PASS")


def test_route_fails_on_violations():
    result = check_route("drc_two.rpt", "report_clean.log", "pending_empty")
    assert result.returncode == 1
    assert "router violations 2" in result.stdout


def test_route_fails_on_unlisted_setup_miss():
    result = check_route("drc_clean.rpt", "report_setup_miss.log", "pending_empty")
    assert result.returncode == 1
    assert "setup missed and route_setup is not listed" in result.stdout


def test_route_passes_listed_setup_miss():
    result = check_route("drc_clean.rpt", "report_setup_miss.log", "pending_setup")
    assert result.returncode == 0
    assert "OPEN: setup missed" in result.stdout


def test_route_fails_without_report_section():
    result = check_route("drc_clean.rpt", "report_no_tns.log", "pending_setup")
    assert result.returncode == 1
    assert "lacks tns_max" in result.stdout


# ----------------------------------------------------------------------
# Netlist copy without the scan outputs
# ----------------------------------------------------------------------
def test_drop_port_makes_output_internal(tmp_path):
    output = tmp_path / "dropped.v"
    result = check("drop_port.py", "scan_out", CASES / "drop_port_case.v", output)
    assert result.returncode == 0
    text = output.read_text()
    assert "wire [1:0] scan_out;" in text
    assert "module top (clk,\n    scan_in);" in text


def test_drop_port_fails_on_missing_port(tmp_path):
    result = check("drop_port.py", "test_out", CASES / "drop_port_case.v", tmp_path / "dropped.v")
    assert result.returncode == 1
    assert not (tmp_path / "dropped.v").exists()
