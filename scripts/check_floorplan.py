#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets.

    check_floorplan.py --def PLACED.def --settings flow/settings.tcl
                       --floorplan floorplan.txt [--chains scan_chains.txt]
                       [--release 2.0 --settings flow/settings_2.0.tcl
                        --spare-list spares.txt]

Release 2.1 is release 2.0's layout with some spares in use: a spare whose
output drives a net is used, and the reach is measured over the rest. Release
3.0 and 3.1 are held to release 2.0's outline and spare targets.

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

# Release 2.0: outline, the banks in one column bottom to top, spare cells
DIE_AREA_MAX = 1471000.0
STACK_ORIENTATIONS = {0: "N", 1: "FS", 2: "N", 3: "FS"}
SPARE_PREFIX = "spare_"
SPARE_PITCH_MAX = 200.0
SPARE_REACH = 200.0
SPARE_TIES = ("sg13g2_tielo", "sg13g2_tiehi")

failures = []
notes = []


def fail(message):
    failures.append(message)


def read_settings(paths):
    """Scalar settings; a later file overrides an earlier one, as in the flow."""
    values = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
                if match:
                    values[match.group(1)] = match.group(2)
    return values


def read_spare_kinds(paths):
    """The spare_cells list of the last settings file that has one: {cell: count}."""
    kinds = None
    for path in paths:
        with open(path) as handle:
            match = re.search(r"^set spare_cells \{(.*?)\}", handle.read(), re.S | re.M)
        if match:
            words = match.group(1).split()
            kinds = {words[index]: int(words[index + 1]) for index in range(0, len(words) - 1, 2)}
    return kinds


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


def check_outline(design, report, values, release):
    lines = dict(line.split(None, 1) for line in report if line.strip())
    for key in ("utilization", "core_um", "die_um"):
        if key not in lines:
            fail(f"floorplan report: no {key}")
            return
    utilization = float(lines["utilization"])
    if release == "1.0" and abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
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
    if release == "1.0":
        target = setting(values, "utilization")
        if target is not None and abs(float(target) - UTILIZATION) > 1e-9:
            fail(f"settings: utilization {target}, target {UTILIZATION}")
    else:
        area = (right - left) * (top - bottom)
        if area > DIE_AREA_MAX:
            fail(f"die area {area:.0f} um2, target at most {DIE_AREA_MAX:.0f}")
        notes.append(f"die area {area:.0f} um2 (at most {DIE_AREA_MAX:.0f})")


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


def check_stack(design, sizes, values, banks, fifo):
    """Release 2.0: banks 0 to 3 bottom to top in one column, FIFO above them."""
    boxes = {}
    for bank, orientation in STACK_ORIENTATIONS.items():
        name, component = banks[bank]
        if component["orient"] != orientation:
            fail(f"macro {name} is {component['orient']}, target {orientation}")
        boxes[bank] = macro_box(component, sizes)
    if len({round(box[0], 2) for box in boxes.values()}) != 1:
        fail("banks: not in one column")
    for lower, upper in ((0, 1), (1, 2), (2, 3)):
        if not boxes[lower][3] < boxes[upper][1]:
            fail(f"bank {lower} is not below bank {upper}")
    left, bottom, right, top = design["die"]
    middle = (boxes[0][0] + boxes[0][2]) / 2
    if abs(middle - (left + right) / 2) > 0.02 * (right - left):
        fail(f"bank column centred at x {middle:.1f}, not in the middle of the die")
    name, component = fifo
    if component["orient"] != FIFO_ORIENTATION:
        fail(f"macro {name} is {component['orient']}, target {FIFO_ORIENTATION}")
    if not macro_box(component, sizes)[1] > boxes[3][3]:
        fail("the FIFO is not above the banks")
    notes.append("macros: banks 0 to 3 in one column (N, FS, N, FS), FIFO FS at the north")
    check_keepouts(design, sizes, values, list(banks.values()) + [fifo])


