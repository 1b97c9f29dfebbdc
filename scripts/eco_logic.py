#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_logic.py : constant-tie logic edits of a placed netlist
# -----------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import gzip
import itertools
import re
import sys

SCAN_PIN = "SI"


# =============================================================================
# Liberty
# =============================================================================

class Cell:
    def __init__(self, name, area):
        self.name = name
        self.area = area
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.sequential = False

    def table(self):
        """Truth table of the single output over the inputs, bit i = row i."""
        return self.functions[self.outputs[0]]


def function_table(text, inputs):
    """Truth table of a Liberty function over the given input order."""
    rows = 1 << len(inputs)
    columns = {}
    for index, pin in enumerate(inputs):
        columns[pin] = sum(1 << row for row in range(rows) if row >> index & 1)
    full = (1 << rows) - 1
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^]|[01]", text)
    expression = []
    for token in tokens:
        if token in columns:
            expression.append(f"({columns[token]})")
        elif token == "!":
            expression.append("~")
        elif token == "'":
            raise ValueError(f"postfix complement in '{text}'")
        elif token in ("*", "&"):
            expression.append(" & ")
        elif token in ("+", "|"):
            expression.append(" | ")
        elif token == "^":
            expression.append(" ^ ")
        elif token in "()":
            expression.append(token)
        elif token == "1":
            expression.append(str(full))
        elif token == "0":
            expression.append("0")
        else:
            raise ValueError(f"unknown name {token} in '{text}'")
    return eval("".join(expression)) & full


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            if name in cells:
                continue
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            cell = Cell(name, float(area.group(1)) if area else 0.0)
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            pins = list(re.finditer(r'\bpin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body))
            for pin_number, pin_match in enumerate(pins):
                pin_end = pins[pin_number + 1].start() if pin_number + 1 < len(pins) else len(body)
                pin_body = body[pin_match.end():pin_end]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                direction = direction.group(1) if direction else ""
                if direction == "input":
                    cell.inputs.append(pin_match.group(1))
                elif direction == "output":
                    cell.outputs.append(pin_match.group(1))
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                    if function:
                        cell.functions[pin_match.group(1)] = function.group(1)
            cells[name] = cell
    for cell in cells.values():
        if cell.sequential or len(cell.outputs) != 1 or cell.outputs[0] not in cell.functions:
            cell.sequential = cell.sequential or bool(cell.outputs)
            continue
        try:
            cell.functions[cell.outputs[0]] = function_table(cell.functions[cell.outputs[0]], cell.inputs)
        except ValueError:
            cell.sequential = True
    return cells


def drop_unused(inputs, table):
    """Inputs and truth table without the inputs that the table does not read."""
    index = 0
    while index < len(inputs):
        rows = 1 << len(inputs)
        low = [row for row in range(rows) if not row >> index & 1]
        if all((table >> row & 1) == (table >> (row | 1 << index) & 1) for row in low):
            reduced = 0
            for number, row in enumerate(low):
                reduced |= (table >> row & 1) << number
            inputs = inputs[:index] + inputs[index + 1:]
            table = reduced
        else:
            index += 1
    return inputs, table


# =============================================================================
# Netlist
# =============================================================================

INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$][\w$.\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.([\w$]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]*);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)


class Netlist:
    def __init__(self, path, library):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
        self.library = library
        self.cell_of = {}
        self.pins = {}
        self.loads = collections.defaultdict(set)
        self.driver = {}
        self.port_nets = set()
        for _, names in PORT.findall(text):
            for name in names.split(","):
                self.port_nets.add(name.strip())
        for left, right in ASSIGN.findall(text):
            self.port_nets.add(left.strip().lstrip("\\"))
            self.port_nets.add(right.strip().lstrip("\\"))
        for cell, name, body in INSTANCE.findall(text):
            if cell not in library:
                continue
            name = name.lstrip("\\")
            self.cell_of[name] = cell
            self.pins[name] = {}
            for pin, net in PIN.findall(body):
                net = net.strip().lstrip("\\")
                if not net:
                    continue
                self.pins[name][pin] = net
                if pin in library[cell].outputs:
                    self.driver[net] = (name, pin)
                elif pin in library[cell].inputs:
                    self.loads[net].add((name, pin))
        if not self.cell_of:
            raise SystemExit(f"{path}: no cell instances")

    def is_port_net(self, net):
        base = net.split("[")[0].strip()
        return net in self.port_nets or base in self.port_nets

    def connect(self, name, pin, net):
        old = self.pins[name].get(pin)
        if old is not None:
            self.loads[old].discard((name, pin))
        self.pins[name][pin] = net
        self.loads[net].add((name, pin))


