#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py
# Holds the layout to its floorplan and scan targets
# ----------------------------------------------------------------------
"""Check a floorplan DEF, a placed DEF and the flow settings.

Usage: check_floorplan.py --floorplan DEF --placed DEF --settings MK
                          [--fragment MK] [--chains N|FILE] [--pins DEF]
                          [--pending LIST] --lef LEF...
Exits 1 on any miss, and on any input that can't be read. A utilization
miss is left open, not failed, where the pending list holds a row
floorplan_utilization.
"""

import argparse
import re
import sys

UTILIZATION = (55.0, 57.0)
KEEPOUT     = (1 / 5, 1 / 4)
MACRO       = "fakeregfile_128x64"
ORIENTS     = {"N": "R0", "FN": "MY"}
LAYERS      = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CHANNEL_MIN = 14.0
NO_AREA     = ("TAPCELL", "FILLER", "DECAP")
PENDING_KEY = "floorplan_utilization"


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def pending_keys(path):
    keys = set()
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def statements(text, section):
    found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not found:
        return []
    return [s.strip() for s in found.group(1).split(";") if s.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for found in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in found.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
        location = None
        if placed:
            location = (int(placed.group(2)) / units, int(placed.group(3)) / units,
                        placed.group(4))
        components[words[1]] = (words[2], location)
    pins = {}
    for item in statements(text, "PINS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
        net = re.search(r"\+ NET (\S+)", item)
        pins[words[1]] = (net.group(1) if net else None,
                          (int(placed.group(2)) / units, int(placed.group(3)) / units)
                          if placed else None)
    nets = {}
    for item in statements(text, "NETS"):
        words = item.split()
        nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
    special = []
    for item in statements(text, "SPECIALNETS"):
        for found in re.finditer(
                r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+)(?: \d+)? \)"
                r" \( (\S+) (\S+)(?: \d+)? \)", item):
            layer, width, x0, y0, x1, y1 = found.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(width) / 2
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            special.append((layer, *(v / units for v in box)))
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "special": special}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def overlaps(box, area, margin=0.0):
    return (box[0] < area[2] - margin and box[2] > area[0] + margin
            and box[1] < area[3] - margin and box[3] > area[1] + margin)


