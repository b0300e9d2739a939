#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets.

    check_floorplan.py --def PLACED.def --settings flow/settings.tcl
                       --floorplan floorplan.txt [--chains scan_chains.txt]

The scan chains are traced in the DEF itself, from scan_in to scan_out through
buffers, and compared with the stitching report. Any failed, missing or
unreadable item fails the run.
"""

import argparse
import re
import sys

UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
SCAN_CHAINS = 8
CHAIN_BALANCE = 0.10
LAYERS = ("Metal1", "Metal5")
GAP_DENSITY = 40
# bank: (column, row, DEF orientation); the bottom row is mirrored (MX is FS)
BANKS = {0: ("west", 0, "FS"), 1: ("west", 1, "N"), 2: ("east", 0, "FS"), 3: ("east", 1, "N")}
FIFO_ORIENTATION = "FS"

failures = []
notes = []


def fail(message):
    failures.append(message)


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def setting(values, name):
    if name not in values:
        fail(f"settings: no {name}")
        return None
    return values[name]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        sys.exit(f"check_floorplan.py: {path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"scale": scale, "die": [int(value) / scale for value in die.groups()]}

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            sys.exit(f"check_floorplan.py: {path}: no {name} section")
        return [item.strip() for item in match.group(1).split(";") if item.strip()]

    components = {}
    for item in section("COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            sys.exit(f"check_floorplan.py: unparsed component: {item[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for item in section("PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
        if not match:
            sys.exit(f"check_floorplan.py: unparsed pin: {item[:80]}")
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        pins[match.group(1).replace("\\", "")] = {
            "net": match.group(2).replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "use": "POWER" if "USE POWER" in item else "GROUND" if "USE GROUND" in item else "SIGNAL",
            "text": item,
        }
    design["pins"] = pins

    blockages = []
    match = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for item in [item.strip() for item in match.group(1).split(";") if item.strip()]:
            if not item.startswith("- PLACEMENT"):
                continue
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            if not rect:
                sys.exit(f"check_floorplan.py: unparsed blockage: {item[:80]}")
            partial = re.search(r"\+\s+PARTIAL\s+([\d.]+)", item)
            blockages.append({
                "box": [int(value) / scale for value in rect.groups()],
                "partial": float(partial.group(1)) if partial else None,
            })
    design["blockages"] = blockages

    nets = {}
    for item in section("NETS"):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            sys.exit(f"check_floorplan.py: unparsed net: {item[:80]}")
        name = match.group(1).replace("\\", "")
        body = match.group(2).split("+")[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
        routed_layers = re.findall(r"(?:ROUTED|NEW)\s+(\w+)", match.group(2))
        for layer in routed_layers:
            if layer not in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
                fail(f"routing: net {name} has wire on {layer}")
    design["nets"] = nets

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        sys.exit(f"check_floorplan.py: {path}: no ROW")
    site = re.search(r"^ROW\s+\S+\s+(\S+)", text, re.M).group(1)
    row_height = 3.78 if site == "CoreSite" else None
    if row_height is None:
        sys.exit(f"check_floorplan.py: {path}: unknown site {site}")
    design["core"] = [
        min(int(row[0]) for row in rows) / scale,
        min(int(row[1]) for row in rows) / scale,
        max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows) / scale,
        max(int(row[1]) for row in rows) / scale + row_height,
    ]

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        sys.exit(f"check_floorplan.py: {path}: no SPECIALNETS section")
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", special.group(1)))
    return design


def check_outline(design, report, values):
    lines = dict(line.split(None, 1) for line in report if line.strip())
    for key in ("utilization", "core_um", "die_um"):
        if key not in lines:
            fail(f"floorplan report: no {key}")
            return
    utilization = float(lines["utilization"])
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization at floorplan is {utilization:.3f}, target {UTILIZATION}")
    notes.append(f"utilization at floorplan {utilization:.4f}")
    width, height = (float(value) for value in lines["core_um"].split())
    if abs(width / height - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        fail(f"core is {width} x {height} um, width/height {width / height:.3f}, target {ASPECT}")
    die_width, die_height = (float(value) for value in lines["die_um"].split())
    left, bottom, right, top = design["die"]
    if abs(right - left - die_width) > 0.01 or abs(top - bottom - die_height) > 0.01:
        fail(f"DEF die {right - left} x {top - bottom} differs from the floorplan's {die_width} x {die_height}")
    notes.append(f"die {die_width} x {die_height} um, core {width} x {height} um")
    target = setting(values, "utilization")
    if target is not None and abs(float(target) - UTILIZATION) > 1e-9:
        fail(f"settings: utilization {target}, target {UTILIZATION}")


def macros_of(design):
    banks = {}
    fifo = None
    for name, component in design["components"].items():
        if not component["master"].startswith("RM_IHPSG13"):
            continue
        match = re.search(r"(?:u_bank_|g_bank\[)(\d)", name)
        if match:
            banks[int(match.group(1))] = (name, component)
        elif "u_output_fifo." in name:
            fifo = (name, component)
    return banks, fifo


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def check_macros(design, sizes, values):
    banks, fifo = macros_of(design)
    if sorted(banks) != [0, 1, 2, 3] or fifo is None:
        fail(f"macros: found banks {sorted(banks)} and FIFO {fifo is not None}")
        return
    left, bottom, right, top = design["die"]
    middle = (left + right) / 2
    boxes = {}
    for bank, (column, row, orientation) in BANKS.items():
        name, component = banks[bank]
        if component["orient"] != orientation:
            fail(f"macro {name} is {component['orient']}, target {orientation}")
        box = macro_box(component, sizes)
        boxes[bank] = box
        side = "west" if (box[0] + box[2]) / 2 < middle else "east"
        if side != column:
            fail(f"macro {name} is in the {side} column, target {column}")
    for west, east in ((0, 2), (1, 3)):
        if abs(boxes[west][1] - boxes[east][1]) > 0.01:
            fail(f"banks {west} and {east} are not in one row")
    if not boxes[0][3] < boxes[1][1]:
        fail("bank 0 is not below bank 1")
    name, component = fifo
    if component["orient"] != FIFO_ORIENTATION:
        fail(f"macro {name} is {component['orient']}, target {FIFO_ORIENTATION}")
    fifo_box = macro_box(component, sizes)
    if not fifo_box[1] > max(boxes[1][3], boxes[3][3]):
        fail("the FIFO is not above the banks")
    notes.append("macros: banks 0 and 2 FS (MX) below banks 1 and 3 N (R0), FIFO FS at the north")

    # keep-outs round each macro, and partial blockages over both gaps
    halo = min(float(setting(values, "halo_pin_side") or 0), float(setting(values, "halo_other_sides") or 0))
    left, bottom, right, top = design["core"]
    hard = [blockage["box"] for blockage in design["blockages"] if blockage["partial"] is None]
    for name, component in list(banks.values()) + [fifo]:
        box = macro_box(component, sizes)
        wanted = [max(box[0] - halo, left), max(box[1] - halo, bottom), min(box[2] + halo, right), min(box[3] + halo, top)]
        if not any(b[0] <= wanted[0] + 0.01 and b[1] <= wanted[1] + 0.01 and b[2] >= wanted[2] - 0.01
                   and b[3] >= wanted[3] - 0.01 for b in hard):
            fail(f"keep-out: no placement blockage covers {name} with a {halo} um halo")
    partial = [blockage for blockage in design["blockages"] if blockage["partial"] is not None]
    for west, east in ((0, 2), (1, 3)):
        gap = [boxes[west][2], boxes[west][1], boxes[east][0], boxes[west][3]]
        covering = [b for b in partial if b["box"][1] <= gap[1] + 0.01 and b["box"][3] >= gap[3] - 0.01
                    and b["box"][0] < gap[2] and b["box"][2] > gap[0]]
        if not covering:
            fail(f"gap between banks {west} and {east}: no partial blockage")
        elif any(b["partial"] > GAP_DENSITY for b in covering):
            fail(f"gap between banks {west} and {east}: density above {GAP_DENSITY}%")
    notes.append(f"keep-outs: {len(hard)} hard and {len(partial)} partial placement blockages")


def check_pins(design):
    left, bottom, right, top = design["die"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}

    def edge(pin):
        if pin["x"] is None:
            return "unplaced"
        distances = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom,
                     "north": top - pin["y"]}
        return min(distances, key=distances.get)

    expected = {"south": r"smp_.*", "north": r"hit_.*",
                "west": r"apb_.*|ts_sync|scan_.*|clk|rst_n"}
    for name, pin in signal_pins.items():
        side = edge(pin)
        wanted = [side_name for side_name, pattern in expected.items() if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))]
        if not wanted:
            fail(f"pin {name} belongs to no interface")
        elif side != wanted[0]:
            fail(f"pin {name} is on the {side} edge, target {wanted[0]}")
        if pin["layer"] not in ("Metal2", "Metal3", "Metal4", "Metal5", "Metal1"):
            fail(f"pin {name} is on {pin['layer']}")

    order = [f"smp_data[{bit}]" for bit in range(192)] + ["smp_valid"]
    missing = [name for name in order if name not in signal_pins]
    if missing:
        fail(f"sample bus pins missing: {missing[:4]}")
    else:
        xs = [signal_pins[name]["x"] for name in order]
        if any(b <= a for a, b in zip(xs, xs[1:])):
            fail("sample bus pins are not in channel order from west to east")
    height = top - bottom
    for name in ("clk", "rst_n"):
        if name in signal_pins and abs(signal_pins[name]["y"] - (bottom + top) / 2) > 0.15 * height:
            fail(f"pin {name} at y {signal_pins[name]['y']} is not in the middle of the west edge")
    supply_pins = [pin for pin in design["pins"].values() if pin["use"] != "SIGNAL"]
    if not supply_pins:
        fail("no supply pins")
    for pin in supply_pins:
        if "TopMetal1" not in pin["text"]:
            fail(f"supply pin {pin['net']} is not on TopMetal1")
    notes.append(f"pins: {len(signal_pins)} signal pins on their edges, {len(supply_pins)} supply pins")


def check_layers(design, values):
    low = setting(values, "min_routing_layer")
    high = setting(values, "max_routing_layer")
    if (low, high) != LAYERS:
        fail(f"settings: signal routing on {low} to {high}, target {LAYERS[0]} to {LAYERS[1]}")
    if "TopMetal2" in design["special_layers"]:
        fail("supply wires on TopMetal2")
    if "Metal5" not in design["special_layers"] or "TopMetal1" not in design["special_layers"]:
        fail(f"supply grid lacks Metal5 or TopMetal1: {sorted(design['special_layers'])}")
    notes.append(f"signal layers {low} to {high}; supply on {', '.join(sorted(design['special_layers']))}")


def check_chains(design, values, chain_file):
    chains = setting(values, "scan_chains")
    if chains is not None and int(chains) != SCAN_CHAINS:
        fail(f"settings: {chains} scan chains, target {SCAN_CHAINS}")
    components = design["components"]
    pins_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins_of.setdefault(inst, {})[pin] = net

    def is_scan_flop(master):
        return master.startswith("sg13g2_sdf")

    def is_lockup(name):
        return name.startswith("scan_lockup_")

    def next_elements(net):
        """Scan inputs reached from a net through buffers and hold delay cells only."""
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin))
                    continue
                master = components[inst]["master"] if inst in components else ""
                if pin == "SCD" and is_scan_flop(master):
                    found.append(("flop", inst))
                elif pin == "D" and is_lockup(inst):
                    found.append(("lockup", inst))
                elif pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate\w+)_", master):
                    output = pins_of.get(inst, {}).get("Y" if "inv" in master else "X")
                    if output:
                        stack.append(output)
        return found

    lengths = []
    for chain in range(SCAN_CHAINS):
        port = f"scan_in[{chain}]"
        if port not in design["pins"]:
            fail(f"scan: no pin {port}")
            continue
        net = design["pins"][port]["net"]
        flops = 0
        visited = set()
        while True:
            found = next_elements(net)
            if len(found) != 1:
                fail(f"scan chain {chain}: after {flops} flops the chain reaches {len(found)} scan inputs")
                break
            kind, name = found[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    fail(f"scan chain {chain} ends on {name}")
                break
            if name in visited:
                fail(f"scan chain {chain} loops at {name}")
                break
            visited.add(name)
            if kind == "flop":
                flops += 1
            net = pins_of.get(name, {}).get("Q")
            if net is None:
                fail(f"scan chain {chain}: {name} drives nothing")
                break
        lengths.append(flops)
    if len(lengths) == SCAN_CHAINS and all(lengths):
        mean = sum(lengths) / len(lengths)
        spread = (max(lengths) - min(lengths)) / mean
        if spread > CHAIN_BALANCE:
            fail(f"scan chains of {min(lengths)} to {max(lengths)} flops differ by {100 * spread:.1f}%")
        scan_flops = sum(1 for component in components.values() if is_scan_flop(component["master"]))
        plain_flops = sum(1 for component in components.values() if re.match(r"sg13g2_dfrbp", component["master"]))
        if plain_flops:
            fail(f"scan: {plain_flops} flops are not scan flops")
        if sum(lengths) != scan_flops:
            fail(f"scan: the chains hold {sum(lengths)} of {scan_flops} scan flops")
        notes.append(f"scan: {SCAN_CHAINS} chains of {min(lengths)} to {max(lengths)} flops ({100 * spread:.1f}%)")
    if chain_file:
        with open(chain_file) as handle:
            listed = [int(match.group(1)) for match in re.finditer(r"^chain \d+ .* flops (\d+)$", handle.read(), re.M)]
        if listed != lengths:
            fail(f"scan: the chain file lists {listed}, the DEF holds {lengths}")


def read_sizes(values):
    """Macro and cell sizes from the flow platform's LEF views."""
    import os
    root = os.environ.get("FLOW_HOME")
    if not root:
        sys.exit("check_floorplan.py: FLOW_HOME is not set")
    sizes = {}
    for cell in ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"):
        path = f"{root}/platforms/ihp-sg13g2/lef/{cell}.lef"
        with open(path) as handle:
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
        if not match:
            sys.exit(f"check_floorplan.py: {path}: no SIZE")
        sizes[cell] = (float(match.group(1)), float(match.group(2)))
    path = f"{root}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
    with open(path) as handle:
        cells = re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S | re.M)
    if not cells:
        sys.exit(f"check_floorplan.py: {path}: no cell sizes")
    for name, width, height in cells:
        sizes[name] = (float(width), float(height))
    return sizes


