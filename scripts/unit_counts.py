#!/usr/bin/env python3
"""Cells and flops of a flat gate netlist by unit (top-level instance).

    unit_counts.py NETLIST.v LIBERTY.. [-o REPORT]

Flops and named cells carry their unit in their instance name. A logic cell
with a made-up name belongs to the unit of the nearest register that it feeds
(a breadth-first search backwards from every register's inputs); cells that
feed only ports count as top-level logic. Flop counts are compared with the
budget table of the lodos-fex architecture, section Budgets.
"""

import argparse
import collections
import re
import sys

# unit groups of the budget table, with their planned flops
BUDGET = [
    ("discriminators", r"u_disc_\d+|g_disc\[\d+\]\.u_disc", 2100),
    ("sample packer", r"u_sample_packer", 800),
    ("input capture", r"u_capture", 220),
    ("bank ports", r"u_bank_\d|g_bank\[\d\]\.u_bank", 420),
    ("window queue", r"u_window_queue", 650),
    ("extractor side", r"u_scheduler|u_extractor|u_record_packer", 2500),
    ("output stage and FIFO", r"u_output_fifo", 160),
    ("register file and bridge", r"u_registers|u_apb_bridge", 600),
    ("reset synchronizers", r"u_core_reset_sync|u_apb_reset_sync", 0),
]

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\s*\((.*?)\)\s*,?\s*$")
END = re.compile(r"^\s*\);\s*$")


def read_liberty(paths):
    """Cell name -> (is_sequential, output pins)."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|latch)\s*\(", body))
            outputs = set(re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output', body))
            outputs |= set(re.findall(r'bus\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output', body))
            cells[name] = (sequential, outputs)
    if not cells:
        sys.exit("unit_counts.py: no cells in the Liberty files")
    return cells


def read_netlist(path):
    """Instances as (master, name, {pin: net})."""
    instances = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    current = (match.group(1), match.group(2).lstrip("\\"), {})
                continue
            if END.match(line):
                instances.append(current)
                current = None
                continue
            match = PIN.match(line)
            if not match:
                sys.exit(f"unit_counts.py: {path}:{number}: unparsed line: {line.strip()}")
            current[2][match.group(1)] = match.group(2).strip()
    if current is not None:
        sys.exit(f"unit_counts.py: {path}: instance {current[1]} is not closed")
    if not instances:
        sys.exit(f"unit_counts.py: {path}: no instances")
    return instances


def unit_of(name):
    """u_unit, or g_block[i].u_unit for an instance in a generate loop."""
    match = re.match(r"(u_\w+|g_\w+\[\d+\]\.u_\w+)\.", name)
    return match.group(1) if match else None


def group_of(unit):
    for group, pattern, _ in BUDGET:
        if re.fullmatch(pattern, unit):
            return group
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)

    driver = {}
    for master, name, pins in instances:
        if master not in cells:
            sys.exit(f"unit_counts.py: {name}: cell {master} is in no Liberty file")
        for pin, net in pins.items():
            if pin in cells[master][1] and net:
                driver[net] = name

    by_name = {name: (master, pins) for master, name, pins in instances}
    unit = {}
    queue = collections.deque()
    for master, name, pins in instances:
        named = unit_of(name)
        if named:
            unit[name] = named
            if cells[master][0] or master.startswith("RM_"):
                queue.append(name)

    # backwards from every register and macro, through unnamed logic
    while queue:
        name = queue.popleft()
        master, pins = by_name[name]
        for pin, net in pins.items():
            if pin in cells[master][1]:
                continue
            source = driver.get(net)
            if source is None or source in unit:
                continue
            source_master = by_name[source][0]
            if cells[source_master][0]:
                continue
            unit[source] = unit[name]
            queue.append(source)

    cell_count = collections.Counter()
    flop_count = collections.Counter()
    for master, name, pins in instances:
        owner = unit.get(name, "top-level logic")
        cell_count[owner] += 1
        if cells[master][0] and "gcp" not in master:
            flop_count[owner] += 1

    groups_cells = collections.Counter()
    groups_flops = collections.Counter()
    for owner in cell_count:
        group = group_of(owner) if unit_of(owner + ".") else owner
        groups_cells[group] += cell_count[owner]
        groups_flops[group] += flop_count[owner]

    lines = []
    lines.append(f"netlist {args.netlist}")
    lines.append(f"{'unit':<28} {'cells':>7} {'flops':>7} {'budget':>7} {'flops/budget':>12}")
    for group, _, budget in BUDGET + [("top-level logic", "", 0), ("other", "", 0)]:
        if group not in groups_cells and budget == 0:
            continue
        ratio = f"{groups_flops[group] / budget:.2f}" if budget else "-"
        lines.append(f"{group:<28} {groups_cells[group]:>7} {groups_flops[group]:>7} {budget or '-':>7} {ratio:>12}")
    total_budget = sum(budget for _, _, budget in BUDGET)
    total_flops = sum(groups_flops.values())
    lines.append(f"{'total':<28} {sum(groups_cells.values()):>7} {total_flops:>7} {total_budget:>7} "
                 f"{total_flops / total_budget:>12.2f}")
    lines.append("")
    lines.append(f"{'instance':<28} {'cells':>7} {'flops':>7}")
    for owner in sorted(cell_count, key=lambda key: (unit_of(key + ".") is None, key)):
        lines.append(f"{owner:<28} {cell_count[owner]:>7} {flop_count[owner]:>7}")
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
