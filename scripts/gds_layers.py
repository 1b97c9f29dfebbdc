#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_layers.py : shapes added and removed by GDS layer
# -----------------------------------------------------------------------------

import argparse
import hashlib
import math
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
# Added cells
# -----------------------------------------------------------------------------

# Lines of the ECO stage: "added NAME MASTER LLX LLY URX URY" in microns.
# Taken, refill, kept, rerouted and ready lines belong to other checks and are
# skipped.
def read_cells(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    cells = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] in ("taken", "refill", "kept", "rerouted", "ready"):
            continue
        try:
            if words[0] != "added" or len(words) != 7:
                raise ValueError
            box = [float(word) for word in words[3:]]
            if not all(math.isfinite(value) for value in box) or box[0] >= box[2] or box[1] >= box[3]:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path} line {number} cannot be parsed: {line.strip()}")
        if any(name == words[1] for name, _, _ in cells):
            raise CheckError(f"{path} line {number} adds {words[1]} a second time")
        cells.append((words[1], words[2], box))
    if not cells:
        raise CheckError(f"{path} names no added cell")
    return cells


def box_distance(box, other):
    dx = max(other.left - box.right, box.left - other.right, 0)
    dy = max(other.bottom - box.top, box.bottom - other.top, 0)
    return math.hypot(dx, dy)


def microns(box, dbu):
    return " ".join(f"{value * dbu:.3f}" for value in (box.left, box.bottom, box.right, box.top))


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

def top_shapes(layout, top, layers, keys, unmatched, references=None, holds_base=()):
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
        if references is not None and instance.cell_index in holds_base:
            master = layout.cell(instance.cell_index)
            references += [master.bbox().transformed(placement) for placement in instance.cell_inst.each_cplx_trans()]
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
# Given a test for base layers, the boxes of the changed base shapes are kept
# by layer, and the boxes of the unmatched instances whose masters hold base
# shapes, so via cells of the router do not count there.
def compare(first, second, base=None):
    found, totals, instances, flattened = [], [], [], []
    keys, holds_base, references = [], [], ([], [])
    for layout, top, layers in (first, second):
        signatures, counts = cell_signatures(layout, top, layers)
        keys.append([instance_key(instance, signatures) for instance in top.each_inst()])
        instances.append(Counter(keys[-1]))
        totals.append(flat_counts(top, layers, counts))
        holds_base.append({index for index, count in counts.items() if any(map(base, count))} if base else set())
    unmatched = instances[0] - instances[1], instances[1] - instances[0]
    for (layout, top, layers), top_keys, only, boxes, masters in zip((first, second), keys, unmatched,
                                                                    references, holds_base):
        found.append(top_shapes(layout, top, layers, top_keys, only, boxes if base else None, masters))
        flattened.append(sum(only.values()))

    added, removed = Counter(), Counter()
    changed = defaultdict(list)
    for layer_kind in set(found[0]) | set(found[1]):
        before, after = found[0][layer_kind], found[1][layer_kind]
        more, fewer = after - before, before - after
        added[layer_kind[0]] += sum(more.values())
        removed[layer_kind[0]] += sum(fewer.values())
        if base and base(layer_kind[0]):
            changed[layer_kind[0]] += [value.bbox() for value in list(more) + list(fewer)]
    return (totals, added, removed, (len(keys[0]), len(keys[1]), flattened[0], flattened[1]),
            changed, references)


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def table_rows(totals, added, removed, names, metals, vias, not_masks=()):
    order = {"metal": 0, "via": 0, "base": 1}
    keys = sorted({key for total in totals for key in total if total[key]} | set(added) | set(removed))
    for key in not_masks:
        if added[key] or removed[key]:
            raise CheckError(f"layer {key[0]}/{key[1]}, given as no mask, changed: "
                             f"{added[key]} shapes added, {removed[key]} removed")
    keys = [key for key in keys if key not in not_masks]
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


