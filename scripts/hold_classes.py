#!/usr/bin/env python3
# =============================================================================
# hold_classes.py : hold buffers of a layout by path class
# =============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_mix import HOLD_MASTER, HOLD_NAME, PHYSICAL_ONLY  # noqa: E402
from check_floorplan import ParseError, read_def, read_lef  # noqa: E402
from unit_cells import REGISTER_MASTER  # noqa: E402
from unit_picture import UNITS, plain  # noqa: E402

BUFFER_MASTER = re.compile(r"^(BUF|HB)")
SCAN_IN = "SI"
CLASSES = ("scan hop", "macro output", "functional")
TOP_PAIRS = 10


def unit_of(name):
    for label, pattern, _ in UNITS:
        if re.match(pattern, plain(name)):
            return label
    return "other"


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

def check_counts(path, design):
    text = Path(path).read_text()
    for section, found in (("COMPONENTS", len(design["components"])), ("NETS", len(design["nets"]))):
        declared = re.search(rf"^{section} (\d+) ;", text, re.M)
        if not declared:
            raise ParseError(f"{path}: no {section} section")
        if int(declared.group(1)) != found:
            raise ParseError(f"{path}: {section} declares {declared.group(1)} entries, {found} were read")


class Layout:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.drivers = {}
        self.loads = {}
        self.net_of = {}
        for name, component in self.components.items():
            master = masters.get(component["master"])
            if master is None or master["size"] is None:
                raise ParseError(f"no LEF size for {component['master']} ({name})")

        for net, terms in design["nets"].items():
            drivers = []
            loads = []
            for inst, pin in terms:
                if inst == "PIN":
                    # A top port drives its net unless a cell output does.
                    loads.append((inst, pin))
                    continue
                if inst not in self.components:
                    raise ParseError(f"net {net} joins {inst}, which is no component")
                direction = self.master(inst)["pins"].get(pin)
                if direction is None:
                    raise ParseError(f"net {net} joins {inst}/{pin}, a pin that "
                                     f"{self.components[inst]['master']} does not have")
                (drivers if direction == "OUTPUT" else loads).append((inst, pin))
                self.net_of[(inst, pin)] = net
            if len(drivers) > 1:
                raise ParseError(f"net {net} has {len(drivers)} drivers")
            if not drivers:
                ports = [term for term in loads if term[0] == "PIN"]
                if ports:
                    drivers = ports[:1]
                    loads = [term for term in loads if term not in drivers]
            self.drivers[net] = drivers[0] if drivers else None
            self.loads[net] = loads

    def master(self, inst):
        return self.masters[self.components[inst]["master"]]

    def area(self, inst):
        width, height = self.master(inst)["size"]
        return width * height

    def is_buffer(self, inst):
        return inst != "PIN" and bool(BUFFER_MASTER.match(self.components[inst]["master"]))

    def is_register(self, inst):
        return inst != "PIN" and bool(REGISTER_MASTER.match(self.components[inst]["master"]))

    def buffer_pins(self, inst):
        pins = self.master(inst)["pins"]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1:
            raise ParseError(f"{inst} is a {self.components[inst]['master']}, which has not one input and one output")
        return inputs[0], outputs[0]

    def net(self, inst, pin):
        net = self.net_of.get((inst, pin))
        if net is None:
            raise ParseError(f"{inst}/{pin} is on no net")
        return net


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

def hold_buffers(layout):
    buffers = []
    for name, component in layout.components.items():
        if HOLD_NAME.match(name):
            if not HOLD_MASTER.match(component["master"]):
                raise ParseError(f"hold repair cell {name} is a {component['master']}, not a buffer")
            buffers.append(name)
    return set(buffers)


def trace_up(layout, holds, inst):
    # Upstream through every buffer to the cell or port that launches the
    # path, noting the hold buffer nearest to it
    head = inst
    seen = {inst}
    while True:
        in_pin, _ = layout.buffer_pins(inst)
        net = layout.net(inst, in_pin)
        driver = layout.drivers[net]
        if driver is None:
            raise ParseError(f"net {net} into {inst} has no driver")
        source = driver[0]
        if source == "PIN" or not layout.is_buffer(source):
            return driver, head
        if source in seen:
            raise ParseError(f"buffers loop through {source}")
        seen.add(source)
        inst = source
        if inst in holds:
            head = inst


def trace_down(layout, head):
    ends = []
    stack = [head]
    seen = set()
    while stack:
        inst = stack.pop()
        if inst in seen:
            continue
        seen.add(inst)
        _, out_pin = layout.buffer_pins(inst)
        for load in layout.loads[layout.net(inst, out_pin)]:
            if load[0] != "PIN" and layout.is_buffer(load[0]):
                stack.append(load[0])
            else:
                ends.append(load)
    return ends


