#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_design.py : design description of a patched source copy
# -----------------------------------------------------------------------------

import argparse
import json


def moved(path, source):
    return f"{source}/{path}" if path.startswith(("rtl/", "tb/")) or path in ("rtl", "tb") else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("source", help="folder that holds the patched rtl/ and tb/")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, args.source) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.source) for path in bench["files"]]
    bench["inc"] = [moved(path, args.source) for path in bench.get("inc", [])]
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
