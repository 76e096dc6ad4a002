#!/usr/bin/env python3
# =============================================================================
# unit_picture.py : layout picture of units, macros and pin sides
# =============================================================================

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay
import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import ParseError, core_box, pin_edge, read_def, read_lef  # noqa: E402
from check_floorplan import macro_box as placed_box  # noqa: E402

# Units by instance name
UNITS = [
    ("ingress",         r"u_ingress\b",                                 "#1f77b4"),
    ("port FIFO logic", r"u_port_fifo\b",                               "#17becf"),
    ("first merge",     r"u_merge1\b",                                  "#ff7f0e"),
    ("copy engines",    r"u_copy\b",                                    "#bcbd22"),
    ("run manager",     r"u_run_manager\b",                             "#8c564b"),
    ("spill",           r"u_spill\b",                                   "#9467bd"),
    ("prefetcher",      r"u_prefetch\b",                                "#e377c2"),
    ("second merge",    r"u_merge2\b",                                  "#d62728"),
    ("streamer",        r"u_streamer\b",                                "#2ca02c"),
    ("registers",       r"u_registers\b",                               "#e6ab02"),
    ("crossings",       r"u_(snapshot_\w+|config_\w+|\w+_reset_sync)\b", "#26306b"),
]
OTHER_COLOR = "#a8a8a8"
PHYSICAL_COLOR = "#e6e6e6"
MACRO_COLOR = "#f7f3e3"
MACRO_FRAME_COLOR = "#303030"
OUTLINE_COLOR = "#000000"
CORE_COLOR = "#707070"
TEXT_COLOR = "#000000"
RENDERED_TEXT = (128, 128, 128)
TEXT_FONT = 2

# Pin sides by interface, coloured as the unit behind them
INTERFACES = [
    ("ingress pins",        r"rx\d_|rx_clk$|rx_rst_n$",                 "#1f77b4"),
    ("egress pins",         r"tx_",                                     "#2ca02c"),
    ("AHB pins",            r"ahb_|hclk$|hresetn$",                     "#e6ab02"),
    ("test and clock pins", r"core_clk$|core_rst_n$|scan_|test_mode$", "#000000"),
]
CLOCK_PINS = ("core_clk", "rx_clk", "hclk")

# Logic cells that synthesis and timing repair left without a hierarchical
# name take the unit of the named cells that they connect to.
UNNAMED_LOGIC = re.compile(r"^(_\d+_|rebuffer\d+|remap\d+|load_slew\d+)$")
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
SCAN_AND_CLOCK_PINS = {"SI", "SE", "CLK"}
VOTE_ROUNDS = 12

EXPECTED_MACROS = {
    "fakeregfile_128x64": [f"u_port_fifo[{port}].u_ram_{half}" for port in range(4) for half in ("low", "high")],
    "fakeram_256x128": [f"u_spill.u_bank[{bank}]" for bank in range(4)],
}


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Units of the standard cells
# -----------------------------------------------------------------------------

def classify(design, masters):
    patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
    kinds = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise ParseError(f"no LEF size for {component['master']} ({name})")
        if component["status"] is None:
            raise ParseError(f"{name} is not placed")
        if master["class"] == "BLOCK":
            kinds[name] = "macro"
        elif component["master"].startswith(PHYSICAL_ONLY):
            kinds[name] = "physical"
        else:
            unit = next((index for index, pattern in enumerate(patterns) if pattern.match(plain(name))), None)
            if unit is not None:
                kinds[name] = unit
            elif UNNAMED_LOGIC.match(name):
                kinds[name] = "unnamed"
            else:
                kinds[name] = "other"

    empty = [UNITS[index][0] for index in range(len(UNITS)) if index not in kinds.values()]
    if empty:
        raise ParseError(f"no cell named for the units {', '.join(empty)}")
    return kinds


