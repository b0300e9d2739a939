#!/usr/bin/env python3
"""Worst slack by path class from make worst-paths, beside sign-off's own figures, as reStructuredText."""

import argparse
import json
import math
import sys

MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
COLUMNS = ["class", "side", "worst_ns", "paths", "check", "start", "end"]


class ReportError(Exception):
    pass


def read_classes(path, mode, corner):
    """{(class, side): (worst or None, paths, check, start, end)} of one mode and corner"""
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    if len(lines) < 3:
        raise ReportError(f"{path}: too short ({len(lines)} lines)")
    if not lines[0].startswith(f"mode {mode}, corner {corner}, stage final, parasitics "):
        raise ReportError(f"{path}:1: not the final layout's report for mode {mode}, corner {corner}: {lines[0]!r}")
    if lines[1].split("\t") != COLUMNS:
        raise ReportError(f"{path}:2: unknown columns {lines[1]!r}")
    rows = {}
    order = []
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ReportError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}: {line!r}")
        name, side, worst, paths, check, start, end = fields
        if side not in ("setup", "hold"):
            raise ReportError(f"{path}:{number}: side {side!r}")
        try:
            paths = int(paths)
            worst = None if worst == "none" else float(worst)
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed figures in {line!r}")
        if (worst is None) != (paths == 0) or (worst is not None and not math.isfinite(worst)):
            raise ReportError(f"{path}:{number}: slack {fields[2]} with {paths} paths")
        if (name, side) in rows:
            raise ReportError(f"{path}:{number}: {name}, {side} given twice")
        rows[(name, side)] = (worst, paths, check, start, end)
        if not name.startswith("check ") and name != "all paths" and name not in order:
            order.append(name)

    # The classes split the endpoints, so they must add up to all paths.
    for side in ("setup", "hold"):
        if ("all paths", side) not in rows:
            raise ReportError(f"{path}: no line for all paths, {side}")
        for name in order:
            if (name, side) not in rows:
                raise ReportError(f"{path}: class {name} has no {side} line")
        total = rows[("all paths", side)]
        worsts = [rows[(name, side)][0] for name in order if rows[(name, side)][0] is not None]
        if sum(rows[(name, side)][1] for name in order) != total[1]:
            raise ReportError(f"{path}: the classes' {side} paths do not add up to {total[1]}")
        if total[0] is not None and (not worsts or abs(min(worsts) - total[0]) > 1e-4):
            raise ReportError(f"{path}: no class holds the worst {side} slack {total[0]}")
    return rows, order


def read_run(folder):
    reports = {}
    order = []
    for mode in MODES:
        for corner in CORNERS:
            rows, names = read_classes(f"{folder}/paths_{mode}_{corner}_classes.txt", mode, corner)
            reports[(mode, corner)] = rows
            order += [name for name in names if name not in order]
    return reports, order


def read_signoff(path):
    try:
        with open(path) as report:
            figures = json.load(report)["figures"]
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        raise ReportError(f"{path}: no sign-off figures")
    wanted = {}
    for mode in MODES:
        for corner, full in CORNERS.items():
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{full}_ns"
                if not isinstance(figures.get(key), (int, float)):
                    raise ReportError(f"{path}: no figure {key}")
                wanted[(mode, corner, side)] = figures[key]
    return wanted


def own_figure(rows, side):
    """worst slack of the register checks alone, as sign-off's setup and hold figures count them"""
    names = ["check setup", "check latch setup"] if side == "setup" else ["check hold", "check latch hold"]
    values = [rows[(name, side)][0] for name in names if (name, side) in rows]
    if not values:
        raise ReportError(f"no {side} check in the report")
    return min(values)


def slack(value):
    return "none" if value is None else f"{value:+.3f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("RELEASE", "PATHS_DIR", "REPORT_JSON"),
                        help="a release, the folder of its worst-paths reports and its sign-off report.json")
    parser.add_argument("--pending", action="append", default=[], metavar="RELEASE",
                        help="a release whose columns stay open, marked 'not run'")
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns allowed against sign-off's figures")
    parser.add_argument("-o", "--output", help="also write the tables to this file")
    arguments = parser.parse_args()

    runs = []
    order = []
    failed = []
    comparison = []
    try:
        for release, folder, report in arguments.run:
            reports, names = read_run(folder)
            figures = read_signoff(report)
            runs.append((release, reports))
            order += [name for name in names if name not in order]
            for mode in MODES:
                for corner in CORNERS:
                    for side in ("setup", "hold"):
                        own = own_figure(reports[(mode, corner)], side)
                        theirs = figures[(mode, corner, side)]
                        difference = own - theirs
                        if abs(difference) > arguments.tolerance:
                            failed.append(f"{release} {side} {mode} {corner}")
                        comparison.append([release, f"{side}, {mode}, {corner}", f"{own:+.4f}", f"{theirs:+.4f}",
                                           f"{difference * 1000:+.1f}"])
    except ReportError as error:
        sys.exit(f"worst_paths_table: {error}")

    def columns(pairs):
        header = ["class"]
        for release, _ in runs:
            header += [f"{release} {side} {corner}" for side, corner in pairs]
        for release in arguments.pending:
            header += [f"{release} {side} {corner}" for side, corner in pairs]
        rows = []
        for name in ["all paths"] + order:
            row = [name]
            for _, reports in runs:
                for side, corner in pairs:
                    found = reports[("func", corner)].get((name, side))
                    row.append(slack(found[0]) if found else "none")
            row += ["not run"] * (len(arguments.pending) * len(pairs))
            rows.append(row)
        return table(header, rows)

    release, reports = runs[-1]
    worst_paths = []
    for name in order:
        worst, paths, _, start, end = reports[("func", "slow")].get((name, "setup"), (None, 0, "", "", ""))
        if worst is not None:
            worst_paths.append([name, slack(worst), str(paths), f"``{start}``", f"``{end}``"])
    shift = []
    for run_release, run_reports in runs:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                rows = run_reports[("shift", corner)]
                worst, _, _, _, end = rows[("all paths", side)]
                owner = next((name for name in order if rows.get((name, side), (None,))[0] == worst
                              and rows[(name, side)][4] == end), "none")
                shift.append([run_release, f"{side}, {corner}", slack(worst), owner])

    text = "\n\n".join([
        "Functional mode, setup at the slow corner and hold at the fast corner (ns)\n\n"
        + columns([("setup", "slow"), ("hold", "fast")]),
        "Functional mode, setup at the fast corner and hold at the slow corner (ns)\n\n"
        + columns([("setup", "fast"), ("hold", "slow")]),
        f"Worst setup path of each class, release {release}, functional mode, slow corner\n\n"
        + table(["class", "slack", "endpoints", "start", "end"], worst_paths),
        "Shift mode, worst path (ns)\n\n" + table(["release", "check", "slack", "class"], shift),
        "Register setup and hold against sign-off's figures (ns, difference in ps)\n\n"
        + table(["release", "figure", "worst-paths", "sign-off", "difference"], comparison),
    ]) + "\n"
    print(text, end="")
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write(text)
    if failed:
        sys.exit(f"worst_paths_table: FAIL, {len(failed)} figures differ from sign-off's by more than "
                 f"{arguments.tolerance * 1000:.0f} ps: {', '.join(failed)}")


if __name__ == "__main__":
    main()
