#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_readback.py
# Hand-off views against the routed block
# ----------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
KIT_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
HELPERS = re.compile(r"^\s*(source|proc|set)\s|\$[:\w]|at_mean_arrival|mean_clock_arrival|/opt/signoff|\[info\s", re.M)
PORT_SIDES = [
    (re.compile(r"^(in_\w+|in_clk|in_rst_n)$"), "west"),
    (re.compile(r"^(out_\w+|out_clk|out_rst_n)$"), "east"),
    (re.compile(r"^(ring_\w+|scan_\w+|test_\w+)$"), "south"),
]


# ----------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------
def grade_tag(grade):
    """Grade 1 keeps the view names of release 2.0."""
    return "" if grade == 1 else f"grade{grade}_"


def fast_periods(path, grade, problems):
    if not path.is_file():
        problems.append(f"{path} is missing")
        return None
    table = re.search(r"array\s+set\s+speed_grade_fast_periods\s*\{(.*?)\n\}", path.read_text(), re.S)
    grades = {int(number): (float(in_clk), float(out_clk)) for number, in_clk, out_clk
              in re.findall(r"(\d+)\s*\{\s*([0-9.]+)\s+([0-9.]+)\s*\}", table.group(1))} if table else {}
    if grade not in grades:
        problems.append(f"{path.name} gives no periods for grade {grade}")
        return None
    return dict(zip(("in_clk", "out_clk"), grades[grade]))


# ----------------------------------------------------------------------
# Timing figures
# ----------------------------------------------------------------------
def read_figures(path, periods, problems):
    figures = {}
    if not path.is_file():
        problems.append(f"{path.name} is missing")
        return figures
    timed = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "clock":
            timed[words[1]] = float(words[2])
            continue
        if len(words) != 9:
            problems.append(f"{path.name}: unparsed line '{line}'")
            continue
        side, form, corner, mode, group, check, slack, sram, ports = words
        figures[(form, group, check)] = (float(slack), sram == "yes", int(ports))
    if not figures:
        problems.append(f"{path.name} holds no figure")
    for clock, period in (periods or {}).items():
        if clock not in timed:
            problems.append(f"{path.name} gives no period of {clock}")
        elif abs(timed[clock] - period) > 1e-3:
            problems.append(f"{path.name}: timed with {clock} at {timed[clock]:g} ps, the grade's is {period:g} ps")
    return figures


def block_only(folder, tag, periods, corners, modes, problems):
    notes = []
    for corner in corners:
        for mode in modes:
            block = read_figures(folder / f"{tag}{corner}_{mode}.block.txt", periods, problems)
            worst = {}
            for (form, group, check), (slack, _, _) in block.items():
                if form == "budget":
                    worst[check] = min(slack, worst.get(check, slack))
            if worst:
                notes.append(f"{corner} {mode}: constraints read, worst port setup {worst.get('setup', 0):.2f} ps, "
                             f"hold {worst.get('hold', 0):.2f} ps, not modelled")
    return notes


def compare_timing(folder, tag, periods, corners, modes, tolerance, problems):
    rows = []
    for corner in corners:
        for mode in modes:
            block = read_figures(folder / f"{tag}{corner}_{mode}.block.txt", periods, problems)
            model = read_figures(folder / f"{tag}{corner}_{mode}.model.txt", periods, problems)
            keys = sorted({(group, check) for form, group, check in block if form == "budget"})
            for group, check in keys:
                budget, sram, ports = block[("budget", group, check)]
                routed = block.get(("port", group, check))
                modelled = model.get(("port", group, check))
                if routed is None or modelled is None:
                    problems.append(f"{corner} {mode} {group} {check}: figure missing")
                    continue
                difference = modelled[0] - routed[0]
                if group.startswith("inputs") and abs(budget - routed[0]) > 0.05:
                    problems.append(f"{corner} {mode} {group} {check}: folded delays move the block "
                                    f"from {budget:.2f} to {routed[0]:.2f} ps")
                if abs(difference) > tolerance:
                    problems.append(f"{corner} {mode} {group} {check}: model {modelled[0]:.2f} ps, "
                                    f"block {routed[0]:.2f} ps, {difference:+.2f} ps over {tolerance} ps")
                rows.append((corner, mode, group, check, ports, budget, routed[0], modelled[0],
                             difference, sram or routed[1]))
    return rows


