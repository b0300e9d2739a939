#!/usr/bin/env python3
"""Run a build step only when the content of its inputs has changed.

    if_changed.py STAMP [--input FILE].. [--file-list LIST].. [--value TEXT]..
                  [--output FILE].. -- COMMAND..

The stamp holds a SHA-256 over the inputs' contents, the file lists' entries
and the values. The command runs when that digest differs from the stamp or an
output is missing; the stamp is written only after it succeeds.
"""

import argparse
import hashlib
import os
import subprocess
import sys


def list_entries(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].split("#")[0].strip()
            if line:
                entries.append(line)
    return entries


def main():
    if "--" not in sys.argv:
        sys.exit("if_changed.py: no command after --")
    split = sys.argv.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--file-list", action="append", default=[])
    parser.add_argument("--value", action="append", default=[])
    parser.add_argument("--output", action="append", default=[])
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        sys.exit("if_changed.py: empty command")

    inputs = list(args.input)
    for file_list in args.file_list:
        inputs.append(file_list)
        inputs.extend(list_entries(file_list))

    digest = hashlib.sha256()
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"if_changed.py: missing input {path}")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    for value in args.value:
        digest.update(b"value\0" + value.encode() + b"\0")
    current = digest.hexdigest()

    previous = None
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            previous = handle.read().strip()
    missing = [path for path in args.output if not os.path.exists(path)]
    if previous == current and not missing:
        print(f"{args.stamp}: inputs unchanged, step skipped")
        return

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    missing = [path for path in args.output if not os.path.exists(path)]
    if missing:
        sys.exit(f"if_changed.py: the step left no {', '.join(missing)}")
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(current + "\n")


if __name__ == "__main__":
    main()
