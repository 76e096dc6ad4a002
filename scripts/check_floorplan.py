#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

# Targets
UTILIZATION = 0.53
UTILIZATION_BAND = 0.03
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
MIN_CHANNEL = 14.0
MIN_HALO = 0.5
FLUSH_TOLERANCE = 0.6
FIFO_REGION = 0.40
SCAN_CHAINS = 16
TOP_SIGNAL_LAYER = "M7"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

FIFO_MACRO = "fakeregfile_128x64"
SPILL_MACRO = "fakeram_256x128"
FIRST_STAGE = re.compile(r"\.stage1(\\?\[\d+\\?\])?(\$|$)")
ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90",
           "FE": "MX90", "FW": "MY90"}


class ParseError(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"size": None, "class": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                try:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise ParseError(f"{path}:{number}: bad SIZE line")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                masters[name]["pins"][pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [],
              "signal_layers": set()}

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ParseError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(v) / scale for v in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;",
                             text, re.M):
        x, y, columns, lines, step_x, _ = (int(v) for v in match.groups())
        design["rows"].append((x / scale, y / scale, (x + columns * step_x) / scale))

    design["components"] = parse_components(section(text, "COMPONENTS", path), scale, path)
    design["pins"] = parse_pins(section(text, "PINS", path), scale, path)
    design["nets"], design["signal_layers"] = parse_nets(section(text, "NETS", path, required=False))

    blockages = section(text, "BLOCKAGES", path, required=False)
    for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages):
        design["blockages"].append(tuple(int(v) / scale for v in match.groups()))
    return design


def section(text, name, path, required=True):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        if required:
            raise ParseError(f"{path}: no {name} section")
        return ""
    return match.group(1)


def statements(body):
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("- "):
            yield statement[2:]


def parse_components(body, scale, path):
    components = {}
    for statement in statements(body):
        words = statement.split()
        name, master = words[0], words[1]
        entry = {"master": master, "status": None, "x": None, "y": None, "orient": None, "halo": None}
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if placed:
            entry["status"] = placed.group(1)
            entry["x"] = int(placed.group(2)) / scale
            entry["y"] = int(placed.group(3)) / scale
            entry["orient"] = placed.group(4)
        elif "+ UNPLACED" not in statement and re.search(r"\+ (PLACED|FIXED|COVER)", statement):
            raise ParseError(f"{path}: cannot read the placement of {name}")
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        if halo:
            entry["halo"] = tuple(int(v) / scale for v in halo.groups())
        components[name] = entry
    return components


def parse_pins(body, scale, path):
    pins = {}
    for statement in statements(body):
        name = statement.split()[0]
        if "+ USE POWER" in statement or "+ USE GROUND" in statement or "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if not layer or not placed:
            pins[name] = None
            continue
        pins[name] = {"layer": layer.group(1),
                      "x": int(placed.group(1)) / scale,
                      "y": int(placed.group(2)) / scale}
    return pins


def parse_nets(body):
    nets = {}
    layers = set()
    for statement in statements(body):
        name = statement.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", statement))
    return nets, layers


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = []

    def check(self, passed, text):
        print(f"{'ok  ' if passed else 'MISS'}  {text}")
        if not passed:
            self.misses.append(text)


def core_box(design):
    if not design["rows"]:
        raise ParseError("no placement rows")
    return (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 0.27)


def macro_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_outline(design, report):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    report.check(width > height and abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                 f"outline {width:.2f} x {height:.2f} um, ratio {width / height:.3f} (3:2, long side east-west)")


def check_utilization(design, masters, report):
    core = core_box(design)
    area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise ParseError(f"no LEF size for {component['master']} ({name})")
        if master["class"] in ("CORE", "BLOCK") and not component["master"].startswith(("FILLER", "DECAP")):
            area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_BAND,
                 f"utilization {100 * utilization:.1f} % (target {100 * UTILIZATION:.0f} "
                 f"+- {100 * UTILIZATION_BAND:.0f} %)")


