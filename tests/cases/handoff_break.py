#!/usr/bin/env python3
"""Broken copy of a level's hand-off"""

import argparse
import re
import shutil
import sys
from pathlib import Path


def add_rectangle(source, out, level, layer, place):
    """Copy the level's GDS with one rectangle added to its top cell, placed in um by the LEF's size"""
    import klayout.db

    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", (source / f"{level}.lef").read_text(), re.M)
    if not size:
        sys.exit(f"handoff_break: no SIZE in {source / f'{level}.lef'}")
    width, height = float(size.group(1)), float(size.group(2))
    corners = place(width, height)
    layout = klayout.db.Layout()
    layout.read(str(source / f"{level}.gds"))
    layout.top_cell().shapes(layout.layer(*layer)).insert(klayout.db.DBox(*corners))
    (out / f"{level}.gds").unlink()
    layout.write(str(out / f"{level}.gds"))
    print(f"handoff_break: {layer[0]}/{layer[1]} rectangle {' '.join(f'{value:.3f}' for value in corners)} "
          f"in a {width:.3f} x {height:.3f} um outline")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["copied_corner", "renamed_corner", "empty_netlist", "missing_spef",
                                           "project_sdc", "variable_sdc", "late_input", "shape_outside",
                                           "shape_near_edge", "foreign_layer"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    level = arguments.level
    source = Path(arguments.source).resolve()
    out = Path(arguments.out)

    # Link every collected file into a fresh folder
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for path in sorted(source.iterdir()):
        (out / path.name).symlink_to(path)

    # Break the one file that the case names
    if arguments.case == "copied_corner":
        (out / f"{level}_ff.lib").unlink()
        shutil.copyfile(source / f"{level}_ss.lib", out / f"{level}_ff.lib")
    elif arguments.case == "renamed_corner":
        (out / f"{level}_ff.lib").unlink()
        text = (source / f"{level}_ss.lib").read_text()
        (out / f"{level}_ff.lib").write_text(text.replace(f"library ({level}_ss)", f"library ({level}_ff)", 1))
    elif arguments.case == "empty_netlist":
        (out / f"{level}.v").unlink()
        (out / f"{level}.v").touch()
    elif arguments.case == "missing_spef":
        (out / f"{level}.spef").unlink()
    elif arguments.case == "project_sdc":
        (out / f"{level}_ss.sdc").unlink()
        shutil.copyfile(Path("constraints") / f"{level}.sdc", out / f"{level}_ss.sdc")
    elif arguments.case == "late_input":
        (out / f"{level}_ff.sdc").unlink()
        text = (source / f"{level}_ff.sdc").read_text()
        if "set_input_delay 600.000 " not in text:
            sys.exit(f"handoff_break: no 600 ps input delay in {source / f'{level}_ff.sdc'}")
        (out / f"{level}_ff.sdc").write_text(text.replace("set_input_delay 600.000 ", "set_input_delay 610.000 "))
    elif arguments.case == "shape_outside":
        add_rectangle(source, out, level, (40, 0),
                      lambda width, height: (width - 0.1, height / 2, width + 0.5, height / 2 + 0.2))
    elif arguments.case == "shape_near_edge":
        add_rectangle(source, out, level, (60, 0),
                      lambda width, height: (width / 2, height - 0.3, width / 2 + 0.2, height - 0.1))
    elif arguments.case == "foreign_layer":
        add_rectangle(source, out, level, (31, 0),
                      lambda width, height: (width / 2, height / 2, width / 2 + 1.0, height / 2 + 1.0))
    else:
        (out / f"{level}_shift_ss.sdc").unlink()
        text = (source / f"{level}_shift_ss.sdc").read_text() + Path("tests/cases/handoff_sdc_variable.sdc").read_text()
        (out / f"{level}_shift_ss.sdc").write_text(text)
    print(f"handoff_break: {arguments.case} copy of {source} in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
