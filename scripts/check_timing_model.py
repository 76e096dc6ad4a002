#!/usr/bin/env python3
# =============================================================================
# check_timing_model.py : Liberty model against flat port timing
# =============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

TIME_TOLERANCE_PS = 2.0
CAPACITANCE_TOLERANCE = 0.01
SHOWN_MISSES = 20

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"((?:[^"\\]|\\.)*)"|([{}():;,])|([^\s{}():;,"]+)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    @property
    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


# -----------------------------------------------------------------------------
# Liberty reading
# -----------------------------------------------------------------------------

def tokens(text):
    for match in TOKEN.finditer(text):
        string, punctuation, word = match.groups()
        if string is not None:
            yield ("string", string)
        elif punctuation is not None:
            yield (punctuation, punctuation)
        elif word is not None:
            yield ("word", word)


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def peek():
        if position >= len(stream):
            raise ValueError("Liberty file ends inside a group")
        return stream[position][0]

    def take(expected=None):
        nonlocal position
        kind, value = stream[position] if position < len(stream) else ("end", "end of file")
        if kind == "end" or (expected and kind != expected):
            raise ValueError(f"Liberty: expected '{expected or 'a name'}' at token {position}, found '{value}'")
        position += 1
        return value

    def arguments():
        take("(")
        args = []
        while peek() != ")":
            if peek() == ",":
                take(",")
            else:
                args.append(take())
        take(")")
        return args

    def body(group):
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                words = []
                while peek() not in (";", "}"):
                    words.append(take())
                if peek() == ";":
                    take(";")
                group.attributes[name] = " ".join(words)
                continue
            args = arguments()
            if position < len(stream) and peek() == "{":
                take("{")
                child = Group(name, args)
                body(child)
                group.groups.append(child)
            else:
                if position < len(stream) and peek() == ";":
                    take(";")
                group.complex.setdefault(name, []).append(args)
        take("}")

    top = Group("file", [])
    while position < len(stream):
        group = Group(take(), [])
        group.args = arguments()
        take("{")
        body(group)
        top.groups.append(group)
    return top


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


def unit_scale(text, units):
    match = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2) not in units:
        raise ValueError(f"Liberty: unit '{text}' not understood")
    return float(match.group(1)) * units[match.group(2)]


class Table:
    def __init__(self, group, templates):
        if group.name == "scalar":
            self.variables = []
            self.indices = []
        else:
            if group.name not in templates:
                raise ValueError(f"Liberty: table template {group.name} is not defined")
            template = templates[group.name]
            self.variables = list(template["variables"])
            self.indices = [list(index) for index in template["indices"]]
        for number in range(len(self.variables)):
            key = f"index_{number + 1}"
            if key in group.complex:
                self.indices[number] = numbers(" ".join(group.complex[key][0]))
        if "values" not in group.complex:
            raise ValueError(f"Liberty: table {group.kind} has no values")
        self.values = numbers(" ".join(group.complex["values"][0]))
        expected = 1
        for index in self.indices:
            expected *= len(index)
        if len(self.values) != expected:
            raise ValueError(f"Liberty: table {group.kind} has {len(self.values)} values for {expected} places")

    def lookup(self, point):
        if not self.variables:
            return self.values[0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, point[self.variables[0]])
        first, second = self.indices
        rows = [interpolate(second, self.values[row * len(second):(row + 1) * len(second)], point[self.variables[1]])
                for row in range(len(first))]
        return interpolate(first, rows, point[self.variables[0]])


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < at:
        upper += 1
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (at - low) / (high - low)


