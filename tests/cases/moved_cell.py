#!/usr/bin/env python3
"""Bad case: one cell of a DEF moved by whole sites"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="source", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--sites", type=int, default=1)
args = parser.parse_args()

text = open(args.source).read()

# Take the site width from the first row
row = re.search(r"^ROW \S+ \S+ \d+ \d+ \S+ DO \d+ BY \d+ STEP (\d+) ", text, re.MULTILINE)
if not row:
    sys.exit(f"moved_cell: no row in {args.source}")
step = int(row.group(1))

# Move the cell in the COMPONENTS section alone
first = text.find("\nCOMPONENTS ")
pattern = re.compile(r"(- " + re.escape(args.cell) + r" \S+ \+ (?:PLACED|FIXED) \( )(\d+)( \d+ \))")
match = pattern.search(text, first) if first >= 0 else None
if not match:
    sys.exit(f"moved_cell: no placed {args.cell} in {args.source}")
old_x = int(match.group(2))
new_x = old_x + args.sites * step
moved = f"{match.group(1)}{new_x}{match.group(3)}"
open(args.out, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"moved_cell: {args.cell} moved from x {old_x} to {new_x}, {args.sites} x {step} units, in {args.out}")
