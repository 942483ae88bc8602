#!/usr/bin/env python3
"""Hand-off SDC writer"""

import argparse
import os
import re
import subprocess
import sys
from collections import OrderedDict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ("ss", "ff")
SECTIONS = OrderedDict([
    ("clocks", "Clocks"),
    ("variation", "On-chip variation"),
    ("case", "Case analysis"),
    ("ports", "Port drivers and loads"),
    ("delays", "Port delays"),
    ("rules", "Design rules"),
    ("exceptions", "Exceptions"),
])
COMMANDS = {
    "create_clock": "clocks", "create_generated_clock": "clocks", "set_clock_uncertainty": "clocks",
    "set_propagated_clock": "clocks", "set_clock_latency": "clocks", "set_clock_transition": "clocks",
    "set_timing_derate": "variation",
    "set_case_analysis": "case", "set_logic_zero": "case", "set_logic_one": "case",
    "set_driving_cell": "ports", "set_load": "ports", "set_input_transition": "ports",
    "set_input_delay": "delays", "set_output_delay": "delays",
    "set_max_transition": "rules", "set_max_capacitance": "rules", "set_max_fanout": "rules",
    "set_false_path": "exceptions", "set_max_delay": "exceptions", "set_min_delay": "exceptions",
    "set_multicycle_path": "exceptions", "set_clock_groups": "exceptions", "set_disable_timing": "exceptions",
    "set_sense": "exceptions",
}
REASONED = {"set_case_analysis", "set_logic_zero", "set_logic_one", "set_false_path", "set_max_delay",
            "set_min_delay", "set_multicycle_path", "set_clock_groups", "set_disable_timing", "set_sense"}
QUERY = re.compile(r"^\[(get_\w+) \{([^{}]*)\}\]$")
SITE = re.compile(r"^\{handoff site (\d+)\}$")


class Refused(Exception):
    pass


def needs_reason(name, objects):
    return name in REASONED or name == "set_timing_derate" and bool(objects)


def words(command):
    """Split one Tcl command into its words, keeping braces and brackets"""
    found = []
    word = ""
    depth = 0
    for character in command:
        if character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
        if character.isspace() and depth == 0:
            if word:
                found.append(word)
            word = ""
        else:
            word += character
    if depth != 0:
        raise Refused(f"unbalanced braces or brackets in: {command}")
    if word:
        found.append(word)
    return found


def objects(word):
    """(query, names) of an object word, a list of queries of one kind joined, else None"""
    word = " ".join(word.split())
    match = QUERY.match(word)
    if match:
        return match.group(1), match.group(2).split()
    if word.startswith("[list ") and word.endswith("]"):
        parts = [objects(part) for part in words(word[6:-1])]
        if parts and all(parts) and len({query for query, _ in parts}) == 1:
            return parts[0][0], [name for _, names in parts for name in names]
    return None


def object_word(query, names):
    unique = list(OrderedDict.fromkeys(names))
    return f"[{query} {{{' '.join(unique)}}}]"


def read_commands(text):
    """The commands of a written SDC, continuation lines joined and comments left out"""
    joined = re.sub(r"\\\n\s*", " ", text)
    commands = []
    for line in joined.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue

        # Name the delay types of a derate that the timer wrote without them, for cells and nets alike
        if line.startswith("set_timing_derate ") and not re.search(r" -(cell_delay|net_delay|cell_check)\b", line):
            head, rest = line.split(" ", 1)
            commands += [f"{head} -cell_delay {rest}", f"{head} -net_delay {rest}"]
        else:
            commands.append(line.replace(" -input_transition_rise 0.000 -input_transition_fall 0.000", ""))
    return commands


def read_sites(path):
    sites = {}
    by_object = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "site" and len(fields) == 5:
            sites[int(fields[1])] = (fields[2], fields[3], int(fields[4]))
        elif fields[0] == "object" and len(fields) == 4:
            by_object[(fields[2], fields[3])] = int(fields[1])
        else:
            raise Refused(f"{path}: unreadable line {line!r}")
    return sites, by_object


