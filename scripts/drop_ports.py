#!/usr/bin/env python3
"""Turn output ports of a flat netlist's top module into internal wires.

    drop_ports.py NETLIST.v PORT.. OUTPUT.v

An equivalence check compares the netlist in functional mode, where the scan
outputs that layout adds have no counterpart in the RTL.
"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST.v PORT.. OUTPUT.v")
    source, ports, target = sys.argv[1], sys.argv[2:-1], sys.argv[-1]
    with open(source) as handle:
        text = handle.read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports.py: {source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports.py: {source}: no port {port}")
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports.py: {source}: {port} is not declared as an output")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