# =============================================================================
# Edit
# =============================================================================

class Edit:
    def __init__(self, netlist, dont_use):
        self.netlist = netlist
        self.library = netlist.library
        self.dont_use = dont_use
        self.forced = {}
        self.removed = collections.OrderedDict()
        self.replaced = collections.OrderedDict()
        self.reconnected = collections.OrderedDict()
        self.ties = collections.OrderedDict()
        self.bridges = []
        self.groups = collections.Counter()
        self.kinds = collections.Counter()
        self.work = []
        self.group = ""
        self.candidates = self.build_candidates()

    # Library cells by input count, for remapping a reduced function
    def build_candidates(self):
        candidates = collections.defaultdict(list)
        for cell in self.library.values():
            if cell.sequential or len(cell.outputs) != 1 or not cell.inputs:
                continue
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in self.dont_use):
                continue
            candidates[len(cell.inputs)].append(cell)
        return candidates

    def cell(self, name):
        if name in self.replaced:
            return self.library[self.replaced[name]]
        return self.library[self.netlist.cell_of[name]]

    def combinational(self, name):
        return not self.cell(name).sequential and len(self.cell(name).outputs) == 1

    def output_net(self, name):
        cell = self.cell(name)
        return self.netlist.pins[name].get(cell.outputs[0]) if cell.outputs else None

    def force(self, name, pin, value):
        if name in self.removed:
            return
        key = (name, pin)
        if key in self.forced:
            if self.forced[key] != value:
                raise SystemExit(f"eco_logic.py: {name}/{pin} forced to both 0 and 1")
            return
        self.forced[key] = value
        self.work.append(name)

    def remove(self, name, kind):
        if name in self.removed:
            return
        self.removed[name] = self.group
        self.groups[self.group] += 1
        self.kinds[kind] += 1
        for pin, net in self.netlist.pins[name].items():
            self.netlist.loads[net].discard((name, pin))
        net = self.output_net(name)
        if net is not None and self.netlist.driver.get(net, (None,))[0] == name:
            del self.netlist.driver[net]

    def move_loads(self, source, target):
        for name, pin in sorted(self.netlist.loads[source]):
            self.netlist.connect(name, pin, target)
            self.reconnected[(name, pin)] = target

    # Reduced truth table over the pins that are not forced
    def reduce(self, name):
        cell = self.cell(name)
        free = [pin for pin in cell.inputs if (name, pin) not in self.forced]
        table = cell.table()
        reduced = 0
        for row in range(1 << len(free)):
            full_row = 0
            for index, pin in enumerate(cell.inputs):
                if (name, pin) in self.forced:
                    bit = self.forced[(name, pin)]
                else:
                    bit = row >> free.index(pin) & 1
                full_row |= bit << index
            if table >> full_row & 1:
                reduced |= 1 << row
        return drop_unused(free, reduced)

    def match(self, free, reduced, old):
        """Smallest change of cell: same threshold, area no larger, same function."""
        suffix = old.name[old.name.rfind("_ASAP7"):] if "_ASAP7" in old.name else ""
        best = None
        for cell in self.candidates.get(len(free), []):
            if not cell.name.endswith(suffix) or cell.area > old.area + 1e-9:
                continue
            for order in itertools.permutations(range(len(free))):
                table = 0
                for row in range(1 << len(free)):
                    cell_row = 0
                    for index, source in enumerate(order):
                        cell_row |= (row >> source & 1) << index
                    if cell.table() >> cell_row & 1:
                        table |= 1 << row
                if table == reduced:
                    if best is None or cell.area > best[0].area:
                        best = (cell, order)
                    break
        return best

    def simplify(self, name):
        if name in self.removed:
            return
        if not self.cell(name).sequential and len(self.cell(name).outputs) > 1:
            for (inst, pin), value in self.forced.items():
                if inst == name:
                    self.ties[(name, pin)] = value
            self.kinds["tied"] += 1
            return
        if not self.combinational(name):
            pins = [pin for (inst, pin) in self.forced if inst == name]
            raise SystemExit(f"eco_logic.py: a constant reaches the sequential cell {name} ({' '.join(pins)})")
        free, reduced = self.reduce(name)
        rows = 1 << len(free)
        output = self.output_net(name)
        port = output is not None and self.netlist.is_port_net(output)
        if not port and reduced in (0, (1 << rows) - 1):
            value = 1 if reduced else 0
            loads = sorted(self.netlist.loads[output]) if output else []
            self.remove(name, "constant")
            for load, pin in loads:
                self.force(load, pin, value)
            return
        for index, pin in enumerate(free):
            column = sum(1 << row for row in range(rows) if row >> index & 1)
            if reduced == column and not port:
                source = self.netlist.pins[name][pin]
                self.remove(name, "wire")
                self.move_loads(output, source)
                return
        found = self.match(free, reduced, self.cell(name))
        if found is None:
            rewired = self.rewire(name, free, reduced)
            if rewired is not None:
                self.replace(name, self.cell(name), rewired)
                self.kinds["rewired"] += 1
                return
            for (inst, pin), value in self.forced.items():
                if inst == name:
                    self.ties[(name, pin)] = value
            self.kinds["tied"] += 1
            return
        cell, order = found
        nets = {cell.inputs[index]: self.netlist.pins[name][free[source]] for index, source in enumerate(order)}
        nets[cell.outputs[0]] = output
        self.replace(name, cell, nets)

    def rewire(self, name, free, reduced):
        """Nets for the forced pins, each taken from another input of the same
        cell, that give the reduced function; None if no choice does."""
        cell = self.cell(name)
        forced = [pin for pin in cell.inputs if (name, pin) in self.forced]
        others = [pin for pin in cell.inputs if (name, pin) not in self.forced]
        if len(forced) > 3 or not others:
            return None
        table = cell.table()

        def evaluate(source):
            result = 0
            for row in range(1 << len(others)):
                cell_row = 0
                for index, pin in enumerate(cell.inputs):
                    if pin in source:
                        bit = source[pin] if isinstance(source[pin], int) else row >> others.index(source[pin]) & 1
                    else:
                        bit = row >> others.index(pin) & 1
                    cell_row |= bit << index
                if table >> cell_row & 1:
                    result |= 1 << row
            return result

        target = evaluate({pin: self.forced[(name, pin)] for pin in forced})
        for choice in itertools.product(others, repeat=len(forced)):
            source = dict(zip(forced, choice))
            if evaluate(source) == target:
                nets = {pin: self.netlist.pins[name][pin] for pin in others}
                for pin, driver in source.items():
                    nets[pin] = self.netlist.pins[name][driver]
                nets[cell.outputs[0]] = self.output_net(name)
                return nets
        return None

    def replace(self, name, cell, nets):
        old = self.cell(name)
        for pin, net in self.netlist.pins[name].items():
            self.netlist.loads[net].discard((name, pin))
        if self.netlist.driver.get(nets[cell.outputs[0]], (None,))[0] == name:
            del self.netlist.driver[nets[cell.outputs[0]]]
        self.netlist.pins[name] = {}
        for (inst, pin) in [key for key in self.forced if key[0] == name]:
            del self.forced[(inst, pin)]
        self.replaced[name] = cell.name
        for pin, net in nets.items():
            self.netlist.pins[name][pin] = net
            if pin in cell.outputs:
                self.netlist.driver[net] = (name, pin)
            else:
                self.netlist.loads[net].add((name, pin))
        if old.name != cell.name:
            self.kinds["remapped"] += 1

    def run(self):
        while self.work:
            self.simplify(self.work.pop())

    # Removes cells whose outputs reach nothing any more, back to registers
    # and ports
    def sweep(self, original_loads):
        queue = [self.netlist.driver[net][0] for net, count in original_loads.items()
                 if len(self.netlist.loads[net]) < count and net in self.netlist.driver]
        while queue:
            name = queue.pop()
            if name in self.removed:
                continue
            cell = self.cell(name)
            if cell.sequential or len(cell.outputs) != 1:
                continue
            output = self.output_net(name)
            if output is None or self.netlist.loads[output] or self.netlist.is_port_net(output):
                continue
            inputs = [self.netlist.pins[name][pin] for pin in cell.inputs if pin in self.netlist.pins[name]]
            self.remove(name, "unread")
            for net in inputs:
                driver = self.netlist.driver.get(net)
                if driver:
                    queue.append(driver[0])


