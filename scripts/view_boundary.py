#!/usr/bin/env python3
"""Compare the top's timing at the tiles' pins on the tiles' views with flat timing."""

import argparse
import csv
import sys
from pathlib import Path

GROUPS = [("setup", "SS", "into"), ("setup", "SS", "out_of"), ("hold", "FF", "into"), ("hold", "FF", "out_of")]
MODES = ["func", "shift"]


class Refused(Exception):
    pass


def worst_slacks(path):
    """Worst slack of each group, with the paths from or to the top's ports in groups of their own."""
    if not path.is_file():
        raise Refused(f"missing {path}")
    worst = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                unit = row["unit"]
                ports = unit.startswith("ports to ") or unit.endswith(" to ports")
                key = (row["side"], row["corner"], row["mode"], row["paths"] + ("_ports" if ports else ""))
                slack = float(row["slack_ps"])
            except (AttributeError, KeyError, TypeError, ValueError):
                raise Refused(f"{path}: unreadable row {row}")
            worst[key] = min(worst.get(key, slack), slack)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True, help="worst paths of the top on the tiles' views")
    parser.add_argument("--flat", type=Path, required=True, help="worst paths of the top with the tiles flat")
    parser.add_argument("--limit", type=float, default=1.0, help="ps that a view may read better than flat")
    parser.add_argument("--table", type=Path, help="reStructuredText table to write")
    args = parser.parse_args()

    try:
        views = worst_slacks(args.views)
        flat = worst_slacks(args.flat)
    except Refused as error:
        print(f"view boundary: FAIL {error}")
        return 1

    rows = []
    failed = 0
    for mode in MODES:
        for side, corner, part in GROUPS:
            key = (side, corner, mode, part)
            if key not in views or key not in flat:
                print(f"view boundary: FAIL no {side} paths {part.replace('_', ' ')} a tile at {corner} in {mode} mode")
                failed += 1
                continue
            optimism = views[key] - flat[key]
            verdict = "FAIL" if optimism > args.limit else "ok"
            failed += verdict == "FAIL"
            words = f"{side} {part.replace('_', ' ')} a tile at {corner}, {mode}"
            print(f"view boundary: {words}: view {views[key]:+.1f} ps, flat {flat[key]:+.1f} ps, "
                  f"view better by {optimism:+.1f} ps (at most {args.limit:.1f}) {verdict}")
            rows.append([mode, side, part.replace("_", " ") + " a tile", corner, f"{views[key]:+.1f}",
                         f"{flat[key]:+.1f}", f"{optimism:+.1f}"])

    # Port paths are shown, not judged
    # With the tiles flat, the top's port budgets count from the register nearest the mean clock
    # arrival among the tiles' registers too, so they differ from those of the views by some ps.
    for mode in MODES:
        for side, corner, part in GROUPS:
            key = (side, corner, mode, part + "_ports")
            if key in views and key in flat:
                words = f"{side} {part.replace('_', ' ')} a tile at {corner}, {mode}, from or to the ports"
                print(f"view boundary: {words}: view {views[key]:+.1f} ps, flat {flat[key]:+.1f} ps (not judged, "
                      f"the flat port budgets count from another register)")
                rows.append([mode, side, part.replace("_", " ") + " a tile, ports", corner, f"{views[key]:+.1f}",
                             f"{flat[key]:+.1f}", f"({views[key] - flat[key]:+.1f})"])

    if args.table and rows:
        header = ["Mode", "Check", "Paths", "Corner", "Views (ps)", "Flat (ps)", "View better by (ps)"]
        widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines = [f".. Written by scripts/view_boundary.py from {args.views} and {args.flat}; do not edit.", "",
                 rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
        lines += [rule, ""]
        args.table.parent.mkdir(parents=True, exist_ok=True)
        args.table.write_text("\n".join(lines))
        print(f"view boundary: wrote {args.table}")

    print(f"view boundary: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
