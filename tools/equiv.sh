#!/bin/bash
# Equivalence of a netlist against the RTL
#
# equiv.sh TOP NETLIST STAGES OUT "RTL FILES" [HELD_INPUT ...]
# Scan outputs come off both designs, and each held input (scan_en) is held at 0. The checker refuses
# paths through symbolic links and inputs in its working folder, so it runs in the real OUT folder with
# its inputs one folder below. Only exit 0 passes; 2 is no answer.
set -euo pipefail
top=$1 netlist=$2 stages=$3 out=$4 rtl=$5
shift 5
held=("$@")

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT; do
    for file in SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz; do
        libs+=("$lib_dir/asap7sc7p5t_$file")
    done
done

# Lay out the inputs
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in"
mkdir -p "$out/in"
echo "equiv: reference of $top from the RTL"
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
    -o "$out/in/ref.v" --findings "$out/in/findings.txt" $rtl > "$out/ref.log" 2>&1
echo "equiv: $netlist without its scan outputs"
python3 tools/remove_port.py "$netlist" "$out/in/net.v" "$top" scan_out
cp -r "$stages" "$out/in/stages"

# Write the job
constants=$(printf '%s: 0, ' "${held[@]}")
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['core_clk']"
    echo "hints: ['in/stages']"
    echo "constants: {${constants%, }}"
    echo "budget_wall_s: 1200"
    echo "threads: ${THREADS:-4}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$out/job.yaml"

# Prove
echo "equiv: proving $netlist against the RTL"
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict" run.log || tail -5 run.log
exit $status
