#!/usr/bin/env python3
"""Broken scan chain netlists"""

import argparse
import re
import sys
from pathlib import Path


def chain_flops(record, chain):
    flops = []
    for line in Path(record).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == str(chain):
            flops.append(fields[2])
    return flops


def instance_span(text, name):
    """Start and end of one instance statement, found by its name"""
    for pattern in (re.escape("\\" + name) + r"\s+\(", r"\s" + re.escape(name) + r"\s+\("):
        match = re.search(pattern, text)
        if match:
            return match.start(), text.index(";", match.end())
    sys.exit(f"scan_chain_break: no instance {name}")


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"scan_chain_break: {name} has no SI connection")
    return start + match.start(1), start + match.end(1), match.group(1)


def set_scan_input(text, name, net):
    start, end, _ = scan_input(text, name)
    return text[:start] + net + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["swap", "cut"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    flops = chain_flops(arguments.chains, arguments.chain)
    if len(flops) < 400:
        sys.exit(f"scan_chain_break: chain {arguments.chain} has only {len(flops)} flops")

    # Swap the scan inputs of two flops of one chain, which shortens it and leaves a loop
    if arguments.mode == "swap":
        first, second = flops[100], flops[300]
        first_net = scan_input(text, first)[2]
        second_net = scan_input(text, second)[2]
        text = set_scan_input(text, first, second_net)
        text = set_scan_input(text, second, first_net)
        print(f"scan_chain_break: chain {arguments.chain}, scan inputs of {first} and {second} swapped")

    # Leave one flop's scan input open
    else:
        victim = flops[200]
        text = set_scan_input(text, victim, "")
        print(f"scan_chain_break: chain {arguments.chain}, scan input of {victim} left open")

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
