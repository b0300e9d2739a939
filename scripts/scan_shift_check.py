#!/usr/bin/env python3
"""Scan shift check of a stitched netlist against the chain file of the stitch."""

import argparse
import os
import re
import sys

MARGIN = 64
MIN_COMPARED = 16

problems = []


def fail(message):
    problems.append(message)
    print(f"scan-check: {message}")


def stop(message):
    print(f"scan-check FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    """Chain index -> list of (name, kind, clock), in shift order from scan_in."""
    chains = {}
    declared = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            header = re.match(r"chain (\d+) scan_in\[(\d+)\] -> scan_out\[(\d+)\] flops (\d+)$", line.strip())
            element = re.match(r"\s+(\S+) (flop|lockup) (clk|apb_pclk)$", line.rstrip("\n"))
            if header:
                current = int(header.group(1))
                if int(header.group(2)) != current or int(header.group(3)) != current or current in chains:
                    stop(f"{path}:{number}: chain {current} is not stitched from scan_in[{current}] to scan_out[{current}]")
                chains[current] = []
                declared[current] = int(header.group(4))
            elif element and current is not None:
                # the stitch writes names in the database's form, brackets escaped
                chains[current].append((element.group(1).replace("\\", ""), element.group(2), element.group(3)))
            elif line.strip():
                stop(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not chains or sorted(chains) != list(range(len(chains))):
        stop(f"{path}: chains {sorted(chains)} are not numbered from 0")
    for chain, elements in chains.items():
        if len(flops_of(elements)) != declared[chain]:
            stop(f"{path}: chain {chain} lists {len(flops_of(elements))} flops under a header of {declared[chain]}")
    return chains


def flops_of(elements):
    return [element[0] for element in elements if element[1] == "flop"]


def read_netlist(path):
    """Names of every instance of the netlist, and of those with a scan data pin."""
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s+\w+", text, re.M):
        stop(f"{path}: no module")
    instances, flops = set(), set()
    for statement in text.split(";"):
        instance = re.match(r"\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            continue
        name = instance.group(2).lstrip("\\")
        instances.add(name)
        if re.search(r"\.SCD\s*\(", instance.group(3)):
            flops.add(name)
    return instances, flops


def prepare(args):
    chains = read_chains(args.chains)
    listed = [name for elements in chains.values() for name in flops_of(elements)]
    latches = [element[0] for elements in chains.values() for element in elements if element[1] == "lockup"]
    instances, netlist = read_netlist(args.netlist)
    if len(set(listed)) != len(listed):
        stop(f"{args.chains}: a flop is listed twice")
    # spare flops (release 2.0) stand outside the chains until an ECO uses one
    missing = sorted(name for name in netlist - set(listed) if not name.startswith("spare_"))
    unknown = sorted(set(listed) - netlist)
    if missing:
        stop(f"{len(missing)} scan flops of the netlist are in no chain, first {missing[0]}")
    if unknown:
        stop(f"{len(unknown)} flops of the chain file are no scan flops of the netlist, first {unknown[0]}")
    absent = [latch for latch in latches if latch not in instances]
    if absent:
        stop(f"lockup latch {absent[0]} of the chain file is not in the netlist")

    # one concatenation per chain, the flop nearest scan_in first
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_probes.svh"), "w") as probes:
        probes.write("task automatic write_chains(int fd, int cycle);\n")
        for chain, elements in sorted(chains.items()):
            names = [f"dut.\\{name} .Q" for name in flops_of(elements)]
            rows = [", ".join(names[start:start + 4]) for start in range(0, len(names), 4)]
            body = ",\n      ".join(rows)
            probes.write(f'  $fwrite(fd, "chain {chain} %0d %b\\n", cycle, {{\n      {body}}});\n')
        probes.write("endtask\n")

    longest = max(len(flops_of(elements)) for elements in chains.values())
    with open(os.path.join(args.out, "cycles"), "w") as handle:
        handle.write(f"{longest + MARGIN}\n")


def read_trace(path, chain_count):
    if not os.path.exists(path):
        stop(f"no trace {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not re.match(r"shift cycles \d+ apb_delay_ns [\d.]+$", lines[0]):
        stop(f"{path}: no header line")
    cycles = int(lines[0].split()[2])
    delay = float(lines[0].split()[4])
    if lines[-1] != "end":
        stop(f"{path}: the simulation did not finish")
    inputs, outputs, contents = [], [], {}
    for number, line in enumerate(lines[1:-1], 2):
        shift = re.match(r"(\d+) ([01xz]+) ([01xz]+)$", line)
        snapshot = re.match(r"chain (\d+) (\d+) ([01xz]+)$", line)
        if shift and int(shift.group(1)) == len(inputs):
            if len(shift.group(2)) != chain_count or len(shift.group(3)) != chain_count:
                stop(f"{path}:{number}: {chain_count} scan ports expected")
            if set(shift.group(2)) - set("01"):
                stop(f"{path}:{number}: scan_in is not driven")
            # %b prints bit 0 last
            inputs.append(shift.group(2)[::-1])
            outputs.append(shift.group(3)[::-1])
        elif snapshot and int(snapshot.group(2)) == len(inputs) - 1:
            contents.setdefault(int(snapshot.group(1)), []).append((int(snapshot.group(2)), snapshot.group(3)))
        else:
            stop(f"{path}:{number}: unparsed line: {line[:80]}")
    if len(inputs) != cycles:
        stop(f"{path}: {len(inputs)} of {cycles} shift cycles")
    return delay, inputs, outputs, contents


def source_of(outputs, inputs, chain, chain_count):
    """The (scan input, delay) that scan_out[chain] repeats, if any."""
    cycles = len(outputs)
    for delay in range(1, cycles - MIN_COMPARED + 1):
        for source in range(chain_count):
            if all(outputs[cycle][chain] == inputs[cycle - delay][source] for cycle in range(delay, cycles)):
                return source, delay
    return None


def judge_trace(path, chains):
    count = len(chains)
    delay, inputs, outputs, contents = read_trace(path, count)
    cycles = len(inputs)
    where = f"apb_pclk {delay:g} ns behind clk"

    for chain, elements in sorted(chains.items()):
        flops = flops_of(elements)
        length = len(flops)
        if cycles - length < MIN_COMPARED:
            fail(f"{where}: chain {chain}: {cycles} shift cycles do not flush {length} flops")
            continue

        # scan_out repeats scan_in exactly one chain length later
        unknown = [cycle for cycle in range(length, cycles) if outputs[cycle][chain] not in "01"]
        wrong = [cycle for cycle in range(length, cycles) if outputs[cycle][chain] != inputs[cycle - length][chain]]
        if unknown:
            fail(f"{where}: scan_out[{chain}] unknown in {len(unknown)} cycles after the chain filled, "
                 f"first cycle {unknown[0]}")
        elif wrong:
            found = source_of(outputs, inputs, chain, count)
            if found:
                fail(f"{where}: scan_out[{chain}] gives scan_in[{found[0]}] after {found[1]} cycles, "
                     f"the chain file has scan_in[{chain}] after {length}")
            else:
                fail(f"{where}: scan_out[{chain}] follows no scan input ({len(wrong)} wrong bits)")

        # in cycle c the flop at position p holds the bit shifted in at cycle c - p
        snapshots = contents.get(chain, [])
        if len(snapshots) < MIN_COMPARED or any(len(bits) != length for _, bits in snapshots):
            fail(f"{where}: chain {chain}: {len(snapshots)} snapshots of {length} flops, {MIN_COMPARED} needed")
            continue
        misplaced = {}
        for cycle, bits in snapshots:
            for position in range(1, length + 1):
                if bits[position - 1] != inputs[cycle - position][chain] and position not in misplaced:
                    misplaced[position] = (cycle, bits[position - 1])
        if misplaced:
            first = min(misplaced)
            cycle, value = misplaced[first]
            fail(f"{where}: chain {chain}: wrong bit at {len(misplaced)} of {length} positions, first at "
                 f"position {first} ({flops[first - 1]}, {value} in cycle {cycle})")
    return delay, cycles


def judge(args):
    chains = read_chains(args.chains)
    runs = [judge_trace(path, chains) for path in args.trace]
    lengths = [len(flops_of(elements)) for elements in chains.values()]
    lockups = sum(1 for elements in chains.values() for element in elements if element[1] == "lockup")
    delays = " and ".join(f"{delay:g}" for delay, _ in runs)
    if problems:
        print(f"scan-check FAIL: {len(problems)} problems in {len(chains)} chains")
        sys.exit(1)
    print(f"scan-check PASS: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {lockups} lockup latches, "
          f"{runs[0][1]} shift cycles with apb_pclk {delays} ns behind clk")


def main():
    parser = argparse.ArgumentParser(description="scan shift check of a stitched netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="flop probes and cycle count for the shift testbench")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="compare the shift traces with the chain file")
    verdict.add_argument("--chains", required=True)
    verdict.add_argument("--trace", required=True, nargs="+")
    args = parser.parse_args()

    for path in [args.chains] + ([args.netlist] if args.command == "prepare" else []):
        if not os.path.isfile(path):
            stop(f"no {path}")
    if args.command == "prepare":
        prepare(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
