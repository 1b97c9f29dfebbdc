#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_map.py : picture of the spare cells and wires that an ECO used
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import numpy

from ir_maps import write_png

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
NET = re.compile(r"^\s*-\s+(\S+)\s(.*?);\s*$", re.M | re.S)
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")

BACKGROUND = (250, 250, 250)
CELL = (175, 175, 175)
MACRO = (130, 130, 130)
FREE = (60, 110, 220)
USED = (220, 30, 30)
WIRE = (20, 150, 40)


def read_def(path):
    """Components, nets' text, units and die of a DEF."""
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {name: (master, int(x), int(y)) for name, master, x, y in COMPONENT.findall(section)}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    nets = {name: body for name, body in NET.findall(section[section.index(";") + 1:])}
    if not cells or not nets:
        sys.exit(f"spare_map.py: no placed component or no net in {path}")
    return cells, nets, units, int(die[3]), int(die[4])


def wires(body):
    """Routed segments of a net as ((x0, y0), (x1, y1)) pairs."""
    segments = []
    for _layer, points in SEGMENT.findall(body):
        path = []
        for x, y in POINT.findall(points):
            last = path[-1] if path else (0, 0)
            path.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        segments.extend(zip(path, path[1:]))
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", type=Path, help="DEF before the ECO")
    parser.add_argument("final", type=Path, help="DEF after the ECO")
    parser.add_argument("png", type=Path)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--area", help="x0,y0,x1,y1 in um; default the die")
    parser.add_argument("--lef", nargs="+", type=Path, required=True, help="LEF views of the cells and macros")
    args = parser.parse_args()

    sizes = {}
    blocks = set()
    for lef in args.lef:
        for master, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", lef.read_text(), re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if size:
                sizes[master] = (float(size[1]), float(size[2]))
            if re.search(r"^\s*CLASS BLOCK", body, re.M):
                blocks.add(master)

    start_cells, start_nets, units, die_x, die_y = read_def(args.start)
    cells, nets, _, _, _ = read_def(args.final)
    if set(start_cells) != set(cells):
        sys.exit("spare_map.py: the two layouts hold different cells")

    x0, y0, x1, y1 = (0, 0, die_x, die_y) if not args.area else [float(v) * units for v in args.area.split(",")]
    scale = args.width / (x1 - x0)
    height = round((y1 - y0) * scale)
    pixels = numpy.zeros((height, args.width, 3))
    pixels[:, :] = BACKGROUND

    def spot(x, y):
        return height - 1 - int((y - y0) * scale), int((x - x0) * scale)

    def box(left, bottom, right, top, colour):
        row_top, column_left = spot(left, top)
        row_bottom, column_right = spot(right, bottom)
        pixels[max(row_top, 0):max(min(row_bottom + 1, height), 0),
               max(column_left, 0):max(min(column_right + 1, args.width), 0)] = colour

    def dot(x, y, colour, size):
        row, column = spot(x, y)
        if 0 <= row < height and 0 <= column < args.width:
            pixels[max(row - size, 0):row + size + 1, max(column - size, 0):column + size + 1] = colour

    # Placement and macros; a cell is drawn as its outline less a pixel
    margin = 1 / scale
    for name, (master, x, y) in cells.items():
        if master.startswith(PHYSICAL) or name.startswith("spare_"):
            continue
        if master not in sizes:
            sys.exit(f"spare_map.py: no LEF size of {master}")
        width, depth = (value * units for value in sizes[master])
        if master in blocks:
            box(x, y, x + width, y + depth, MACRO)
        elif depth * scale < 3:
            dot(x, y, CELL, 0)
        else:
            box(x + margin, y + margin, x + width - margin, y + depth - margin, CELL)

    # A net whose routing changed is drawn; a spare on such a net is used.
    changed = sorted(name for name, body in nets.items() if start_nets.get(name) != body)
    for name in changed:
        for (ax, ay), (bx, by) in wires(nets[name]):
            steps = max(2, int(max(abs(bx - ax), abs(by - ay)) * scale) + 1)
            for step in range(steps + 1):
                dot(ax + (bx - ax) * step / steps, ay + (by - ay) * step / steps, WIRE, 1)
    used = sorted({pin for name in changed if not name.endswith("_tie")
                   for pin in re.findall(r"\(\s*(spare_\S+)\s+\S+\s*\)", nets[name])})
    def spare(name, colour, grow):
        master, x, y = cells[name]
        width, depth = (value * units for value in sizes[master])
        box(x - grow, y - grow, x + width + grow, y + depth + grow, colour)

    grow = 3 / scale
    for name in cells:
        if name.startswith("spare_") and name not in used:
            spare(name, FREE, 0)
    for name in used:
        spare(name, USED, grow)

    write_png(args.png, pixels)
    print(f"{args.png}: {len(used)} spares used (red): {' '.join(used)}")
    print(f"{args.png}: {len(changed)} nets routed again (green): {' '.join(changed)}")


if __name__ == "__main__":
    main()
