#!/usr/bin/env python3
"""Worst setup and hold paths of a signed-off level"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

NUMBER = r"-?\d+\.\d+"
# The kit holds a later SIMPLE file at FF too, which the flow and sign-off leave out
KIT_GROUPS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz", "SIMPLE": "211120.lib.gz",
              "SEQ": "220123.lib"}
KIT_FLAVOURS = ("RVT", "LVT", "SLVT")
ROLES = {"SS": "slow", "FF": "fast", "TT": "typical"}
SRAM_CELLS = ("fakeram_", "fakeregfile_")
# Sign-off prints its figures in ns with six places, the rerun in ps with four
SIGNOFF_TOLERANCE_PS = 0.5

# Limits named in the tables
LONG_WIRE_PS = 20.0
WIRE_SHARE = 0.2
SKEW_SETUP_PS = -15.0
SKEW_HOLD_PS = 10.0
SHORT_PATH_STAGES = 3
ROUTE_BUFFERS = 3
BUFFER_CELLS = ("BUF", "HB")


class ReportError(Exception):
    pass


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"missing {what} {path}")
    return path.resolve()


# Inputs of one session

def kit_liberty(flow_home, corner, signoff):
    """The kit's cells at one corner, with sign-off's own edited copies in place of the kit's files"""
    folder = Path(flow_home) / "platforms/asap7/lib/NLDM"
    files = []
    for group, date in KIT_GROUPS.items():
        for flavour in KIT_FLAVOURS:
            kit = need_file(folder / f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}", "kit Liberty")
            copy = signoff / "liberty" / str(kit).lstrip("/")
            files.append(copy if copy.is_file() else kit)
    return files


def expand(text, variables, root):
    for name, value in variables.items():
        text = text.replace(f"${name}", value)
    text = os.path.expandvars(text)
    return Path(text) if Path(text).is_absolute() else root / text


def macro_liberty(config, corner, root, flow_home, block):
    """Each macro's view at the corner's role; the block is left out when it is timed from its netlist"""
    role = ROLES[corner]
    variables = config.get("vars", {})
    files = []
    for macro in config.get("macro", []):
        if macro["name"] == block:
            continue
        views = macro.get("lib")
        if views is None:
            files.append(Path(flow_home) / "platforms/asap7/lib/NLDM" / f"{macro['name']}.lib")
        elif role in views:
            files.append(expand(views[role], variables, root))
        else:
            raise ReportError(f"macro {macro['name']} has no {role} view")
    return files


def signoff_config(root, level):
    path = need_file(root / "signoff" / f"{level}.toml", "sign-off configuration")
    with open(path, "rb") as channel:
        config = tomllib.load(channel)
    modes = {mode["name"]: mode for mode in config.get("mode", [])}
    if not modes:
        raise ReportError(f"{path}: no [[mode]]")
    return config, modes


# Report reading

LINE = re.compile(rf"^\s*(?:(\d+)\s+)?(?:({NUMBER})\s+)?({NUMBER})\s+(?:([\^v])\s+)?(\S.*?)\s*$")
PIN = re.compile(r"^(\S+) \(([^()]+)\)$")
REQUIRED_TERMS = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
                  "library recovery time", "library removal time", "clock gating setup time", "clock gating hold time",
                  "max_delay", "min_delay", "output external delay", "clock source latency",
                  "clock network delay (propagated)", "clock network delay (ideal)", "time borrowed from endpoint")


def read_lines(block, name):
    """Report lines as (fanout, delay, time, edge, description)"""
    rows = []
    for line in block:
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        if line.startswith(("Fanout", "Startpoint:", "Endpoint:", "Path Group:", "Path Type:")):
            continue
        match = LINE.match(line)
        if not match:
            raise ReportError(f"{name}: unreadable line {line!r}")
        fanout, delay, at, edge, text = match.groups()
        rows.append((int(fanout) if fanout else None, float(delay) if delay is not None else None, float(at), edge, text))
    return rows