def read_signal_pins(master):
    """Centres of a macro's signal pin shapes in its own frame, from the LEF."""
    import os
    path = f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2/lef/{master}.lef"
    with open(path) as handle:
        text = handle.read()
    centres = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        body = pin.group(2)
        if not re.search(r"USE\s+SIGNAL", body):
            continue
        for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body):
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
    if not centres:
        sys.exit(f"check_floorplan.py: {path}: no signal pin shapes")
    return centres


def placed_point(point, size, orient):
    """A point of a macro's own frame in the placed frame, origin at the placed box's corner."""
    x, y = point
    width, height = size
    transforms = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    return transforms[orient]


def pin_sides(component, sizes):
    """The sides of a placed macro that its signal pins lie on, with the pin count of each."""
    master = component["master"]
    width, height = sizes[master]
    placed_width, placed_height = (height, width) if component["orient"] in ("E", "W", "FE", "FW") else (width, height)
    sides = {}
    for point in read_signal_pins(master):
        x, y = placed_point(point, (width, height), component["orient"])
        distances = {"west": x, "east": placed_width - x, "south": y, "north": placed_height - y}
        side = min(distances, key=distances.get)
        sides[side] = sides.get(side, 0) + 1
    return sides


def check_east_fifo(design, sizes, values, banks, fifo):
    """Release 4.0: banks 0 to 3 bottom to top in one column west of the
    1024x64 FIFO, which stands turned against the east edge with every signal
    pin facing west, and a logic column between them."""
    boxes = {}
    for bank, orientation in STACK_ORIENTATIONS.items():
        name, component = banks[bank]
        if component["orient"] != orientation:
            fail(f"macro {name} is {component['orient']}, target {orientation}")
        boxes[bank] = macro_box(component, sizes)
    if len({round(box[0], 2) for box in boxes.values()}) != 1:
        fail("banks: not in one column")
    for lower, upper in ((0, 1), (1, 2), (2, 3)):
        if not boxes[lower][3] < boxes[upper][1]:
            fail(f"bank {lower} is not below bank {upper}")
    left, bottom, right, top = design["core"]
    name, component = fifo
    if component["master"] != "RM_IHPSG13_1P_1024x64_c2_bm_bist":
        fail(f"FIFO macro {name} is {component['master']}, target RM_IHPSG13_1P_1024x64_c2_bm_bist")
    sides = pin_sides(component, sizes)
    if list(sides) != ["west"]:
        fail(f"macro {name} at {component['orient']} has its signal pins on "
             f"{', '.join(f'{side} ({count})' for side, count in sorted(sides.items()))}, target all west, facing the logic")
    fifo_box = macro_box(component, sizes)
    if right - fifo_box[2] > 1.0:
        fail(f"the FIFO ends at x {fifo_box[2]:.2f}, not against the core's east edge {right:.2f}")
    halo = float(setting(values, "halo_pin_side") or 0) + float(setting(values, "halo_other_sides") or 0)
    column = fifo_box[0] - boxes[0][2] - halo
    if column < 100.0:
        fail(f"logic column between stack and FIFO {column:.1f} um, at least 100 um wanted")
    west = boxes[0][0] - left
    if west > 0.01 and west - float(setting(values, "halo_other_sides") or 0) < 100.0:
        fail(f"logic column west of the stack {west:.1f} um: the stack stands on the edge or 100 um away")
    notes.append(f"macros: banks 0 to 3 in one column (N, FS, N, FS), {west:.1f} um from the west edge, "
                 f"FIFO {component['orient']} on the east edge with its {sum(sides.values())} signal pin shapes "
                 f"facing {', '.join(sorted(sides))}, logic column {column:.1f} um between them")
    check_keepouts(design, sizes, values, list(banks.values()) + [fifo])


def check_keepouts(design, sizes, values, macros):
    halo = min(float(setting(values, "halo_pin_side") or 0), float(setting(values, "halo_other_sides") or 0))
    left, bottom, right, top = design["core"]
    hard = [blockage["box"] for blockage in design["blockages"] if blockage["partial"] is None]
    for name, component in macros:
        box = macro_box(component, sizes)
        wanted = [max(box[0] - halo, left), max(box[1] - halo, bottom), min(box[2] + halo, right), min(box[3] + halo, top)]
        if not any(b[0] <= wanted[0] + 0.01 and b[1] <= wanted[1] + 0.01 and b[2] >= wanted[2] - 0.01
                   and b[3] >= wanted[3] - 0.01 for b in hard):
            fail(f"keep-out: no placement blockage covers {name} with a {halo} um halo")
    notes.append(f"keep-outs: {len(hard)} hard placement blockages")


