#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# slvt_share.py : share of SLVT cells among standard cells
# -----------------------------------------------------------------------------

import argparse
import collections
import gzip
import re
import sys

from netlist import instances

FLAVORS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}

# LEF classes of cells that carry no logic
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
MACRO_CLASSES = ("BLOCK", "PAD", "RING", "COVER")

LIBERTY_TOKEN = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|\bdirection\s*:\s*\"?(\w+)")


def flavor(cell):
    for suffix, name in FLAVORS.items():
        if cell.endswith(suffix):
            return name
    return None


def lef_macros(paths):
    """Cell name to [class, number of signal pins], from LEF files."""
    table = {}
    for path in paths:
        macro = pin = None
        properties = False
        found = 0
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    macro, pin = words[1], None
                    table[macro] = ["", 0]
                    found += 1
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    table[macro][0] = " ".join(words[1:])
                elif words[0] == "PIN":
                    pin = words[1]
                    table[macro][1] += 1
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    table[macro][1] -= 1
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
        if not found:
            sys.exit(f"slvt_share.py: {path}: no MACRO in the LEF")
    return table


def liberty_signal_pins(paths):
    """Cell name to number of input, output or inout pins, from Liberty files."""
    table = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        groups = []
        cell = None
        found = 0
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, direction = match.groups()
            if group:
                groups.append(group)
                if group == "cell":
                    cell = name.strip().strip('"')
                    table[cell] = 0
                    found += 1
            elif direction:
                if cell and groups and groups[-1] in ("pin", "bus", "bundle") and direction in ("input", "output", "inout"):
                    table[cell] += 1
            elif groups:
                if groups.pop() == "cell":
                    cell = None
        if groups or not found:
            sys.exit(f"slvt_share.py: {path}: no cell read, or a Liberty group left open")
    return table


def classify(cell, lef, liberty):
    """('macro' | 'physical' | 'logic' | None, reason when None)."""
    if cell not in lef:
        return None, "not in the LEF"
    kind, signals = lef[cell]
    if kind.startswith(MACRO_CLASSES):
        return "macro", ""
    if not kind.startswith("CORE"):
        return None, f"LEF class {kind or 'missing'}"

    # The kit's Liberty holds no fill, tap or decap cell, and its decaps are
    # CORE SPACER in the LEF, so the LEF decides those. A cell is counted only
    # when both views agree, and any other case stops the check.
    lef_physical = kind.startswith(PHYSICAL_CLASSES) or signals == 0
    lib_pins = liberty.get(cell, 0)
    if lef_physical and not lib_pins:
        return "physical", ""
    if lef_physical:
        return None, f"LEF class {kind} with {signals} signal pins, {lib_pins} signal pins in the Liberty"
    if not lib_pins:
        return None, f"LEF class {kind} with {signals} signal pins, no signal pin in the Liberty"
    if not flavor(cell):
        return None, "no threshold flavor in the name"
    return "logic", ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of one corner")
    parser.add_argument("--max", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    lef = lef_macros(args.lef)
    liberty = liberty_signal_pins(args.lib)

    # Sort every instance by its views
    counts = collections.Counter()
    physical = collections.Counter()
    macros = 0
    unknown = collections.Counter()
    for cell, _ in instances(args.netlist):
        kind, reason = classify(cell, lef, liberty)
        if kind == "logic":
            counts[flavor(cell)] += 1
        elif kind == "physical":
            physical[lef[cell][0]] += 1
        elif kind == "macro":
            macros += 1
        else:
            unknown[cell, reason] += 1

    if unknown:
        for (cell, reason), number in sorted(unknown.items()):
            print(f"slvt_share.py: cannot classify {cell} ({number} in the netlist): {reason}", file=sys.stderr)
        sys.exit(1)
    total = sum(counts.values())
    if not total:
        sys.exit(f"slvt_share.py: no standard cell with a signal pin in {args.netlist}")

    # Report
    share = 100.0 * counts["SLVT"] / total
    print(f"basis: {total} standard cells of {args.netlist}, "
          f"without {sum(physical.values())} physical-only cells (fill, tap, decap) and {macros} macros")
    for kind, number in sorted(physical.items()):
        print(f"physical-only  {kind:<16} {number:>8}")
    for kind in ("LVT", "SLVT", "RVT", "SRAM"):
        print(f"{kind:<6} {counts[kind]:>8} {100.0 * counts[kind] / total:6.2f} %")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > args.max:
        print(f"slvt_share.py: SLVT share {share:.2f} % is above {args.max:g} %", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
