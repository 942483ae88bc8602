#!/usr/bin/env python3
"""Bad case of the ECO's base check: a copy of the final top DEF with one standard cell moved one site east."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
first = text.find("\nCOMPONENTS ")
match = re.compile(r"(- spare_0_inv_0 \S+ \+ (?:PLACED|FIXED) \( )(\d+)( \d+ \))").search(text, first)
if not match:
    sys.exit(f"eco_base_moved_cell: no spare_0_inv_0 in {source}")
moved = f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}"
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"eco_base_moved_cell: spare_0_inv_0 moved from x {match.group(2)} to {int(match.group(2)) + 54} in {target}")
