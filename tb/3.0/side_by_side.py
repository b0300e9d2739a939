#!/usr/bin/env python3
"""Trials of two runs of lodos_fex_apb_hold_tb, one line each, side by side."""

import argparse
import collections
import sys


def read_trials(path):
    trials = {}
    last = ""
    with open(path) as log:
        for line in log:
            words = line.split()
            if not words:
                continue
            if not line.startswith("- "):
                last = line.strip()
            if words[0] != "TRIAL":
                continue
            fields = dict(word.split("=", 1) for word in words[2:] if "=" in word)
            fields["run"] = words[1]
            fields["kind"] = words[4]
            fields["point"] = words[5]
            trials[(words[1], fields["scan_mode"], int(fields["trial"]))] = fields
    return trials, last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--names", default="design,mutant")
    parser.add_argument("--all", action="store_true", help="print every trial, not only those that differ")
    parser.add_argument("pairs", nargs="+", help="LOG_A:LOG_B")
    args = parser.parse_args()
    name_a, name_b = args.names.split(",")
    status = 0

    for pair in args.pairs:
        path_a, path_b = pair.split(":")
        trials_a, last_a = read_trials(path_a)
        trials_b, last_b = read_trials(path_b)
        print(f"== {path_a}  against  {path_b}")
        print(f"   last lines: {name_a} '{last_a}', {name_b} '{last_b}'")
        if not trials_a or trials_a.keys() != trials_b.keys():
            print(f"   the two runs hold different trials ({len(trials_a)} and {len(trials_b)})")
            status = 1
            continue

        # completion in apb_pclk cycles after the bridge left reset
        shifts = collections.defaultdict(collections.Counter)
        other = 0
        header = (f"   {'run':7}{'trial':>6} {'access':14}{'point':13}{'fall':>8}{'pulse':>8}"
                  f"{name_a + ' done':>14}{name_b + ' done':>14}{'shift':>7}  answer and count")
        print(header)
        for key in sorted(trials_a):
            a = trials_a[key]
            b = trials_b[key]
            shift = float(b["completed"]) - float(a["completed"])
            answers = (a["pslverr"], a["rdata"], a["count"]) == (b["pslverr"], b["rdata"], b["count"])
            if a["point"] != "control":
                shifts[a["point"]][shift] += 1
            if not answers:
                other += 1
            if args.all or shift != 0.0 or not answers:
                same = "same" if answers else (
                    f"{a['pslverr']}/{a['rdata']}/{a['count']} against {b['pslverr']}/{b['rdata']}/{b['count']}")
                print(f"   {a['run']:7}{key[2]:>6} {a['kind']:14}{a['point']:13}{a['fall']:>8}{a['pulse']:>8}"
                      f"{a['completed']:>14}{b['completed']:>14}{shift:>+7.0f}  {same}")

        print(f"   completion shift of {name_b} against {name_a}, in apb_pclk cycles, by the point apb_presetn fell:")
        for point in ("access_phase", "request_up", "performed", "ack_seen", "completing"):
            counts = shifts.get(point, collections.Counter())
            text = ", ".join(f"{shift:+.0f}: {count}" for shift, count in sorted(counts.items()))
            print(f"     {point:14}{text}")
        print(f"   trials whose pslverr, read data or count differ: {other}")
        if last_a != "BENCH PASS" or last_b != "BENCH PASS":
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