def is_macro(cell):
    return cell not in ("port", "") and "_ASAP7_" not in cell


def hierarchy(name, level, cell):
    """Instance path of a register or macro; a tile copy's own path follows the copy's name after a slash"""
    if is_macro(cell):
        return name
    outer, _, leaf = name.rpartition("/")
    inner = leaf.rpartition(".")[0]
    return "/".join(part for part in (outer, inner) if part) or level


def clock_edge(rows, name):
    """Time of the clock edge that opens a side of the report"""
    # A path whose bound ignores the clock's latency starts at the register's own pin
    if rows and PIN.match(rows[0][4]) and rows[0][2] == 0.0:
        return 0.0
    if not rows or not re.fullmatch(r"clock \S+ \((rise|fall) edge\)|max_delay|min_delay|input external delay", rows[0][4]):
        raise ReportError(f"{name}: a side begins with {rows[0][4] if rows else 'nothing'!r}, not a clock edge")
    return rows[0][2] if rows[0][4].startswith("clock ") else 0.0


def pin_of(rows, instance):
    """Index of the first line on a pin of the instance, which is its clock pin"""
    for index, row in enumerate(rows):
        pin = PIN.match(row[4])
        if pin and pin.group(1).startswith(instance + "/"):
            return index
    return None


def parse_path(block, name, level):
    header = "\n".join(block[:4])
    start = re.search(r"^Startpoint: (\S+) \((.*)\)$", header, re.MULTILINE)
    end = re.search(r"^Endpoint: (\S+) \((.*)\)$", header, re.MULTILINE)
    group = re.search(r"^Path Group: (.+)$", header, re.MULTILINE)
    kind = re.search(r"^Path Type: (max|min)$", header, re.MULTILINE)
    if not (start and end and group and kind):
        raise ReportError(f"{name}: no start, end, group and type in {header!r}")
    rows = read_lines(block, name)
    texts = [row[4] for row in rows]
    for term in ("data arrival time", "data required time"):
        if term not in texts:
            raise ReportError(f"{name}: no '{term}' line")
    slack_rows = [row for row in rows if re.fullmatch(r"slack \((MET|VIOLATED)\)", row[4])]
    if len(slack_rows) != 1:
        raise ReportError(f"{name}: {len(slack_rows)} slack lines, one expected")
    arrival_end = texts.index("data arrival time")
    required_end = texts.index("data required time")
    arrival = rows[:arrival_end]
    required = rows[arrival_end + 1:required_end]
    path = {
        "start": start.group(1), "start_kind": start.group(2), "end": end.group(1), "end_kind": end.group(2),
        "group": group.group(1), "type": kind.group(1), "slack": slack_rows[0][2],
        "arrival": rows[arrival_end][2], "required": rows[required_end][2],
    }
    if (path["slack"] < 0) != ("VIOLATED" in slack_rows[0][4]):
        raise ReportError(f"{name}: slack {path['slack']} is marked {slack_rows[0][4]}")
    if abs(path["required"] - path["arrival"] - path["slack"] * (1 if kind.group(1) == "max" else -1)) > 0.01:
        raise ReportError(f"{name}: required {path['required']} less arrival {path['arrival']} is not the slack")

    # Split the launch side into its clock and its data
    # An input's clock path is that of its reference register, and ends ahead of the external delay.
    edge = clock_edge(arrival, name)
    start_is_port = path["start_kind"].startswith("input port")
    if start_is_port:
        at = [index for index, row in enumerate(arrival) if row[4] == f"{path['start']} (in)"]
        if len(at) != 1 or at[0] == 0 or arrival[at[0] - 1][4] != "input external delay":
            raise ReportError(f"{name}: no input external delay and line for the input port {path['start']}")
        data_from = at[0]
        path["input_delay"] = arrival[data_from - 1][1]
        references = [row for row in arrival[:data_from] if PIN.match(row[4])]
        path["launch_latency"] = references[-1][2] - edge if references else 0.0
        path["start_cell"] = "port"
    else:
        clock_end = pin_of(arrival, path["start"])
        if clock_end is None:
            raise ReportError(f"{name}: no clock pin of {path['start']} on the launch side")
        path["launch_latency"] = arrival[clock_end][2] - edge
        path["start_cell"] = PIN.match(arrival[clock_end][4]).group(2)
        data_from = clock_end + 1
        path["input_delay"] = None
    data = arrival[data_from:]
    if not data:
        raise ReportError(f"{name}: no data path")

    # Add up the cells and the wires
    # The input port's own line is the delay of the driving cell that the SDC sets, so it counts as a
    # cell but not as a stage.
    cells = wires = buffers = 0.0
    stages = 0
    longest_wire = (0.0, "")
    cell_types = []
    first_cell = None
    for index, (fanout, delay, _, _, text) in enumerate(data):
        pin = PIN.match(text)
        if delay is None or not pin:
            raise ReportError(f"{name}: unreadable data path line {text!r}")
        if start_is_port and index == 0:
            cells += delay
        elif fanout is not None and pin.group(2) not in ("in", "out"):
            cells += delay
            stages += 1
            cell_types.append(pin.group(2))
            if pin.group(2).startswith(BUFFER_CELLS):
                buffers += delay
            if first_cell is None:
                first_cell = delay
        else:
            wires += delay
            if delay > longest_wire[0]:
                longest_wire = (delay, pin.group(1))
    path.update(cells=cells, wires=wires, buffers=buffers, stages=stages, longest_wire=longest_wire, cell_types=cell_types,
                first_cell=first_cell or 0.0)
    if abs(cells + wires - (path["arrival"] - arrival[data_from - 1][2])) > 0.01 * len(data):
        raise ReportError(f"{name}: cells {cells:.3f} and wires {wires:.3f} do not add up to the data path")

    # Read the capture side
    # An output's clock path is that of its reference register, and ends ahead of the external delay.
    end_is_port = path["end_kind"].startswith("output port")
    terms = {}
    for row in required:
        if not PIN.match(row[4]) and not row[4].startswith("clock "):
            if row[4] not in REQUIRED_TERMS:
                raise ReportError(f"{name}: unknown line {row[4]!r} on the capture side")
            terms[row[4]] = row[1]
    path["terms"] = terms
    bounded = "max_delay" in terms or "min_delay" in terms
    path["capture_latency"] = path["skew"] = None
    path["end_cell"] = "port" if end_is_port else ""
    if not bounded:
        capture_edge = clock_edge(required, name)
        if end_is_port:
            pins = [row for row in required if PIN.match(row[4])]
            path["capture_latency"] = pins[-1][2] - capture_edge if pins else 0.0
        else:
            capture_end = pin_of(required, path["end"])
            if capture_end is None:
                raise ReportError(f"{name}: no clock pin of {path['end']} on the capture side")
            path["capture_latency"] = required[capture_end][2] - capture_edge
            path["end_cell"] = PIN.match(required[capture_end][4]).group(2)
        path["skew"] = path["capture_latency"] + terms.get("clock reconvergence pessimism", 0.0) - path["launch_latency"]
    path["unit"] = unit_of(path, level)

    path["end_pin"] = PIN.match(data[-1][4]).group(1)

    # Name a macro's pin rather than the macro alone
    if is_macro(path["start_cell"]) and "/" not in path["start"]:
        path["start"] = PIN.match(data[0][4]).group(1)
    if is_macro(path["end_cell"]) and "/" not in path["end"]:
        path["end"] = PIN.match(data[-1][4]).group(1)
    return path


