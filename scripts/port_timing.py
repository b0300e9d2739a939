#!/usr/bin/env python3
"""Port timing of the block's functional timing models, as a reStructuredText table."""

import argparse
import bisect
import re
import sys

APB_PERIOD = 20.0


def port_groups(core_period):
    """name, pins, direction, clock, period, budget (None: none)"""
    scan_budget = 0.25 * core_period
    return [
        ("``smp_data``, ``smp_valid``", ["smp_data[*]", "smp_valid"], "input", "clk", core_period, 2.6),
        ("``ts_sync``", ["ts_sync"], "input", "clk", core_period, 2.5),
        ("``hit_ready``", ["hit_ready"], "input", "clk", core_period, 3.6),
        ("``apb_*`` inputs", ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr[*]", "apb_pwdata[*]"],
         "input", "apb_pclk", APB_PERIOD, 9.0),
        ("``scan_in``", ["scan_in[*]"], "input", "clk", core_period, scan_budget),
        ("``scan_en``, ``scan_mode``", ["scan_en", "scan_mode"], "input", "clk", core_period, scan_budget),
        ("``rst_n``", ["rst_n"], "input", "clk", core_period, None),
        ("``rst_n``", ["rst_n"], "input", "apb_pclk", APB_PERIOD, None),
        ("``apb_presetn``", ["apb_presetn"], "input", "apb_pclk", APB_PERIOD, None),
        ("``hit_data``, ``hit_valid``", ["hit_data[*]", "hit_valid"], "output", "clk", core_period, 3.6),
        ("``apb_*`` outputs", ["apb_prdata[*]", "apb_pready", "apb_pslverr"], "output", "apb_pclk", APB_PERIOD, 8.0),
        ("``scan_out``", ["scan_out[*]"], "output", "clk", core_period, scan_budget),
    ]


# held at 0 by case analysis in the functional mode, so without arcs
HELD = {"scan_en", "scan_mode"}


