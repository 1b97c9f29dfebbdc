#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# m7_band_cases.py : floorplan check with an M7 band removed or shifted
# -----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_floorplan.py"


def edit_band(text, index, shift=None):
    bands = list(re.finditer(r"^\s*- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;\n", text, re.M))
    band = bands[index]
    if shift is None:
        replacement = ""
        text = re.sub(r"^BLOCKAGES (\d+) ;", lambda m: f"BLOCKAGES {int(m.group(1)) - 1} ;", text, count=1, flags=re.M)
    else:
        x0, y0, x1, y1 = (int(value) for value in band.groups())
        replacement = f"    - LAYER M7 RECT ( {x0 + shift} {y0} ) ( {x1 + shift} {y1} ) ;\n"
    return text[:band.start()] + replacement + text[band.end():]


def main():
    parser = argparse.ArgumentParser(description="Run the floorplan check on a placed layout and on copies with a faulty M7 reserve.")
    parser.add_argument("def_file", type=Path, help="placed layout of the portrait plan")
    parser.add_argument("--settings", type=Path, default=Path("flow/seqx_portrait/settings.tcl"))
    args = parser.parse_args()

    text = args.def_file.read_text()
    cases = [
        ("as placed", text, "PASS", ""),
        ("tenth band removed", edit_band(text, 9), "FAIL", "less than one third"),
        ("tenth band one track east", edit_band(text, 9, 64), "FAIL", "off the 150-track period"),
        ("east-end band removed", edit_band(text, -1), "FAIL", "less than one third"),
    ]

    failures = 0
    with tempfile.TemporaryDirectory() as work:
        for label, content, expected, message in cases:
            path = Path(work) / "4_place.def"
            path.write_text(content)
            result = subprocess.run([sys.executable, str(SCRIPT), str(path), "--settings", str(args.settings),
                                     "--floorplan", str(args.def_file.with_name("1_floorplan.def"))],
                                    capture_output=True, text=True)
            lines = result.stdout.strip().splitlines()
            verdict = "PASS" if result.returncode == 0 and lines and lines[-1] == "floorplan and scan targets: PASS" else "FAIL"
            shown = [line for line in lines if line.startswith(("M7 reserve", "FAIL:"))]
            correct = verdict == expected and message in result.stdout
            failures += not correct
            print(f"{label:<28} {verdict:<5} {'as expected' if correct else 'WRONG'}")
            for line in shown:
                print(f"    {line}")
    print("M7 band cases: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
