#!/usr/bin/env python3
"""GDS layers that differ between two layouts of one top, for the record of a metal-only change."""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--skip", action="append", default=[], help="cells left out, which both layouts share")
    parser.add_argument("--lyp", required=True, help="the kit's layer names")
    args = parser.parse_args()

    # Read the kit's layer names
    names = {}
    text = open(args.lyp).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)", block)
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)

    # Read both layouts
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"gds_layers: no cell {args.top} in {path}")
        layouts.append((layout, top))
    print(f"gds_layers: {args.before} against {args.after}, cells left out: {' '.join(args.skip) or 'none'}")

    # Compare each layer of the top's own shapes and vias, flattened
    keys = set()
    for layout, _ in layouts:
        keys |= {(info.layer, info.datatype) for info in layout.layer_infos()}
    changed = 0
    print(f"{'layer':<12} {'shapes before':>14} {'shapes after':>13} {'area changed (um2)':>19}")
    for key in sorted(keys):
        regions = []
        counts = []
        for layout, top in layouts:
            index = layout.find_layer(*key)
            region = db.Region()
            count = 0
            if index is not None:
                shapes = layout.begin_shapes(top, index)
                skipped = [layout.cell(name).cell_index() for name in args.skip if layout.cell(name) is not None]
                if skipped:
                    shapes.unselect_cells(skipped)
                region = db.Region(shapes)
                count = region.count()
            regions.append(region)
            counts.append(count)
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0][0].dbu ** 2
        if area or counts[0] != counts[1]:
            changed += 1
            name = names.get(key, f"{key[0]}/{key[1]}")
            print(f"{name + ' (' + str(key[0]) + '/' + str(key[1]) + ')':<12} {counts[0]:>14} {counts[1]:>13} {area:>19.4f}")
    print(f"gds_layers: {changed} layers differ")


if __name__ == "__main__":
    main()
