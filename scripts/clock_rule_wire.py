#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_rule_wire.py
# Wire of the nets under a non-default rule, ruled and tapered, by layer
# ----------------------------------------------------------------------
"""usage: clock_rule_wire.py FINAL.def [--rule NAME]

Reads the NETS section of a routed DEF and, for each net that carries
the named non-default rule, adds up the length of its wire segments by
layer, apart for segments that the router wrote with TAPER (at the
layer's least width and spacing) and segments written under the rule.
Vias and patches (RECT) carry no length. A routing statement that it
cannot read, or a DEF without the rule or without a ruled net, fails.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class DefError(Exception):
    pass


def read_units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise DefError("no UNITS DISTANCE MICRONS line")
    return int(match.group(1))


def segment_length(body, where):
    """Length in DEF units of one routing statement's points."""
    # Strip a via name or a RECT patch at the end of the statement
    body = re.sub(r"RECT\s*\([^)]*\)\s*$", "", body).strip()
    points = POINT.findall(body)
    rest = POINT.sub("", body).strip()
    if rest and not re.fullmatch(r"[A-Za-z_][\w\[\]]*", rest):
        raise DefError(f"{where}: cannot read '{rest}'")
    if not points:
        raise DefError(f"{where}: no point")
    length = 0
    x, y = points[0]
    if x == "*" or y == "*":
        raise DefError(f"{where}: first point repeats a coordinate")
    x, y = int(x), int(y)
    for nx, ny in points[1:]:
        nx = x if nx == "*" else int(nx)
        ny = y if ny == "*" else int(ny)
        if nx != x and ny != y:
            raise DefError(f"{where}: diagonal segment")
        length += abs(nx - x) + abs(ny - y)
        x, y = nx, ny
    return length


def measure(text, rule):
    units = read_units(text)
    if not re.search(rf"^\s*-\s+{re.escape(rule)}\s*$", text, re.M):
        raise DefError(f"rule {rule} is not declared")
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise DefError("no NETS section")
    nets = text[start.end():end.start()].split(";")
    table = defaultdict(lambda: [0, 0])   # layer -> [ruled, tapered]
    ruled_nets = 0
    statement = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\w+)\s+(TAPER\s+)?(.*?)"
                           r"(?=\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT|PROPERTY)|\bNEW\b|$)",
                           re.S)
    for net in nets:
        if f"NONDEFAULTRULE {rule}" not in net:
            continue
        ruled_nets += 1
        name = net.split()[1] if len(net.split()) > 1 else "?"
        routing = net[net.find("+ ROUTED"):] if "+ ROUTED" in net else ""
        if not routing:
            raise DefError(f"net {name}: no routing")
        for match in statement.finditer(routing):
            layer, taper, body = match.group(1), match.group(2), match.group(3).strip()
            if body.startswith("TAPERRULE"):
                raise DefError(f"net {name}: TAPERRULE is not read")
            table[layer][1 if taper else 0] += segment_length(body, f"net {name}")
    if not ruled_nets:
        raise DefError(f"no net carries rule {rule}")
    return ruled_nets, {layer: (r / units, t / units) for layer, (r, t) in table.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path)
    parser.add_argument("--rule", default="clock_double")
    arguments = parser.parse_args()
    try:
        nets, table = measure(arguments.design.read_text(), arguments.rule)
    except (OSError, DefError) as error:
        print(f"FAIL clock_rule_wire: {error}")
        return 1
    print(f"{nets} nets carry rule {arguments.rule}")
    print(f"{'layer':6} {'ruled um':>12} {'tapered um':>12}")
    ruled = tapered = 0.0
    for layer in sorted(table, key=lambda name: (len(name), name)):
        r, t = table[layer]
        ruled += r
        tapered += t
        print(f"{layer:6} {r:12.1f} {t:12.1f}")
    print(f"{'all':6} {ruled:12.1f} {tapered:12.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
