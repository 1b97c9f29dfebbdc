#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_design.py : design description of a patched source copy (an ECO or a
# speed grade)
# -----------------------------------------------------------------------------

import argparse
import json


def moved(path, source):
    return f"{source}/{path}" if path.startswith(("rtl/", "tb/")) or path in ("rtl", "tb") else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("source", help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period and target of a speed grade, in ns")
    parser.add_argument("--flow-config", help="the layout settings of a speed grade")
    parser.add_argument("--flow-sdc", action="append", help="the layout constraints of a speed grade")
    parser.add_argument("--test", action="append", default=[], metavar="NAME",
                        help="a bench test that the patches add, run as +test=NAME")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, args.source) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.source) for path in bench["files"]]
    bench["inc"] = [moved(path, args.source) for path in bench.get("inc", [])]
    bench["plusargs"] = bench.get("plusargs", []) + [f"+test={name}" for name in args.test]
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for setting in args.clock:
        port, _, period = setting.partition("=")
        if port not in clocks or not period:
            raise SystemExit(f"eco_design.py: no clock {port!r}, or no period, in {setting!r}")
        clocks[port]["period_ns"] = clocks[port]["target_ns"] = float(period)
    if args.flow_config:
        design["flow"]["config"] = args.flow_config
    if args.flow_sdc:
        design["flow"]["sdc"] = args.flow_sdc
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
