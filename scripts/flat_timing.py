#!/usr/bin/env python3
"""Flat timing check of the cluster top"""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

NUMBER = r"(-?\d+(?:\.\d+)?)"
SLACK_FIGURES = {
    "setup_wns": rf"worst slack max {NUMBER}\s*$",
    "setup_tns": rf"tns max {NUMBER}\s*$",
    "hold_wns": rf"worst slack min {NUMBER}\s*$",
    "hold_tns": rf"tns min {NUMBER}\s*$",
}
# The reports print one decimal place, the slack figures three
REPORT_TOLERANCE = 0.06


class ReportError(Exception):
    pass


def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"missing report {path}")
    return path.read_text()


def parse_slack(path):
    text = read_report(path)
    figures = {}
    for name, pattern in SLACK_FIGURES.items():
        found = re.findall(pattern, text, re.MULTILINE)
        if len(found) != 1:
            raise ReportError(f"{path}: {len(found)} lines match '{pattern}', one expected")
        figures[name] = float(found[0])
    return figures


def parse_worst_path(path):
    """Start, end and slack of the first path of a report_checks report"""
    return parse_worst_path_text(read_report(path), path)


def parse_worst_path_text(text, path):
    start = re.search(r"^Startpoint: (\S+)", text, re.MULTILINE)
    end = re.search(r"^Endpoint: (\S+)", text, re.MULTILINE)
    slack = re.search(rf"^\s*{NUMBER}\s+slack \((MET|VIOLATED)\)", text, re.MULTILINE)
    if not (start and end and slack) or not start.start() < end.start() < slack.start():
        raise ReportError(f"{path}: no path with a start, an end and a slack")
    value = float(slack.group(1))
    if (value < 0) != (slack.group(2) == "VIOLATED"):
        raise ReportError(f"{path}: slack {value} is marked {slack.group(2)}")
    return start.group(1), end.group(1), value


def parse_worst_of(path):
    """The path of least slack among all paths of one or more report_checks reports in a file"""
    text = read_report(path)
    blocks = [block for block in re.split(r"(?=^Startpoint: )", text, flags=re.MULTILINE) if block.startswith("Startpoint:")]
    if not blocks:
        raise ReportError(f"{path}: no path")
    paths = []
    for number, block in enumerate(blocks):
        part = Path(f"{path} (path {number + 1})")
        paths.append(parse_worst_path_text(block, part))
    return min(paths, key=lambda path: path[2])


def parse_annotation(annotation_path, loads_path):
    """Count the unannotated drivers whose nets have loads; the list holds the partly annotated ones too"""
    text = read_report(annotation_path)
    unannotated = re.findall(r"^Found (\d+) unannotated drivers\.$", text, re.MULTILINE)
    partial = re.findall(r"^Found (\d+) partially unannotated drivers\.$", text, re.MULTILINE)
    if len(unannotated) != 1 or len(partial) != 1:
        raise ReportError(f"{annotation_path}: no count of unannotated and partially unannotated drivers")
    listed = 0
    loaded = []
    total = None
    for line in read_report(loads_path).splitlines():
        match = re.match(r"^loaded unannotated drivers: (\d+)$", line)
        if match:
            total = int(match.group(1))
            continue
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            raise ReportError(f"{loads_path}: unreadable line {line!r}")
        listed += 1
        if int(fields[1]) > 0:
            loaded.append(fields[0])
    if total is None or total != len(loaded):
        raise ReportError(f"{loads_path}: the count of loaded drivers is missing or disagrees with the list")
    if listed != int(unannotated[0]) + int(partial[0]):
        raise ReportError(f"{loads_path}: {listed} drivers listed, the annotation report counts "
                          f"{unannotated[0]} unannotated and {partial[0]} partly annotated")
    return int(unannotated[0]), int(partial[0]), loaded


