#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_cells_map.py : picture of the cells that a base-layer ECO added, the
# gaps that they took and the wires that it routed again
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import numpy

from ir_maps import write_png
from spare_map import read_def, wires

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
BACKGROUND = (250, 250, 250)
CELL = (175, 175, 175)
MACRO = (130, 130, 130)
GAP = (60, 110, 220)
ADDED = (220, 30, 30)
WIRE = (20, 150, 40)


def read_sizes(paths):
    sizes = {}
    blocks = set()
    for lef in paths:
        for master, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", lef.read_text(), re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if size:
                sizes[master] = (float(size[1]), float(size[2]))
            if re.search(r"^\s*CLASS BLOCK", body, re.M):
                blocks.add(master)
    return sizes, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", type=Path, help="DEF before the ECO")
    parser.add_argument("final", type=Path, help="DEF after the ECO")
    parser.add_argument("png", type=Path)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--area", help="x0,y0,x1,y1 in um; 'edit' for the new cells and 4 um around them; default the die")
    parser.add_argument("--lef", nargs="+", type=Path, required=True, help="LEF views of the cells and macros")
    args = parser.parse_args()

    sizes, blocks = read_sizes(args.lef)
    start_cells, start_nets, units, die_x, die_y = read_def(args.start)
    cells, nets, _, _, _ = read_def(args.final)

    added = sorted(name for name in cells if name not in start_cells)
    logic_gone = [name for name in start_cells if name not in cells and not start_cells[name][0].startswith(PHYSICAL)]
    if not added:
        sys.exit("eco_cells_map.py: the final layout adds no cell")
    if logic_gone:
        sys.exit(f"eco_cells_map.py: the final layout lost logic cells: {' '.join(logic_gone[:5])}")
    new_logic = [name for name in added if not cells[name][0].startswith(PHYSICAL)]
    spacers_changed = [name for name, (master, x, y) in start_cells.items()
                       if master.startswith(PHYSICAL) and cells.get(name) != (master, x, y)]
    changed = sorted(name for name, body in nets.items() if start_nets.get(name) != body)

    def extent(name, table):
        master, x, y = table[name]
        if master not in sizes:
            sys.exit(f"eco_cells_map.py: no LEF size of {master}")
        width, depth = (value * units for value in sizes[master])
        return x, y, x + width, y + depth

    if args.area == "edit":
        points = [extent(name, cells) for name in new_logic]
        margin = 4 * units
        x0 = max(min(p[0] for p in points) - margin, 0)
        y0 = max(min(p[1] for p in points) - margin, 0)
        x1 = min(max(p[2] for p in points) + margin, die_x)
        y1 = min(max(p[3] for p in points) + margin, die_y)
    elif args.area:
        x0, y0, x1, y1 = [float(value) * units for value in args.area.split(",")]
    else:
        x0, y0, x1, y1 = 0, 0, die_x, die_y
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

    # Placement of the start and macros; a cell is its outline less a pixel
    margin = 1 / scale
    for name, (master, x, y) in start_cells.items():
        if master.startswith(PHYSICAL):
            continue
        left, bottom, right, top = extent(name, start_cells)
        if master in blocks:
            box(left, bottom, right, top, MACRO)
        elif (top - bottom) * scale < 3:
            dot(left, bottom, CELL, 0)
        else:
            box(left + margin, bottom + margin, right - margin, top - margin, CELL)

    # Gaps whose spacers changed, the wires routed again, then the new cells
    grow = 2 / scale
    for name in spacers_changed:
        left, bottom, right, top = extent(name, start_cells)
        box(left, bottom, right, top, GAP)
    for name in changed:
        for (ax, ay), (bx, by) in wires(nets[name]):
            steps = max(2, int(max(abs(bx - ax), abs(by - ay)) * scale) + 1)
            for step in range(steps + 1):
                dot(ax + (bx - ax) * step / steps, ay + (by - ay) * step / steps, WIRE, 1)
    for name in new_logic:
        left, bottom, right, top = extent(name, cells)
        box(left - grow, bottom - grow, right + grow, top + grow, ADDED)

    write_png(args.png, pixels)
    print(f"{args.png}: {len(new_logic)} cells added (red): {' '.join(new_logic)}")
    print(f"{args.png}: {len(spacers_changed)} spacers taken or replaced (blue)")
    print(f"{args.png}: {len(changed)} nets routed again (green): {' '.join(changed)}")


if __name__ == "__main__":
    main()
