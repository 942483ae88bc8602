#!/usr/bin/env python3
"""Sequential Liberty with the clock gates released"""

import argparse
import re
import sys
from pathlib import Path

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def release(source, target):
    """Copy a library without the condition on the enabled CLK to GCLK arc of each clock gate

    With that condition OpenSTA passes no clock edge through an ICG cell whose ENA or SE is held at 1,
    so the registers behind it go untimed in the shift mode. Sign-off times them.
    """
    kept = []
    cell = pin = None
    timing_depth = None
    depth = 0
    removed = 0
    for line in Path(source).read_text().splitlines(keepends=True):
        stripped = line.strip()
        opened = re.match(r"^(cell|pin|timing)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", stripped)
        if opened:
            kind, name = opened.groups()
            if kind == "cell":
                cell = name
            elif kind == "pin":
                pin = name
            elif timing_depth is None:
                timing_depth = depth
        if timing_depth is not None and cell.startswith("ICG") and pin == "GCLK" and stripped == CONDITION:
            removed += 1
            continue
        kept.append(line)
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
    Path(target).write_text("".join(kept))
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", default="SS FF")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = False
    for corner in arguments.corners.split():
        for vt in ("RVT", "LVT", "SLVT"):
            name = f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"
            source = Path(arguments.lib_dir) / name
            if not source.is_file():
                print(f"clock_gate_liberty: FAIL missing {source}")
                failed = True
                continue
            count = release(source, out / name)
            print(f"clock_gate_liberty: {name}: {count} clock gate arcs released")
            if count == 0:
                print(f"clock_gate_liberty: FAIL no clock gate arc found in {source}")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