def parse_references(path):
    pattern = re.compile(rf"^(\w+): reference (\S+) at {NUMBER} ps, mean of the top's (\d+) registers {NUMBER} ps, "
                         rf"mean of all (\d+) registers {NUMBER} ps$")
    references = {}
    for line in read_report(path).splitlines():
        match = pattern.match(line)
        if not match:
            raise ReportError(f"{path}: unreadable line {line!r}")
        clock, pin, arrival, _, top_mean, _, all_mean = match.groups()
        references[clock] = (pin, float(arrival), float(top_mean), float(all_mean))
    if not references:
        raise ReportError(f"{path}: no clock")
    return references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True, help="layout tool command that runs a Tcl script")
    parser.add_argument("--script", default="scripts/flat_timing.tcl")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--tile-stamp", help="file whose time is that of the tile netlist's last change; default the netlist")
    parser.add_argument("--tiles", type=int, required=True, help="number of tile copies in the top")
    parser.add_argument("--session", action="append", required=True, metavar="CORNER:MODE:SDC")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one session")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []
    lines = []

    def fail(session, message):
        problems.append(f"{session}: {message}")
        print(f"flat {session}: {message}", flush=True)

    # Check the inputs
    inputs = {"top netlist": arguments.top_netlist, "top SPEF": arguments.top_spef,
              "tile netlist": arguments.tile_netlist, "tile SPEF": arguments.tile_spef}
    missing = [f"{name} {path}" for name, path in inputs.items() if not Path(path).is_file()]
    for entry in missing:
        fail("inputs", f"missing {entry}")

    # Refuse a tile that changed after the top's wires were extracted, since the top was then laid out
    # around an older tile. A SPEF that does not belong to its netlist shows in the annotation instead.
    stamp = arguments.tile_stamp or arguments.tile_netlist
    if not Path(stamp).is_file():
        fail("inputs", f"missing tile stamp {stamp}")
    elif not missing and os.path.getmtime(stamp) > os.path.getmtime(arguments.top_spef):
        fail("inputs", f"the tile changed after the top's SPEF was written ({stamp}), so the two are from different runs")

    sessions = []
    for entry in arguments.session:
        fields = entry.split(":")
        if len(fields) != 3 or fields[0] not in ("ss", "ff"):
            fail("inputs", f"unreadable session {entry!r}")
            continue
        corner, mode, sdc = fields
        if not Path(sdc).is_file():
            fail(f"{corner.upper()} {mode}", f"missing SDC {sdc}")
            continue
        sessions.append((corner, mode, sdc))

    if problems:
        (out / "summary.txt").write_text("\n".join(problems + ["flat: FAIL"]) + "\n")
        print("flat: FAIL")
        return 1

    for corner, mode, sdc in sessions:
        name = f"{corner.upper()} {mode}"
        folder = out / f"{corner}_{mode}"
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.iterdir():
            old.unlink()
        log = folder / "session.log"
        environment = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_SDC=sdc, FLAT_OUT=str(folder),
                           FLAT_TOP_NETLIST=arguments.top_netlist, FLAT_TOP_SPEF=arguments.top_spef,
                           FLAT_TILE_NETLIST=arguments.tile_netlist, FLAT_TILE_SPEF=arguments.tile_spef)

        # Run the session
        print(f"flat {name}: timing with {sdc}", flush=True)
        started = time.time()
        try:
            with open(log, "w") as channel:
                result = subprocess.run(f"{arguments.router} {arguments.script}", shell=True, env=environment,
                                        stdout=channel, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            fail(name, f"no result after {arguments.timeout} s, see {log}")
            continue
        text = log.read_text(errors="replace")
        if result.returncode != 0:
            errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")]
            reason = errors[-1][:300] if errors else f"exit status {result.returncode}"
            stage = "before the design was linked" if "flat: linked" not in text else "after the link"
            fail(name, f"the session stopped {stage} ({reason}), see {log}")
            continue
        if "flat: reports written" not in text:
            fail(name, f"the session ended before its reports, see {log}")
            continue
        errors = [line for line in text.splitlines() if "[ERROR" in line]
        if errors:
            fail(name, f"{len(errors)} errors in {log}, the first: {errors[0][:300]}")

        # Check the link
        linked = re.search(r"^flat: linked (\d+) cells and (\d+) tile copies", text, re.MULTILINE)
        if not linked:
            fail(name, f"no link line in {log}")
            continue
        if int(linked.group(2)) != arguments.tiles:
            fail(name, f"{linked.group(2)} tile copies linked, {arguments.tiles} expected")

        # Read the reports
        try:
            figures = parse_slack(folder / "slack.txt")
            setup_path = parse_worst_path(folder / "setup.txt")
            hold_path = parse_worst_path(folder / "hold.txt")
            tile_setup = parse_worst_path(folder / "tile_setup.txt")
            tile_hold = parse_worst_path(folder / "tile_hold.txt")
            port_setup = parse_worst_of(folder / "port_setup.txt")
            port_hold = parse_worst_of(folder / "port_hold.txt")
            unannotated, partial, loaded = parse_annotation(folder / "annotation.txt", folder / "unannotated_loads.txt")
            references = parse_references(folder / "reference.txt")
            unclocked = read_report(folder / "unclocked.txt").strip()
        except ReportError as error:
            fail(name, str(error))
            continue
        for side, path in (("setup", setup_path), ("hold", hold_path)):
            if abs(path[2] - figures[f"{side}_wns"]) > REPORT_TOLERANCE:
                fail(name, f"the worst {side} path ({path[2]} ps) disagrees with the worst slack ({figures[f'{side}_wns']} ps)")

        # Judge the session
        if figures["setup_wns"] < 0:
            fail(name, f"setup fails by {-figures['setup_wns']:.1f} ps (TNS {figures['setup_tns']:.1f} ps), "
                       f"worst {setup_path[0]} to {setup_path[1]}")
        if figures["hold_wns"] < 0:
            fail(name, f"hold fails by {-figures['hold_wns']:.1f} ps (TNS {figures['hold_tns']:.1f} ps), "
                       f"worst {hold_path[0]} to {hold_path[1]}")
        if partial:
            fail(name, f"{partial} drivers are only partly annotated")
        if loaded:
            fail(name, f"{len(loaded)} drivers with loads have no parasitics, such as {', '.join(loaded[:3])}")
        if unclocked:
            fail(name, f"registers without a clock: {unclocked.splitlines()[0]}")

        # Print the session's figures
        line = (f"flat {name}: setup WNS {figures['setup_wns']:.1f} ps, TNS {figures['setup_tns']:.1f} ps, "
                f"hold WNS {figures['hold_wns']:.1f} ps, in a tile setup {tile_setup[2]:.1f} ps and hold "
                f"{tile_hold[2]:.1f} ps, {unannotated} drivers without wires and {len(loaded)} of them with loads, "
                f"{time.time() - started:.0f} s")
        print(line, flush=True)
        lines.append(line)
        lines.append(f"  worst setup {setup_path[2]:.1f} ps from {setup_path[0]} to {setup_path[1]}")
        lines.append(f"  worst hold {hold_path[2]:.1f} ps from {hold_path[0]} to {hold_path[1]}")
        lines.append(f"  worst setup in a tile {tile_setup[2]:.1f} ps from {tile_setup[0]} to {tile_setup[1]}")
        lines.append(f"  worst hold in a tile {tile_hold[2]:.1f} ps from {tile_hold[0]} to {tile_hold[1]}")
        lines.append(f"  worst setup at a port {port_setup[2]:.1f} ps from {port_setup[0]} to {port_setup[1]}")
        lines.append(f"  worst hold at a port {port_hold[2]:.1f} ps from {port_hold[0]} to {port_hold[1]}")
        for clock, (pin, arrival, top_mean, all_mean) in references.items():
            lines.append(f"  {clock} port reference {pin} at {arrival:.1f} ps, {arrival - top_mean:+.1f} ps from the "
                         f"mean of the top's own registers")

    verdict = "PASS" if not problems else "FAIL"
    (out / "summary.txt").write_text("\n".join(lines + problems + [f"flat: {verdict}"]) + "\n")
    print(f"flat: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