# ----------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------
def operating_point(path):
    text = path.read_text(errors="replace")[:20000]
    values = {}
    for name in ("nom_voltage", "nom_temperature", "nom_process"):
        found = re.search(rf"\b{name}\s*:\s*([-0-9.]+)", text)
        values[name] = float(found.group(1)) if found else None
    library = re.search(r"library\s*\(\s*\"?([\w.]+)", text)
    return values, library.group(1) if library else None


def check_liberty(views, kit, corners, lef_pins, problems):
    for corner in corners:
        view = views / f"euanthe_xbar_{corner}.lib"
        if not view.is_file():
            problems.append(f"{view.name} is missing")
            continue
        reference = kit / "lib" / "NLDM" / f"asap7sc7p5t_SEQ_RVT_{KIT_CORNERS[corner]}_nldm_220123.lib"
        expected, _ = operating_point(reference)
        found, library = operating_point(view)
        if found != expected:
            problems.append(f"{view.name}: operating point {found}, the kit's {corner} corner is {expected}")
        if library != f"euanthe_xbar_{corner}":
            problems.append(f"{view.name}: library is named {library}")
        pins = set(re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)', view.read_text(errors="replace")))
        signals = {name for name in lef_pins if name not in ("VDD", "VSS")}
        if lef_pins and pins != signals:
            missing = sorted(signals - pins)[:3] + sorted(pins - signals)[:3]
            problems.append(f"{view.name}: pins differ from the abstract's ({', '.join(missing)})")


# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
def check_sdc(views, tag, modes, periods, problems):
    for mode in modes:
        view = views / f"euanthe_xbar_{tag}{mode}.sdc"
        if not view.is_file():
            problems.append(f"{view.name} is missing")
            continue
        text = view.read_text()
        # Pin names hold '$' inside braces, which Tcl does not substitute
        plain = re.sub(r"\{[^{}]*\}", "{}", text)
        for found in HELPERS.finditer(plain):
            line = plain[:found.start()].count("\n") + 1
            problems.append(f"{view.name}:{line}: not resolved ({found.group(0).strip()})")
            break
        for clock, period in (periods or {}).items():
            found = re.search(rf"^create_clock -name {clock} -period ([0-9.]+) ", text, re.M)
            if not found:
                problems.append(f"{view.name}: no clock {clock}")
            elif abs(float(found.group(1)) - period) > 1e-3:
                problems.append(f"{view.name}: {clock} period {float(found.group(1)):g} ps, "
                                f"the grade's is {period:g} ps")


# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
def covered(target, rects):
    """True where the union of rects covers the target rectangle."""
    x0, y0, x1, y1 = target
    inside = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rects
              if a < x1 and c > x0 and b < y1 and d > y0]
    edges = sorted({x0, x1} | {r[0] for r in inside} | {r[2] for r in inside})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((r[1], r[3]) for r in inside if r[0] <= left and r[2] >= right)
        reach = y0
        for bottom, top in spans:
            if bottom > reach + 1e-6:
                return False
            reach = max(reach, top)
        if reach < y1 - 1e-6:
            return False
    return True


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    shapes = None
    layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            shapes = pins.setdefault(words[1], [])
        elif words[0] == "OBS":
            shapes = None
            layer = None
            obstructions = {}
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            rect = tuple(float(value) for value in words[1:5])
            if shapes is not None:
                shapes.append((layer, rect))
            else:
                obstructions.setdefault(layer, []).append(rect)
        elif words[0] == "END" and len(words) > 1 and words[1] in pins:
            shapes = None
            layer = None
    return size, pins, obstructions


def sram_block(definition, kit_lef):
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", kit_lef.read_text())
    width, height = float(size.group(1)), float(size.group(2))
    units = 1000.0
    boxes = []
    in_components = False
    with open(definition) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and " fakeregfile_128x64 " in line:
                place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not place:
                    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", next(handle))
                x, y = int(place.group(1)) / units, int(place.group(2)) / units
                turned = place.group(3) in ("E", "W", "FE", "FW")
                w, h = (height, width) if turned else (width, height)
                boxes.append((x, y, x + w, y + h))
    if not boxes:
        return None, 0
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes)), len(boxes)


