#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_spares.py : spare cell clusters on the final layout
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_floorplan import ORIENT, read_settings, section

NAME = re.compile(r"spare_r(\d+)_c(\d+)_(\w+)$")
PLACE = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
NOT_CELLS = ("fake", "TAPCELL", "FILLER", "DECAP")
THROUGH = {"BUF": "A", "HB": "A", "INV": "A", "CKINV": "A", "ICG": "CLK"}
SCAN_ENABLE_PORT = "scan_en"
SCAN_OUT_PORT = "scan_out"


class ParseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_pin_directions(paths):
    directions = {}
    for path in paths:
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", Path(path).read_text(), re.S | re.M):
            pins = {}
            for pin, text in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
                if not re.search(r"USE (POWER|GROUND)", text):
                    pins[pin] = re.search(r"DIRECTION (\w+)", text).group(1)
            directions[macro] = pins
    return directions


def statements(text, name):
    body = section(text, name)
    declared = re.match(rf"{name} (\d+) ;", body)
    if not declared:
        raise ParseError(f"no {name} section")
    blocks = re.split(r"\n\s*- ", body.rsplit("\n", 1)[0])[1:]
    if len(blocks) != int(declared.group(1)):
        raise ParseError(f"{name} declares {declared.group(1)} entries, {len(blocks)} read")
    return blocks


def read_def(path):
    text = Path(path).read_text()
    components = {}
    for block in statements(text, "COMPONENTS"):
        words = block.split()
        place = PLACE.search(block)
        if len(words) < 2 or not (place or "UNPLACED" in block or not re.search(r"\+ (PLACED|FIXED|FIRM|COVER)", block)):
            raise ParseError(f"{path}: unread component '{block.strip()[:60]}'")
        status, x, y, orient = place.groups() if place else ("UNPLACED", 0, 0, "N")
        components[words[0]] = (words[1], status, int(x), int(y), ORIENT.get(orient, orient))
    ports = {}
    for block in statements(text, "PINS"):
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        ports[block.split()[0]] = direction.group(1) if direction else None
    nets = {}
    pin_net = {}
    for block in statements(text, "NETS"):
        name = block.split()[0]
        head = re.split(r"\s\+\s", block, maxsplit=1)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        for connection in nets[name]:
            pin_net[connection] = name
    return components, nets, pin_net, ports


