#!/usr/bin/env python3
"""Congestion picture of a window of the top"""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter

# Unit colours, by the first one or two levels of the instance name
UNIT_COLOURS = [
    ("u_vector.u_unpack", (255, 140, 0)),
    ("u_vector.u_scalar", (0, 190, 190)),
    ("u_vector.u_reader", (40, 40, 40)),
    ("u_vector.u_store", (130, 130, 0)),
    ("u_vector.g_lane", (165, 195, 255)),
    ("u_vector", (70, 70, 210)),
    ("u_apb.g_channel", (220, 0, 0)),
    ("u_apb", (150, 0, 150)),
    ("u_control", (0, 150, 0)),
    ("u_store_skid", (110, 70, 0)),
    ("u_load", (0, 110, 110)),
]
OTHER = (185, 185, 185)
NET_SHADE = 0.8
OVER_COLOUR = (0, 0, 0)


def unit_of(name):
    name = name.replace("\\", "")
    for prefix, colour in UNIT_COLOURS:
        if name.startswith(prefix):
            return prefix, colour
    return "other", OTHER


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "\nCOMPONENTS" not in text or "\nNETS" not in text:
        sys.exit(f"FAIL {path}: no UNITS, COMPONENTS or NETS section")
    scale = float(units.group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        name, master, x, y = match.groups()
        if master.startswith(("TAP", "FILL", "DECAP")):
            continue
        cells[name.replace("\\", "")] = (int(x) / scale, int(y) / scale)
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")] if "\nPINS" in text else ""
    for block in section.split(";"):
        name = re.search(r"- (\S+) \+ NET", block)
        place = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", block)
        if name and place:
            pins[name.group(1).replace("\\", "")] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    return cells, pins, nets


def read_report(path):
    text = open(path).read()
    entries = re.findall(r"violation type: (\w+) congestion\n\s*srcs: (.*)\n\s*comment: capacity:(\d+) usage:(\d+) "
                         r"congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if text.count("violation type:") != len(entries):
        sys.exit(f"FAIL {path}: {text.count('violation type:')} entries, {len(entries)} read")
    return entries


def net_pins(nets_text, wanted, cells, pins):
    found = {}
    for block in nets_text.split(";"):
        head = re.match(r"\s*- (\S+)", block)
        if not head or head.group(1).replace("\\", "") not in wanted:
            continue
        points = []
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+ ROUTED")[0]):
            instance = instance.replace("\\", "")
            if instance == "PIN" and pin.replace("\\", "") in pins:
                points.append(pins[pin.replace("\\", "")])
            elif instance in cells:
                points.append(cells[instance])
        found[head.group(1).replace("\\", "")] = points
    return found


def write_png(path, width, height, pixels, comment):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"tEXt", b"Comment\x00" + comment.encode())
                     + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--window", required=True, help="x0 y0 x1 y1 in um")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", help="the layout's name in the picture's comment (default: the DEF's path)")
    args = parser.parse_args()
    x0, y0, x1, y1 = (float(value) for value in args.window.split())
    width, height = int((x1 - x0) * args.scale), int((y1 - y0) * args.scale)
    pixels = bytearray([255] * width * height * 3)

    def put(x, y, colour, size=1):
        column, row = int((x - x0) * args.scale), height - 1 - int((y - y0) * args.scale)
        for dy in range(size):
            for dx in range(size):
                if 0 <= column + dx < width and 0 <= row - dy < height:
                    at = ((row - dy) * width + column + dx) * 3
                    pixels[at:at + 3] = bytes(colour)

    # Read the layout and the congestion report
    print(f"picture: reading {args.def_file}")
    cells, pins, nets_text = read_def(args.def_file)
    entries = read_report(args.report)
    inside = [entry for entry in entries if x0 <= float(entry[5]) <= x1 and y0 <= float(entry[6]) <= y1]
    print(f"picture: {len(entries)} congested gcell edges, {len(inside)} in the window")

    # Draw the cells by unit
    counts = Counter()
    for name, (x, y) in cells.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            unit, colour = unit_of(name)
            counts[unit] += 1
            put(x, y, colour, 2)

    # Darken the pixels under the nets through the congested edges, drawn as stars from their first pin
    wanted = {net[4:].replace("\\", "") for entry in inside for net in entry[1].split()}
    for points in net_pins(nets_text, wanted, cells, pins).values():
        touched = set()
        for bx, by in points[1:]:
            ax, ay = points[0]
            steps = int(max(abs(bx - ax), abs(by - ay)) * args.scale) + 1
            for step in range(steps + 1):
                column = int((ax + (bx - ax) * step / steps - x0) * args.scale)
                row = height - 1 - int((ay + (by - ay) * step / steps - y0) * args.scale)
                if 0 <= column < width and 0 <= row < height:
                    touched.add(row * width + column)
        for index in touched:
            for channel in range(3):
                pixels[index * 3 + channel] = int(pixels[index * 3 + channel] * NET_SHADE)
    print(f"picture: {len(wanted)} nets through those edges")

    # Mark the congested gcells
    for entry in inside:
        bx0, by0, bx1, by1 = (float(value) for value in entry[5:9])
        x = bx0
        while x <= bx1:
            put(x, by0, OVER_COLOUR, 2)
            put(x, by1, OVER_COLOUR, 2)
            x += 1 / args.scale
        y = by0
        while y <= by1:
            put(bx0, y, OVER_COLOUR, 2)
            put(bx1, y, OVER_COLOUR, 2)
            y += 1 / args.scale

    comment = f"Generated by scripts/congestion_picture.py from {args.source or args.def_file}, window {args.window} um"
    write_png(args.out, width, height, pixels, comment)
    print("picture: cells by unit " + ", ".join(f"{unit} {count}" for unit, count in counts.most_common()))
    print(f"picture: wrote {args.out}, {width} x {height}")


if __name__ == "__main__":
    main()
