#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_map.py : picture of the cells that an ECO removed or replaced
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import numpy

from ir_maps import write_png

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")

BACKGROUND = (250, 250, 250)
CELL = (205, 205, 205)
MACRO = (120, 120, 120)
REPLACED = (230, 150, 20)
REMOVED = (210, 30, 30)


def components(path):
    """Instance name to (master, x, y) in database units, and the die's size."""
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {name: (master, int(x), int(y)) for name, master, x, y in COMPONENT.findall(section)}
    if not cells:
        sys.exit(f"eco_map.py: no placed component in {path}")
    return cells, units, int(die[3]), int(die[4])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", type=Path, help="DEF before the ECO")
    parser.add_argument("final", type=Path, help="DEF after the ECO")
    parser.add_argument("png", type=Path)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--lef", nargs="+", type=Path, required=True, help="LEF views of the macros")
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        for master, width, depth in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(), re.M | re.S):
            sizes[master] = (float(width), float(depth))

    start, units, die_x, die_y = components(args.start)
    final, _, _, _ = components(args.final)
    scale = args.width / die_x
    height = round(die_y * scale)
    pixels = numpy.zeros((height, args.width, 3))
    pixels[:, :] = BACKGROUND

    def dot(x, y, colour, size):
        column = min(int(x * scale), args.width - 1)
        row = min(height - 1 - int(y * scale), height - 1)
        pixels[max(row - size, 0):row + size + 1, max(column - size, 0):column + size + 1] = colour

    removed = replaced = 0
    for name, (master, x, y) in start.items():
        if master.startswith(PHYSICAL):
            continue
        if master in sizes:
            width, depth = (value * units for value in sizes[master])
            pixels[max(height - int((y + depth) * scale), 0):height - int(y * scale),
                   int(x * scale):int((x + width) * scale)] = MACRO
            continue
        dot(x, y, CELL, 0)
    for name, (master, x, y) in start.items():
        if master.startswith(PHYSICAL) or master in sizes:
            continue
        if name not in final:
            dot(x, y, REMOVED, 2)
            removed += 1
        elif final[name][0] != master:
            dot(x, y, REPLACED, 1)
            replaced += 1

    write_png(args.png, pixels)
    print(f"{args.png}: {removed} cells removed (red), {replaced} replaced (orange)")


if __name__ == "__main__":
    main()
