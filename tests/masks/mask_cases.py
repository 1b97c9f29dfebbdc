#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mask_cases.py : layer comparison on faulty copies of a GDS
# -----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

import klayout.db as db

SCRIPTS = Path(__file__).resolve().parents[2] / "scripts"
sys.path.insert(0, str(SCRIPTS))
from gds_layers import read_layout  # noqa: E402

CELL = re.compile(r"^(\w+?)x(\w+)_ASAP7_75t_(L|SL)$")
OTHER_VT = {"L": "SL", "SL": "L"}
BOUNDARY = (100, 0)
BASE_DISTANCE = 5.0


def outline(layout, cell):
    return cell.bbox_per_layer(layout.find_layer(*BOUNDARY))


# Standard cell instances of the top, with a same-size master that differs
# in drive or in threshold voltage
def pick_instances(layout, top):
    by_name = {cell.name: cell for cell in layout.each_cell()}
    moved = threshold = drive = None
    for instance in top.each_inst():
        master = layout.cell(instance.cell_index)
        match = CELL.match(master.name)
        if not match or master.name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        size = (outline(layout, master).width(), outline(layout, master).height())
        moved = moved or instance
        twin = by_name.get(master.name[:match.start(3)] + OTHER_VT[match.group(3)])
        if threshold is None and twin and (outline(layout, twin).width(), outline(layout, twin).height()) == size:
            threshold = (instance, twin)
        if drive is None:
            for name, cell in by_name.items():
                other = CELL.match(name)
                if (other and name != master.name and other.group(1) == match.group(1) and other.group(3) == match.group(3)
                        and (outline(layout, cell).width(), outline(layout, cell).height()) == size):
                    drive = (instance, cell)
                    break
        if moved and threshold and drive:
            return moved, threshold, drive
    raise SystemExit("mask cases: no standard cell instance with a same-size master of another drive and threshold")


