#!/usr/bin/env python3
# ----------------------------------------------------------------------
# damage.py
# Deliberate test bugs planted in copies of built files
# ----------------------------------------------------------------------
"""Deliberate test bugs: each command damages a built file in place.

Run only on a throw-away copy of the build, as the faults check does.
The paths are relative to the project root, so that the copy is damaged
and never the build that it was taken from.
"""
import argparse
import re
import sys
from pathlib import Path


def def_section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not found:
        raise SystemExit(f"error: no {name} section")
    return found.start(1), found.end(1)


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"domain": words[2], "flops": []})
        elif chains:
            chains[-1]["flops"].append(words[0])
    if not chains or not chains[0]["flops"]:
        raise SystemExit(f"error: no chain in {path}")
    return chains


def verilog_name(def_name):
    plain = def_name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_]\w*", plain) else "\\" + plain + " "


# ----------------------------------------------------------------------
# Scan chain cut
# ----------------------------------------------------------------------
def cut_scan_link(arguments):
    chain = read_chains(arguments.chains)[0]
    flop = chain["flops"][len(chain["flops"]) // 2]
    path = Path(arguments.netlist)
    text = path.read_text()
    start = text.find(" " + verilog_name(flop))
    if start < 0:
        raise SystemExit(f"error: no instance {flop} in {path}")
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        raise SystemExit(f"error: {flop} has {count} scan inputs")
    path.write_text(text[:start] + statement + text[end:])
    print(f"scan input of {flop.replace(chr(92), '')} tied low, "
          f"flop {len(chain['flops']) // 2 + 1} of {len(chain['flops'])} in the first chain")


# ----------------------------------------------------------------------
# Pulse count input tied low
# ----------------------------------------------------------------------
def tie_pulse_count(arguments):
    path = Path(arguments.netlist)
    text, count = re.subn(r"\(\s*test_pulses\[1\]\s*\)", "(1'b0)", path.read_text())
    if count == 0:
        raise SystemExit(f"error: test_pulses[1] drives nothing in {path}")
    path.write_text(text)
    print(f"test_pulses[1] replaced by 1'b0 at {count} pins")


# ----------------------------------------------------------------------
# Slow clock buffer
# ----------------------------------------------------------------------
def slow_clock_leaf(arguments):
    chain = next((chain for chain in read_chains(arguments.chains)
                  if chain["domain"] == arguments.clock), None)
    if chain is None:
        raise SystemExit(f"error: no chain on {arguments.clock}")
    flop = chain["flops"][0]
    path = Path(arguments.design)
    text = path.read_text()

    # Driver of the flop's clock net
    start, end = def_section(text, "NETS")
    pin = text.find(f"( {flop} CLK )", start, end)
    if pin < 0:
        raise SystemExit(f"error: no clock net at {flop}")
    statement = text[text.rindex("\n", start, text.rindex(" - ", start, pin)):text.index(";", pin)]
    net = statement.split()[1]
    drivers = re.findall(r"\( (\S+) Y \)", statement)
    if len(drivers) != 1:
        raise SystemExit(f"error: clock net {net} has {len(drivers)} buffer outputs")

    # Its master becomes the hold buffer of the same threshold
    start, end = def_section(text, "COMPONENTS")
    line = re.compile(rf"^(\s*- {re.escape(drivers[0])} )(\S+)_ASAP7_75t_(\w+) ", re.M)
    found = line.search(text, start, end)
    if not found:
        raise SystemExit(f"error: no component {drivers[0]}")
    slow = f"HB1xp67_ASAP7_75t_{found.group(3)}"
    text = text[:found.start(2)] + slow + text[found.end(3):]
    path.write_text(text)
    print(f"{drivers[0]} ({arguments.clock}, net {net}): "
          f"{found.group(2)}_ASAP7_75t_{found.group(3)} replaced by {slow}")


# ----------------------------------------------------------------------
# SRAM turned over
# ----------------------------------------------------------------------
def turn_sram(arguments):
    path = Path(arguments.design)
    text = path.read_text()
    start, end = def_section(text, "COMPONENTS")
    found = re.compile(r"^(\s*- (\S+) fakeregfile_128x64 .*\) )(F?)N ;", re.M).search(text, start, end)
    if not found:
        raise SystemExit(f"error: no SRAM in {path}")
    turned = found.group(3) + "S"
    path.write_text(text[:found.end(1)] + turned + " ;" + text[found.end():])
    print(f"SRAM {found.group(2)} turned from {found.group(3)}N to {turned}")


# ----------------------------------------------------------------------
# Threshold swap
# ----------------------------------------------------------------------
def swap_to_slvt(arguments):
    path = Path(arguments.design)
    text = path.read_text()
    start, end = def_section(text, "COMPONENTS")
    swapped, count = re.subn(r"(^\s*- \S+ \w+)_ASAP7_75t_R ", r"\1_ASAP7_75t_SL ",
                             text[start:end], flags=re.M)
    if count == 0:
        raise SystemExit(f"error: no RVT cell in {path}")
    path.write_text(text[:start] + swapped + text[end:])
    print(f"{count} RVT cells replaced by their SLVT versions")


# ----------------------------------------------------------------------
# Controller reset removed
# ----------------------------------------------------------------------
def drop_controller_reset(arguments):
    path = Path(arguments.source)
    if not path.is_file():
        raise SystemExit(f"error: no file {path}")
    branch = re.compile(r"if \(!rst_n\) begin\s*pulse_count <= 2'd0;\s*"
                        r"capture_enable <= 1'b0;\s*end else (if \(scan_en_sync\))")
    text, count = branch.subn(r"\1", path.read_text())
    if count != 1:
        raise SystemExit(f"error: {path} has {count} reset branches of the pulse counter, not 1")
    path.write_text(text)
    print(f"reset branch of pulse_count and capture_enable removed from {path}")


# ----------------------------------------------------------------------
# SRAM clock gate opened by scan_en
# ----------------------------------------------------------------------
def scan_enable_sram_gate(arguments):
    path = Path(arguments.netlist)
    text = path.read_text()
    gate = re.compile(r"(\\(\S+\.u_wclk_gate)\s+\((?:(?!;).)*?\.SE\()([^)]*)\)", re.S)
    found = gate.search(text)
    if not found:
        raise SystemExit(f"error: no write clock gate in {path}")
    path.write_text(text[:found.start(3)] + "scan_en" + text[found.end(3):])
    print(f"test enable of {found.group(2)} moved from {found.group(3).strip()} to scan_en")


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("cut-scan-link", help="tie a scan input of the first chain low")
    command.add_argument("--netlist", default="build/layout/final/euanthe_xbar.v")
    command.add_argument("--chains", default="build/layout/chains.txt")
    command.set_defaults(run=cut_scan_link)

    command = commands.add_parser("tie-pulse-count", help="tie the egress pulse count input low")
    command.add_argument("--netlist", default="build/layout/final/euanthe_xbar.v")
    command.set_defaults(run=tie_pulse_count)

    command = commands.add_parser("slow-clock-leaf", help="put a hold buffer into a clock tree")
    command.add_argument("--design", default="build/layout/final/euanthe_xbar.def")
    command.add_argument("--chains", default="build/layout/chains.txt")
    command.add_argument("--clock", default="in_clk")
    command.set_defaults(run=slow_clock_leaf)

    command = commands.add_parser("turn-sram", help="turn one SRAM upside down")
    command.add_argument("--design", default="build/layout/euanthe_xbar.placed.def")
    command.set_defaults(run=turn_sram)

    command = commands.add_parser("swap-to-slvt", help="make every RVT cell SLVT")
    command.add_argument("--design", default="build/layout/euanthe_xbar.placed.def")
    command.set_defaults(run=swap_to_slvt)

    command = commands.add_parser("scan-enable-sram-gate",
                                  help="drive the test enable of one write clock gate from scan_en")
    command.add_argument("--netlist", default="build/layout/final/euanthe_xbar.v")
    command.set_defaults(run=scan_enable_sram_gate)

    command = commands.add_parser("drop-controller-reset",
                                  help="take the reset out of the clock controller")
    command.add_argument("--source", default="rtl/clock_controller.sv")
    command.set_defaults(run=drop_controller_reset)

    arguments = parser.parse_args()
    for value in vars(arguments).values():
        if isinstance(value, str) and value.startswith("/"):
            raise SystemExit(f"error: {value}: give a path relative to the project's copy")
    arguments.run(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
