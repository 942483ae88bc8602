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

# Find the kit's platform files of the open flow, which synthesis and layout read through FLOW_HOME
if [ -d "${FLOW_HOME:-}/platforms/asap7" ]; then
    echo "found the asap7 platform: ${FLOW_HOME}/platforms/asap7"
else
    echo "missing the asap7 platform: FLOW_HOME is '${FLOW_HOME:-}'"
    status=1
fi
exit "${status}"