def check_macros(design, sizes, values, release):
    banks, fifo = macros_of(design)
    if sorted(banks) != [0, 1, 2, 3] or fifo is None:
        fail(f"macros: found banks {sorted(banks)} and FIFO {fifo is not None}")
        return
    if release == "4.0":
        check_east_fifo(design, sizes, values, banks, fifo)
        return
    if release != "1.0":
        check_stack(design, sizes, values, banks, fifo)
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
        scan_flops = sum(1 for name, component in components.items()
                         if is_scan_flop(component["master"]) and not name.startswith(SPARE_PREFIX))
        plain_flops = sum(1 for name, component in components.items()
                          if re.match(r"sg13g2_dfrbp", component["master"]) and not name.startswith(SPARE_PREFIX))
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


def check_spares(design, sizes, values, kinds, spare_list, release):
    """Spare clusters: every kind in each, locked, inputs tied, none far from any row."""
    if kinds is None:
        fail("settings: no spare_cells")
        return
    pitch = float(setting(values, "spare_pitch") or 0)
    if not 0 < pitch <= SPARE_PITCH_MAX:
        fail(f"settings: spare pitch {pitch} um, target at most {SPARE_PITCH_MAX}")
    components = design["components"]
    spares = {name: component for name, component in components.items() if name.startswith(SPARE_PREFIX)}
    clusters = {}
    for name, component in spares.items():
        match = re.match(SPARE_PREFIX + r"(\d+_\d+)_", name)
        if not match:
            fail(f"spare {name}: name outside the cluster pattern")
            continue
        clusters.setdefault(match.group(1), []).append((name, component))
    if not clusters:
        fail("spares: none in the DEF")
        return
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst in components and components[inst]["master"] in SPARE_TIES:
                drivers[net] = inst
    inputs = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            inputs.setdefault(inst, {})[pin] = net
    # used: an input off the tie cells, or an output that reaches a cell that
    # is no spare (a spare clock gate drives its spare flop)
    used = set()
    for name in spares:
        if components[name]["master"] in SPARE_TIES:
            continue
        for pin, net in inputs.get(name, {}).items():
            if pin in ("GCLK", "Q", "X", "Y"):
                if any(not inst.startswith(SPARE_PREFIX) for inst, _ in design["nets"][net]):
                    used.add(name)
            elif pin not in ("CLK", "SCD", "SCE") and net not in drivers:
                used.add(name)
    if used and release != "2.1":
        fail(f"spares: {len(used)} drive a net, none may before release 2.1: {sorted(used)[:5]}")
    counts = {kind: 0 for kind in kinds}
    for cluster, members in sorted(clusters.items()):
        found = {}
        for name, component in members:
            found[component["master"]] = found.get(component["master"], 0) + 1
            if component["status"] not in ("FIXED", "COVER"):
                fail(f"spare {name} is {component['status']}, not locked")
        for kind, count in kinds.items():
            if found.get(kind, 0) != count:
                fail(f"spare cluster {cluster}: {found.get(kind, 0)} of {kind}, target {count}")
            counts[kind] += found.get(kind, 0)
        for name, component in members:
            if component["master"] in SPARE_TIES or name in used:
                continue
            for pin, net in inputs.get(name, {}).items():
                if pin in ("CLK", "SCD", "SCE", "GCLK", "Q", "X", "Y"):
                    continue
                if net not in drivers:
                    fail(f"spare {name}: input {pin} on {net}, not on a spare tie cell")
            if re.match(r"sg13g2_s?dfrbp", component["master"]) and "CLK" not in inputs.get(name, {}):
                fail(f"spare {name}: no clock")

    # Largest distance, along the routing grid, from a free row point to the
    # nearest spare of each kind, on a 10 um raster of the rows outside the
    # hard blockages
    left, bottom, right, top = design["core"]
    hard = [blockage["box"] for blockage in design["blockages"] if blockage["partial"] is None]
    places = {kind: [] for kind in kinds}
    for name, component in spares.items():
        if component["master"] in places and name not in used:
            width, height = sizes[component["master"]]
            places[component["master"]].append((component["x"] + width / 2, component["y"] + height / 2))
    worst = {kind: (0.0, None) for kind in kinds}
    step = 10.0
    y = bottom + step / 2
    while y < top:
        x = left + step / 2
        while x < right:
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in hard):
                for kind, points in places.items():
                    nearest = min((abs(x - px) + abs(y - py) for px, py in points), default=float("inf"))
                    if nearest > worst[kind][0]:
                        worst[kind] = (nearest, (x, y))
            x += step
        y += step
    for kind, (distance, point) in worst.items():
        if distance > SPARE_REACH and release == "2.1":
            notes.append(f"spares: the row point ({point[0]:.0f}, {point[1]:.0f}) lies {distance:.0f} um from the "
                         f"nearest unused {kind}")
        elif distance > SPARE_REACH:
            fail(f"spares: the row point ({point[0]:.0f}, {point[1]:.0f}) lies {distance:.0f} um from the nearest "
                 f"{kind}, target at most {SPARE_REACH:.0f}")
    farthest = max(distance for distance, point in worst.values())
    notes.append(f"spares: {len(clusters)} clusters, {len(spares)} cells "
                 f"({', '.join(f'{count} {kind}' for kind, count in counts.items())}), {len(used)} used; "
                 f"farthest row point {farthest:.0f} um from an unused spare of its kind "
                 f"({'no target' if release == '2.1' else f'at most {SPARE_REACH:.0f}'})")

    if spare_list:
        with open(spare_list, "w") as handle:
            handle.write(f"# lodos_fex release {release} spare cells, from the final layout by "
                         f"scripts/check_floorplan.py\n")
            if release == "2.1":
                handle.write("# instance cell x_um y_um orientation state (lower left corner, die origin; "
                             "used or free)\n")
            else:
                handle.write("# instance cell x_um y_um orientation (lower left corner, die origin)\n")
            for name in sorted(spares):
                component = spares[name]
                state = (" used" if name in used else " free") if release == "2.1" else ""
                handle.write(f"{name} {component['master']} {component['x']:.2f} {component['y']:.2f} "
                             f"{component['orient']}{state}\n")