def check_macros(design, masters, report):
    core = core_box(design)
    middle = (core[0] + core[2]) / 2
    macros = {name: c for name, c in design["components"].items()
              if masters.get(c["master"], {}).get("class") == "BLOCK"}
    fifos = {n: c for n, c in macros.items() if c["master"] == FIFO_MACRO}
    banks = {n: c for n, c in macros.items() if c["master"] == SPILL_MACRO}
    report.check(len(fifos) == 8 and len(banks) == 4 and len(macros) == 12,
                 f"macros: {len(fifos)} {FIFO_MACRO}, {len(banks)} {SPILL_MACRO}, {len(macros)} in all")

    boxes = {}
    for name, component in sorted(macros.items()):
        if component["status"] is None:
            report.check(False, f"{name} is not placed")
            continue
        boxes[name] = macro_box(component, masters)
        orient = ORIENTS.get(component["orient"], component["orient"])
        report.check(orient in ("R0", "MY"), f"{name} orientation {orient} (R0 or MY)")
        report.check(component["status"] == "FIXED", f"{name} status {component['status']} (FIXED)")
        halo = component["halo"]
        report.check(halo is not None and min(halo) >= MIN_HALO,
                     f"{name} halo {halo} (at least {MIN_HALO} um each side)")

    north = south = 0
    for name in sorted(fifos):
        if name not in boxes:
            continue
        x0, y0, x1, y1 = boxes[name]
        at_north = abs(y1 - core[3]) <= FLUSH_TOLERANCE
        at_south = abs(y0 - core[1]) <= FLUSH_TOLERANCE
        north += at_north
        south += at_south
        report.check(x1 <= core[0] + FIFO_REGION * (core[2] - core[0]) and (at_north or at_south),
                     f"{name} in the west third, flush with the north or south core edge")
    report.check(north == 4 and south == 4, f"port FIFO macros: {north} along the north edge, {south} along the south")

    for name in sorted(banks):
        if name not in boxes:
            continue
        x0, y0, x1, y1 = boxes[name]
        report.check(x0 >= middle and abs(y0 - core[1]) <= FLUSH_TOLERANCE,
                     f"{name} east of the middle, flush with the south core edge")

    # Pin edges: R0 has its pins on the west edge, MY on the east edge.
    for name, box in sorted(boxes.items()):
        orient = ORIENTS.get(macros[name]["orient"])
        x0, y0, x1, y1 = box
        if orient == "MY":
            facing = [b[0] - x1 for n, b in boxes.items() if n != name and b[0] >= x1 and b[1] < y1 and b[3] > y0]
            room = min(facing + [core[2] - x1])
        else:
            facing = [x0 - b[2] for n, b in boxes.items() if n != name and b[2] <= x0 and b[1] < y1 and b[3] > y0]
            room = min(facing + [x0 - core[0]])
        report.check(room >= MIN_CHANNEL, f"{name} pin edge faces {room:.2f} um of channel (at least {MIN_CHANNEL})")

    # Keep-outs
    cells_inside = []
    for cell_name, component in design["components"].items():
        if component["status"] is None or component["master"] not in masters:
            continue
        if masters[component["master"]]["class"] != "CORE":
            continue
        width, height = masters[component["master"]]["size"]
        cx0, cy0 = component["x"], component["y"]
        for name, (x0, y0, x1, y1) in boxes.items():
            left, bottom, right, top = macros[name]["halo"] or (0, 0, 0, 0)
            if cx0 < x1 + right and cx0 + width > x0 - left and cy0 < y1 + top and cy0 + height > y0 - bottom:
                cells_inside.append(f"{cell_name} in {name}")
    report.check(not cells_inside, f"no standard cell inside a macro keep-out ({len(cells_inside)} found"
                 + (f", such as {cells_inside[0]})" if cells_inside else ")"))

    # Taps: every row holds a tap cell
    taps = {}
    for component in design["components"].values():
        if component["master"].startswith("TAPCELL") and component["status"]:
            taps.setdefault(round(component["y"], 3), []).append(component["x"])
    bare = [row for row in design["rows"]
            if not any(row[0] - 1e-3 <= x < row[2] for x in taps.get(round(row[1], 3), []))]
    report.check(not bare, f"every row holds a tap cell ({len(bare)} rows without"
                 + (f", first at x {bare[0][0]:.2f} y {bare[0][1]:.2f})" if bare else ")"))


