#!/usr/bin/env python3
"""Held patches: the RECT patches of every routed net in a DEF, as a Tcl list for the scratch session."""
import re
import sys


def main():
    def_file, nets_file, out_file = sys.argv[1:4]
    changed = set(open(nets_file).read().split())
    text = open(def_file).read()
    first = text.find("\nNETS ")
    last = text.find("\nEND NETS", first)
    if first < 0 or last < 0:
        sys.exit(f"held_patches: no NETS section in {def_file}")

    # Walk each net's routing, keeping the layer and the last point
    patches = 0
    nets = 0
    with open(out_file, "w") as out:
        for statement in text[first:last].split(";")[1:]:
            match = re.match(r"\s*-\s+(\S+)", statement)
            if not match:
                continue
            name = match.group(1)
            if name in changed or "RECT" not in statement:
                continue
            layer = None
            point = None
            found = 0
            tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", statement)
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
                    layer = tokens[index + 1]
                    point = None
                    index += 2
                    continue
                if token.startswith("(") and layer is not None:
                    values = token.strip("()").split()
                    if index > 0 and tokens[index - 1] == "RECT":
                        if point is None or len(values) != 4:
                            sys.exit(f"held_patches: cannot place the patch {token} of {name}")
                        x0, y0, x1, y1 = (int(value) for value in values)
                        out.write(f"{{{name}}} {layer} {point[0] + x0} {point[1] + y0} {point[0] + x1} {point[1] + y1}\n")
                        found += 1
                    elif len(values) >= 2:
                        x = point[0] if values[0] == "*" else int(values[0])
                        y = point[1] if values[1] == "*" else int(values[1])
                        point = (x, y)
                index += 1
            patches += found
            nets += bool(found)
    print(f"held_patches: {patches} patches on {nets} held nets")


if __name__ == "__main__":
    main()
