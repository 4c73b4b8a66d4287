#!/usr/bin/env python3
# ----------------------------------------------------------------------
# floorplan.py
# Places the SRAM block and bands in the outline
# ----------------------------------------------------------------------
"""Derive the keep-out, SRAM block and pin regions in the frozen outline.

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
FROZEN_CORE      = (204.228, 170.100)   # um, outline frozen at RTL freeze
KEEPOUT_WIDTH    = 1 / 5   # share of the outline width, at the northeast corner
KEEPOUT_HEIGHT   = 1 / 4   # share of the outline height
CHANNEL          = 16.2    # um, each SRAM channel (at least 14)
ROW_GAP          = 4.32    # um between macro rows (16 rows, 90 M4 tracks)
MARGIN           = 2.16    # um, die edge to core on every side
RAIL_CLEARANCE   = 0.036   # um, keep-out edge above the shared rail
SITE_WIDTH       = 0.054
ROW_HEIGHT       = 0.27
MACRO_GRID_Y     = 2.16    # rows and M4 tracks (0.048) agree every 2.16 um
STRAP_PITCH      = 5.40    # um, core M5 strap pairs (flow/pdn.tcl), from the core edge
STRAP_SPAN       = (0.300, 0.612)
PIN_CLEARANCE    = 0.35    # um, SRAM pin edge to the nearest core M5 strap pair
MACRO_MASTER     = "fakeregfile_128x64"
MACROS           = 16
COLUMNS          = 4
SCAN_TWIN        = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2",
                    "DFFHQNx3": "SDFHx3", "DFFHQx4": "SDFHx4"}
NO_SCAN          = ("u_in_clock.", "u_out_clock.")
BANDS            = {"ingress": ("u_ingress.", "u_ring.u_in_maps."),
                    "egress":  ("u_egress.", "u_scheduler.", "u_ring.u_out_maps."),
                    "channels": ("g_bank[",)}
OUTPUT_PINS      = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
MACRO_OUTPUT     = "rdata_out"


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
    """Yield master, name and the nets on its input and output pins."""
    instance = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                found = instance.match(line)
                if found and found.group(1) not in keywords:
                    current = (found.group(1), found.group(2).lstrip("\\"), [], [])
                    line = line[found.end():]
                else:
                    continue
            for pin, net in connection.findall(line):
                net = net.strip()
                if pin in OUTPUT_PINS or pin.startswith(MACRO_OUTPUT):
                    current[3].append(net)
                else:
                    current[2].append(net)
            if ");" in line:
                yield current
                current = None


def band_of(name):
    for band, prefixes in BANDS.items():
        if name.startswith(prefixes):
            return band
    return None


def assign_bands(instances):
    """Give each unnamed cell the band of the cells that it drives.

    Synthesis names registers and kept modules only, so the logic in
    between is counted with the registers that capture its result, and
    where it captures into nothing named, with the cells that drive it.
    """
    loads = {}
    drivers = {}
    for index, (master, name, inputs, outputs) in enumerate(instances):
        for net in inputs:
            loads.setdefault(net, []).append(index)
        for net in outputs:
            drivers[net] = index
    band = [band_of(name) for master, name, inputs, outputs in instances]
    unnamed = [name.startswith("_") for master, name, inputs, outputs in instances]

    def vote(index, forward):
        _, _, inputs, outputs = instances[index]
        tally = {}
        if forward:
            neighbours = (load for net in outputs for load in loads.get(net, []))
        else:
            neighbours = (drivers[net] for net in inputs if net in drivers)
        for other in neighbours:
            if band[other] is not None:
                tally[band[other]] = tally.get(band[other], 0) + 1
        return max(tally, key=tally.get) if tally else None

    for forward in (True, False):
        changed = True
        while changed:
            changed = False
            for index in range(len(instances)):
                if band[index] is None and unnamed[index]:
                    found = vote(index, forward)
                    if found is not None:
                        band[index] = found
                        changed = True
    return band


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
    instances = list(read_instances(netlist))
    bands = assign_bands(instances)
    band_area = {}
    for (master, name, inputs, outputs), band in zip(instances, bands):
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
        band_area[band] = band_area.get(band, 0.0) + width * height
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
    # The outline was derived from the netlist up to RTL freeze and is
    # fixed since. The derived target is still reported, so that the
    # utilization of each new netlist can be read against it.
    free_share = 1 - KEEPOUT_WIDTH * KEEPOUT_HEIGHT
    core_area = (cell_area + macro_area) / (UTILIZATION * free_share)
    core_width, core_height = FROZEN_CORE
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

    # Both bands end at the same density: the ingress band gets the share
    # of the core width beside the block that its units' area has of both
    # bands' area, with the keep-out taken from the egress band.
    ingress_area = band_area.get("ingress", 0.0)
    egress_area = band_area.get("egress", 0.0)
    beside_block = core_width - block_width
    band_free = beside_block * core_height - keepout_in_core
    ingress_width = snap(ingress_area * band_free
                         / (core_height * (ingress_area + egress_area)), SITE_WIDTH)
    egress_width = beside_block - ingress_width
    block_x = core[0] + ingress_width

    # An SRAM pin edge that falls next to a core M5 strap pair leaves its
    # M4 pins too few vias, and detailed routing failed there with the
    # edge 0.08 um from a pair. The block moves by whole sites to the
    # nearest place where every pin edge clears the pairs.
    def strap_distance(x):
        phase = (x - core[0]) % STRAP_PITCH
        low, high = STRAP_SPAN
        if low <= phase <= high:
            return 0.0
        return min((low - phase) % STRAP_PITCH, (phase - high) % STRAP_PITCH)

    def pin_edges(x):
        return (x + macro_width, x + macro_width + CHANNEL,
                x + 3 * macro_width + CHANNEL, x + 3 * macro_width + 2 * CHANNEL)

    shifts = sorted(range(-60, 61), key=abs)
    shift = next((k for k in shifts
                  if min(strap_distance(e) for e in pin_edges(block_x + k * SITE_WIDTH))
                  >= PIN_CLEARANCE), None)
    if shift is None:
        sys.exit("floorplan.py: no SRAM block position clears the M5 straps")
    block_x += shift * SITE_WIDTH
    ingress_width += shift * SITE_WIDTH
    egress_width -= shift * SITE_WIDTH
    ingress_free = ingress_width * core_height
    egress_free = egress_width * core_height - keepout_in_core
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
    channel_area = 2 * CHANNEL * block_height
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
    report += [
        f"ingress units  {ingress_area:10.1f} um2  "
        + " ".join(BANDS["ingress"]),
        f"egress units   {egress_area:10.1f} um2  "
        + " ".join(BANDS["egress"]),
        f"channel units  {band_area.get('channels', 0.0):10.1f} um2  "
        f"(bank registers, {channel_area:.1f} um2 of channel rows)",
        f"other          {band_area.get(None, 0.0):10.1f} um2  "
        "(ring ports, clocks, resets)",
        f"ingress width  {ingress_width:10.3f} um  = ingress x ({beside_block:.3f}"
        f" x {core_height:.2f} - {keepout_in_core:.1f} keep-out)"
        f" / (ingress + egress) / {core_height:.2f}",
        f"egress width   {egress_width:10.3f} um  "
        f"({egress_free:.1f} um2 free less the keep-out)",
        f"band density   ingress {100 * ingress_area / ingress_free:.1f} %  "
        f"egress {100 * egress_area / egress_free:.1f} %",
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
