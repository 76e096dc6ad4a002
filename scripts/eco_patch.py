#!/usr/bin/env python3
# =============================================================================
# eco_patch.py : gate-level patch of changed registers' next-state logic
# =============================================================================
"""Work out a functional ECO of a routed netlist as a patch list.

With --substitute, the changed registers' cones read one register anew: the
gates of each cone that read it are copied, the copies read the output of a
small patch netlist in its place, and each register's D pin moves to its
copied cone. Without it, the changed registers' cones are taken whole from
the netlist of the changed RTL and matched from the registers, ports and
macro outputs up against the routed netlist, by structure and by function,
and the gates left over are written as new cells. Either way the gates of the
old cones that then drive nothing are listed for removal. The patched layout
must be proved equal to the RTL afterwards.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from itertools import product


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced Liberty group")


CELL_RE = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
PIN_RE = re.compile(r'\b(pin|bus)\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)\s*\{')
DIRECTION_RE = re.compile(r'\bdirection\s*:\s*"?(\w+)"?\s*;')
FUNCTION_RE = re.compile(r'\bfunction\s*:\s*"([^"]*)"\s*;')
FF_RE = re.compile(r'\b(ff|latch|clock_gating_integrated_cell)\b')


def fastest_name(cell):
    return re.sub(r"_ASAP7_75t_(R|L)$", "_ASAP7_75t_SL", cell)


def read_liberty(paths, wanted, missing_ok=False):
    """Pins of each wanted cell: direction and function, and whether it holds state."""
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in CELL_RE.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = block_end(text, match.end() - 1)
            body = text[match.end():end]
            starts = [(pin.start(), pin.group(2)) for pin in PIN_RE.finditer(body)]
            pins = {}
            for number, (offset, pin) in enumerate(starts):
                stop = starts[number + 1][0] if number + 1 < len(starts) else len(body)
                segment = body[offset:stop]
                direction = DIRECTION_RE.search(segment)
                function = FUNCTION_RE.search(segment)
                pins[pin] = (direction.group(1) if direction else "internal",
                             function.group(1) if function else None)
            cells[name] = {"pins": pins, "state": bool(FF_RE.search(body))}
    missing = sorted(wanted - set(cells))
    if missing and not missing_ok:
        raise SystemExit("eco_patch: no Liberty view of " + ", ".join(missing))
    return cells


TOKEN_RE = re.compile(r"\s*(!|\*|\+|\^|\(|\)|'|[A-Za-z_][A-Za-z0-9_]*|[01])")


def compile_function(text):
    """A Liberty function as a Python expression over integer bit vectors."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN_RE.match(text, position)
        if not match:
            raise ValueError("unread function '%s'" % text)
        tokens.append(match.group(1))
        position = match.end()

    def parse_or(index):
        left, index = parse_xor(index)
        while index < len(tokens) and tokens[index] == "+":
            right, index = parse_xor(index + 1)
            left = "(%s | %s)" % (left, right)
        return left, index

    def parse_xor(index):
        left, index = parse_and(index)
        while index < len(tokens) and tokens[index] == "^":
            right, index = parse_and(index + 1)
            left = "(%s ^ %s)" % (left, right)
        return left, index

    def parse_and(index):
        left, index = parse_unary(index)
        while index < len(tokens) and (tokens[index] == "*" or tokens[index] in ("!", "(")
                                       or re.match(r"[A-Za-z_01]", tokens[index])):
            if tokens[index] == "*":
                index += 1
            right, index = parse_unary(index)
            left = "(%s & %s)" % (left, right)
        return left, index

    def parse_unary(index):
        if tokens[index] == "!":
            operand, index = parse_unary(index + 1)
            return "(M ^ %s)" % operand, index
        if tokens[index] == "(":
            inner, index = parse_or(index + 1)
            if tokens[index] != ")":
                raise ValueError("unbalanced function '%s'" % text)
            index += 1
        elif tokens[index] == "0":
            inner, index = "0", index + 1
        elif tokens[index] == "1":
            inner, index = "M", index + 1
        else:
            inner, index = "v['%s']" % tokens[index], index + 1
        while index < len(tokens) and tokens[index] == "'":
            inner = "(M ^ %s)" % inner
            index += 1
        return inner, index

    expression, index = parse_or(0)
    if index != len(tokens):
        raise ValueError("unread function '%s'" % text)
    return eval("lambda v, M: " + expression)


