#!/usr/bin/env python3
"""Every data port of a netlist's top module as PORT:CLOCK, for the views check.

Ports named by --skip (clocks, resets and test controls) are left out. A port
takes the clock of the first --clock group whose patterns match its name or
its bit, else the --default clock. A port that no pattern and no default
places, or a pattern that matches no port, is an error.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def ports(netlist, top):
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise SystemExit(f"view_ports: {netlist}: no module {top}")
    bits = []
    for _, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", match.group(2), re.M):
        if high:
            step = 1 if int(low) <= int(high) else -1
            bits += [(name, f"{name}[{index}]") for index in range(int(low), int(high) + step, step)]
        else:
            bits.append((name, name))
    if not bits:
        raise SystemExit(f"view_ports: {netlist}: module {top} declares no input or output")
    return bits


def matches(pattern, name, bit):
    """A pattern names a port, a bit, or with * and ? a set of bits; brackets are literal."""
    if "*" in pattern or "?" in pattern:
        literal = re.sub(r"([\[\]])", r"[\1]", pattern)
        return fnmatch.fnmatchcase(bit, literal)
    return pattern in (name, bit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="ports left out, by name")
    parser.add_argument("--clock", nargs="+", action="append", default=[], metavar=("CLOCK", "PATTERN"),
                        help="a clock and the port or bit patterns that it times")
    parser.add_argument("--default", default="", help="the clock of every other port")
    arguments = parser.parse_args()

    used = set()
    result = []
    for name, bit in ports(arguments.netlist, arguments.top):
        if name in arguments.skip:
            used.add(name)
            continue
        clock = arguments.default
        for group in arguments.clock:
            hits = [pattern for pattern in group[1:] if matches(pattern, name, bit)]
            if hits:
                used.update(hits)
                clock = group[0]
                break
        if not clock:
            raise SystemExit(f"view_ports: no clock for {bit}")
        result.append(f"{bit}:{clock}")
    unused = [pattern for group in arguments.clock for pattern in group[1:] if pattern not in used]
    unused += [name for name in arguments.skip if name not in used]
    if unused:
        raise SystemExit(f"view_ports: no port matches {' '.join(unused)}")
    print(" ".join(result))


if __name__ == "__main__":
    sys.exit(main())
