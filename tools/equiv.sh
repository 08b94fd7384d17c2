#!/bin/bash
# tools/equiv.sh TOP FILE_LIST NETLIST HINTS OUT LIBERTY...
set -euo pipefail

top=$1
file_list=$2
netlist=$3
hints=$4
out=$(realpath -m "$5")
shift 5

# The prover refuses inputs in its working folder and paths through links,
# so everything is copied one folder below the real output folder.
rm -rf "$out"
mkdir -p "$out/in"

# The reference leaves out the scan outputs, which only the stitched layout
# drives; the shift simulation covers them.
library_flags=$(printf -- '--lib %s ' "$@")
gatesyn ref --top "$top" $library_flags --remove-port scan_out --findings "$out/reference.findings" \
    -o "$out/in/reference.v" $(grep -v '^#' "$file_list")
# The scan outputs are compared by the shift simulation, not here: drop them
# from the netlist's port list as the reference drops them, also where they
# close the list, as in a netlist straight from synthesis.
sed -e '/^module '"$top"' *(/,/);/{s/, *scan_out *)/)/;s/\bscan_out\b,\?//}' \
    -e 's/^\( *\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/' \
    "$netlist" > "$out/in/netlist.v"
cp -r "$hints" "$out/in/stages"
libraries=$(printf "'%s', " "$@")

cd "$out"
cat > job.yaml <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_rx']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
budget_wall_s: 900
threads: ${FLOW_THREADS:-4}
report_json: report.json
log_file: prove.log
EOF
eqcheck --config job.yaml