class Model:
    """The pins and arcs of one cell, in ps and fF."""

    def __init__(self, path, cell_name=None):
        library = parse_liberty(Path(path).read_text())
        libraries = library.find("library")
        if len(libraries) != 1:
            raise ValueError(f"{path}: expected one library, found {len(libraries)}")
        library = libraries[0]
        self.name = library.name
        self.time = unit_scale(library.attributes.get("time_unit", "1ns"), {"ps": 1.0, "ns": 1000.0})
        load = library.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
        self.capacitance = float(load[0]) * {"ff": 1.0, "pf": 1000.0}[load[1].lower()]
        self.templates = {}
        for template in library.find("lu_table_template"):
            variables = [template.attributes[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in template.attributes]
            indices = [numbers(" ".join(template.complex[f"index_{n + 1}"][0])) for n in range(len(variables))]
            self.templates[template.name] = {"variables": variables, "indices": indices}
        cells = library.find("cell")
        if cell_name:
            cells = [cell for cell in cells if cell.name == cell_name]
        if len(cells) != 1:
            raise ValueError(f"{path}: expected one cell{' ' + cell_name if cell_name else ''}, found {len(cells)}")
        self.cell = cells[0].name
        self.pins = {}
        self.collect(cells[0], "")

    def collect(self, group, bus):
        for child in group.groups:
            if child.kind in ("bus", "bundle"):
                self.collect(child, child.name)
            elif child.kind == "pin":
                name = f"{bus}[{child.name}]" if bus and child.name.isdigit() else child.name
                self.pins[name] = self.pin(child)

    def pin(self, group):
        values = [float(group.attributes[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                  if key in group.attributes]
        arcs = []
        for timing in group.find("timing"):
            tables = {table.kind: Table(table, self.templates) for table in timing.groups}
            arcs.append({"related": timing.attributes.get("related_pin", ""),
                         "type": timing.attributes.get("timing_type", "combinational"),
                         "tables": tables})
        return {"direction": group.attributes.get("direction", ""),
                "capacitance": max(values) * self.capacitance if values else None,
                "arcs": arcs}

    def value(self, port, clock, kind, edge, data_slew, clock_slew, load):
        """The model's figure in ps for a row of the flat report, or None."""
        pin = self.pins[port]
        point = {"related_pin_transition": clock_slew / self.time,
                 "constrained_pin_transition": data_slew / self.time,
                 "input_net_transition": clock_slew / self.time,
                 "total_output_net_capacitance": (load + (pin["capacitance"] or 0.0)) / self.capacitance}
        found = []
        for arc in pin["arcs"]:
            if arc["related"] != clock or kind not in arc_kinds(arc["type"]):
                continue
            table = arc["tables"].get(table_name(kind, edge))
            if table is not None:
                found.append(table.lookup(point) * self.time)
        if not found:
            return None
        return min(found) if kind == "early" else max(found)

    def kinds(self, port):
        """(clock, kind, edge) of every arc at a pin, as the flat report names them."""
        found = set()
        for arc in self.pins[port]["arcs"]:
            for kind in arc_kinds(arc["type"]):
                for edge in ("rise", "fall"):
                    if table_name(kind, edge) in arc["tables"]:
                        found.add((arc["related"], kind, edge))
        return found


# Pulse width, period and clock tree arcs are not compared.
def arc_kinds(timing_type):
    if timing_type.startswith(("setup_", "recovery_")):
        return {"setup"}
    if timing_type.startswith(("hold_", "removal_")):
        return {"hold"}
    if timing_type in ("rising_edge", "falling_edge"):
        return {"late", "early"}
    return set()


def table_name(kind, edge):
    if kind in ("setup", "hold"):
        return f"{edge}_constraint"
    return f"cell_{edge}"


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def read_flat(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    needed = {"port", "clock", "kind", "edge", "value", "data_slew", "clock_slew", "load"}
    if not rows or not needed <= set(rows[0]):
        raise ValueError(f"{path}: no port timing, or columns missing")
    for row in rows:
        for key in ("value", "data_slew", "clock_slew", "load"):
            row[key] = float(row[key])
    return rows


def compare(model, rows, time_tolerance, capacitance_tolerance):
    """Returns the report lines and the number of misses."""
    lines = []
    misses = []
    largest = {}
    counts = {}
    flat_ports = {row["port"] for row in rows}
    for port in sorted(set(model.pins) - flat_ports):
        misses.append(f"{port}: in the model, not in the flat netlist")
    flat_kinds = {}
    for row in rows:
        port, kind = row["port"], row["kind"]
        if port not in model.pins:
            misses.append(f"{port}: in the flat netlist, not in the model")
            continue
        counts[kind] = counts.get(kind, 0) + 1
        if kind == "capacitance":
            expected = model.pins[port]["capacitance"]
            if expected is None:
                misses.append(f"{port}: the model gives no capacitance")
                continue
            difference = expected - row["value"]
            allowed = capacitance_tolerance * max(abs(row["value"]), 1e-3)
            label = f"{port} capacitance"
        elif kind in ("setup", "hold", "late", "early"):
            flat_kinds.setdefault(port, set()).add((row["clock"], kind, row["edge"]))
            expected = model.value(port, row["clock"], kind, row["edge"], row["data_slew"], row["clock_slew"], row["load"])
            if expected is None:
                misses.append(f"{port}: no {kind} arc for a {row['edge']} edge against {row['clock']} in the model "
                              f"(flat {row['value']:.2f} ps)")
                continue
            difference = expected - row["value"]
            allowed = time_tolerance
            label = f"{port} {kind} {row['edge']} against {row['clock']}"
        else:
            misses.append(f"{port}: flat path of kind {kind} to {row['clock']}, which no model arc stands for")
            continue
        if kind not in largest or abs(difference) > abs(largest[kind][0]):
            largest[kind] = (difference, label, expected, row["value"])
        if abs(difference) > allowed:
            misses.append(f"{label}: model {expected:.3f}, flat {row['value']:.3f}, off by {difference:+.3f}")
    for port in sorted(model.pins):
        if port not in flat_ports:
            continue
        for clock, kind, edge in sorted(model.kinds(port) - flat_kinds.get(port, set())):
            misses.append(f"{port}: model {kind} arc for a {edge} edge against {clock} with no flat path")

    lines.append(f"model {model.name}, cell {model.cell}, {len(model.pins)} pins")
    lines.append(f"tolerance {time_tolerance:.2f} ps on arcs, {capacitance_tolerance * 100:.1f}% on capacitance")
    for kind in ("setup", "hold", "late", "early", "capacitance"):
        if kind not in counts:
            lines.append(f"{kind:12s} no rows")
            misses.append(f"the flat report has no {kind} rows")
            continue
        if kind not in largest:
            lines.append(f"{kind:12s} {counts[kind]:5d} rows, none compared")
            continue
        difference, label, expected, flat = largest[kind]
        unit = "fF" if kind == "capacitance" else "ps"
        lines.append(f"{kind:12s} {counts[kind]:5d} rows, largest difference {difference:+.3f} {unit} "
                     f"({label}: model {expected:.3f}, flat {flat:.3f})")
    for miss in misses:
        lines.append(f"MISS  {miss}")
    lines.append(f"{len(misses)} misses")
    return lines, len(misses)


def main():
    parser = argparse.ArgumentParser(description="Compare a Liberty timing model with flat timing at the ports.")
    parser.add_argument("--lib", required=True, help="timing model")
    parser.add_argument("--flat", required=True, help="port timing of the flat netlist, one corner")
    parser.add_argument("--cell", default="okavango_mb")
    parser.add_argument("--tolerance", type=float, default=TIME_TOLERANCE_PS, help="ps, on every arc")
    parser.add_argument("--capacitance-tolerance", type=float, default=CAPACITANCE_TOLERANCE,
                        help="fraction of the flat capacitance")
    parser.add_argument("--report", help="file for the report")
    args = parser.parse_args()
    try:
        model = Model(args.lib, args.cell)
        rows = read_flat(args.flat)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"check_timing_model.py: {error}")
    lines, misses = compare(model, rows, args.tolerance, args.capacitance_tolerance)
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    shown = [line for line in lines if not line.startswith("MISS")]
    listed = [line for line in lines if line.startswith("MISS")]
    shown[-1:-1] = listed[:SHOWN_MISSES]
    if len(listed) > SHOWN_MISSES:
        shown.insert(-1, f"... {len(listed) - SHOWN_MISSES} more in {args.report or 'the full report'}")
    print("\n".join(shown))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