def read_cluster(settings):
    words = settings.get("spare_cluster", "").split()
    if not words or len(words) % 3:
        raise ParseError("spare_cluster is not a list of kind, master and count")
    return [(words[i], words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)]


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check(final, reference, directions, settings, allow_used=False):
    components, nets, pin_net, ports = final
    reference_components = reference[0]
    cluster = read_cluster(settings)
    rows, columns = int(settings["spare_rows"]), int(settings["spare_columns"])
    clock_port = settings.get("scan_core_clock", "clk")
    kinds = {kind: (master, count) for kind, master, count in cluster}
    faults = []
    used = []

    def others(net, instance):
        return [c for c in nets.get(net, []) if c[0] != instance]

    def drivers(net, instance):
        return [f"{i} {p}" for i, p in others(net, instance) if
                (ports.get(p) == "INPUT" if i == "PIN" else directions.get(components.get(i, ("",))[0], {}).get(p) == "OUTPUT")]

    # Loads of a flop output past the scan path and its hold buffers
    def functional_loads(net, instance, depth=0):
        loads = []
        for load, pin in others(net, instance):
            if pin == "SI" or load == "PIN" and pin.startswith(SCAN_OUT_PORT):
                continue
            master = components.get(load, ("",))[0]
            through = next((p for prefix, p in THROUGH.items() if master.startswith(prefix)), None)
            output = next((p for p, way in directions.get(master, {}).items() if way == "OUTPUT"), None)
            if through == pin and output and depth < 64:
                loads += functional_loads(pin_net.get((load, output)), load, depth + 1)
            else:
                loads.append(f"{load} {pin}")
        return loads

    def port_of(net):
        for _ in range(64):
            driver = next(((i, p) for i, p in nets.get(net, []) if i == "PIN" or
                           directions.get(components.get(i, ("",))[0], {}).get(p) == "OUTPUT"), None)
            if driver is None or driver[0] == "PIN":
                return driver and driver[1]
            through = next((pin for prefix, pin in THROUGH.items() if components[driver[0]][0].startswith(prefix)), None)
            if through is None:
                return None
            net = pin_net.get((driver[0], through))
        return None

    # Spare instances by cluster and kind
    found = defaultdict(dict)
    for name in components:
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        kind = next((k for k in sorted(kinds, key=len, reverse=True) if match and re.fullmatch(rf"{k}_?\d+", match.group(3))), None)
        if kind is None:
            faults.append(f"{name} is no spare of a known kind")
            continue
        row, column, index = int(match.group(1)), int(match.group(2)), int(match.group(3)[len(kind):].lstrip("_"))
        if row >= rows or column >= columns or index >= kinds[kind][1]:
            faults.append(f"{name} lies outside the {rows} x {columns} grid or the cluster's count")
        found[(row, column)][(kind, index)] = name

    complete = 0
    for row in range(rows):
        for column in range(columns):
            members = found.get((row, column), {})
            missing = [f"{kind}{index}" for kind, (_, count) in kinds.items() for index in range(count) if (kind, index) not in members]
            if len(missing) == sum(count for _, count in kinds.values()):
                faults.append(f"cluster r{row} c{column} is missing")
                continue
            if missing:
                faults.append(f"cluster r{row} c{column} lacks {' '.join(missing)}")
            else:
                complete += 1
            tie_net = f"spare_r{row}_c{column}_tie"
            prefix = f"spare_r{row}_c{column}_"

            # Tie net stays inside its cluster
            if tie_net not in nets:
                faults.append(f"tie net {tie_net} is missing")
            strangers = [f"{i} {p}" for i, p in nets.get(tie_net, []) if not i.startswith(prefix)]
            if strangers:
                faults.append(f"tie net {tie_net} reaches {len(strangers)} pins outside its cluster, such as {strangers[0]}")

            for (kind, index), name in members.items():
                master, status, x, y, orient = components[name]
                pins = directions.get(master)
                if pins is None:
                    faults.append(f"{name}: master {master} is in no LEF")
                    continue

                # Spare flops may move and be sized, but stay scan flops with a tied input
                if master.startswith("SDF") or kinds[kind][0].startswith("SDF"):
                    if not master.startswith("SDFH"):
                        faults.append(f"{name} is a {master}, not a scan flop")
                    data = pin_net.get((name, "D"))
                    if allow_used and (data != tie_net or functional_loads(pin_net.get((name, "QN")), name)):
                        used.append(name)
                        if data is None:
                            faults.append(f"{name} D is open")
                    elif data != tie_net:
                        faults.append(f"{name} D is on {data}, not {tie_net}")
                    for pin in ("CLK", "SE", "SI", "QN"):
                        if not others(pin_net.get((name, pin)), name):
                            faults.append(f"{name} {pin} is unconnected")
                    for pin, port in (("CLK", clock_port), ("SE", SCAN_ENABLE_PORT)):
                        if port_of(pin_net.get((name, pin))) != port:
                            faults.append(f"{name} {pin} does not trace back to the port {port}")
                    continue

                # Gates and tie cells stay as inserted
                before = reference_components.get(name)
                if before is None:
                    faults.append(f"{name} is not in the reference")
                else:
                    if before[0] != master:
                        faults.append(f"{name} is sized from {before[0]} to {master}")
                    if before[2:] != (x, y, orient):
                        faults.append(f"{name} moved from ({before[2]}, {before[3]}) {before[4]} to ({x}, {y}) {orient}")
                if status != "FIXED":
                    faults.append(f"{name} is {status}, not FIXED")

                # Gates in use take logic inputs and drive a net of their own
                wired = [pin for pin, direction in pins.items() if not master.startswith("TIE") and
                         (direction == "INPUT" and pin_net.get((name, pin)) != tie_net or
                          direction == "OUTPUT" and others(pin_net.get((name, pin)), name))]
                if allow_used and wired:
                    used.append(name)
                    for pin, direction in pins.items():
                        net = pin_net.get((name, pin))
                        if direction == "INPUT" and net is None:
                            faults.append(f"{name} {pin} is open")
                        elif direction == "OUTPUT" and drivers(net, name):
                            faults.append(f"{name} {pin} drives {net}, which {drivers(net, name)[0]} also drives")
                    continue
                for pin, direction in pins.items():
                    net = pin_net.get((name, pin))
                    if direction == "INPUT" and net != tie_net:
                        faults.append(f"{name} {pin} is on {net}, not {tie_net}")
                    elif direction == "OUTPUT" and master.startswith("TIE") and net != tie_net:
                        faults.append(f"{name} {pin} drives {net}, not {tie_net}")
                    elif direction == "OUTPUT" and not master.startswith("TIE") and others(net, name):
                        faults.append(f"{name} {pin} is connected to {net}")
    return found, complete, faults, used


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def report(final, directions, settings, found, complete, used=None):
    components, _, pin_net, _ = final
    cluster = read_cluster(settings)
    rows, columns = int(settings["spare_rows"]), int(settings["spare_columns"])
    spares = [name for members in found.values() for name in members.values()]
    homes = {name: (key[0], row, column) for (row, column), members in found.items() for key, name in members.items()}
    print(f"{'Kind':<8} {'Master':<22} {'Per cluster':>11} {'Expected':>9} {'Found':>6}" + ("   Used   Free" if used is not None else ""))
    for kind, master, count in cluster:
        placed = sum(1 for members in found.values() for key in members if key[0] == kind)
        line = f"{kind:<8} {master:<22} {count:>11} {count * rows * columns:>9} {placed:>6}"
        if used is not None:
            taken = sum(1 for name in used if homes[name][0] == kind)
            line += f" {taken:>6} {placed - taken:>6}"
        print(line)
    print(f"clusters: {complete} complete of {rows * columns} ({rows} rows x {columns} columns)")

    # Cluster places by their tie cell, north row first
    print("cluster places (um, tie cell):")
    heights = {row: max((components[n][3] for (r, _), members in found.items() if r == row for n in members.values()), default=-1)
               for row in range(rows)}
    for row in sorted(heights, key=heights.get, reverse=True):
        places = []
        for column in range(columns):
            tie = next((name for (kind, _), name in found.get((row, column), {}).items() if components[name][0].startswith("TIE")), None)
            places.append(f"({components[tie][2] / 1000:6.1f}, {components[tie][3] / 1000:6.1f})" if tie else f"{'-':^16}")
        print(f"  r{row:<3}" + " ".join(places))

    cells = [name for name, c in components.items() if c[1] != "UNPLACED" and not c[0].startswith(NOT_CELLS)]
    share = 100 * len(spares) / len(cells) if cells else 0.0
    print(f"share: {len(spares)} spares of {len(cells)} placed standard cells ({share:.2f}%)")

    if used is not None:
        print(f"used spares: {len(used) or 'none'}")
        for name in sorted(used):
            kind, row, column = homes[name]
            master = components[name][0]
            connections = " ".join(f"{pin}={pin_net.get((name, pin)) or 'open'}" for pin in directions.get(master, {}))
            print(f"  {name:<24} {kind:<6} r{row} c{column:<3} {connections}")


