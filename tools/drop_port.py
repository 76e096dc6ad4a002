#!/usr/bin/env python3
# =============================================================================
# drop_port.py : turn an output port of a netlist into a wire
# =============================================================================

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_port.py PORT NETLIST OUTPUT")
    port, source, target = sys.argv[1:]
    text = open(source).read()

    head = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not head:
        sys.exit(f"drop_port.py: no module header in {source}")
    names = [name.strip() for name in head.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_port.py: {port} is not a port of {source}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:head.start(1)] + kept + text[head.end(1):]

    declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
    text, count = declaration.subn(lambda match: "wire" + match.group(1) + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"drop_port.py: no output declaration of {port} in {source}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