def macro_box(sizes, master, location):
    width, height = sizes[master]
    if location[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--fragment")
    parser.add_argument("--chains", default="16",
                        help="chain count, or the chains file that the flow writes")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pins", help="DEF whose die and pins the placed DEF must keep")
    parser.add_argument("--pending", help="pending list whose rows may leave the utilization open")
    options = parser.parse_args()
    if options.chains.isdigit():
        options.chains = int(options.chains)
    else:
        with open(options.chains) as handle:
            options.chains = sum(1 for line in handle if line.startswith("chain "))

    misses = []
    if options.chains < 1:
        misses.append("no scan chain to check")
    sizes = read_lef_sizes(options.lef)
    floorplan = read_def(options.floorplan)
    placed = read_def(options.placed)
    settings = read_settings(options.settings)
    if options.fragment:
        settings.update(read_settings(options.fragment))

    # ------------------------------------------------------------------
    # Outline and keep-out
    # ------------------------------------------------------------------
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    keepout = (die[2] - KEEPOUT[0] * width, die[3] - KEEPOUT[1] * height, die[2], die[3])
    if "FLOORPLAN_KEEPOUT" in settings:
        keepout = tuple(float(v) for v in settings["FLOORPLAN_KEEPOUT"].split())
    rows = floorplan["rows"]
    if not rows:
        misses.append("floorplan DEF has no rows")
        core = die
    else:
        row_height = min(r[1] for r in rows if r[1] > min(q[1] for q in rows)) - \
            min(r[1] for r in rows)
        core = (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[2] for r in rows), max(r[1] for r in rows) + row_height)
    core = tuple(float(v) for v in settings["CORE_AREA"].split()) \
        if "CORE_AREA" in settings else core

    # ------------------------------------------------------------------
    # Utilization at the floorplan
    # ------------------------------------------------------------------
    area = 0.0
    for name, (master, location) in floorplan["components"].items():
        if master.startswith(NO_AREA):
            continue
        if master not in sizes:
            misses.append(f"no LEF size for {master}")
            break
        area += sizes[master][0] * sizes[master][1]
    keep_in_core = max(0.0, core[2] - keepout[0]) * max(0.0, core[3] - keepout[1])
    free = (core[2] - core[0]) * (core[3] - core[1]) - keep_in_core
    utilization = 100 * area / free
    print(f"utilization at floorplan  {utilization:6.2f} %")
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        miss = f"utilization {utilization:.2f} % outside {UTILIZATION}"
        if options.pending and PENDING_KEY in pending_keys(options.pending):
            print(f"OPEN {miss}, listed as {PENDING_KEY}")
        else:
            misses.append(miss)

    # ------------------------------------------------------------------
    # Keep-out
    # ------------------------------------------------------------------
    for name, (master, location) in placed["components"].items():
        if location is None:
            misses.append(f"{name} is not placed")
            continue
        if master in sizes and overlaps(macro_box(sizes, master, location), keepout, 0.001):
            misses.append(f"{name} lies in the keep-out")
    for layer, x0, y0, x1, y1 in placed["special"]:
        if overlaps((x0, y0, x1, y1), keepout, margin=0.001):
            misses.append(f"supply wire on {layer} in the keep-out at {x0:.2f} {y0:.2f}")
            break

    # ------------------------------------------------------------------
    # Pins by side
    # ------------------------------------------------------------------
    edge = 0.5
    for name, (net, location) in placed["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if location is None:
            misses.append(f"pin {name} is not placed")
            continue
        x, y = location
        if name.startswith("in_"):
            good = x <= die[0] + edge
        elif name.startswith("out_"):
            good = x >= die[2] - edge and y < keepout[1]
        else:
            good = y <= die[1] + edge
        if not good:
            misses.append(f"pin {name} at {x:.2f} {y:.2f} is on the wrong side")
    for name, target in (("in_clk", (die[0], (die[1] + die[3]) / 2)),
                         ("out_clk", (die[2], keepout[1])),
                         ("scan_clk", ((die[0] + die[2]) / 2, die[1]))):
        location = placed["pins"].get(name, (None, None))[1]
        if location is None or abs(location[0] - target[0]) + abs(location[1] - target[1]) > 5:
            misses.append(f"{name} is not at its planned place")

    # Data pins run in slot order from the south end of their edge, so
    # that bit k of a data port lies above bit k - 1.
    for port in ("in_data", "out_data"):
        heights = {}
        for name, (net, location) in placed["pins"].items():
            found = re.fullmatch(rf"{port}\\?\[(\d+)\\?\]", name)
            if found and location is not None:
                heights[int(found.group(1))] = location[1]
        order = [heights[index] for index in sorted(heights)]
        turns = sum(1 for low, high in zip(order, order[1:]) if high <= low)
        if turns:
            misses.append(f"{port} pins out of slot order ({turns} of {len(order)})")

    # ------------------------------------------------------------------
    # Die and pins of the earlier release
    # ------------------------------------------------------------------
    # Each pin statement (net, direction, use, layer, shape, place) and the
    # order of the statements must be the reference's. A pin that the flow
    # fixed is written FIXED until the final stage writes it PLACED, so the
    # status is not compared.
    def pin_statements(text):
        return [re.sub(r"\+ (?:FIXED|PLACED) \(", "+ PLACED (", " ".join(item.split()))
                for item in statements(text, "PINS")]

    if options.pins:
        with open(options.pins) as handle:
            reference_text = handle.read()
        with open(options.placed) as handle:
            placed_text = handle.read()
        reference = pin_statements(reference_text)
        current = pin_statements(placed_text)
        if not reference:
            misses.append(f"{options.pins} holds no pins")
        if read_def(options.pins)["die"] != die:
            misses.append("die differs from the reference")
        if [item.split()[1] for item in reference] != [item.split()[1] for item in current]:
            misses.append("pin names or pin order differ from the reference")
        else:
            moved = [old.split()[1] for old, new in zip(reference, current) if old != new]
            for name in moved[:10]:
                misses.append(f"pin {name} differs from the reference")
            if len(moved) > 10:
                misses.append(f"{len(moved) - 10} more pins differ from the reference")
        print(f"pins kept from reference  {len(reference) - len(set(reference) - set(current)):6d}"
              f" of {len(reference)}")

    # ------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------
    macros = [(name, location) for name, (master, location) in placed["components"].items()
              if master == MACRO]
    if len(macros) != 16:
        misses.append(f"{len(macros)} SRAMs placed, 16 planned")
    columns = sorted({round(location[0], 3) for name, location in macros if location})
    for name, location in macros:
        if location is None or location[2] not in ORIENTS:
            misses.append(f"SRAM {name} orientation {location and location[2]} is not MY or R0")
            continue
        if overlaps(macro_box(sizes, MACRO, location), keepout):
            misses.append(f"SRAM {name} lies in the keep-out")
    if "FLOORPLAN_COLUMNS" in settings:
        planned = [float(v) for v in settings["FLOORPLAN_COLUMNS"].split()]
        block = (planned[0], float(settings["FLOORPLAN_ROWS"].split()[0]),
                 planned[-1] + sizes[MACRO][0],
                 float(settings["FLOORPLAN_ROWS"].split()[-1]) + sizes[MACRO][1])
        for name, location in macros:
            box = macro_box(sizes, MACRO, location)
            if box[0] < block[0] - 0.01 or box[2] > block[2] + 0.01 or \
               box[1] < block[1] - 0.01 or box[3] > block[3] + 0.01:
                misses.append(f"SRAM {name} lies outside the SRAM block")
    if len(columns) == 4:
        for west, east in ((0, 1), (2, 3)):
            channel = columns[east] - columns[west] - sizes[MACRO][0]
            if channel < CHANNEL_MIN:
                misses.append(f"channel of {channel:.2f} um is under {CHANNEL_MIN}")
    else:
        misses.append(f"SRAMs stand in {len(columns)} columns, 4 planned")

    # ------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if settings.get(key) not in LAYERS:
            misses.append(f"{key} = {settings.get(key)} is outside M1..M7")
    for layer, *rest in placed["special"]:
        if layer not in LAYERS:
            misses.append(f"supply wire on {layer}, above M7")
            break

    # ------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------
    # Follow each chain from scan_in through SI pins, and through buffers
    # that repair may have put on a chain net, to its scan_out port.
    components = placed["components"]
    loads = {}
    drives = {}
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst, pin))
            if pin in ("QN", "Y"):
                drives[inst] = net

    # Repair can also leave inverter pairs on a chain net, so the search
    # goes through inverters too, and looks for the port before an SI.
    # Repair also takes clock inverters (CKINVDC) and delay cells (HB) as
    # data buffers.
    def next_net(start):
        for wanted in ("PIN", "SI"):
            level = [start]
            for depth in range(12):
                for net in level:
                    for inst, pin in loads.get(net, []):
                        if wanted == "SI" and pin == "SI":
                            return "flop", drives.get(inst)
                        if wanted == "PIN" and inst == "PIN" and pin.startswith("scan_out"):
                            return pin, None
                level = [drives.get(inst) for net in level for inst, pin in loads.get(net, [])
                         if pin == "A" and components.get(inst, ("",))[0].startswith(("BUF", "INV", "CKINV", "HB"))]
        return None, None

    chains = 0
    for index in range(options.chains):
        net = placed["pins"].get(f"scan_in[{index}]", (None, None))[0]
        length = 0
        end = None
        while net is not None and length <= len(components):
            kind, net = next_net(net)
            if kind == "flop":
                length += 1
            else:
                end = kind
                break
        if end == f"scan_out[{index}]" and length > 0:
            chains += 1
        else:
            misses.append(f"chain {index} ends at {end} after {length} flops, not at scan_out[{index}]")
    print(f"scan chains stitched      {chains:6d}")

    for miss in misses:
        print(f"MISS {miss}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, AttributeError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL cannot check: {error}")
        sys.exit(1)