# =============================================================================
# Requests
# =============================================================================

def fan_in_cone(netlist, edit, targets):
    """Combinational cells in the fan-in of the targets' data pins."""
    cone = set()
    queue = []
    for target in targets:
        for pin, net in netlist.pins[target].items():
            if pin in ("D",):
                queue.append(net)
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if not driver or not edit.combinational(driver[0]):
            continue
        cone.add(driver[0])
        for pin in edit.cell(driver[0]).inputs:
            if pin in netlist.pins[driver[0]]:
                queue.append(netlist.pins[driver[0]][pin])
    return cone


def exclusive_part(netlist, edit, cone, targets):
    """Cells of the cone whose outputs reach only the cone and the targets' data pins."""
    target_pins = {(target, "D") for target in targets}
    exclusive = set(cone)
    changed = True
    while changed:
        changed = False
        for name in list(exclusive):
            output = edit.output_net(name)
            if netlist.is_port_net(output) or any(
                    load not in exclusive and (load, pin) not in target_pins
                    for load, pin in netlist.loads[output]):
                exclusive.discard(name)
                changed = True
    return exclusive


def tie_in_cone(netlist, edit, register, value, targets):
    """The register reads as value inside the targets' fan-in and nowhere else."""
    cone = fan_in_cone(netlist, edit, targets)
    exclusive = exclusive_part(netlist, edit, cone, targets)
    output_pin = "QN" if "QN" in netlist.pins[register] else "Q"
    start = (netlist.pins[register][output_pin], value ^ (output_pin == "QN"))
    queue = [start]
    seen = set()
    reached = 0
    while queue:
        net, level = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in sorted(netlist.loads[net]):
            if load in exclusive:
                edit.force(load, pin, level)
                reached += 1
            elif load in cone:
                shared = edit.cell(load)
                table = shared.table()
                values = set()
                for row in range(1 << len(shared.inputs)):
                    if row >> shared.inputs.index(pin) & 1 == level:
                        values.add(table >> row & 1)
                if len(values) != 1:
                    raise SystemExit(f"eco_logic.py: {load} is shared with other logic and still "
                                     f"depends on {register} inside the cone")
                queue.append((edit.output_net(load), values.pop()))
    if not reached:
        raise SystemExit(f"eco_logic.py: {register} does not reach the fan-in of {' '.join(targets)}")
    return len(cone), len(exclusive)


