#!/usr/bin/env bash
set -u -o pipefail

# Each case makes its bad input, runs the check's make target on it and
# expects a non-zero exit, a last line ending in FAIL and its own line.
table=$1
here=$(dirname "$0")
mkdir -p "$CASE_DIR"

passed=0
failed=0
while read -r name target inputs expected; do
    [[ -z $name || $name == \#* ]] && continue
    dir=$CASE_DIR/$name
    rm -rf "$dir"
    mkdir -p "$dir"

    # BAD INPUT
    case $inputs in
        scan) sources=(--netlist "$LANE_PAIR_NETLIST" --report "$LANE_PAIR_REPORT") ;;
        rtl) read -r -a rtl <<<"$RTL_FILES"; sources=(--rtl "${rtl[@]}") ;;
        layout) sources=(--def "$LANE_PAIR_SKEW_DEF") ;;
        *) sources=() ;;
    esac
    if ! python3 "$here/make_own_bad.py" "$name" --dir "$dir" "${sources[@]}" >"$dir/settings" 2>"$dir/make.log"; then
        echo "case $name: FAILED, the bad input was not made (see $dir/make.log)"
        failed=$((failed + 1))
        continue
    fi
    mapfile -t settings <"$dir/settings"

    # CHECK
    $OWN_MAKE "$target" OWN_DIR="$dir/out" "${settings[@]}" >"$dir/check.log" 2>&1
    status=$?
    last=$(grep -v '^make' "$dir/check.log" | tail -1)
    if [[ $status -ne 0 && $last == *FAIL* ]] && grep -qE -- "$expected" "$dir/check.log"; then
        echo "case $name: failed as expected"
        passed=$((passed + 1))
    else
        echo "case $name: FAILED, exit status $status, expected line '$expected' (see $dir/check.log)"
        failed=$((failed + 1))
    fi
done <"$table"

echo "own-checks-selftest: $passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
