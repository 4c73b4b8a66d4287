#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py
# Power of a sign-off run by group, unit and cell
# ----------------------------------------------------------------------
import argparse
import collections
import csv
import json
import os
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
MACRO = "fakeregfile_128x64"
LIMITS = ROOT / "signoff" / "euanthe_xbar.limits.toml"
TOLERANCE_MW = 0.01

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "workload_ns", "workload_energy_nj")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
KINDS = ("internal", "switching", "leakage", "total")

# Units by the first component of the instance name
UNITS = (
    (re.compile(r"^u_ingress\."), "ingress crossbar"),
    (re.compile(r"^u_scheduler\."), "frame scheduler"),
    (re.compile(r"^u_egress\."), "egress crossbar"),
    (re.compile(r"^u_ring\.u_(in|out)_maps\."), "map banks"),
    (re.compile(r"^u_ring\."), "ring node"),
    (re.compile(r"^g_bank\[\d+\]\."), "bank pairs"),
    (re.compile(r"^u_(in|out)_clock\."), "clock controllers"),
    (re.compile(r"^u_(in|out|ring|in_ring)_reset\."), "reset synchronizers"),
)
UNIT_ORDER = [unit for _, unit in UNITS]

# Cells that synthesis left without a hierarchy or that the layout added
CLASSES = (
    (re.compile(r"^_\d+_$"), "unnamed logic"),
    (re.compile(r"^clkbuf_\w+$"), "clock tree buffers"),
    (re.compile(r"^sram_(clock|gate)_buffer_\d+$"), "SRAM clock buffers"),
    (re.compile(r"^(eco_)?hold_?\d+$"), "hold buffers"),
    (re.compile(r"^(rebuffer|split|load_slew)\d+$"), "repair buffers"),
    (re.compile(r"^remap\d+$"), "rebuilt logic"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^eco1_(cell_|slew_buffer)\d+$"), "ECO 1 cells"),
    (re.compile(r"^(ECO1_)?FILLER_\d+_\d+$|^PHY_EDGE_ROW_[\w]+$|^TAP_TAPCELL_ROW_[\d_]+$"),
     "fill, tap and end cells"),
)
CLASS_ORDER = ["named cells of the units", "SRAM macros"] + [name for _, name in CLASSES]
PHYSICAL = "fill, tap and end cells"
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")

# Fast clock periods of the workload (grade 1) and of grade 2, in ps
GRADE1_PERIODS_PS = {"in_clk": 666, "out_clk": 640}
GRADE2_PERIODS_PS = {"in_clk": 625, "out_clk": 600}
RING_UNITS = ("map banks", "ring node", "reset synchronizers")
FAST_RESETS = ("u_in_reset.", "u_out_reset.", "u_in_ring_reset.")

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
# The access gates of revision 2 in front of each SRAM clock pin
SRAM_GATE = re.compile(r"\.u_(wclk|rclk)_gate$")
# The clock port of the domain that registers each SRAM port's enable
DOMAIN_PORTS = {"wclk": "in_clk", "rclk": "out_clk"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOURS = ("R", "L", "SL")

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
INPUT_PIN = re.compile(r"^([A-E][1-4]?|CI|CLK|ENA|SE|SI|RESETN|SETN|wclk|rclk|wen_in|ren_in|"
                       r"waddr_in|raddr_in|wdata_in|wmask_in)$")

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
APPLY = "foreach {objects setter} "
DELIVERED = re.compile(r"^converter (\d+): (\d+) delivered\b")
SAMPLES_PER_WORD = 4


class BreakdownError(Exception):
    pass


def require(path):
    if not path.is_file():
        raise BreakdownError(f"missing file {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise BreakdownError(f"{where}: '{text}' is not a number") from None


# Report and limits

def read_report(path):
    with open(require(path)) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise BreakdownError(f"{path}: {error}") from None
    figures = report.get("figures", report)
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError(f"{path}: no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def read_fixed_macro_mw(path, macro):
    with open(require(path), "rb") as handle:
        limits = tomllib.load(handle)
    value = limits.get("power", {}).get("macro_mw", {}).get(macro)
    if not isinstance(value, (int, float)):
        raise BreakdownError(f"{path}: no power.macro_mw.{macro}")
    return float(value)


# Liberty energy of the macro clock pins

def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = {"head": "", "items": [], "groups": []}
    stack = [root]
    for found in re.finditer(r"([^{};]*)([{};])", text):
        body, mark = found.group(1).strip(), found.group(2)
        if mark == "{":
            group = {"head": body, "items": [], "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif mark == ";":
            if body:
                stack[-1]["items"].append(body)
        else:
            if body:
                stack[-1]["items"].append(body)
            if len(stack) == 1:
                raise BreakdownError("unbalanced braces in the Liberty file")
            stack.pop()
    if len(stack) != 1:
        raise BreakdownError("unbalanced braces in the Liberty file")
    return root


def head_is(group, kind, name=None):
    found = re.match(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)$", group["head"])
    return bool(found) and found.group(1) == kind and (name is None or found.group(2) == name)


def attribute(group, name):
    for item in group["items"]:
        found = re.match(rf"^{name}\s*:\s*\"?([^\"]*)\"?$", item)
        if found:
            return found.group(1).strip()
    return None


def energy_unit_pj(library, path):
    cap = None
    for item in library["items"]:
        found = re.match(r"^capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)$", item)
        if found:
            cap = float(found.group(1)) * {"ff": 1e-3, "pf": 1.0}.get(found.group(2).lower(), 0)
    volt = attribute(library, "voltage_unit")
    scale = {"1V": 1.0, "1mV": 1e-3}.get(volt or "")
    if not cap or scale is None:
        raise BreakdownError(f"{path}: no capacitive_load_unit or voltage_unit to size the energy")
    return cap * scale * scale


def read_clock_energy(path, macro):
    with open(require(path)) as handle:
        top = liberty_groups(handle.read())
    libraries = [group for group in top["groups"] if head_is(group, "library")]
    if len(libraries) != 1:
        raise BreakdownError(f"{path}: expected one library group")
    library = libraries[0]
    unit = energy_unit_pj(library, path)
    cells = [group for group in library["groups"] if head_is(group, "cell", macro)]
    if len(cells) != 1:
        raise BreakdownError(f"{path}: no cell {macro}")
    energy = {}
    for pin_name in ("wclk", "rclk"):
        pins = [group for group in cells[0]["groups"] if head_is(group, "pin", pin_name)]
        if len(pins) != 1:
            raise BreakdownError(f"{path}: {macro} has no pin {pin_name}")
        powers = [group for group in pins[0]["groups"] if head_is(group, "internal_power")]
        if len(powers) != 1:
            raise BreakdownError(f"{path}: {macro}/{pin_name} needs exactly one internal_power")
        if attribute(powers[0], "when") is not None:
            raise BreakdownError(f"{path}: {macro}/{pin_name} internal power has a condition")
        edges = {}
        for table in powers[0]["groups"]:
            kind = re.match(r"^(rise_power|fall_power)\s*\(", table["head"])
            values = [item for item in table["items"] if item.startswith("values")]
            if not kind or len(values) != 1:
                continue
            numbers = {float(value) for value in re.findall(r"[-\d.eE+]+", values[0].split("(", 1)[1])}
            if len(numbers) != 1:
                raise BreakdownError(f"{path}: {macro}/{pin_name} {kind.group(1)} depends on the slew")
            edges[kind.group(1)] = numbers.pop() * unit
        if set(edges) != {"rise_power", "fall_power"}:
            raise BreakdownError(f"{path}: {macro}/{pin_name} lacks rise_power or fall_power")
        energy[pin_name] = edges
    return energy


# Instance table

def classify(name, cell, macro):
    if cell == macro:
        if not re.match(r"^g_bank\[\d+\]\.u_bank\.u_bank[01]\.u_ram$", name):
            raise BreakdownError(f"macro {name} is not a bank pair's u_ram")
        return "SRAM macros", "bank pairs"
    for pattern, unit in UNITS:
        if pattern.match(name):
            return "named cells of the units", unit
    if "." in name:
        raise BreakdownError(f"instance {name} ({cell}) lies in no known unit")
    for pattern, kind in CLASSES:
        if pattern.match(name):
            if (kind == PHYSICAL) != bool(PHYSICAL_MASTER.match(cell)):
                raise BreakdownError(f"instance {name} is a {cell}, which its name does not fit")
            return kind, None
    raise BreakdownError(f"unclassified instance {name} ({cell})")


def read_instances(path, macro):
    rows = []
    with open(require(path), newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise BreakdownError(f"{path}: empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise BreakdownError(f"{path}: no column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        seen = set()
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise BreakdownError(f"{path}:{line}: {len(fields)} fields, {len(header)} expected")
            where = f"{path}:{line}"
            name, cell = fields[index["instance"]], fields[index["cell"]]
            if not name or not cell:
                raise BreakdownError(f"{where}: empty instance or cell")
            if name in seen:
                raise BreakdownError(f"{where}: instance {name} listed twice")
            seen.add(name)
            power = {kind: number(fields[index[f"{kind}_w"]], where) * 1e3 for kind in KINDS}
            parts = power["internal"] + power["switching"] + power["leakage"]
            if abs(parts - power["total"]) > 1e-9 + 1e-6 * abs(power["total"]):
                raise BreakdownError(f"{where}: total_w is not the sum of its parts")
            kind, unit = classify(name, cell, macro)
            rows.append({"name": name, "cell": cell, "kind": kind, "unit": unit, **power})
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


# Switching activity

def read_activity(path):
    activity, applying, depth = {}, False, 0
    with open(require(path)) as handle:
        for line, text in enumerate(handle, start=1):
            text = text.strip()
            where = f"{path}:{line}"
            # The file ends in the loop that hands the values to the timer
            if text.startswith(APPLY) and not applying:
                applying = True
            if applying:
                depth += text.count("{") - text.count("}")
                if ACTIVITY.match(text):
                    raise BreakdownError(f"{where}: activity after the loop that applies it")
                continue
            if not text or text.startswith("#"):
                continue
            found = ACTIVITY.match(text)
            if not found:
                raise BreakdownError(f"{where}: unparsed line: {text[:80]}")
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            activity[name] = (number(found.group(2), where), number(found.group(3), where))
    if applying and depth != 0:
        raise BreakdownError(f"{path}: the closing loop is cut short")
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


# Samples that the testbench saw leave each converter

def read_delivered(path):
    delivered = {}
    with open(require(path)) as handle:
        for text in handle:
            found = DELIVERED.match(text.strip())
            if found:
                delivered[int(found.group(1))] = int(found.group(2))
    if not delivered:
        raise BreakdownError(f"{path}: no line 'converter N: M delivered'")
    return delivered


# Netlist

def read_netlist(path):
    with open(require(path)) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise BreakdownError(f"{path}: no module")
    body = module.group(2)
    ports = {}
    for found in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for port in found.group(5).split(","):
            port = port.strip().lstrip("\\")
            if found.group(2):
                high, low = int(found.group(3)), int(found.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{port}[{bit}]"] = found.group(1)
            else:
                ports[port] = found.group(1)
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;\s*$",
                           re.S | re.M)
    for found in statement.finditer(body):
        master, name, pins = found.group(1), found.group(2).lstrip("\\"), found.group(3)
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
            nets = [net.strip().lstrip("\\") for net in pin.group(2).strip("{}").split(",")]
            nets = [net for net in nets if net and not re.match(r"^\d+'[bhd]", net)]
            if pin.group(1) not in OUTPUT_PINS and not INPUT_PIN.match(pin.group(1)):
                raise BreakdownError(f"{path}: pin {pin.group(1)} of {master} is of no known direction")
            connections[pin.group(1)] = nets
        if name in cells:
            raise BreakdownError(f"{path}: instance {name} appears twice")
        cells[name] = (master, connections)
    if re.search(r"^\s*assign\b", body, re.M):
        raise BreakdownError(f"{path}: assign statements are not followed")
    drivers, loads = {}, collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    for name, (_, connections) in cells.items():
        for pin, nets in connections.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return {"cells": cells, "drivers": drivers, "loads": loads}


def output_nets(netlist, name):
    _, connections = netlist["cells"][name]
    return [net for pin, nets in connections.items() if pin in OUTPUT_PINS for net in nets]


def reached(netlist, named, label):
    """Collect the labels of the named cells and ports that each other cell drives."""
    sinks = {}
    for start in netlist["cells"]:
        if start in named or start in sinks:
            continue
        stack, active = [(start, False)], set()
        while stack:
            name, done = stack.pop()
            if done:
                found = set()
                for net in output_nets(netlist, name):
                    for load, pin in netlist["loads"].get(net, []):
                        if load == "port" or load in named:
                            found.add(label(load, pin))
                        else:
                            found |= sinks[load]
                sinks[name] = frozenset(found)
                active.discard(name)
                continue
            if name in sinks:
                continue
            if name in active:
                raise BreakdownError(f"loop through unnamed cells at {name}")
            active.add(name)
            stack.append((name, True))
            for net in output_nets(netlist, name):
                for load, _ in netlist["loads"].get(net, []):
                    if load != "port" and load not in named and load not in sinks:
                        if load not in netlist["cells"]:
                            raise BreakdownError(f"load {load} is not in the netlist")
                        stack.append((load, False))
    return sinks


def attribute_by_loads(rows, netlist):
    unit_of = {row["name"]: row["unit"] for row in rows if row["unit"]}
    sinks = reached(netlist, unit_of, lambda load, pin: "output ports" if load == "port" else unit_of[load])
    attributed = {}
    for name, found in sinks.items():
        if not found:
            attributed[name] = "no load"
        elif len(found) == 1:
            attributed[name] = next(iter(found))
        else:
            attributed[name] = "several units"
    return attributed


def pin_kinds(rows, netlist, macro):
    """Sort the pins that each cell outside the units drives into SRAM, scan and other inputs."""
    cell_of = {row["name"]: row["cell"] for row in rows if row["unit"]}

    def label(load, pin):
        if load == "port":
            return "output ports"
        if cell_of[load] == macro:
            return "SRAM inputs"
        return "scan inputs" if pin == "SI" else "other inputs"

    return {name: " and ".join(sorted(found)) or "no load"
            for name, found in reached(netlist, cell_of, label).items()}


def clock_trees(rows, netlist):
    """Name the root of every tree buffer and find the controllers' muxes."""
    kind_of = {row["name"]: row["kind"] for row in rows}
    cells, drivers = netlist["cells"], netlist["drivers"]

    def collapse(name):
        return re.sub(r"\[\d+\]", "[*]", name)

    roots, muxes = {}, {}
    for name, (master, connections) in cells.items():
        if kind_of.get(name) != "clock tree buffers":
            continue
        net, seen = connections.get("A", [None])[0], 0
        while True:
            driver = drivers.get(net)
            if driver is None:
                raise BreakdownError(f"clock net {net} above {name} has no driver")
            if driver[0] == "port" or kind_of.get(driver[0]) != "clock tree buffers":
                break
            net = cells[driver[0]][1]["A"][0]
            seen += 1
            if seen > 100:
                raise BreakdownError(f"tree above {name} does not end")
        if driver[0] == "port":
            roots[name] = f"{driver[1]} port"
            continue
        source, (source_master, source_pins) = driver[0], cells[driver[0]]
        if CLOCK_GATE.match(source_master):
            roots[name] = collapse(source)
            continue
        gates = [drivers.get(net, ("", ""))[0] for pin, nets in source_pins.items()
                 if pin not in OUTPUT_PINS for net in nets]
        gates = {gate for gate in gates if gate in cells and CLOCK_GATE.match(cells[gate][0])}
        if len(gates) != 1:
            raise BreakdownError(f"tree root {source} ({source_master}) is fed by no single clock gate")
        controller = gates.pop().split(".")[0]
        muxes[source] = controller
        roots[name] = f"mux of {controller}"
    return roots, muxes


# Report tables

def table(title, header, lines):
    widths = [max(len(str(line[index])) for line in [header] + lines) for index in range(len(header))]
    print()
    print(title)
    print("-" * len(title))
    for line in [header] + lines:
        print("  ".join(f"{word:<{widths[0]}}" if index == 0 else f"{word:>{widths[index]}}"
                        for index, word in enumerate(line)))


def mw(value):
    return f"{value:.3f}"


def summed(rows):
    total = {kind: 0.0 for kind in KINDS}
    for row in rows:
        for kind in KINDS:
            total[kind] += row[kind]
    return total


def breakdown(run, liberty, limits, macro):
    figures = read_report(run / "report.json")
    fixed_mw = read_fixed_macro_mw(limits, macro)
    energy = read_clock_energy(liberty, macro)
    rows = read_instances(run / "power" / "instances.tsv", macro)
    activity = read_activity(run / "activity" / "activity.tcl")
    netlist = read_netlist(run / "layout" / "final.v")
    delivered = read_delivered(run / "activity" / "run.log")
    workload_s = figures["workload_ns"] * 1e-9
    failures = []

    macros = sorted((row for row in rows if row["kind"] == "SRAM macros"),
                    key=lambda row: [int(part) if part.isdigit() else part
                                     for part in re.split(r"(\d+)", row["name"])])
    if not macros:
        raise BreakdownError(f"no {macro} instance in the instance table")

    logic = {row["name"] for row in rows if row["kind"] != PHYSICAL}
    absent = sorted(logic - set(netlist["cells"]))
    extra = sorted(set(netlist["cells"]) - logic)
    if absent or extra:
        raise BreakdownError(f"instance table and netlist differ: {len(absent)} instances not in the "
                             f"netlist (first {absent[:1]}), {len(extra)} cells not in the table "
                             f"(first {extra[:1]})")
    for row in rows:
        if row["kind"] != PHYSICAL and netlist["cells"][row["name"]][0] != row["cell"]:
            raise BreakdownError(f"instance {row['name']} is a {row['cell']} in the table and a "
                                 f"{netlist['cells'][row['name']][0]} in the netlist")

    # Groups
    total = summed(rows)
    macro_rows = summed(macros)
    fixed_total = fixed_mw * len(macros)
    print(f"Run {run}")
    print(f"Workload {figures['workload_ns']:.1f} ns, {figures['workload_energy_nj']:.2f} nJ")
    print(f"{macro}: {len(macros)} macros, fixed {fixed_mw:g} mW each from {limits.name}")
    for pin_name in ("wclk", "rclk"):
        print(f"{macro}/{pin_name}: {energy[pin_name]['rise_power']:g} pJ rising, "
              f"{energy[pin_name]['fall_power']:g} pJ falling, every edge")
    lines = [(name.replace("_mw", "").replace("_", " "), mw(figures[name]),
              f"{100 * figures[name] / figures['power_mw']:.1f}")
             for name in FIGURES[:8]]
    lines.insert(4, ("fixed macro power", mw(fixed_total), f"{100 * fixed_total / figures['power_mw']:.1f}"))
    table("Power by group (report.json)", ("group", "mW", "%"), lines)

    print()
    checks = [("instances and fixed macro power", total["total"] + fixed_total, figures["power_mw"], "mW"),
              ("internal", total["internal"], figures["internal_power_mw"], "mW"),
              ("switching", total["switching"], figures["switching_power_mw"], "mW"),
              ("leakage", total["leakage"], figures["leakage_power_mw"], "mW"),
              ("macros and fixed macro power", macro_rows["total"] + fixed_total,
               figures["macro_power_mw"], "mW"),
              ("energy over the workload", figures["power_mw"] * figures["workload_ns"] * 1e-3,
               figures["workload_energy_nj"], "nJ")]
    for label, ours, theirs, unit in checks:
        verdict = "ok" if abs(ours - theirs) <= TOLERANCE_MW else "MISMATCH"
        print(f"{verdict:8} {label}: {ours:.4f} against {theirs:.4f} {unit} (tolerance {TOLERANCE_MW})")
        if verdict != "ok":
            failures.append(f"{label} {ours:.4f} differs from the report's {theirs:.4f}")

    # Classes and units
    lines = []
    for kind in CLASS_ORDER:
        members = [row for row in rows if row["kind"] == kind]
        power = summed(members)
        lines.append((kind, str(len(members)), mw(power["internal"]), mw(power["switching"]),
                      mw(power["leakage"]), mw(power["total"])))
    lines.append(("all instances", str(len(rows)), mw(total["internal"]), mw(total["switching"]),
                  mw(total["leakage"]), mw(total["total"])))
    table("Instances by class", ("class", "cells", "internal", "switching", "leakage", "mW"), lines)

    roots, muxes = clock_trees(rows, netlist)
    attributed = attribute_by_loads(rows, netlist)
    for name in muxes:
        attributed[name] = "clock controllers"
    for row in rows:
        row["home"] = row["unit"] or attributed.get(row["name"], PHYSICAL)
    homes = UNIT_ORDER + ["output ports", "several units", "no load", PHYSICAL]
    unknown = {row["home"] for row in rows} - set(homes)
    if unknown:
        raise BreakdownError(f"no place in the unit table for {sorted(unknown)}")
    lines = []
    for home in homes:
        named = [row for row in rows if row["unit"] == home]
        loaded = [row for row in rows if not row["unit"] and row["home"] == home]
        lines.append((home, str(len(named)), mw(summed(named)["total"]), str(len(loaded)),
                      mw(summed(loaded)["total"]), mw(summed(named + loaded)["total"])))
    lines.append(("all instances", str(sum(1 for row in rows if row["unit"])),
                  mw(summed([row for row in rows if row["unit"]])["total"]),
                  str(sum(1 for row in rows if not row["unit"])),
                  mw(summed([row for row in rows if not row["unit"]])["total"]), mw(total["total"])))
    table("Instances by unit (named cells by name, the others by the named cells they drive)",
          ("unit", "named", "mW", "others", "mW", "total mW"), lines)

    kinds = [kind for kind in CLASS_ORDER[2:] if kind != PHYSICAL]
    lines = []
    for home in homes[:-1]:
        members = [row for row in rows if not row["unit"] and row["home"] == home]
        lines.append([home] + [mw(summed([row for row in members if row["kind"] == kind])["total"])
                               for kind in kinds] + [mw(summed(members)["total"])])
    table("Cells outside the units by the unit they drive (mW)", ["unit"] + kinds + ["all"], lines)

    # SRAM clock pins
    lines, sums, pair_reads = [], collections.Counter(), collections.Counter()
    per_edge = {pin_name: (energy[pin_name]["rise_power"] + energy[pin_name]["fall_power"]) / 2
                for pin_name in ("wclk", "rclk")}
    cycles = {}
    for pin_name, port in DOMAIN_PORTS.items():
        if port not in activity:
            raise BreakdownError(f"no activity for clock port {port}")
        cycles[pin_name] = activity[port][0] * workload_s / 2
    for row in macros:
        found = {}
        for pin_name in ("wclk", "rclk", "wen_in", "ren_in"):
            key = f"{row['name']}.{pin_name}"
            if key not in activity:
                raise BreakdownError(f"no activity for macro pin {key}")
            found[pin_name] = activity[key]
        wclk_edges = found["wclk"][0] * workload_s
        rclk_edges = found["rclk"][0] * workload_s
        # The enables are registered on the domain clock, whose cycles the
        # clock port gives; a gated pin has fewer edges than the domain
        writes = found["wen_in"][1] * cycles["wclk"]
        reads = found["ren_in"][1] * cycles["rclk"]
        write_pulses = found["wen_in"][0] * workload_s / 2
        read_pulses = found["ren_in"][0] * workload_s / 2
        wclk_mw = found["wclk"][0] * per_edge["wclk"] * 1e-9
        rclk_mw = found["rclk"][0] * per_edge["rclk"] * 1e-9
        gated_mw = (2 * writes * per_edge["wclk"] + 2 * reads * per_edge["rclk"]) * 1e-9 / workload_s
        pair = int(re.match(r"^g_bank\[(\d+)\]", row["name"]).group(1))
        pair_reads[pair] += reads
        for key, value in (("wclk_edges", wclk_edges), ("rclk_edges", rclk_edges), ("writes", writes),
                           ("reads", reads), ("write_pulses", write_pulses),
                           ("read_pulses", read_pulses), ("wclk_mw", wclk_mw), ("rclk_mw", rclk_mw),
                           ("gated_mw", gated_mw), ("extra_reads", max(0.0, reads - writes)),
                           ("instance_mw", row["total"])):
            sums[key] += value
        lines.append((row["name"].replace(".u_bank.u_bank", " bank ").replace(".u_ram", ""),
                      f"{wclk_edges:.0f}", f"{rclk_edges:.0f}", mw(wclk_mw), mw(rclk_mw),
                      f"{writes:.0f}", f"{reads:.0f}", f"{write_pulses:.0f}", f"{read_pulses:.0f}",
                      f"{round(reads - writes):+d}", mw(gated_mw), mw(row["total"])))
    lines.append(("all macros", f"{sums['wclk_edges']:.0f}", f"{sums['rclk_edges']:.0f}",
                  mw(sums["wclk_mw"]), mw(sums["rclk_mw"]), f"{sums['writes']:.0f}",
                  f"{sums['reads']:.0f}", f"{sums['write_pulses']:.0f}", f"{sums['read_pulses']:.0f}",
                  f"{round(sums['reads'] - sums['writes']):+d}", mw(sums["gated_mw"]),
                  mw(sums["instance_mw"])))
    table(f"SRAM clock pins over the workload ({per_edge['wclk']:g} pJ per wclk edge, "
          f"{per_edge['rclk']:g} pJ per rclk edge)",
          ("macro", "wclk", "rclk", "wclk mW", "rclk mW", "writes", "reads", "wen", "ren",
           "r-w", "gated mW", "macro mW"), lines)
    print("Edges are the pin's toggles over the workload. Writes and reads are the enable's duty")
    print(f"times the domain's cycles ({cycles['wclk']:.0f} on {DOMAIN_PORTS['wclk']}, "
          f"{cycles['rclk']:.0f} on {DOMAIN_PORTS['rclk']}), the cycles that see it high;")
    print("wen and ren are its pulses, half its toggles, which equal them when every access")
    print("is a single-cycle pulse.")
    print("gated mW is the clock power with two wclk edges a write and two rclk edges a read;")
    print("macro mW is the instance's own power, without the fixed power.")

    clock_mw = sums["wclk_mw"] + sums["rclk_mw"]
    saving = clock_mw - sums["gated_mw"]
    print()
    print(f"Gated SRAM clocks (two edges a write on wclk, two a read on rclk): "
          f"{2 * sums['writes'] + 2 * sums['reads']:.0f} edges, {sums['gated_mw']:.3f} mW "
          f"against {clock_mw:.3f} mW free-running")
    print(f"Saving {saving:.3f} mW, block {figures['power_mw'] - saving:.3f} mW")
    extra_mw = 2 * sums["extra_reads"] * per_edge["rclk"] * 1e-9 / workload_s
    print(f"Reads beyond the writes, summed over the macros where reads exceed writes: "
          f"{sums['extra_reads']:.0f}, {extra_mw:.3f} mW at two gated rclk edges each")

    # Reads against the words that left the block
    lines, extra = [], 0.0
    for pair in sorted(pair_reads):
        if pair not in delivered:
            raise BreakdownError(f"run.log gives no delivered samples for converter {pair}")
        words = delivered[pair] / SAMPLES_PER_WORD
        extra += max(0.0, pair_reads[pair] - words)
        lines.append((f"converter {pair}", f"{delivered[pair]}", f"{words:.0f}",
                      f"{pair_reads[pair]:.0f}", f"{round(pair_reads[pair] - words):+d}"))
    table(f"Reads of each bank pair against the words delivered ({SAMPLES_PER_WORD} samples a word)",
          ("pair", "samples", "words", "reads", "extra"), lines)
    print(f"Reads beyond the words delivered: {extra:.0f}, at most "
          f"{2 * extra * per_edge['rclk'] * 1e-9 / workload_s:.3f} mW with gated rclk")

    # Clock tree
    groups = collections.defaultdict(list)
    for row in rows:
        name, cell = row["name"], row["cell"]
        if name in roots:
            groups[f"tree from {roots[name]}"].append(row)
        elif row["kind"] == "SRAM clock buffers":
            loads = [pin for net in output_nets(netlist, name)
                     for _, pin in netlist["loads"].get(net, [])]
            gates = [load for net in output_nets(netlist, name)
                     for load, _ in netlist["loads"].get(net, [])]
            if len(loads) == 1 and loads[0] in ("wclk", "rclk"):
                groups[f"SRAM {loads[0]} buffers"].append(row)
            elif loads and all(pin == "CLK" for pin in loads) \
                    and all(SRAM_GATE.search(gate) for gate in gates):
                groups["SRAM gate buffers"].append(row)
            else:
                raise BreakdownError(f"{name} drives neither one SRAM clock pin nor SRAM clock "
                                     f"gates alone")
        elif SRAM_GATE.search(name):
            groups[f"SRAM {SRAM_GATE.search(name).group(1)} gates"].append(row)
        elif CLOCK_GATE.match(cell):
            owner = row["unit"] or row["home"]
            groups[f"clock gates of {owner}"].append(row)
        elif name in muxes:
            groups["clock muxes of the controllers"].append(row)
    lines, clock_rows = [], []
    for label in sorted(groups):
        members = groups[label]
        clock_rows += members
        power = summed(members)
        lines.append((label, str(len(members)), mw(power["internal"]), mw(power["switching"]),
                      mw(power["leakage"]), mw(power["total"])))
    power = summed(clock_rows)
    lines.append(("all clock cells", str(len(clock_rows)), mw(power["internal"]),
                  mw(power["switching"]), mw(power["leakage"]), mw(power["total"])))
    table("Clock tree cells", ("group", "cells", "internal", "switching", "leakage", "mW"), lines)
    print(f"The report's clock group is {figures['clock_power_mw']:.4f} mW, "
          f"{figures['clock_power_mw'] - power['total']:+.4f} mW against these cells.")

    # Registers and their clock by unit
    clock_names = {row["name"] for row in clock_rows}
    lines = []
    for home in UNIT_ORDER + [home for home in ("output ports", "several units", "no load")
                              if any(row["home"] == home for row in clock_rows)]:
        flops = [row for row in rows if row["unit"] == home and SEQUENTIAL.match(row["cell"])]
        tree = [row for row in rows if row["name"] in clock_names and row["home"] == home]
        lines.append((home, str(len(flops)), mw(summed(flops)["total"]), str(len(tree)),
                      mw(summed(tree)["total"]), mw(summed(flops + tree)["total"])))
    flops = [row for row in rows if SEQUENTIAL.match(row["cell"])]
    lines.append(("all units", str(len(flops)), mw(summed(flops)["total"]), str(len(clock_rows)),
                  mw(power["total"]), mw(summed(flops)["total"] + power["total"])))
    table("Registers and clock cells by unit", ("unit", "flops", "mW", "clock", "mW", "total mW"), lines)

    # Hold buffers
    holds = [row for row in rows if row["kind"] == "hold buffers"]
    masters = collections.defaultdict(list)
    for row in holds:
        masters[row["cell"]].append(row)
    lines = [(cell, str(len(members)), mw(summed(members)["total"]))
             for cell, members in sorted(masters.items(), key=lambda item: -len(item[1]))]
    lines.append(("all hold buffers", str(len(holds)), mw(summed(holds)["total"])))
    table("Hold buffers", ("cell", "count", "mW"), lines)
    driven = pin_kinds(rows, netlist, macro)
    targets = collections.defaultdict(list)
    for row in holds:
        targets[driven[row["name"]]].append(row)
    lines = [(target, str(len(members)), mw(summed(members)["total"]))
             for target, members in sorted(targets.items(), key=lambda item: -len(item[1]))]
    table("Hold buffers by the register and SRAM pins that they drive", ("pins", "count", "mW"), lines)

    # Leakage by threshold
    lines, by_flavour = [], collections.defaultdict(list)
    for row in rows:
        if row["kind"] == "SRAM macros":
            by_flavour["macro"].append(row)
            continue
        found = FLAVOUR.search(row["cell"])
        if not found:
            raise BreakdownError(f"cell {row['cell']} of {row['name']} has no threshold suffix")
        by_flavour[found.group(1)].append(row)
    for flavour in FLAVOURS + ("macro",):
        members = by_flavour[flavour]
        logic_members = [row for row in members if row["kind"] != PHYSICAL]
        lines.append((flavour, str(len(logic_members)), str(len(members) - len(logic_members)),
                      mw(summed(members)["leakage"]),
                      f"{100 * summed(members)['leakage'] / total['leakage']:.1f}" if total["leakage"] else "0.0"))
    lines.append(("all", str(len(logic)), str(len(rows) - len(logic)), mw(total["leakage"]), "100.0"))
    table("Leakage by threshold", ("flavour", "cells", "physical", "mW", "%"), lines)

    # Estimate at speed grade 2
    # The workload runs the fast clocks at grade 1's periods. At grade 2
    # each fast-domain edge comes 1.067 (out_clk) or 1.066 (in_clk) times
    # as often, so the internal and switching power of every instance
    # outside the ring domain is scaled by the larger ratio. Leakage, the
    # fixed macro power and the ring domain stay as measured.
    ratio = max(GRADE1_PERIODS_PS[clock] / GRADE2_PERIODS_PS[clock] for clock in GRADE1_PERIODS_PS)
    fast = [row for row in rows if row["unit"] not in RING_UNITS or row["name"].startswith(FAST_RESETS)]
    fast_dynamic = sum(row["internal"] + row["switching"] for row in fast)
    estimate = figures["power_mw"] + (ratio - 1.0) * fast_dynamic
    table("Estimate at speed grade 2", ("item", "mW"), [
        ("measured at the workload's periods", mw(figures["power_mw"])),
        ("internal and switching outside the ring domain", mw(fast_dynamic)),
        (f"scaled by {ratio:.4f}", mw(ratio * fast_dynamic)),
        ("estimate at grade 2's clocks", mw(estimate))])

    return failures


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off power run")
    parser.add_argument("run", type=pathlib.Path, help="run folder (--out of the sign-off run)")
    parser.add_argument("--liberty", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent"))
                        / "platforms" / "asap7" / "lib" / "NLDM" / f"{MACRO}.lib",
                        help="Liberty file of the macro")
    parser.add_argument("--limits", type=pathlib.Path, default=LIMITS,
                        help="locked limits with power.macro_mw")
    parser.add_argument("--macro", default=MACRO, help="macro cell name")
    args = parser.parse_args()

    try:
        failures = breakdown(args.run, args.liberty, args.limits, args.macro)
    except BreakdownError as error:
        print(f"power_breakdown: ERROR {error}", file=sys.stderr)
        return 1
    print()
    if failures:
        for failure in failures:
            print(f"power_breakdown: FAIL {failure}")
        return 1
    print("power_breakdown: PASS, the instances add up to the report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