def infer_units(design, kinds):
    neighbours = {name: [] for name, kind in kinds.items() if kind == "unnamed"}
    for net, terms in design["nets"].items():
        if net.startswith("clknet"):
            continue
        cells = {inst for inst, pin in terms if inst != "PIN" and pin not in SCAN_AND_CLOCK_PINS}
        if len(cells) < 2:
            continue
        weight = 1.0 / (len(cells) - 1)
        for cell in cells:
            if cell in neighbours:
                neighbours[cell].extend((other, weight) for other in cells if other != cell)

    units = {name: kind for name, kind in kinds.items() if isinstance(kind, int)}
    for _ in range(VOTE_ROUNDS):
        found = {}
        for cell, others in neighbours.items():
            if cell in units:
                continue
            votes = {}
            for other, weight in others:
                unit = units.get(other)
                if unit is not None:
                    votes[unit] = votes.get(unit, 0.0) + weight
            if votes:
                found[cell] = max(sorted(votes), key=votes.get)
        if not found:
            break
        units.update(found)

    for name in neighbours:
        kinds[name] = units.get(name, "other")
    return sum(1 for name in neighbours if name in units), list(neighbours)


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

def rgb(color):
    return int(color[1:], 16)


def pixel_array(pixels):
    """Rows of R, G, B bytes of a KLayout pixel buffer.

    KLayout 0.30.12 gives the buffer's bytes at once; 0.30.8, the module of
    the system's Python, has no to_bytes and is read a pixel at a time.
    """
    if hasattr(pixels, "to_bytes"):
        # The buffer holds its width and height, then B, G, R, A bytes a pixel.
        data = numpy.frombuffer(pixels.to_bytes(), dtype=numpy.uint8, offset=8)
        return data.reshape(pixels.height(), pixels.width(), 4)[:, :, 2::-1].copy()
    values = numpy.array([[pixels.pixel(x, y) for x in range(pixels.width())]
                          for y in range(pixels.height())], dtype=numpy.uint32)
    return numpy.stack([(values >> shift) & 0xff for shift in (16, 8, 0)],
                       axis=2).astype(numpy.uint8)


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []

    def layer(self, fill, frame=None, outline_only=False, hidden_frame=False):
        number = len(self.layers)
        index = self.layout.layer(number, 0)
        self.layers.append((number, fill, frame or fill, outline_only, hidden_frame))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def text(self, layer, string, x, y, size, rotate=False, anchor="left"):
        text = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
        text.size = size
        text.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter}[anchor]
        text.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(text)

    def render(self, width, height, box):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", str(TEXT_FONT))
        view.set_config("apply-text-trans", "true")
        view.set_config("text-point-mode", "false")
        cellview = view.cellview(view.create_layout(False))
        cellview.layout().assign(self.layout)
        cellview.cell_name = "picture"
        for number, fill, frame, outline_only, hidden_frame in self.layers:
            properties = lay.LayerProperties()
            properties.source = f"{number}/0@1"
            properties.fill_color = rgb(fill)
            properties.frame_color = rgb(frame)
            properties.dither_pattern = 1 if outline_only else 0
            # A text layer drawn without a frame loses the dot at each text origin.
            properties.width = 0 if hidden_frame else 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        pixels = view.get_pixels_with_options(width, height, 1, 1, 1.0, box)
        image = pixel_array(pixels)

        # The view draws every text in mid grey whatever text-color says, so
        # that grey is repainted, and no layer may use it.
        text = numpy.all(image == RENDERED_TEXT, axis=2)
        image[text] = [(rgb(TEXT_COLOR) >> shift) & 0xff for shift in (16, 8, 0)]
        return image


def write_png(path, image):
    # An indexed PNG keeps the picture within a README's size, since the
    # drawing holds only the few colours of the layers.
    colours, indices = numpy.unique(image.reshape(-1, 3), axis=0, return_inverse=True)
    if len(colours) > 256:
        raise ParseError(f"the picture holds {len(colours)} colours, more than a palette takes")
    height, width = image.shape[:2]
    rows = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), indices.reshape(height, width).astype(numpy.uint8)])

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n"
                           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
                           + chunk(b"PLTE", colours.astype(numpy.uint8).tobytes())
                           + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
                           + chunk(b"IEND", b""))


