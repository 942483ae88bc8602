#!/usr/bin/env python3
"""RTL copy with one control register's reset removed"""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", default="rtl/top/apb_registers.sv")
    parser.add_argument("--register", default="pslverr")
    arguments = parser.parse_args()

    # Copy the design's files
    out = Path(arguments.out)
    for name in json.loads(Path(arguments.design).read_text())["files"]:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, target)

    # Drop the register's assignment from the reset branch that holds it
    target = out / arguments.file
    text = target.read_text()
    branch = re.compile(r"if \(!reset_n\) begin\n(?P<body>(?:[ \t]+[^\n]*\n)*?)[ \t]+end else begin")
    line = re.compile(r"[ \t]+" + re.escape(arguments.register) + r" <= [^;]+;\n")
    hits = [match for match in branch.finditer(text) if line.search(match.group("body"))]
    if len(hits) != 1:
        sys.exit(f"reset_drop: {len(hits)} reset branches of {arguments.file} assign {arguments.register}, expected 1")
    body = hits[0].group("body")
    start = hits[0].start("body")
    text = text[:start] + line.sub("", body, count=1) + text[hits[0].end("body"):]
    target.write_text(text)
    print(f"reset_drop: reset of {arguments.register} removed from {target}")


if __name__ == "__main__":
    main()