def unit_of(path, level):
    first = "ports" if path["start_kind"].startswith("input port") else hierarchy(path["start"], level, path["start_cell"])
    last = "ports" if path["end_kind"].startswith("output port") else hierarchy(path["end"], level, path["end_cell"])
    return first if first == last else f"{first} to {last}"


def parse_report(path, level, count):
    text = need_file(path, "path report").read_text()
    blocks = re.split(r"(?=^Startpoint: )", text, flags=re.MULTILINE)
    blocks = [block.splitlines() for block in blocks if block.startswith("Startpoint: ")]
    if not blocks:
        raise ReportError(f"{path}: no path")
    paths = [parse_path(block, f"{path} (path {number + 1})", level) for number, block in enumerate(blocks)]
    slacks = [item["slack"] for item in paths]
    if slacks != sorted(slacks):
        raise ReportError(f"{path}: the paths are not in order of slack")
    return paths[:count]


def parse_slack(path, side):
    text = need_file(path, "slack report").read_text()
    if not re.search(r"^time 1ps$", text, re.MULTILINE):
        raise ReportError(f"{path}: the time unit is not ps")
    found = re.findall(rf"^worst slack {dict(setup='max', hold='min')[side]} ({NUMBER})$", text, re.MULTILINE)
    if len(found) != 1:
        raise ReportError(f"{path}: no worst slack")
    return float(found[0])


