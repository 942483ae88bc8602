#!/usr/bin/env python3
"""Four-state reset check"""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

PLUSARG_OF_RESET = {"core_rst_n": "core_reset_ps", "apb_rst_n": "apb_reset_ps"}
PLUSARG_OF_CLOCK = {"core_clk": "core_period_ps", "apb_clk": "apb_period_ps"}

LINE_PATTERNS = [
    ("setup", r"reset: core_clk \d+ ps, .*window \d+ ps(, after shift in test mode)?"),
    ("asserted", r"reset: resets asserted at (\d+) ps"),
    ("released", r"reset: (core_rst_n|apb_rst_n) released at (\d+) ps"),
    ("unknown", r"reset: (\S+) unknown at \d+ ps \(.+\)"),
    ("pass", r"reset: (\S+) PASS, [01] at the end, known in \d+ samples"),
    ("fail", r"reset: (\S+) FAIL"),
    ("data", r"reset: data (\S+) (known|unknown) at the end"),
    ("summary", r"reset: (\d+) control outputs, (\d+) passed, (\d+) failed"),
]


def reset_length(spec, periods):
    """The longest of COUNT*CLOCK terms, in ps"""
    longest = 0
    for term in spec.split(","):
        count, clock = term.split("*")
        if clock not in periods:
            raise ValueError(f"no period for {clock}")
        longest = max(longest, int(count) * periods[clock])
    return longest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--design", required=True, help="design description with the clock periods")
    parser.add_argument("--design-files", action="store_true", help="simulate the design's own file list")
    parser.add_argument("--root", default=".", help="folder that the design's file list is relative to")
    parser.add_argument("--file", action="append", default=[], help="further design, model or netlist files")
    parser.add_argument("--reset", action="append", default=[], metavar="PIN=COUNT*CLOCK[,COUNT*CLOCK]")
    parser.add_argument("--window-ns", type=float, default=200.0)
    parser.add_argument("--plusarg", action="append", default=[], help="further testbench plusargs, without the +")
    parser.add_argument("--controls", type=int, required=True, help="control outputs that the testbench watches")
    parser.add_argument("--testbench", action="append", required=True)
    parser.add_argument("--testbench-top", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    started = time.time()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []

    def fail(message):
        problems.append(message)
        print(f"reset {arguments.name}: {message}", flush=True)

    def verdict():
        result = "PASS" if not problems else "FAIL"
        print(f"reset {arguments.name}: {result} ({time.time() - started:.0f} s)")
        return 0 if not problems else 1

    # Gather the files, clock periods and reset lengths
    try:
        design = json.loads(Path(arguments.design).read_text())
        periods = {clock["port"]: round(float(clock["period_ns"]) * 1000) for clock in design["clocks"]}
        files = [Path(arguments.root) / name for name in design["files"]] if arguments.design_files else []
        files += [Path(name) for name in arguments.file + arguments.testbench]
        missing = [str(path) for path in files if not path.is_file()]
        if missing:
            raise ValueError(f"missing files: {', '.join(missing)}")
        plusargs = [f"+{PLUSARG_OF_CLOCK[clock]}={period}" for clock, period in periods.items()
                    if clock in PLUSARG_OF_CLOCK]
        for entry in arguments.reset:
            pin, spec = entry.split("=", 1)
            length = reset_length(spec, periods)
            plusargs.append(f"+{PLUSARG_OF_RESET[pin]}={length}")
            print(f"reset {arguments.name}: {pin} low for {length} ps ({spec.replace(',', ' or ')}, the longer)",
                  flush=True)
        plusargs.append(f"+window_ps={round(arguments.window_ns * 1000)}")
        plusargs += [f"+{word}" for word in arguments.plusarg]
    except (OSError, KeyError, ValueError) as error:
        fail(str(error))
        return verdict()

    # Simulate from an unknown state
    filelist = out / "files.f"
    filelist.write_text("\n".join(str(path.resolve()) for path in files) + "\n")
    log_path = out / "sim.log"
    command = shlex.split(arguments.simulator) + [str(filelist), arguments.testbench_top] + plusargs
    print(f"reset {arguments.name}: simulating {len(files)} files, log in {log_path}", flush=True)
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
        log = run.stdout
        status = run.returncode
    except subprocess.TimeoutExpired as error:
        log = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        status = "time-out"
    except OSError as error:
        log = str(error)
        status = "not started"
    log_path.write_text(" ".join(shlex.quote(word) for word in command) + "\n" + log)

    # Read the testbench's verdict
    passed = set()
    failed = set()
    summary = None
    design_errors = []
    asserted = None
    released = []
    for line in log.splitlines():
        text = line.strip()
        error = re.fullmatch(r"sim-error: at (\d+|\?) ps: (.*)", text)
        if error:
            if "reset:" not in error.group(2):
                design_errors.append((int(error.group(1)) if error.group(1) != "?" else None, error.group(2)))
            continue
        if "reset:" not in text:
            continue
        text = text[text.index("reset:"):]
        for kind, pattern in LINE_PATTERNS:
            match = re.fullmatch(pattern, text)
            if match:
                break
        else:
            fail(f"simulation: unparsed line {text!r}")
            continue
        if kind == "pass":
            passed.add(match.group(1))
        elif kind == "fail":
            failed.add(match.group(1))
        elif kind == "summary":
            summary = [int(value) for value in match.groups()]
        elif kind == "asserted":
            asserted = int(match.group(1))
        elif kind == "released":
            released.append(int(match.group(2)))
        if kind in ("unknown", "data", "pass", "setup"):
            print(f"reset {arguments.name}: {text[7:]}", flush=True)

    # Judge design errors from the first release of a reset on
    # Assertions that fire while unknown values are shifted in test mode, or before the reset has crossed
    # its pipeline to the logic, are counted and named but not judged, because the state before a reset
    # takes effect is not the subject of this check.
    if asserted is None or not released:
        fail("simulation: no time of reset assertion or release")
        released = [0]
    early = [text for stamp, text in design_errors if stamp is not None and stamp < min(released)]
    design_errors = [text for stamp, text in design_errors if stamp is None or stamp >= min(released)]
    if early:
        sources = sorted({re.sub(r"^(\S+?):.*$", r"\1", text) for text in early})
        print(f"reset {arguments.name}: note: {len(early)} errors before the first reset was released, not judged "
              f"({', '.join(Path(source).name for source in sources)})", flush=True)
    for error in design_errors[:10]:
        fail(f"simulation: {error}")
    if len(design_errors) > 10:
        fail(f"simulation: {len(design_errors) - 10} more errors")
    if failed:
        fail(f"unknown after reset: {', '.join(sorted(failed))}")
    if summary is None:
        fail("simulation: no summary line")
    elif summary[0] != arguments.controls or len(passed) + len(failed) != arguments.controls:
        fail(f"simulation: {summary[0]} control outputs judged, {arguments.controls} expected")
    # The simulator exits with 1 on any error line, which the lines above have judged
    if status != 0 and not (status == 1 and (early or design_errors or failed)):
        fail(f"simulation: exit status {status}")
    return verdict()


if __name__ == "__main__":
    sys.exit(main())
