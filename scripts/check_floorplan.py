#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py : seqx floorplan and scan targets on the placed design
# -----------------------------------------------------------------------------
"""Hold the placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PASS_THROUGH = {"A": "Y", "CLK": "GCLK"}

# Edge and layers of each interface, by port name
PIN_RULES = [
    (r"(seq|lit)_", "west", {"M4", "M6"}),
    (r"m_axis_", "east", {"M4", "M6"}),
    (r"(dict_|apb_|scan_|test_mode$|tck$|trst_n$|tms$|tdi$|tdo$|clk$|rst_n$)", "south", {"M5"}),
]


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(path).read_text(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\b.*?^END {name}", text, re.S | re.M)
    return match.group(0) if match else ""


def read_def(path):
    text = Path(path).read_text()
    layout = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    layout["die"] = tuple(int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())

    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    layout["rows"] = [(int(x), int(y), int(x) + int(count) * int(step)) for x, y, count, step in rows]
    layout["row_height"] = 270

    tracks = re.search(r"^TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text, re.M)
    layout["m7_tracks"] = tuple(int(value) for value in tracks.groups()) if tracks else None

    components = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?)?", section(text, "COMPONENTS"), re.M):
        components[name] = (master, status or "UNPLACED", int(x or 0), int(y or 0), ORIENT.get(orient, "R0"))
    layout["components"] = components

    pins = {}
    for block in re.split(r"\n\s*- ", section(text, "PINS"))[1:]:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if layer and place:
            pins[name] = (layer.group(1), int(place.group(1)), int(place.group(2)), "+ SPECIAL" in block)
    layout["pins"] = pins

    blockages = defaultdict(list)
    for kind, x0, y0, x1, y1 in re.findall(r"- (LAYER \w+ |PLACEMENT[^R]*)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES")):
        blockages[kind.strip()].append((int(x0), int(y0), int(x1), int(y1)))
    layout["blockages"] = blockages

    vias = {}
    for block in re.split(r"\n\s*- ", section(text, "VIAS"))[1:]:
        name = block.split()[0]
        layers = re.search(r"\+ LAYERS (\w+) (\w+) (\w+)", block)
        if layers:
            cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", block)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", block)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", block)
            columns = int(rowcol.group(2)) if rowcol else 1
            width = columns * int(cut.group(1)) + (columns - 1) * (int(spacing.group(1)) if spacing else 0)
            vias[name] = (set(layers.groups()), width // 2 + 1)
        else:
            rects = re.findall(r"\+ RECT (\w+) \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", block)
            vias[name] = ({layer for layer, _, _ in rects}, max((abs(int(a)) for _, a, _ in rects), default=0))
    layout["vias"] = vias

    special = defaultdict(list)
    for block in re.split(r"\n\s*- ", section(text, "SPECIALNETS"))[1:]:
        net = block.split()[0]
        for match in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE \w+)?((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \))+)(?: (\w+))?", block):
            layer, width, points, via = match.groups()
            coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
            special[net].append((layer, int(width), coordinates, via))
    layout["special"] = special

    nets = {}
    wired = defaultdict(set)
    m7_signal = []
    for block in re.split(r"\n\s*- ", section(text, "NETS"))[1:]:
        name = block.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        for match in re.finditer(r"(?:ROUTED|NEW) (\w+)((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \))+)(?: (\w+))?", block):
            layer, points, via = match.groups()
            wired[layer].add(name)
            xs = [int(x) for x, _ in re.findall(r"\( ([-\d]+) ([-\d*]+)", points)]
            if layer == "M7" and not via:
                m7_signal.extend((name, x - 16, x + 16) for x in xs)
            elif via and "M7" in vias.get(via, (set(), 0))[0]:
                half = vias[via][1]
                m7_signal.extend((name, xs[-1] - half, xs[-1] + half) for _ in xs[-1:])
    layout["m7_signal"] = m7_signal
    layout["nets"] = nets
    layout["wired_layers"] = wired
    return layout


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.faults = []

    def check(self, condition, message):
        if not condition:
            self.faults.append(message)
        return condition


def inside(value, low, high):
    return low <= value <= high


def check_outline(layout, settings, sizes, report, floorplan_layout):
    units = layout["units"]
    die = layout["die"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    aspect = float(settings["aspect_ratio"])
    report.check(abs(width / height - aspect) < 0.05, f"outline {width:.2f} x {height:.2f} um is not {aspect}:1")

    core_area = sum((x1 - x0) * layout["row_height"] for x0, _, x1 in layout["rows"]) / units ** 2
    rows_box = (min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
                max(r[2] for r in layout["rows"]), max(r[1] for r in layout["rows"]) + layout["row_height"])
    core_box_area = (rows_box[2] - rows_box[0]) * (rows_box[3] - rows_box[1]) / units ** 2

    def used_area(source):
        cells = macros = 0.0
        for master, _, _, _, _ in source["components"].values():
            if master not in sizes:
                continue
            area = sizes[master][0] * sizes[master][1]
            if master.startswith("fake"):
                macros += area
            elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
                cells += area
        return cells, macros

    cells, macros = used_area(layout)
    utilization = (cells + macros) / core_box_area
    print(f"outline: die {width:.3f} x {height:.3f} um, core {core_box_area:.0f} um2 ({core_area:.0f} um2 in rows)")
    print(f"utilization: placed {100 * utilization:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2)")
    if floorplan_layout:
        start_cells, start_macros = used_area(floorplan_layout)
        start = (start_cells + start_macros) / core_box_area
        print(f"utilization: starting {100 * start:.1f}%")
        target = float(settings["utilization"])
        report.check(start <= target + 0.01, f"starting utilization {100 * start:.1f}% is above {100 * target:.0f}%")
    report.check(utilization < 0.75, f"placed utilization {100 * utilization:.1f}% leaves no room for the tree and repair")
    return rows_box


def macro_box(component, sizes):
    master, _, x, y, orient = component
    width, height = (int(round(1000 * value)) for value in sizes[master])
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge_east(orient):
    # The kit's macros have every pin on their west edge in R0.
    return orient in ("MY", "R180")


def check_macros(layout, settings, sizes, report):
    units = layout["units"]
    die = layout["die"]
    macros = {name: c for name, c in layout["components"].items() if c[0].startswith("fake")}
    rams = sorted((name for name, c in macros.items() if c[0] == settings["macro_ram"]), key=lambda n: macros[n][2])
    regfiles = sorted((name for name, c in macros.items() if c[0] == settings["macro_regfile"]), key=lambda n: (macros[n][3], macros[n][2]))
    report.check(len(rams) == 6 and len(regfiles) == 4, f"found {len(rams)} {settings['macro_ram']} and {len(regfiles)} {settings['macro_regfile']}")

    for name, component in macros.items():
        report.check(component[4] in ("R0", "MY", "MX", "R180"), f"macro {name} is turned by 90 degrees ({component[4]})")
        report.check(component[1] in ("FIXED", "FIRM", "COVER"), f"macro {name} is not fixed")

    # keep-outs: no standard cell within a macro's halo
    for name, component in macros.items():
        halo = float(settings["ram_halo"] if component[0] == settings["macro_ram"] else settings["regfile_halo"])
        margin = int(round(halo * units))
        box = macro_box(component, sizes)
        keep_out = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
        intruders = []
        for cell, (master, _, x, y, _) in layout["components"].items():
            if master.startswith("fake") or master not in sizes:
                continue
            cell_box = (x, y, x + int(round(1000 * sizes[master][0])), y + int(round(1000 * sizes[master][1])))
            if cell_box[0] < keep_out[2] and keep_out[0] < cell_box[2] and cell_box[1] < keep_out[3] and keep_out[1] < cell_box[3]:
                intruders.append(cell)
        report.check(not intruders, f"{len(intruders)} cells within the {halo} um halo of {name}, such as {intruders[:1]}")

    plan = settings.get("macro_plan")
    if plan == "columns":
        check_macro_columns(layout, settings, sizes, report, macros, rams, regfiles)
        return
    if plan is not None:
        print(f"macros: {plan} plan, arrangement not checked")
        return

    # north row in three facing pairs, pin channels blocked
    channel = float(settings["pin_channel"])
    soft = layout["blockages"].get("PLACEMENT + SOFT", [])
    for west, east in zip(rams[0::2], rams[1::2]):
        west_box = macro_box(macros[west], sizes)
        east_box = macro_box(macros[east], sizes)
        report.check(pin_edge_east(macros[west][4]) and not pin_edge_east(macros[east][4]),
                     f"pair {west} ({macros[west][4]}) and {east} ({macros[east][4]}) do not face each other")
        gap = (east_box[0] - west_box[2]) / units
        report.check(abs(gap - channel) <= 1.0, f"pin channel between {west} and {east} is {gap:.2f} um, not {channel}")
        report.check(any(b[0] <= west_box[2] + 2 * units and b[2] >= east_box[0] - 2 * units for b in soft),
                     f"pin channel between {west} and {east} has no placement blockage")
        for name, box in ((west, west_box), (east, east_box)):
            report.check(die[3] - box[3] <= 5 * units, f"macro {name} is not on the north edge")
    dictionary = [name for name in rams if re.fullmatch(settings["dictionary_pattern"].replace("*", ".*"), name.replace("\\", ""))]
    report.check(set(dictionary) == set(rams[:2]), f"the dictionary pair {dictionary} is not the west pair")

    ram_bottom = min(macro_box(macros[name], sizes)[1] for name in rams) if rams else die[3]
    for name in regfiles:
        box = macro_box(macros[name], sizes)
        report.check(pin_edge_east(macros[name][4]), f"literal bank {name} does not face east ({macros[name][4]})")
        report.check(box[2] < (die[0] + die[2]) / 2 and box[3] < ram_bottom, f"literal bank {name} is not in the south-west corner")


def check_macro_columns(layout, settings, sizes, report, macros, rams, regfiles):
    units = layout["units"]
    core = (min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[2] for r in layout["rows"]), max(r[1] for r in layout["rows"]) + layout["row_height"])
    boxes = {name: macro_box(macros[name], sizes) for name in rams + regfiles}
    middle = (core[0] + core[2]) / 2
    west = sorted((name for name in rams if boxes[name][2] <= middle), key=lambda name: -boxes[name][1])
    east = sorted((name for name in rams if boxes[name][0] >= middle), key=lambda name: -boxes[name][1])
    report.check(len(west) == 3 and len(east) == 3, f"RAM columns hold {len(west)} west and {len(east)} east, not three each")

    # west column mirrored and east column as drawn, so both pin edges face the band
    for name in west:
        report.check(macros[name][4] == "MY", f"west RAM {name} is {macros[name][4]}, not MY with its pin edge east")
        report.check(boxes[name][0] - core[0] <= 5 * units, f"west RAM {name} is {(boxes[name][0] - core[0]) / units:.2f} um from the west core edge")
    for name in east:
        report.check(macros[name][4] == "R0", f"east RAM {name} is {macros[name][4]}, not R0 with its pin edge west")
        report.check(core[2] - boxes[name][2] <= 5 * units, f"east RAM {name} is {(core[2] - boxes[name][2]) / units:.2f} um from the east core edge")
    for side, names in (("west_column", west), ("east_column", east)):
        banks = settings.get(side, "").split()
        placed = [name.replace("\\", "") for name in names]
        report.check(not banks or len(banks) == len(placed) and all(name.startswith(bank + ".") for bank, name in zip(banks, placed)),
                     f"{side.replace('_', ' ')} from north to south holds {placed}, not {banks}")

    band_west = max((boxes[name][2] for name in west), default=core[0]) + float(settings["ram_halo"]) * units
    band_east = min((boxes[name][0] for name in east), default=core[2]) - float(settings["ram_halo"]) * units
    print(f"macros: columns plan, band x {band_west / units:.3f} to {band_east / units:.3f} um")
    for name in regfiles:
        report.check(pin_edge_east(macros[name][4]), f"literal bank {name} does not face east ({macros[name][4]})")
    if regfiles:
        left = min(boxes[name][0] for name in regfiles)
        top = max(boxes[name][3] for name in regfiles)
        report.check(abs(left - band_west) <= 10 * units and top < (core[1] + core[3]) / 2,
                     f"literal banks span x from {left / units:.3f} um and up to y {top / units:.3f} um, not the band's south-west corner")


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(layout, report):
    die = layout["die"]
    for name, (layer, x, y, special) in layout["pins"].items():
        if special:
            continue
        port = name.replace("\\", "")
        edge = edge_of(x, y, die)
        report.check(edge != "north", f"pin {port} is on the north edge")
        for pattern, side, layers in PIN_RULES:
            if re.match(pattern, port):
                report.check(edge == side and layer in layers, f"pin {port} is on the {edge} edge on {layer}, not {side} on {sorted(layers)}")
                break
        else:
            report.faults.append(f"pin {port} belongs to no interface")


def check_layers(layout, settings, report):
    report.check(settings["min_routing_layer"] in ("M1", "M2") and settings["max_routing_layer"] == "M7",
                 f"signal layers {settings['min_routing_layer']}-{settings['max_routing_layer']} are not within M1 to M7")
    for layer in ("M8", "M9"):
        report.check(not layout["wired_layers"].get(layer), f"signal nets on {layer}: {sorted(layout['wired_layers'].get(layer, []))[:3]}")
        for net, shapes in layout["special"].items():
            if any(shape[0] == layer for shape in shapes):
                report.check(net in ("VDD", "VSS"), f"net {net} on {layer}, which carries power only")


def check_m7_reserve(layout, settings, report):
    tracks = layout["m7_tracks"]
    if not report.check(tracks is not None, "no M7 tracks"):
        return
    start, count, step = tracks
    centres = [start + i * step for i in range(count)]
    bands = sorted(box for box in layout["blockages"].get("LAYER M7", []))
    reserved = [c for c in centres if any(b[0] <= c <= b[2] for b in bands)]
    print(f"M7 reserve: {len(reserved)} of {count} tracks in {len(bands)} bands")
    die = layout["die"]
    report.check(all(b[1] <= die[1] and b[3] >= die[3] for b in bands), "an M7 band does not span the outline")
    if "macro_plan" in settings:
        check_m7_periods(centres, bands, settings, report)
    else:
        report.check(count % 3 == 0 and 3 * len(reserved) == count, f"M7 reserve is {len(reserved)} of {count} tracks, not exactly one third")
        widths = {b[2] - b[0] for b in bands}
        gaps = {bands[i + 1][0] - bands[i][0] for i in range(len(bands) - 1)}
        report.check(len(widths) == 1 and len(gaps) <= 1, f"M7 bands are not evenly spaced (widths {sorted(widths)}, periods {sorted(gaps)})")

    # supply straps, signal wires and vias must stay out of the bands
    extents = list(layout["m7_signal"])
    for net, shapes in layout["special"].items():
        for layer, width, coordinates, via in shapes:
            xs = [int(x) for x, _ in coordinates if x != "*"]
            if via and "M7" in layout["vias"].get(via, (set(), 0))[0]:
                half = layout["vias"][via][1]
                extents.extend((net, x - half, x + half) for x in xs[-1:])
            elif layer == "M7" and not via and len(coordinates) == 2 and coordinates[0][0] == coordinates[1][0]:
                extents.extend((net, x - width // 2, x + width // 2) for x in xs[:1])
    intrusions = [(net, lo) for net, lo, hi in extents if any(b[0] < hi and lo < b[2] for b in bands)]
    report.check(not intrusions, f"{len(intrusions)} M7 wires or vias inside the reserved bands, such as "
                 f"{intrusions[0][0]} at x {intrusions[0][1] / layout['units']:.3f} um" if intrusions else "")


# A width that is no whole number of periods leaves a partial period at the
# east end, whose tracks one narrower band may hold to make up the third.
def check_m7_periods(centres, bands, settings, report):
    period = int(settings["m7_period_tracks"])
    width = int(settings["m7_reserved_tracks"])
    first = (period - width) // 2
    count = len(centres)
    whole = count // period
    reserved = sum(1 for c in centres if any(b[0] <= c <= b[2] for b in bands))
    report.check(3 * reserved >= count, f"M7 reserve is {reserved} of {count} tracks, less than one third")

    covered = set()
    for band in bands:
        tracks = [i for i, c in enumerate(centres) if band[0] <= c <= band[2]]
        start = tracks[0] // period * period if tracks else -1
        if tracks == list(range(start + first, start + first + width)) and start < whole * period:
            covered.add(start // period)
        elif tracks and tracks[0] >= whole * period and tracks[-1] == count - 1 and len(tracks) < width:
            covered.add("east")
        else:
            report.faults.append(f"M7 band x {band[0]} to {band[2]} is off the {period}-track period and phase")
    missing = [k for k in range(whole) if k not in covered]
    report.check(not missing, f"M7 periods {missing} have no reserved band")


def trace_chains(layout, report):
    components = layout["components"]
    nets = layout["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    drivers = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if not pin.startswith("scan_out") and pin not in ("seq_ready", "lit_ready"):
                    drivers.setdefault(net, ("PIN", pin))
            elif pin in OUTPUT_PINS or pin.startswith(("rd_out", "rdata_out")):
                drivers[net] = (inst, pin)

    def source_of(net, through_registers=False):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return ("PIN", pin)
            master = components.get(inst, ("",))[0]
            if master.startswith(("BUF", "INV", "HB", "CKINV")):
                net = pin_net.get((inst, "A"))
            elif master.startswith("ICG"):
                net = pin_net.get((inst, "CLK"))
            else:
                return (inst, pin)
        return None

    def clock_of(inst):
        source = source_of(pin_net.get((inst, "CLK")))
        return source[1] if source and source[0] == "PIN" else None

    scan_flops = {name for name, c in components.items() if c[0].startswith("SDF")}
    first_stages = set()
    for name in scan_flops:
        source = source_of(pin_net.get((name, "D")))
        if source and source[0] in components and components[source[0]][0].startswith(("SDF", "DFF")):
            if clock_of(source[0]) != clock_of(name):
                first_stages.add(name)

    def reached(net):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin.replace("\\", "")))
                elif pin == "SI" and inst in scan_flops:
                    found.append((inst, pin))
                elif pin == "A" and components.get(inst, ("",))[0].startswith(("BUF", "INV", "HB")):
                    pending.append(pin_net.get((inst, "Y")))
        return found

    chains = []
    for index in range(16):
        net = next((n for n, conns in nets.items() if any(inst == "PIN" and pin.replace("\\", "") == f"scan_in[{index}]" for inst, pin in conns)), None)
        flops = []
        visited = set()
        while net is not None:
            targets = [target for target in reached(net) if target[0] != "PIN" or target[1].startswith("scan_out")]
            if ("PIN", f"scan_out[{index}]") in targets:
                break
            following = [inst for inst, pin in targets if inst != "PIN" and inst not in visited]
            if len(following) != 1:
                report.faults.append(f"chain {index} breaks after {len(flops)} flops at net {net}")
                net = None
                break
            flop = following[0]
            visited.add(flop)
            flops.append(flop)
            net = pin_net.get((flop, "QN"))
        if net is None:
            chains.append(None)
            continue
        clocks = {clock_of(flop) for flop in flops}
        chains.append((flops, clocks))
        report.check(len(clocks) == 1, f"chain {index} mixes clocks {sorted(c or '?' for c in clocks)}")
        report.check(not flops or flops[-1] not in first_stages, f"chain {index} ends on synchronizer first stage {flops[-1] if flops else ''}")

    complete = [chain for chain in chains if chain]
    on_clk = sum(1 for flops, clocks in complete if clocks == {"clk"})
    on_apb = sum(1 for flops, clocks in complete if clocks == {"apb_pclk"})
    stitched = sum(len(flops) for flops, _ in complete)
    print(f"scan: {len(complete)} chains ({on_clk} on clk, {on_apb} on apb_pclk), {stitched} of {len(scan_flops)} scan flops, "
          f"lengths {min((len(f) for f, _ in complete), default=0)} to {max((len(f) for f, _ in complete), default=0)}")
    report.check(on_clk == 15 and on_apb == 1, f"chains on clk {on_clk} and on apb_pclk {on_apb}, not 15 and 1")
    report.check(stitched == len(scan_flops), f"{len(scan_flops) - stitched} scan flops are on no chain")
    plain = [name for name, c in components.items() if re.match(r"DFFHQN", c[0]) and clock_of(name) in ("clk", "apb_pclk")]
    report.check(not plain, f"{len(plain)} flops on clk or apb_pclk are not scan flops, such as {plain[:1]}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    layout_dir = Path(os.environ.get("LAYOUT_DIR", "build/seqx/layout"))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", type=Path, default=layout_dir / "4_place.def")
    parser.add_argument("--floorplan", type=Path, default=layout_dir / "1_floorplan.def", help="floorplan stage, for the starting utilization")
    parser.add_argument("--settings", type=Path, default=Path("flow/seqx/settings.tcl"))
    args = parser.parse_args()

    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
    for path in (args.def_file, args.settings):
        if not path.exists():
            print(f"check_floorplan.py: {path} is missing")
            return 1
    settings = read_settings(args.settings)
    lefs = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [platform / "lef" / f"{settings['macro_ram']}.lef", platform / "lef" / f"{settings['macro_regfile']}.lef"]
    sizes = read_lef_sizes(lefs)

    layout = read_def(args.def_file)
    floorplan = read_def(args.floorplan) if args.floorplan.exists() else None
    report = Report()
    check_outline(layout, settings, sizes, report, floorplan)
    check_macros(layout, settings, sizes, report)
    check_pins(layout, report)
    check_layers(layout, settings, report)
    check_m7_reserve(layout, settings, report)
    trace_chains(layout, report)

    for fault in report.faults:
        print(f"FAIL: {fault}")
    print("floorplan and scan targets: " + ("FAIL" if report.faults else "PASS"))
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