def remove_register(netlist, edit, register, value):
    """Removes the register: its loads read value, and its scan successor takes its scan input."""
    cell = edit.cell(register)
    if not cell.sequential:
        raise SystemExit(f"eco_logic.py: {register} is not a register")
    output_pin = "QN" if "QN" in netlist.pins[register] else "Q"
    output = netlist.pins[register][output_pin]
    if netlist.is_port_net(output):
        raise SystemExit(f"eco_logic.py: {register} drives a port")
    level = value ^ (output_pin == "QN")
    scan_in = netlist.pins[register].get(SCAN_PIN)
    loads = sorted(netlist.loads[output])
    edit.remove(register, "register")

    # Buffers and inverters that lead only to scan inputs or to a scan output
    def scan_only(net):
        if netlist.is_port_net(net):
            return True
        if not netlist.loads[net]:
            return False
        for name, pin in netlist.loads[net]:
            cell = edit.cell(name)
            if cell.sequential:
                if pin != SCAN_PIN:
                    return False
            elif len(cell.inputs) != 1 or not scan_only(edit.output_net(name)):
                return False
        return True

    for load, pin in loads:
        load_cell = edit.cell(load)
        if not load_cell.sequential and len(load_cell.inputs) == 1 and scan_only(edit.output_net(load)):
            if scan_in is None:
                raise SystemExit(f"eco_logic.py: {register} has no scan input for {load}")
            netlist.connect(load, pin, scan_in)
            edit.reconnected[(load, pin)] = scan_in
            edit.bridges.append((register, load))
        elif pin == SCAN_PIN and load_cell.sequential:
            if scan_in is None:
                raise SystemExit(f"eco_logic.py: {register} has no scan input for {load}")
            netlist.connect(load, pin, scan_in)
            edit.reconnected[(load, pin)] = scan_in
            edit.bridges.append((register, load))
        else:
            edit.force(load, pin, level)


