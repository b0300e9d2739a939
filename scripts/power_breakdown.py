#!/usr/bin/env python3
"""Breaks a signed-off layout's power down by clock level, register, unit and SRAM.

Reads the passes of scripts/power_breakdown.tcl (activity as simulated,
register data pins held, SRAM reads only, writes only, neither; the clock
nets with their pin and wire capacitance), the sign-off activity script and
the sign-off report, and writes the tables in reStructuredText. Any missing file, section or unreadable line is an error.
"""

import argparse
import collections
import json
import re
import sys

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
REGISTER = re.compile(r'dfrbp|dllrq')
GATE = re.compile(r'lgcp')
REPAIR = re.compile(r'^(rebuffer|split|hold|input|output|place|wire|max_cap|max_length|clone|gate_clone)\d')


class BreakdownError(Exception):
    pass


def read_pass(path, hold):
    """Sections of one pass: held count, instances, and (pass none) clock nets."""
    sections = {}
    current = None
    first = True
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip('\n')
            if first:
                if line != 'hold ' + hold:
                    raise BreakdownError(f"{path}: first line is '{line}', not 'hold {hold}'")
                first = False
                continue
            if line.startswith('section '):
                if current is not None:
                    raise BreakdownError(f"{path}:{number}: section inside section {current}")
                current = line.split()[1]
                sections[current] = []
            elif line.startswith('end '):
                name = line.split()[1]
                if name == 'report':
                    if current is not None:
                        raise BreakdownError(f"{path}:{number}: report ends inside section {current}")
                    sections['_complete'] = True
                    continue
                if name != current:
                    raise BreakdownError(f"{path}:{number}: end of {name} inside {current}")
                current = None
            elif current is not None:
                sections[current].append((number, line))
            else:
                raise BreakdownError(f"{path}:{number}: line outside any section: {line[:60]}")
    if first:
        raise BreakdownError(f"{path}: empty report")
    expected = ['held', 'instances'] + (['clock_nets', 'fanout'] if hold == 'none' else [])
    for name in expected + ['_complete']:
        if name not in sections:
            raise BreakdownError(f"{path}: no section {name.strip('_')}" if name != '_complete'
                                 else f"{path}: the report does not end")
        if name != '_complete' and not sections[name]:
            raise BreakdownError(f"{path}: section {name} is empty")
    instances = {}
    for number, line in sections['instances']:
        fields = line.split('\t')
        if len(fields) != 6:
            raise BreakdownError(f"{path}:{number}: instance line has {len(fields)} fields")
        try:
            instances[fields[0]] = (fields[1], *map(float, fields[2:]))
        except ValueError:
            raise BreakdownError(f"{path}:{number}: unreadable power figures")
    result = {'instances': instances, 'held': int(sections['held'][0][1])}
    if hold == 'none':
        nets = []
        for number, line in sections['clock_nets']:
            fields = line.split('\t')
            if len(fields) != 7:
                raise BreakdownError(f"{path}:{number}: clock net line has {len(fields)} fields")
            loads = fields[4].split(',') if fields[4] else []
            try:
                caps = (float(fields[5]), float(fields[6]))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unreadable capacitance")
            nets.append({'net': fields[0].replace('\\', ''), 'driver': fields[1].replace('\\', ''), 'cell': fields[2],
                         'level': int(fields[3]), 'loads': loads, 'pin_pf': caps[0], 'wire_pf': caps[1]})
        result['clock_nets'] = nets
        fanout = {}
        for number, line in sections['fanout']:
            fields = line.split('\t')
            if len(fields) != 2:
                raise BreakdownError(f"{path}:{number}: fanout line has {len(fields)} fields")
            fanout[fields[0].replace('\\', '')] = [load.replace('\\', '') for load in fields[1].split(',') if load]
        result['fanout'] = fanout
    return result


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity'):
                continue
            match = ACTIVITY.match(line.rstrip('\n'))
            if not match:
                raise BreakdownError(f"{path}:{number}: unreadable activity line")
            activity[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


def unit_of(instance):
    if '.' in instance:
        return re.sub(r'\[\d+\]', '[*]', instance.split('.')[0])
    if REPAIR.match(instance):
        return 'repair and port buffers'
    if instance.startswith('spare_'):
        return 'spare cells'
    return 'top level'


def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--passes', required=True, help='folder with pass_none.txt, pass_registers.txt, '
                        'pass_reads.txt, pass_writes.txt and pass_idle.txt')
    parser.add_argument('--activity', required=True)
    parser.add_argument('--report', help="the sign-off's report.json; without it, a trial's estimate")
    parser.add_argument('--title', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args(argv)

    try:
        passes = {hold: read_pass(f"{args.passes}/pass_{hold}.txt", hold)
                  for hold in ('none', 'registers', 'reads', 'writes', 'idle')}
        activity = read_activity(args.activity)
        figures = None
        if args.report:
            try:
                figures = json.load(open(args.report))['figures']
            except (OSError, ValueError, KeyError) as error:
                raise BreakdownError(f"{args.report}: {error}")
            for key in ('power_mw', 'clock_power_mw', 'leakage_power_mw', 'macro_power_mw', 'workload_ns'):
                if key not in figures:
                    raise BreakdownError(f"{args.report}: no figure {key}")
        base = passes['none']['instances']
        for hold in ('registers', 'reads', 'writes', 'idle'):
            if set(passes[hold]['instances']) != set(base):
                raise BreakdownError(f"pass {hold} has other instances than the pass as simulated")
            if passes[hold]['held'] == 0:
                raise BreakdownError(f"pass {hold} held no pin")

        total = sum(row[4] for row in base.values())
        if figures and abs(total * 1e3 - figures['power_mw']) > 0.005 * figures['power_mw']:
            raise BreakdownError(f"instances sum to {total * 1e3:.3f} mW, the sign-off gives {figures['power_mw']:.3f}")

        clk_rate = activity.get('clk', (0, 0))[0]
        if clk_rate <= 0:
            raise BreakdownError("no activity on clk")
        cycles_per_s = clk_rate / 2

        # clock network
        nets = passes['none']['clock_nets']
        drivers = {}
        for net in nets:
            if net['cell'] == 'port':
                continue
            drivers[net['driver']] = net
        clock_rows = collections.OrderedDict((key, [0, 0.0]) for key in (
            'root and branch buffers', 'leaf buffers', 'clock gates', 'spare clock gates',
            'clock wire', 'clock pin load'))
        for name, net in drivers.items():
            if name not in base:
                raise BreakdownError(f"clock driver {name} has no power row")
            cell, internal, switching, leakage, _ = base[name]
            pin_cap = net['pin_pf']
            wire_cap = net['wire_pf']
            share = wire_cap / (wire_cap + pin_cap) if wire_cap + pin_cap > 0 else 0.0
            if GATE.search(cell):
                key = 'spare clock gates' if name.startswith('spare_') else 'clock gates'
            elif any(REGISTER.search(load) or GATE.search(load) or load.startswith('RM_') for load in net['loads']):
                key = 'leaf buffers'
            else:
                key = 'root and branch buffers'
            clock_rows[key][0] += 1
            clock_rows[key][1] += internal + leakage
            clock_rows['clock wire'][1] += switching * share
            clock_rows['clock pin load'][1] += switching * (1 - share)
        clock_total = sum(row[1] for row in clock_rows.values())

        # registers
        held = passes['registers']['instances']
        registers = {name: row for name, row in base.items() if REGISTER.search(row[0])}
        reg_clock = sum(held[name][1] for name in registers)
        reg_internal = sum(row[1] for row in registers.values())
        reg_switching = sum(row[2] for row in registers.values())
        reg_leak = sum(row[3] for row in registers.values())

        # SRAMs
        macros = []
        for name, row in sorted(base.items()):
            if not row[0].startswith('RM_'):
                continue
            idle = passes['idle']['instances'][name][4]
            reads = passes['reads']['instances'][name][4] - idle
            writes = passes['writes']['instances'][name][4] - idle
            macros.append((name, row[0], row[4], reads, writes, row[4] - reads - writes - idle, idle,
                           activity.get(name + '.A_WEN', (0, 0))[1], activity.get(name + '.A_REN', (0, 0))[1]))

        # the rest by unit: a cell named in a unit keeps it; any other takes
        # the unit that most of its loads lead to (registers, SRAMs, ports)
        fanout = passes['none']['fanout']
        owner = {}

        def unit_by_loads(name, depth=0):
            if name in owner:
                return owner[name]
            if name.startswith('port:'):
                return 'ports'
            if '.' in name or name not in fanout or depth > 200:
                return unit_of(name)
            owner[name] = None
            votes = collections.Counter(unit_by_loads(load, depth + 1) for load in fanout[name])
            votes.pop(None, None)
            owner[name] = votes.most_common(1)[0][0] if votes else unit_of(name)
            return owner[name]

        units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, row in base.items():
            if name in drivers or name in registers or row[0].startswith('RM_'):
                continue
            if row[4] == 0 and re.match(r'sg13g2_(fill|decap|antenna)', row[0]):
                continue
            unit_name = unit_of(name)
            if unit_name in ('top level', 'repair and port buffers') and name in fanout:
                unit_name = unit_by_loads(name)
            unit = units[unit_name]
            unit[0] += 1
            unit[1] += row[1]
            unit[2] += row[2]
            unit[3] += row[4]
        logic_total = sum(unit[3] for unit in units.values())
        leakage = sum(row[3] for row in base.values())

        # registers by unit, with the share of cycles that clock them and the
        # share in which their value changes
        by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0, 0.0])
        groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, row in registers.items():
            clock_pin = name + ('.GATE_N' if 'dllrq' in row[0] else '.CLK')
            if clock_pin not in activity or name + '.Q' not in activity:
                raise BreakdownError(f"no activity for the clock or Q pin of {name}")
            clocked = activity[clock_pin][0] / 2 / cycles_per_s
            changed = activity[name + '.Q'][0] / cycles_per_s
            unit = by_unit[unit_of(name)]
            unit[0] += 1
            unit[1] += row[4]
            unit[2] += clocked
            unit[3] += changed
            if clocked >= 0.5 and changed < 0.01:
                unit[4] += 1
                unit[5] += row[4]
            group = re.sub(r'\[\d+\]', '[*]', name.split('$')[0])
            entry = groups[group]
            entry[0] += 1
            entry[1] += row[4]
            entry[2] += clocked
            entry[3] += changed
    except (OSError, BreakdownError) as error:
        print(f"power breakdown FAIL: {error}", file=sys.stderr)
        return 1

    if figures:
        summary = (f"Sign-off power {figures['power_mw']:.2f} mW over {figures['workload_ns']:.0f} ns "
                   f"(clock {figures['clock_power_mw']:.2f}, macros {figures['macro_power_mw']:.2f}, "
                   f"leakage {figures['leakage_power_mw']:.3f} mW); the instances sum to {total * 1e3:.2f} mW.")
    else:
        summary = (f"Trial estimate: the instances sum to {total * 1e3:.2f} mW, with wires estimated from "
                   f"placement and the workload's activity on the trial's netlist.")
    lines = [f".. generated by scripts/power_breakdown.py; do not edit", "",
             args.title, '~' * len(args.title), "", summary, ""]
    rows = [(key, count if key not in ('clock wire', 'clock pin load') else '', mw(power))
            for key, (count, power) in clock_rows.items()]
    rows.append(('clock network', len(drivers), mw(clock_total)))
    lines += ["Clock network (buffer and gate power is their own; wire and pin load are the switching of "
              "the clock nets, split by capacitance)", "", table(('part', 'cells', 'mW'), rows), ""]
    rows = [('clock pins (data pins held)', len(registers), mw(reg_clock)),
            ('data (as simulated, less the above)', '', mw(reg_internal - reg_clock)),
            ('output nets (switching)', '', mw(reg_switching)),
            ('leakage', '', mw(reg_leak)),
            ('registers', len(registers), mw(reg_internal + reg_switching + reg_leak))]
    lines += ["Registers", "", table(('part', 'cells', 'mW'), rows), ""]
    rows = [(name, cell, mw(tot), mw(rd), mw(wr), mw(both), mw(idle), f"{wen:.3f}", f"{ren:.3f}")
            for name, cell, tot, rd, wr, both, idle, wen, ren in macros]
    lines += ["SRAMs (reads: with A_WEN held low, less idle; writes: with A_REN held low, less idle; "
              "both: the rest)", "",
              table(('instance', 'macro', 'mW', 'reads', 'writes', 'both', 'idle', 'WEN duty', 'REN duty'), rows), ""]
    rows = [(unit, count, mw(internal), mw(switching), mw(power))
            for unit, (count, internal, switching, power) in sorted(units.items(), key=lambda item: -item[1][3])]
    rows.append(('logic', sum(unit[0] for unit in units.values()), '', '', mw(logic_total)))
    lines += ["Logic and repair cells by unit (no register, clock cell or SRAM)", "",
              table(('unit', 'cells', 'internal', 'switching', 'mW'), rows), "",
              f"Leakage of all cells: {mw(leakage)} mW.", ""]
    rows = [(unit, count, mw(power), f"{clocked / count:.3f}", f"{changed / count:.4f}", idle_count, mw(idle_power))
            for unit, (count, power, clocked, changed, idle_count, idle_power)
            in sorted(by_unit.items(), key=lambda item: -item[1][1])]
    lines += ["Registers by unit: share of cycles with a clock edge, share with a change of value, and the "
              "registers clocked in at least half the cycles whose value changes in under 1% of them", "",
              table(('unit', 'registers', 'mW', 'clocked', 'changed', 'idle-clocked', 'their mW'), rows), ""]
    waste = sorted(groups.items(), key=lambda item: -(item[1][1] * max(0.0, 1 - item[1][3] / max(item[1][2], 1e-9))))
    rows = [(group, count, mw(power), f"{clocked / count:.3f}", f"{changed / count:.4f}")
            for group, (count, power, clocked, changed) in waste[:15]]
    lines += ["The register groups with the most power clocked without a change", "",
              table(('register', 'bits', 'mW', 'clocked', 'changed'), rows), ""]
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines))
    print(f"power breakdown: {total * 1e3:.2f} mW; clock network {clock_total * 1e3:.2f}, registers "
          f"{(reg_internal + reg_switching + reg_leak) * 1e3:.2f}, SRAMs {sum(m[2] for m in macros) * 1e3:.2f}, "
          f"logic {logic_total * 1e3:.2f} mW -> {args.out}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
