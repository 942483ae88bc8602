#!/usr/bin/env python3
"""Boundary timing of a Liberty view"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_LIBS = FLOW_HOME + "/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz"
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}


class ViewError(Exception):
    pass


def blocks(text, keyword):
    """Yield (argument, body) of every KEYWORD(argument) { ... } group at any depth"""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), text[match.end():index - 1]


def table(body, name):
    """The index and first row of a one-dimensional table in a timing group"""
    group = re.search(rf"{name}\s*\(\s*(\w+)\s*\)\s*\{{(.*?)\}}", body, re.S)
    if not group:
        return None
    values = [float(value) for value in re.search(r'values\s*\(\s*"([^"]+)"', group.group(2)).group(1).split(",")]
    return group.group(1), values


def scalar(body, name):
    group = re.search(rf"{name}\s*\(\s*scalar\s*\)\s*\{{\s*values\s*\(\s*\"([^\"]+)\"", body)
    return float(group.group(1)) if group else None


def read_view(path, templates_of):
    """Pins, arcs and clock tree tables of a Liberty view"""
    path = Path(path)
    if not path.is_file():
        raise ViewError(f"missing view {path}")
    text = path.read_text(errors="replace")
    library = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    cells = list(blocks(text, "cell"))
    if not library or len(cells) != 1:
        raise ViewError(f"{path}: expected one library with one cell")
    templates = {}
    for name, body in blocks(text, "lu_table_template"):
        index = re.search(r'index_1\s*\(\s*"([^"]+)"', body)
        if index:
            templates[name] = [float(value) for value in index.group(1).split(",")]
    templates_of.update(templates)

    cell, body = cells[0]
    pins = {}
    for name, pin_body in blocks(body, "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
        if not direction:
            raise ViewError(f"{path}: pin {name} has no direction")
        arcs = []
        for _, timing in blocks(pin_body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            arcs.append({
                "kind": kind.group(1) if kind else "combinational",
                "related": related.group(1) if related else "",
                "early": "sdf_cond" in timing,
                "rise": table(timing, "cell_rise"),
                "constraint": scalar(timing, "rise_constraint"),
            })
        pins[name] = {"direction": direction.group(1), "clock": bool(re.search(r"clock\s*:\s*true", pin_body)),
                      "arcs": arcs}
    if not pins:
        raise ViewError(f"{path}: cell {cell} has no pin")
    return library.group(1), cell, pins


def arc_summary(pins):
    """Count the pins that hold each kind of arc, by direction"""
    summary = {}
    for pin in pins.values():
        kinds = set()
        for arc in pin["arcs"]:
            late = not arc["early"] and any(other["early"] and other["kind"] == arc["kind"] and
                                            other["related"] == arc["related"] for other in pin["arcs"])
            if arc["early"]:
                continue
            related = f" to {arc['related']}" if arc["related"] else ""
            kinds.add(arc["kind"] + related + (", early and late" if late else ""))
        for kind in sorted(kinds):
            key = (pin["direction"], kind)
            summary[key] = summary.get(key, 0) + 1
    return summary


def read_budgets(sdc):
    """Clock, uncertainty, port delays, driver and load as the level's own constraints state them"""
    text = Path(sdc).read_text()

    def number(pattern, what):
        found = re.findall(pattern, text, re.M)
        if len(set(found)) != 1:
            raise ViewError(f"{sdc}: expected one {what}, found {found}")
        return float(found[0])

    budgets = {
        "period": number(r"^create_clock .*-period (\S+)", "clock period"),
        "setup_uncertainty": number(r"^set_clock_uncertainty -setup (\S+)", "setup uncertainty"),
        "hold_uncertainty": number(r"^set_clock_uncertainty -hold (\S+)", "hold uncertainty"),
        "input_max": number(r"^set_input_delay .*-max (\S+) \$data_inputs", "maximum input delay"),
        "input_min": number(r"^set_input_delay .*-min (\S+) \$data_inputs", "minimum input delay"),
        "output_max": number(r"^set_output_delay .*-max (\S+) \$data_outputs", "maximum output delay"),
        "output_min": number(r"^set_output_delay .*-min (\S+) \$data_outputs", "minimum output delay"),
        "load": number(r"^set_load (\S+) \$data_outputs", "output load"),
    }
    driver = set(re.findall(r"set_driving_cell -lib_cell (\S+)", text))
    if len(driver) != 1:
        raise ViewError(f"{sdc}: expected one driving cell, found {sorted(driver)}")
    budgets["driver"] = driver.pop()
    held = re.search(r"set test_inputs \[get_ports \{([^}]+)\}\]", text)
    budgets["held"] = held.group(1).split() if held else []
    return budgets


