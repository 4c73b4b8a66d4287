#!/usr/bin/env python3
# ----------------------------------------------------------------------
# vt_share.py
# Cell count by threshold voltage, SLVT limit
# ----------------------------------------------------------------------
import argparse
import collections
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL|SRAM)$")

# Tap, fill and decap cells carry no logic and would dilute the share
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")


def masters_in_verilog(text):
    for line in text.splitlines():
        match = VERILOG_INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            yield match.group(1)


def masters_in_def(text):
    inside = False
    for line in text.splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            match = DEF_COMPONENT.match(line)
            if match:
                yield match.group(1)


def count(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    masters = masters_in_def(text) if re.search(r"^COMPONENTS\s+\d+", text, re.M) else masters_in_verilog(text)
    counts = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if not match:
            counts["other"] += 1
        elif not PHYSICAL_ONLY.match(match.group(1)):
            counts[FLAVOURS[match.group(2)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist or DEF")
    parser.add_argument("design", help="gate netlist (.v) or DEF")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = count(args.design)
    cells = sum(counts[name] for name in FLAVOURS.values())
    if cells == 0:
        print(f"{args.design}: no ASAP7 cells found", file=sys.stderr)
        return 2

    share = 100.0 * counts["SLVT"] / cells
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for name in FLAVOURS.values():
        print(f"{name:8} {counts[name]:8d} {100.0 * counts[name] / cells:6.1f}%")
    print(f"{'other':8} {counts['other']:8d}  (macros, not counted)")
    verdict = "FAIL" if share > args.limit else "PASS"
    print(f"{verdict}: SLVT {share:.1f}% of {cells} cells, limit {args.limit:g}%")
    return 1 if share > args.limit else 0


if __name__ == "__main__":
    sys.exit(main())
