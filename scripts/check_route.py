#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_route.py
# Router violations and final slack against the pending list
# ----------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^worst slack (max|min)\s+(-?[0-9.eE+-]+)\s*$")
TNS = re.compile(r"^tns (max|min)\s+(-?[0-9.eE+-]+)\s*$")
VIOLATION = re.compile(r"^\s*violation type:", re.I)

# Project rows of the pending list that excuse a miss of this check
KEYS = {"drc": "route_drc", "setup": "route_setup", "hold": "route_hold"}


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


def read_report(path):
    figures = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        for pattern, name in ((SLACK, "slack"), (TNS, "tns")):
            match = pattern.match(line.strip())
            if match:
                figures[f"{name}_{match.group(1)}"] = float(match.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Hold the routed block to zero violations and slack")
    parser.add_argument("--drc", required=True, help="detailed router's violation report")
    parser.add_argument("--report", required=True, help="log of the final report stage")
    parser.add_argument("--pending", required=True, help="pending list")
    args = parser.parse_args()

    for path in (args.drc, args.report, args.pending):
        if not Path(path).is_file():
            print(f"FAIL: {path} is missing")
            return 1

    violations = sum(1 for line in Path(args.drc).read_text(errors="replace").splitlines()
                     if VIOLATION.match(line))
    figures = read_report(args.report)
    needed = ("slack_max", "slack_min", "tns_max", "tns_min")
    missing = [name for name in needed if name not in figures]
    if missing:
        print(f"FAIL: {args.report} lacks {', '.join(missing)}")
        return 1

    listed = pending_keys(args.pending)
    misses = {
        "drc": violations > 0,
        "setup": figures["slack_max"] < 0.0,
        "hold": figures["slack_min"] < 0.0,
    }
    print(f"router violations {violations}")
    print(f"setup worst {figures['slack_max']:g} ps, total {figures['tns_max']:g} ps")
    print(f"hold  worst {figures['slack_min']:g} ps, total {figures['tns_min']:g} ps")

    failed = False
    for name, missed in misses.items():
        if not missed:
            continue
        if KEYS[name] in listed:
            print(f"OPEN: {name} missed, listed as {KEYS[name]}")
        else:
            print(f"FAIL: {name} missed and {KEYS[name]} is not listed")
            failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