def parse_annotation(path):
    text = need_file(path, "annotation report").read_text()
    found = re.search(r"^loaded unannotated drivers: (\d+)$", text, re.MULTILINE)
    if not found or not re.search(r"^Found \d+ unannotated drivers\.$", text, re.MULTILINE):
        raise ReportError(f"{path}: no count of unannotated drivers")
    return int(found.group(1)), re.findall(r"^loaded: (\S+)$", text, re.MULTILINE)


# What limits a path

def limits(path, side, block):
    cell_types = path["cell_types"]
    adders = sum(1 for cell in cell_types if cell.startswith(("FA", "HA", "MAJ")))
    reasons = []
    start_cell, end_cell = path["start_cell"], path["end_cell"]
    if path["end_pin"].endswith(("/SI", "/scan_in")) or re.search(r"/scan_in\[\d+\]$", path["end_pin"]):
        reasons.append("scan link")
    if path["input_delay"] is not None:
        reasons.append(f"port budget (input delay {path['input_delay']:.0f} ps)")
    if "output external delay" in path["terms"]:
        reasons.append(f"port budget (output delay {abs(path['terms']['output external delay']):.0f} ps)")
    if start_cell.startswith(SRAM_CELLS):
        reasons.append(f"SRAM read ({path['first_cell']:.0f} ps)")
    # A block's view folds its own clock tree into its arcs, so the skew to its clock pin tells nothing
    view = None
    if start_cell == block:
        view = f"{block} view clock-to-output ({path['first_cell']:.0f} ps)"
    elif end_cell == block:
        check = next((value for term, value in path["terms"].items() if term.startswith("library ")), 0.0)
        view = f"{block} view {side} arc ({check:.0f} ps)"
    if view:
        reasons.append(view)
    for bound in ("max_delay", "min_delay"):
        if bound in path["terms"]:
            reasons.append(f"{bound.replace('_', '-')} bound ({path['terms'][bound]:.0f} ps)")
    skew = None if view else path["skew"]
    if side == "setup":
        if skew is not None and skew <= SKEW_SETUP_PS:
            reasons.append(f"clock skew ({skew:.0f} ps)")
        wire, pin = path["longest_wire"]
        if wire >= LONG_WIRE_PS or path["wires"] >= WIRE_SHARE * (path["cells"] + path["wires"]):
            reasons.append(f"long wire ({wire:.0f} ps into {pin})")
        # A path that is mostly buffers is a long route that the repair cut into pieces
        buffer_count = sum(1 for cell in cell_types if cell.startswith(BUFFER_CELLS))
        if buffer_count >= ROUTE_BUFFERS and 2 * buffer_count >= path["stages"]:
            reasons.append(f"long route ({buffer_count} buffers, {path['buffers']:.0f} ps)")
        if not reasons or not any(reason.startswith(("port", "SRAM", "max-delay", "long route", "scan link")) for reason in reasons):
            depth = f"logic depth ({path['stages']} stages"
            reasons.insert(0, depth + (f", {adders} adder cell{'s' if adders > 1 else ''})" if adders else ")"))
    else:
        if skew is not None and skew >= SKEW_HOLD_PS:
            reasons.append(f"clock skew (+{skew:.0f} ps)")
        if path["stages"] <= SHORT_PATH_STAGES and path["input_delay"] is None and not view:
            hold = path["terms"].get("library hold time") or path["terms"].get("library removal time") or 0.0
            shape = "register to register" if path["stages"] == 1 else f"{path['stages']} stages"
            reasons.append(f"short path ({shape}, hold time {hold:.0f} ps)")
        if not reasons:
            reasons.append(f"uncertainty and hold time ({path['stages']} stages)")
    return "; ".join(reasons)