def main():
    parser = argparse.ArgumentParser(description="Count and hold the spare cells of the final layout to their insertion.")
    parser.add_argument("def_file", type=Path, help="final layout")
    parser.add_argument("--reference", type=Path, required=True, help="layout of the insertion stage")
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--allow-used", action="store_true", help="accept spares wired into the logic at their own places")
    args = parser.parse_args()

    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
    lefs = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    try:
        for path in [args.def_file, args.reference, args.settings] + (lefs or [platform / "lef"]):
            if not path.exists():
                raise ParseError(f"{path} is missing")
        settings = read_settings(args.settings)
        for name in ("spare_rows", "spare_columns", "spare_cluster"):
            if name not in settings:
                raise ParseError(f"{args.settings} has no {name}")
        directions = read_pin_directions(lefs)
        final = read_def(args.def_file)
        reference = read_def(args.reference)
        found, complete, faults, used = check(final, reference, directions, settings, args.allow_used)
        report(final, directions, settings, found, complete, used if args.allow_used else None)
    except (ParseError, OSError, ValueError, KeyError, AttributeError) as error:
        faults = [f"{type(error).__name__}: {error}" if not isinstance(error, ParseError) else str(error)]

    for fault in faults[:40]:
        print(f"FAIL: {fault}")
    if len(faults) > 40:
        print(f"FAIL: {len(faults) - 40} more")
    print("spare cells: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
