#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The kit's corners, as the Liberty of each view must state them
CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}
SDC_CORNERS = ("ss", "ff")


class Refused(Exception):
    """One or more reasons, each printed on a FAIL line of its own"""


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


def read_outline(path, level):
    """West, south, east and north edges of the level's macro in um, from its LEF"""
    path = Path(path)
    if not path.is_file():
        raise Refused(f"no outline, {path.name} missing")
    text = path.read_text(errors="replace")
    body = re.search(rf"^MACRO {level}\s*$(.*?)^END {level}\s*$", text, re.M | re.S)
    if not body:
        raise Refused(f"no outline, no MACRO {level} in {path.name}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body.group(1), re.M)
    if not size:
        raise Refused(f"no outline, MACRO {level} in {path.name} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    if width <= 0 or height <= 0:
        raise Refused(f"no outline, MACRO {level} in {path.name} has SIZE {width} BY {height}")

    # Shift by the origin as a placement does, so the outline starts at minus ORIGIN in the GDS
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body.group(1), re.M)
    west, south = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)

    # Refuse a GDS cell that the LEF places elsewhere, since the outline would then move with it
    foreign = re.search(r"^\s*FOREIGN\s+(\S+)(.*?);", body.group(1), re.M)
    if foreign and foreign.group(2).split() not in ([], ["0", "0"], ["0", "0", "N"]):
        raise Refused(f"FOREIGN {foreign.group(1)}{foreign.group(2).rstrip()} in {path.name}, "
                      f"only 0 0 can be checked")
    return west, south, west + width, south + height


def kit_layers(platform):
    """Each layer that the kit's KLayout layer properties list, by layer and datatype, with the name that
    the list gives it, or None"""
    properties = Path(platform) / "KLayout" / "asap7.lyp"
    if not properties.is_file():
        raise Refused(f"no kit layers, {properties} missing")
    layers = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(\S.*)", entry.findtext("name") or "")
        if not source:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        if label:
            layers[key] = label.group(1).strip()
        else:
            layers.setdefault(key, None)
    if not layers:
        raise Refused(f"no layers in {properties}")
    return layers


def layer_names(platform):
    """Names of the kit's GDS layers, from its KLayout layer properties and its LEF/DEF layer map"""
    properties = Path(platform) / "KLayout" / "asap7.lyp"
    technology = Path(platform) / "KLayout" / "asap7.lyt"
    for path in (properties, technology):
        if not path.is_file():
            raise Refused(f"no layer names, {path} missing")
    names = {layer: name for layer, name in kit_layers(platform).items() if name}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", technology.read_text()):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise Refused(f"no layer names in {properties}")
    return names


def layer_spaces(path, level, outline, names):
    """Space in um from each edge of the outline to the nearest shape of each layer, the hierarchy
    flattened, with a negative space where a layer reaches past the edge"""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise Refused(f"top cell {' '.join(tops) or 'none'}, expected {level}")
    top = layout.top_cell()
    unit = layout.dbu
    west, south, east, north = (round(edge / unit) for edge in outline)
    rows = []
    for index in layout.layer_indexes():
        box = top.bbox(index)
        if box.empty():
            continue
        info = layout.get_info(index)
        number = f"{info.layer}/{info.datatype}"
        spaces = (box.left - west, box.bottom - south, east - box.right, north - box.top)
        rows.append(((info.layer, info.datatype), names.get((info.layer, info.datatype), number), number,
                     tuple(space * unit for space in spaces)))
    if not rows:
        raise Refused("no shapes")
    rows.sort()
    return [row[1:] for row in rows], layout.cells()


SIDES = ("west", "south", "east", "north")


def microns(value):
    """Three decimals, or as many as the 0.25 nm grid needs"""
    text = f"{value:.5f}".rstrip("0")
    return text if len(text.split(".")[1]) > 3 else f"{value:.3f}"


def check_gds(path, level, platform):
    outline = read_outline(path.parent / f"{level}.lef", level)
    rows, cells = layer_spaces(path, level, outline, layer_names(platform))

    # Show the least space on each side and the layers at it
    least = []
    for side, name in enumerate(SIDES):
        space = min(row[2][side] for row in rows)
        nearest = [row[0] for row in rows if abs(row[2][side] - space) < 1e-9]
        shown = ", ".join(nearest[:3]) + (f" and {len(nearest) - 3} more" if len(nearest) > 3 else "")
        least.append(f"{name} {microns(space)} ({shown})")
    print(f"outline {level}: least space in um {', '.join(least)}")

    # Refuse every layer that the kit does not draw, and every layer that reaches past an edge
    layers = kit_layers(platform)
    reasons = [f"layer {number} is not one of the kit's layers" for name, number, spaces in rows
               if tuple(int(value) for value in number.split("/")) not in layers]
    reasons += [f"{name} ({number}) reaches {microns(-spaces[side])} um past the {SIDES[side]} edge"
                for name, number, spaces in rows for side in range(4) if spaces[side] < -1e-9]
    if reasons:
        raise Refused(*reasons)
    width, height = outline[2] - outline[0], outline[3] - outline[1]
    return f"top cell {level}, {cells} cells, {len(rows)} layers inside {width:.3f} x {height:.3f} um"


