#!/usr/bin/env python3
# =============================================================================
# plant.py : deliberate test bugs in built files
# =============================================================================

# deliberate test bug: each edit below damages a built file in a copy of the
# build, so that one of the project's own checks must fail on it. An edit that
# finds nothing to change fails, so a fault can never pass unplanted.

import argparse
import re
import sys
from pathlib import Path

VT_SUFFIX = r"_ASAP7_75t_(?:R|L|SL)"


def replace_counted(text, pattern, replacement, what, flags=re.M):
    result, count = re.subn(pattern, replacement, text, flags=flags)
    if count == 0:
        sys.exit(f"plant.py: no {what} found")
    print(f"plant.py: {count} {what} changed")
    return result


def instances(text):
    """Instance statements of a flat netlist: (start, end, master, name, pins)."""
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        yield match.start(), match.end(), match.group(1), match.group(2), pins


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

def hold_upsize(args):
    # Every hold buffer of the repair takes the largest buffer of its flavour
    path = Path(args.file)
    text = path.read_text()
    text = replace_counted(text, r"^(\s*- hold\d+ )BUFx\w+?(_ASAP7_75t_(?:R|L|SL)) ",
                           r"\1BUFx24\2 ", "hold buffers")
    path.write_text(text)


def slvt_swap(args):
    # Every RVT standard cell becomes its SLVT twin
    path = Path(args.file)
    text = path.read_text()
    text = replace_counted(text, r"^(\s*- \S+ \w+)_ASAP7_75t_R ", r"\1_ASAP7_75t_SL ", "RVT cells")
    path.write_text(text)


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

def unjoin_scan_hop(args):
    # A hold buffer on a scan hop taken out with its nets left apart, as an
    # ECO that forgot to join them would leave it
    path = Path(args.file)
    text = path.read_text()
    scan_inputs = {pins.get("SI") for _, _, master, _, pins in instances(text) if master.startswith("SDF")}
    for start, end, master, name, pins in instances(text):
        if re.match(r"hold\d+$", name) and master.startswith("BUF") and pins.get("Y") in scan_inputs:
            path.write_text(text[:start] + "\n" + text[end:])
            print(f"plant.py: {name} removed between {pins.get('A')} and {pins.get('Y')}")
            return
    sys.exit("plant.py: no hold buffer drives a scan input")


def scan_enable_low(args):
    # One scan flop with its scan enable tied low, which the chain tracer does
    # not look at: only the shift simulation can see it
    path = Path(args.file)
    text = path.read_text()
    for start, end, master, name, pins in instances(text):
        if master.startswith("SDF") and "SE" in pins:
            statement = text[start:end]
            changed = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", statement, count=1)
            path.write_text(text[:start] + changed + text[end:])
            print(f"plant.py: {name} scan enable tied low")
            return
    sys.exit("plant.py: no scan flop found")


def lost_reset(args):
    # The register keeps whatever state it starts in: its data input is taken
    # from its own inverted output, so the reset never reaches it
    path = Path(args.file)
    text = path.read_text()
    for start, end, master, name, pins in instances(text):
        if name.lstrip("\\").split("$")[0] == args.register and "QN" in pins and "D" in pins:
            statement = text[start:end]
            changed = re.sub(r"\.D\([^()]*\)", f".D({pins['QN']})", statement, count=1)
            path.write_text(text[:start] + changed + text[end:])
            print(f"plant.py: {name} loads its own QN {pins['QN']}")
            return
    sys.exit(f"plant.py: no register {args.register}")


# -----------------------------------------------------------------------------
# ECO list
# -----------------------------------------------------------------------------

def eco_line(args):
    # The first line of the ECO list with a kind that the apply step does not read
    path = Path(args.file)
    text = path.read_text()
    text = replace_counted(text, r"\A(remove|swap) ", "unbuffer ", "first ECO line")
    path.write_text(text)


def patch_line(args):
    # A patch list line of a kind that the functional ECO does not read
    path = Path(args.file)
    text = path.read_text()
    text = replace_counted(text, r"^(cell )", r"resize ", "patch cell lines", flags=re.M | re.S)
    path.write_text(text)


def patch_gate(args):
    # One gate of the functional patch computes OR where it should compute AND
    path = Path(args.file)
    text = path.read_text()
    text = replace_counted(text, r"^(\s*)AND2x2(" + VT_SUFFIX + r"\s+eco_\d+\s)", r"\1OR2x2\2",
                           "AND2 gates of the patch", flags=re.M)
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Damages a built file for a fault of sign-off.")
    commands = parser.add_subparsers(dest="edit", required=True)
    for name, function in (("hold-upsize", hold_upsize), ("slvt-swap", slvt_swap),
                           ("unjoin-scan-hop", unjoin_scan_hop), ("scan-enable-low", scan_enable_low),
                           ("eco-line", eco_line), ("patch-line", patch_line), ("patch-gate", patch_gate)):
        command = commands.add_parser(name)
        command.add_argument("file")
        command.set_defaults(function=function)
    command = commands.add_parser("lost-reset")
    command.add_argument("file")
    command.add_argument("register", help="register name before its $ suffix, without the escape")
    command.set_defaults(function=lost_reset)
    args = parser.parse_args()
    args.function(args)


if __name__ == "__main__":
    main()
