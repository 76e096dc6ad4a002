#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chains traced through a gate-level netlist
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

# Cell kinds by library name
SCAN_FLOP = re.compile(r"^SDF([HL])x")
OTHER_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
STANDARD_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1"}
UNREAD = {"always", "initial", "parameter", "localparam", "defparam", "generate", "function", "task",
          "specify", "genvar", "integer"}


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, top):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.aliases = []
        self.parent = {}
        self.tokens = self.tokenize()
        self.position = 0
        self.parse(top)
        self.connect()

    def line_of(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def tokenize(self):
        tokens = []
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment", "attribute", "directive"):
                continue
            tokens.append((kind, match.group(), match.start()))
        if position != len(self.text):
            raise NetlistError(f"{self.path}:{self.line_of(position)}: unreadable text "
                               f"{self.text[position:position + 30]!r}")
        return tokens

    # Token stream
    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}:{self.line_of(token[2])}: expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def identifier(self):
        kind, text, offset = self.take()
        if kind == "name":
            return text
        if kind == "escaped":
            return text
        raise NetlistError(f"{self.path}:{self.line_of(offset)}: expected a name, found '{text}'")

    def integer(self):
        kind, text, offset = self.take()
        if kind != "number" or not text.isdigit():
            raise NetlistError(f"{self.path}:{self.line_of(offset)}: expected an index, found '{text}'")
        return int(text)

    # Module body
    def parse(self, top):
        found = False
        while self.position < len(self.tokens):
            kind, text, offset = self.take()
            if text != "module":
                raise NetlistError(f"{self.path}:{self.line_of(offset)}: expected 'module', found '{text}'")
            name = self.identifier()
            if found or name.lstrip("\\") != top:
                raise NetlistError(f"{self.path}:{self.line_of(offset)}: module {name} besides the flat top "
                                   f"{top}; only a flat netlist is read")
            found = True
            self.module_body()
        if not found:
            raise NetlistError(f"{self.path}: no module {top}")

    def module_body(self):
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
        self.take(";")
        while True:
            kind, text, offset = self.peek()
            if text == "endmodule":
                self.take()
                return
            if text in DECLARATIONS:
                self.declaration()
            elif text == "assign":
                self.assignment()
            elif kind in ("name", "escaped") and text not in UNREAD:
                self.instance()
            else:
                raise NetlistError(f"{self.path}:{self.line_of(offset)}: unparsed statement at '{text}'")

    def declaration(self):
        direction = self.take()[1]
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.identifier()
            if bits is not None:
                self.ranges[name] = bits
            if direction in ("input", "output", "inout"):
                self.directions[name] = direction
            if self.take()[1] == ";":
                return

    def assignment(self):
        self.take("assign")
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            if len(left) != len(right):
                offset = self.tokens[self.position - 1][2]
                raise NetlistError(f"{self.path}:{self.line_of(offset)}: assignment of {len(right)} bits "
                                   f"to {len(left)}")
            self.aliases.extend(zip(left, right))
            if self.take()[1] == ";":
                return

    def instance(self):
        master_token = self.take()
        master = master_token[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            kind, text, offset = self.take()
            if text != ".":
                raise NetlistError(f"{self.path}:{self.line_of(offset)}: {name}: only named pins are read")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((master, name, pins, master_token[2]))

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            text = self.take()[1]
            depth += {"(": 1, ")": -1}.get(text, 0)

    # Expressions, as lists of bit names with the most significant first
    def expression(self):
        kind, text, offset = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return self.constant(text, offset)
        name = self.identifier()
        if self.peek()[1] != "[":
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        self.take("[")
        high = self.integer()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.integer()
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def constant(self, text, offset):
        match = re.fullmatch(r"(\d+)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
        if not match:
            raise NetlistError(f"{self.path}:{self.line_of(offset)}: unsized constant '{text}'")
        width = int(match.group(1))
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower()
        if base == "d":
            value = bin(int(digits))[2:] if digits.isdigit() else "x"
        else:
            per_digit = {"b": 1, "o": 3, "h": 4}[base]
            value = ""
            for digit in digits:
                if digit in "xz?":
                    value += ("x" if digit == "x" else "z") * per_digit
                else:
                    value += bin(int(digit, 16))[2:].zfill(per_digit)
        value = value.rjust(width, "0")[-width:]
        return [f"'{bit}" for bit in value]

    # Nets: assignments join bits, then every pin is listed by its net
    def root(self, bit):
        parent = self.parent
        while parent.get(bit, bit) != bit:
            parent[bit] = parent.get(parent[bit], parent[bit])
            bit = parent[bit]
        return bit

    def connect(self):
        for left, right in self.aliases:
            a, b = self.root(left), self.root(right)
            if a != b:
                # A constant or a port stays the name of its net
                if b.startswith("'") or self.port_of(b):
                    a, b = b, a
                self.parent[b] = a
        self.net_pins = {}
        for index, (master, name, pins, offset) in enumerate(self.instances):
            for pin, bits in pins.items():
                for bit in bits:
                    self.net_pins.setdefault(self.root(bit), []).append((index, pin))

    def has_output_bit(self, name, index):
        if self.directions.get(name) != "output" or name not in self.ranges:
            return False
        msb, lsb = self.ranges[name]
        return min(msb, lsb) <= index <= max(msb, lsb)

    def port_of(self, bit):
        return self.directions.get(bit.split("[")[0])


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

def display(name):
    return name[1:] if name.startswith("\\") else name


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.clock_memo = {}

    def driver(self, bit):
        """Returns ('port', name), ('const', value), ('cell', index, pin) or ('none', text)."""
        netlist = self.netlist
        net = netlist.root(bit)
        if net.startswith("'"):
            return ("const", net[1:])
        if netlist.port_of(net) == "input":
            return ("port", net)
        drivers = []
        unknown = []
        for index, pin in netlist.net_pins.get(net, []):
            master = netlist.instances[index][0]
            if STANDARD_CELL.search(master):
                if pin in STANDARD_OUTPUTS:
                    drivers.append((index, pin))
            else:
                unknown.append((index, pin))
        if len(drivers) > 1:
            names = ", ".join(display(netlist.instances[index][1]) for index, pin in drivers)
            return ("none", f"net {display(net)} has several drivers ({names})")
        if drivers:
            return ("cell", *drivers[0])
        if unknown:
            index, pin = unknown[0]
            master, name = netlist.instances[index][:2]
            return ("none", f"net {display(net)} has no cell driver and reaches {master} {display(name)} "
                            f"pin {pin}")
        return ("none", f"net {display(net)} has no driver")

    def input_bit(self, index, pin):
        bits = self.netlist.instances[index][2].get(pin)
        if not bits:
            master, name = self.netlist.instances[index][:2]
            raise NetlistError(f"{master} {display(name)} has no {pin} connection")
        return bits[0]

    def clock(self, bit):
        """Clock port behind a clock pin and the inversions on the way, or None and the fault."""
        start = self.netlist.root(bit)
        if start in self.clock_memo:
            return self.clock_memo[start]
        inversions = 0
        seen = set()
        net = start
        result = None
        while result is None:
            if net in seen:
                result = (None, f"clock net {display(net)} lies on a loop")
                break
            seen.add(net)
            source = self.driver(net)
            if source[0] == "port":
                result = (source[1], inversions)
            elif source[0] == "cell":
                index, pin = source[1], source[2]
                master = self.netlist.instances[index][0]
                if BUFFER.match(master):
                    net = self.netlist.root(self.input_bit(index, "A"))
                elif INVERTER.match(master):
                    inversions ^= 1
                    net = self.netlist.root(self.input_bit(index, "A"))
                elif CLOCK_GATE.match(master):
                    net = self.netlist.root(self.input_bit(index, "CLK"))
                else:
                    result = (None, f"clock passes through {master} {display(self.netlist.instances[index][1])}")
            elif source[0] == "const":
                result = (None, f"clock tied to {source[1]}")
            else:
                result = (None, source[1])
        self.clock_memo[start] = result
        return result

    def chain(self, number):
        """Flops from scan_in to scan_out, with the inversions and faults found."""
        netlist = self.netlist
        faults = []
        flops = []
        inversions = 0
        net = f"scan_out[{number}]"
        seen_nets = set()
        seen_flops = set()
        while True:
            root = netlist.root(net)
            if root in seen_nets:
                faults.append(f"loop at net {display(root)}")
                break
            seen_nets.add(root)
            source = self.driver(root)
            if source[0] == "port":
                port = source[1]
                if port != f"scan_in[{number}]":
                    faults.append(f"reaches {port} instead of scan_in[{number}]")
                break
            if source[0] == "const":
                faults.append(f"broken: tied to {source[1]} after {len(flops)} flops from the scan output")
                break
            if source[0] == "none":
                faults.append(f"broken after {len(flops)} flops from the scan output: {source[1]}")
                break
            index, pin = source[1], source[2]
            master, name = netlist.instances[index][:2]
            if SCAN_FLOP.match(master) and pin == "QN":
                if index in seen_flops:
                    faults.append(f"loop through {display(name)}")
                    break
                seen_flops.add(index)
                flops.append(index)
                inversions ^= 1
                net = self.input_bit(index, "SI")
            elif BUFFER.match(master) and pin == "Y":
                net = self.input_bit(index, "A")
            elif INVERTER.match(master) and pin == "Y":
                inversions ^= 1
                net = self.input_bit(index, "A")
            else:
                faults.append(f"broken: scan path passes through {master} {display(name)} pin {pin}")
                break
        flops.reverse()
        return flops, inversions, faults


# -----------------------------------------------------------------------------
# Shift count
# -----------------------------------------------------------------------------

def shift_count(edges):
    """Cycles from driving scan_in to reading the bit at scan_out.

    The testbench drives scan_in a quarter period after the rising edge and
    reads scan_out at three quarters. Time runs in quarter periods, rising
    edges at 0 and falling edges at 2 modulo 4.
    """
    time = 1
    for rising in edges:
        phase = 0 if rising else 2
        time += 1
        while time % 4 != phase:
            time += 1
    while time % 4 != 3:
        time += 1
    return (time - 3) // 4


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def trace(netlist, chain_count):
    tracer = Tracer(netlist)
    chains = []
    chained = set()
    for number in range(chain_count):
        if not netlist.has_output_bit("scan_out", number):
            chains.append({"number": number, "flops": [], "inversions": 0, "clock": None, "edges": [],
                           "faults": [f"scan_out[{number}] is not an output of the netlist"]})
            continue
        flops, inversions, faults = tracer.chain(number)
        clocks = set()
        edges = []
        for index in flops:
            if index in chained:
                faults.append(f"{display(netlist.instances[index][1])} lies on two chains")
            chained.add(index)
            master, name = netlist.instances[index][:2]
            port, detail = tracer.clock(tracer.input_bit(index, "CLK"))
            if port is None:
                faults.append(f"{display(name)}: {detail}")
                continue
            clocks.add(port)
            flop_rising = SCAN_FLOP.match(master).group(1) == "H"
            edges.append(flop_rising != bool(detail))
        if len(clocks) > 1:
            faults.append("mixed clock domains: " + ", ".join(sorted(clocks)))
        if not flops and not faults:
            faults.append("holds no flop")
        chains.append({"number": number, "flops": flops, "inversions": inversions,
                       "clock": ",".join(sorted(clocks)) or None, "edges": edges, "faults": faults})

    # Sequential cells left out of every chain
    loose = []
    for index, (master, name, pins, offset) in enumerate(netlist.instances):
        if OTHER_SEQUENTIAL.match(master) and index not in chained:
            loose.append(f"{master} {display(name)}")
    return chains, loose


def write_table(path, netlist_path, chains):
    count = len(chains)

    def row(values):
        return "'{" + ", ".join(values) + "}"

    lines = [
        f"// Scan chains of {netlist_path}",
        f"localparam int    CHAIN_COUNT = {count};",
        f"localparam string CHAIN_CLOCK   [{count}] = " + row(f'"{chain["clock"]}"' for chain in chains) + ";",
        f"localparam int    CHAIN_LENGTH  [{count}] = " + row(str(len(chain["flops"])) for chain in chains) + ";",
        f"localparam int    CHAIN_SHIFTS  [{count}] = " + row(str(shift_count(chain["edges"])) for chain in chains) + ";",
        f"localparam bit    CHAIN_INVERTS [{count}] = " + row(f"1'b{chain['inversions']}" for chain in chains) + ";",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a flat gate-level netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="okavango_mb")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--table", help="testbench include written when every chain traces")
    parser.add_argument("--report", help="text report")
    args = parser.parse_args()

    if args.table and Path(args.table).exists():
        Path(args.table).unlink()
    lines = []
    try:
        netlist = Netlist(args.netlist, args.top)
        chains, loose = trace(netlist, args.chains)
    except (OSError, NetlistError) as error:
        lines.append(f"scan_chains.py: cannot trace: {error}")
        chains, loose = None, []

    failed = chains is None
    if chains is not None:
        lines.append(f"netlist {args.netlist}: {len(netlist.instances)} instances")
        lines.append(f"{'chain':>5}  {'clock':<9} {'length':>6}  {'shifts':>6}  {'inverts':>7}  result")
        for chain in chains:
            verdict = "FAIL" if chain["faults"] else "pass"
            failed |= bool(chain["faults"])
            shifts = shift_count(chain["edges"]) if chain["edges"] else 0
            lines.append(f"{chain['number']:>5}  {chain['clock'] or '-':<9} {len(chain['flops']):>6}  "
                         f"{shifts:>6}  {chain['inversions']:>7}  {verdict}")
            for fault in chain["faults"]:
                lines.append(f"       {fault}")
            if chain["flops"]:
                first = display(netlist.instances[chain["flops"][0]][1])
                last = display(netlist.instances[chain["flops"][-1]][1])
                lines.append(f"       {first} .. {last}")
        total = sum(len(chain["flops"]) for chain in chains)
        lines.append(f"flops on chains: {total}")
        lines.append(f"sequential cells on no chain: {len(loose)}")
        for entry in loose[:20]:
            lines.append(f"       {entry}")
        failed |= bool(loose)
        if not failed and args.table:
            write_table(args.table, args.netlist, chains)
    lines.append("scan chains: FAIL" if failed else "scan chains: pass")

    text = "\n".join(lines)
    print(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