# Session

def run_session(arguments, level, session, files, out):
    side, corner, mode = session
    folder = out / f"{side}_{corner.lower()}_{mode}"
    if arguments.reparse:
        return folder
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.iterdir():
        old.unlink()
    environment = dict(os.environ, WORST_CORNER=corner.lower(), WORST_MODE=mode, WORST_SIDE=side,
                       WORST_COUNT=str(arguments.count[side]), WORST_OUT=str(folder.resolve()),
                       WORST_LIBERTY=" ".join(str(path) for path in files["liberty"]),
                       WORST_NETLISTS=" ".join(str(path) for path in files["netlists"]), WORST_TOP=level,
                       WORST_BLOCK=arguments.block, WORST_SPEF=str(files["spef"]),
                       WORST_BLOCK_SPEF=str(files.get("block_spef", "")), WORST_ROLE=ROLES[corner],
                       WORST_ROOT=str(arguments.root.resolve()), WORST_SDC=" ".join(files["sdc"]),
                       WORST_BOUNDARY=arguments.boundary, WORST_DB=str(files.get("database", "")))
    timer = arguments.database_timer if files.get("database") else arguments.timer
    log = folder / "session.log"
    print(f"worst paths {level} {side} {corner} {mode}: timing", flush=True)
    started = time.time()
    try:
        with open(log, "w") as channel:
            result = subprocess.run(timer + [str(arguments.script.resolve())], env=environment,
                                    stdout=channel, stderr=subprocess.STDOUT, timeout=arguments.timeout, cwd=folder)
    except subprocess.TimeoutExpired:
        raise ReportError(f"no result after {arguments.timeout} s, see {log}")
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if result.returncode != 0 or errors or "worst: reports written" not in text:
        reason = errors[0][:300] if errors else f"exit status {result.returncode}"
        raise ReportError(f"the timer stopped ({reason}), see {log}")
    linked = re.search(r"^worst: linked (\d+) cells, (\d+) block copies", text, re.MULTILINE)
    if not linked or int(linked.group(2)) != arguments.blocks:
        raise ReportError(f"{linked.group(2) if linked else 'no'} block copies linked from netlists, "
                          f"{arguments.blocks} expected, see {log}")
    print(f"worst paths {level} {side} {corner} {mode}: {linked.group(1)} cells in {time.time() - started:.0f} s", flush=True)
    return folder


def session_files(arguments, level, config, modes, session):
    side, corner, mode = session
    if mode not in modes:
        raise ReportError(f"the sign-off configuration of {level} has no mode {mode}")
    signoff = arguments.signoff
    files = {"sdc": modes[mode].get("sdc")}
    if not files["sdc"]:
        raise ReportError(f"mode {mode} of {level} names no SDC")
    for sdc in files["sdc"]:
        need_file(arguments.root / sdc, "SDC")
    files["netlists"] = [need_file(arguments.netlist or signoff / "layout/final.v", "netlist")]
    files["spef"] = need_file(str(arguments.spef or signoff / "parasitics/{corner}.spef").format(corner=corner), "SPEF")
    # Read sign-off's own database where no copy is timed flat
    # The port budgets count from the register nearest the mean clock arrival. Linked from the netlist,
    # the top's session picked another of several registers within a femtosecond of it than sign-off did.
    if not arguments.blocks and not arguments.netlist:
        files["database"] = need_file(signoff / "layout/final.odb", "sign-off database")
    files["liberty"] = kit_liberty(arguments.flow_home, corner, signoff)
    files["liberty"] += macro_liberty(config, corner, arguments.root, arguments.flow_home,
                                      arguments.block if arguments.blocks else None)
    if arguments.blocks:
        block = arguments.block_signoff
        files["netlists"].insert(0, need_file(arguments.block_netlist or block / "layout/final.v", "block netlist"))
        files["block_spef"] = need_file(str(arguments.block_spef or block / "parasitics/{corner}.spef").format(corner=corner),
                                        "block SPEF")
    files["liberty"] = [need_file(library, "Liberty") for library in files["liberty"]]
    return files