def main():
    parser = argparse.ArgumentParser(description="Run the layer comparison on a GDS and on faulty copies of it.")
    parser.add_argument("gds", type=Path, help="final GDS")
    parser.add_argument("--site", type=float, default=0.054, help="placement site width in um")
    parser.add_argument("--work", type=Path, help="folder for the copies, else a temporary one")
    parser.add_argument("--not-mask", action="append", default=[], metavar="LAYER/DATATYPE",
                        help="a layer of the GDS that no mask uses, passed on to every comparison")
    args = parser.parse_args()

    layout, top, _ = read_layout(args.gds, None)
    site = round(args.site / layout.dbu)
    moved, threshold, drive = pick_instances(layout, top)
    spot = moved.bbox().center()
    names = {"moved": layout.cell(moved.cell_index).name,
             "threshold": f"{layout.cell(threshold[0].cell_index).name} to {threshold[1].name}",
             "drive": f"{layout.cell(drive[0].cell_index).name} to {drive[1].name}"}

    def move(copy, top):
        instance = next(i for i in top.each_inst() if i.cell_index == moved.cell_index and i.trans == moved.trans)
        instance.transform(db.Trans(db.Vector(site, 0)))

    def swap(pair):
        def edit(copy, top):
            instance = next(i for i in top.each_inst() if i.cell_index == pair[0].cell_index and i.trans == pair[0].trans)
            instance.cell_index = pair[1].cell_index()
        return edit

    def add_box(layer, datatype, width=72, height=72, at=None):
        def edit(copy, top):
            centre = at or spot
            top.shapes(copy.layer(layer, datatype)).insert(db.Box.new(centre, centre).enlarged(width // 2, height // 2))
        return edit

    def add_wire(copy, top):
        start, end = spot + db.Vector(0, -1000), spot + db.Vector(0, 1000)
        top.shapes(copy.layer(30, 0)).insert(db.Path([start, end], 72, 36, 36))
        top.shapes(copy.layer(25, 0)).insert(db.Box.new(end, end).enlarged(36, 36))

    def rename(copy, top):
        top.name = top.name + "_other"

    # One made-up added cell at the moved instance, and edits at a gap from
    # its east edge, or its west edge when that side faces the die centre
    added = db.Box(spot.x, spot.y, spot.x + 324 * 4, spot.y + 270 * 4)
    inward = 1 if spot.x < top.bbox().center().x else -1

    def beside(gap_um, width=0):
        gap = round(gap_um / layout.dbu)
        return added.right + gap if inward > 0 else added.left - gap - width

    def add_poly(gap_um):
        return add_box(7, 0, 80, 400, db.Point(beside(gap_um, 80) + 40, added.bottom + 200))

    used = [cell for cell in layout.each_cell() if not cell.is_top()]
    filler = next((cell for cell in used if cell.name.startswith(("FILLER", "DECAP"))), None)
    via = next((cell for cell in used if cell.name.startswith("VIA")), None)
    if filler is None or via is None:
        raise SystemExit("mask cases: no filler, decap or via cell in use")

    def add_instance(master, gap_um):
        def edit(copy, top):
            width = master.bbox().width()
            point = db.Vector(beside(gap_um, width) - master.bbox().left, added.bottom - master.bbox().bottom)
            top.insert(db.CellInstArray(master.cell_index(), db.Trans(point)))
        return edit

    def wire_far(copy, top):
        start = db.Point(beside(50), added.bottom)
        top.shapes(copy.layer(30, 0)).insert(db.Path([start, start + db.Vector(0, 2000)], 72, 36, 36))
        top.shapes(copy.layer(25, 0)).insert(db.Box.new(start, start).enlarged(36, 36))

    def together(*edits):
        def edit(copy, top):
            for each in edits:
                each(copy, top)
        return edit

    corners = " ".join(f"{value * layout.dbu:.4f}" for value in (added.left, added.bottom, added.right, added.top))
    one_cell = f"# made-up ECO cell\nadded eco_cell_0 NAND2xp5_ASAP7_75t_L {corners}\nrerouted eco_net_0\n"
    no_cell = f"taken FILLER_ASAP7_75t_L {corners}\n"
    bad_line = f"added eco_cell_0 NAND2xp5_ASAP7_75t_L {corners.rsplit(' ', 1)[0]}\n"

    # Label, edit, added cells (else metal only), expected verdict, words of the output
    within = f"base changes within {BASE_DISTANCE:.3f} um of the 1 added cell"
    cases = [
        ("identical", None, None, "PASS", "no layer differs"),
        (f"{names['moved']} moved one site", move, None, "FAIL", "Gate drawing (7/0)"),
        (f"{names['threshold']}", swap(threshold), None, "FAIL", "VT drawing"),
        (f"{names['drive']}", swap(drive), None, "FAIL", "base layers differ"),
        ("poly shape added", add_box(7, 0, 80, 400), None, "FAIL", "1 base layer differs: Gate drawing (7/0)"),
        ("active shape added", add_box(11, 0, 400, 80), None, "FAIL", "1 base layer differs: Active drawing (11/0)"),
        ("V0 shape added", add_box(18, 0), None, "FAIL", "1 base layer differs: V0 drawing (18/0)"),
        ("M3 wire and V2 via added", add_wire, None, "PASS", "2 layers differ (0 base): V2 drawing (25/0), M3 drawing (30/0)"),
        ("top cell renamed", rename, None, "FAIL", "top cells differ"),
        ("shape on an unnamed layer", add_box(250, 9), None, "FAIL", "no name in the kit's layer table for 250/9"),
        ("unreadable file", "garbage", None, "FAIL", "is unreadable"),
        ("missing file", "missing", None, "FAIL", "is missing"),
        ("cells: poly shape 1 um away", add_poly(1), one_cell, "PASS", within),
        ("cells: filler 1 um away", add_instance(filler, 1), one_cell, "PASS", within),
        ("cells: poly near, wire and via cell 50 um", together(add_poly(1), wire_far, add_instance(via, 50)),
         one_cell, "PASS", within),
        ("cells: poly shape 50 um away", add_poly(50), one_cell, "FAIL", "Gate drawing (7/0) at 50.000 um"),
        ("cells: filler 50 um away", add_instance(filler, 50), one_cell, "FAIL", "cell references at"),
        ("cells: no added line", add_poly(1), no_cell, "FAIL", "names no added cell"),
        ("cells: unparsable line", add_poly(1), bad_line, "FAIL", "line 1 cannot be parsed"),
        ("cells: identical", None, one_cell, "FAIL", "no base layer differs"),
    ]
    for value in args.not_mask:
        layer, datatype = (int(part) for part in value.split("/"))
        cases.append((f"shape added on {value}, which no mask uses", add_box(layer, datatype), None, "FAIL",
                      f"layer {value}, given as no mask, changed"))

    failures = 0
    with tempfile.TemporaryDirectory(dir=args.work) as work:
        report = Path(work) / "layers.rst"
        cells_path = Path(work) / "cells.txt"
        for label, edit, cells, expected, message in cases:
            path = Path(work) / "copy.gds"
            path.unlink(missing_ok=True)
            if edit is None:
                path = args.gds
            elif edit == "garbage":
                path.write_bytes(b"not a GDS stream\n" * 64)
            elif callable(edit):
                copy = layout.dup()
                edit(copy, copy.cell(top.name))
                copy.write(str(path))
            options = ["--metal-only"]
            if cells is not None:
                cells_path.write_text(cells)
                options = ["--cells", str(cells_path), "--base-distance", str(BASE_DISTANCE)]
            for value in args.not_mask:
                options += ["--not-mask", value]
            start = time.monotonic()
            result = subprocess.run([sys.executable, str(SCRIPTS / "gds_layers.py"), str(args.gds), str(path), *options,
                                     "--report", str(report)], capture_output=True, text=True)
            seconds = time.monotonic() - start
            lines = result.stdout.strip().splitlines()
            verdict = "PASS" if result.returncode == 0 and lines and lines[-1].startswith("gds layers: PASS") else "FAIL"
            correct = verdict == expected and message in result.stdout

            # A metal-only edit must show as exactly its own shapes
            if label.startswith("M3 wire"):
                counts = {line.split()[0]: line.split()[-2:] for line in lines if re.match(r"\d+/\d+ ", line)}
                correct = correct and counts.get("30/0") == ["1", "0"] and counts.get("25/0") == ["1", "0"]
            if label == "identical":
                correct = correct and ".. list-table::" in report.read_text()

            # The distance is measured, and only cells with base shapes count as references
            table = lines[next((number for number, line in enumerate(lines) if "Farthest" in line), len(lines)):]
            near = {line.split()[0]: line.split()[-7:] for line in table if re.match(r"\d+/\d+ .* base ", line)}
            references = next((line.split()[-7:] for line in table if line.split()[:2] == ["cell", "references"]), None)
            if label == "cells: poly shape 1 um away":
                correct = correct and near.get("7/0", [""])[:2] == ["1", "0"] and near["7/0"][-1] == "1.000"
                correct = correct and "Changed layers and their distance" in report.read_text()
            if label == "cells: filler 1 um away":
                correct = correct and references is not None and references[:2] == ["1", "0"]
            if label.startswith("cells: poly near"):
                correct = correct and references is None
            failures += not correct
            shown = next((line for line in lines if line.startswith("FAIL:")), lines[-1] if lines else "")
            print(f"{label:<42} {verdict:<5} {seconds:6.1f} s  {'as expected' if correct else 'WRONG':<12} {shown}")
            if label.startswith(names["moved"]) or label.startswith("M3 wire"):
                rows = [line for line in lines if re.match(r"\d+/\d+ ", line) and line.split()[-2:] != ["0", "0"]]
                print("\n".join(rows), end="\n\n")
            if label.startswith("cells: poly near"):
                first = next((number for number, line in enumerate(lines) if line.startswith("added cells")), len(lines))
                print("\n".join(lines[first:-2]), end="\n\n")
    print("mask cases: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
