#!/usr/bin/env python3
# =============================================================================
# cell_mix.py : hold-buffer area and SLVT share of a layout
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import ParseError, parse_components, read_lef, section  # noqa: E402

# Targets of the specification, section Targets
HOLD_AREA_SHARE = 0.08
SLVT_SHARE = 0.25

# The flow's hold repair names each buffer it inserts holdN.
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^(BUF|HB)")
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_components(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ParseError(f"{path}: no UNITS line")
    components = parse_components(section(text, "COMPONENTS", path), float(units.group(1)), path)
    if not components:
        raise ParseError(f"{path}: no components")
    return components


def measure(components, masters):
    figures = {"cells": 0, "area": 0.0, "hold_cells": 0, "hold_area": 0.0,
               "vt": {"R": 0, "L": 0, "SL": 0}}
    for name, component in components.items():
        master_name = component["master"]
        master = masters.get(master_name)
        if master is None or master["size"] is None:
            raise ParseError(f"no LEF size for {master_name} ({name})")
        if master["class"] != "CORE" or master_name.startswith(PHYSICAL_ONLY):
            continue
        vt = VT_SUFFIX.search(master_name)
        if not vt:
            raise ParseError(f"no threshold flavour in the name {master_name} ({name})")
        area = master["size"][0] * master["size"][1]
        figures["cells"] += 1
        figures["area"] += area
        figures["vt"][vt.group(1)] += 1
        if HOLD_NAME.match(name):
            if not HOLD_MASTER.match(master_name):
                raise ParseError(f"hold repair cell {name} is a {master_name}, not a buffer")
            figures["hold_cells"] += 1
            figures["hold_area"] += area
    if figures["cells"] == 0:
        raise ParseError("no standard cells")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer area and SLVT share against their targets.")
    parser.add_argument("--def", dest="layout", required=True, help="routed design")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    args = parser.parse_args()

    try:
        figures = measure(read_components(args.layout), read_lef(args.lef))
    except (ParseError, OSError, KeyError, ValueError, TypeError) as error:
        print(f"MISS  cannot check: {type(error).__name__}: {error}")
        return 2

    misses = 0
    hold_share = figures["hold_area"] / figures["area"]
    slvt_share = figures["vt"]["SL"] / figures["cells"]
    for passed, text in (
            (hold_share < HOLD_AREA_SHARE,
             f"hold buffers {figures['hold_cells']} cells, {figures['hold_area']:.1f} um2 of "
             f"{figures['area']:.1f} um2 = {100 * hold_share:.2f} % of cell area "
             f"(under {100 * HOLD_AREA_SHARE:.0f} %)"),
            (slvt_share <= SLVT_SHARE,
             f"SLVT {figures['vt']['SL']} of {figures['cells']} cells = {100 * slvt_share:.2f} % "
             f"(at most {100 * SLVT_SHARE:.0f} %; LVT {figures['vt']['L']}, RVT {figures['vt']['R']})")):
        print(f"{'ok  ' if passed else 'MISS'}  {text}")
        misses += not passed
    print(f"{misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
