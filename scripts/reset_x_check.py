#!/usr/bin/env python3
"""Control outputs known from the first cycle of reset, in four-state traces."""

import argparse
import os
import re
import sys

# the fewest samples that a trace must hold in and after each reset
MIN_IN_RESET = 4
MIN_AFTER_RESET = 16

problems = []


def fail(label, name, message):
    problems.append((label, name))
    print(f"reset-x-check: {label}: {name} {message}")


def stop(message):
    print(f"reset-x-check FAIL: {message}")
    sys.exit(1)


def read_trace(label, path):
    if not os.path.isfile(path):
        stop(f"{label}: no trace {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not re.match(r"reset core \d+ apb \d+ idle \d+$", lines[0]):
        stop(f"{label}: {path} has no header line")
    if lines[-1] != "end":
        stop(f"{label}: the simulation did not finish ({path})")
    samples = {"clk": [], "apb": []}
    for number, line in enumerate(lines[1:-1], 2):
        core = re.match(r"clk (\d+) ([01xz]) ([01xz]) ([01xz]{64})$", line)
        apb = re.match(r"apb (\d+) ([01xz]) ([01xz]) ([01xz])$", line)
        if core:
            samples["clk"].append((int(core.group(1)), core.group(2), {"hit_valid": core.group(3), "hit_data": core.group(4)}))
        elif apb:
            samples["apb"].append((int(apb.group(1)), apb.group(2), {"apb_pready": apb.group(3), "apb_pslverr": apb.group(4)}))
        else:
            stop(f"{label}: {path}:{number}: unparsed line: {line[:80]}")
    return samples


def judge(label, samples):
    counts = []
    for domain, reset in (("clk", "rst_n"), ("apb", "apb_presetn")):
        rows = samples[domain]
        if [row[0] for row in rows] != list(range(len(rows))):
            stop(f"{label}: {domain} samples are not consecutive cycles")
        in_reset = sum(1 for row in rows if row[1] == "0")
        after = sum(1 for row in rows if row[1] == "1")
        if in_reset < MIN_IN_RESET or after < MIN_AFTER_RESET or in_reset + after != len(rows):
            stop(f"{label}: {domain} trace holds {in_reset} cycles in reset and {after} after, "
                 f"at least {MIN_IN_RESET} and {MIN_AFTER_RESET} needed, with {reset} known")
        counts.append(len(rows))

        # every control output in every sample, hit_data only with hit_valid
        unknown = {}
        for cycle, level, values in rows:
            for name, value in values.items():
                if name == "hit_data" and values["hit_valid"] != "1":
                    continue
                if set(value) - set("01"):
                    unknown.setdefault(name, []).append((cycle, level))
        for name, cycles in unknown.items():
            cycle, level = cycles[0]
            phase = "after reset" if level == "1" else "in reset" if cycle else "in reset, before the first edge"
            fail(label, name, f"unknown in {len(cycles)} of {len(rows)} {domain} samples, first in cycle {cycle} ({phase})")
    return counts


def main():
    parser = argparse.ArgumentParser(description="control outputs known from reset, in four-state traces")
    parser.add_argument("--trace", action="append", required=True, metavar="LABEL=PATH")
    args = parser.parse_args()

    counted = []
    for item in args.trace:
        if "=" not in item:
            stop(f"--trace {item}: LABEL=PATH expected")
        label, path = item.split("=", 1)
        counted.append((label, judge(label, read_trace(label, path))))

    if problems:
        failed = {}
        for label, name in problems:
            failed.setdefault(label, []).append(name)
        where = ", ".join(f"{' and '.join(names)} in {label}" for label, names in failed.items())
        print(f"reset-x-check FAIL: unknown {where}")
        sys.exit(1)
    labels = " and ".join(label for label, _ in counted)
    clk_cycles, apb_cycles = counted[0][1]
    print(f"reset-x-check PASS: {labels}, hit_valid, apb_pready and apb_pslverr known over "
          f"{clk_cycles} clk and {apb_cycles} apb_pclk cycles from reset, hit_data whenever hit_valid is 1")


if __name__ == "__main__":
    main()
