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

    arguments = parser.parse_args()
    for value in vars(arguments).values():
        if isinstance(value, str) and value.startswith("/"):
            raise SystemExit(f"error: {value}: give a path relative to the project's copy")
    arguments.run(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
