#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lef_compare.py : an ECO's abstract against its start's, statement by
# statement
# -----------------------------------------------------------------------------

import argparse
import difflib
import re
import sys


# Statements of the abstract under their macro, pin and port or
# obstruction, so that a change is named by where it stands
def read_statements(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"lef_compare.py: {error}")
    if not re.search(r"^\s*MACRO\s+\S+", text, re.M):
        sys.exit(f"lef_compare.py: {path} holds no MACRO")
    statements = []
    scope = []
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("MACRO", "PIN") and len(words) > 1:
            scope = scope[:1] + [f"{words[0]} {words[1]}"] if words[0] == "PIN" else [f"MACRO {words[1]}"]
        elif words[0] == "OBS":
            scope = scope[:1] + ["OBS"]
        elif words[0] == "LAYER" and len(words) > 1 and len(scope) > 1:
            scope = scope[:2] + [f"LAYER {words[1]}"]
        statements.append((" / ".join(scope), " ".join(words)))
        if words[0] == "END":
            if len(words) > 1 and any(part.endswith(f" {words[1]}") for part in scope):
                scope = scope[:1] if words[1] != scope[0].split()[-1] else []
            elif len(words) == 1 and len(scope) > 1:
                scope = scope[:1]
    return statements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="the start's abstract LEF")
    parser.add_argument("eco", help="the ECO's abstract LEF")
    parser.add_argument("--limit", type=int, default=40, help="changed statements to print")
    args = parser.parse_args()

    start = read_statements(args.start)
    eco = read_statements(args.eco)
    if start == eco:
        print(f"lef_compare: {args.eco} equals {args.start}: {len(eco)} statements, none changed")
        return

    changes = []
    matcher = difflib.SequenceMatcher(a=start, b=eco, autojunk=False)
    for tag, a_from, a_to, b_from, b_to in matcher.get_opcodes():
        if tag == "equal":
            continue
        for scope, statement in start[a_from:a_to]:
            changes.append(("removed", scope, statement))
        for scope, statement in eco[b_from:b_to]:
            changes.append(("added", scope, statement))
    scopes = sorted({scope for _, scope, _ in changes})
    print(f"lef_compare: {args.eco} differs from {args.start}: {len(changes)} statements in {len(scopes)} places")
    for scope in scopes:
        count = sum(1 for _, where, _ in changes if where == scope)
        print(f"  {scope or '(header)'}: {count}")
    if all("/ OBS" in scope for scope in scopes):
        print("  only obstructions changed: no pin, size, site or header statement differs")
    for kind, scope, statement in changes[:args.limit]:
        print(f"  {kind:7s} {scope}: {statement}")
    if len(changes) > args.limit:
        print(f"  ... {len(changes) - args.limit} more")


if __name__ == "__main__":
    main()
