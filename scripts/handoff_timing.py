#!/usr/bin/env python3
"""Hand-off SDC timing against sign-off's reading of the constraints"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

FIGURES = ("setup", "hold", "port_setup", "port_hold")
CORNERS = ("ss", "ff")
READINGS = ("signoff", "handoff")


class Refused(Exception):
    pass


def run_session(arguments, mode, sdc, corner, reading):
    log = Path(arguments.out) / f"{mode}_{corner}_{reading}.log"
    environment = dict(os.environ, TIMING_LEVEL=arguments.level, TIMING_CORNER=corner, TIMING_MODE=mode,
                       TIMING_READING=reading, TIMING_SDC=sdc, TIMING_LIB_DIR=arguments.lib_dir,
                       TIMING_SEQ_DIR=arguments.seq_dir, TIMING_MACRO_LIBS=arguments.macro_libs.replace("CORNER", corner),
                       TIMING_LEFS=arguments.lefs, TIMING_NETLIST=arguments.netlist, TIMING_SPEF=arguments.spef,
                       TIMING_PATHS=str(log.with_suffix("")))
    with open(log, "w") as channel:
        try:
            result = subprocess.run(f"{arguments.timer} scripts/handoff_timing.tcl", shell=True, env=environment,
                                    stdout=channel, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            return None, f"no result after {arguments.timeout} s, see {log}"
    text = log.read_text(errors="replace")
    figures = {}
    for name, values in re.findall(r"^timing: (\w+) (.+)$", text, re.M):
        if name in FIGURES:
            numbers = [float(value) for value in values.split() if value != "none"]
            figures[name] = min(numbers) if numbers else None
    untimed = re.findall(r"^timing: untimed (\d+)$", text, re.M)
    if result.returncode != 0 or "timing: done" not in text or set(figures) != set(FIGURES) or len(untimed) != 1:
        return None, f"the timer stopped (exit status {result.returncode}), see {log}"
    figures["untimed"] = int(untimed[0])
    if figures["setup"] is None or figures["hold"] is None:
        return None, f"no timed path, see {log}"
    return figures, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", action="append", required=True, metavar="MODE:PROJECT_SDC:HANDOFF_SDC",
                        help="with CORNER in the hand-off SDC's name in place of the corner's name")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in OpenROAD")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--seq-dir", required=True, help="the sequential libraries with the clock gates released")
    parser.add_argument("--macro-libs", default="", help="with CORNER in place of the corner's name")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    level = arguments.level
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Check the inputs
    sessions = []
    problems = []
    for entry in arguments.mode:
        fields = entry.split(":")
        if len(fields) != 3:
            problems.append(f"unreadable mode {entry!r}")
            continue
        mode, project_sdc, handoff_sdc = fields
        for corner in CORNERS:
            sessions += [(mode, project_sdc, corner, "signoff"), (mode, handoff_sdc.replace("CORNER", corner), corner, "handoff")]
    files = [arguments.netlist, arguments.spef] + arguments.lefs.split() + [sdc for _, sdc, _, _ in sessions] + \
        [library.replace("CORNER", corner) for library in arguments.macro_libs.split() for corner in CORNERS] + \
        [f"{arguments.seq_dir}/asap7sc7p5t_SEQ_{vt}_{corner.upper()}_nldm_220123.lib"
         for vt in ("RVT", "LVT", "SLVT") for corner in CORNERS]
    problems += [f"missing {path}" for path in dict.fromkeys(files) if not Path(path).is_file()]
    if problems:
        for problem in problems:
            print(f"handoff_timing {level}: FAIL {problem}")
        return 1

    # Time each mode and corner with both readings
    print(f"handoff_timing {level}: {len(sessions)} sessions, {arguments.jobs} at a time", flush=True)

    def one(session):
        mode, sdc, corner, reading = session
        figures, problem = run_session(arguments, mode, sdc, corner, reading)
        shown = problem or ", ".join(f"{name} {value}" if not isinstance(value, float) else f"{name} {value:.3f}"
                                     for name, value in figures.items())
        print(f"handoff_timing {level}: {mode} {corner.upper()} {reading} SDC: {shown}", flush=True)
        return session, figures, problem

    results = {}
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for (mode, _, corner, reading), figures, problem in pool.map(one, sessions):
            if problem:
                problems.append(f"{mode} {corner.upper()} {reading} SDC: {problem}")
            else:
                results[(mode, corner, reading)] = figures

    # Compare the readings
    header = f"{'level':<12} {'mode':<6} {'corner':<6} {'worst slack':<11} {'sign-off':>10} {'hand-off':>10} {'difference':>10}"
    table = [header, "-" * len(header)]
    for mode, _, corner, reading in sessions:
        project, handoff = results.get((mode, corner, "signoff")), results.get((mode, corner, "handoff"))
        if reading != "signoff" or not project or not handoff:
            continue
        for name in FIGURES:
            first, second = project[name], handoff[name]
            if first is None or second is None:
                if first != second:
                    problems.append(f"{mode} {corner.upper()} {name}: timed with one SDC only")
                shown = f"{str(first):>10} {str(second):>10} {'':>10}"
            else:
                difference = second - first
                if abs(difference) > arguments.tolerance:
                    problems.append(f"{mode} {corner.upper()} {name}: {difference:+.3f} ps apart")
                shown = f"{first:10.3f} {second:10.3f} {difference:+10.3f}"
            table.append(f"{level:<12} {mode:<6} {corner.upper():<6} {name:<11} {shown}")
        if project["untimed"] != handoff["untimed"]:
            problems.append(f"{mode} {corner.upper()}: {project['untimed']} register inputs without a setup check "
                            f"against {handoff['untimed']}")
        table.append(f"{level:<12} {mode:<6} {corner.upper():<6} {'untimed':<11} {project['untimed']:>10} "
                     f"{handoff['untimed']:>10}")
    verdict = "PASS" if not problems else f"FAIL ({len(problems)} problems)"
    lines = table + [f"FAIL {problem}" for problem in problems] + \
        [f"handoff_timing {level}: worst slacks in ps, sign-off's reading of the project's SDC against the hand-off "
         f"SDC, at most {arguments.tolerance} ps apart: {verdict}"]
    (out / "results.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
