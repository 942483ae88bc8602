#!/usr/bin/env python3
"""Compare two SPEF files of one layout, over all nets, by layer and on the worst paths' nets."""

import argparse
import re
import sys

import numpy


class Refused(Exception):
    pass


LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def read_spef(path):
    names = {}
    nets = {}
    drivers = {}
    scale = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                # Names are compared without their escapes, which the two writers place differently
                name = names.get(words[1], words[1]).replace("\\", "")
                net = {"total": float(words[2]) * scale, "ground": 0.0, "coupling": 0.0, "res": 0.0}
                nets[name] = net
                section = None
            elif net is None and re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "conn" and line.startswith("*I ") and line.split()[2] == "O":
                pin = line.split()[1]
                instance, _, port = pin.rpartition(":")
                drivers[f"{names.get(instance, instance)}/{port}".replace("\\", "")] = name
            elif section == "cap" and line[:1].isdigit():
                words = line.split()
                net["coupling" if len(words) == 4 else "ground"] += float(words[-1]) * scale
            elif section == "res" and line[:1].isdigit():
                net["res"] += float(line.split()[3])
    if scale is None or not nets:
        raise Refused(f"{path}: no *C_UNIT line or no net")
    return nets, drivers


def read_def_lengths(path):
    """Wire length of every routed net on each layer, in um, from the DEF's NETS section."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not nets_section:
        raise Refused(f"{path}: no UNITS or NETS section")
    dbu = float(units.group(1))
    lengths = {}
    for entry in nets_section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        per_layer = dict.fromkeys(LAYERS, 0.0)
        layer = None
        last = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1]
                last = None
                index += 2
                continue
            if word in ("RECT", "VIRTUAL"):
                index = words.index(")", index) + 1
                continue
            if word == "(" and layer is None:
                index = words.index(")", index) + 1
                continue
            if word == "(":
                x = words[index + 1]
                y = words[index + 2]
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None and layer in per_layer:
                    per_layer[layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
                last = (x, y)
                index = words.index(")", index) + 1
                continue
            index += 1
        lengths[name] = per_layer
    if not lengths:
        raise Refused(f"{path}: no routed net")
    return lengths


def first_path_pins(path):
    """Driver pins of the first path in a timing report."""
    pins = []
    with open(path) as report:
        for line in report:
            if "data arrival time" in line:
                break
            match = re.search(r"[\^v] (\S+) \(([^)]+)\)\s*$", line)
            if match and "/" in match.group(1):
                pins.append(match.group(1))
    if not pins:
        raise Refused(f"{path}: no path")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", required=True, help="the flow's SPEF")
    parser.add_argument("--signoff", required=True, help="sign-off's SPEF")
    parser.add_argument("--path", action="append", default=[], metavar="NAME=REPORT",
                        help="a timing report whose first path's nets are compared")
    args = parser.parse_args()

    try:
        flow, flow_drivers = read_spef(args.flow)
        signoff, signoff_drivers = read_spef(args.signoff)
        lengths = read_def_lengths(args.def_file)
    except (Refused, OSError, KeyError, ValueError) as error:
        print(f"spef_compare: FAIL {error}")
        return 1
    names = sorted(set(flow) & set(signoff))
    if not names:
        print("spef_compare: FAIL the files share no net")
        return 1
    print(f"spef_compare: {len(names)} nets in both files")
    for label, own, other in (("the flow's", flow, signoff), ("sign-off's", signoff, flow)):
        alone = sorted(set(own) - set(other))
        if alone:
            print(f"spef_compare: {len(alone)} nets only in {label} file, {sum(own[name]['total'] for name in alone):.2f} fF "
                  f"({' '.join(alone[:4])})")
    print(f"{'Quantity':<24}{'Flow':>12}{'Sign-off':>12}{'Flow/sign-off':>15}")
    for key, unit in (("total", "fF"), ("ground", "fF"), ("coupling", "fF"), ("res", "ohm")):
        a = sum(flow[name][key] for name in names)
        b = sum(signoff[name][key] for name in names)
        print(f"{key + ' (' + unit + ')':<24}{a:>12.1f}{b:>12.1f}{a / b:>15.4f}")

    routed = [name for name in names if name in lengths]
    matrix = numpy.array([[lengths[name][layer] for layer in LAYERS] for name in routed])
    used = [index for index, layer in enumerate(LAYERS) if matrix[:, index].sum() > 0]
    matrix = matrix[:, used]
    print(f"Per um of wire by layer, least squares over {len(routed)} routed nets")
    print(f"{'Layer':<8}{'Length um':>12}" + "".join(f"{label:>16}" for label in
          ("C flow fF", "C sign-off fF", "Cc flow fF", "Cc sign-off fF", "R flow ohm", "R sign-off ohm")))
    fits = []
    for key in ("total", "coupling", "res"):
        for spef in (flow, signoff):
            values = numpy.array([spef[name][key] for name in routed])
            fits.append(numpy.linalg.lstsq(matrix, values, rcond=None)[0])
    for column, index in enumerate(used):
        print(f"{LAYERS[index]:<8}{matrix[:, column].sum():>12.0f}" + "".join(f"{fit[column]:>16.4f}" for fit in fits))

    for item in args.path:
        label, _, report = item.partition("=")
        try:
            pins = first_path_pins(report)
        except (Refused, OSError) as error:
            print(f"spef_compare: FAIL {error}")
            return 1
        path_nets = []
        for pin in pins:
            net = signoff_drivers.get(pin)
            if net is not None and net not in path_nets:
                path_nets.append(net)
        if not path_nets:
            print(f"spef_compare: FAIL {label}: no driver pin of the path is in the SPEF")
            return 1
        a = sum(flow[net]["total"] for net in path_nets)
        b = sum(signoff[net]["total"] for net in path_nets)
        ra = sum(flow[net]["res"] for net in path_nets)
        rb = sum(signoff[net]["res"] for net in path_nets)
        print(f"{label}: {len(path_nets)} nets, C {a:.2f} against {b:.2f} fF ({a / b:.4f}), "
              f"R {ra:.0f} against {rb:.0f} ohm ({ra / rb:.4f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
