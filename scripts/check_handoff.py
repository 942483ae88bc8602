#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import re
import sys
from pathlib import Path

# The kit's corners, as the Liberty of each view must state them
CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}


class Refused(Exception):
    pass


def head(path, size=65536):
    with open(path, "rb") as stream:
        return stream.read(size).decode("latin-1")


def check_liberty(path, level, corner):
    text = head(path)
    library = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-\d.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-\d.]+)", text, re.M)
    if not (library and voltage and temperature):
        raise Refused("no library name, nom_voltage or nom_temperature in the header")
    name = library.group(1)
    volts = float(voltage.group(1))
    degrees = float(temperature.group(1))
    expected_volts, expected_degrees = CORNERS[corner]
    if name != f"{level}_{corner}":
        raise Refused(f"library {name}, expected {level}_{corner}")
    if abs(volts - expected_volts) > 0.005 or abs(degrees - expected_degrees) > 0.5:
        raise Refused(f"{volts:.2f} V and {degrees:.0f} C, expected {expected_volts:.2f} V and "
                      f"{expected_degrees:.0f} C at {corner}")
    if not re.search(rf"^\s*cell\s*\(\s*\"?{level}\"?\s*\)", Path(path).read_text(errors="replace"), re.M):
        raise Refused(f"no cell {level}")
    return f"library {name}, {volts:.2f} V, {degrees:.0f} C"


def check_lef(path, level):
    text = Path(path).read_text(errors="replace")
    size = re.search(rf"^MACRO {level}\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S)
    if not size:
        raise Refused(f"no MACRO {level} with a SIZE")
    pins = len(re.findall(r"^\s*PIN \S+", text, re.M))
    return f"macro {level}, {size.group(1)} x {size.group(2)} um, {pins} pins"


def check_netlist(path, level):
    text = Path(path).read_text(errors="replace")
    if not re.search(rf"^module {level}\b", text, re.M):
        raise Refused(f"no module {level}")
    return f"module {level}"


def check_spef(path, level):
    design = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head(path), re.M)
    if not design:
        raise Refused("no *DESIGN line")
    if design.group(1) != level:
        raise Refused(f"design {design.group(1)}, expected {level}")
    return f"design {level}"


def check_gds(path, level):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise Refused(f"top cells {' '.join(tops)}, expected {level}")
    return f"top cell {level}, {layout.cells()} cells"


def check_sdc(path, level):
    clocks = re.findall(r"^create_clock -name (\S+)", Path(path).read_text(errors="replace"), re.M)
    if not clocks:
        raise Refused("no create_clock")
    return f"clocks {' '.join(clocks)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", default="ss ff")
    arguments = parser.parse_args()
    level = arguments.level
    folder = Path(arguments.dir)

    # List the files that the level hands off
    expected = [(f"{level}.gds", check_gds), (f"{level}.lef", check_lef)]
    for corner in arguments.corners.split():
        if corner not in CORNERS:
            sys.exit(f"handoff: unknown corner {corner}")
        expected.append((f"{level}_{corner}.lib", lambda path, level, corner=corner: check_liberty(path, level, corner)))
    expected += [(f"{level}.v", check_netlist), (f"{level}.spef", check_spef),
                 (f"{level}.sdc", check_sdc), (f"{level}_shift.sdc", check_sdc)]

    # Check each file
    failures = 0
    for name, check in expected:
        path = folder / name
        try:
            if not path.is_file():
                raise Refused("missing")
            size = path.stat().st_size
            if size == 0:
                raise Refused("empty")
            finding = check(path, level)
        except Refused as refusal:
            print(f"FAIL {name}: {refusal}")
            failures += 1
        except (OSError, RuntimeError, ValueError) as error:
            print(f"FAIL {name}: unreadable, {error}")
            failures += 1
        else:
            shown = f"{size / 1e6:.1f} MB" if size >= 1e5 else f"{size / 1e3:.1f} kB"
            print(f"ok   {name}: {shown}, {finding}")

    # Refuse anything else in the folder, such as a view of a corner that is not handed off
    if folder.is_dir():
        for path in sorted(folder.iterdir()):
            if path.name not in {name for name, _ in expected}:
                print(f"FAIL {path.name}: not a hand-off file")
                failures += 1

    verdict = "PASS" if failures == 0 else f"FAIL ({failures} failures)"
    print(f"handoff: {level}: {len(expected)} files, {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
