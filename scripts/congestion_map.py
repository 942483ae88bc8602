#!/usr/bin/env python3
"""Congestion map of a global route, one square a gcell"""

import argparse
import csv
import re
import struct
import sys
import zlib

OUTLINE = (90, 90, 90)
OVER = (0, 0, 0)
MARK = (0, 90, 255)


def colour(ratio):
    """White at no demand, yellow at half the free tracks, red at all of them"""
    if ratio > 1.0:
        return OVER
    if ratio <= 0.5:
        shade = ratio / 0.5
        return (255, 255, int(255 - 175 * shade))
    shade = (ratio - 0.5) / 0.5
    return (255, int(255 - 230 * shade), int(80 - 80 * shade))


def read_map(path):
    cells = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            values = {key: float(value) for key, value in row.items()}
            ratios = [values[f"{side}_demand"] / values[f"{side}_free"] for side in "hv" if values[f"{side}_free"] > 0]
            cells.append((values["x0"], values["y0"], values["x1"], values["y1"], max(ratios) if ratios else None))
    if not cells:
        sys.exit(f"congestion_map: FAIL no gcell in {path}")
    return cells


def read_macros(path):
    """Boxes of the placed blocks and SRAMs, from the DEF and the LEF sizes given"""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return text, units


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True, help="gcell map written by gcell_map.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the blocks' outlines")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files that give the blocks' sizes")
    parser.add_argument("--report", help="congestion report whose edges are marked")
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_map(args.map)
    pitch = cells[0][2] - cells[0][0]
    die = max(cell[2] for cell in cells)
    size = int(round(die / pitch)) * args.scale
    pixels = [(255, 255, 255)] * (size * size)

    def put(x, y, value):
        if 0 <= x < size and 0 <= y < size:
            pixels[(size - 1 - y) * size + x] = value

    # Paint each gcell by its fuller direction
    counts = {"over": 0, "above 90%": 0}
    for x0, y0, x1, y1, ratio in cells:
        if ratio is None:
            continue
        if ratio > 1.0:
            counts["over"] += 1
        elif ratio > 0.9:
            counts["above 90%"] += 1
        column = int(round(x0 / pitch)) * args.scale
        line = int(round(y0 / pitch)) * args.scale
        for dx in range(args.scale):
            for dy in range(args.scale):
                put(column + dx, line + dy, colour(ratio))

    # Draw the blocks' outlines
    sizes = {}
    for lef in args.lef:
        name = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    text, units = read_macros(args.def_file)
    outlines = 0
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units / pitch * args.scale, int(y) / units / pitch * args.scale
        x1, y1 = x0 + width / pitch * args.scale, y0 + height / pitch * args.scale
        for px in range(int(x0), int(x1) + 1):
            put(px, int(y0), OUTLINE)
            put(px, int(y1), OUTLINE)
        for py in range(int(y0), int(y1) + 1):
            put(int(x0), py, OUTLINE)
            put(int(x1), py, OUTLINE)
        outlines += 1

    # Ring each edge of the congestion report
    edges = 0
    if args.report:
        for x0, y0, x1, y1 in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(args.report).read()):
            centre_x = (float(x0) + float(x1)) / 2 / pitch * args.scale
            centre_y = (float(y0) + float(y1)) / 2 / pitch * args.scale
            for step in range(72):
                angle = step * 3.14159265 / 36
                for radius in (7 * args.scale, 7 * args.scale + 1):
                    put(int(centre_x + radius * __import__("math").cos(angle)), int(centre_y + radius * __import__("math").sin(angle)), MARK)
            edges += 1

    write_png(args.out, pixels, size, size)
    print(f"congestion_map: {len(cells)} gcells of {pitch:.2f} um, {counts['over']} over their free tracks, "
          f"{counts['above 90%']} above 90%, {outlines} block outlines, {edges} report edges ringed; wrote {args.out}")


if __name__ == "__main__":
    main()