def report_utilization(design, sizes):
    """Cells and macros over the core, and standard cells over the core left free by the macros and their halos."""
    left, bottom, right, top = design["core"]
    core = (right - left) * (top - bottom)
    cells = 0.0
    macros = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            fail(f"utilization: no size for {master} ({name})")
            return
        if re.match(r"sg13g2_(fill|decap)", master):
            continue
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macros += width * height
        else:
            cells += width * height
    # the hard blockages are the macros with their halos, and do not overlap
    blocked = 0.0
    for blockage in design["blockages"]:
        if blockage["partial"] is None:
            x0, y0, x1, y1 = blockage["box"]
            blocked += (x1 - x0) * (y1 - y0)
    if blocked < macros:
        fail(f"utilization: hard blockages of {blocked:.0f} um2 cover less than the macros' {macros:.0f} um2")
        return
    free = core - blocked
    notes.append(f"utilization of the placed design: cells and macros over the core {100 * (cells + macros) / core:.1f}%, "
                 f"standard cells over the free core {100 * cells / free:.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--chains")
    args = parser.parse_args()

    values = read_settings(args.settings)
    design = read_def(args.def_file)
    with open(args.floorplan) as handle:
        report = handle.read().splitlines()
    sizes = read_sizes(values)

    check_outline(design, report, values)
    check_macros(design, sizes, values)
    check_pins(design)
    check_layers(design, values)
    check_chains(design, values, args.chains)
    report_utilization(design, sizes)

    for note in notes:
        print(f"ok   {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"check_floorplan.py: {len(failures)} failures on {args.def_file}")
    print(f"check_floorplan.py: PASS on {args.def_file}")


if __name__ == "__main__":
    main()
