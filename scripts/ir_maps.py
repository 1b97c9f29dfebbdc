#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_maps.py : drop maps, bump currents and power tables
# -----------------------------------------------------------------------------

import argparse
import csv
import json
import math
import re
import struct
import sys
import textwrap
import tomllib
import zlib
from pathlib import Path

import numpy


class ReportError(Exception):
    pass


# Colour ramp from no drop to the top of the scale
RAMP = [(0.0, (250, 250, 240)), (0.25, (254, 217, 118)), (0.5, (253, 141, 60)),
        (0.75, (227, 26, 28)), (1.0, (128, 0, 38))]
EMPTY = (200, 205, 215)
BUMP_OWN = (0, 0, 0)
BUMP_OTHER = (90, 110, 200)


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + weight * (b - a)) for a, b in zip(first, second))
    return RAMP[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def figure(report, name):
    for check in report.get("checks", {}).values():
        value = check.get("figures", {}).get(name, {})
        if isinstance(value, dict) and isinstance(value.get("value"), (int, float)):
            return float(value["value"])
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ReportError(f"report.json has no figure {name}")
    return float(value)


# =============================================================================
# Inputs
# =============================================================================

def read_voltages(path, supply, ground):
    if not path.is_file():
        raise ReportError(f"missing {path}")
    points = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise ReportError(f"{path}: header lacks {', '.join(sorted(needed))}")
        for row in reader:
            try:
                voltage = float(row["Voltage"])
                points.append((float(row["X location"]), float(row["Y location"]),
                               voltage if ground else supply - voltage, row["Instance"].replace("\\", "")))
            except (TypeError, ValueError):
                raise ReportError(f"{path}:{reader.line_num}: unreadable row") from None
    if not points:
        raise ReportError(f"{path}: no voltages")
    return points


def bump_of(point, pitch, first):
    return round((point[0] - first) / pitch), round((point[1] - first) / pitch)


# Current into the grid at each bump: the sum over the solver's resistors
# that leave a feed square of the bump, to another layer or out of the square.
def bump_currents(path, sources, size, pitch, first):
    half = size / 2 + 1e-4
    squares = {}
    for layer, x, y in sources:
        squares.setdefault(layer, []).append((x - half, y - half, x + half, y + half, bump_of((x, y), pitch, first)))

    def owner(layer, x, y):
        for x0, y0, x1, y1, bump in squares.get(layer, []):
            if x0 <= x <= x1 and y0 <= y <= y1:
                return bump
        return None

    if not path.is_file():
        raise ReportError(f"missing {path}")
    currents = {}
    resistors = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, [])
        if len(header) != 7 or header[-1] != "Current":
            raise ReportError(f"{path}: unexpected header {header}")
        for row in reader:
            resistors += 1
            try:
                first_owner = owner(row[0], float(row[1]), float(row[2]))
                second_owner = owner(row[3], float(row[4]), float(row[5]))
                current = float(row[6])
            except (IndexError, ValueError):
                raise ReportError(f"{path}:{reader.line_num}: unreadable row") from None
            if first_owner == second_owner:
                continue
            for bump in (first_owner, second_owner):
                if bump is not None:
                    currents[bump] = currents.get(bump, 0.0) + abs(current)
    return currents, resistors


