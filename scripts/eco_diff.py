#!/usr/bin/env python3
"""Functional ECO patch: from the released and the patched synthesized
netlists to the edits of the released layout's netlist.

Every register, clock gate, SRAM pin and output port of the patched netlist
is compared with the released one by bit-parallel random simulation, with
registers matched by their RTL name and held in RTL polarity. A point that
differs gets the patched netlist's fan-in cone, copied into the layout up to
registers and ports. A register whose stored polarity changed keeps its cell,
and its old output net is rebuilt by an inverter for the logic that still
reads it. Gates that then drive nothing are removed. The result is a Tcl
file of edits for the ECO stage and a report. The final netlist is proved
against the patched one by sign-off, so the simulation only has to find the
changes, not prove the rest equal.
"""

import argparse
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SEED = 20261220


def stop(message):
    print(f"eco-diff FAIL: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cell = Cell(name)
            cell.sequential = bool(re.search(r'\b(ff|latch|statetable|memory)\s*\(', body)) or \
                "clock_gating_integrated_cell" in body
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_body = block_at(body, bus.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', bus_body)
                width = bus_width(text, bus_body)
                names = [f"{bus.group(1)}[{index}]" for index in range(width)]
                if direction and direction.group(1) == "output":
                    for pin in names:
                        cell.outputs[pin] = None
                elif direction:
                    cell.inputs.extend(names)
            if any(function in ("IQ", "IQN") for function in cell.outputs.values()):
                cell.sequential = True
            cells[name] = cell
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    stop("unbalanced Liberty group")


def bus_width(text, bus_body):
    bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', bus_body)
    if not bus_type:
        stop("bus without bus_type")
    definition = re.search(r'type\s*\(\s*"?' + bus_type.group(1) + r'"?\s*\)\s*\{([^}]*)\}', text)
    width = re.search(r'bit_width\s*:\s*(\d+)', definition.group(1)) if definition else None
    if not width:
        stop(f"no width for bus type {bus_type.group(1)}")
    return int(width.group(1))


def compile_function(expression):
    """Liberty function -> Python expression over pin values v['PIN']."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!()*+^&|']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"({parse_not()} ^ MASK)"
        term = parse_atom()
        while peek() == "'":
            take()
            term = f"({term} ^ MASK)"
        return term

    def parse_atom():
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                stop(f"unbalanced function {expression}")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        return f"v[{token!r}]"

    python = parse_or()
    if position != len(tokens):
        stop(f"unparsed function {expression}")
    return eval(f"lambda v: {python}", {"MASK": MASK})


# ---------------------------------------------------------------------------
# Verilog netlists, as synthesis and the layout tool write them

class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        text = open(path).read()
        for direction, width, names in re.findall(r"\n\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        body = text[text.index(";", text.index("module")) + 1:]
        for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
            master, name, pins = match.groups()
            if master in ("input", "output", "wire", "module"):
                continue
            if master not in cells:
                stop(f"{path}: cell {master} of {name} is in no Liberty file")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
                if net.startswith("{"):
                    bits = [bit for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        if bit.strip():
                            connections[f"{pin}[{index}]"] = clean(bit)
                elif net:
                    connections[pin] = clean(net)
            self.instances[clean(name)] = [master, connections]
        self.index(cells)

    def index(self, cells):
        self.driver = {}
        self.loads = {}
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name, (master, connections) in self.instances.items():
            cell = cells[master]
            for pin, net in connections.items():
                if pin in cell.outputs:
                    if net in self.driver:
                        stop(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name in self.outputs:
            self.loads.setdefault(name, []).append(("port", name))


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_registers(path):
    """Register record of synthesis: instance -> (RTL name, inverted)."""
    registers = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            stop(f"{path}: unparsed line: {line.strip()[:80]}")
        source, fate, instance, pin, polarity, _ = fields
        if fate != "kept":
            continue
        if pin != "Q" or polarity not in ("same", "inverted"):
            stop(f"{path}: {source} is held at {pin} with polarity {polarity}")
        registers[instance] = (source, polarity == "inverted")
    return registers


def reset_value(instance):
    """Reset value of a flop as synthesis names it ($_DFF_PN0_, $_DFFE_PP1P_), or None."""
    match = re.search(r"\$_(?:SDFF|DFF|DFFE|SDFFE|ALDFF)_[NP]{1,2}([01])[NP]?_$", instance)
    return int(match.group(1)) if match else None


# ---------------------------------------------------------------------------
# Simulation of one netlist from common leaf values

class Model:
    def __init__(self, netlist, registers, cells, leaves):
        self.netlist = netlist
        self.cells = cells
        self.leaves = leaves
        self.by_source = {}
        for instance, (source, inverted) in registers.items():
            if instance not in netlist.instances:
                stop(f"{netlist.path}: register {instance} of the record is not in the netlist")
            self.by_source[source] = (instance, inverted)
        self.registers = registers
        self.values = {}
        self.functions = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(WIDTH)
        return self.leaves[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                stop(f"{self.netlist.path}: net {current} has no driver")
            name, pin = driver
            if name == "port":
                self.values[current] = self.leaf(("port", pin))
                stack.pop()
                continue
            master, connections = self.netlist.instances[name]
            cell = self.cells[master]
            if cell.sequential or cell.outputs[pin] is None:
                self.values[current] = self.sequential_output(name, pin)
                stack.pop()
                continue
            pending = [connections[p] for p in cell.inputs if p in connections and connections[p] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                function = compile_function(cell.outputs[pin])
                self.functions[(master, pin)] = function
            inputs = {p: self.values[connections[p]] for p in cell.inputs if p in connections}
            for p in cell.inputs:
                if p not in inputs:
                    stop(f"{self.netlist.path}: {name}/{p} is unconnected")
            self.values[current] = function(inputs)
            stack.pop()
        return self.values[net]

    def sequential_output(self, name, pin):
        if name in self.registers:
            source, inverted = self.registers[name]
            value = self.leaf(("reg", source))
            flip = inverted != (pin in ("Q_N", "QN"))
            return value ^ MASK if flip else value
        return self.leaf(("cell", name, pin))


def compare_points(model):
    """Point -> (signature, instance, pin) for every input of a register, cell
    with state and output port, in RTL polarity."""
    points = {}
    netlist = model.netlist
    for name, (master, connections) in netlist.instances.items():
        cell = model.cells[master]
        if not cell.sequential:
            continue
        register = model.registers.get(name)
        for pin in cell.inputs:
            net = connections.get(pin)
            if net is None:
                continue
            signature = model.value(net)
            if register:
                source, inverted = register
                if pin == "D" and inverted:
                    signature ^= MASK
                points[("reg", source, pin)] = (signature, name, pin)
            else:
                points[("cell", name, pin)] = (signature, name, pin)
        if register:
            source, inverted = register
            value = reset_value(name)
            if value is not None:
                points[("reg", source, "reset_value")] = (value, name, None)
    for port in netlist.outputs:
        points[("port", port)] = (model.value(port), "port", port)
    return points


# ---------------------------------------------------------------------------
# Edits of the layout netlist

class Patch:
    def __init__(self, layout, cells, prefix):
        self.layout = layout
        self.cells = cells
        self.prefix = prefix
        self.commands = []
        self.added = []
        self.removed = []
        self.count = 0

    def new_name(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def make_net(self, kind="net"):
        name = self.new_name(kind)
        self.commands.append(f"eco_net {brace(name)}")
        return name

    def make_instance(self, master):
        name = self.new_name("cell")
        self.commands.append(f"eco_instance {brace(name)} {master}")
        self.layout.instances[name] = [master, {}]
        self.added.append((name, master))
        return name

    def connect(self, instance, pin, net):
        connections = self.layout.instances[instance][1]
        if pin in connections:
            self.disconnect(instance, pin)
        self.commands.append(f"eco_connect {brace(instance)} {pin} {brace(net)}")
        connections[pin] = net

    def disconnect(self, instance, pin):
        connections = self.layout.instances[instance][1]
        if pin in connections:
            self.commands.append(f"eco_disconnect {brace(instance)} {pin}")
            del connections[pin]

    def remove(self, instance):
        for pin in list(self.layout.instances[instance][1]):
            self.disconnect(instance, pin)
        self.commands.append(f"eco_remove {brace(instance)}")
        self.removed.append((instance, self.layout.instances[instance][0]))
        del self.layout.instances[instance]


def brace(name):
    return "{" + name + "}"


def sweep(patch, cells, keep):
    """Removes gates of the layout that drive nothing, until none is left."""
    layout = patch.layout
    while True:
        layout.index(cells)
        dead = []
        for name, (master, connections) in layout.instances.items():
            cell = cells[master]
            if cell.sequential or not cell.outputs or name in keep:
                continue
            outputs = [connections.get(pin) for pin in cell.outputs]
            if all(net is None or not layout.loads.get(net) for net in outputs):
                dead.append(name)
        if not dead:
            return
        for name in sorted(dead):
            patch.remove(name)


def main():
    parser = argparse.ArgumentParser(description="functional ECO patch of a layout netlist")
    parser.add_argument("--old", required=True, help="synthesized netlist of the released layout")
    parser.add_argument("--old-registers", required=True)
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--layout", help="netlist of the released layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-twin", action="append", default=[], help="FLOP=SCANFLOP")
    parser.add_argument("--tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--equal", action="store_true",
                        help="only check that --old, a layout netlist, equals --new in functional mode")
    args = parser.parse_args()
    random.seed(SEED)
    if not args.equal and not (args.layout and args.tcl):
        stop("--layout and --tcl are needed unless --equal is given")

    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    if args.equal:
        check_equal(args, cells, old, new)
        return
    layout = Netlist(args.layout, cells)
    old_registers = read_registers(args.old_registers)
    new_registers = read_registers(args.new_registers)
    leaves = {}
    old_model = Model(old, old_registers, cells, leaves)
    new_model = Model(new, new_registers, cells, leaves)
    old_points = compare_points(old_model)
    new_points = compare_points(new_model)

    only_old = sorted(set(old_points) - set(new_points))
    only_new = sorted(set(new_points) - set(old_points))
    if only_old or only_new:
        stop(f"points of one netlist only: {only_old[:5]} {only_new[:5]}")
    changed = sorted(key for key in new_points if new_points[key][0] != old_points[key][0])
    flipped = sorted(source for source, (_, inverted) in new_model.by_source.items()
                     if old_model.by_source[source][1] != inverted)

    report = [f"compared points {len(new_points)}, {WIDTH} random vectors each"]
    report.append(f"changed points {len(changed)}")
    for key in changed:
        report.append("  " + " ".join(str(part) for part in key))
    report.append(f"registers with a new polarity {len(flipped)}")
    for source in flipped:
        report.append(f"  {source}")

    twins = dict(pair.split("=") for pair in args.scan_twin)
    patch = Patch(layout, cells, "eco")
    layout.index(cells)

    # registers whose stored polarity changed: the layout's flop takes the
    # patched polarity, and the logic that read the old output reads it
    # through an inverter, or directly where it only inverted it again
    layout_polarity = {source: old_model.by_source[source][1] for source in old_model.by_source}
    for source in flipped:
        old_instance = old_model.by_source[source][0]
        if ("reg", source, "reset_value") not in changed and ("reg", source, "D") not in changed:
            stop(f"{source} changed polarity but neither its data nor its reset value changed")
        master, connections = layout.instances[old_instance]
        old_q = connections["Q"]
        new_q = patch.make_net("q")
        patch.connect(old_instance, "Q", new_q)
        layout.index(cells)
        readers = list(layout.loads.get(old_q, []))
        kept = []
        for name, pin in readers:
            load_master = layout.instances[name][0] if name != "port" else None
            if load_master and load_master.startswith("sg13g2_inv_"):
                output = layout.instances[name][1]["Y"]
                for reader, reader_pin in list(layout.loads.get(output, [])):
                    patch.connect(reader, reader_pin, new_q)
            elif pin == "SCD" or (load_master and only_scan(layout, cells, name)):
                patch.connect(name, pin, new_q)
            else:
                kept.append((name, pin))
        if kept:
            inverter = patch.make_instance("sg13g2_inv_1")
            patch.connect(inverter, "A", new_q)
            patch.connect(inverter, "Y", old_q)
        layout_polarity[source] = new_model.by_source[source][1]
        report.append(f"  {old_instance}: Q to {new_q}, {len(kept)} loads behind an inverter")

    # the patched fan-in cone of each changed input
    copied = {}
    leaf_inverters = {}

    # Released nets that the layout still carries, by signature, so that a
    # patched cone ends where it meets logic that exists already. Nets that
    # are nearly constant are left out, since few vectors tell them apart.
    existing = {}
    floor = WIDTH // 64
    for net, driver in old.driver.items():
        if driver[0] == "port" or net not in layout.driver or layout.driver[net][0] == "port":
            continue
        if cells[old.instances[driver[0]][0]].sequential:
            continue
        signature = old_model.value(net)
        if floor <= bin(signature).count("1") <= WIDTH - floor:
            existing.setdefault(signature, net)

    def reused(net):
        """A layout net with the patched net's function, or its complement
        behind a new inverter; None if there is none."""
        signature = new_model.value(net)
        if signature in existing:
            return existing[signature]
        if signature ^ MASK in existing:
            source = existing[signature ^ MASK]
            if source not in leaf_inverters:
                inverter = patch.make_instance("sg13g2_inv_1")
                output = patch.make_net()
                patch.connect(inverter, "A", source)
                patch.connect(inverter, "Y", output)
                leaf_inverters[source] = output
            return leaf_inverters[source]
        return None

    def layout_net_of(net):
        """Layout net that carries the patched netlist's net, copying gates as needed."""
        if net in copied:
            return copied[net]
        driver = new.driver.get(net)
        if driver is None:
            stop(f"{args.new}: net {net} has no driver")
        name, pin = driver
        if name != "port" and not cells[new.instances[name][0]].sequential:
            match = reused(net)
            if match is not None:
                copied[net] = match
                return match
        if name == "port":
            result = port_net(layout, pin)
        else:
            master, connections = new.instances[name]
            cell = cells[master]
            if name in new_registers:
                source, inverted = new_registers[name]
                want = inverted != (pin in ("Q_N", "QN"))
                layout_instance = old_model.by_source[source][0]
                result = layout.instances[layout_instance][1]["Q"]
                if want != layout_polarity[source]:
                    if source not in leaf_inverters:
                        inverter = patch.make_instance("sg13g2_inv_1")
                        output = patch.make_net()
                        patch.connect(inverter, "A", result)
                        patch.connect(inverter, "Y", output)
                        leaf_inverters[source] = output
                    result = leaf_inverters[source]
            elif cell.sequential or cell.outputs[pin] is None:
                if name not in layout.instances:
                    stop(f"{name} of the patched netlist has no cell in the layout")
                result = layout.instances[name][1][pin]
            else:
                gate = patch.make_instance(master)
                output = patch.make_net()
                patch.connect(gate, pin, output)
                copied[net] = output
                for input_pin in cell.inputs:
                    patch.connect(gate, input_pin, layout_net_of(connections[input_pin]))
                result = output
        copied[net] = result
        return result

    # a register that changed polarity takes its patched data input too
    targets = []
    for source in flipped:
        key = ("reg", source, "D")
        if key not in changed:
            changed.append(key)
    for key in changed:
        if key[0] == "reg" and key[2] == "reset_value":
            source = key[1]
            new_instance = new_model.by_source[source][0]
            old_instance = old_model.by_source[source][0]
            new_master = twins.get(new.instances[new_instance][0], new.instances[new_instance][0])
            layout_master = layout.instances[old_instance][0]
            if reset_kind(new_master) != reset_kind(layout_master):
                stop(f"{source}: the layout's {layout_master} can't take the reset of {new_master}")
            continue
        signature, new_instance, pin = new_points[key]
        if key[0] == "reg":
            layout_instance = old_model.by_source[key[1]][0]
        elif key[0] == "cell":
            layout_instance = key[1]
        else:
            stop(f"output port {key[1]} changed; ports are frozen")
        net = new.instances[new_instance][1][pin]
        targets.append((layout_instance, pin, net))
    for layout_instance, pin, net in targets:
        patch.connect(layout_instance, pin, layout_net_of(net))

    keep = {name for name, _ in patch.added}
    sweep(patch, cells, keep)

    report.append(f"cells added {len(patch.added)}")
    for name, master in patch.added:
        report.append(f"  {name} {master}")
    report.append(f"cells removed {len(patch.removed)}")
    for name, master in patch.removed:
        report.append(f"  {name} {master}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    with open(args.tcl, "w") as handle:
        handle.write("# generated by scripts/eco_diff.py: edits of the released layout's netlist\n")
        handle.write("\n".join(patch.commands) + "\n")
    print("\n".join(report))


def check_equal(args, cells, layout, new):
    """The layout netlist against the patched synthesized one. Scan inputs,
    lockup latches and spare cells are the layout's alone, and the scan
    outputs are tied low in the RTL, so none of them is compared."""
    leaves = {}
    layout_model = Model(layout, read_registers(args.old_registers), cells, leaves)
    new_model = Model(new, read_registers(args.new_registers), cells, leaves)
    layout_points = compare_points(layout_model)
    new_points = compare_points(new_model)
    only_new = sorted(set(new_points) - set(layout_points))
    if only_new:
        stop(f"points of the patched netlist only: {only_new[:5]}")
    ignored = 0
    for key in sorted(set(layout_points) - set(new_points)):
        instance, pin = layout_points[key][1], layout_points[key][2]
        if pin in ("SCD", "SCE") or instance.startswith(("spare_", "scan_lockup_")):
            ignored += 1
            continue
        stop(f"point of the layout netlist only: {key}")
    scan_outputs = sorted(key for key in new_points if key[0] == "port" and key[1].startswith("scan_out"))
    changed = sorted(key for key in new_points
                     if key not in scan_outputs and new_points[key][0] != layout_points[key][0])
    report = [f"compared points {len(new_points) - len(scan_outputs)}, {WIDTH} random vectors each"]
    report.append(f"layout points not compared (scan inputs and outputs, lockup latches, spares) "
                  f"{ignored + len(scan_outputs)}")
    report.append(f"changed points {len(changed)}")
    for key in changed:
        report.append("  " + " ".join(str(part) for part in key))
    report.append("netlist check " + ("PASS" if not changed else "FAIL"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    if changed:
        sys.exit(1)


def port_net(layout, port):
    if port in layout.inputs:
        return port
    stop(f"port {port} is not an input of the layout")


def reset_kind(master):
    return "set" if "bbp" in master else "reset" if "rbp" in master else "none"


def only_scan(layout, cells, name):
    """True for a buffer whose loads, through further buffers, are all scan inputs."""
    master, connections = layout.instances[name]
    if not re.match(r"sg13g2_(buf|dlygate)", master):
        return False
    output = connections.get("X")
    for reader, pin in layout.loads.get(output, []):
        if reader == "port":
            return False
        if pin != "SCD" and not only_scan(layout, cells, reader):
            return False
    return True


if __name__ == "__main__":
    main()
