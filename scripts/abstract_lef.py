#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# abstract_lef.py : hand-off LEF with covering obstructions
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)")


class AbstractError(Exception):
    pass


def edges_of(rect, width, height):
    x0, y0, x1, y1 = rect
    found = set()
    if x0 <= 0:
        found.add("west")
    if x1 >= width:
        found.add("east")
    if y0 <= 0:
        found.add("south")
    if y1 >= height:
        found.add("north")
    return found


def subtract(rect, hole):
    if hole[0] >= rect[2] or hole[2] <= rect[0] or hole[1] >= rect[3] or hole[3] <= rect[1]:
        return [rect]
    x0, y0, x1, y1 = rect
    pieces = [(x0, y0, x1, hole[1]), (x0, hole[3], x1, y1),
              (x0, max(y0, hole[1]), hole[0], min(y1, hole[3])), (hole[2], max(y0, hole[1]), x1, min(y1, hole[3]))]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def inside(rect, cover):
    return rect[0] >= cover[0] and rect[1] >= cover[1] and rect[2] <= cover[2] and rect[3] <= cover[3]


def main():
    parser = argparse.ArgumentParser(description="Replace the wire-shaped obstructions of an abstract by covers.")
    parser.add_argument("lef", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--cover", default="M1,M2,M3,M4,M5,M6", help="layers covered over the whole die")
    parser.add_argument("--band-layer", default="M7")
    parser.add_argument("--band-period", type=float, required=True, help="um")
    parser.add_argument("--band", type=float, nargs=2, required=True, metavar=("FROM", "TO"),
                        help="reserved band within each period, um from the period's start")
    parser.add_argument("--extra-band", type=float, nargs=2, action="append", default=[], metavar=("FROM", "TO"),
                        help="a further reserved band, um from the west die edge")
    parser.add_argument("--pin-clearance", type=float, default=0.5,
                        help="um kept open along an edge that has pins on the layer")
    arguments = parser.parse_args()

    try:
        lines = arguments.lef.read_text().splitlines()
        size = next((re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line) for line in lines
                     if re.match(r"^\s*SIZE\s", line)), None)
        if not size:
            raise AbstractError(f"{arguments.lef}: no SIZE")
        width, height = float(size.group(1)), float(size.group(2))

        # Pin edges by layer
        pin_edges = {}
        pin_rects = {}
        in_pin = False
        layer = None
        for line in lines:
            if re.match(r"^\s*PIN\s", line):
                in_pin = True
            elif re.match(r"^\s*END\s", line) and in_pin and not re.match(r"^\s*END\s*$", line):
                in_pin = False
            if not in_pin:
                continue
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
            match = RECT.match(line)
            if match and layer:
                rect = tuple(float(value) for value in match.groups())
                pin_edges.setdefault(layer, set()).update(edges_of(rect, width, height))
                pin_rects.setdefault(layer, []).append(rect)

        # Obstruction block
        start = next((i for i, line in enumerate(lines) if line.strip() == "OBS"), None)
        if start is None:
            raise AbstractError(f"{arguments.lef}: no OBS")
        end = next(i for i in range(start + 1, len(lines)) if lines[i].strip() == "END")
        obstructions = {}
        layer = None
        for line in lines[start + 1:end]:
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
                obstructions.setdefault(layer, [])
                continue
            match = RECT.match(line)
            if not match or layer is None:
                raise AbstractError(f"{arguments.lef}: unread obstruction line '{line.strip()}'")
            obstructions[layer].append(tuple(float(value) for value in match.groups()))

        # Covers
        covers = {}
        clearance = arguments.pin_clearance
        for name in arguments.cover.split(","):
            edges = pin_edges.get(name, set())
            covers[name] = [(clearance if "west" in edges else 0.0,
                             clearance if "south" in edges else 0.0,
                             width - (clearance if "east" in edges else 0.0),
                             height - (clearance if "north" in edges else 0.0))]
        if arguments.band_layer in pin_edges:
            raise AbstractError(f"{arguments.band_layer} has pins, which the band covers would block")
        period = arguments.band_period
        periods = round(width / period)
        if abs(periods * period - width) > 1e-3 and not arguments.extra_band:
            raise AbstractError(f"die width {width} is not a whole number of {period} um periods")
        band_from, band_to = arguments.band
        stretches = []
        if not arguments.extra_band:
            for k in range(periods + 1):
                left = 0.0 if k == 0 else (k - 1) * period + band_to
                right = min(width, k * period + band_from)
                if right > left:
                    stretches.append((left, 0.0, right, height))
        else:
            # A partial last period is allowed here, since the extra bands
            # are there to reserve its tracks.
            bands = [(k * period + band_from, k * period + band_to) for k in range(periods + 1)
                     if k * period + band_to <= width + 1e-3]
            for extra in arguments.extra_band:
                if not 0 <= extra[0] < extra[1] <= width + 1e-3 or any(extra[0] < b[1] and b[0] < extra[1] for b in bands):
                    raise AbstractError(f"extra band {extra[0]} to {extra[1]} um is off the die or overlaps a band")
                bands.append(tuple(extra))
            edges = [0.0] + [edge for band in sorted(bands) for edge in band] + [width]
            stretches = [(left, 0.0, min(right, width), height) for left, right in zip(edges[0::2], edges[1::2]) if right > left]
        covers[arguments.band_layer] = stretches
    except (AbstractError, OSError, StopIteration, ValueError) as error:
        print(f"abstract_lef: {error}", file=sys.stderr)
        return 1

    # Wire shapes that a cover holds are dropped, and the rest lose what
    # overlaps a pin of their layer, so that every pin stays reachable.
    body = ["  OBS"]
    kept = 0
    for layer in list(covers) + [name for name in obstructions if name not in covers]:
        rects = [rect for rect in obstructions.get(layer, [])
                 if not any(inside(rect, cover) for cover in covers.get(layer, []))]
        for hole in pin_rects.get(layer, []):
            rects = [piece for rect in rects for piece in subtract(rect, hole)]
        rects = covers.get(layer, []) + rects
        if not rects:
            continue
        body.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in rects:
            body.append(f"     RECT  {number(x0)} {number(y0)} {number(x1)} {number(y1)} ;")
        kept += len(rects)
    body.append("  END")
    output = lines[:start] + body + lines[end + 1:]
    arguments.output.write_text("\n".join(output) + "\n")
    print(f"abstract_lef: {sum(len(rects) for rects in obstructions.values())} obstruction shapes in, {kept} out, "
          f"{len(covers[arguments.band_layer])} {arguments.band_layer} stretches between bands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