# The commands of SDC 2.1, and those of them that may stand inside brackets
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "create_voltage_area", "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_hierarchy_separator", "set_ideal_latency", "set_ideal_network",
    "set_ideal_transition", "set_input_delay", "set_input_transition", "set_level_shifter_strategy",
    "set_level_shifter_threshold", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area",
    "set_max_capacitance", "set_max_delay", "set_max_dynamic_power", "set_max_fanout", "set_max_leakage_power",
    "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay", "set_min_porosity",
    "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions", "set_output_delay",
    "set_port_fanout_number", "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate",
    "set_units", "set_voltage", "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group",
}
SDC_QUERIES = {name for name in SDC_COMMANDS if name.startswith(("get_", "all_"))} | {"current_design"}


def tcl_commands(text):
    """(line, command text) of each command, continuation lines joined and comments left out"""
    commands = []
    start = None
    current = ""
    depth = 0
    quoted = False
    lines = text.split("\n")
    for number, line in enumerate(lines, 1):
        if start is None and depth == 0 and not quoted:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            start = number
        escaped = False
        for character in line:
            if escaped:
                escaped = False
            elif character == "\\":
                escaped = True
            elif character == '"' and depth == 0:
                quoted = not quoted
            elif character in "{[":
                depth += 1
            elif character in "}]":
                depth -= 1
            elif character == ";" and depth == 0 and not quoted:
                raise Refused(f"line {number}: more than one command on the line")
            current += character
        if escaped:
            current = current[:-1] + " "
            continue
        if depth > 0 or quoted:
            current += "\n"
            continue
        if depth < 0:
            raise Refused(f"line {number}: unbalanced braces or brackets")
        commands.append((start, current.strip()))
        start = None
        current = ""
    if start is not None:
        raise Refused(f"line {start}: command not closed at the end of the file")
    return commands


def sdc_words(command, number):
    """The words of one command, each bracketed query checked in turn"""
    words = []
    word = ""
    stack = []
    opened = None
    escaped = False
    for at, character in enumerate(command):
        braced = "{" in stack
        if escaped:
            escaped = False
        elif character == "\\":
            escaped = True
        elif character == "{":
            stack.append("{")
        elif character == "}" and braced:
            stack.pop()
        elif character == "$" and not braced:
            name = re.match(r"\$\{?(\w*)", command[at:]).group(1)
            raise Refused(f"line {number}: the variable {name or '$'} is read")
        elif character == "[" and not braced:
            if not stack:
                opened = at
            stack.append("[")
        elif character == "]" and not braced and stack:
            stack.pop()
            if not stack:
                inner = sdc_words(command[opened + 1:at], number)
                if not inner or inner[0] not in SDC_QUERIES:
                    shown = inner[0] if inner else "an empty command"
                    raise Refused(f"line {number}: [{shown}] is not an SDC object query")
        if character.isspace() and not stack and not escaped:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if word:
        words.append(word)
    if any(word.startswith("{*}") for word in words):
        raise Refused(f"line {number}: argument expansion {{*}}")
    return words


def check_sdc(path, level):
    text = Path(path).read_text(errors="replace")

    # Refuse every command outside plain SDC, such as source, proc, set and expr
    commands = tcl_commands(text)
    for number, command in commands:
        name, *rest = command.split()
        if name == "set" and rest[:1] != ["sdc_version"]:
            raise Refused(f"line {number}: set of the variable {rest[0] if rest else ''}")
        if name not in SDC_COMMANDS | {"set"}:
            raise Refused(f"line {number}: {name} is not an SDC command")
        sdc_words(command, number)

    if not re.search(r"^# Generated by ", "\n".join(text.splitlines()[:5]), re.M):
        raise Refused("no header that names its generator")
    clocks = [words[2] for words in (sdc_words(command, number) for number, command in commands)
              if words[0] == "create_clock" and len(words) > 2 and words[1] == "-name"]
    if not clocks:
        raise Refused("no create_clock -name")
    return f"{len(commands)} SDC commands, clocks {' '.join(clocks)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", default="ss ff")
    parser.add_argument("--platform", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7")
    arguments = parser.parse_args()
    level = arguments.level
    folder = Path(arguments.dir)

    # List the files that the level hands off
    expected = [(f"{level}.gds", lambda path, level: check_gds(path, level, arguments.platform)),
                (f"{level}.lef", check_lef)]
    for corner in arguments.corners.split():
        if corner not in CORNERS:
            sys.exit(f"handoff: unknown corner {corner}")
        expected.append((f"{level}_{corner}.lib", lambda path, level, corner=corner: check_liberty(path, level, corner)))
    expected += [(f"{level}.v", check_netlist), (f"{level}.spef", check_spef)]
    expected += [(f"{level}{mode}_{corner}.sdc", check_sdc) for mode in ("", "_shift") for corner in SDC_CORNERS]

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
            for reason in refusal.args:
                print(f"FAIL {name}: {reason}")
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
