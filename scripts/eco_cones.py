#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_cones.py
# Changed register cones between two synthesized netlists
# ----------------------------------------------------------------------
"""usage: eco_cones.py [options] OLD.v NEW.v

Compares the fan-in cone of every register, clock gate and SRAM input of
two flat netlists of one design, written by the same synthesis script
before and after an RTL patch. A cone is compared by its structure, from
the input pin back to register outputs, ports and constants. Instance and
net names inside a cone are not compared, since synthesis numbers them
afresh.

Registers named by --registers must differ, and their cones are written
to --patch for the layout's ECO script. Structural differences outside
that list are listed but not taken, since synthesis restructures logic
that the patch does not touch; equivalence of the ECO's final netlist
with the patched RTL covers them.

Patch lines, one object each:

  cell     NEW_CELL MASTER
  net      NEW_NET
  connect  NEW_CELL PIN NET_REFERENCE
  load     REGISTER PIN NET_REFERENCE

A NET_REFERENCE is new:NAME (a net of the patch) or net:NAME (a net of the
routed layout). Each net that a cone reads is looked up in the layout's own
netlist by its function over the same register outputs and ports, so that
a buffered copy or an equal gate output serves, and of equal nets the one
nearest to the register fed is taken. The cone then ends there.
"""
import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import simulation  # noqa: E402

