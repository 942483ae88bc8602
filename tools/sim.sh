#!/usr/bin/env bash
# Four-state simulation for the project's own checks
# Usage: tools/sim.sh FILELIST TOP [+PLUSARG ...]
set -euo pipefail

if [ "$#" -lt 2 ]; then
    echo "usage: $0 FILELIST TOP [+PLUSARG ...]" >&2
    exit 2
fi
filelist="$1"
top="$2"
shift 2

# Run the design at 1 ns / 1 ps where a file sets no timescale, without the cells' specify blocks
exec "${POPPY:-poppy}" sim --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" --seed 1 --timescale 1ns/1ps -nospecify \
    -f "${filelist}" --top "${top}" "$@"
