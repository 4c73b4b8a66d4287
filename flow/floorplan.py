#!/usr/bin/env python3
# ----------------------------------------------------------------------
# floorplan.py
# Derives the outline and SRAM block from netlist area
# ----------------------------------------------------------------------
"""Derive the outline, keep-out, SRAM block and pin regions.

Usage: floorplan.py NETLIST OUTPUT_MK LEF...
"""

import math
import re
import sys

# ----------------------------------------------------------------------
# Targets and kit grid
# ----------------------------------------------------------------------
UTILIZATION      = 0.56    # cells and macros over the core less the keep-out
ASPECT           = 1.2     # width over height
KEEPOUT_WIDTH    = 1 / 5   # share of the outline width, at the northeast corner
KEEPOUT_HEIGHT   = 1 / 4   # share of the outline height
INGRESS_SHARE    = 0.30    # ingress band west of the SRAM block
CHANNEL          = 16.2    # um, each SRAM channel (at least 14)
ROW_GAP          = 4.32    # um between macro rows (16 rows, 90 M4 tracks)
MARGIN           = 2.16    # um, die edge to core on every side
RAIL_CLEARANCE   = 0.036   # um, keep-out edge above the shared rail
SITE_WIDTH       = 0.054
ROW_HEIGHT       = 0.27
MACRO_GRID_Y     = 2.16    # rows and M4 tracks (0.048) agree every 2.16 um
MACRO_MASTER     = "fakeregfile_128x64"
MACROS           = 16
COLUMNS          = 4
SCAN_TWIN        = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2",
                    "DFFHQNx3": "SDFHx3", "DFFHQx4": "SDFHx4"}
NO_SCAN          = ("u_in_clock.", "u_out_clock.")


def snap(value, grid):
    return round(value / grid) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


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


