#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rotation_stages.py : rotator stages that each span needs
# -----------------------------------------------------------------------------

import argparse
import sys

LANES = 32


def built_bits(span, replica):
    """Rotation bits of a rotator as the patched copy path builds them."""
    if replica == 0:
        return LANES - 1
    bits = 0
    for offset in range(span, 31 // replica + 1):
        bits |= (offset * (replica + 1)) % LANES
    return bits


def used_bits(span, rotators):
    """Rotation bits that a lane selects, from every offset and lane position.

    Offsets below the span copy o bytes a pass through rotator 0, offsets from
    the span to 31 are replicated, and lane position p takes replica
    floor(p / o)."""
    used = [0] * rotators
    for offset in range(1, LANES):
        for position in range(LANES):
            if span < LANES and offset >= span:
                replica = min(position // offset, rotators - 1)
            else:
                replica = 0
            used[replica] |= (offset * (replica + 1)) % LANES
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spans", default="8-32", help="first-last span")
    parser.add_argument("--drop", type=int, nargs=2, metavar=("REPLICA", "BIT"),
                        help="leave one stage out of the built ones, to see the check fail")
    args = parser.parse_args()

    first, last = (int(value) for value in args.spans.split("-"))
    failures = []
    print(f"{'Span':>4}  {'Rotators':>8}  Stages built by rotator (bits 4..0)")
    for span in range(first, last + 1):
        rotators = 31 // span + 1
        used = used_bits(span, rotators)
        built = [built_bits(span, replica) for replica in range(rotators)]
        if args.drop and args.drop[0] < rotators:
            built[args.drop[0]] &= ~(1 << args.drop[1])
        for replica in range(rotators):
            missing = used[replica] & ~built[replica]
            if missing:
                failures.append(f"span {span}: rotator {replica} needs bits {missing:05b} that are not built")
        print(f"{span:>4}  {rotators:>8}  " + " ".join(f"{bits:05b}" for bits in built))
    for failure in failures:
        print(failure)
    print("STAGES " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
