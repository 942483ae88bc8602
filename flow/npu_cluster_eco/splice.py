#!/usr/bin/env python3
"""Splice the routed ECO nets of the scratch DEF into the edited DEF."""
import re
import sys


def net_statements(text, path):
    first = text.find("\nNETS ")
    last = text.find("\nEND NETS", first)
    if first < 0 or last < 0:
        sys.exit(f"splice: no NETS section in {path}")
    start = text.find(";", first) + 1
    statements = {}
    position = start
    for match in re.finditer(r";", text[start:last]):
        end = start + match.end()
        statement = text[position:end]
        name = re.match(r"\s*-\s+(\S+)", statement)
        if name:
            statements[name.group(1)] = (position, end)
        position = end
    return statements


def section(text, name):
    first = text.find(f"\n{name} ")
    if first < 0:
        return ""
    return text[first:text.find(f"\nEND {name}", first)]


def pins(statement):
    head = statement.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    edited_file, scratch_file, nets_file, out_file = sys.argv[1:5]
    names = open(nets_file).read().split()
    edited = open(edited_file).read()
    scratch = open(scratch_file).read()
    # Refuse a scratch layout with vias of its own, which the spliced routes would name without a definition
    if section(edited, "VIAS") != section(scratch, "VIAS"):
        sys.exit(f"splice: the VIAS sections of {edited_file} and {scratch_file} differ")
    edited_nets = net_statements(edited, edited_file)
    scratch_nets = net_statements(scratch, scratch_file)

    # Take each routed net whole, after checking that it joins the same pins
    replacements = []
    for name in names:
        if name not in edited_nets or name not in scratch_nets:
            sys.exit(f"splice: net {name} is missing from one of the DEFs")
        old = edited[slice(*edited_nets[name])]
        new = scratch[slice(*scratch_nets[name])]
        if pins(old) != pins(new):
            sys.exit(f"splice: net {name} joins other pins in the scratch DEF")
        if "ROUTED" not in new:
            sys.exit(f"splice: net {name} is not routed in the scratch DEF")
        replacements.append((edited_nets[name], new))

    # Write the edited DEF with the routed nets in place
    pieces = []
    position = 0
    for (start, end), new in sorted(replacements):
        pieces.append(edited[position:start])
        pieces.append(new)
        position = end
    pieces.append(edited[position:])
    with open(out_file, "w") as out:
        out.write("".join(pieces))
    print(f"splice: {len(replacements)} routed nets written into {out_file}")


if __name__ == "__main__":
    main()