def port_list(pins):
    """Ports of the wrapper, buses joined, in the view's order"""
    ports = {}
    for name, pin in pins.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, {"direction": pin["direction"], "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    return ports


def wrapper(cell, ports):
    lines = [f"module {cell}_view_wrapper ("]
    declarations = []
    for base, entry in ports.items():
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        declarations.append(f"  {entry['direction']} {width}{base}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    connections = ",\n".join(f"    .{base}({base})" for base in ports)
    lines += [f"  {cell} u_view (", connections, "  );", "endmodule", ""]
    return "\n".join(lines)


def session(view, cell, corner, budgets, clock_pin, tables, ports):
    """The timer's script: the view in a wrapper under the level's own port budgets"""
    data_inputs = [base for base, entry in ports.items() if entry["direction"] == "input" and base != clock_pin]
    outputs = [base for base, entry in ports.items() if entry["direction"] == "output"]
    inputs_pattern = " ".join(f"{base}*" for base in data_inputs)
    outputs_pattern = " ".join(f"{base}*" for base in outputs)
    late_index, late_values = tables["max_clock_tree_path"]
    early_index, early_values = tables["min_clock_tree_path"]
    b = budgets
    return f"""# View timing session
read_liberty {CELL_LIBS.format(corner=CORNERS[corner])}
read_liberty {view}
read_verilog wrapper.v
link_design {cell}_view_wrapper

create_clock -name {clock_pin} -period {b['period']} [get_ports {clock_pin}]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup {b['setup_uncertainty']} [all_clocks]
set_clock_uncertainty -hold {b['hold_uncertainty']} [all_clocks]
set_driving_cell -lib_cell {b['driver']} -pin Y [all_inputs]
set_load {b['load']} [get_ports {{{outputs_pattern}}}]
foreach port {{{' '.join(b['held'])}}} {{ set_case_analysis 0 [get_ports $port] }}

proc interpolate {{index values at}} {{
    set last [expr {{[llength $index] - 1}}]
    for {{set i 0}} {{$i < $last}} {{incr i}} {{
        if {{$at <= [lindex $index [expr {{$i + 1}}]]}} break
    }}
    if {{$i == $last}} {{ incr i -1 }}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {{$i + 1}}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {{$i + 1}}]]
    return [expr {{$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}}]
}}

# The level's budgets count from the mean clock arrival at its registers, which the view places at
# the clock pin plus its insertion delay
set clock_pin [get_pins u_view/{clock_pin}]
set slew [get_property $clock_pin slew_max]
set late [interpolate {{{' '.join(map(str, late_index))}}} {{{' '.join(map(str, late_values))}}} $slew]
set early [interpolate {{{' '.join(map(str, early_index))}}} {{{' '.join(map(str, early_values))}}} $slew]
puts [format "view: clock pin slew %.1f ps, insertion delay late %.1f ps, early %.1f ps" $slew $late $early]
set inputs [get_ports {{{inputs_pattern}}}]
set outputs [get_ports {{{outputs_pattern}}}]
set_input_delay [expr {{{b['input_max']} + $late}}] -max -clock {clock_pin} -reference_pin $clock_pin $inputs
set_input_delay [expr {{{b['input_min']} + $early}}] -min -clock {clock_pin} -reference_pin $clock_pin $inputs
set_output_delay [expr {{{b['output_max']} - $early}}] -max -clock {clock_pin} -reference_pin $clock_pin $outputs
set_output_delay [expr {{{b['output_min']} - $late}}] -min -clock {clock_pin} -reference_pin $clock_pin $outputs

# Report the worst input and output path of each check
foreach {{side check}} {{max setup min hold}} {{
    foreach {{what from to}} [list input $inputs {{}} output {{}} $outputs] {{
        set options [expr {{$what eq "input" ? [list -from $from] : [list -to $to]}}]
        set path [lindex [find_timing_paths -path_delay $side {{*}}$options -group_path_count 1] 0]
        if {{$path eq ""}} {{ puts "view: $check $what no path"; continue }}
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "view: %s %s slack %.1f ps from %s to %s" $check $what [get_property $path slack] $start $end]
    }}
}}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="Liberty view of one corner")
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--sdc", help="the level's functional constraints, for the wrapper's session")
    parser.add_argument("--clock", action="append", required=True, help="clock pin, the first one timed")
    parser.add_argument("--timer", default="sta -no_splash -exit")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    tag = f"view {Path(arguments.view).name}"

    # Read the view and list its arcs
    try:
        templates = {}
        library, cell, pins = read_view(arguments.view, templates)
        budgets = read_budgets(arguments.sdc) if arguments.sdc else None
    except ViewError as error:
        print(f"{tag}: FAIL {error}")
        return 1
    print(f"{tag}: library {library}, cell {cell}, {len(pins)} pins")
    for (direction, kind), count in sorted(arc_summary(pins).items()):
        print(f"{tag}: arcs {direction} {kind}: {count} pins")
    clock_tables = {}
    for clock_name in arguments.clock:
        clock = pins.get(clock_name)
        if not clock or not clock["clock"]:
            print(f"{tag}: FAIL no clock pin {clock_name}")
            return 1
        tables = {}
        for arc in clock["arcs"]:
            if arc["kind"] in ("max_clock_tree_path", "min_clock_tree_path") and arc["rise"]:
                template, values = arc["rise"]
                tables[arc["kind"]] = (templates[template], values)
            elif arc["kind"] == "minimum_period" and arc["constraint"] is not None:
                print(f"{tag}: {clock_name} minimum_period {arc['constraint']:.1f} ps")
        if len(tables) != 2:
            print(f"{tag}: FAIL {clock_name} lacks a rising max or min clock tree path")
            return 1
        for kind, (index, values) in sorted(tables.items()):
            print(f"{tag}: {clock_name} {kind} rise {values[0]:.1f} to {values[-1]:.1f} ps "
                  f"over input slews {index[0]:g} to {index[-1]:g} ps")
        clock_tables[clock_name] = tables
    if budgets is None:
        print(f"{tag}: done, arcs only")
        return 0

    # Time the view in a wrapper under the level's port budgets
    ports = port_list(pins)
    (out / "wrapper.v").write_text(wrapper(cell, ports))
    clock_name = arguments.clock[0]
    (out / "session.tcl").write_text(session(Path(arguments.view).resolve(), cell, arguments.corner, budgets,
                                             clock_name, clock_tables[clock_name], ports))
    command = shlex.split(arguments.timer) + ["session.tcl"]
    try:
        result = subprocess.run(command, cwd=out, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"{tag}: FAIL timer did not run: {error}")
        return 1
    (out / "session.log").write_text(result.stdout + result.stderr)
    reports = [line for line in result.stdout.splitlines() if line.startswith("view:")]
    slacks = [line for line in reports if " slack " in line]
    for line in reports:
        print(f"{tag}: {line[len('view: '):]}")
    if result.returncode != 0 or len(slacks) != 4 or re.search(r"^Error", result.stdout + result.stderr, re.M):
        print(f"{tag}: FAIL the timer stopped or reported {len(slacks)} of 4 paths, see {out / 'session.log'}")
        return 1
    print(f"{tag}: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
