#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_top.py : hand-off GDS holding only the block's hierarchy
# -----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Keep one top cell and what it uses.")
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"gds_top: {arguments.gds} has no cell {arguments.top}", file=sys.stderr)
        return 1

    # The merge leaves the library's unused cells as tops of their own.
    others = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for index in others:
        layout.prune_cell(index, -1)
    layout.write(arguments.output)
    print(f"gds_top: {len(others)} unused top cells removed, {layout.cells()} cells under {arguments.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
