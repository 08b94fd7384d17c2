#!/bin/bash
# tools/prove_mutant.sh NAME TOP FILE TEXT REPLACEMENT CONSTANTS REMOVED OUT LIBERTY...
set -euo pipefail

name=$1
top=$2
file=$3
text=$4
replacement=$5
constants=$6
removed=$7
out=$(realpath -m "$8")
shift 8

rm -rf "$out"
mkdir -p "$out/original" "$out/mutated" "$out/in"
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/lane_pair.json"))["files"]))')
cp $files "$out/original"
cp $files "$out/mutated"
python3 - "$out/mutated/$(basename "$file")" "$text" "$replacement" <<'PY'
import sys
path, text, replacement = sys.argv[1:]
body = open(path).read()
if body.count(text) != 1:
    sys.exit(f"{path}: '{text}' found {body.count(text)} times")
open(path, "w").write(body.replace(text, replacement))
PY
sources() { for f in $files; do echo "$1/$(basename "$f")"; done; }

# REFERENCE AND CANDIDATE
# The reference is the RTL as it stands, the candidate the mutated copy after
# synthesis. An output named in REMOVED is left out of both.
library_flags=$(printf -- '--lib %s ' "$@")
remove_flags=""
[ "$removed" != "-" ] && remove_flags="--remove-port $removed"
gatesyn ref --top "$top" $library_flags $remove_flags --findings "$out/reference.findings" \
    -o "$out/in/reference.v" $(sources "$out/original") > "$out/reference.log" 2>&1
gatesyn --top "$top" $library_flags --same-polarity --threads "${FLOW_THREADS:-4}" \
    -o "$out/candidate.v" $(sources "$out/mutated") > "$out/synthesis.log" 2>&1
if [ "$removed" != "-" ]; then
    sed -e '/^module '"$top"' *(/,/);/{s/\b'"$removed"'\b,\?//}' \
        -e 's/^\( *\)output \(\[[0-9]*:0\] \)\?'"$removed"';/\1wire \2'"$removed"';/' \
        "$out/candidate.v" > "$out/in/candidate.v"
else
    cp "$out/candidate.v" "$out/in/candidate.v"
fi

# Both levels are proved from their resets. The partition's clock gates are
# taken as enables, because synthesis drops a gate whose enable is held at 1.
clocks="['clk']"
reset="{rst_n: 0}"
gates=as_cells
if [ "$top" = lane_pair ]; then
    clocks="['clk_core', 'clk_rx']"
    reset="{rst_core_n: 0, rst_rx_n: 0}"
    gates=as_enables
fi
libraries=$(printf "'%s', " "$@")

cd "$out"
cat > job.yaml <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/candidate.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
control_rule: off
reset: $reset
reset_cycles: 4
clock_gates: $gates
constants: $constants
budget_wall_s: ${PROOF_BUDGET_S:-600}
threads: ${FLOW_THREADS:-4}
report_json: report.json
trace_vcd: difference.vcd
log_file: prove.log
YAML
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
code=$?
echo "$name: exit $code ($(tail -1 eqcheck.out))"
exit $code
