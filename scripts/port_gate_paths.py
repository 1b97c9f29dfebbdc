#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# port_gate_paths.py : input ports that reach clock gate enables
# -----------------------------------------------------------------------------

import argparse
import collections
import gzip
import re
import sys

from netlist import KEYWORDS, instances

# Groups that make a Liberty cell sequential, so that no path crosses it
STATE_GROUPS = re.compile(r"\b(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(|clock_gating_integrated_cell")
CELL_HEAD = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", re.M)
PIN_HEAD = re.compile(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*)\s*\)")
PORT_DECLARATION = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
INSTANCE_BODY = re.compile(r"^\s*(\\?[\w$]+)\s+(\\\S+|[\w$][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.M)
BRACE = re.compile(r"[{}]")


def group_end(text, start):
    """Index just past the brace group opened at text[start - 1]."""
    depth = 1
    index = start
    while depth:
        brace = BRACE.search(text, index)
        if brace is None:
            raise SystemExit("unbalanced braces in a Liberty file")
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
    return index


def liberty_cells(paths):
    """Cell name to (input pins, output pins, sequential)."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        for head in CELL_HEAD.finditer(text):
            body = text[head.end():group_end(text, head.end())]
            inputs = set()
            outputs = set()
            index = 0
            while True:
                pin = PIN_HEAD.search(body, index)
                if pin is None:
                    break
                end = group_end(body, pin.end())
                direction = DIRECTION.search(body[pin.end():end])
                if direction is None:
                    raise SystemExit(f"{path}: cell {head.group(1)} pin {pin.group(2)} has no direction")
                if direction.group(1) == "input":
                    inputs.add(pin.group(2))
                elif direction.group(1) == "output":
                    outputs.add(pin.group(2))
                else:
                    inputs.add(pin.group(2))
                    outputs.add(pin.group(2))
                index = end
            cells.setdefault(head.group(1), (inputs, outputs, bool(STATE_GROUPS.search(body))))
    if not cells:
        raise SystemExit("no cells in the Liberty files")
    return cells


def net_names(expression):
    """Bit nets of one connection, constants left out."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+|[^\s,{}]+", expression[1:-1])
    elif expression:
        parts = [expression]
    else:
        parts = []
    return [part.strip().lstrip("\\") for part in parts if not re.match(r"^\d*'[bhd]", part)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--gate-cell", default="ICG", help="prefix of the clock gate cells")
    parser.add_argument("--enable-pin", default="ENA")
    args = parser.parse_args()

    library = liberty_cells(args.lib)
    with open(args.netlist) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)

    # Input port bits
    ports = {}
    for high, low, name in PORT_DECLARATION.findall(text):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = name
        else:
            ports[name] = name
    if not ports:
        raise SystemExit(f"{args.netlist}: no input ports")

    # Net to the cells it drives: (instance, output nets) for logic, or a gate enable
    fanout = collections.defaultdict(list)
    gates = 0
    bodies = [body for body in INSTANCE_BODY.findall(text) if body[0] not in KEYWORDS]
    if len(bodies) != len(instances(args.netlist)):
        raise SystemExit(f"{args.netlist}: {len(bodies)} instance bodies against {len(instances(args.netlist))} instances")
    for cell, name, body in bodies:
        cell = cell.lstrip("\\")
        name = name.lstrip("\\")
        if cell not in library:
            # Fill, decap and tap cells have no Liberty view and no connection.
            if not body.strip():
                continue
            raise SystemExit(f"{args.netlist}: cell {cell} of {name} is in no Liberty file")
        inputs, outputs, sequential = library[cell]
        pins = {pin: net_names(expression) for pin, expression in CONNECTION.findall(body)}
        if len(pins) != len(re.findall(r"(?:^|[\s,])\.\w+\s*\(", body)):
            raise SystemExit(f"{args.netlist}: connections of {name} not read")
        unknown = sorted(set(pins) - inputs - outputs)
        if unknown:
            raise SystemExit(f"{args.netlist}: {name} connects pins {unknown} that cell {cell} does not have")
        if cell.startswith(args.gate_cell):
            if args.enable_pin not in pins:
                raise SystemExit(f"{args.netlist}: clock gate {name} has no {args.enable_pin} connection")
            gates += 1
            for net in pins[args.enable_pin]:
                fanout[net].append((name, None))
            continue
        if sequential:
            continue
        driven = [net for pin, nets in pins.items() if pin in outputs for net in nets]
        for pin, nets in pins.items():
            if pin in inputs:
                for net in nets:
                    fanout[net].append((name, driven))
    for target, source in ASSIGN.findall(text):
        targets = net_names(target)
        sources = net_names(source)
        if len(targets) != 1 or len(sources) != 1:
            raise SystemExit(f"{args.netlist}: assign {target} = {source} is not a plain net")
        fanout[sources[0]].append(("assign", targets))
    if gates == 0:
        raise SystemExit(f"{args.netlist}: no {args.gate_cell} cells")

    # Forward search from each port through combinational cells
    reached = collections.defaultdict(dict)
    for bit, port in ports.items():
        previous = {bit: None}
        queue = collections.deque([bit])
        while queue:
            net = queue.popleft()
            for name, driven in fanout.get(net, ()):
                if driven is None:
                    if name not in reached[port]:
                        path = [name]
                        step = net
                        while step is not None:
                            path.append(step)
                            step = previous[step]
                        reached[port][name] = list(reversed(path))
                    continue
                for out in driven:
                    if out not in previous:
                        previous[out] = net
                        queue.append(out)

    print(f"clock gates {gates}, input port bits {len(ports)}")
    failing = sorted(port for port in reached if reached[port])
    for port in failing:
        print(f"{port}: {len(reached[port])} gate enables")
        for gate in sorted(reached[port]):
            path = reached[port][gate]
            print(f"  {gate}  ({len(path) - 2} cells on the way)")
    if failing:
        print(f"FAIL: {len(failing)} input ports reach clock gate enables")
        return 1
    print("PASS: no input port reaches a clock gate enable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
