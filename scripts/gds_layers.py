#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_layers.py : shapes added and removed by GDS layer
# -----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Layer table
# -----------------------------------------------------------------------------

def read_layer_table(platform):
    properties = platform / "KLayout" / "asap7.lyp"
    technology = platform / "KLayout" / "asap7.lyt"
    for path in (properties, technology):
        if not path.is_file():
            raise CheckError(f"{path} is missing")

    # Names from the layer properties, e.g. "19 / 251 M1 pin"
    names = {}
    for entry in ElementTree.parse(properties).iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)@\d+", entry.findtext("source") or "")
        words = (entry.findtext("name") or "").split()
        if source and len(words) >= 5 and words[1] == "/":
            names[(int(source.group(1)), int(source.group(2)))] = (words[3], " ".join(words[4:]).lower())

    # The LEF/DEF layer map names the rest, e.g. "DIEAREA : 235/0"
    tree = ElementTree.parse(technology)
    layer_map = tree.findtext(".//lefdef/layer-map") or ""
    mapped = re.findall(r"'(\S+) : (\d+)/(\d+)'", layer_map)
    if not mapped:
        raise CheckError(f"{technology} has no LEF/DEF layer map")
    for name, layer, datatype in mapped:
        stem, _, purpose = name.partition(".")
        names.setdefault((int(layer), int(datatype)), (stem, (purpose or "drawing").lower()))

    lef_files = (tree.findtext(".//lefdef/lef-files") or "").split(";")
    tech_lef = platform.parents[1] / lef_files[0].strip() if lef_files[0].strip() else None
    if tech_lef is None or not tech_lef.is_file():
        raise CheckError(f"{technology} names no technology LEF that exists ({tech_lef})")
    metals, vias = read_wiring(tech_lef, {name.partition(".")[0] for name, _, _ in mapped})
    return names, metals, vias, tech_lef


# Wiring is every routing layer of the technology LEF that the layer map puts
# in GDS, and every cut layer between two of them that a via uses. V0 sits
# below M1 and is in no via of the technology, so the router never draws it
# and it counts as a base layer.
def read_wiring(tech_lef, in_gds):
    text = tech_lef.read_text()
    layers = re.findall(r"^LAYER (\S+)\s+TYPE (\w+)", text, re.M)
    in_vias = set(re.findall(r"^\s+LAYER (\S+) ;", text, re.M))
    metals = [name for name, kind in layers if kind == "ROUTING" and name in in_gds]
    vias = [name for (before, _), (name, kind), (after, _) in zip(layers, layers[1:], layers[2:])
            if kind == "CUT" and before in metals and after in metals and name in in_vias]
    if not metals or not vias:
        raise CheckError(f"{tech_lef} gives no routing or via layers")
    return metals, vias


def layer_class(key, names, metals, vias):
    stem, purpose = names[key]
    if stem in metals and purpose in ("drawing", "pin", "label"):
        return "metal"
    if stem in vias and purpose in ("drawing", "pin"):
        return "via"
    return "base"


# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------

def read_layout(path, top_name):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"{path} is unreadable: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"{path} has no cell {top_name}")
    else:
        # The merge leaves unused library cells as tops of their own.
        tops = [cell for cell in layout.top_cells() if not cell.is_leaf()]
        if len(tops) != 1:
            raise CheckError(f"{path} has {len(tops)} top cells with instances "
                             f"({' '.join(cell.name for cell in tops) or 'none'}), name one with --top")
        top = tops[0]

    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise CheckError(f"{path} has a layer without a GDS number ({info})")
        layers[index] = (info.layer, info.datatype)
    return layout, top, layers


def shape_key(shape, trans=None):
    if shape.is_text():
        text = shape.text
        return "text", text if trans is None else text.transformed(trans)
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        polygon = shape.polygon
        return "polygon", polygon if trans is None else polygon.transformed(trans)
    raise CheckError(f"unexpected shape {shape}")