# Liberty reader: groups, simple and complex attributes

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([(){};:,])|([^\s(){};:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty near offset {position}")
            return
        position = match.end()
        quoted, punctuation, word = match.groups()
        if quoted is not None:
            yield ("string", quoted.replace("\\\n", ""))
        elif punctuation is not None:
            yield ("punct", punctuation)
        elif word is not None:
            yield ("word", word)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        index += 1
        return stream[index - 1]

    def body(group):
        while True:
            kind, value = take()
            if (kind, value) == ("punct", "}"):
                return group
            name = value
            kind, value = take()
            if (kind, value) == ("punct", ":"):
                words = []
                while True:
                    kind, value = take()
                    if (kind, value) == ("punct", ";"):
                        break
                    if kind == "punct" and value == "}":
                        index_back()
                        break
                    words.append(value)
                group.attributes[name] = " ".join(words)
                continue
            if (kind, value) != ("punct", "("):
                raise ValueError(f"unexpected {value!r} after {name}")
            args = []
            while True:
                kind, value = take()
                if (kind, value) == ("punct", ")"):
                    break
                if kind != "punct":
                    args.append(value)
            kind, value = take()
            if (kind, value) == ("punct", "{"):
                group.groups.append(body(Group(name, args)))
            else:
                if (kind, value) != ("punct", ";"):
                    index_back()
                group.attributes.setdefault(name, args)

    def index_back():
        nonlocal index
        index -= 1

    kind, name = take()
    take()
    args = []
    while True:
        kind, value = take()
        if (kind, value) == ("punct", ")"):
            break
        args.append(value)
    take()
    return body(Group(name, args))


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar", {})
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        axes = [group.attributes.get("index_1", template.get("index_1")),
                group.attributes.get("index_2", template.get("index_2"))]
        self.axes = [numbers(axis[0]) if axis else None for axis in axes]
        rows = [numbers(row) for row in group.attributes["values"]]
        self.values = rows if self.axes[1] else [value for row in rows for value in row]

    def at(self, point):
        """Value at {variable: value}, linear between entries and beyond the ends."""
        if self.axes[0] is None:
            return self.values[0]
        first = point[self.variables[0]]
        if self.axes[1] is None:
            return interpolate(self.axes[0], self.values, first)
        second = point[self.variables[1]]
        column = [interpolate(self.axes[1], row, second) for row in self.values]
        return interpolate(self.axes[0], column, first)


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    right = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    left = right - 1
    share = (x - axis[left]) / (axis[right] - axis[left])
    return values[left] + share * (values[right] - values[left])


class Model:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        try:
            library = parse(text)
        except IndexError:
            raise ValueError(f"{path}: the Liberty ends inside a group")
        self.path = path
        self.name = library.args[0]
        templates = {template.args[0]: template.attributes for template in library.children("lu_table_template")}
        cells = library.children("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells, one expected")
        self.pins = {}
        pins = cells[0].children("pin")
        for bus in cells[0].children("bus"):
            pins += bus.children("pin")
        for pin in pins:
            arcs = []
            for timing in pin.children("timing"):
                tables = {group.kind: Table(group, templates) for group in timing.groups}
                arcs.append((timing.attributes.get("related_pin", ""),
                             timing.attributes.get("timing_type", ""), tables))
            self.pins[pin.args[0]] = arcs

    def matching(self, patterns):
        names = [name for name in self.pins
                 if any(re.fullmatch(re.escape(pattern).replace(r"\*", r"\d+"), name) for pattern in patterns)]
        if not names:
            raise ValueError(f"{self.path}: no pin matches {' '.join(patterns)}")
        return names

    def figures(self, patterns, clock, kinds, tables, point):
        found = []
        for name in self.matching(patterns):
            for related, kind, arc in self.pins[name]:
                if related in (clock, "") and kind in kinds:
                    found += [arc[table].at(point) for table in tables if table in arc]
        return found


def figure(values, pick):
    return pick(values) if values else None


def cell(value):
    return "none" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="functional model at the slow corner")
    parser.add_argument("--fast", required=True, help="functional model at the fast corner")
    parser.add_argument("--period", type=float, default=7.142, help="clk period of the release, ns")
    parser.add_argument("--slew", type=float, default=0.1, help="transition at data and clock pins, ns")
    parser.add_argument("--load", type=float, default=0.02, help="load on each output, pF")
    parser.add_argument("--build", required=True, help="the build that made the models")
    parser.add_argument("-o", "--output")
    parser.add_argument("--require-hold", action="store_true",
                        help="fail if an input's hold margin is below 0 at either corner")
    args = parser.parse_args()

    models = {"slow": Model(args.slow), "fast": Model(args.fast)}
    for corner, model in models.items():
        if model.name != f"lodos_fex_func_{corner}":
            sys.exit(f"port_timing: {model.path} holds {model.name}, not the functional model at the {corner} corner")
    point = {"related_pin_transition": args.slew, "constrained_pin_transition": args.slew,
             "input_net_transition": args.slew, "total_output_net_capacitance": args.load}

    latency = {}
    for corner, model in models.items():
        for clock in ("clk", "apb_pclk"):
            for side, kind in (("min", "min_clock_tree_path"), ("max", "max_clock_tree_path")):
                values = model.figures([clock], clock, {kind}, ["cell_rise", "cell_fall"], point)
                if not values:
                    sys.exit(f"port_timing: {model.path} gives no {kind} for {clock}")
                latency[corner, clock, side] = (min if side == "min" else max)(values)

    # The models count from the clock pin and the budgets from the registers'
    # clock, so the insertion delay is put back: the longest against setup
    # budgets, the shortest against hold and output budgets.
    inputs, outputs = [], []
    short = []
    for name, patterns, direction, clock, period, budget in port_groups(args.period):
        row = [name, f"``{clock}``", "none" if budget is None else f"{budget:.2f}"]
        if direction == "input":
            setups, holds, margins, hold_margins = [], [], [], []
            for corner, model in models.items():
                setup = figure(model.figures(patterns, clock, {"setup_rising", "recovery_rising"},
                                             ["rise_constraint", "fall_constraint"], point), max)
                hold = figure(model.figures(patterns, clock, {"hold_rising", "removal_rising"},
                                            ["rise_constraint", "fall_constraint"], point), max)
                if setup is None and not set(patterns) <= HELD:
                    sys.exit(f"port_timing: {model.path} gives no setup check for {name} against {clock}")
                setups.append(cell(setup))
                holds.append(cell(hold))
                margins.append(cell(None if setup is None or budget is None else
                                    period - budget - (setup + latency[corner, clock, "max"])))
                hold_margins.append(cell(None if hold is None or budget is None else
                                         latency[corner, clock, "min"] - hold))
                if hold is not None and budget is not None and latency[corner, clock, "min"] - hold < 0:
                    short.append(f"{name} {corner} {latency[corner, clock, 'min'] - hold:.3f}")
            inputs.append(row + setups + margins + holds + hold_margins)
        else:
            delays, margins = [], []
            for corner, model in models.items():
                found = model.figures(patterns, clock, {"rising_edge"}, ["cell_rise", "cell_fall"], point)
                if not found:
                    sys.exit(f"port_timing: {model.path} gives no clock-to-output for {name}")
                delays.append(f"{min(found):.2f} to {max(found):.2f}")
                margins.append(cell(period - budget - (max(found) - latency[corner, clock, "min"])))
            outputs.append(row + delays + margins)

    clocks = [[f"``{clock}``"] + [f"{latency[corner, clock, 'min']:.2f} to {latency[corner, clock, 'max']:.2f}"
                                  for corner in models] for clock in ("clk", "apb_pclk")]

    names = " and ".join(f"``{model.name}.lib``" for model in models.values())
    text = [".. generated by scripts/port_timing.py, down to the next heading", "",
            f"Figures in ns from {names} of {args.build}, worst over the pins of each group, "
            f"at {args.slew:g} ns transition on every input and clock pin and {args.load * 1000:g} fF on every output.",
            ""]
    text += table(["inputs", "clock", "budget", "setup slow", "setup fast", "margin slow", "margin fast",
                   "hold slow", "hold fast", "hold margin slow", "hold margin fast"], inputs)
    text += table(["outputs", "clock", "budget", "clock to output slow", "clock to output fast",
                   "margin slow", "margin fast"], outputs)
    text += table(["clock", "insertion slow", "insertion fast"], clocks)
    output = "\n".join(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(output)
    else:
        sys.stdout.write(output)
    if args.require_hold:
        for item in short:
            print(f"port_timing: hold margin below 0: {item}".replace("``", ""), file=sys.stderr)
        if short:
            sys.exit(f"port_timing: FAIL, {len(short)} input hold margins below 0")
        print("port_timing: every input hold margin is 0 or more", file=sys.stderr)


def table(header, rows):
    widths = [max(len(line[column]) for line in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip() for line in rows]
    return lines + [rule, ""]


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"port_timing: {error}")