def read_sizes(values):
    """Macro and cell sizes from the flow platform's LEF views."""
    import os
    root = os.environ.get("FLOW_HOME")
    if not root:
        sys.exit("check_floorplan.py: FLOW_HOME is not set")
    sizes = {}
    for cell in ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
                 "RM_IHPSG13_1P_1024x64_c2_bm_bist"):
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
    parser.add_argument("--settings", required=True, action="append", help="given again, it overrides")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--release", default="1.0", choices=("1.0", "2.0", "2.1", "3.0", "3.1", "4.0"))
    parser.add_argument("--spare-list", help="releases 2.0 and later: write the spare cells and their places here")
    args = parser.parse_args()

    values = read_settings(args.settings)
    design = read_def(args.def_file)
    with open(args.floorplan) as handle:
        report = handle.read().splitlines()
    sizes = read_sizes(values)

    check_outline(design, report, values, args.release)
    check_macros(design, sizes, values, args.release)
    check_pins(design)
    check_layers(design, values)
    check_chains(design, values, args.chains)
    report_utilization(design, sizes)
    if args.release in ("2.0", "2.1", "3.0", "3.1", "4.0"):
        check_spares(design, sizes, values, read_spare_kinds(args.settings), args.spare_list, args.release)

    for note in notes:
        print(f"ok   {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"check_floorplan.py: {len(failures)} failures on {args.def_file}")
    print(f"check_floorplan.py: PASS on {args.def_file}")


if __name__ == "__main__":
    main()
