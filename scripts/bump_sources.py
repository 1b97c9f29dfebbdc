#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bump_sources.py : supply feed points under the bump pads
# -----------------------------------------------------------------------------

import argparse
import re
import sys

PITCH_UM = 50.0
FIRST_UM = 25.0
# Feed points spread along each strap under the pad, since a single point per
# bump overstates the drop on the thin M9.
PAD_UM = 16.0
POINTS = 5
LAYER = "M9"


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"bump_sources.py: {path} has no special nets")

    straps = {}
    for block in re.split(r"\n\s*-\s+", section.group(0))[1:]:
        net = block.split()[0]
        for layer, width, points in re.findall(
                r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)",
                block):
            if layer != LAYER:
                continue
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            if len(coordinates) != 2:
                continue
            (x0, y0), (x1, y1) = coordinates
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (float(value) / units for value in (x0, y0, x1, y1))
            if x0 == x1:
                straps.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1), float(width) / units))
    return die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="a layout stage with the power grid")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--name", default="seqx_bumps.toml", help="the feed point file's name, for its banner")
    args = parser.parse_args()

    (die_x0, die_y0, die_x1, die_y1), straps = read_def(args.def_file)
    for net in (args.power, args.ground):
        if net not in straps:
            sys.exit(f"bump_sources.py: no {LAYER} straps on {net}")

    sources = {args.power: [], args.ground: []}
    columns = int((die_x1 - die_x0 - FIRST_UM) // PITCH_UM) + 1
    rows = int((die_y1 - die_y0 - FIRST_UM) // PITCH_UM) + 1
    for column in range(columns):
        for row in range(rows):
            net = args.power if (column + row) % 2 == 0 else args.ground
            x = die_x0 + FIRST_UM + column * PITCH_UM
            y = die_y0 + FIRST_UM + row * PITCH_UM
            under = [strap for strap in straps[net] if abs(strap[0] - x) <= PAD_UM / 2 and strap[1] <= y <= strap[2]]
            if not under:
                sys.exit(f"bump_sources.py: bump ({column}, {row}) at ({x:.2f}, {y:.2f}) has no {net} strap under it")
            for strap_x, low, high, _ in sorted(under):
                for step in range(POINTS):
                    offset = -PAD_UM / 2 + step * PAD_UM / (POINTS - 1)
                    point_y = min(max(y + offset, low), high)
                    sources[net].append((strap_x, point_y))

    print("# " + "-" * 77)
    print(f"# {args.name} : bump feed points, written by scripts/bump_sources.py")
    print("# " + "-" * 77)
    print()
    print(f"# {columns} x {rows} bumps on a {PITCH_UM:g} um pitch, the first {FIRST_UM:g} um from the lower-left")
    print(f"# die corner, VDD where column + row is even. {POINTS} points on each of the bump's own")
    print(f"# {LAYER} straps under its {PAD_UM:g} um pad. Die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um.")
    print()
    print("[power]")
    for net, points in sources.items():
        print(f"sources.{net} = [")
        for x, y in points:
            print(f'  ["{LAYER}", {x:.3f}, {y:.3f}],')
        print("]")


if __name__ == "__main__":
    main()