def reason(path, number):
    """The comment above a constraint line, without the label that heads its paragraph"""
    lines = Path(path).read_text().splitlines()
    index = number - 2
    while index >= 0 and lines[index].strip() and not lines[index].lstrip().startswith("#"):
        index -= 1
    block = []
    while index >= 0 and lines[index].lstrip().startswith("#"):
        block.insert(0, lines[index].strip())
        index -= 1
    text = [line.lstrip("#").strip() for line in block]
    if len(text) > 1 and "." not in text[0] and len(text[0].split()) <= 6:
        text = text[1:]
    if not text or not text[-1].endswith("."):
        raise Refused(f"{path}:{number}: no written reason above the line")
    return index + 1, ["# " + line for line in text]


def shorten(names, ports):
    """Replace every whole bus by a pattern"""
    remaining = list(OrderedDict.fromkeys(names))
    chosen = set(remaining)
    for name in list(remaining):
        bus = re.match(r"^(\w+)\[\d+\]$", name)
        if not bus or name not in remaining:
            continue
        base = bus.group(1)
        matched = {port for port in ports if port.startswith(base)}
        if len(matched) > 1 and matched <= chosen:
            remaining = [f"{base}*" if other == name else other for other in remaining if other not in matched or other == name]
    return remaining


def run_corner(arguments, corner, work):
    folder = work / corner
    folder.mkdir(parents=True, exist_ok=True)
    files = {name: folder / name for name in ("raw.sdc", "sites.tsv", "ports.tsv", "timer.log")}
    for path in files.values():
        path.unlink(missing_ok=True)
    environment = dict(os.environ, SDC_LEVEL=arguments.level, SDC_MODE=arguments.mode, SDC_CORNER=corner,
                       SDC_SOURCE=arguments.source, SDC_NETLIST=arguments.netlist, SDC_SPEF=arguments.spef,
                       SDC_LEFS=arguments.lefs, SDC_LIB_DIR=arguments.lib_dir, SDC_SEQ_DIR=arguments.seq_dir,
                       SDC_MACRO_LIBS=arguments.macro_libs.replace("CORNER", corner), SDC_RAW=str(files["raw.sdc"]),
                       SDC_SITES=str(files["sites.tsv"]), SDC_PORTS=str(files["ports.tsv"]))
    with open(files["timer.log"], "w") as log:
        try:
            result = subprocess.run(f"{arguments.timer} scripts/handoff_sdc.tcl", shell=True, env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise Refused(f"{corner.upper()}: no result after {arguments.timeout} s, see {files['timer.log']}")
    if result.returncode != 0 or not files["raw.sdc"].is_file():
        raise Refused(f"{corner.upper()}: the timer stopped (exit status {result.returncode}), see {files['timer.log']}")
    return files


def write_corner(arguments, source, corner, raw, files, out):
    """Write the hand-off SDC of one corner, and return its line count"""
    # Group the written lines by section, each exception under its reason
    sites, by_object = read_sites(files["sites.tsv"])
    ports = [line.split("\t")[0] for line in files["ports.tsv"].read_text().splitlines()]
    groups = OrderedDict((section, OrderedDict()) for section in SECTIONS)
    design = None
    for command in read_commands(raw):
        parts = words(command)
        name = parts[0]
        if name == "current_design":
            design = command
            continue
        if name not in COMMANDS:
            raise Refused(f"the timer wrote a command that the hand-off does not know: {command}")
        if name == "set_clock_uncertainty" and not parts[-1].startswith("["):
            parts[-1] = f"[get_clocks {{{parts[-1]}}}]"
        parts = [object_word(*objects(part)) if objects(part) else part for part in parts]

        # Find the line's site, by its comment or by its objects
        site = None
        if "-comment" in parts:
            at = parts.index("-comment")
            match = SITE.match(parts[at + 1])
            if not match:
                raise Refused(f"a comment that the hand-off did not set: {command}")
            site = int(match.group(1))
            del parts[at:at + 2]
        last = objects(parts[-1])
        if site is None and last:
            found = {by_object.get((name, object_name), by_object.get((name, object_name.split("/")[-1])))
                     for object_name in last[1]}
            if len(found) == 1 and None not in found:
                site = found.pop()
        if needs_reason(name, last) and site is None:
            raise Refused(f"no site found for: {command}")

        # Join lines that differ only in their last objects
        if last:
            parts = parts[:-1]
        key = (site, tuple(parts), last[0] if last else None)
        groups[COMMANDS[name]].setdefault(key, []).extend(last[1] if last else [])

    # Create the clocks before anything names them, and keep the exceptions of one reason together
    groups["clocks"] = OrderedDict(sorted(groups["clocks"].items(), key=lambda item: not item[0][1][0].startswith("create_")))
    reasons = {site: reason(*sites[site][1:]) for section in groups.values() for site, parts, query in section
               if needs_reason(parts[0], query)}
    groups["exceptions"] = OrderedDict(sorted(groups["exceptions"].items(), key=lambda item: reasons[item[0][0]][0]))

    # Write the file
    title = source.read_text().splitlines()[0].lstrip("#").strip()
    lines = [f"# {title}",
             f"# Generated by '{arguments.target}' with scripts/handoff_sdc.py from {source}, read as",
             f"# sign-off reads it in the mode {arguments.mode} at {corner.upper()} on the final netlist and SPEF.",
             f"# Time the {corner.upper()} corner with this file.",
             "# Do not edit.",
             "",
             "# Units",
             "set_units -time ps -capacitance fF"]
    if design:
        lines.append(design)
    for section, heading in SECTIONS.items():
        if not groups[section]:
            continue
        lines += ["", f"# {heading}"]
        if section == "variation":
            lines.append("set_operating_conditions -analysis_type on_chip_variation")
        if section == "delays":
            lines += ["# Each delay counts from the clock's arrival at the register named by -reference_pin, the",
                      "# register nearest the clock tree's mean latency at this corner, as sign-off counts it."]
        shown = None
        for (site, parts, query), names in groups[section].items():
            if needs_reason(parts[0], query):
                note = reasons[site][1]
                if note != shown:
                    if not lines[-1].startswith("# "):
                        lines.append("")
                    lines += note
                    shown = note
            command = list(parts)
            if query:
                listed = shorten(names, ports) if query == "get_ports" else list(OrderedDict.fromkeys(names))
                command.append(f"[{query} {{{' '.join(listed)}}}]")
            lines.append(" ".join(command))
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    return len(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True, help="sign-off mode name, as in signoff/LEVEL.toml")
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True, help="with CORNER in place of the corner's name")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in OpenROAD")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--seq-dir", required=True, help="the sequential libraries with the clock gates released")
    parser.add_argument("--macro-libs", default="", help="with CORNER in place of the corner's name")
    parser.add_argument("--target", default="make handoff", help="the make target named in the header")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    source = Path(arguments.source)
    work = Path(arguments.work)
    label = f"handoff_sdc {arguments.level} {arguments.mode}"
    try:
        # Read the constraints at both corners, as sign-off does
        print(f"{label}: reading {source} at {' and '.join(corner.upper() for corner in CORNERS)}", flush=True)
        with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
            runs = dict(zip(CORNERS, pool.map(lambda corner: run_corner(arguments, corner, work), CORNERS)))
        raws = {corner: re.sub(r"\\\n\s*", " ", files["raw.sdc"].read_text()) for corner, files in runs.items()}

        # Write one file for each corner
        # The port delays count from the register nearest the clock tree's mean latency, which sign-off
        # picks at each corner on its own, so each corner keeps its own reference pins.
        written = []
        for corner in CORNERS:
            out = Path(arguments.out.replace("CORNER", corner))
            count = write_corner(arguments, source, corner, raws[corner], runs[corner], out)
            written.append(f"{out}, {count} lines")
    except Refused as refusal:
        print(f"{label}: FAIL {refusal}")
        return 1
    for entry in written:
        print(f"{label}: wrote {entry}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
