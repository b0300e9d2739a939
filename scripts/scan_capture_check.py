#!/usr/bin/env python3
"""Scan capture check: flops behind a clock gate that is closed in capture must keep their bit."""

import argparse
import json
import os
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
CLOCK_PORTS = ("clk", "apb_pclk")
SHIFT_MARGIN = 16
SAMPLE_REGISTER = re.compile(r"u_capture\.sample_data\[(\d+)\]")
SAMPLE_BITS = 192


def stop(message):
    print(f"scan-capture-check FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    """Chain index -> list of flop names in shift order from scan_in; lockup latches left out."""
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
                if element.group(2) == "flop":
                    chains[current].append(element.group(1).replace("\\", ""))
            elif line.strip():
                stop(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not chains or sorted(chains) != list(range(len(chains))):
        stop(f"{path}: chains {sorted(chains)} are not numbered from 0")
    for chain, flops in chains.items():
        if len(flops) != declared[chain]:
            stop(f"{path}: chain {chain} lists {len(flops)} flops under a header of {declared[chain]}")
    return chains


def read_cells(path):
    """Cell name -> (inputs, outputs) from the kit's Verilog models."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for module in re.finditer(r"^\s*module\s+(\w+)\s*\(.*?\);(.*?)^\s*endmodule", text, re.S | re.M):
        body = module.group(2)
        inputs = [pin for group in re.findall(r"^\s*input\s+([^;]+);", body, re.M) for pin in re.split(r"\s*,\s*", group.strip())]
        outputs = [pin for group in re.findall(r"^\s*output\s+([^;]+);", body, re.M) for pin in re.split(r"\s*,\s*", group.strip())]
        cells[module.group(1)] = (inputs, outputs)
    if GATE_CELL not in cells:
        stop(f"{path}: no model of {GATE_CELL}")
    return cells


def net_name(text):
    """Connection text as a net name: escaped names lose their backslash and closing space."""
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """Input ports, and instance name -> (cell, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s+\w+", text, re.M):
        stop(f"{path}: no module")
    inputs = set()
    outputs = set()
    instances = {}
    for statement in text.split(";"):
        declaration = re.match(r"\s*(input|output)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*$", statement)
        if declaration:
            (inputs if declaration.group(1) == "input" else outputs).add(declaration.group(2))
            continue
        # An assign that drives an output port is never on a clock path.
        assignment = re.match(r"\s*assign\s+(\w+)\s*(?:\[\d+\])?\s*=", statement)
        if assignment and assignment.group(1) in outputs:
            continue
        if re.match(r"\s*assign\b", statement):
            stop(f"{path}: assign statements are not followed: {statement.strip()[:80]}")
        instance = re.match(r"\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not instance or instance.group(1) in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)", instance.group(3))}
        instances[instance.group(2).lstrip("\\")] = (instance.group(1), pins)
    return inputs, instances


class ClockTracer:
    """Follows a clock net back through buffers, delay cells and clock gates to a clock port."""

    def __init__(self, inputs, instances, cells):
        self.inputs = inputs
        self.instances = instances
        self.cache = {}
        self.drivers = {}
        for name, (cell, pins) in instances.items():
            if cell not in cells:
                continue
            for pin in cells[cell][1]:
                if pin in pins and pins[pin]:
                    self.drivers[pins[pin]] = (name, cell)

    def trace(self, net, what):
        """(clock port, gates from the sink outward, inversions) of a clock net."""
        start = net
        visited = []
        gates = []
        inversions = 0
        while True:
            if net in self.cache:
                port, more, more_inversions = self.cache[net]
                result = (port, gates + more, inversions + more_inversions)
                break
            if net in self.inputs:
                if net not in CLOCK_PORTS:
                    stop(f"the clock of {what} comes from the input {net}")
                result = (net, gates, inversions)
                break
            if net not in self.drivers:
                stop(f"the clock of {what}: net {net} has no driver")
            name, cell = self.drivers[net]
            pins = self.instances[name][1]
            visited.append((net, len(gates), inversions))
            if cell == GATE_CELL:
                gates.append(name)
                net = pins.get("CLK")
            elif re.fullmatch(r"sg13g2_(buf|dlygate4sd\d)_\d+", cell):
                net = pins.get("A")
            elif re.fullmatch(r"sg13g2_inv_\d+", cell):
                inversions += 1
                net = pins.get("A")
            else:
                stop(f"the clock of {what} passes through {cell} {name}, which the check does not follow")
            if net is None:
                stop(f"the clock of {what}: {cell} {name} has no clock input connected")
            if len(visited) > 200:
                stop(f"the clock of {what}: no clock port within 200 cells of {start}")
        port, all_gates, all_inversions = result
        for seen, gate_count, seen_inversions in visited:
            self.cache[seen] = (port, all_gates[gate_count:], all_inversions - seen_inversions)
        return result


def instance_reference(name):
    return f"dut.\\{name} "


def prepare(args):
    chains = read_chains(args.chains)
    cells = read_cells(args.cells)
    inputs, instances = read_netlist(args.netlist)
    tracer = ClockTracer(inputs, instances, cells)

    # every scan flop of the netlist is on a chain, with its clock traced to a port
    # spare flops (release 2.0) stand outside the chains until an ECO uses one
    scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins and not name.startswith("spare_")}
    listed = [name for flops in chains.values() for name in flops]
    if len(set(listed)) != len(listed):
        stop(f"{args.chains}: a flop is listed twice")
    if scan_flops != set(listed):
        missing = sorted(scan_flops - set(listed))
        unknown = sorted(set(listed) - scan_flops)
        stop(f"{len(missing)} scan flops of the netlist are on no chain and {len(unknown)} chain entries are no scan "
             f"flop of the netlist, first {(missing + unknown)[0]}")
    flop_gates = {}
    for name in listed:
        cell, pins = instances[name]
        if "CLK" not in pins or "Q" not in pins:
            stop(f"scan flop {cell} {name} has no CLK or Q connection")
        port, gates, inversions = tracer.trace(pins["CLK"], f"flop {name}")
        if inversions % 2:
            stop(f"flop {name} is clocked on the falling edge of {port}, which the check does not handle")
        flop_gates[name] = gates

    gate_names = sorted(name for name, (cell, pins) in instances.items() if cell == GATE_CELL)
    if not gate_names:
        stop(f"{args.netlist}: no {GATE_CELL} clock gate")
    gate_domains = {}
    for name in gate_names:
        pins = instances[name][1]
        if "CLK" not in pins or "GATE" not in pins or "SCE" not in pins:
            stop(f"clock gate {name} lacks a CLK, GATE or SCE connection")
        port, gates, inversions = tracer.trace(pins["CLK"], f"clock gate {name}")
        if inversions % 2:
            stop(f"clock gate {name} sees an inverted {port}")
        gate_domains[name] = port

    sample = {}
    for name in listed:
        found = SAMPLE_REGISTER.match(name)
        if found:
            sample[int(found.group(1))] = name
    if sorted(sample) != list(range(SAMPLE_BITS)):
        stop(f"found {len(sample)} of the {SAMPLE_BITS} flops of the sample register u_capture.sample_data")

    # probes for the testbench
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_capture_probes.svh"), "w") as probes:
        probes.write("task automatic write_flops(int fd, string tag);\n")
        for chain, flops in sorted(chains.items()):
            names = [f"{instance_reference(name)}.Q" for name in flops]
            body = ",\n      ".join(", ".join(names[start:start + 4]) for start in range(0, len(names), 4))
            probes.write(f'  $fwrite(fd, "flops %s {chain} %b\\n", tag, {{\n      {body}}});\n')
        probes.write("endtask\n\n")
        for pin in ("GATE", "SCE"):
            names = [f"{instance_reference(name)}.{pin}" for name in gate_names]
            body = ",\n      ".join(", ".join(names[start:start + 4]) for start in range(0, len(names), 4))
            probes.write(f"function automatic logic [{len(names) - 1}:0] gate_pins_{pin.lower()}();\n")
            probes.write(f"  return {{\n      {body}}};\nendfunction\n\n")
        names = [f"{instance_reference(sample[bit])}.Q" for bit in reversed(range(SAMPLE_BITS))]
        body = ",\n      ".join(", ".join(names[start:start + 4]) for start in range(0, len(names), 4))
        probes.write(f"function automatic logic [{SAMPLE_BITS - 1}:0] sample_register();\n")
        probes.write(f"  return {{\n      {body}}};\nendfunction\n")

    longest = max(len(flops) for flops in chains.values())
    with open(os.path.join(args.out, "cycles"), "w") as handle:
        handle.write(f"{longest + SHIFT_MARGIN} {longest}\n")
    with open(os.path.join(args.out, "clock_gates.json"), "w") as handle:
        json.dump({"gates": [[name, gate_domains[name]] for name in gate_names], "flops": flop_gates}, handle)
    gated = sum(1 for gates in flop_gates.values() if gates)
    print(f"scan-capture-check: {len(gate_names)} clock gates, {gated} of {len(listed)} scan flops behind one")


def read_trace(path, chains, gate_count):
    if not os.path.exists(path):
        stop(f"no trace {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not re.match(r"capture shift_cycles \d+ unload_cycles \d+ apb_delay_ns [\d.]+$", lines[0]):
        stop(f"{path}: no header line")
    shift_cycles, unload_cycles = int(lines[0].split()[2]), int(lines[0].split()[4])
    if lines[-1] != "end":
        stop(f"{path}: the simulation did not finish")
    width = len(chains)
    shifted, unloaded, flops, gates = [], [], {}, {}
    for number, line in enumerate(lines[1:-1], 2):
        bits = re.match(r"(in|out) (\d+) ([01xz]+)$", line)
        snapshot = re.match(r"flops (pre|post) (\d+) ([01xz]+)$", line)
        gate_line = re.match(r"gates (\w+) ([01xz]+) ([01xz]+)$", line)
        if bits:
            stream = shifted if bits.group(1) == "in" else unloaded
            if int(bits.group(2)) != len(stream) or len(bits.group(3)) != width:
                stop(f"{path}:{number}: out of order or not {width} bits wide")
            # %b prints bit 0 last
            stream.append(bits.group(3)[::-1])
        elif snapshot:
            chain = int(snapshot.group(2))
            if chain not in chains or len(snapshot.group(3)) != len(chains[chain]):
                stop(f"{path}:{number}: chain {chain} of the wrong length")
            flops[(snapshot.group(1), chain)] = snapshot.group(3)
        elif gate_line:
            if gate_line.group(1) not in CLOCK_PORTS or len(gate_line.group(2)) != gate_count \
                    or len(gate_line.group(3)) != gate_count:
                stop(f"{path}:{number}: not {gate_count} clock gates")
            # the gates are concatenated in list order, so the first gate prints first
            gates[gate_line.group(1)] = (gate_line.group(2), gate_line.group(3))
        else:
            stop(f"{path}:{number}: unparsed line: {line[:80]}")
    if len(shifted) != shift_cycles or len(unloaded) != unload_cycles:
        stop(f"{path}: {len(shifted)} of {shift_cycles} load cycles and {len(unloaded)} of {unload_cycles} unload cycles")
    for tag in ("pre", "post"):
        for chain in chains:
            if (tag, chain) not in flops:
                stop(f"{path}: no {tag}-capture snapshot of chain {chain}")
    for port in CLOCK_PORTS:
        if port not in gates:
            stop(f"{path}: no clock gate sample at the {port} capture edge")
    return shifted, unloaded, flops, gates


def judge(args):
    chains = read_chains(args.chains)
    if not os.path.isfile(args.map):
        stop(f"no {args.map}")
    with open(args.map) as handle:
        design = json.load(handle)
    gate_list = design["gates"]
    flop_gates = design["flops"]
    gate_index = {name: index for index, (name, port) in enumerate(gate_list)}
    shifted, unloaded, flops, samples = read_trace(args.trace, chains, len(gate_list))
    problems = []

    # each gate's enable and test pin as latched at its own clock's capture edge
    enable, test = {}, {}
    for index, (name, port) in enumerate(gate_list):
        enable[name] = samples[port][0][index]
        test[name] = samples[port][1][index]
    closed_gates = [name for name, _ in gate_list if enable[name] == "0"]
    open_gates = [name for name, _ in gate_list if enable[name] == "1"]
    test_high = [name for name, _ in gate_list if test[name] == "1"]

    counts = {"gated": 0, "closed": 0, "held": 0, "changed": 0, "unknown": 0}
    per_gate = {}
    for chain, names in sorted(chains.items()):
        length = len(names)
        if len(unloaded) < length:
            stop(f"chain {chain}: {len(unloaded)} unload cycles for {length} flops")
        if len(shifted) < length:
            stop(f"chain {chain}: {len(shifted)} load cycles for {length} flops")
        before, after = flops[("pre", chain)], flops[("post", chain)]
        load_errors = unload_errors = 0
        for position in range(1, length + 1):
            name = names[position - 1]
            loaded = shifted[len(shifted) - position][chain]
            out = unloaded[length - position][chain]
            if before[position - 1] != loaded:
                load_errors += 1
            if out != after[position - 1]:
                unload_errors += 1
            gates = flop_gates[name]
            if not gates:
                continue
            counts["gated"] += 1
            states = [enable[gate] for gate in gates]
            if "0" not in states:
                if set(states) != {"1"}:
                    counts["unknown"] += 1
                continue
            counts["closed"] += 1
            gate = gates[states.index("0")]
            tally = per_gate.setdefault(gate, [0, 0])
            if out == loaded:
                counts["held"] += 1
                tally[0] += 1
            else:
                counts["changed"] += 1
                tally[1] += 1
        if load_errors:
            problems.append(f"chain {chain}: {load_errors} of {length} flops do not hold the loaded pattern")
        if unload_errors:
            problems.append(f"chain {chain}: the unload differs from the flops after capture in {unload_errors} places")

    print(f"scan-capture-check: {len(gate_list)} clock gates at capture: {len(closed_gates)} closed (GATE 0), "
          f"{len(open_gates)} open, {len(gate_list) - len(closed_gates) - len(open_gates)} unknown; "
          f"test pin (SCE) at 1 on {len(test_high)}")
    print(f"scan-capture-check: {counts['gated']} scan flops behind a clock gate, {counts['closed']} behind a closed "
          f"one: {counts['held']} held, {counts['changed']} changed; {counts['unknown']} behind an unknown enable")
    changed_gates = sorted((tally[1], gate) for gate, tally in per_gate.items() if tally[1])
    for changed, gate in reversed(changed_gates[-10:]):
        held = per_gate[gate][0]
        print(f"scan-capture-check:   {gate} closed, SCE {test[gate]}: {changed} of {changed + held} flops changed")

    if not closed_gates or counts["closed"] == 0:
        problems.append("no scan flop sat behind a closed clock gate, so nothing was checked")
    if counts["changed"]:
        problems.append(f"{counts['changed']} flops behind a closed clock gate took a capture edge")
    for problem in problems:
        print(f"scan-capture-check: {problem}")
    if problems:
        print(f"scan-capture-check FAIL: {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        sys.exit(1)
    print(f"scan-capture-check PASS: {len(closed_gates)} closed gates, {counts['held']} flops behind them held")


def main():
    parser = argparse.ArgumentParser(description="scan capture check of clock gates in a stitched netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="probes, clock gate map and cycle count for the testbench")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--cells", required=True, help="the kit's Verilog cell models")
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="judge the capture trace")
    verdict.add_argument("--chains", required=True)
    verdict.add_argument("--map", required=True)
    verdict.add_argument("--trace", required=True)
    args = parser.parse_args()

    paths = [args.chains] + ([args.netlist, args.cells] if args.command == "prepare" else [])
    for path in paths:
        if not os.path.isfile(path):
            stop(f"no {path}")
    if args.command == "prepare":
        prepare(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