CLOCK_PINS = {"CLK", "rclk", "wclk"}
LIBRARY_GROUPS = ("INVBUF_{vt}_SS_nldm_220122.lib.gz", "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                  "AO_{vt}_SS_nldm_211120.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz")
SUPPORT_LIMIT = 8


# ----------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------
def cell_functions(library_dir):
    """Output function of every combinational kit cell, as a Python expression."""
    functions = {}
    for vt in ("RVT", "LVT", "SLVT"):
        for group in LIBRARY_GROUPS:
            path = Path(library_dir) / ("asap7sc7p5t_" + group.format(vt=vt))
            if not path.is_file():
                raise SystemExit(f"error: no library {path}")
            cell = None
            pin = None
            for line in gzip.open(path, "rt"):
                found = re.match(r"\s*cell\s*\((\w+)\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\((\w+)\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    text = found.group(1).strip()
                    text = re.sub(r"!\s*", " ~", text)
                    text = text.replace("*", " & ").replace("+", " | ")
                    functions.setdefault(cell, {})[pin] = compile(text.strip(), cell, "eval")
    return functions


def expand(table, support, wider):
    """A truth table over support, restated over the wider support."""
    places = [wider.index(item) for item in support]
    result = 0
    for row in range(1 << len(wider)):
        inner = 0
        for position, place in enumerate(places):
            if row >> place & 1:
                inner |= 1 << position
        if table >> inner & 1:
            result |= 1 << row
    return result


def pin_bits(pin, expression):
    """Each bit of a connection, as (pin bit, expression); a concatenation is MSB first."""
    expression = expression.strip()
    if not expression.startswith("{"):
        return [(pin, expression)]
    items = [item.strip() for item in expression[1:-1].split(",")]
    return [(f"{pin}[{len(items) - 1 - index}]", item) for index, item in enumerate(items)]


# ----------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------
class Netlist:
    def __init__(self, path, top, outputs):
        modules = simulation.read_netlist([path])
        if top not in modules:
            raise SystemExit(f"error: no module {top} in {path}")
        self.module = modules[top]
        self.outputs = outputs
        self.alias = {}
        for left, right in self.module.assigns:
            target, source = simulation.net_key(left), simulation.net_key(right)
            if target is None:
                raise SystemExit(f"error: {path}: assignment to a constant: {left}")
            self.alias[target] = source if source is not None else ("const", right.strip())
        self.driver = {}
        for name, (cell, pins) in self.module.instances.items():
            if cell not in outputs and not cell.startswith("fakeregfile"):
                raise SystemExit(f"error: {path}: unknown cell {cell} of {name}")
            for pin, expression in pins.items():
                for bit, item in pin_bits(pin, expression):
                    if self.is_output(cell, bit):
                        key = simulation.net_key(item)
                        if key is not None:
                            self.driver[key] = (name, bit)
        self.inputs = set()
        for port, direction in self.module.directions.items():
            if direction != "input":
                continue
            width = self.module.widths.get(port)
            if width is None:
                self.inputs.add(port)
            else:
                for bit in range(min(width), max(width) + 1):
                    self.inputs.add(f"{port}[{bit}]")
        self.memo = {}

    def is_output(self, cell, pin):
        if cell.startswith("fakeregfile"):
            return pin.startswith("rdata_out")
        return pin.split("[")[0] in self.outputs.get(cell, ())

    def is_boundary(self, cell):
        return cell.startswith("fakeregfile") or bool(simulation.SEQUENTIAL.match(cell))

    def resolve(self, expression):
        """The net that an expression names, after assignments."""
        key = simulation.net_key(expression)
        if key is None:
            return ("const", expression.strip())
        seen = set()
        while key in self.alias and key not in seen:
            seen.add(key)
            key = self.alias[key]
            if isinstance(key, tuple):
                return key
        return key

    def source(self, net):
        """What drives a resolved net: a constant, a port, a boundary pin or a gate."""
        if isinstance(net, tuple):
            return ("const", net[1])
        if net in self.driver:
            name, pin = self.driver[net]
            cell = self.module.instances[name][0]
            if self.is_boundary(cell):
                return ("output", name, pin)
            return ("gate", name)
        if net in self.inputs:
            return ("port", net)
        raise SystemExit(f"error: net {net} has no driver")

    def signature(self, net):
        """A hash of the cone that drives a net, iteratively to spare the stack."""
        stack = [net]
        while stack:
            current = stack[-1]
            key = current if not isinstance(current, tuple) else current
            if key in self.memo:
                stack.pop()
                continue
            kind = self.source(current)
            if kind[0] != "gate":
                self.memo[key] = hashlib.sha1(repr(kind).encode()).hexdigest()
                stack.pop()
                continue
            cell, pins = self.module.instances[kind[1]]
            inputs = [(pin, self.resolve(pins[pin])) for pin in sorted(pins)
                      if not self.is_output(cell, pin)]
            pending = [item for _, item in inputs if item not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            text = repr((cell, self.driver_pin(current),
                         [(pin, self.memo[item]) for pin, item in inputs]))
            self.memo[key] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def support(self, net, allowed, memo):
        """Boundary references that a net depends on, or None past allowed."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            kind = self.source(current)
            if kind[0] != "gate":
                reference = self.boundary_name(kind)
                memo[current] = frozenset([reference]) if reference in allowed else None
                stack.pop()
                continue
            cell, pins = self.module.instances[kind[1]]
            inputs = [self.resolve(pins[pin]) for pin in pins if not self.is_output(cell, pin)]
            pending = [item for item in inputs if item not in memo]
            if pending:
                stack.extend(pending)
                continue
            found = frozenset()
            for item in inputs:
                if memo[item] is None:
                    found = None
                    break
                found |= memo[item]
            memo[current] = found if found is not None and len(found) <= SUPPORT_LIMIT else None
            stack.pop()
        return memo[net]

    def boundary_name(self, kind):
        if kind[0] == "output":
            return f"output:{kind[1]}:{kind[2]}"
        if kind[0] == "port":
            return f"port:{kind[1]}"
        return f"const:{kind[1]}"

    def table(self, net, support, functions, memo):
        """Truth table of a net over the sorted support, bit r for input row r."""
        if net in memo:
            return memo[net]
        kind = self.source(net)
        if kind[0] != "gate":
            name = self.boundary_name(kind)
            if name.startswith("const:"):
                value = name.endswith("1")
                memo[net] = (1 << (1 << len(support))) - 1 if value else 0
            else:
                place = support.index(name)
                memo[net] = sum(1 << row for row in range(1 << len(support)) if row >> place & 1)
            return memo[net]
        cell, pins = self.module.instances[kind[1]]
        pin = self.driver[net][1]
        if cell not in functions or pin not in functions[cell]:
            raise SystemExit(f"error: no function for {cell}/{pin}")
        values = {name: self.table(self.resolve(expression), support, functions, memo)
                  for name, expression in pins.items() if not self.is_output(cell, name)}
        mask = (1 << (1 << len(support))) - 1
        memo[net] = eval(functions[cell][pin], {}, values) & mask
        return memo[net]

    def driver_pin(self, net):
        return self.driver[net][1]

    def sinks(self):
        """Input pins of boundary cells, clock pins aside."""
        result = {}
        for name, (cell, pins) in self.module.instances.items():
            if not self.is_boundary(cell):
                continue
            for pin, expression in pins.items():
                if self.is_output(cell, pin) or pin in CLOCK_PINS:
                    continue
                for bit, item in pin_bits(pin, expression):
                    result[(name, bit)] = self.resolve(item)
        return result


class _Anything:
    def __contains__(self, item):
        return True


# ----------------------------------------------------------------------
# Layout side
# ----------------------------------------------------------------------
def def_locations(path):
    """Placed origin of every component of a DEF, in database units."""
    locations = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                locations[found.group(1).replace("\\", "")] = (int(found.group(2)), int(found.group(3)))
    if not locations:
        raise SystemExit(f"error: no placed components in {path}")
    return locations


def net_instances(netlist):
    """Instances on each net of a netlist."""
    members = defaultdict(list)
    for name, (cell, pins) in netlist.module.instances.items():
        for pin, expression in pins.items():
            for _, item in pin_bits(pin, expression):
                net = netlist.resolve(item)
                if not isinstance(net, tuple):
                    members[net].append(name)
    return members


# ----------------------------------------------------------------------
# Cone extraction
# ----------------------------------------------------------------------
def cone_of(netlist, roots):
    """Gate outputs behind roots, each with the first root that reaches it."""
    reached = {}
    for root in roots:
        queue = [root]
        while queue:
            net = queue.pop()
            if net in reached:
                continue
            reached[net] = root
            kind = netlist.source(net)
            if kind[0] != "gate":
                continue
            cell, pins = netlist.module.instances[kind[1]]
            queue += [netlist.resolve(pins[pin]) for pin in pins if not netlist.is_output(cell, pin)]
    return reached


def extract(netlist, roots, prefix, matched):
    """Gates of the cones behind roots, with new names for cells and nets.

    A net that matched holds (a layout net of the same function) ends the
    cone, and the patch names the layout net in its place.
    """
    cells = {}
    nets = {}
    order = []
    queue = list(roots)
    while queue:
        net = queue.pop()
        kind = netlist.source(net)
        if kind[0] != "gate" or kind[1] in cells or (net in matched and net not in roots):
            continue
        cells[kind[1]] = f"{prefix}_cell_{len(cells)}"
        order.append(kind[1])
        cell, pins = netlist.module.instances[kind[1]]
        for pin in sorted(pins):
            if not netlist.is_output(cell, pin):
                queue.append(netlist.resolve(pins[pin]))

    def reference(net, root=False):
        kind = netlist.source(net)
        if net in matched and not root:
            return f"net:{matched[net]}"
        if kind[0] == "gate":
            if net not in nets:
                nets[net] = f"{prefix}_net_{len(nets)}"
            return f"new:{nets[net]}"
        raise SystemExit(f"error: {netlist.boundary_name(kind)} has no net in the layout")

    lines = []
    connections = []
    for name in order:
        cell, pins = netlist.module.instances[name]
        lines.append(f"cell {cells[name]} {cell}")
        for pin in sorted(pins):
            connections.append(f"connect {cells[name]} {pin} {reference(netlist.resolve(pins[pin]))}")
    loads = [(root, reference(root, root=True)) for root in roots]
    return lines, [f"net {name}" for name in nets.values()], connections, loads, cells


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("old", help="synthesized netlist of the layout's RTL")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout-netlist", required=True, help="netlist of the routed layout")
    parser.add_argument("--layout-def", required=True, help="DEF of the routed layout")
    parser.add_argument("--top", default="euanthe_xbar")
    parser.add_argument("--registers", nargs="+", required=True,
                        help="patterns of the registers that the RTL patch changes")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--library-dir", required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    outputs = simulation.cell_outputs()
    old = Netlist(arguments.old, arguments.top, outputs)
    new = Netlist(arguments.new, arguments.top, outputs)
    old_sinks, new_sinks = old.sinks(), new.sinks()

    # Registers whose cones changed
    only_old = sorted(f"{name}/{pin}" for name, pin in set(old_sinks) - set(new_sinks))
    only_new = sorted(f"{name}/{pin}" for name, pin in set(new_sinks) - set(old_sinks))
    changed = []
    for key in sorted(set(old_sinks) & set(new_sinks)):
        if old.signature(old_sinks[key]) != new.signature(new_sinks[key]):
            changed.append(key)

    def selected(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.registers)

    taken = [key for key in changed if selected(key[0])]
    left = [key for key in changed if not selected(key[0])]
    problems = []
    if only_old or only_new:
        problems.append("the two netlists differ in their registers or pins")
    named = sorted({name for name in new.module.instances if selected(name)})
    if not named:
        problems.append("no register matches --registers")
    for name in named:
        if not any(key[0] == name for key in changed):
            problems.append(f"{name}: named but its cone did not change")

    # Functions of the new cones over register outputs and ports
    roots = [new_sinks[key] for key in taken]
    functions = cell_functions(arguments.library_dir)
    reached = cone_of(new, roots)
    everything = set()
    for net in reached:
        everything |= new.support(net, _Anything(), {}) or frozenset()

    # Layout nets of the same functions, nearest to the register fed
    layout = Netlist(arguments.layout_netlist, arguments.top, outputs)
    locations = def_locations(arguments.layout_def)
    members = net_instances(layout)
    layout_support = {}
    by_function = defaultdict(list)
    candidates = set(layout.driver) | {net for net in layout.inputs}
    for net in sorted(candidates):
        support = layout.support(net, everything, layout_support)
        if support:
            order = sorted(support)
            by_function[(tuple(order), layout.table(net, order, functions, {}))].append(net)

    def distance(net, target):
        points = [locations[name] for name in members.get(net, ()) if name in locations]
        if not points:
            return float("inf")
        return min(abs(x - target[0]) + abs(y - target[1]) for x, y in points)

    matched = {}
    new_support = {}
    for net, root in sorted(reached.items(), key=lambda item: str(item[0])):
        support = new.support(net, everything, new_support)
        if not support:
            continue
        order = sorted(support)
        found = by_function.get((tuple(order), new.table(net, order, functions, {})))
        if not found:
            continue
        register = next(name for (name, _), item in zip(taken, roots) if item == root)
        if register not in locations:
            problems.append(f"{register}: not placed in the layout")
            continue
        target = locations[register]
        matched[net] = min(found, key=lambda item: (distance(item, target), item))

    cells, nets, connections, loads, mapping = extract(new, roots, arguments.prefix, matched)
    patch = ["# Cones of the changed registers, from " + arguments.new,
             "# Written by scripts/eco_cones.py; not edited by hand"]
    patch += cells + nets + connections
    patch += [f"load {name} {pin} {reference}" for (name, pin), (_, reference) in zip(taken, loads)]
    Path(arguments.patch).write_text("\n".join(patch) + "\n")

    masters = defaultdict(int)
    for line in cells:
        masters[line.split()[2]] += 1
    used = sorted({line.split()[3][4:] for line in connections if line.split()[3].startswith("net:")})
    report = {
        "old": arguments.old, "new": arguments.new, "layout": arguments.layout_netlist,
        "sinks_compared": len(set(old_sinks) & set(new_sinks)),
        "changed": [f"{name}/{pin}" for name, pin in changed],
        "taken": [f"{name}/{pin}" for name, pin in taken],
        "left_structural": [f"{name}/{pin}" for name, pin in left],
        "only_old": only_old, "only_new": only_new,
        "layout_nets_used": used,
        "cone_cells": len(cells), "cone_masters": dict(sorted(masters.items())),
        "cone_cells_from": {new_name: old_name for old_name, new_name in mapping.items()},
        "problems": problems,
    }
    Path(arguments.report).write_text(json.dumps(report, indent=2) + "\n")
    print(f"sinks compared {report['sinks_compared']}, changed {len(changed)}, "
          f"taken {len(taken)}, left as synthesis restructured them {len(left)}")
    for name, pin in taken:
        print(f"taken {name}/{pin}")
    print(f"cone cells {len(cells)}: " + ", ".join(f"{m} {n}" for m, n in sorted(masters.items())))
    print(f"layout nets joined {len(used)}: " + " ".join(used))
    for problem in problems:
        print("error: " + problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