def check_lef(views, keepout, sram, problems):
    path = views / "euanthe_xbar.lef"
    if not path.is_file():
        problems.append(f"{path.name} is missing")
        return [], {}
    size, pins, obstructions = read_lef(path)
    if size is None:
        problems.append(f"{path.name} gives no size")
        return [], pins
    width, height = size
    notes = [f"outline {width} x {height} um, {len(pins)} pins"]
    for supply in ("VDD", "VSS"):
        layers = {layer for layer, _ in pins.get(supply, [])}
        if layers != {"M7"}:
            problems.append(f"{path.name}: {supply} pin shapes on {sorted(layers) or 'no layer'}, not M7")
    for name, shapes in pins.items():
        if name in ("VDD", "VSS"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        side = next((side for pattern, side in PORT_SIDES if pattern.match(base)), None)
        if side is None:
            problems.append(f"{path.name}: pin {name} has no side in the plan")
            continue
        for layer, (x0, y0, x1, y1) in shapes:
            on_side = {"west": x0 <= 1e-6, "east": abs(x1 - width) <= 1e-6,
                       "south": y0 <= 1e-6}[side]
            if not on_side:
                problems.append(f"{path.name}: pin {name} at {x0} {y0} is not on the {side} edge")
            if y1 > keepout[1] + 1e-6 and x1 > keepout[0] + 1e-6:
                problems.append(f"{path.name}: pin {name} reaches into the keep-out")
    for label, area in (("keep-out", keepout), ("SRAM block", sram)):
        open_layers = [layer for layer in ROUTING_LAYERS if not covered(area, obstructions.get(layer, []))]
        if open_layers:
            problems.append(f"{path.name}: the {label} {area} is open on {' '.join(open_layers)}")
        else:
            notes.append(f"{label} {' '.join(f'{value:.3f}' for value in area)} closed on M1 to M7")
    return notes, pins


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
def table(grade, periods, rows, tolerance):
    clocks = ", ".join(f"{clock} {period:g} ps" for clock, period in (periods or {}).items())
    lines = [f"Speed grade {grade}" + (f" ({clocks})" if clocks else ""),
             "",
             f"Slack in ps. 'budget' is the block under the constraints as written, 'port' "
             f"with each delay counted from the clock port; limit |model - block| <= {tolerance} ps.",
             "",
             f"{'corner':<8} {'mode':<8} {'ports':<16} {'check':<6} {'count':>5} {'budget':>9} "
             f"{'block':>9} {'model':>9} {'diff':>7}  note"]
    for corner, mode, group, check, ports, budget, routed, modelled, difference, sram in rows:
        note = "estimate (SRAM on the path)" if sram else ""
        lines.append(f"{corner:<8} {mode:<8} {group:<16} {check:<6} {ports:>5} {budget:>9.2f} "
                     f"{routed:>9.2f} {modelled:>9.2f} {difference:>+7.2f}  {note}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True, type=int)
    parser.add_argument("--speed-grades", required=True, type=Path)
    parser.add_argument("--figures", required=True, type=Path)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--floorplan", required=True, type=Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--sdc-modes", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--report", type=Path)
    arguments = parser.parse_args()

    problems = []
    tag = grade_tag(arguments.grade)
    periods = fast_periods(arguments.speed_grades, arguments.grade, problems)
    keepout = None
    if arguments.floorplan.is_file():
        found = re.search(r"FLOORPLAN_KEEPOUT\s*=\s*([-0-9. ]+)", arguments.floorplan.read_text())
        if found and len(found.group(1).split()) == 4:
            keepout = tuple(float(value) for value in found.group(1).split())
    if keepout is None:
        problems.append(f"no keep-out in {arguments.floorplan}")

    sram, count = sram_block(arguments.views / "euanthe_xbar.def", arguments.kit / "lef" / "fakeregfile_128x64.lef")
    if sram is None:
        problems.append("no SRAM placed in euanthe_xbar.def")

    rows = compare_timing(arguments.figures, tag, periods, arguments.corners, arguments.modes, arguments.tolerance_ps, problems)
    lef_notes, lef_pins = check_lef(arguments.views, keepout, sram, problems) if keepout and sram else ([], {})
    check_liberty(arguments.views, arguments.kit, arguments.corners, lef_pins, problems)
    check_sdc(arguments.views, tag, arguments.sdc_modes, periods, problems)

    unmodelled = [mode for mode in arguments.sdc_modes if mode not in arguments.modes]
    notes = [f"abstract: {note}" for note in lef_notes]
    notes += [f"SRAM block of {count} macros"] if sram else []
    notes += block_only(arguments.figures, tag, periods, arguments.corners, unmodelled, problems)

    report = [table(arguments.grade, periods, rows, arguments.tolerance_ps), ""]
    report += notes
    report += [f"FAIL: {problem}" for problem in problems]
    report.append(f"hand-off read-back at grade {arguments.grade}: {'FAIL' if problems else 'PASS'}")
    text = "\n".join(report)
    print(text)
    if arguments.report:
        arguments.report.write_text(text + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
