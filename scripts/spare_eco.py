#!/usr/bin/env python3
"""Metal-only ECO: map a fix written in spare-cell kinds onto named spare
instances of a routed layout, and write the netlist edits for the ECO stage.

    spare_eco.py --fix FIX --netlist final.v --def final.def --spares spares.txt
                 --tcl edits.tcl --report report.txt [--used used.txt]

All cells of the fix go to the one spare cluster that has every kind they need
and the least summed distance to the layout pins they connect to. Each spare
input leaves its tie net, and each spare output gets a new net.
"""

import argparse
import re
import sys


def stop(message):
    print(f"spare-eco FAIL: {message}")
    sys.exit(1)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# layout netlist: instance -> (master, {pin: net})
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net and not net.startswith("{"):
                connections[pin] = clean(net)
        instances[clean(name)] = (master, connections)
    if not instances:
        stop(f"{path}: no instances read")
    return instances


# placed components of the DEF: instance -> (x, y) in um
def read_places(path):
    places = {}
    units = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
            elif line.startswith("END COMPONENTS"):
                break
    if not places:
        stop(f"{path}: no placed components read")
    return places


def read_spares(path):
    spares = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) < 5:
            stop(f"{path}: unparsed line: {line.strip()}")
        match = re.match(r"(spare_\d+_\d+)_", fields[0])
        if not match:
            stop(f"{path}: {fields[0]} is outside the cluster pattern")
        spares[fields[0]] = {"cluster": match.group(1), "master": fields[1],
                             "x": float(fields[2]), "y": float(fields[3])}
    if not spares:
        stop(f"{path}: no spares listed")
    return spares


def read_fix(path):
    cells, moves, frees = [], [], []
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] == "cell" and len(fields) >= 4:
            pins = {}
            for item in fields[3:]:
                if "=" not in item:
                    stop(f"{path}:{number}: {item} is not PIN=SOURCE")
                pin, source = item.split("=", 1)
                pins[pin] = source
            cells.append({"name": fields[1], "master": fields[2], "inputs": pins})
        elif fields[0] == "move" and len(fields) == 3:
            moves.append((fields[1], fields[2]))
        elif fields[0] == "free" and len(fields) == 2:
            frees.append(fields[1])
        else:
            stop(f"{path}:{number}: unparsed line: {line}")
    if not cells:
        stop(f"{path}: no cells")
    return cells, moves, frees


def split_pin(reference):
    if "/" not in reference:
        stop(f"{reference} is not INSTANCE/PIN")
    return reference.rsplit("/", 1)


