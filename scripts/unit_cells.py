#!/usr/bin/env python3
# =============================================================================
# unit_cells.py : cells, registers and area by unit at synthesis
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import ParseError, read_lef  # noqa: E402
from unit_picture import UNITS, UNNAMED_LOGIC, infer_units, plain  # noqa: E402

REGISTER_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
PORT_DIRECTIONS = ("input", "output", "inout")

# Netlist grammar, one statement part a line as synthesis writes it
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
NET = rf"{IDENTIFIER}(?:\s*\[\d+\])?"
CONSTANT = r"\d+'[bBhHdD][0-9a-fA-FxXzZ_]+"
INSTANCE_START = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\($")
PIN = re.compile(r"^\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\),?$")
DECLARATION = re.compile(rf"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?({IDENTIFIER})\s*;$")
MODULE_START = re.compile(rf"^module\s+({IDENTIFIER})\s*\(")


def net_name(text):
    text = text.strip()
    bit = re.match(r"^(.*?)\s*\[(\d+)\]$", text)
    if bit and not text.startswith("\\"):
        return f"{bit.group(1)}[{bit.group(2)}]"
    return plain(text)


def connection_nets(text, where):
    text = text.strip()
    if not text:
        return []
    parts = [part.strip() for part in text[1:-1].split(",")] if text.startswith("{") and text.endswith("}") else [text]
    nets = []
    for part in parts:
        if re.fullmatch(CONSTANT, part):
            continue
        if not re.fullmatch(NET, part):
            raise ParseError(f"{where}: cannot read the connection '{part}'")
        nets.append(net_name(part))
    return nets


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def read_netlist(path):
    design = {"module": None, "cells": {}, "nets": {}, "ports": set()}
    state = "outside"
    instance = None
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            where = f"{path}:{number}"
            text = line.strip()
            if text.startswith("/*") and text.endswith("*/") or text.startswith("//") or not text:
                continue

            if state == "outside":
                match = MODULE_START.match(text)
                if not match:
                    raise ParseError(f"{where}: expected a module, found '{text[:60]}'")
                if design["module"] is not None:
                    raise ParseError(f"{where}: a second module; the netlist must be flat")
                design["module"] = plain(match.group(1))
                state = "header" if not text.endswith(");") else "body"
            elif state == "header":
                if not re.fullmatch(rf"(?:{IDENTIFIER}\s*,?\s*)*(?:\);)?", text):
                    raise ParseError(f"{where}: cannot read the port list")
                if text.endswith(");"):
                    state = "body"
            elif state == "body":
                declaration = DECLARATION.match(text)
                start = INSTANCE_START.match(text)
                if declaration:
                    if declaration.group(1) in PORT_DIRECTIONS:
                        design["ports"].add(plain(declaration.group(4)))
                elif text == "endmodule":
                    state = "done"
                elif start:
                    name = plain(start.group(2))
                    if name in design["cells"]:
                        raise ParseError(f"{where}: {name} is declared twice")
                    instance = name
                    design["cells"][name] = plain(start.group(1))
                    state = "pins"
                else:
                    raise ParseError(f"{where}: cannot read '{text[:60]}'")
            elif state == "pins":
                if text == ");":
                    state = "body"
                    continue
                pin = PIN.match(text)
                if not pin:
                    raise ParseError(f"{where}: cannot read the pin line '{text[:60]}' of {instance}")
                for net in connection_nets(pin.group(2), where):
                    design["nets"].setdefault(net, []).append((instance, pin.group(1)))
            else:
                raise ParseError(f"{where}: text after endmodule")

    if state != "done":
        raise ParseError(f"{path}: ends before endmodule")
    if not design["cells"]:
        raise ParseError(f"{path}: no cells")

    # Top ports join their nets as the layout's pins do.
    for net in design["nets"]:
        if net in design["ports"] or net.split("[")[0] in design["ports"]:
            design["nets"][net].append(("PIN", net))
    return design


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

def classify(design, masters):
    patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
    kinds = {}
    for name, master_name in design["cells"].items():
        master = masters.get(master_name)
        if master is None or master["size"] is None:
            raise ParseError(f"no LEF size for {master_name} ({name})")
        if master["class"] == "BLOCK":
            kinds[name] = "macro"
            continue
        unit = next((index for index, pattern in enumerate(patterns) if pattern.match(name)), None)
        if unit is not None:
            kinds[name] = unit
        elif UNNAMED_LOGIC.match(name):
            kinds[name] = "unnamed"
        else:
            kinds[name] = "other"
    return kinds


def tally(design, masters, kinds):
    rows = {index: {"cells": 0, "registers": 0, "area": 0.0} for index in range(len(UNITS))}
    rows["other"] = {"cells": 0, "registers": 0, "area": 0.0}
    totals = {"cells": 0, "registers": 0, "area": 0.0, "macros": 0}
    for name, master_name in design["cells"].items():
        kind = kinds.get(name)
        if kind == "macro":
            totals["macros"] += 1
            continue
        width, height = masters[master_name]["size"]
        register = bool(REGISTER_MASTER.match(master_name))
        totals["cells"] += 1
        totals["registers"] += register
        totals["area"] += width * height
        row = rows.get(kind)
        if row is not None:
            row["cells"] += 1
            row["registers"] += register
            row["area"] += width * height

    # A cell left without a row shows here as a short sum.
    for key in ("cells", "registers"):
        summed = sum(row[key] for row in rows.values())
        if summed != totals[key]:
            raise ParseError(f"the units hold {summed} {key}, the netlist {totals[key]}")
    summed = sum(row["area"] for row in rows.values())
    if abs(summed - totals["area"]) > 1e-6 * max(1.0, totals["area"]):
        raise ParseError(f"the units hold {summed:.3f} um2, the netlist {totals['area']:.3f} um2")
    return rows, totals


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

def list_table(rows, totals):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 30 15 15 15 15", "",
             "   * - Unit", "     - Cells", "     - Registers", "     - Area (um2)", "     - Share of area"]
    labels = [(index, UNITS[index][0]) for index in range(len(UNITS))] + [("other", "other")]
    for key, label in labels:
        row = rows[key]
        if key == "other" and row["cells"] == 0:
            continue
        share = 100 * row["area"] / totals["area"] if totals["area"] else 0.0
        lines += [f"   * - {label}", f"     - {row['cells']:,}", f"     - {row['registers']:,}",
                  f"     - {row['area']:,.1f}", f"     - {share:.1f} %"]
    lines += ["   * - total", f"     - {totals['cells']:,}", f"     - {totals['registers']:,}",
              f"     - {totals['area']:,.1f}", "     - 100.0 %"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cells, registers and cell area by unit of a synthesized netlist.")
    parser.add_argument("--netlist", required=True, help="flat gate-level Verilog")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        design = read_netlist(args.netlist)
        kinds = classify(design, masters)
        empty = [UNITS[index][0] for index in range(len(UNITS)) if index not in kinds.values()]
        if empty:
            raise ParseError(f"no cell named for the units {', '.join(empty)}")
        named = sum(1 for kind in kinds.values() if isinstance(kind, int))
        other_named = sum(1 for kind in kinds.values() if kind == "other")
        inferred, unnamed = infer_units(design, kinds)
        rows, totals = tally(design, masters, kinds)
    except (ParseError, OSError, KeyError, ValueError, TypeError) as error:
        print(f"unit_cells: {type(error).__name__}: {error}")
        return 1

    print(list_table(rows, totals))
    print()
    print(f"{design['module']}: {totals['cells']} standard cells and {totals['macros']} macros")
    print(f"{named} cells placed in a unit by name, {inferred} of {len(unnamed)} unnamed cells by their nets")
    print(f"{rows['other']['cells']} cells stayed other ({other_named} named outside every unit, "
          f"{len(unnamed) - inferred} unnamed with no unit among their nets)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
