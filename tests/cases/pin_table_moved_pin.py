#!/usr/bin/env python3
"""Copy of a LEF abstract with one pin moved along its edge"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--shift", type=float, required=True, help="um along the edge")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    text = Path(arguments.lef).read_text()

    # Move every shape of the pin, in x on the south and north edges and in y on the others
    block = re.search(rf"^  PIN {re.escape(arguments.pin)}\s*$.*?^  END {re.escape(arguments.pin)}\s*$", text, re.M | re.S)
    if not block:
        print(f"pin_table_moved_pin: no pin {arguments.pin} in {arguments.lef}")
        return 1
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    height = float(size.group(2))

    def move(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
        if min(y0, y1) == 0 or max(y0, y1) == height:
            x0, x1 = x0 + arguments.shift, x1 + arguments.shift
        else:
            y0, y1 = y0 + arguments.shift, y1 + arguments.shift
        return f"RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"

    moved = re.sub(r"RECT\s+([-\d. ]+?)\s*;", move, block.group(0))
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text[:block.start()] + moved + text[block.end():])
    print(f"pin_table_moved_pin: {arguments.pin} moved {arguments.shift} um along its edge in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