def chains(layout, holds):
    # A chain is the hold buffers behind one head, the hold buffer nearest to
    # the launching cell, and ends at the loads that those buffers reach.
    found = {}
    for name in sorted(holds):
        start, head = trace_up(layout, holds, name)
        chain = found.setdefault(head, {"start": start, "members": [], "ends": None})
        chain["members"].append(name)
    for head, chain in found.items():
        chain["ends"] = trace_down(layout, head)
    return list(found.values())


def classify(layout, chain):
    start = chain["start"][0]
    if start != "PIN" and layout.master(start)["class"] == "BLOCK":
        return "macro output"
    if (layout.is_register(start) and chain["ends"]
            and all(pin == SCAN_IN and layout.is_register(inst) for inst, pin in chain["ends"])):
        return "scan hop"
    return "functional"


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

def cell_area(layout):
    total = 0.0
    for name, component in layout.components.items():
        master = layout.master(name)
        if master["class"] == "CORE" and not component["master"].startswith(PHYSICAL_ONLY):
            total += master["size"][0] * master["size"][1]
    if total == 0:
        raise ParseError("no standard cells")
    return total


def measure(layout):
    holds = hold_buffers(layout)
    figures = {label: {"chains": 0, "cells": 0, "area": 0.0} for label in CLASSES}
    pairs = Counter()
    pair_cells = Counter()
    scan_mixed = 0
    for chain in chains(layout, holds):
        label = classify(layout, chain)
        row = figures[label]
        row["chains"] += 1
        row["cells"] += len(chain["members"])
        row["area"] += sum(layout.area(inst) for inst in chain["members"])
        if label == "scan hop":
            start = unit_of(chain["start"][0])
            for unit in sorted({unit_of(inst) for inst, _ in chain["ends"]}):
                pairs[(start, unit)] += 1
                pair_cells[(start, unit)] += len(chain["members"])
        elif any(pin == SCAN_IN for _, pin in chain["ends"]):
            scan_mixed += 1

    cells = sum(row["cells"] for row in figures.values())
    area = sum(row["area"] for row in figures.values())
    if cells != len(holds):
        raise ParseError(f"the classes hold {cells} hold buffers, the layout {len(holds)}")
    expected = sum(layout.area(inst) for inst in holds)
    if abs(area - expected) > 1e-6 * max(1.0, expected):
        raise ParseError(f"the classes hold {area:.3f} um2 of hold buffers, the layout {expected:.3f} um2")
    return figures, pairs, pair_cells, scan_mixed, len(holds)


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a routed layout by the paths that they delay.")
    parser.add_argument("--def", dest="layout", required=True, help="routed design")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        design = read_def(args.layout)
        check_counts(args.layout, design)
        layout = Layout(design, masters)
        figures, pairs, pair_cells, scan_mixed, holds = measure(layout)
        total_area = cell_area(layout)
    except (ParseError, OSError, KeyError, ValueError, TypeError) as error:
        print(f"hold_classes: {type(error).__name__}: {error}")
        return 1

    hold_area = sum(row["area"] for row in figures.values())
    print(f"{'class':<14}{'chains':>8}{'cells':>8}{'area um2':>11}{'of holds':>10}{'of cells':>10}")
    for label in CLASSES:
        row = figures[label]
        share = 100 * row["area"] / hold_area if hold_area else 0.0
        print(f"{label:<14}{row['chains']:>8}{row['cells']:>8}{row['area']:>11.2f}{share:>9.1f}%"
              f"{100 * row['area'] / total_area:>9.2f}%")
    print(f"{'total':<14}{sum(r['chains'] for r in figures.values()):>8}{holds:>8}{hold_area:>11.2f}"
          f"{100.0 if holds else 0.0:>9.1f}%{100 * hold_area / total_area:>9.2f}%")
    print(f"standard-cell area {total_area:.2f} um2")
    if scan_mixed:
        print(f"{scan_mixed} of the functional chains also end at a scan-in pin")

    print()
    print(f"scan hops by start and end unit, the {TOP_PAIRS} most frequent")
    print(f"{'start':<18}{'end':<18}{'chains':>8}{'cells':>8}")
    for (start, end), count in sorted(pairs.items(), key=lambda item: (-item[1], item[0]))[:TOP_PAIRS]:
        print(f"{start:<18}{end:<18}{count:>8}{pair_cells[(start, end)]:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