def read_instances(path):
    instance = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    with open(path) as netlist:
        for line in netlist:
            found = instance.match(line)
            if found and found.group(1) not in keywords:
                yield found.group(1), found.group(2).lstrip("\\")


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    netlist, output, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = read_lef_sizes(lefs)

    # ------------------------------------------------------------------
    # Netlist area
    # ------------------------------------------------------------------
    # Flops are counted at their scan twin's size, because the swap
    # happens right after the floorplan and the 56% must hold after it.
    cell_area = 0.0
    macro_count = 0
    cells = 0
    flops = 0
    missing = set()
    for master, name in read_instances(netlist):
        if master not in sizes:
            missing.add(master)
            continue
        if master == MACRO_MASTER:
            macro_count += 1
            continue
        counted = master
        stem = master.split("_ASAP7")[0]
        if stem in SCAN_TWIN and not name.startswith(NO_SCAN):
            counted = master.replace(stem, SCAN_TWIN[stem])
            flops += 1
        width, height = sizes[counted]
        cell_area += width * height
        cells += 1
    if missing:
        sys.exit("floorplan.py: no LEF size for " + " ".join(sorted(missing)))
    if macro_count != MACROS:
        print(f"floorplan.py: warning, {macro_count} macros in the netlist, "
              f"{MACROS} planned")
    macro_width, macro_height = sizes[MACRO_MASTER]
    macro_area = MACROS * macro_width * macro_height

    # ------------------------------------------------------------------
    # Core and die
    # ------------------------------------------------------------------
    # The keep-out is a fifth by a quarter of the outline, so the core
    # loses about 1/20 of its area to it.
    free_share = 1 - KEEPOUT_WIDTH * KEEPOUT_HEIGHT
    core_area = (cell_area + macro_area) / (UTILIZATION * free_share)
    core_width = snap(math.sqrt(core_area * ASPECT), SITE_WIDTH)
    core_height = snap(core_area / core_width, ROW_HEIGHT)
    die_width = core_width + 2 * MARGIN
    die_height = core_height + 2 * MARGIN
    core = (MARGIN, MARGIN, MARGIN + core_width, MARGIN + core_height)

    # The south edge sits just above a row boundary, so that the supply
    # rail shared with the row below is not cut by the obstructions.
    keepout = (snap(die_width * (1 - KEEPOUT_WIDTH), SITE_WIDTH),
               MARGIN + snap(die_height * (1 - KEEPOUT_HEIGHT) - MARGIN,
                             ROW_HEIGHT) + RAIL_CLEARANCE,
               die_width, die_height)
    keepout_in_core = ((core[2] - keepout[0]) * (core[3] - keepout[1]))
    utilization = (cell_area + macro_area) / (core_width * core_height
                                              - keepout_in_core)

    # ------------------------------------------------------------------
    # SRAM block
    # ------------------------------------------------------------------
    # Columns 1 and 2 face channel A, 3 and 4 face channel B. Columns 2
    # and 3 stand back to back, because neither has pins on that side.
    rows = MACROS // COLUMNS
    block_width = COLUMNS * macro_width + 2 * CHANNEL
    block_height = rows * macro_height + (rows - 1) * ROW_GAP
    block_x = core[0] + snap(INGRESS_SHARE * core_width, SITE_WIDTH)
    block_y = snap_down(core[1] + (core_height - block_height) / 2,
                        MACRO_GRID_Y)
    column_x = [block_x,
                block_x + macro_width + CHANNEL,
                block_x + 2 * macro_width + CHANNEL,
                block_x + 3 * macro_width + 2 * CHANNEL]
    column_x = [round(x, 3) for x in column_x]
    row_y = [round(block_y + r * (macro_height + ROW_GAP), 3)
             for r in range(rows)]
    channel_a = (column_x[0] + macro_width, column_x[1])
    channel_b = (column_x[2] + macro_width, column_x[3])
    if block_height > core_height or column_x[3] + macro_width > keepout[0]:
        sys.exit("floorplan.py: the SRAM block does not fit the core")

    # ------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------
    report = [
        f"cells          {cells:8d}  (flops counted as scan twins {flops})",
        f"cell area      {cell_area:10.1f} um2",
        f"macro area     {macro_area:10.1f} um2  ({MACROS} x "
        f"{macro_width} x {macro_height})",
        f"core target    {core_area:10.1f} um2  = (cells + macros) / "
        f"({UTILIZATION} x {free_share})",
        f"core           {core_width:.3f} x {core_height:.3f} um  "
        f"(aspect {core_width / core_height:.3f})",
        f"die            {die_width:.3f} x {die_height:.3f} um",
        f"keep-out       {keepout[0]:.3f} {keepout[1]:.3f} "
        f"{keepout[2]:.3f} {keepout[3]:.3f}",
        f"utilization    {100 * utilization:.2f} %  (over core less keep-out)",
        f"SRAM block     x {block_x:.3f}..{column_x[3] + macro_width:.3f}"
        f"  y {block_y:.3f}..{row_y[-1] + macro_height:.3f}",
        f"columns x      " + " ".join(f"{x:.3f}" for x in column_x),
        f"rows y         " + " ".join(f"{y:.3f}" for y in row_y),
        f"channel A      {channel_a[0]:.3f}..{channel_a[1]:.3f}  "
        f"({channel_a[1] - channel_a[0]:.2f} um)",
        f"channel B      {channel_b[0]:.3f}..{channel_b[1]:.3f}  "
        f"({channel_b[1] - channel_b[0]:.2f} um)",
    ]
    print("\n".join(report))

    def numbers(values):
        return " ".join(f"{v:.3f}" for v in values)

    settings = [
        ("DIE_AREA", numbers((0, 0, die_width, die_height))),
        ("CORE_AREA", numbers(core)),
        ("FLOORPLAN_UTILIZATION", f"{100 * utilization:.2f}"),
        ("FLOORPLAN_KEEPOUT", numbers(keepout)),
        ("FLOORPLAN_COLUMNS", numbers(column_x)),
        ("FLOORPLAN_ROWS", numbers(row_y)),
        ("FLOORPLAN_CHANNELS", numbers(channel_a + channel_b)),
    ]
    with open(output, "w") as fragment:
        fragment.write("# Generated by flow/floorplan.py from "
                       f"{netlist}; do not edit\n")
        for line in report:
            fragment.write(f"#   {line}\n")
        for name, value in settings:
            fragment.write(f"export {name:<22} = {value}\n")


if __name__ == "__main__":
    main()