# -----------------------------------------------------------------------------
# Verilog netlists
# -----------------------------------------------------------------------------

CONSTANT_RE = re.compile(r"^(\d+)'([bhd])([0-9a-fA-F_xz]+)$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def split_expression(text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        parts = []
        for item in split_top(text[1:-1]):
            parts.extend(split_expression(item))
        return parts
    constant = CONSTANT_RE.match(text)
    if constant:
        width = int(constant.group(1))
        base = {"b": 2, "h": 16, "d": 10}[constant.group(2)]
        value = int(constant.group(3).replace("_", ""), base)
        return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
    return [net_name(text)]


def split_top(text):
    parts, depth, current, index = [], 0, [], 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char in "{(":
            depth += 1
        elif char in "})":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def read_connections(text):
    pins = {}
    index = 0
    while True:
        start = text.find(".", index)
        if start < 0:
            break
        open_paren = text.find("(", start)
        pin = text[start + 1:open_paren].strip()
        depth, cursor = 1, open_paren + 1
        while depth:
            char = text[cursor]
            if char == "\\":
                while not text[cursor].isspace():
                    cursor += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            cursor += 1
        pins[pin] = split_expression(text[open_paren + 1:cursor - 1])
        index = cursor
    return pins


DECLARATION_RE = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
INSTANCE_RE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.inputs = set()
        self.aliases = {}
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION_RE.match(statement)
            if declaration:
                if declaration.group(1) == "input":
                    for name in declaration.group(5).split(","):
                        name = net_name(name)
                        if declaration.group(2):
                            high, low = int(declaration.group(3)), int(declaration.group(4))
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.inputs.add("%s[%d]" % (name, bit))
                        else:
                            self.inputs.add(name)
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[net_name(left)] = split_expression(right)[0]
                continue
            instance = INSTANCE_RE.match(statement)
            if not instance:
                raise SystemExit("eco_patch: unread statement in %s: %s" % (path, statement[:80]))
            self.instances[net_name(instance.group(2))] = (instance.group(1),
                                                            read_connections(instance.group(3)))

    def index(self, library):
        """Drivers and loads of every net bit."""
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            view = library.get(cell)
            for pin, bits in pins.items():
                direction = view["pins"].get(pin, ("input", None))[0] if view else "input"
                if view and pin not in view["pins"]:
                    direction = bus_direction(view, pin)
                for offset, bit in enumerate(bits):
                    key = (name, pin, len(bits) - 1 - offset)
                    if direction == "output":
                        self.drivers[bit] = key
                    else:
                        self.loads[bit].append(key)


def bus_direction(view, pin):
    for name, (direction, _) in view["pins"].items():
        if name.split("[")[0] == pin:
            return direction
    return "input"


# -----------------------------------------------------------------------------
# Matching
# -----------------------------------------------------------------------------

def single_input(view, pin):
    """'buffer' or 'inverter' where the output follows one input, else None."""
    function = view["pins"][pin][1]
    inputs = [name for name, (direction, _) in view["pins"].items() if direction == "input"]
    if function is None or len(inputs) != 1:
        return None
    text = function.replace(" ", "")
    if text in (inputs[0], "(%s)" % inputs[0]):
        return "buffer"
    if text in ("!" + inputs[0], "(!%s)" % inputs[0], "!(%s)" % inputs[0], inputs[0] + "'"):
        return "inverter"
    return None


class Cells:
    """Functions of the combinational outputs, as truth tables."""

    def __init__(self, library):
        self.library = library
        self.compiled = {}

    def inputs(self, cell):
        return sorted(name for name, (direction, _) in self.library[cell]["pins"].items()
                      if direction == "input")

    def table(self, cell, pin, inputs, order):
        """Truth table of an output over the nets in order; inputs gives each pin's net and inversion."""
        key = (cell, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.library[cell]["pins"][pin][1])
        width = 1 << len(order)
        mask = (1 << width) - 1
        variables = {}
        for position, net in enumerate(order):
            bits = 0
            for row in range(width):
                if (row >> position) & 1:
                    bits |= 1 << row
            variables[net] = bits
        values = {name: variables[net] ^ (mask if inverted else 0) for name, (net, inverted) in inputs.items()}
        return self.compiled[key](values, mask)


def start_key(netlist, library, net):
    """What both netlists call a cone's start: a constant, port, register or macro pin."""
    net = netlist.aliases.get(net, net)
    if net in ("1'b0", "1'b1"):
        return ("constant", net)
    if net in netlist.inputs:
        return ("port", net)
    if net not in netlist.drivers:
        return ("undriven", net)
    instance, pin, bit = netlist.drivers[net]
    cell, _ = netlist.instances[instance]
    view = library.get(cell)
    function = view["pins"].get(pin, (None, None))[1] if view is not None else None
    if view is not None and not view["state"] and function is not None:
        return None
    if view is not None and view["state"] and function is not None:
        return ("register", instance, function.replace(" ", "") in ("IQN", "!IQ", "!(IQ)"))
    return ("pin", instance, pin, bit)


class Cones:
    """Support and exact truth table of a net over the cone starts that both netlists share."""

    def __init__(self, netlist, library, cells, limit):
        self.netlist = netlist
        self.library = library
        self.cells = cells
        self.limit = limit
        self.supports = {}

    def start(self, net):
        key = start_key(self.netlist, self.library, net)
        if key is None:
            return None
        if key[0] == "register":
            return (("register", key[1]), key[2])
        return (key, False)

    def support(self, net):
        net = self.netlist.aliases.get(net, net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            start = self.start(current)
            if start is not None:
                variable, _ = start
                self.supports[current] = frozenset() if variable[0] in ("constant", "undriven") else frozenset([variable])
                stack.pop()
                continue
            instance, _, _ = self.netlist.drivers[current]
            cell, pins = self.netlist.instances[instance]
            sources = [self.netlist.aliases.get(pins[p][0], pins[p][0]) for p in self.cells.inputs(cell)]
            pending = [source for source in sources if source not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            union = frozenset()
            for source in sources:
                union |= self.supports[source]
                if len(union) > self.limit:
                    break
            self.supports[current] = union
            stack.pop()
        return self.supports[net]

    def table(self, net):
        """The net's truth table over its support in sorted order, or None past the limit."""
        support = self.support(net)
        if len(support) > self.limit or not support:
            return None
        order = sorted(support)
        width = 1 << len(order)
        mask = (1 << width) - 1
        patterns = {}
        for position, variable in enumerate(order):
            block = (1 << (1 << position)) - 1
            bits = 0
            for start in range(1 << position, width, 2 << position):
                bits |= block << start
            patterns[variable] = bits
        values = {}
        stack = [self.netlist.aliases.get(net, net)]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            start = self.start(current)
            if start is not None:
                variable, inverted = start
                if variable[0] == "constant":
                    value = mask if variable[1] == "1'b1" else 0
                elif variable[0] == "undriven":
                    value = 0
                else:
                    value = patterns[variable] ^ (mask if inverted else 0)
                values[current] = value
                stack.pop()
                continue
            instance, pin, _ = self.netlist.drivers[current]
            cell, pins = self.netlist.instances[instance]
            names = self.cells.inputs(cell)
            sources = [self.netlist.aliases.get(pins[p][0], pins[p][0]) for p in names]
            pending = [source for source in sources if source not in values]
            if pending:
                stack.extend(pending)
                continue
            key = (cell, pin)
            if key not in self.cells.compiled:
                self.cells.compiled[key] = compile_function(self.library[cell]["pins"][pin][1])
            values[current] = self.cells.compiled[key](dict(zip(names, (values[s] for s in sources))), mask)
            stack.pop()
        return (support, values[self.netlist.aliases.get(net, net)])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--changed", required=True, help="netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--register", action="append", required=True,
                        help="register whose next-state logic changed")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patch list")
    parser.add_argument("--max-cells", type=int, default=400)
    parser.add_argument("--cut", type=int, default=32, help="largest cut of a gate matched near the layout's gates")
    parser.add_argument("--substitute", help="register whose value the changed registers' cones read anew")
    parser.add_argument("--patch-netlist", help="netlist of the logic that gives that register's value anew")
    parser.add_argument("--patch-ports", help="table of the patch logic's inputs and the layout's nets")
    parser.add_argument("--support", type=int, default=16,
                        help="largest support of a net matched by its truth table")
    arguments = parser.parse_args()

    changed = Netlist(arguments.changed)
    routed = Netlist(arguments.routed)
    wanted = {cell for netlist in (changed, routed) for cell, _ in netlist.instances.values()}
    wanted |= {fastest_name(cell) for cell in wanted} | {"INVx1_ASAP7_75t_SL"}
    library = read_liberty(arguments.lib, wanted, missing_ok=True)
    cells = Cells(library)
    changed.index(library)
    routed.index(library)

    # Each routed net as a root net ahead of buffers and inverters, and its polarity
    traced = {}

    def trace(net):
        net = routed.aliases.get(net, net)
        chain = []
        inverted = False
        while net not in traced and net in routed.drivers and len(chain) < 64:
            instance, pin, _ = routed.drivers[net]
            cell, pins = routed.instances[instance]
            view = library.get(cell)
            kind = single_input(view, pin) if view is not None and not view["state"] else None
            if kind is None:
                break
            chain.append((net, inverted))
            inverted ^= kind == "inverter"
            source = [name for name, (direction, _) in view["pins"].items() if direction == "input"][0]
            net = routed.aliases.get(pins[source][0], pins[source][0])
        base, flip, depth = traced.get(net, (net, False, 0))
        for position, (link, link_inverted) in enumerate(chain):
            traced[link] = (base, flip ^ inverted ^ link_inverted, depth + len(chain) - position)
        traced.setdefault(net, (base, flip, depth))
        return traced[routed.aliases.get(chain[0][0], chain[0][0]) if chain else net][:2]

    # Nets that carry a root in each polarity, nearest to the root first
    carriers = {}
    for net in list(routed.drivers) + sorted(routed.inputs):
        root, inverted = trace(net)
        depth = traced.get(net, (root, inverted, 0))[2]
        if (root, inverted) not in carriers or depth < carriers[(root, inverted)][1]:
            carriers[(root, inverted)] = (net, depth)

    starts = {}
    for net in list(routed.drivers) + sorted(routed.inputs):
        key = start_key(routed, library, net)
        if key is not None and key[0] in ("port", "register", "pin"):
            starts.setdefault(key, net)

    gates = defaultdict(list)
    for name, (cell, pins) in routed.instances.items():
        view = library.get(cell)
        if view is None or view["state"]:
            continue
        order = [pin for pin in cells.inputs(cell) if pin in pins]
        if order and not any(single_input(view, out) for out, (direction, _) in view["pins"].items()
                             if direction == "output" and view["pins"][out][1] is not None):
            gates[frozenset(trace(pins[pin][0])[0] for pin in order)].append(name)

    def routed_match(cell, pin, inputs):
        """A routed gate output equal to cell/pin, or to its complement, over the inputs given."""
        roots = frozenset(net for net, _ in inputs.values())
        order = sorted(roots)
        wanted_table = cells.table(cell, pin, inputs, order)
        mask = (1 << (1 << len(order))) - 1
        for candidate in gates.get(roots, []):
            candidate_cell, candidate_pins = routed.instances[candidate]
            names = cells.inputs(candidate_cell)
            if any(name not in candidate_pins for name in names):
                continue
            candidate_inputs = {name: trace(candidate_pins[name][0]) for name in names}
            if {net for net, _ in candidate_inputs.values()} != roots:
                continue
            for out, (direction, function) in library[candidate_cell]["pins"].items():
                if direction != "output" or function is None or out not in candidate_pins:
                    continue
                table = cells.table(candidate_cell, out, candidate_inputs, order)
                if table == wanted_table or table == wanted_table ^ mask:
                    root, inverted = trace(candidate_pins[out][0])
                    return ("net", root, inverted ^ (table != wanted_table))
        return None

    # Nets of the old cones by their exact function, where the support is small
    routed_cones = Cones(routed, library, cells, arguments.support)
    changed_cones = Cones(changed, library, cells, arguments.support)
    functions = {}
    seen = set()
    queue = [routed.instances[register][1]["D"][0] for register in arguments.register
             if register in routed.instances]
    while queue:
        net = queue.pop()
        net = routed.aliases.get(net, net)
        if net in seen:
            continue
        seen.add(net)
        if routed_cones.start(net) is not None:
            continue
        result = routed_cones.table(net)
        if result is not None:
            support, table = result
            root, inverted = trace(net)
            mask = (1 << (1 << len(support))) - 1
            functions.setdefault((support, table), ("net", root, inverted))
            functions.setdefault((support, table ^ mask), ("net", root, not inverted))
        instance = routed.drivers[net][0]
        cell, pins = routed.instances[instance]
        queue.extend(pins[p][0] for p in cells.inputs(cell) if p in pins)

    # The changed cones, matched from their starts up. A value is a routed root
    # with its polarity, or the output net of a new cell.
    mapped = {}
    new_cells = []
    serial = iter(range(1, 1 << 30))
    created = {}
    ties = {}

    def start_value(key):
        if key[0] == "constant":
            if key[1] not in ties:
                name = "eco_tie%d" % next(serial)
                cell, pin = ("TIEHIx1_ASAP7_75t_R", "H") if key[1] == "1'b1" else ("TIELOx1_ASAP7_75t_R", "L")
                ties[key[1]] = name + "_" + pin
                new_cells.append((name, cell, key[1], {}, {pin: ties[key[1]]}))
            return ("new", ties[key[1]])
        if key[0] == "register":
            for polarity in (key[2], not key[2]):
                other = (key[0], key[1], polarity)
                if other in starts:
                    root, inverted = trace(starts[other])
                    return ("net", root, inverted ^ (polarity != key[2]))
        elif key in starts:
            return ("net",) + trace(starts[key])
        raise SystemExit("eco_patch: %s is not in the routed netlist" % (key,))

    def map_net(net):
        stack = [changed.aliases.get(net, net)]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            key = start_key(changed, library, current)
            if key is not None:
                if key[0] == "undriven":
                    raise SystemExit("eco_patch: net %s is driven by nothing" % current)
                mapped[current] = start_value(key)
                stack.pop()
                continue
            instance, pin, _ = changed.drivers[current]
            cell, pins = changed.instances[instance]
            sources = [changed.aliases.get(pins[p][0], pins[p][0]) for p in cells.inputs(cell)]
            pending = [source for source in sources if source not in mapped]
            if pending:
                stack.extend(pending)
                continue
            inputs = dict(zip(cells.inputs(cell), (mapped[source] for source in sources)))
            kind = single_input(library[cell], pin)
            value = next(iter(inputs.values())) if kind else None
            if kind == "buffer" or (kind == "inverter" and value[0] == "net"):
                mapped[current] = value if kind == "buffer" else ("net", value[1], not value[2])
                stack.pop()
                continue
            if kind is None and all(value[0] == "net" for value in inputs.values()):
                match = routed_match(cell, pin, {p: (value[1], value[2]) for p, value in inputs.items()})
                if match is not None:
                    mapped[current] = match
                    stack.pop()
                    continue
            result = changed_cones.table(current)
            if result is not None and result in functions:
                mapped[current] = functions[result]
                stack.pop()
                continue
            match = cut_match(current)
            if match is not None:
                mapped[current] = match
                stack.pop()
                continue
            if instance not in created:
                name = "eco_%d" % next(serial)
                outputs = {p: "%s_%s" % (name, p) for p, (direction, _) in library[cell]["pins"].items()
                           if direction == "output" and p in pins}
                created[instance] = outputs
                new_cells.append((name, cell, instance, inputs, outputs))
            mapped[current] = ("new", created[instance][pin])
            stack.pop()
        return mapped[changed.aliases.get(net, net)]

    # A gate left over is looked for among the routed gates near the nets that
    # its inputs already map to: its function over the nearest mapped nets (the
    # cut) is compared with that of each routed net a few gates past them.
    outputs_of = {}
    for name, (cell, pins) in routed.instances.items():
        view = library.get(cell)
        if view is not None and not view["state"]:
            outputs_of[name] = [pins[p][0] for p, (direction, function) in view["pins"].items()
                                if direction == "output" and function is not None and p in pins]

    def changed_cut(net):
        cut, inside, stack = set(), [], [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            value = mapped.get(current)
            if value is not None and value[0] == "net":
                cut.add(value[1])
                continue
            if current in ("1'b0", "1'b1"):
                continue
            if current not in changed.drivers or start_key(changed, library, current) is not None:
                return None
            instance, _, _ = changed.drivers[current]
            cell, pins = changed.instances[instance]
            inside.append(current)
            if len(inside) > 120 or len(cut) > arguments.cut:
                return None
            stack.extend(changed.aliases.get(pins[p][0], pins[p][0]) for p in cells.inputs(cell))
        return cut if 0 < len(cut) <= arguments.cut else None

    def patterns_for(order):
        width = 1 << len(order)
        mask = (1 << width) - 1
        variables = {}
        for position, root in enumerate(order):
            block = (1 << (1 << position)) - 1
            bits = 0
            for start in range(1 << position, width, 2 << position):
                bits |= block << start
            variables[root] = bits
        return variables, mask

    def evaluate(netlist, net, value_of, mask):
        values = {}
        stack = [net]
        steps = 0
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            known = value_of(current)
            if known is not None:
                values[current] = known
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                values[current] = mask if current == "1'b1" else 0
                stack.pop()
                continue
            if current not in netlist.drivers:
                return None
            instance, pin, _ = netlist.drivers[current]
            cell, pins = netlist.instances[instance]
            view = library.get(cell)
            if view is None or view["state"] or view["pins"].get(pin, (None, None))[1] is None:
                return None
            steps += 1
            if steps > 150:
                return None
            names = cells.inputs(cell)
            sources = [netlist.aliases.get(pins[p][0], pins[p][0]) for p in names]
            pending = [source for source in sources if source not in values]
            if pending:
                stack.extend(pending)
                continue
            key = (cell, pin)
            if key not in cells.compiled:
                cells.compiled[key] = compile_function(library[cell]["pins"][pin][1])
            values[current] = cells.compiled[key](dict(zip(names, (values[x] for x in sources))), mask)
            stack.pop()
        return values[net]

    fanouts = {}

    def fanout(root):
        if root not in fanouts:
            count, stack, seen = 0, [root], set()
            while stack and count < 100000:
                current = stack.pop()
                for instance, _, _ in routed.loads.get(current, []):
                    count += 1
                    cell = routed.instances[instance][0]
                    for out in outputs_of.get(instance, []):
                        if out not in seen and single_input(library[cell], routed.drivers[out][1]):
                            seen.add(out)
                            stack.append(out)
            fanouts[root] = count
        return fanouts[root]

    def cut_match(net):
        cut = changed_cut(net)
        if cut is None:
            return None
        order = sorted(cut)
        if len(order) <= arguments.support:
            variables, mask = patterns_for(order)
        else:
            # Past the exact limit the cut takes random patterns; a wrong match
            # would still fail the equivalence proof of the patched layout.
            draw = random.Random(len(order) * 7919 + sum(map(ord, net)))
            mask = (1 << (1 << arguments.support)) - 1
            variables = {root: draw.getrandbits(1 << arguments.support) for root in order}

        def changed_value(current):
            value = mapped.get(current)
            if value is not None and value[0] == "net":
                return variables[value[1]] ^ (mask if value[2] else 0)
            return None

        wanted_table = evaluate(changed, net, changed_value, mask)
        if wanted_table is None or wanted_table in (0, mask):
            return None

        def routed_value(current):
            root, inverted = trace(current)
            if root in variables:
                return variables[root] ^ (mask if inverted else 0)
            return None

        # Routed gates up to five levels past the cut member with the fewest
        # readers; buffers and inverters count no level
        start = min(order, key=lambda root: fanout(root))
        frontier = {start}
        candidates = []
        visited = {start}
        for _ in range(5):
            following = set()
            while frontier:
                current = frontier.pop()
                for instance, _, _ in routed.loads.get(current, []):
                    cell = routed.instances[instance][0]
                    for out in outputs_of.get(instance, []):
                        if out in visited:
                            continue
                        visited.add(out)
                        candidates.append(out)
                        pin = routed.drivers[out][1]
                        if single_input(library[cell], pin):
                            frontier.add(out)
                        else:
                            following.add(out)
            frontier = following
            if len(candidates) > 6000:
                break
        for candidate in candidates:
            table = evaluate(routed, candidate, routed_value, mask)
            if table == wanted_table or table == wanted_table ^ mask:
                root, inverted = trace(candidate)
                return ("net", root, inverted ^ (table != wanted_table))
        return None

    # A routed root in the polarity asked for, with an inverter where no net has it
    inverters = {}

    def net_for(value):
        if value[0] in ("new", "exact"):
            return value[1]
        root, inverted = value[1], value[2]
        if (root, inverted) in carriers:
            return carriers[(root, inverted)][0]
        if root not in inverters:
            name = "eco_inv%d" % next(serial)
            inverters[root] = name + "_Y"
            new_cells.append((name, "INVx1_ASAP7_75t_R", root, {"A": ("net", root, False)}, {"Y": name + "_Y"}))
        return inverters[root]

    # Either each changed register's D pin gets its new cone, or the registers'
    # cones read a register anew through patch logic
    rewires = []
    if arguments.substitute:
        rewires = substitute(arguments, routed, library, cells, trace, starts, new_cells, serial)
    for register in [] if arguments.substitute else arguments.register:
        if register not in changed.instances or register not in routed.instances:
            raise SystemExit("eco_patch: register %s is missing from a netlist" % register)
        changed_d = changed.instances[register][1]["D"][0]
        routed_d = routed.instances[register][1]["D"][0]
        target = map_net(changed_d)
        if target == ("net",) + trace(routed_d):
            raise SystemExit("eco_patch: the next state of %s did not change" % register)
        rewires.append((register, routed_d, target))

    connections = []
    rewired = [(register, old_net, net_for(target)) for register, old_net, target in rewires]
    done = 0
    while done < len(new_cells):
        name, cell, source, inputs, outputs = new_cells[done]
        for pin, value in sorted(inputs.items()):
            connections.append((name, pin, net_for(value)))
        for pin, net in sorted(outputs.items()):
            connections.append((name, pin, net))
        done += 1
    if len(new_cells) > arguments.max_cells:
        raise SystemExit("eco_patch: %d new cells, over the bound of %d" % (len(new_cells), arguments.max_cells))

    # Gates of the old cones that drive nothing once the D pins move
    kept = {net for _, _, net in connections} | {net for _, _, net in rewired}
    outputs_of_ports = set(routed.aliases.values())
    loads = {net: len(users) for net, users in routed.loads.items()}
    for register, old_net, _ in rewired:
        loads[old_net] -= 1
    removed = []
    queue = [old_net for _, old_net, _ in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net in kept or net in outputs_of_ports or net not in routed.drivers:
            continue
        instance = routed.drivers[net][0]
        cell, pins = routed.instances[instance]
        view = library.get(cell)
        if view is None or view["state"] or instance in removed:
            continue
        driven = [pins[p][0] for p, (direction, _) in view["pins"].items() if direction == "output" and p in pins]
        if any(loads.get(out, 0) > 0 or out in kept or out in outputs_of_ports for out in driven):
            continue
        removed.append(instance)
        for p in cells.inputs(cell):
            if p in pins:
                loads[pins[p][0]] -= 1
                queue.append(pins[p][0])

    # New gates take the fastest threshold voltage of their footprint, since
    # the patch lies on the changed registers' paths
    with open(arguments.out, "w") as out:
        out.write("# generated by scripts/eco_patch.py\n")
        for name, cell, _, _, _ in new_cells:
            fast = fastest_name(cell)
            out.write("cell %s %s\n" % (name, fast if fast in library and not cell.startswith("TIE") else cell))
        for name, pin, net in connections:
            out.write("connect %s %s %s\n" % (name, pin, net))
        for register, _, net in rewired:
            out.write("rewire %s D %s\n" % (register, net))
        for instance in removed:
            out.write("remove %s\n" % instance)

    print("eco_patch: %d registers, %d new cells, %d cells removed" % (len(rewired), len(new_cells), len(removed)))
    for name, cell, source, _, _ in new_cells:
        print("eco_patch: add    %-10s %-24s for %s" % (name, cell, source))
    for instance in removed:
        print("eco_patch: remove %-10s %s" % (instance, routed.instances[instance][0]))


def substitute(arguments, routed, library, cells, trace, starts, new_cells, serial):
    """Copy the gates of each register's cone that read the substituted register,
    and let the copies read the patch logic's output in its place."""
    variable = arguments.substitute
    if variable not in routed.instances:
        raise SystemExit("eco_patch: no register %s in the routed netlist" % variable)

    # Patch logic, its inputs taken from the table
    patch = Netlist(arguments.patch_netlist)
    missing = {cell for cell, _ in patch.instances.values()} - set(library)
    if missing:
        library.update(read_liberty(arguments.lib, missing))
    patch.index(library)
    inputs = {}
    with open(arguments.patch_ports) as table:
        for line in table:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 3:
                raise SystemExit("eco_patch: unread port line '%s'" % line.strip())
            port, instance, pin = fields
            if instance not in routed.instances:
                raise SystemExit("eco_patch: no cell %s in the routed netlist" % instance)
            if pin == "Q":
                value = None
                for inverted in (False, True):
                    key = ("register", instance, inverted)
                    if key in starts:
                        root, flip = trace(starts[key])
                        value = ("net", root, flip ^ inverted)
                if value is None:
                    raise SystemExit("eco_patch: %s drives no net" % instance)
            else:
                value = ("exact", routed.instances[instance][1][pin][0])
            inputs[port] = value
    unread = sorted(set(patch.inputs) - set(inputs))
    if unread:
        raise SystemExit("eco_patch: no layout net for the patch inputs " + ", ".join(unread))

    values = dict(inputs)
    order = []
    for name, (cell, pins) in sorted(patch.instances.items()):
        copy = "eco_%d" % next(serial)
        outputs = {p: "%s_%s" % (copy, p) for p, (direction, _) in library[cell]["pins"].items()
                   if direction == "output" and p in pins}
        for p, net in outputs.items():
            values[pins[p][0]] = ("new", net)
        order.append((copy, cell, name, pins, outputs))
    for copy, cell, name, pins, outputs in order:
        connected = {}
        for p in cells.inputs(cell):
            net = patch.aliases.get(pins[p][0], pins[p][0])
            if net in ("1'b0", "1'b1"):
                raise SystemExit("eco_patch: the patch logic has a constant input at %s/%s" % (name, p))
            if net not in values:
                raise SystemExit("eco_patch: patch net %s is driven by nothing" % net)
            connected[p] = values[net]
        new_cells.append((copy, cell, name, connected, outputs))
    # The patch logic's one output is the net that no gate of it reads
    driven = [net for net in patch.drivers if not patch.loads.get(net)]
    if len(driven) != 1:
        raise SystemExit("eco_patch: the patch logic must have one output")
    output_net = driven[0]
    after = values[output_net]

    # The substituted register's outputs, by polarity
    own = {}
    for net, (instance, pin, _) in routed.drivers.items():
        if instance == variable:
            function = library[routed.instances[instance][0]]["pins"][pin][1] or ""
            own[net] = function.replace(" ", "") in ("IQN", "!IQ", "!(IQ)")
    inverted_after = []

    def after_for(inverted):
        if not inverted:
            return after
        if not inverted_after:
            name = "eco_inv%d" % next(serial)
            new_cells.append((name, "INVx1_ASAP7_75t_R", variable, {"A": after}, {"Y": name + "_Y"}))
            inverted_after.append(("new", name + "_Y"))
        return inverted_after[0]

    # Gates of the cone that read the register, through any depth
    reads = {}

    def reads_variable(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reads:
                stack.pop()
                continue
            if current in own:
                reads[current] = True
                stack.pop()
                continue
            driver = routed.drivers.get(current)
            view = library.get(routed.instances[driver[0]][0]) if driver else None
            if driver is None or view is None or view["state"]:
                reads[current] = False
                stack.pop()
                continue
            pins = routed.instances[driver[0]][1]
            sources = [routed.aliases.get(pins[p][0], pins[p][0]) for p in cells.inputs(routed.instances[driver[0]][0]) if p in pins]
            pending = [source for source in sources if source not in reads]
            if pending:
                stack.extend(pending)
                continue
            reads[current] = any(reads[source] for source in sources)
            stack.pop()
        return reads[net]

    copies = {}

    def copy_of(net):
        """The copy of a net that reads the register."""
        if net in own:
            return after_for(own[net])
        instance, pin, _ = routed.drivers[net]
        if instance not in copies:
            cell, pins = routed.instances[instance]
            name = "eco_%d" % next(serial)
            outputs = {p: "%s_%s" % (name, p) for p, (direction, _) in library[cell]["pins"].items()
                       if direction == "output" and p in pins}
            copies[instance] = (name, outputs)
            connected = {}
            for p in cells.inputs(cell):
                source = routed.aliases.get(pins[p][0], pins[p][0])
                connected[p] = copy_of(source) if reads_variable(source) else ("exact", pins[p][0])
            new_cells.append((name, cell, instance, connected, outputs))
        return ("new", copies[instance][1][pin])

    rewires = []
    for register in arguments.register:
        if register not in routed.instances:
            raise SystemExit("eco_patch: register %s is missing from the routed netlist" % register)
        routed_d = routed.instances[register][1]["D"][0]
        if not reads_variable(routed.aliases.get(routed_d, routed_d)):
            raise SystemExit("eco_patch: the next state of %s does not read %s" % (register, variable))
        rewires.append((register, routed_d, copy_of(routed.aliases.get(routed_d, routed_d))))
    print("eco_patch: %d gates of the cones read %s and are copied" % (len(copies), variable))
    return rewires


if __name__ == "__main__":
    main()
