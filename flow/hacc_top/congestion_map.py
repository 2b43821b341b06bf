#!/usr/bin/env python3
"""Picture of a global route's overflow over the die and its macros.

Usage: congestion_map.py LAYOUT.def REPORT.rpt OUT.png MACRO.lef...
"""

import re
import struct
import sys
import zlib

PIXELS_PER_UM = 2

def read_macro_sizes(lef_names):
    sizes = {}
    for name in lef_names:
        macro = None
        for line in open(name):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes

def read_layout(def_name, sizes):
    units = 1000.0
    die = None
    macros = []
    in_components = False
    for line in open(def_name):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
            die = (numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("-"):
            words = line.split()
            if words[2] in sizes:
                found = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                x, y = float(found.group(1)) / units, float(found.group(2)) / units
                width, height = sizes[words[2]]
                if found.group(3) in ("W", "E", "FW", "FE"):
                    width, height = height, width
                macros.append((x, y, x + width, y + height))
    return die, macros

def read_overflow(report_name):
    cells = []
    overflow = 0
    for line in open(report_name):
        found = re.search(r"congestion:(\d+)", line)
        if found:
            overflow = int(found.group(1))
        elif line.lstrip().startswith("bbox"):
            numbers = [float(n) for n in re.findall(r"-?\d+\.\d+", line)]
            cells.append((numbers[0], numbers[1], numbers[2], numbers[3], overflow))
    return cells

def colour(level):
    # dark blue through red to yellow
    if level <= 0:
        return (20, 24, 40)
    ramp = [(70, 40, 120), (200, 40, 40), (250, 150, 30), (255, 255, 80)]
    return ramp[min(level, len(ramp)) - 1]

def write_png(name, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(name, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))

def main():
    def_name, report_name, png_name = sys.argv[1:4]
    die, macros = read_layout(def_name, read_macro_sizes(sys.argv[4:]))
    width = int(die[0] * PIXELS_PER_UM) + 1
    height = int(die[1] * PIXELS_PER_UM) + 1

    # overflow of each pixel, the largest of the gcells over it
    level = [[0] * width for _ in range(height)]
    for x0, y0, x1, y1, overflow in read_overflow(report_name):
        for row in range(int(y0 * PIXELS_PER_UM), min(height, int(y1 * PIXELS_PER_UM) + 1)):
            for column in range(int(x0 * PIXELS_PER_UM), min(width, int(x1 * PIXELS_PER_UM) + 1)):
                level[row][column] = max(level[row][column], overflow)

    image = [[colour(level[row][column]) for column in range(width)] for row in range(height)]

    # macros grey, with a light outline
    for x0, y0, x1, y1 in macros:
        c0, c1 = int(x0 * PIXELS_PER_UM), min(width - 1, int(x1 * PIXELS_PER_UM))
        r0, r1 = int(y0 * PIXELS_PER_UM), min(height - 1, int(y1 * PIXELS_PER_UM))
        for row in range(r0, r1 + 1):
            for column in range(c0, c1 + 1):
                edge = row in (r0, r1) or column in (c0, c1)
                if edge:
                    image[row][column] = (200, 200, 200)
                elif level[row][column] == 0:
                    image[row][column] = (60, 60, 66)

    # north up
    rows = [[value for pixel in image[row] for value in pixel] for row in reversed(range(height))]
    write_png(png_name, width, height, rows)

if __name__ == "__main__":
    main()
