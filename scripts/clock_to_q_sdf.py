#!/usr/bin/env python3
"""Clock-to-output delays for the flops of a netlist, as SDF."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"clock_to_q_sdf.py: {message}")


def flop_outputs(cell_models):
    """Cell name -> outputs reached from posedge CLK, for cells built on a flop primitive."""
    with open(cell_models) as handle:
        text = handle.read()
    flops = {}
    for module in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)^\s*endmodule", text, re.S | re.M):
        body = module.group(2)
        pins = re.findall(r"\(\s*posedge\s+CLK\s*=>\s*\(\s*(\w+)\s*:", body)
        if pins and re.search(r"^\s*ihp_dff", body, re.M):
            flops[module.group(1)] = sorted(set(pins))
    if not flops:
        fail(f"{cell_models}: no flop with a path from posedge CLK")
    return flops


def read_netlist(netlist):
    """Top module name and the set of instantiated cells."""
    with open(netlist) as handle:
        text = handle.read()
    top = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not top:
        fail(f"{netlist}: no module")
    masters = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M))
    return top.group(1), masters


def main():
    parser = argparse.ArgumentParser(description="clock-to-output SDF for the flops of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("cell_models")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--delay-ns", type=float, default=0.1)
    args = parser.parse_args()

    # The kit's models have zero delays, so a flop behind a clock gate or
    # buffer sees its edge after the flop feeding it has changed, and takes
    # the new value. A delay on flop outputs alone removes that race.
    flops = flop_outputs(args.cell_models)
    top, masters = read_netlist(args.netlist)
    used = sorted(masters & set(flops))
    if not used:
        fail(f"{args.netlist}: no flop of the cell models")

    delay = f"({args.delay_ns:g}) ({args.delay_ns:g})"
    with open(args.output, "w") as out:
        out.write(f'(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "{top}")\n (TIMESCALE 1ns)\n')
        for cell in used:
            out.write(f' (CELL (CELLTYPE "{cell}") (INSTANCE *)\n  (DELAY (ABSOLUTE\n')
            for pin in flops[cell]:
                out.write(f"   (IOPATH (posedge CLK) {pin} {delay})\n")
            out.write("  )))\n")
        out.write(")\n")
    print(f"clock_to_q_sdf.py: {args.delay_ns:g} ns on {', '.join(used)}")


if __name__ == "__main__":
    main()