# Straps and via arrays of each supply net from the layout's special nets,
# and the share of the band layer's track length outside the reserved bands
# that the straps take: a track is taken where a minimum wire on it would
# come closer to a strap than the minimum spacing.
def read_grid(path, nets, band_layer, wire, spacing):
    vias = {}
    grid = {}
    tracks = None
    blockages = []
    die = None
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
                continue
            if words[0] == "END":
                if section == "SPECIALNETS":
                    break
                section = None
                continue
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            if words[0] == "DIEAREA":
                die = numbers
            elif words[:2] == ["TRACKS", "X"] and words[-2] == band_layer:
                tracks = numbers[:3]
            elif section == "VIAS" and words[0] == "-":
                cut = next(word for word in words if word.startswith("V") and word[1:].isdigit())
                if "ROWCOL" in words:
                    index = words.index("ROWCOL")
                    cuts = int(words[index + 1]) * int(words[index + 2])
                elif "VIARULE" in words:
                    cuts = 1
                else:
                    cuts = sum(1 for i, word in enumerate(words[:-1]) if word == "RECT" and words[i + 1] == cut)
                vias[words[1]] = (cut, cuts)
            elif section == "BLOCKAGES" and words[:3] == ["-", "LAYER", band_layer]:
                blockages.append((numbers[0], numbers[2]))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1] if words[1] in nets else None
                    continue
                if words[0] == "+":
                    words = words[1:]
                if net is None or words[0] not in ("ROUTED", "NEW"):
                    continue
                layer, width = words[1], int(words[2])
                via = words[-1]
                if via not in vias and re.fullmatch(r"VIA\d\d", via):
                    # A single-cut via of the technology LEF, such as VIA23 on V2
                    vias[via] = (f"V{via[3]}", 1)
                if via in vias:
                    cut, cuts = vias[via]
                    entry = grid.setdefault((net, cut), {"count": 0, "cuts": set()})
                    entry["count"] += 1
                    entry["cuts"].add(cuts)
                elif width > 0:
                    points = [int(word) if word != "*" else None for word in words
                              if word.lstrip("-").isdigit() or word == "*"][1:]
                    x0, y0, x1, y1 = points[:4]
                    entry = grid.setdefault((net, layer), {"count": 0, "widths": set(), "spans": []})
                    entry["count"] += 1
                    entry["widths"].add(width)
                    if layer == band_layer and (x1 is None or x1 == x0):
                        entry["spans"].append((x0 - width // 2, x0 + width // 2, min(y0, y1 or y0), max(y0, y1 or y0)))
    if tracks is None or die is None:
        raise ReportError(f"{path}: no DIEAREA or {band_layer} tracks")
    start, count, step = tracks
    height = die[3] - die[1]
    free = [start + i * step for i in range(count)
            if not any(low <= start + i * step <= high for low, high in blockages)]
    reach = spacing + wire // 2
    spans = [span for net in nets for span in grid.get((net, band_layer), {}).get("spans", [])]
    taken = 0
    for x in free:
        covered = sorted((y0, y1) for x0, x1, y0, y1 in spans if x0 - reach < x < x1 + reach)
        end = None
        for y0, y1 in covered:
            if end is None or y0 > end:
                taken += y1 - y0
                end = y1
            elif y1 > end:
                taken += y1 - end
                end = y1
    return grid, count, len(free), taken / (len(free) * height)


# =============================================================================
# Picture
# =============================================================================

def drop_map(points, width, height, scale_mv, bumps_own, bumps_other, pixels_wide, image):
    bin_um = width / (pixels_wide // 2)
    columns, rows = math.ceil(width / bin_um), math.ceil(height / bin_um)
    worst = numpy.full((rows, columns), -1.0)
    for x, y, drop, _ in points:
        column = min(int(x / bin_um), columns - 1)
        row = min(int((height - y) / bin_um), rows - 1)
        worst[row, column] = max(worst[row, column], 1e3 * drop)

    # Two pixels a bin, and a colour bar from 0 to the scale below the map
    bar = 10
    pixels = numpy.zeros((2 * rows + bar + 4, 2 * columns, 3))
    pixels[:, :] = (255, 255, 255)
    for row in range(rows):
        for column in range(columns):
            shade = EMPTY if worst[row, column] < 0 else colour(worst[row, column] / scale_mv)
            pixels[2 * row:2 * row + 2, 2 * column:2 * column + 2] = shade
    for column in range(2 * columns):
        pixels[2 * rows + 4:, column] = colour(column / (2 * columns - 1))

    for centres, shade in ((bumps_other, BUMP_OTHER), (bumps_own, BUMP_OWN)):
        for x, y in centres:
            column, row = round(2 * x / bin_um), round(2 * (height - y) / bin_um)
            pixels[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = shade
    write_png(image, pixels)
    return bin_um


# =============================================================================
# Tables
# =============================================================================

def paragraph(text):
    return textwrap.fill(text, width=79).splitlines() + [""]


def table(headers, rows, aligns):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(width) if align == "r" else str(cell).ljust(width)
                         for cell, width, align in zip(cells, widths, aligns)).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description="Drop maps and tables from a sign-off drop run.")
    parser.add_argument("run", type=Path, help="sign-off run folder with report.json, power/ and ir/")
    parser.add_argument("--bumps", type=Path, required=True, help="feed points (TOML)")
    parser.add_argument("--limits", type=Path, required=True, help="limits with the macro estimates (TOML)")
    parser.add_argument("--levels", type=Path, help="folder with the per-layer drop of ir_levels.tcl")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the run's final layout")
    parser.add_argument("--band-layer", default="M7")
    parser.add_argument("--band-wire", type=int, default=32, help="minimum wire on the band layer, nm")
    parser.add_argument("--band-spacing", type=int, default=32, help="minimum spacing on the band layer, nm")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--first", type=float, default=25.0)
    parser.add_argument("--source-size", type=float, default=1.6, help="um")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=3.0, help="% of the supply")
    parser.add_argument("--run-name", required=True, help="the run named in the tables")
    parser.add_argument("--images", type=Path, required=True)
    parser.add_argument("--image-link", default="images", help="the images' folder as the document names it")
    parser.add_argument("--image-prefix", default="", help="put before each map's file name")
    parser.add_argument("--width", type=int, default=300, help="pixels")
    parser.add_argument("--tables", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        report = json.loads((arguments.run / "report.json").read_text())
        checks = report.get("checks", {})
        if checks.get("power", {}).get("status") != "pass" or checks.get("ir", {}).get("status") != "pass":
            raise ReportError("the run's power and ir checks did not both pass")
        power_mw = figure(report, "power_mw")
        groups = {name: figure(report, f"{name}_power_mw") for name in ("clock", "sequential", "combinational", "macro", "leakage")}
        run_drop_mv = figure(report, "ir_drop_mv")
        notes = checks["power"].get("notes", [])
        window = next((note for note in notes if note.startswith("activity is counted from")), None)
        if window is None:
            raise ReportError("report.json gives no workload window")

        limits = tomllib.loads(arguments.limits.read_text())
        estimates = limits["power"]["macro_mw"]
        sources = tomllib.loads(arguments.bumps.read_text())["power"]["sources"]

        # Macros: the estimate, and the switching of the nets each one drives
        macros = []
        with open(arguments.run / "power" / "instances.tsv", newline="") as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                if row["cell"] in estimates:
                    macros.append((row["instance"], row["cell"], estimates[row["cell"]], 1e3 * float(row["total_w"])))
        if len(macros) != 10:
            raise ReportError(f"power/instances.tsv lists {len(macros)} macros, not 10")

        grid, band_tracks, free_tracks, taken_share = read_grid(arguments.def_file, ("VDD", "VSS"), arguments.band_layer,
                                                                arguments.band_wire, arguments.band_spacing)
        with open(arguments.def_file) as stream:
            die = next([int(word) for word in line.split() if word.isdigit()]
                       for line in stream if line.startswith("DIEAREA"))
        units = 1000

        rails = {}
        for net, ground in (("VDD", False), ("VSS", True)):
            points = read_voltages(arguments.run / "ir" / f"{net}.voltage.csv", arguments.supply, ground)
            currents, resistors = bump_currents(arguments.run / "ir" / f"{net}.current.csv", sources[net],
                                                arguments.source_size, arguments.pitch, arguments.first)
            rails[net] = (points, currents, resistors)
        worst_mv = 1e3 * max(max(point[2] for point in points) for points, _, _ in rails.values())
        if abs(worst_mv - run_drop_mv) > max(0.01, 0.005 * run_drop_mv):
            raise ReportError(f"the voltage files' worst drop {worst_mv:.3f} mV differs from the run's {run_drop_mv:.3f} mV")

        # Worst drop of each layer from the per-layer heat maps of ir_levels.tcl,
        # which must agree with the sign-off run at the pins
        levels = None
        if arguments.levels:
            levels = {}
            for net, (points, _, _) in rails.items():
                worst = {}
                for layer in ("M9", "M8", "M7", "M6", "M5", "M4", "M3", "M2", "M1"):
                    path = arguments.levels / f"{net}.{layer}.csv"
                    if not path.is_file():
                        raise ReportError(f"missing {path}")
                    with open(path, newline="") as stream:
                        reader = csv.DictReader(stream)
                        if not reader.fieldnames or reader.fieldnames[-1] != "value (mV)":
                            raise ReportError(f"{path}: unexpected header {reader.fieldnames}")
                        values = [float(row["value (mV)"]) for row in reader]
                    if not values:
                        raise ReportError(f"{path}: no values")
                    worst[layer] = max(values)
                worst["pins"] = 1e3 * max(point[2] for point in points)
                if abs(worst["M1"] - worst["pins"]) > max(0.05, 0.02 * worst["pins"]):
                    raise ReportError(f"{net}: the layer analysis gives {worst['M1']:.2f} mV on M1, "
                                      f"the sign-off run {worst['pins']:.2f} mV at the pins")
                levels[net] = worst
    except (ReportError, OSError, KeyError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"IR MAPS FAIL {error}")
        return 1

    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    limit_mv = arguments.limit / 100 * arguments.supply * 1e3
    scale_mv = math.ceil(worst_mv)
    current_ma = power_mw / arguments.supply
    name = arguments.run_name
    parts = {}

    # Power by group and by macro
    match = re.search(r"from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", window)
    if not match:
        raise SystemExit(f"IR MAPS FAIL unread workload window '{window}'")
    start, end, length = (float(value) for value in match.groups())
    rows = [("Macros, estimates and the nets they drive", f"{groups['macro']:.2f}"),
            ("Clock network", f"{groups['clock']:.2f}"),
            ("Registers", f"{groups['sequential']:.2f}"),
            ("Logic", f"{groups['combinational']:.2f}"),
            ("Total at peak", f"{power_mw:.2f}"),
            (f"Total at {arguments.scale:g} times peak", f"{arguments.scale * power_mw:.2f}"),
            ("Leakage, in the groups above", f"{groups['leakage']:.3f}")]
    parts["power"] = paragraph(
        f"The power of {name} by group is given below. The activity is that of the sustained window of the "
        f"workload run, from {start:g} to {end:g} ns of its {length:g} ns, with every clock at its functional "
        f"period.") + table(("Group", "Power (mW)"), rows, "lr")
    rows = [(instance, cell, f"{estimate:.2f}", f"{switching:.3f}", f"{estimate + switching:.3f}")
            for instance, cell, estimate, switching in sorted(macros)]
    parts["macros"] = paragraph(
        f"Each macro draws exactly its estimate, to which the analysis of {name} adds the switching of the "
        f"nets that the macro drives, as listed below.") + \
        table(("Instance", "Macro", "Estimate (mW)", "Nets (mW)", "Total (mW)"), rows, "llrrr")

    # Grid
    rows = []
    for layer in ("M9", "V8", "M8", "V7", "M7", "V6", "M6", "V5", "M5", "V4", "V3", "V2", "M2", "V1", "M1"):
        entries = [grid.get((net, layer)) for net in ("VDD", "VSS")]
        if not all(entries):
            continue
        if layer.startswith("V"):
            cuts = sorted(set().union(*(entry["cuts"] for entry in entries)))
            size = ", ".join(str(cut) for cut in cuts) if len(cuts) <= 3 else f"{cuts[0]} to {cuts[-1]}"
            rows.append((layer, "via arrays", f"{entries[0]['count']:,}", f"{entries[1]['count']:,}", f"{size} cuts"))
        else:
            widths = sorted(set().union(*(entry["widths"] for entry in entries)))
            kind = "rails" if layer in ("M1", "M2") else "straps"
            rows.append((layer, kind, f"{entries[0]['count']:,}", f"{entries[1]['count']:,}",
                         ", ".join(f"{width / units:g}" for width in widths) + " um"))
    parts["grid"] = paragraph(
        f"The layout of {name} holds the supply shapes below, counted as the router's special wires and "
        f"vias of each net. The single-cut V2 to V4 vias form the stacks from the rails to M5.") + \
        table(("Layer", "Shapes", "VDD", "VSS", "Size"), rows, "llrrl") + paragraph(
        f"Of the {band_tracks:,} {arguments.band_layer} tracks, {band_tracks - free_tracks:,} lie in the "
        f"reserved bands and {free_tracks:,} are left to signals. The {arguments.band_layer} straps take "
        f"{100 * taken_share:.1f}% of the length of those {free_tracks:,} tracks, counting a track as taken "
        f"wherever a minimum-width wire on it would stand closer to a strap than the minimum spacing.")

    # Worst drop
    rows = []
    for net, (points, _, _) in rails.items():
        x, y, drop, instance = max(points, key=lambda point: point[2])
        rows.append((net, f"{1e3 * drop:.2f}", f"{1e2 * drop / arguments.supply:.3f}",
                     f"{1e3 * drop * arguments.scale:.2f}", f"{1e2 * drop * arguments.scale / arguments.supply:.3f}",
                     f"{instance} ({x:g}, {y:g})"))
    parts["drop"] = paragraph(
        f"The worst static drop of each rail in {name} is given below at peak and at {arguments.scale:g} times "
        f"peak, against the limit of {arguments.limit:g}% of {arguments.supply:g} V ({limit_mv:.1f} mV).") + \
        table(("Rail", "Peak (mV)", "Peak (%)", f"{arguments.scale:g} x (mV)", f"{arguments.scale:g} x (%)",
               "Worst pin, at (x, y) um"), rows, "lrrrrl")

    # Levels
    if levels:
        budget = limit_mv / arguments.scale
        shares = (("M9 and M8 straps", "M9", "M8", 0.40),
                  ("V7 to V5 stacks, M7, M6 and M5 straps", "M8", "M5", 0.30),
                  ("V4 to V1 stacks, M2 and M1 rails", "M5", "pins", 0.30))
        rows = []
        for title, upper, lower, share in shares:
            cells = [title, f"{100 * share:.0f}%", f"{share * budget:.1f}"]
            for net in rails:
                top = 0.0 if upper == "M9" else levels[net][upper]
                cells.append(f"{levels[net][lower] - top:.2f}")
            rows.append(tuple(cells))
        rows.append(("Total", "100%", f"{budget:.1f}") + tuple(f"{levels[net]['pins']:.2f}" for net in rails))
        parts["levels"] = paragraph(
            f"The drop of {name} is split by level below, against the shares of the specification's budget "
            f"at peak ({budget:.1f} mV). A level's figure is the worst drop on its lowest layer less that on the "
            f"lowest layer of the level above (the bump for the top level), so the three add up to the worst "
            f"drop at the pins.") + \
            table(("Level", "Share", "Budget (mV)", "VDD (mV)", "VSS (mV)"), rows, "lrrrr")

    # Bumps
    rows = []
    for net, (_, currents, _) in rails.items():
        total = sum(currents.values())
        if abs(1e3 * total - current_ma) > 0.05 * current_ma:
            print(f"IR MAPS FAIL {net} bumps carry {1e3 * total:.1f} mA, the run's power {current_ma:.1f} mA")
            return 1
        for (column, row), current in sorted(currents.items(), key=lambda item: (item[0][1], item[0][0])):
            rows.append((net, f"{column}, {row}", f"{arguments.first + column * arguments.pitch:g}, "
                         f"{arguments.first + row * arguments.pitch:g}", f"{1e3 * current:.2f}"))
        rows.append((net, "all", "", f"{1e3 * total:.2f}"))
    parts["bumps"] = paragraph(
        f"The current that each bump feeds into the grid at peak in {name} is listed below, summed over the "
        f"resistors that leave its feed points. Each net carries {current_ma:.1f} mA at peak and "
        f"{arguments.scale * current_ma:.1f} mA at {arguments.scale:g} times.") + \
        table(("Rail", "Column, row", "Centre (um)", "Current (mA)"), rows, "lllr")

    # Pictures
    arguments.images.mkdir(parents=True, exist_ok=True)
    parts["maps"] = paragraph(
        f"The maps below show the worst drop at the cell and macro supply pins in each square of the die in "
        f"{name}, at peak and with north up, on one scale from no drop (light) to {scale_mv} mV (dark red), "
        f"which the bar under each map spans. Black squares mark the bumps of the rail and blue ones those of "
        f"the other rail. Grey squares hold no supply pin, as over most of each macro.")
    for net, (points, _, _) in rails.items():
        other = "VSS" if net == "VDD" else "VDD"
        centres = {net: set(), other: set()}
        for rail in (net, other):
            for _, x, y in sources[rail]:
                column, row = bump_of((x, y), arguments.pitch, arguments.first)
                centres[rail].add((arguments.first + column * arguments.pitch, arguments.first + row * arguments.pitch))
        image = arguments.images / f"{arguments.image_prefix}ir_{net.lower()}.png"
        bin_um = drop_map(points, width, height, scale_mv, centres[net], centres[other], arguments.width, image)
        print(f"{image}: {len(points)} pins in squares of {bin_um:.2f} um")
        worst = max(point[2] for point in points)
        parts["maps"] += [f".. figure:: {arguments.image_link}/{image.name}", "",
                          f"   {net} at peak, worst {1e3 * worst:.2f} mV, squares of {bin_um:.2f} um", ""]

    arguments.tables.mkdir(parents=True, exist_ok=True)
    for part, lines in parts.items():
        banner = [f".. Generated by scripts/ir_maps.py (make ir-maps) from {name}; do not edit.", ""]
        (arguments.tables / f"{part}.inc").write_text("\n".join(banner + lines).rstrip() + "\n")
    print(f"{arguments.tables}: {', '.join(parts)}; power {power_mw:.2f} mW, worst drop {worst_mv:.2f} mV")
    print("IR MAPS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
