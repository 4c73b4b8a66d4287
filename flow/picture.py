#!/usr/bin/env python3
# ----------------------------------------------------------------------
# picture.py
# Placed cells by unit, drawn from a DEF
# ----------------------------------------------------------------------
"""Draw the placed block as a PNG, each cell coloured by its unit.

Usage: picture.py DEF PNG [CONGESTION_REPORT]

With a congestion report of the global router, every gcell edge over
its capacity is drawn in white over the cells.
"""

import re
import struct
import sys
import zlib

SCALE = 2.5                     # pixels per um
BACKGROUND = (16, 16, 24)
MACRO      = (150, 150, 150)
KEEPOUT    = (90, 40, 60)
OVERFLOW   = (255, 255, 255)
MACROS     = {"fakeregfile_128x64": (8.36, 33.6)}

# The first pattern that matches names the unit. Unnamed cells (the
# logic between registers, and port and repair buffers) take the unit of
# most of the cells that they drive, or else of the cells that drive them.
UNITS = [
    (r"u_ring\.u_in_maps\.",  (60, 200, 255)),
    (r"u_ring\.u_out_maps\.", (255, 140, 40)),
    (r"u_ingress\.",          (40, 110, 255)),
    (r"g_bank\[",             (80, 230, 80)),
    (r"u_scheduler\.",        (255, 220, 40)),
    (r"u_egress\.",           (240, 60, 60)),
    (r"u_ring\.",             (200, 90, 230)),
]
OTHER = (110, 110, 130)
UNNAMED = ("_", "rebuffer", "load_slew", "input", "output")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
SKIPPED_PINS = {"SI", "SE", "CLK"}
FANOUT_LIMIT = 64


def unit_of(name):
    plain = name.replace("\\", "")
    for index, (pattern, colour) in enumerate(UNITS):
        if re.match(pattern, plain):
            return index
    return None


def assign_units(cells, nets):
    names = [cell[0] for cell in cells]
    position = {name: index for index, name in enumerate(names)}
    unit = [unit_of(name) for name in names]
    free = [found is None and name.startswith(UNNAMED) for name, found in zip(names, unit)]
    drivers = [[] for _ in names]
    loads = [[] for _ in names]
    for connections in nets:
        if len(connections) > FANOUT_LIMIT:
            continue
        sources = [position[c] for c, p in connections if p in OUTPUT_PINS and c in position]
        sinks = [position[c] for c, p in connections
                 if p not in OUTPUT_PINS and p not in SKIPPED_PINS and c in position]
        for source in sources:
            loads[source].extend(sinks)
            for sink in sinks:
                drivers[sink].append(source)
    for neighbours in (loads, drivers):
        changed = True
        while changed:
            changed = False
            for index in range(len(names)):
                if unit[index] is not None or not free[index]:
                    continue
                tally = {}
                for other in neighbours[index]:
                    if unit[other] is not None:
                        tally[unit[other]] = tally.get(unit[other], 0) + 1
                if tally:
                    unit[index] = max(tally, key=tally.get)
                    changed = True
    return [OTHER if found is None else UNITS[found][1] for found in unit]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    cells = []
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for item in body.split(";"):
        words = item.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if len(words) >= 3 and placed:
            cells.append((words[1], words[2], int(placed.group(1)) / units,
                          int(placed.group(2)) / units, placed.group(3)))
    blockages = []
    found = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if found:
        for item in found.group(1).split(";"):
            if "PLACEMENT" in item:
                box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
                if box:
                    blockages.append([int(v) / units for v in box.groups()])
    nets = []
    found = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if found:
        for item in found.group(1).split(";"):
            if "USE CLOCK" in item:
                continue
            nets.append(re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0]))
    return die, cells, blockages, nets


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    die, cells, blockages, nets = read_def(sys.argv[1])
    colours = assign_units(cells, nets)
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            line = pixels[row]
            for column in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                line[column] = colour

    for box in blockages:
        fill(*box, KEEPOUT)
    for (name, master, x, y, orient), colour in zip(cells, colours):
        if master in MACROS:
            fill(x, y, x + MACROS[master][0], y + MACROS[master][1], MACRO)
        elif not master.startswith("TAPCELL"):
            row = int(y * SCALE)
            column = int(x * SCALE)
            if 0 <= row < height and 0 <= column < width:
                pixels[row][column] = colour

    if len(sys.argv) > 3:
        with open(sys.argv[3]) as handle:
            report = handle.read()
        for box in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report):
            x0, y0, x1, y1 = (float(v) for v in box.groups())
            fill((x0 + x1) / 2, (y0 + y1) / 2, (x0 + x1) / 2, (y0 + y1) / 2, OVERFLOW)

    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel)
                   for row in reversed(range(height)))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(sys.argv[2], "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"tEXt", b"Software\x00Generated by flow/picture.py from "
                          + sys.argv[1].encode()))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