def draw(design, masters, kinds, width):
    die = design["die"]
    core = core_box(design)

    # Frame: pin marks round the die, legend below it. Sizes are given in
    # pixels of a picture 1200 wide and scale with the width asked for.
    margin_pixels = 46
    pixel = (die[2] - die[0]) / (1200 - 2 * margin_pixels)
    margin = margin_pixels * pixel
    legend_rows = 4
    line = 21 * pixel
    left, right = die[0] - margin, die[2] + margin
    top = die[3] + margin
    bottom = die[1] - margin - legend_rows * line - 14 * pixel
    height = int(round((top - bottom) * width / (right - left)))
    picture = Picture()

    # Standard cells
    physical = picture.layer(PHYSICAL_COLOR)
    other = picture.layer(OTHER_COLOR)
    unit_layers = [picture.layer(color) for _, _, color in UNITS]
    macros = {}
    for name, component in design["components"].items():
        kind = kinds[name]
        if kind == "macro":
            macros[name] = component
            continue
        layer = physical if kind == "physical" else other if kind == "other" else unit_layers[kind]
        picture.box(layer, *placed_box(component, masters))

    # Outlines
    core_layer = picture.layer(CORE_COLOR, outline_only=True)
    picture.box(core_layer, *core)
    die_layer = picture.layer(OUTLINE_COLOR, outline_only=True)
    picture.box(die_layer, *die)

    # Macros and their names
    macro_layer = picture.layer(MACRO_COLOR, MACRO_FRAME_COLOR)
    text_layer = picture.layer(TEXT_COLOR, hidden_frame=True)
    for name, component in sorted(macros.items()):
        x0, y0, x1, y1 = placed_box(component, masters)
        picture.box(macro_layer, x0, y0, x1, y1)
        parts = wrapper_name(name).split(".")
        lines = [".".join(parts[:-1]) + ".", parts[-1]] if len(parts) > 1 else parts
        step = 15 * pixel
        first = (x0 + x1) / 2 - step * (len(lines) - 1) / 2
        for number, text in enumerate(lines):
            picture.text(text_layer, text, first + number * step, (y0 + y1) / 2, 11 * pixel, rotate=True, anchor="centre")

    # Pin marks outside the die edge, longer for the clocks
    pin_layers = [picture.layer(color) for _, _, color in INTERFACES]
    patterns = [re.compile(pattern) for _, pattern, _ in INTERFACES]
    half = 0.6 * pixel
    counts = [0] * len(INTERFACES)
    for name, pin in sorted(design["pins"].items()):
        if pin is None:
            raise ParseError(f"pin {name} is not placed")
        interface = next((index for index, pattern in enumerate(patterns) if pattern.match(name)), None)
        if interface is None:
            raise ParseError(f"pin {name} belongs to no interface")
        counts[interface] += 1
        edge = pin_edge(pin, die)
        reach = (20 if name in CLOCK_PINS else 11) * pixel
        x, y = pin["x"], pin["y"]
        layer = pin_layers[interface]
        if edge == "west":
            picture.box(layer, die[0] - reach, y - half, die[0], y + half)
        elif edge == "east":
            picture.box(layer, die[2], y - half, die[2] + reach, y + half)
        elif edge == "north":
            picture.box(layer, x - half, die[3], x + half, die[3] + reach)
        else:
            picture.box(layer, x - half, die[1] - reach, x + half, die[1])
        if name in CLOCK_PINS:
            gap = reach + 9 * pixel
            if edge == "north":
                picture.text(text_layer, name, x - 3 * pixel, die[3] + gap, 13 * pixel)
            elif edge == "south":
                picture.text(text_layer, name, x - 3 * pixel, die[1] - gap, 13 * pixel)
            elif edge == "west":
                picture.text(text_layer, name, die[0] - gap, y - 3 * pixel, 13 * pixel, rotate=True)
            else:
                picture.text(text_layer, name, die[2] + gap, y - 3 * pixel, 13 * pixel, rotate=True)
    missing = [INTERFACES[index][0] for index, count in enumerate(counts) if count == 0]
    if missing:
        raise ParseError(f"no pins for {', '.join(missing)}")

    # Legend, in columns of four rows
    entries = [("box", layer, label) for layer, (label, _, _) in zip(unit_layers, UNITS)]
    entries += [("box", other, "other cells"), ("box", physical, "filler and tap"), ("box", macro_layer, "macro"),
                ("outline", die_layer, f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um"),
                ("outline", core_layer, "core")]
    entries += [("mark", layer, label) for layer, (label, _, _) in zip(pin_layers, INTERFACES)]
    # Columns are as wide as their longest label, at about 0.7 of the text
    # size a character, and share out the rest of the width.
    swatch = 12 * pixel
    columns = [entries[start:start + legend_rows] for start in range(0, len(entries), legend_rows)]
    widths = [swatch + (7 + 0.7 * 13 * max(len(label) for _, _, label in column)) * pixel for column in columns]
    spacing = max(20 * pixel, (die[2] - die[0] - sum(widths)) / max(1, len(columns) - 1))
    starts = [die[0] + sum(widths[:number]) + number * spacing for number in range(len(columns))]
    for index, (shape, layer, label) in enumerate(entries):
        x = starts[index // legend_rows]
        y = die[1] - margin - (index % legend_rows + 0.5) * line
        if shape == "mark":
            picture.box(layer, x, y - 2 * pixel, x + swatch, y + 2 * pixel)
        else:
            picture.box(layer, x, y - swatch / 2, x + swatch, y + swatch / 2)
        picture.text(text_layer, label, x + swatch + 7 * pixel, y, 13 * pixel)

    return picture.render(width, height, db.DBox(left, bottom, right, top))


def wrapper_name(name):
    # The RAM sits one level inside its wrapper, whose name the plan uses.
    name = plain(name)
    return name[: -len(".u_ram")] if name.endswith(".u_ram") else name


def check_macros(design, masters, kinds):
    found = {}
    for name, kind in kinds.items():
        if kind == "macro":
            found.setdefault(design["components"][name]["master"], []).append(wrapper_name(name))
    for master, names in EXPECTED_MACROS.items():
        missing = sorted(set(names) - set(found.get(master, [])))
        if missing:
            raise ParseError(f"{master} macros missing: {', '.join(missing)}")
    extra = sorted(m for m in found if m not in EXPECTED_MACROS)
    if extra:
        raise ParseError(f"unexpected macros of {', '.join(extra)}")


def main():
    parser = argparse.ArgumentParser(description="Draw a layout DEF with its units, macros and pin sides.")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed design")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--names-only", action="store_true", help="leave cells without a unit name grey")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        design = read_def(args.layout)
        if not design["components"]:
            raise ParseError(f"{args.layout}: no components")
        kinds = classify(design, masters)
        check_macros(design, masters, kinds)
        if args.names_only:
            unnamed = [name for name, kind in kinds.items() if kind == "unnamed"]
            kinds.update((name, "other") for name in unnamed)
            inferred = 0
        else:
            inferred, unnamed = infer_units(design, kinds)
        image = draw(design, masters, kinds, args.width)
        write_png(args.out, image)
    except (ParseError, OSError, KeyError, ValueError, TypeError) as error:
        print(f"unit_picture: {type(error).__name__}: {error}")
        return 1

    named = sum(1 for kind in kinds.values() if isinstance(kind, int)) - inferred
    print(f"{named} cells placed in a unit by name, {inferred} of {len(unnamed)} unnamed logic cells by their nets")
    print(f"{args.out}: {image.shape[1]} x {image.shape[0]} pixels, {Path(args.out).stat().st_size} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