OUTPUTS = ("X", "Y", "Q", "GCLK")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fix", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--spares", required=True, help="spare list of the layout")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", help="write the spares used here, one a line")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    places = read_places(args.def_file)
    spares = read_spares(args.spares)
    cells, moves, frees = read_fix(args.fix)
    names = {cell["name"] for cell in cells}
    if len(names) != len(cells):
        stop("a cell name is used twice")

    # every spare must still be free: inputs on tie cells, outputs open
    ties = {name for name, (master, _) in instances.items() if master in ("sg13g2_tielo", "sg13g2_tiehi")}
    tie_nets = {connections.get("L_LO") or connections.get("L_HI") for name, (master, connections)
                in instances.items() if name in ties}
    drivers = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if pin in OUTPUTS or pin in ("L_LO", "L_HI"):
                drivers[net] = (name, pin)
    free_spares = {}
    for name, spare in spares.items():
        if name not in instances:
            stop(f"spare {name} of the list is not in the netlist")
        master, connections = instances[name]
        if master != spare["master"]:
            stop(f"spare {name} is {master} in the netlist, {spare['master']} in the list")
        if master in ("sg13g2_tielo", "sg13g2_tiehi"):
            continue
        outputs = [pin for pin in connections if pin in OUTPUTS and pin != "Q"]
        inputs_tied = all(net in tie_nets for pin, net in connections.items()
                          if pin not in OUTPUTS and pin not in ("CLK", "SCD", "SCE"))
        if not outputs and inputs_tied:
            free_spares[name] = spare

    # net of a source: a layout pin, or the output of a cell of the fix
    def layout_net(reference):
        instance, pin = split_pin(reference)
        if instance not in instances:
            stop(f"{reference}: no instance {instance} in the layout")
        net = instances[instance][1].get(pin)
        if net is None:
            stop(f"{reference}: pin {pin} is unconnected in the layout")
        return net

    def source_place(reference):
        instance, _ = split_pin(reference)
        if instance in names:
            return None
        if instance not in places:
            stop(f"{reference}: {instance} is not placed in the DEF")
        return places[instance]

    # layout pins that each cell of the fix reaches, for its distance
    reach = {cell["name"]: [] for cell in cells}
    for cell in cells:
        for source in cell["inputs"].values():
            place = source_place(source)
            if place:
                reach[cell["name"]].append(place)
    for target, source in moves:
        instance, _ = split_pin(source)
        if instance in names:
            reach[instance].append(source_place(target))

    def distance(point, others):
        return sum(abs(point[0] - x) + abs(point[1] - y) for x, y in others)

    # the cluster with every kind needed and the least summed distance
    clusters = {}
    for name, spare in free_spares.items():
        clusters.setdefault(spare["cluster"], []).append(name)
    best = None
    for cluster, members in sorted(clusters.items()):
        pool = sorted(members)
        choice = {}
        cost = 0.0
        for cell in cells:
            options = [name for name in pool if spares[name]["master"] == cell["master"] and name not in choice.values()]
            if not options:
                break
            spare = min(options, key=lambda name: distance((spares[name]["x"], spares[name]["y"]), reach[cell["name"]]))
            choice[cell["name"]] = spare
            cost += distance((spares[spare]["x"], spares[spare]["y"]), reach[cell["name"]])
        else:
            if best is None or cost < best[0]:
                best = (cost, cluster, choice)
    if best is None:
        stop("no spare cluster holds every kind that the fix needs")
    cost, cluster, choice = best

    # edits
    commands = ["# generated by scripts/spare_eco.py from the fix in spare kinds: edits of the 2.0 layout's netlist"]
    new_nets = {}
    cut = []
    for cell in cells:
        spare = choice[cell["name"]]
        master = instances[spare][0]
        for pin, net in sorted(instances[spare][1].items()):
            if pin in OUTPUTS:
                stop(f"{spare}/{pin} is already connected")
        output = {"sg13g2_mux2_1": "X", "sg13g2_buf_4": "X"}.get(master, "Y")
        net = f"eco21_{cell['name']}"
        new_nets[cell["name"]] = (net, output)
        commands.append(f"eco_net {{{net}}}")
        commands.append(f"eco_connect {{{spare}}} {output} {{{net}}}")

    def resolve(reference):
        instance, pin = split_pin(reference)
        if instance in names:
            net, output = new_nets[instance]
            if pin != output:
                stop(f"{reference}: the output of {instance} is {output}")
            return net
        return layout_net(reference)

    for cell in cells:
        spare = choice[cell["name"]]
        connections = instances[spare][1]
        for pin, source in sorted(cell["inputs"].items()):
            if pin not in connections:
                stop(f"{spare} has no tied pin {pin}")
            cut.append((spare, pin, connections[pin]))
            commands.append(f"eco_disconnect {{{spare}}} {pin}")
            commands.append(f"eco_connect {{{spare}}} {pin} {{{resolve(source)}}}")
    changed = set()
    for target, source in moves:
        instance, pin = split_pin(target)
        changed.add(layout_net(target))
        net = resolve(source)
        if split_pin(source)[0] not in names:
            changed.add(net)
        commands.append(f"eco_disconnect {{{instance}}} {pin}")
        commands.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")
    for target in frees:
        instance, pin = split_pin(target)
        changed.add(layout_net(target))
        commands.append(f"eco_disconnect {{{instance}}} {pin}")
    for cell in cells:
        for source in cell["inputs"].values():
            instance, _ = split_pin(source)
            if instance not in names:
                changed.add(layout_net(source))
    tie_touched = sorted({net for _, _, net in cut})

    # report
    report = [f"cluster {cluster}, summed distance to the connected pins {cost:.0f} um"]
    report.append(f"spares used {len(cells)}")
    for cell in cells:
        spare = choice[cell["name"]]
        far = max((abs(spares[spare]['x'] - x) + abs(spares[spare]['y'] - y) for x, y in reach[cell["name"]]),
                  default=0.0)
        report.append(f"  {cell['name']:14s} {spare:24s} {spares[spare]['master']:16s} "
                      f"({spares[spare]['x']:.1f}, {spares[spare]['y']:.1f}), farthest pin {far:.0f} um")
    report.append(f"new nets {len(new_nets)}")
    for name, (net, output) in new_nets.items():
        report.append(f"  {net}")
    report.append(f"layout nets whose pins change {len(changed)}")
    for net in sorted(changed):
        report.append(f"  {net}")
    report.append(f"tie connections cut {len(cut)}, on {len(tie_touched)} tie nets")
    for spare, pin, net in cut:
        report.append(f"  {spare}/{pin} from {net}")
    report.append(f"nets to route {len(new_nets) + len(changed | set(tie_touched))}")

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    if args.used:
        with open(args.used, "w") as handle:
            handle.write("".join(f"{choice[cell['name']]}\n" for cell in cells))
    print("\n".join(report))


if __name__ == "__main__":
    main()