def scan_successors(netlist, edit, net):
    """Scan inputs that a net reaches straight or through buffers and inverters."""
    found = []
    for name, pin in netlist.loads[net]:
        cell = edit.cell(name)
        if cell.sequential and pin == SCAN_PIN:
            found.append(name)
        elif not cell.sequential and len(cell.inputs) == 1:
            found.extend(scan_successors(netlist, edit, edit.output_net(name)))
    return found


def trace_chain(netlist, edit, port):
    """Flops of the chain that starts at the scan input port, in order."""
    chain = []
    net = port
    while True:
        successors = scan_successors(netlist, edit, net)
        if not successors:
            return chain
        if len(successors) > 1:
            raise SystemExit(f"eco_logic.py: {net} feeds {len(successors)} scan inputs")
        flop = successors[0]
        chain.append(flop)
        pins = netlist.pins[flop]
        net = pins.get("QN") or pins.get("Q")
        if len(chain) > len(netlist.cell_of):
            raise SystemExit(f"eco_logic.py: the chain from {port} loops")


def balance_chains(netlist, edit, ports, positions):
    """Moves flops from the longest chains into the shortest, at the nearest
    link, until no chain is longer than the flops over the chains."""
    chains = [trace_chain(netlist, edit, port) for port in ports]
    limit = -(-sum(len(chain) for chain in chains) // len(chains))
    moves = 0

    def place(name):
        if name not in positions:
            raise SystemExit(f"eco_logic.py: no position for {name}")
        return positions[name]

    def distance(first, second):
        (x1, y1), (x2, y2) = place(first), place(second)
        return abs(x1 - x2) + abs(y1 - y2)

    def output(name):
        return netlist.pins[name].get("QN") or netlist.pins[name].get("Q")

    while max(len(chain) for chain in chains) > limit:
        longest = max(chains, key=len)
        shortest = min(chains, key=len)
        best = None
        for index in range(1, len(longest) - 1):
            flop, before, after = longest[index], longest[index - 1], longest[index + 1]
            if netlist.pins[flop][SCAN_PIN] != output(before) or netlist.pins[after][SCAN_PIN] != output(flop):
                continue
            saving = distance(before, flop) + distance(flop, after) - distance(before, after)
            for link in range(len(shortest) - 1):
                first, second = shortest[link], shortest[link + 1]
                if netlist.pins[second][SCAN_PIN] != output(first):
                    continue
                cost = distance(first, flop) + distance(flop, second) - distance(first, second) - saving
                if best is None or cost < best[0]:
                    best = (cost, index, link)
        if best is None:
            raise SystemExit("eco_logic.py: no flop of the longest chain can move")
        _, index, link = best
        flop = longest.pop(index)
        before, after = longest[index - 1], longest[index]
        first, second = shortest[link], shortest[link + 1]
        for name, pin, net in ((after, SCAN_PIN, output(before)), (flop, SCAN_PIN, output(first)),
                               (second, SCAN_PIN, output(flop))):
            netlist.connect(name, pin, net)
            edit.reconnected[(name, pin)] = net
        shortest.insert(link + 1, flop)
        moves += 1
    return moves, limit, [len(chain) for chain in chains]


# =============================================================================
# Output
# =============================================================================

def tcl_word(text):
    return "{" + text + "}"


def write_edits(path, netlist, edit):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/eco_logic.py from the start database's netlist\n")
        for (name, pin), net in edit.reconnected.items():
            if name not in edit.removed and name not in edit.replaced:
                handle.write(f"eco_connect {tcl_word(name)} {pin} {tcl_word(net)}\n")
        for name, cell in edit.replaced.items():
            if name in edit.removed:
                continue
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in netlist.pins[name].items())
            handle.write(f"eco_replace {tcl_word(name)} {cell} {{{pins}}}\n")
        for (name, pin), value in edit.ties.items():
            if name not in edit.removed:
                handle.write(f"eco_tie {tcl_word(name)} {pin} {value}\n")
        for name in edit.removed:
            handle.write(f"eco_remove {tcl_word(name)}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--requests", required=True)
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--positions", help="name, x and y of each register, for balance_chains")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    netlist = Netlist(args.netlist, library)
    edit = Edit(netlist, args.dont_use)
    original_loads = {net: len(loads) for net, loads in netlist.loads.items()}
    lines = []

    with open(args.requests) as handle:
        requests = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    if not requests:
        raise SystemExit(f"eco_logic.py: {args.requests} holds no request")
    for words in requests:
        if words[0] == "balance_chains":
            if not args.positions:
                raise SystemExit("eco_logic.py: balance_chains needs --positions")
            positions = {}
            with open(args.positions) as handle:
                for line in handle:
                    name, x, y = line.split()
                    positions[name] = (float(x), float(y))
            moves, limit, lengths = balance_chains(netlist, edit, words[1:], positions)
            lines.append(f"scan: {moves} flops moved between chains {' '.join(words[1:])}, "
                         f"at most {limit} flops a chain ({min(lengths)} to {max(lengths)})")
            continue
        kind, group, register, value = words[:4]
        edit.group = group
        if register not in netlist.cell_of:
            raise SystemExit(f"eco_logic.py: no register {register} in {args.netlist}")
        if kind == "remove_register":
            remove_register(netlist, edit, register, int(value))
            lines.append(f"{group}: {register} removed, its loads read {value}")
        elif kind == "tie_register":
            targets = words[4:]
            missing = [target for target in targets if target not in netlist.cell_of]
            if not targets or missing:
                raise SystemExit(f"eco_logic.py: targets missing for {register}: {' '.join(missing)}")
            cone, exclusive = tie_in_cone(netlist, edit, register, int(value), targets)
            lines.append(f"{group}: {register} reads {value} in the fan-in of {len(targets)} registers "
                         f"({cone} cells, {exclusive} of them read by nothing else)")
        else:
            raise SystemExit(f"eco_logic.py: unknown request {kind}")
        edit.run()
    edit.group = "unread"
    edit.sweep(original_loads)

    with open(args.report, "w") as handle:
        for line in lines:
            handle.write(line + "\n")
        handle.write(f"cells removed          {len(edit.removed)}\n")
        for group, count in sorted(edit.groups.items()):
            handle.write(f"  by {group:<18} {count}\n")
        for kind, count in sorted(edit.kinds.items()):
            handle.write(f"  {kind:<21} {count}\n")
        remapped = sum(1 for name, cell in edit.replaced.items()
                       if name not in edit.removed and cell != netlist.cell_of[name])
        handle.write(f"cells remapped         {remapped}\n")
        handle.write(f"pins tied              {len([key for key in edit.ties if key[0] not in edit.removed])}\n")
        handle.write(f"scan bridges           {len(edit.bridges)}\n")
    write_edits(args.edits, netlist, edit)
    with open(args.report) as handle:
        sys.stdout.write(handle.read())


if __name__ == "__main__":
    main()