def instance_key(instance, signatures):
    trans = instance.trans
    array = None
    if instance.is_regular_array():
        array = (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
    complex_part = str(instance.cplx_trans) if instance.is_complex() else None
    return (signatures[instance.cell_index], trans.disp.x, trans.disp.y, trans.rot, trans.is_mirror(),
            complex_part, array)


# Cells compare by content, so a cell of the same name but other shapes in
# the second file counts as another master.
def cell_signatures(layout, top, layers):
    signatures = {}
    counts = {}
    below = set(top.called_cells())
    for index in layout.each_cell_bottom_up():
        if index not in below:
            continue
        cell = layout.cell(index)
        parts = []
        count = Counter()
        for layer, key in layers.items():
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            parts.append((key, sorted(str(shape_key(shape)[1]) for shape in shapes.each())))
            count[key] += shapes.size()
        children = []
        for instance in cell.each_inst():
            children.append(repr(instance_key(instance, signatures)))
            for key, value in counts[instance.cell_index].items():
                count[key] += value * instance.size()
        signatures[index] = hashlib.sha1(repr((sorted(parts), sorted(children))).encode()).hexdigest()
        counts[index] = count
    return signatures, counts


def flat_counts(top, layers, counts):
    total = Counter()
    for layer, key in layers.items():
        total[key] += top.shapes(layer).size()
    used = Counter()
    for instance in top.each_inst():
        used[instance.cell_index] += instance.size()
    for index, number in used.items():
        for key, value in counts[index].items():
            total[key] += value * number
    return total


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def top_shapes(layout, top, layers, keys, unmatched):
    found = defaultdict(Counter)
    for layer, key in layers.items():
        for shape in top.shapes(layer).each():
            kind, value = shape_key(shape)
            found[(key, kind)][value] += 1
    if not unmatched:
        return found
    unmatched = Counter(unmatched)
    flat = {}
    for instance, key in zip(top.each_inst(), keys):
        if not unmatched[key]:
            continue
        unmatched[key] -= 1
        if instance.cell_index not in flat:
            iterator = db.RecursiveShapeIterator(layout, layout.cell(instance.cell_index), list(layers))
            flat[instance.cell_index] = []
            while not iterator.at_end():
                kind, value = shape_key(iterator.shape(), iterator.trans())
                flat[instance.cell_index].append((layers[iterator.layer()], kind, value))
                iterator.next()
        for placement in instance.cell_inst.each_cplx_trans():
            for layer_key, kind, value in flat[instance.cell_index]:
                found[(layer_key, kind)][value.transformed(placement)] += 1
    return found


# Instances that match in master content and placement cancel. Only the rest
# are flattened, and they join the top cell's own shapes, which compare as
# multisets per layer. The counts equal those of a full flat comparison.
def compare(first, second):
    found, totals, instances, flattened = [], [], [], []
    keys = []
    for layout, top, layers in (first, second):
        signatures, counts = cell_signatures(layout, top, layers)
        keys.append([instance_key(instance, signatures) for instance in top.each_inst()])
        instances.append(Counter(keys[-1]))
        totals.append(flat_counts(top, layers, counts))
    unmatched = instances[0] - instances[1], instances[1] - instances[0]
    for (layout, top, layers), top_keys, only in zip((first, second), keys, unmatched):
        found.append(top_shapes(layout, top, layers, top_keys, only))
        flattened.append(sum(only.values()))

    added, removed = Counter(), Counter()
    for layer_kind in set(found[0]) | set(found[1]):
        before, after = found[0][layer_kind], found[1][layer_kind]
        added[layer_kind[0]] += sum((after - before).values())
        removed[layer_kind[0]] += sum((before - after).values())
    return totals, added, removed, (len(keys[0]), len(keys[1]), flattened[0], flattened[1])


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def table_rows(totals, added, removed, names, metals, vias):
    order = {"metal": 0, "via": 0, "base": 1}
    keys = sorted({key for total in totals for key in total if total[key]} | set(added) | set(removed))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unnamed:
        raise CheckError(f"no name in the kit's layer table for {' '.join(unnamed)}")
    rows = []
    for key in sorted(keys, key=lambda key: (order[layer_class(key, names, metals, vias)], key)):
        rows.append((f"{key[0]}/{key[1]}", " ".join(names[key]), layer_class(key, names, metals, vias),
                     totals[0][key], totals[1][key], added[key], removed[key]))
    return rows


HEADER = ("Layer", "Name", "Class", "Shapes A", "Shapes B", "Added", "Removed")


def print_table(rows):
    print(f"{HEADER[0]:<8} {HEADER[1]:<18} {HEADER[2]:<6} {HEADER[3]:>9} {HEADER[4]:>9} {HEADER[5]:>8} {HEADER[6]:>8}")
    for row in rows:
        print(f"{row[0]:<8} {row[1]:<18} {row[2]:<6} {row[3]:>9} {row[4]:>9} {row[5]:>8} {row[6]:>8}")


def write_report(path, rows, first, second, verdict):
    lines = [f".. list-table:: Shapes by GDS layer, {second.name} against {first.name}",
             "   :header-rows: 1",
             "   :widths: 10 22 8 12 12 10 10",
             ""]
    for row in [HEADER] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    lines += ["", verdict, ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Count the shapes added and removed on each GDS layer of one top cell.")
    parser.add_argument("first", type=Path, help="GDS before the change")
    parser.add_argument("second", type=Path, help="GDS after the change")
    parser.add_argument("--top", help="top cell, else the only top cell with instances")
    parser.add_argument("--metal-only", action="store_true", help="fail when a base layer differs, any but the wiring and via layers")
    parser.add_argument("--report", type=Path, help="table as reStructuredText")
    args = parser.parse_args()

    start = time.monotonic()
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
    try:
        names, metals, vias, tech_lef = read_layer_table(platform)
        first = read_layout(args.first, args.top)
        second = read_layout(args.second, args.top)
        if first[1].name != second[1].name:
            raise CheckError(f"top cells differ: {first[1].name} and {second[1].name}")
        if first[0].dbu != second[0].dbu:
            raise CheckError(f"database units differ: {first[0].dbu} and {second[0].dbu} um")
        totals, added, removed, instances = compare(first, second)
        rows = table_rows(totals, added, removed, names, metals, vias)
    except (CheckError, OSError, ElementTree.ParseError) as error:
        print(f"FAIL: {error}")
        print("gds layers: FAIL")
        return 1

    print(f"A: {args.first}")
    print(f"B: {args.second}")
    print(f"top cell {first[1].name}, {instances[0]} and {instances[1]} instances, "
          f"{instances[2]} and {instances[3]} unmatched and flattened")
    print(f"wiring layers from {tech_lef.name}: {' '.join(metals)} {' '.join(vias)}; every other layer is base")
    print_table(rows)

    changed = [row for row in rows if row[5] or row[6]]
    base = [row for row in changed if row[2] == "base"]
    failed = bool(args.metal_only and base)
    listed = ", ".join(f"{row[1]} ({row[0]})" for row in (base if failed else changed))
    differ = "layer differs" if len(base if failed else changed) == 1 else "layers differ"
    if failed:
        verdict = f"gds layers: FAIL, {len(base)} base {differ}: {listed}"
    elif changed:
        verdict = f"gds layers: PASS, {len(changed)} {differ} ({len(base)} base): {listed}"
    else:
        verdict = "gds layers: PASS, no layer differs"
    if args.report:
        write_report(args.report, rows, args.first, args.second, verdict)
    print(f"compared in {time.monotonic() - start:.1f} s")
    print(verdict)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
