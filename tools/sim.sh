#!/usr/bin/env bash
# Four-state simulation for the project's own checks
# Usage: tools/sim.sh FILELIST TOP [+PLUSARG ...]
set -uo pipefail

if [ "$#" -lt 2 ]; then
    echo "usage: $0 FILELIST TOP [+PLUSARG ...]" >&2
    exit 2
fi
filelist="$1"
top="$2"
shift 2

# Run the design at 1 ns / 1 ps where a file sets no timescale, without the cells' specify blocks
# After each error report, a line "sim-error: at TIME ps: MESSAGE" gives it in the checks' own form.
"${POPPY:-poppy}" sim --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" --seed 1 \
    --timescale 1ns/1ps -nospecify -f "${filelist}" --top "${top}" "$@" 2>&1 | awk '
    function flush(time) { if (error != "") print "sim-error: at " time " ps: " error; error = "" }
    { print }
    /^ERROR: / { flush("?"); error = substr($0, 8); next }
    error != "" && $1 == "Time:" { flush($2) }
    END { flush("?") }'
exit "${PIPESTATUS[0]}"
