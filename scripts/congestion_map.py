#!/usr/bin/env python3
"""Picture of a global route's congestion report over the die and its macros.

    congestion_map.py --def STAGE.def --report congestion.rpt -o map.png

Each gcell edge that the report lists adds its tracks over the adjusted
capacity to the bins it covers; bins are drawn from yellow (1 track) to red
(8 tracks or more), macros in grey.
"""

import argparse
import re
import struct
import sys
import zlib

MICRONS_PER_PIXEL = 2.0
FULL_SCALE = 8


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        sys.exit(f"congestion_map.py: {path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    width = int(die.group(3)) / scale
    height = int(die.group(4)) / scale
    macros = []
    for master, x, y, orient in re.findall(r"-\s+\S+\s+(RM_IHPSG13\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text):
        macros.append((master, int(x) / scale, int(y) / scale, orient))
    if not macros:
        sys.exit(f"congestion_map.py: {path}: no macros")
    return width, height, macros


def macro_sizes(masters):
    import os
    root = os.environ.get("FLOW_HOME")
    if not root:
        sys.exit("congestion_map.py: FLOW_HOME is not set")
    sizes = {}
    for master in masters:
        with open(f"{root}/platforms/ihp-sg13g2/lef/{master}.lef") as handle:
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
        if not match:
            sys.exit(f"congestion_map.py: {master}: no SIZE")
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_report(path):
    with open(path) as handle:
        text = handle.read()
    edges = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    listed = text.count("violation type:")
    if listed != len(edges):
        sys.exit(f"congestion_map.py: {path}: read {len(edges)} of {listed} entries")
    return [(int(c), float(x0), float(y0), float(x1), float(y1)) for c, x0, y0, x1, y1 in edges]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    die_width, die_height, macros = read_def(args.def_file)
    sizes = macro_sizes({master for master, x, y, orient in macros})
    edges = read_report(args.report)
    width = int(die_width / MICRONS_PER_PIXEL) + 1
    height = int(die_height / MICRONS_PER_PIXEL) + 1
    load = [0] * (width * height)
    for tracks, x0, y0, x1, y1 in edges:
        for row in range(int(y0 / MICRONS_PER_PIXEL), min(height, int(y1 / MICRONS_PER_PIXEL) + 1)):
            for column in range(int(x0 / MICRONS_PER_PIXEL), min(width, int(x1 / MICRONS_PER_PIXEL) + 1)):
                load[row * width + column] += tracks

    pixels = bytearray([24, 24, 24] * (width * height))
    for master, x, y, orient in macros:
        macro_width, macro_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        for row in range(int(y / MICRONS_PER_PIXEL), min(height, int((y + macro_height) / MICRONS_PER_PIXEL))):
            for column in range(int(x / MICRONS_PER_PIXEL), min(width, int((x + macro_width) / MICRONS_PER_PIXEL))):
                index = (row * width + column) * 3
                pixels[index:index + 3] = bytes([90, 90, 90])
    for index, tracks in enumerate(load):
        if tracks:
            level = min(tracks, FULL_SCALE) / FULL_SCALE
            pixels[index * 3:index * 3 + 3] = bytes([255, int(230 * (1 - level)), 0])
    # north at the top
    flipped = bytearray()
    for row in reversed(range(height)):
        flipped += pixels[row * width * 3:(row + 1) * width * 3]
    write_png(args.output, flipped, width, height)
    total = sum(tracks for tracks, *box in edges)
    print(f"{args.output}: {len(edges)} gcell edges, {total} tracks over the adjusted capacity")


if __name__ == "__main__":
    main()
