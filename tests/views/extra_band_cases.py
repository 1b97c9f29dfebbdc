#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# extra_band_cases.py : abstract and views check with an east-end M7 band
# -----------------------------------------------------------------------------

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parents[2] / "scripts"
sys.path.insert(0, str(SCRIPTS))
from check_views import read_def  # noqa: E402


# Raw abstract of the layout: its pins, full covers on M1 to M6, and M7
# straps at the middle of every stretch between bands plus any given
def raw_lef(die, pins, bands, straps):
    width, height = die[2] - die[0], die[3] - die[1]
    lines = ["VERSION 5.8 ;", "MACRO seqx", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;"]
    for name, pin in pins.items():
        shapes = pin["shapes"] or [("M9", (0.0, 0.0, 1.0, 1.0))]
        lines += [f"  PIN {name}", f"    USE {pin['use']} ;", "    PORT"]
        lines += [f"      LAYER {layer} ;\n        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for layer, (x0, y0, x1, y1) in shapes]
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        lines += [f"    LAYER {layer} ;", f"     RECT 1 1 {width - 1:.3f} {height - 1:.3f} ;"]
    lines.append("    LAYER M7 ;")
    edges = [0.0] + [edge for band in sorted(bands) for edge in band] + [width]
    centres = [(left + right) / 2 for left, right in zip(edges[0::2], edges[1::2]) if right - left > 1] + straps
    lines += [f"     RECT {x - 0.144:.3f} 0 {x + 0.144:.3f} {height:.3f} ;" for x in centres]
    lines += ["  END", "END seqx", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def run(command):
    result = subprocess.run([sys.executable] + [str(word) for word in command], capture_output=True, text=True)
    lines = (result.stdout + result.stderr).strip().splitlines()
    return result.returncode, lines


def main():
    parser = argparse.ArgumentParser(description="Abstract a portrait layout with and without its east-end band and check the views.")
    parser.add_argument("def_file", type=Path, help="portrait layout with its M7 blockages")
    parser.add_argument("--band-period", default="9.6")
    parser.add_argument("--band", nargs=2, default=["3.200", "6.368"])
    parser.add_argument("--extra-band", nargs=2, default=["182.400", "183.008"])
    args = parser.parse_args()

    die, pins, _ = read_def(args.def_file)
    period, band = float(args.band_period), [float(value) for value in args.band]
    extra = tuple(float(value) for value in args.extra_band)
    bands = [(k * period + band[0], k * period + band[1]) for k in range(int(die[2] / period) + 1) if k * period + band[1] <= die[2]]
    bands_option = ["--band-period", args.band_period, "--band"] + args.band
    extra_option = ["--extra-band"] + args.extra_band

    failures = 0
    with tempfile.TemporaryDirectory() as work:
        work = Path(work)
        (work / "raw.lef").write_text(raw_lef(die, pins, bands + [extra], []))
        (work / "wired.lef").write_text(raw_lef(die, pins, bands + [extra], [(extra[0] + extra[1]) / 2]))
        cases = [
            ("abstract with the east band", [SCRIPTS / "abstract_lef.py", work / "raw.lef", work / "good.lef"] + bands_option + extra_option, 0),
            ("views with the east band", [SCRIPTS / "check_views.py", "--def", args.def_file, "--lef", work / "good.lef",
                                          "--work", work] + bands_option + extra_option, 0),
            ("abstract without it", [SCRIPTS / "abstract_lef.py", work / "raw.lef", work / "plain.lef"] + bands_option, 1),
            ("views without it", [SCRIPTS / "check_views.py", "--def", args.def_file, "--lef", work / "good.lef",
                                  "--work", work] + bands_option, 1),
            ("abstract with a wire in it", [SCRIPTS / "abstract_lef.py", work / "wired.lef", work / "wired_out.lef"] + bands_option + extra_option, 0),
            ("views with a wire in it", [SCRIPTS / "check_views.py", "--def", args.def_file, "--lef", work / "wired_out.lef",
                                         "--work", work] + bands_option + extra_option, 1),
        ]
        for label, command, expected in cases:
            status, lines = run(command)
            correct = (status == 0) == (expected == 0)
            failures += not correct
            print(f"{label:<28} exit {status}  {'as expected' if correct else 'WRONG'}")
            for line in lines:
                if line.strip().startswith(("abstract_lef", "bands", "layout", "M7 shape", "the layout", "VIEWS")):
                    print(f"    {line.strip()}")
    print("extra band cases: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