# Tables

def rst_name(text):
    return f"``{text}``"


def skew_text(path, block, digits):
    if path["skew"] is None or block in (path["start_cell"], path["end_cell"]):
        return ""
    return f"{path['skew']:+.{digits}f}"


def rst_table(title, paths, side, block):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "", "   * - #", "     - Start", "     - End", "     - Unit",
             "     - Stages", "     - Cells (ps)", "     - Wires (ps)", "     - Skew (ps)", "     - Slack (ps)", "     - Limited by"]
    for number, path in enumerate(paths, 1):
        skew = skew_text(path, block, 1)
        cells = [str(number), rst_name(path["start"]), rst_name(path["end"]), path["unit"], str(path["stages"]),
                 f"{path['cells']:.1f}", f"{path['wires']:.1f}", skew, f"{path['slack']:.1f}", limits(path, side, block)]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output folder of the level")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--name", help="name of the outputs; default the level")
    parser.add_argument("--root", type=Path, default=Path("."), help="project root, from which the SDC is read")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--netlist", type=Path, help="default SIGNOFF/layout/final.v")
    parser.add_argument("--spef", help="default SIGNOFF/parasitics/{corner}.spef")
    parser.add_argument("--block", default="mac_tile", help="hardened block that the level instantiates")
    parser.add_argument("--blocks", type=int, default=0, help="copies of the block to time from their netlists")
    parser.add_argument("--block-signoff", type=Path, help="sign-off output folder of the block")
    parser.add_argument("--block-netlist", type=Path)
    parser.add_argument("--block-spef")
    parser.add_argument("--boundary", default="", help="instances whose pins get tables of their own, such as 'u_tile_*'")
    parser.add_argument("--session", action="append", metavar="SIDE:CORNER:MODE",
                        help="default setup:SS and hold:FF in every mode")
    parser.add_argument("--setup-count", type=int, default=10)
    parser.add_argument("--hold-count", type=int, default=5)
    parser.add_argument("--compare", choices=("signoff", "none"), default="signoff",
                        help="hold the worst slack to the figure of sign-off's report.json")
    parser.add_argument("--reparse", action="store_true", help="read the session folders again without timing")
    parser.add_argument("--timer", default="sta -no_init -no_splash -exit")
    parser.add_argument("--database-timer", default="openroad -no_init -no_splash -exit",
                        help="timer of the sessions that read sign-off's database")
    parser.add_argument("--script", type=Path, default=Path(__file__).with_suffix(".tcl"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    arguments = parser.parse_args()
    arguments.timer = arguments.timer.split()
    arguments.database_timer = arguments.database_timer.split()
    arguments.count = {"setup": arguments.setup_count, "hold": arguments.hold_count}
    name = arguments.name or arguments.level
    out = arguments.out / name
    out.mkdir(parents=True, exist_ok=True)

    try:
        if arguments.blocks and not (arguments.block_signoff or (arguments.block_netlist and arguments.block_spef)):
            raise ReportError("--blocks needs --block-signoff, or --block-netlist and --block-spef")
        if not arguments.reparse and not arguments.signoff.is_dir():
            raise ReportError(f"missing sign-off folder {arguments.signoff}")
        config, modes = signoff_config(arguments.root, arguments.level)
        report = None
        if arguments.compare == "signoff":
            report = json.loads(need_file(arguments.signoff / "report.json", "sign-off report").read_text())
        sessions = []
        for entry in arguments.session or [f"{side}:{corner}:{mode}" for side, corner in (("setup", "SS"), ("hold", "FF"))
                                           for mode in modes]:
            fields = entry.split(":")
            if len(fields) != 3 or fields[0] not in ("setup", "hold") or fields[1] not in ROLES:
                raise ReportError(f"unreadable session {entry!r}")
            sessions.append(tuple(fields))

        lines = [f".. Written by scripts/worst_paths.py from {arguments.signoff}; do not edit.", ""]
        rows = []
        for session in sessions:
            side, corner, mode = session
            files = None if arguments.reparse else session_files(arguments, arguments.level, config, modes, session)
            folder = run_session(arguments, arguments.level, session, files, out)
            worst = parse_slack(folder / "slack.txt", side)
            loaded, drivers = parse_annotation(folder / "annotation.txt")
            if loaded:
                raise ReportError(f"{side} {corner} {mode}: {loaded} drivers with loads have no wires, such as "
                                  f"{', '.join(drivers[:3])}")
            paths = parse_report(folder / f"{side}.rpt", arguments.level, arguments.count[side])
            if abs(paths[0]["slack"] - worst) > 0.01:
                raise ReportError(f"{side} {corner} {mode}: the worst path ({paths[0]['slack']} ps) is not the worst "
                                  f"slack ({worst} ps)")
            figure = ""
            if report is not None:
                key = f"{side}_slack_{mode}_{corner}_ns"
                if key not in report.get("figures", {}):
                    raise ReportError(f"{arguments.signoff / 'report.json'} has no figure {key}")
                expected = report["figures"][key] * 1000
                if abs(expected - worst) > SIGNOFF_TOLERANCE_PS:
                    raise ReportError(f"{side} {corner} {mode}: the rerun gives {worst:.2f} ps, sign-off "
                                      f"{expected:.2f} ps, so the inputs differ")
                figure = f", sign-off {expected:.1f} ps"
            title = f"{name}, {side} at {corner}, mode {mode} (worst {worst:.1f} ps{figure})"
            tables = [("all", title, paths)]
            if arguments.boundary:
                for part, words in (("into", "into"), ("out_of", "out of")):
                    crossing = parse_report(folder / f"{side}_{part}.rpt", arguments.level, arguments.count[side])
                    tables.append((part, f"{name}, {side} at {corner}, mode {mode}, paths {words} {arguments.boundary}",
                                   crossing))
            for part, heading, chosen in tables:
                lines += rst_table(heading, chosen, side, arguments.block) + [""]
                for path in chosen:
                    rows.append([side, corner, mode, part, path["start"], path["end"], path["unit"], str(path["stages"]),
                                 f"{path['cells']:.3f}", f"{path['wires']:.3f}",
                                 skew_text(path, arguments.block, 3), f"{path['slack']:.3f}",
                                 limits(path, side, arguments.block)])
            print(f"worst paths {name} {side} {corner} {mode}: worst {worst:.1f} ps{figure}, "
                  f"{len(paths)} paths read", flush=True)
    except ReportError as error:
        print(f"worst paths {name}: {error}")
        print(f"worst paths {name}: FAIL")
        return 1

    (arguments.out / f"{name}_paths.rst").write_text("\n".join(lines))
    header = ["side", "corner", "mode", "paths", "start", "end", "unit", "stages", "cells_ps", "wires_ps", "skew_ps",
              "slack_ps", "limited_by"]
    (arguments.out / f"{name}_paths.tsv").write_text("\n".join("\t".join(row) for row in [header] + rows) + "\n")
    print(f"worst paths {name}: wrote {arguments.out / f'{name}_paths.rst'}")
    print(f"worst paths {name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
