#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# race_runs.py : outcome of the BIST race sweep in a gate-level sign-off run,
# by netlist, start and offer cycle
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

TRIAL = re.compile(r"^bist_race: (.+?) due in cycle (E[+-]\d+) \(cycle \d+\), accepted in cycle (\S+),"
                   r".*?: (hang|wrong data):")
SUMMARY = re.compile(r"^BENCH (PASS|FAIL)(?:: bist_race: (\d+) of (\d+) trials failed)?")


def read_log(path):
    trials = []
    verdict = None
    counted = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = TRIAL.match(line)
            if match:
                trials.append(match.groups())
            match = SUMMARY.match(line)
            if match:
                verdict = match.group(1)
                if match.group(2):
                    counted = (int(match.group(2)), int(match.group(3)))
    if verdict is None:
        sys.exit(f"race_runs.py: {path} has no BENCH verdict")
    if verdict == "FAIL" and counted is None:
        sys.exit(f"race_runs.py: {path} fails outside the race sweep")
    if counted and counted[0] != len(trials):
        sys.exit(f"race_runs.py: {path} counts {counted[0]} failed trials but lists {len(trials)}")
    return verdict, trials, counted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="folder of a sign-off run that held the gate-level check")
    parser.add_argument("--expect-fail", action="store_true",
                        help="the netlists hold the released stop logic: the race sweep must fail on both")
    parser.add_argument("--test", default="interlock", help="the bench run that ends with the race sweep")
    args = parser.parse_args()

    try:
        report = json.loads((args.run / "report.json").read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"race_runs.py: {error}")
    checks = report.get("checks", {})
    check = checks.get("gatesim") if isinstance(checks, dict) else None
    if not check or "items" not in check:
        sys.exit(f"race_runs.py: {args.run} holds no gate-level check")

    faults = []
    for item in check["items"]:
        netlist, _, run = item["name"].partition("/")
        if run == f"test={args.test}":
            continue
        if item["status"] != "pass":
            faults.append(f"{item['name']} {item['status']}: {item.get('text', '')[:120]}")

    for netlist in ("synth", "final"):
        logs = sorted((args.run / "gatesim" / netlist).glob(f"run.test={args.test}.*.log"))
        if not logs:
            faults.append(f"no {args.test} log of the {netlist} netlist")
            continue
        for log in logs:
            start = log.name[len(f"run.test={args.test}."):-len(".log")]
            verdict, trials, counted = read_log(log)
            if counted:
                print(f"{netlist:5s} {start:5s} {counted[0]} of {counted[1]} trials failed")
            else:
                print(f"{netlist:5s} {start:5s} every trial passed")
            for kind, offer, accepted, outcome in trials:
                print(f"      {kind} due in {offer}, accepted in {accepted}: {outcome}")
            if args.expect_fail and not trials:
                faults.append(f"{netlist} from {start}: the race sweep did not fail")
            if not args.expect_fail and verdict != "PASS":
                faults.append(f"{netlist} from {start}: {verdict}")

    if faults:
        for fault in faults:
            print(f"race_runs: {fault}")
        sys.exit(1)
    print("race_runs: the race sweep fails on both netlists, as it must" if args.expect_fail
          else "race_runs: the race sweep passes on both netlists")


if __name__ == "__main__":
    main()
