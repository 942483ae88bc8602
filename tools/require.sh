#!/usr/bin/env bash
# Tool presence
set -u
status=0
for command in gatesyn laypnr poppy eqcheck openroad verilator signoff; do
    if command -v "${command}" >/dev/null 2>&1; then
        echo "found ${command}: $(command -v "${command}")"
    else
        echo "missing tool: ${command}"
        status=1
    fi
done
exit "${status}"