def write_report(path, rows, first, second, verdict, near=None):
    lines = [f".. list-table:: Shapes by GDS layer, {second.name} against {first.name}",
             "   :header-rows: 1",
             "   :widths: 10 22 8 12 12 10 10",
             ""]
    for row in [HEADER] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    if near:
        cells, changes, cells_path = near
        for title, widths, header, table in (
                (f"Added cells of {cells_path.name}", "20 28 40", CELL_HEADER, cells),
                ("Changed layers and their distance from the added cells", "10 22 8 10 10 30 10",
                 CHANGE_HEADER, changes)):
            lines += ["", f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {widths}", ""]
            for row in [header] + table:
                lines.append(f"   * - {row[0]}".rstrip())
                lines += [f"     - {value}".rstrip() for value in row[1:len(header)]]
    lines += ["", verdict, ""]
    path.write_text("\n".join(lines))


# -----------------------------------------------------------------------------
# Base changes near added cells
# -----------------------------------------------------------------------------

CELL_HEADER = ("Cell", "Master", "Box (um)")
CHANGE_HEADER = ("Layer", "Name", "Class", "Added", "Removed", "Box of changes (um)", "Farthest (um)")


def extent(boxes, cells, dbu):
    union = db.Box()
    farthest = 0.0
    for box in boxes:
        union += box
        farthest = max(farthest, min(box_distance(box, cell) for cell in cells))
    return microns(union, dbu), f"{farthest * dbu:.3f}", farthest * dbu


# A changed cell reference counts at its box, in a row of its own, beside the
# shapes that it adds or removes on each layer.
def change_rows(rows, changed, references, cells, dbu):
    boxes = [db.Box(*(round(value / dbu) for value in box)) for _, _, box in cells]
    table = []
    for row in rows:
        if not (row[5] or row[6]):
            continue
        if row[2] == "base":
            key = tuple(int(number) for number in row[0].split("/"))
            table.append(row[:3] + row[5:] + extent(changed[key], boxes, dbu))
        else:
            table.append(row[:3] + row[5:] + ("", "", None))
    if references[0] or references[1]:
        table.append(("", "cell references", "base", len(references[1]), len(references[0]))
                     + extent(references[0] + references[1], boxes, dbu))
    return table


def print_near(cells, changes, cells_path, distance):
    print(f"added cells from {cells_path}, base changes allowed within {distance:.3f} um")
    print(f"{CELL_HEADER[0]:<24} {CELL_HEADER[1]:<28} {CELL_HEADER[2]}")
    for row in cells:
        print(f"{row[0]:<24} {row[1]:<28} {row[2]}")
    print(f"{CHANGE_HEADER[0]:<8} {CHANGE_HEADER[1]:<18} {CHANGE_HEADER[2]:<6} {CHANGE_HEADER[3]:>8} "
          f"{CHANGE_HEADER[4]:>8}  {CHANGE_HEADER[5]:<38} {CHANGE_HEADER[6]:>13}")
    for row in changes:
        print(f"{row[0]:<8} {row[1]:<18} {row[2]:<6} {row[3]:>8} {row[4]:>8}  {row[5]:<38} {row[6]:>13}".rstrip())


def near_verdict(changes, cells, distance):
    layers = [row for row in changes if row[0]]
    base = [row for row in changes if row[2] == "base"]
    far = [row for row in base if row[7] > distance]
    named = "1 added cell" if len(cells) == 1 else f"{len(cells)} added cells"
    if far:
        listed = ", ".join(f"{row[1]}{f' ({row[0]})' if row[0] else ''} at {row[6]} um" for row in far)
        return True, f"gds layers: FAIL, base changes farther than {distance:.3f} um from the {named}: {listed}"
    if not base:
        return True, f"gds layers: FAIL, no base layer differs, so B lacks the {named}"
    listed = ", ".join(f"{row[1]} ({row[0]})" for row in layers)
    differ = "layer differs" if len(layers) == 1 else "layers differ"
    return False, (f"gds layers: PASS, {len(layers)} {differ} ({sum(row in base for row in layers)} base), "
                   f"base changes within {distance:.3f} um of the {named}: {listed}")


def main():
    parser = argparse.ArgumentParser(description="Count the shapes added and removed on each GDS layer of one top cell.")
    parser.add_argument("first", type=Path, help="GDS before the change")
    parser.add_argument("second", type=Path, help="GDS after the change")
    parser.add_argument("--top", help="top cell, else the only top cell with instances")
    parser.add_argument("--metal-only", action="store_true", help="fail when a base layer differs, any but the wiring and via layers")
    parser.add_argument("--cells", type=Path, metavar="FILE", help="cells added by the ECO, lines 'added NAME MASTER LLX LLY URX URY' in um")
    parser.add_argument("--base-distance", type=float, metavar="UM",
                        help="fail when a changed base shape or cell reference lies farther than UM from every added cell")
    parser.add_argument("--not-mask", action="append", default=[], metavar="LAYER/DATATYPE",
                        help="a layer that no mask uses and that must not change, such as placement blockages")
    parser.add_argument("--report", type=Path, help="table as reStructuredText")
    args = parser.parse_args()
    not_masks = []
    for value in args.not_mask:
        match = re.fullmatch(r"(\d+)/(\d+)", value)
        if not match:
            parser.error(f"--not-mask {value} is not LAYER/DATATYPE")
        not_masks.append((int(match.group(1)), int(match.group(2))))
    if (args.cells is None) != (args.base_distance is None):
        parser.error("--cells and --base-distance go together")
    if args.cells and args.metal_only:
        parser.error("--metal-only and --cells exclude each other")
    if args.base_distance is not None and not (math.isfinite(args.base_distance) and args.base_distance >= 0):
        parser.error(f"--base-distance {args.base_distance} is not a distance")

    start = time.monotonic()
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
    try:
        names, metals, vias, tech_lef = read_layer_table(platform)
        cells = read_cells(args.cells) if args.cells else None
        first = read_layout(args.first, args.top)
        second = read_layout(args.second, args.top)
        if first[1].name != second[1].name:
            raise CheckError(f"top cells differ: {first[1].name} and {second[1].name}")
        if first[0].dbu != second[0].dbu:
            raise CheckError(f"database units differ: {first[0].dbu} and {second[0].dbu} um")
        is_base = None
        if cells:
            is_base = lambda key: key in names and layer_class(key, names, metals, vias) == "base"  # noqa: E731
        totals, added, removed, instances, shape_boxes, reference_boxes = compare(first, second, is_base)
        rows = table_rows(totals, added, removed, names, metals, vias, not_masks)
    except (CheckError, OSError, UnicodeDecodeError, ElementTree.ParseError) as error:
        print(f"FAIL: {error}")
        print("gds layers: FAIL")
        return 1

    print(f"A: {args.first}")
    print(f"B: {args.second}")
    print(f"top cell {first[1].name}, {instances[0]} and {instances[1]} instances, "
          f"{instances[2]} and {instances[3]} unmatched and flattened")
    print(f"wiring layers from {tech_lef.name}: {' '.join(metals)} {' '.join(vias)}; every other layer is base")
    for key in not_masks:
        print(f"layer {key[0]}/{key[1]} is no mask and did not change: {totals[0][key]} shapes in A and B")
    print_table(rows)

    near = None
    if cells:
        dbu = first[0].dbu
        cell_rows = [(name, master, " ".join(f"{value:.3f}" for value in box)) for name, master, box in cells]
        changes = change_rows(rows, shape_boxes, reference_boxes, cells, dbu)
        near = (cell_rows, changes, args.cells)
        print_near(cell_rows, changes, args.cells, args.base_distance)
        failed, verdict = near_verdict(changes, cells, args.base_distance)
    else:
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
        write_report(args.report, rows, args.first, args.second, verdict, near)
    print(f"compared in {time.monotonic() - start:.1f} s")
    print(verdict)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
