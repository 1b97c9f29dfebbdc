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

    def add_box(layer, datatype, width=72, height=72):
        def edit(copy, top):
            top.shapes(copy.layer(layer, datatype)).insert(db.Box.new(spot, spot).enlarged(width // 2, height // 2))
        return edit

    def add_wire(copy, top):
        start, end = spot + db.Vector(0, -1000), spot + db.Vector(0, 1000)
        top.shapes(copy.layer(30, 0)).insert(db.Path([start, end], 72, 36, 36))
        top.shapes(copy.layer(25, 0)).insert(db.Box.new(end, end).enlarged(36, 36))

    def rename(copy, top):
        top.name = top.name + "_other"

    # Label, edit, expected verdict, words of the output
    cases = [
        ("identical", None, "PASS", "no layer differs"),
        (f"{names['moved']} moved one site", move, "FAIL", "Gate drawing (7/0)"),
        (f"{names['threshold']}", swap(threshold), "FAIL", "VT drawing"),
        (f"{names['drive']}", swap(drive), "FAIL", "base layers differ"),
        ("poly shape added", add_box(7, 0, 80, 400), "FAIL", "1 base layer differs: Gate drawing (7/0)"),
        ("active shape added", add_box(11, 0, 400, 80), "FAIL", "1 base layer differs: Active drawing (11/0)"),
        ("V0 shape added", add_box(18, 0), "FAIL", "1 base layer differs: V0 drawing (18/0)"),
        ("M3 wire and V2 via added", add_wire, "PASS", "2 layers differ (0 base): V2 drawing (25/0), M3 drawing (30/0)"),
        ("top cell renamed", rename, "FAIL", "top cells differ"),
        ("shape on an unnamed layer", add_box(250, 9), "FAIL", "no name in the kit's layer table for 250/9"),
        ("unreadable file", "garbage", "FAIL", "is unreadable"),
        ("missing file", "missing", "FAIL", "is missing"),
    ]

    failures = 0
    with tempfile.TemporaryDirectory(dir=args.work) as work:
        report = Path(work) / "layers.rst"
        for label, edit, expected, message in cases:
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
            start = time.monotonic()
            result = subprocess.run([sys.executable, str(SCRIPTS / "gds_layers.py"), str(args.gds), str(path), "--metal-only",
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
            failures += not correct
            shown = next((line for line in lines if line.startswith("FAIL:")), lines[-1] if lines else "")
            print(f"{label:<42} {verdict:<5} {seconds:6.1f} s  {'as expected' if correct else 'WRONG':<12} {shown}")
            if label.startswith(names["moved"]) or label.startswith("M3 wire"):
                rows = [line for line in lines if re.match(r"\d+/\d+ ", line) and line.split()[-2:] != ["0", "0"]]
                print("\n".join(rows), end="\n\n")
    print("mask cases: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