def pin_edge(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(design, report):
    die = design["die"]
    pins = design["pins"]
    unplaced = sorted(name for name, pin in pins.items() if pin is None)
    report.check(not unplaced, f"every signal pin placed ({len(unplaced)} not)")
    placed = {name: pin for name, pin in pins.items() if pin is not None}

    rules = [
        ("west", r"rx\d_|rx_clk$|rx_rst_n$"),
        ("east", r"tx_"),
        ("north", r"ahb_|hclk$|hresetn$"),
        ("south", r"core_clk$|core_rst_n$|scan_|test_mode$"),
    ]
    for edge, pattern in rules:
        names = [n for n in placed if re.match(pattern, n)]
        wrong = [n for n in names if pin_edge(placed[n], die) != edge]
        report.check(names and not wrong, f"{len(names)} pins on the {edge} edge"
                     + (f", {len(wrong)} elsewhere such as {wrong[0]}" if wrong else ""))
    stray = [n for n in placed if not any(re.match(p, n) for _, p in rules)]
    report.check(not stray, f"every pin belongs to an interface ({len(stray)} do not)")

    # MAC order, port 0 north
    spans = []
    for port in range(4):
        ys = [p["y"] for n, p in placed.items() if n.startswith(f"rx{port}_")]
        spans.append((min(ys), max(ys)) if ys else None)
    ordered = all(spans) and all(spans[p][0] > spans[p + 1][1] for p in range(3))
    report.check(ordered, "ingress ports in MAC order from north to south, port 0 north")

    height = die[3] - die[1]
    width = die[2] - die[0]
    for name in ("rx_clk", "rx_rst_n"):
        if name in placed:
            report.check(abs(placed[name]["y"] - (die[1] + height / 2)) <= 0.1 * height,
                         f"{name} in the middle of the west edge")
    if "hclk" in placed:
        report.check(abs(placed["hclk"]["x"] - (die[0] + width / 2)) <= 0.1 * width, "hclk in the middle of the north edge")
    for name in ("core_clk", "core_rst_n"):
        if name in placed:
            report.check(placed[name]["x"] - die[0] <= 0.15 * width, f"{name} at the southwest corner")
    test = [n for n in placed if re.match(r"scan_|test_mode$", n)]
    report.check(all(placed[n]["x"] - die[0] <= width / 2 for n in test), "scan and test pins in the west half of the south edge")

    high = [n for n, p in placed.items() if layer_index(p["layer"]) > layer_index(TOP_SIGNAL_LAYER)]
    report.check(not high, f"no signal pin above {TOP_SIGNAL_LAYER} ({len(high)} found)")


def layer_index(layer):
    if layer not in LAYER_ORDER:
        raise ParseError(f"unknown layer {layer}")
    return LAYER_ORDER.index(layer)


def check_routing(design, config, report):
    text = Path(config).read_text()
    settings = re.findall(r"^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)", text, re.M)
    report.check(bool(settings) and settings[-1] == TOP_SIGNAL_LAYER,
                 f"MAX_ROUTING_LAYER {settings[-1] if settings else 'unset'} in {config} ({TOP_SIGNAL_LAYER})")
    high = sorted(l for l in design["signal_layers"] if layer_index(l) > layer_index(TOP_SIGNAL_LAYER))
    report.check(not high, f"no signal wire above {TOP_SIGNAL_LAYER} ({', '.join(high) or 'none'})")


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

def check_chains(design, masters, report, required):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        return masters[components[inst]["master"]]["pins"].get(pin, "INOUT")

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if not pin.startswith("scan_out"):
                    return inst, pin
            elif direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            found = driver(net) if net else None
            if found is None:
                return None
            cell, pin = found
            if cell == "PIN":
                return pin
            inputs = [p for p in ("CLK", "A") if (cell, p) in pin_net]
            if not inputs:
                return None
            net = pin_net[(cell, inputs[0])]
        return None

    scan_flops = {n for n, c in components.items() if re.match(r"SDF[HL]", c["master"])}
    plain_flops = [n for n, c in components.items() if re.match(r"DFF", c["master"])]
    report.check(not plain_flops, f"every flop is a scan flop ({len(plain_flops)} plain"
                 + (f", such as {plain_flops[0]})" if plain_flops else ")"))

    stitched = any(scan_loads(nets, pin_net[("PIN", f"scan_in[{k}]")], components, pin_net)
                   for k in range(SCAN_CHAINS) if ("PIN", f"scan_in[{k}]") in pin_net)
    if not stitched:
        report.check(not required, "scan chains stitched" if required else "scan chains not stitched yet")
        return

    visited = set()
    for k in range(SCAN_CHAINS):
        start = pin_net.get(("PIN", f"scan_in[{k}]"))
        if start is None:
            report.check(False, f"chain {k}: scan_in[{k}] has no net")
            continue
        net = start
        loads = scan_loads(nets, net, components, pin_net)
        chain = []
        while len(loads) == 1 and loads[0][0] not in visited:
            flop = loads[0][0]
            visited.add(flop)
            chain.append(flop)
            net = pin_net.get((flop, "QN"))
            loads = scan_loads(nets, net, components, pin_net) if net else []
        ends_at_port = net is not None and ("PIN", f"scan_out[{k}]") in reached_terms(nets, net, components, pin_net)
        domains = {clock_of(f) for f in chain}
        report.check(bool(chain) and ends_at_port and not loads,
                     f"chain {k}: {len(chain)} flops from scan_in[{k}] to scan_out[{k}]")
        report.check(len(domains) == 1 and None not in domains,
                     f"chain {k}: one clock domain ({', '.join(sorted(str(d) for d in domains))})")
        report.check(bool(chain) and not FIRST_STAGE.search(chain[0]) and not FIRST_STAGE.search(chain[-1]),
                     f"chain {k}: no synchronizer first stage at either end")
    missing = scan_flops - visited
    report.check(not missing, f"every scan flop on a chain ({len(missing)} off"
                 + (f", such as {sorted(missing)[0]})" if missing else ")"))


def reached_terms(nets, net, components, pin_net):
    # Terms on a net and behind the buffers and inverters that repair added
    terms = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in nets.get(current, []):
            terms.append((inst, pin))
            if inst != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", components[inst]["master"]):
                output = pin_net.get((inst, "Y"))
                if output:
                    pending.append(output)
    return terms


def scan_loads(nets, net, components, pin_net):
    return [(inst, pin) for inst, pin in reached_terms(nets, net, components, pin_net) if pin == "SI"]


def main():
    parser = argparse.ArgumentParser(description="Hold a layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="layout", required=True, help="placed design")
    parser.add_argument("--floorplan-def", help="design at the floorplan, for utilization")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--chains", action="store_true", help="scan chains must be stitched")
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_lef(args.lef)
        design = read_def(args.layout)
        check_outline(design, report)
        check_utilization(read_def(args.floorplan_def) if args.floorplan_def else design, masters, report)
        check_macros(design, masters, report)
        check_pins(design, report)
        check_routing(design, args.config, report)
        check_chains(design, masters, report, args.chains)
    except (ParseError, OSError, KeyError, ValueError, TypeError) as error:
        print(f"MISS  cannot check: {type(error).__name__}: {error}")
        return 2

    print(f"{len(report.misses)} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
