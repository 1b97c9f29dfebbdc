#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# path_plan.py : the failing setup endpoints of scripts/path_plan.tcl grouped
# by unit and by start and end register
# -----------------------------------------------------------------------------
# A register's name loses its bit index and the synthesis suffix ($_DFF...),
# a port its bit index, so that each group is one RTL signal.

import argparse
import collections
import csv
import re
import sys


def signal(name):
    name = re.sub(r"/[A-Z0-9]+$", "", name)          # the pin
    name = re.sub(r"\$_[A-Za-z0-9_]+$", "", name)    # the register's cell type
    name = re.sub(r"\[\d+\]", "[*]", name)           # bit indices
    return name


def unit(name):
    return name.split(".")[0] if "." in name else "(port)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="path_plan.tcl output")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--top", type=int, default=25, help="groups listed by start and end")
    args = parser.parse_args()

    rows = list(csv.DictReader(open(args.table), delimiter="\t"))
    failing = [row for row in rows if float(row["slack_ps"]) < 0]
    if not rows:
        print("path plan: no endpoint in the table")
        return 0
    worst = min(float(row["slack_ps"]) for row in rows)
    tns = sum(float(row["slack_ps"]) for row in failing)
    print(f"endpoints listed {len(rows)}, failing {len(failing)}, worst {worst:.1f} ps "
          f"({100 * worst / (1000 * args.period_ns):.1f}% of {(1000 * args.period_ns):.0f} ps), total {tns:.0f} ps")
    print()

    def table(title, key):
        groups = collections.defaultdict(list)
        for row in failing:
            groups[key(row)].append(float(row["slack_ps"]))
        ordered = sorted(groups.items(), key=lambda item: min(item[1]))
        width = max([len(title)] + [len(name) for name, _ in ordered[:args.top]])
        print(f"{title:<{width}}  endpoints  worst_ps  total_ps")
        for name, slacks in ordered[:args.top]:
            print(f"{name:<{width}}  {len(slacks):9d}  {min(slacks):8.1f}  {sum(slacks):8.0f}")
        if len(ordered) > args.top:
            rest = [s for _, slacks in ordered[args.top:] for s in slacks]
            print(f"{'(' + str(len(ordered) - args.top) + ' more groups)':<{width}}  {len(rest):9d}  "
                  f"{min(rest):8.1f}  {sum(rest):8.0f}")
        print()

    table("end unit", lambda row: unit(row["end"]))
    table("start unit -> end unit", lambda row: f"{unit(row['start'])} -> {unit(row['end'])}")
    table("start -> end", lambda row: f"{signal(row['start'])} -> {signal(row['end'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
