#!/usr/bin/env python3
# =============================================================================
# floorplan.py : die, macro slots and pin spans from the netlist
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

NM = 1000

# Placement grids in nm
SITE_WIDTH = 54
X_GRID = 432            # sites and M5 tracks
Y_GRID = 2160           # rows and M4 tracks

# Targets
UTILIZATION = 0.53
UTILIZATION_BAND = 0.03
CORE_MARGIN = 2160

# Outline frozen with the RTL: 3:2, sized at the first synthesis for 53%
DIE_WIDTH = 265680
DIE_HEIGHT = 177120

# Tapcell drops rows shorter than this beside a macro
MIN_ROW = 14000
ROW_MARGIN = 500

FIFO_MACRO = "fakeregfile_128x64"
SPILL_MACRO = "fakeram_256x128"
SCAN_TWINS = (("DFFHQN", "SDFH"), ("DFFLQN", "SDFL"))


def read_lef_sizes(paths):
    masters = {}
    for path in paths:
        name = None
        size = None
        macro_class = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name, size, macro_class = words[1], None, None
            elif name and words[0] == "CLASS" and len(words) > 1:
                macro_class = words[1]
            elif name and words[0] == "SIZE" and len(words) >= 4:
                size = (round(float(words[1]) * NM), round(float(words[3]) * NM))
            elif name and words[:2] == ["END", name]:
                if size:
                    masters[name] = (*size, macro_class)
                name = None
    return masters


def count_instances(netlist, masters):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) in masters:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def scan_twin(master, masters):
    for plain, scan in SCAN_TWINS:
        if master.startswith(plain):
            twin = scan + master[len(plain):]
            if twin in masters:
                return twin
    return None


def snap_up(value, grid):
    return -(-value // grid) * grid


def snap(value, grid):
    return round(value / grid) * grid


def um(value):
    return f"{value / NM:.3f}"


def channel_width(halo):
    # Rows left in a channel after both halos must reach the tap minimum.
    return snap_up(MIN_ROW + ROW_MARGIN + 2 * halo, SITE_WIDTH)


def plan(args):
    masters = read_lef_sizes(args.lef)
    counts = count_instances(args.netlist, masters)
    if not counts:
        sys.exit(f"floorplan.py: no library cell found in {args.netlist}")

    # Areas in nm2
    cell_area = 0
    macro_area = 0
    scan_increase = 0
    flops = 0
    for master, count in counts.items():
        width, height, macro_class = masters[master]
        if macro_class == "BLOCK":
            macro_area += count * width * height
            continue
        cell_area += count * width * height
        twin = scan_twin(master, masters)
        if twin:
            flops += count
            scan_increase += count * (masters[twin][0] - width) * height

    for macro, number in ((FIFO_MACRO, 8), (SPILL_MACRO, 4)):
        if counts.get(macro, 0) != number:
            sys.exit(f"floorplan.py: expected {number} {macro}, found {counts.get(macro, 0)}")

    # The frozen outline stays, and the starting utilization follows the netlist
    margin = CORE_MARGIN
    die_width = DIE_WIDTH
    die_height = DIE_HEIGHT
    core = (margin, margin, die_width - margin, die_height - margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    utilization = (cell_area + scan_increase + macro_area) / (core_width * core_height)
    if abs(utilization - UTILIZATION) > UTILIZATION_BAND:
        sys.exit(f"floorplan.py: starting utilization {100 * utilization:.1f} % in the frozen outline, "
                 f"outside {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_BAND:.0f} %")

    halo = round(args.halo * NM)
    channel = channel_width(halo)

    # Port FIFOs: a column for ingress at the west edge, then one facing pair
    # per port, its halves' pins across a shared channel.
    fifo_width, fifo_height = masters[FIFO_MACRO][:2]
    slots = []
    x = core[0] + channel
    for row, (north_port, south_port) in enumerate(((0, 2), (1, 3))):
        for port, y in ((north_port, core[3] - fifo_height), (south_port, core[1])):
            slots.append((f"fifo,{port},low", x, y, "MY"))
            slots.append((f"fifo,{port},high", x + fifo_width + channel, y, "R0"))
        x += 2 * fifo_width + channel
    fifo_east = x

    # Spill banks: two facing pairs, back to back, flush south and east
    bank_width = masters[SPILL_MACRO][0]
    bank_height = masters[SPILL_MACRO][1]
    banks_width = 4 * bank_width + 2 * channel
    x = (core[2] - banks_width) // SITE_WIDTH * SITE_WIDTH
    if x < core[0] + core_width // 2:
        sys.exit("floorplan.py: spill banks reach west of the core's middle")
    if fifo_east + MIN_ROW > x:
        sys.exit("floorplan.py: no room between the port FIFOs and the spill banks")
    for pair in range(2):
        slots.append((f"bank,{2 * pair}", x, core[1], "MY"))
        slots.append((f"bank,{2 * pair + 1}", x + bank_width + channel, core[1], "R0"))
        x += 2 * bank_width + channel

    # Pin spans in die coordinates
    spans = {
        "west": (core[1], core[3]),
        "east": (core[1] + bank_height + halo, core[3]),
        "north": (fifo_east + halo, die_width - fifo_east - halo),
        "south_clock": (core[0], core[0] + channel - halo),
        "south_test": (fifo_east + halo, core[0] + core_width // 2),
    }

    return {
        "counts": counts,
        "cell_area": cell_area,
        "scan_increase": scan_increase,
        "flops": flops,
        "macro_area": macro_area,
        "die": (0, 0, die_width, die_height),
        "core": core,
        "utilization": utilization,
        "halo": halo,
        "channel": channel,
        "slots": slots,
        "spans": spans,
    }


def write_tcl(result, path):
    lines = [
        "# Floorplan plan written by floorplan.py",
        f"# cell area {result['cell_area'] / NM**2:.1f} um2, scan swap "
        f"+{result['scan_increase'] / NM**2:.1f} um2 over {result['flops']} flops, "
        f"macros {result['macro_area'] / NM**2:.1f} um2",
        f"# utilization {100 * result['utilization']:.2f} %",
        "",
        f"set fp_die_area      {{{' '.join(um(v) for v in result['die'])}}}",
        f"set fp_core_area     {{{' '.join(um(v) for v in result['core'])}}}",
        f"set fp_macro_halo    {um(result['halo'])}",
        f"set fp_channel       {um(result['channel'])}",
        f"set fp_min_row       {um(MIN_ROW)}",
        "",
        "set fp_macro_slots [dict create]",
    ]
    for key, x, y, orient in result["slots"]:
        lines.append(f"dict set fp_macro_slots {key:<12} {{{um(x)} {um(y)} {orient}}}")
    lines += ["", "set fp_pin_spans [dict create]"]
    for edge, (low, high) in result["spans"].items():
        lines.append(f"dict set fp_pin_spans {edge:<12} {{{um(low)} {um(high)}}}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Size the floorplan from a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--halo", type=float, default=2.0, help="row halo beside macros, um")
    parser.add_argument("--output", required=True, help="Tcl file of plan values")
    args = parser.parse_args()

    result = plan(args)
    write_tcl(result, args.output)

    die = result["die"]
    core = result["core"]
    print(f"floorplan.py: die {um(die[2])} x {um(die[3])} um, "
          f"core {um(core[2] - core[0])} x {um(core[3] - core[1])} um, "
          f"utilization {100 * result['utilization']:.2f} %, "
          f"scan swap +{result['scan_increase'] / NM**2:.1f} um2")


if __name__ == "__main__":
    main()
