# ----------------------------------------------------------------------
# test_read_latency.py
# Read latency assertion runs on the RTL
# ----------------------------------------------------------------------
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESCRIPTION = ROOT / "design.json"
SPARE_STAGE = ROOT / "tests" / "faults" / "spare_egress_stage.patch"


def check(*arguments, environment=None):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "read_latency_sim"),
                             "--design", str(DESCRIPTION), *map(str, arguments)], cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env={**os.environ, **(environment or {})})
    print(result.stdout)
    return result


def table_row(output, run):
    found = re.search(rf"^{run} +(\d+) +(\d+) +(\d+) +(\d+) +(\d+) +(PASS|FAIL)$", output, re.M)
    assert found, f"no row for {run}"
    return [int(value) for value in found.groups()[:5]] + [found.group(6)]


# ----------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------
def test_rtl_passes_with_carried_words(tmp_path):
    result = check("--work", tmp_path, "--runs", "egress_s16")
    assert result.returncode == 0
    assert "canary (planted miss in test=egress_s16): reported" in result.stdout
    cycles, words, _, ordinary, carried, verdict = table_row(result.stdout, "egress_s16")
    assert verdict == "PASS"
    assert cycles > 0 and carried > 0
    assert ordinary + carried == words
    assert "runs with carried words: egress_s16" in result.stdout
    assert "read latency: PASS" in result.stdout


def test_spare_egress_stage_fails(tmp_path):
    result = check("--work", tmp_path, "--runs", "egress_s16", "--patch", SPARE_STAGE)
    assert result.returncode == 1
    for name in ("egress valid", "word_latency", "carried_word_latency"):
        assert f"    assertion failed: {name}\n" in result.stdout
    # Only the assertions see it: the bench itself still passes
    assert "the bench did not end with BENCH PASS" not in result.stdout
    _, _, _, ordinary, carried, verdict = table_row(result.stdout, "egress_s16")
    assert verdict == "FAIL"
    assert f"word_latency held 0 of {ordinary} times" in result.stdout
    assert f"carried_word_latency held 0 of {carried} times" in result.stdout
    assert "read latency: FAIL" in result.stdout


# ----------------------------------------------------------------------
# Runs that can't be judged
# ----------------------------------------------------------------------
def test_fails_when_the_planted_miss_is_not_reported(tmp_path):
    result = check("--work", tmp_path, "--runs", "egress_s16",
                   environment={"SIMULATOR": "echo BENCH PASS {filelist} {top}"})
    assert result.returncode == 1
    assert "canary: no carried word passed in test=egress_s16, so no miss was planted" in result.stdout
    assert "canary: the simulator exited 0 on the planted miss" in result.stdout
    assert "canary: carried_word_latency (euanthe_xbar.sv:" in result.stdout
    assert "the planted miss was not reported" in result.stdout
    assert "read latency: FAIL" in result.stdout


def test_fails_when_a_run_does_not_finish(tmp_path):
    result = check("--work", tmp_path, "--runs", "egress_s16", "--timeout", "2",
                   environment={"SIMULATOR": "sh -c 'sleep 60' {filelist} {top}"})
    assert result.returncode == 1
    assert "canary: no end within 2 s" in result.stdout
    assert re.search(r"^    no end within 2 s, see .*/egress_s16/bench\.log$", result.stdout, re.M)
    assert "    the bench did not end with BENCH PASS" in result.stdout
    assert "read latency: FAIL" in result.stdout


def test_fails_when_the_simulator_fails(tmp_path):
    result = check("--work", tmp_path, "--runs", "egress_s16",
                   environment={"SIMULATOR": "false {filelist} {top}"})
    assert result.returncode == 1
    assert re.search(r"^    simulator exit 1, see .*/egress_s16/bench\.log$", result.stdout, re.M)
    assert "    no count of carried_word_latency" in result.stdout
    assert "no carried word reached the port register" in result.stdout
    assert "read latency: FAIL" in result.stdout


def test_fails_without_the_latency_check(tmp_path):
    patch = tmp_path / "no_check.patch"
    source = (ROOT / "rtl" / "euanthe_xbar.sv").read_text().splitlines()
    line = next(number for number, text in enumerate(source, start=1)
                if "carried_word_latency: assert" in text)
    patch.write_text("--- a/rtl/euanthe_xbar.sv\n+++ b/rtl/euanthe_xbar.sv\n"
                     f"@@ -{line},1 +{line},1 @@\n-{source[line - 1]}\n"
                     f"+{source[line - 1].replace('carried_word_latency: assert', 'assert')}\n")
    result = check("--work", tmp_path / "work", "--runs", "egress_s16", "--patch", patch)
    assert result.returncode != 0
    assert "error: no latency check carried_word_latency in the RTL" in result.stdout
