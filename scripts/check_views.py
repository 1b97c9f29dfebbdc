#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views.py : hand-off views against the layout
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
SDC_KEPT = ("create_clock", "set_clock_uncertainty", "set_timing_derate", "set_case_analysis", "set_load")
GRID = 1e-3


class ViewError(Exception):
    pass


def side_of(rect, width, height):
    x0, y0, x1, y1 = rect
    sides = [name for name, touches in (("west", x0 <= GRID), ("east", x1 >= width - GRID),
                                        ("south", y0 <= GRID), ("north", y1 >= height - GRID)) if touches]
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def overlaps(first, second):
    return first[0] < second[2] - GRID and second[0] < first[2] - GRID and \
        first[1] < second[3] - GRID and second[1] < first[3] - GRID


# =============================================================================
# Layout and abstract
# =============================================================================

def read_def(path):
    die = None
    pins = {}
    blockages = []
    with open(path) as stream:
        in_pins = False
        in_blockages = False
        current = None
        for line in stream:
            if in_blockages:
                match = re.match(r"^\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    blockages.append((match.group(1), [int(value) for value in match.groups()[1:]]))
                elif line.startswith("END BLOCKAGES"):
                    in_blockages = False
                continue
            if line.startswith("BLOCKAGES "):
                in_blockages = True
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                in_pins = False
            elif line.startswith(("NETS ", "SPECIALNETS ")):
                break
            elif in_pins:
                match = re.match(r"^\s*- (\S+) \+ NET \S+(?: \+ SPECIAL)?.*\+ USE (\w+)", line)
                if match:
                    current = {"use": match.group(2), "shapes": []}
                    pins[match.group(1)] = current
                    continue
                match = re.match(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and current is not None:
                    current["shapes"].append((match.group(1), [int(value) for value in match.groups()[1:]]))
                    continue
                match = re.match(r"^\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match and current is not None:
                    if match.group(3) != "N":
                        raise ViewError(f"{path}: pin orientation {match.group(3)} is not read")
                    current["origin"] = (int(match.group(1)), int(match.group(2)))
    if die is None or not pins:
        raise ViewError(f"{path}: no DIEAREA or PINS")
    scale = 1.0 / units
    result = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            result[name] = {"use": pin["use"], "shapes": []}
            continue
        if "origin" not in pin or len(pin["shapes"]) != 1:
            raise ViewError(f"{path}: pin {name} has no placement or more than one shape")
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        ox, oy = pin["origin"]
        rect = tuple(scale * value for value in (ox + x0, oy + y0, ox + x1, oy + y1))
        result[name] = {"use": pin["use"], "shapes": [(layer, rect)]}
    routing_blockages = [(layer, tuple(scale * value for value in rect)) for layer, rect in blockages]
    return tuple(scale * value for value in die), result, routing_blockages


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    current = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and (float(words[1]) != 0 or float(words[2]) != 0):
            raise ViewError(f"{path}:{number}: origin is not 0 0")
        elif words[0] == "PIN":
            current = {"use": "SIGNAL", "shapes": []}
            pins[words[1]] = current
        elif words[0] == "USE" and current is not None:
            current["use"] = words[1]
        elif words[0] == "OBS":
            in_obstruction = True
            current = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "END" and len(words) == 2 and current is not None and words[1] in pins:
            current = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            match = RECT.match(line)
            if not match:
                raise ViewError(f"{path}:{number}: unread rectangle")
            rect = tuple(float(value) for value in match.groups())
            if in_obstruction:
                obstructions.setdefault(layer, []).append(rect)
            elif current is not None:
                current["shapes"].append((layer, rect))
    if size is None:
        raise ViewError(f"{path}: no SIZE")
    return size, pins, obstructions


def check_gds(path, top, die, failures):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.cell(top).dbbox() if layout.cell(top) is not None else None
    print(f"  gds       top cells {', '.join(tops[:5])}{' ...' if len(tops) > 5 else ''}; "
          f"{top} spans {box}")
    if tops != [top]:
        failures.append(f"{path} has the top cells {', '.join(tops[:5])}, not {top} alone")
    elif box.left < die[0] - GRID or box.bottom < die[1] - GRID or box.right > die[2] + GRID or box.top > die[3] + GRID:
        failures.append(f"{path}: {top} spans {box}, beyond the die")


def check_abstract(arguments, failures):
    die, layout_pins, blockages = read_def(arguments.def_file)
    size, lef_pins, obstructions = read_lef(arguments.lef)
    width, height = die[2] - die[0], die[3] - die[1]

    print(f"Abstract {arguments.lef} against {arguments.def_file}")
    print(f"  size      LEF {size[0]:g} x {size[1]:g} um, die {width:g} x {height:g} um")
    if die[0] != 0 or die[1] != 0 or abs(size[0] - width) > GRID or abs(size[1] - height) > GRID:
        failures.append(f"LEF size {size[0]:g} x {size[1]:g} differs from the die {width:g} x {height:g}")
    if arguments.gds:
        check_gds(arguments.gds, arguments.top, die, failures)

    # Pins: names, use, layer, side and shape
    signal = {name for name, pin in layout_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin["use"] for name, pin in layout_pins.items() if name not in signal}
    for name in sorted(signal - set(lef_pins)):
        failures.append(f"port {name} has no LEF pin")
    for name in sorted(set(lef_pins) - signal - set(supply)):
        failures.append(f"LEF pin {name} is no port of the layout")
    for name, use in sorted(supply.items()):
        if name not in lef_pins or lef_pins[name]["use"] != use or not lef_pins[name]["shapes"]:
            failures.append(f"supply {name} has no {use} pin with shapes in the LEF")
    sides = {}
    for name in sorted(signal & set(lef_pins)):
        layer, rect = layout_pins[name]["shapes"][0]
        shapes = lef_pins[name]["shapes"]
        if len(shapes) != 1:
            failures.append(f"LEF pin {name} has {len(shapes)} shapes, the layout 1")
            continue
        lef_layer, lef_rect = shapes[0]
        side = side_of(rect, width, height)
        lef_side = side_of(lef_rect, size[0], size[1])
        if lef_layer != layer or lef_side != side or any(abs(a - b) > GRID for a, b in zip(rect, lef_rect)):
            failures.append(f"pin {name}: LEF {lef_layer} {lef_side} {lef_rect}, layout {layer} {side} {rect}")
        sides.setdefault((side, layer), 0)
        sides[(side, layer)] += 1
    print(f"  pins      {len(signal)} ports, {len(signal & set(lef_pins))} in the LEF; "
          + ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(sides.items())))

    # Every pin reachable: no obstruction of its layer over it
    blocked = [name for name in signal & set(lef_pins) for layer, rect in lef_pins[name]["shapes"]
               if any(overlaps(rect, shape) for shape in obstructions.get(layer, []))]
    for name in sorted(blocked):
        failures.append(f"pin {name} lies under an obstruction of its layer")
    print(f"  access    {len(blocked)} pins under an obstruction")

    # Reserved bands open
    period = arguments.band_period
    band_from, band_to = arguments.band
    bands = [(k * period + band_from, 0.0, k * period + band_to, size[1])
             for k in range(int(size[0] / period + 0.5)) if k * period + band_to <= size[0] + GRID]
    bands = sorted(bands + [(left, 0.0, right, size[1]) for left, right in arguments.extra_band])
    shapes = obstructions.get(arguments.band_layer, []) + \
        [rect for pin in lef_pins.values() for layer, rect in pin["shapes"] if layer == arguments.band_layer]
    intruders = [(band, rect) for band in bands for rect in shapes if overlaps(band, rect)]
    for band, rect in intruders[:10]:
        failures.append(f"{arguments.band_layer} shape {rect} lies in the band x = {band[0]:.3f} to {band[2]:.3f} um")
    if len(intruders) > 10:
        failures.append(f"{len(intruders) - 10} more {arguments.band_layer} shapes in the bands")
    covered = sum(rect[2] - rect[0] for rect in obstructions.get(arguments.band_layer, []) if rect[3] - rect[1] >= size[1] - GRID)
    extra = f" and {len(arguments.extra_band)} more" if arguments.extra_band else ""
    print(f"  bands     {len(bands) - len(arguments.extra_band)} {arguments.band_layer} bands of {band_to - band_from:.3f} um every {period:g} um{extra}, "
          f"{len(intruders)} shapes in them, {covered:.3f} um of width covered between them")
    if not bands:
        failures.append("no reserved band fits the LEF width")

    # The layout must have reserved exactly these bands.
    reserved = sorted(rect for layer, rect in blockages if layer == arguments.band_layer)
    if len(reserved) != len(bands) or any(abs(a - b) > GRID for band, rect in zip(bands, reserved)
                                          for a, b in zip(band, rect)):
        failures.append(f"the layout's {len(reserved)} {arguments.band_layer} blockages differ from the "
                        f"{len(bands)} reserved bands")
    print(f"  layout    {len(reserved)} {arguments.band_layer} routing blockages")


# =============================================================================
# Timing models
# =============================================================================

def wrapper(netlist, top, path):
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ViewError(f"{netlist}: no module {top}")
    ports = re.findall(r"[\w$]+", match.group(1))
    declarations = {name: (direction, width or "")
                    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([\w$]+)\s*;",
                                                             match.group(2), re.M)}
    missing = [name for name in ports if name not in declarations]
    if missing:
        raise ViewError(f"{netlist}: ports without a declaration: {' '.join(missing[:5])}")
    lines = [f"module {top}_view ({', '.join(ports)});"]
    lines += [f"  {declarations[name][0]} {declarations[name][1]}{name};" for name in ports]
    lines.append(f"  {top} u_view ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def check_sdc(mode_sdc, ports, inputs, path, model):
    lines = [line.strip() for line in Path(mode_sdc).read_text().splitlines()
             if line.strip().startswith(SDC_KEPT)]
    if not any(line.startswith("create_clock") for line in lines):
        raise ViewError(f"{mode_sdc}: no clock")
    # The model has no library cells of its own, and its clock latency
    # counts only with propagated clocks.
    if model:
        lines = [line for line in lines if "get_lib_cells" not in line]
    lines.append("set_propagated_clock [all_clocks]")
    for port, clock in ports:
        command = "set_input_delay" if port in inputs else "set_output_delay"
        lines.append(f"{command} 0 -clock {clock} [get_ports {{{port}}}]")
    Path(path).write_text("\n".join(lines) + "\n")


def run_timing(command, environment, log):
    environment = dict(os.environ, **environment)
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
    text = Path(log).read_text()
    if result.returncode != 0 or "VIEW TIMING DONE" not in text:
        raise ViewError(f"{log}: timing run failed, exit {result.returncode}")
    slacks = {}
    for line in text.splitlines():
        words = line.split()
        if words[:3] in (["worst", "slack", "max"], ["worst", "slack", "min"]) and len(words) == 4:
            slacks[("worst", words[2])] = float(words[3])
            continue
        if len(words) >= 3 and words[0] == "PORT":
            if words[2] == "missing":
                raise ViewError(f"{log}: no port {words[1]}")
            slacks[(words[1], words[2])] = None if words[3] == "none" else float(words[3])
    return slacks


def check_models(arguments, failures):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    libraries = dict(arguments.libs)
    sdcs = dict(arguments.sdc)
    ports = [tuple(item.split(":", 1)) for item in arguments.ports.split()]
    if not ports or any(len(port) != 2 or not all(port) for port in ports):
        raise ViewError(f"no ports to compare, or a port without its clock: {arguments.ports[:80]!r}")
    netlist_text = Path(arguments.netlist).read_text()
    inputs = {port for port, _ in ports
              if re.search(rf"^\s*input\s+(\[\d+:\d+\]\s*)?{re.escape(port.split('[')[0])}\s*;", netlist_text, re.M)}
    wrapper(arguments.netlist, arguments.top, work / "view_wrapper.v")
    port_names = " ".join(port for port, _ in ports)

    jobs = []
    for mode, corner, model in arguments.model:
        if corner not in libraries or mode not in sdcs:
            raise ViewError(f"model {model}: no libraries for {corner} or constraints for {mode}")
        for kind in ("layout", "model"):
            sdc = work / f"{mode}_{corner}_{kind}.sdc"
            check_sdc(sdcs[mode], ports, inputs, sdc, kind == "model")
            environment = {"VIEW_SDC": str(sdc), "VIEW_PORTS": port_names}
            if kind == "layout":
                environment.update(VIEW_DATABASE=arguments.database, VIEW_LIBS=libraries[corner],
                                   VIEW_NETLIST="", VIEW_TOP=arguments.top, VIEW_SPEF=arguments.spef)
                command = arguments.layout_timer.split() + [str(arguments.timing_script)]
            else:
                environment.update(VIEW_DATABASE="", VIEW_LIBS=model, VIEW_NETLIST=str(work / "view_wrapper.v"),
                                   VIEW_TOP=f"{arguments.top}_view", VIEW_SPEF="")
                command = arguments.model_timer.split() + [str(arguments.timing_script)]
            jobs.append(((mode, corner, model, kind), command, environment, work / f"{mode}_{corner}_{kind}.log"))
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = dict(zip([job[0] for job in jobs], pool.map(lambda job: run_timing(*job[1:]), jobs)))

    print()
    print(f"Timing models against the final database with parasitics, within {arguments.tolerance:g} ps: "
          f"slack at inputs, clock-to-output at outputs")
    print(f"  {'Mode':<6} {'Corner':<6} {'Port':<18} {'Check':<6} {'Layout (ps)':>12} {'Model (ps)':>11} {'Model - layout':>15}")
    timed_ports = set()
    for mode, corner, model in arguments.model:
        layout = results[(mode, corner, model, "layout")]
        view = results[(mode, corner, model, "model")]
        timed = 0
        for port, _ in ports:
            for check in ("setup", "hold") if port in inputs else ("late", "early"):
                flat, modelled = layout.get((port, check), "absent"), view.get((port, check), "absent")
                if flat == "absent" or modelled == "absent":
                    failures.append(f"{mode} {corner} {port} {check}: not reported")
                    continue
                if flat is None and modelled is None:
                    print(f"  {mode:<6} {corner:<6} {port:<18} {check:<6} {'untimed':>12} {'untimed':>11}")
                    continue
                if flat is None or modelled is None:
                    failures.append(f"{mode} {corner} {port} {check}: layout {flat}, model {modelled}")
                    continue
                difference = modelled - flat
                timed += 1
                timed_ports.add(port)
                mark = ""
                if abs(difference) > arguments.tolerance:
                    failures.append(f"{mode} {corner} {port} {check}: model {modelled:.1f} ps, layout {flat:.1f} ps")
                    mark = "  out of tolerance"
                print(f"  {mode:<6} {corner:<6} {port:<18} {check:<6} {flat:>12.1f} {modelled:>11.1f} {difference:>15.1f}{mark}")
        if timed == 0:
            failures.append(f"{model}: no port timed in mode {mode}")
    for port, _ in ports:
        if port not in timed_ports:
            failures.append(f"port {port} is timed in no mode")


# Each written mode file must time the final layout with its parasitics as
# the block's own constraints do, which find their reference pins as read.
# Both run in the layout's timer, which passes clock edges through the clock
# gates that scan holds open, as the sign-off timing does.
def check_mode_sdcs(arguments, failures):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    libraries = dict(arguments.libs)
    sdcs = dict(arguments.sdc)
    jobs = []
    for mode, written in arguments.sdc_view:
        if mode not in sdcs or arguments.sdc_corner not in libraries:
            raise ViewError(f"written constraints {written}: no constraints for {mode} or libraries for {arguments.sdc_corner}")
        for kind, sdc in (("own", sdcs[mode]), ("written", written)):
            environment = {"VIEW_DATABASE": arguments.database, "VIEW_LIBS": libraries[arguments.sdc_corner],
                           "VIEW_NETLIST": "", "VIEW_TOP": arguments.top,
                           "VIEW_SPEF": arguments.spef, "VIEW_SDC": str(sdc), "VIEW_PORTS": ""}
            jobs.append(((mode, kind), arguments.layout_timer.split() + [str(arguments.timing_script)], environment,
                         work / f"{mode}_{kind}_sdc.log"))
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = dict(zip([job[0] for job in jobs], pool.map(lambda job: run_timing(*job[1:]), jobs)))

    print()
    print(f"Written constraints against the block's own, worst slack on the final database with parasitics at "
          f"{arguments.sdc_corner}, within {arguments.tolerance:g} ps")
    print(f"  {'Mode':<6} {'Check':<6} {'Own (ps)':>10} {'Written (ps)':>13}")
    for mode, _ in arguments.sdc_view:
        for check, side in (("setup", "max"), ("hold", "min")):
            own = results[(mode, "own")].get(("worst", side))
            written = results[(mode, "written")].get(("worst", side))
            if own is None or written is None:
                failures.append(f"{mode} {check}: no worst slack reported")
                continue
            mark = ""
            if abs(own - written) > arguments.tolerance:
                failures.append(f"{mode} {check}: written constraints give {written:.1f} ps, the block's own {own:.1f} ps")
                mark = "  out of tolerance"
            print(f"  {mode:<6} {check:<6} {own:>10.1f} {written:>13.1f}{mark}")


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views to the layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", help="must hold the top cell alone, within the die")
    parser.add_argument("--band-layer", default="M7")
    parser.add_argument("--band-period", type=float, required=True, help="um")
    parser.add_argument("--band", type=float, nargs=2, required=True, metavar=("FROM", "TO"))
    parser.add_argument("--extra-band", type=float, nargs=2, action="append", default=[], metavar=("FROM", "TO"),
                        help="a further reserved band, um from the west die edge")
    parser.add_argument("--netlist", help="the final netlist, for the model's wrapper")
    parser.add_argument("--database", help="the final layout database, timed as the reference")
    parser.add_argument("--spef", default="")
    parser.add_argument("--top", default="seqx")
    parser.add_argument("--libs", nargs=2, action="append", default=[], metavar=("CORNER", "FILES"))
    parser.add_argument("--sdc", nargs=2, action="append", default=[], metavar=("MODE", "FILE"))
    parser.add_argument("--model", nargs=3, action="append", default=[], metavar=("MODE", "CORNER", "LIBERTY"))
    parser.add_argument("--ports", default="", help="PORT:CLOCK ... compared in each model")
    parser.add_argument("--sdc-view", nargs=2, action="append", default=[], metavar=("MODE", "FILE"),
                        help="written constraints, timed against the mode's own")
    parser.add_argument("--sdc-corner", default="ss")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps between model and layout")
    parser.add_argument("--work", default="build/seqx/handoff/check")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--layout-timer", default="", help="command that runs a Tcl file on the database")
    parser.add_argument("--model-timer", default="", help="command that runs a Tcl file on the model")
    parser.add_argument("--timing-script", type=Path, default=Path(__file__).with_name("view_timing.tcl"))
    arguments = parser.parse_args()

    failures = []
    try:
        check_abstract(arguments, failures)
        if arguments.model:
            if not (arguments.netlist and arguments.database and arguments.ports
                    and arguments.layout_timer and arguments.model_timer):
                raise ViewError("timing models need --netlist, --database, --ports and both timers")
            check_models(arguments, failures)
        if arguments.sdc_view:
            if not (arguments.database and arguments.spef and arguments.layout_timer):
                raise ViewError("written constraints need --database, --spef and the layout timer")
            check_mode_sdcs(arguments, failures)
    except (ViewError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"VIEWS FAIL {error}")
        return 1

    print()
    for failure in failures[:40]:
        print(f"  {failure}")
    if failures:
        print(f"VIEWS FAIL {len(failures)} findings")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
