#!/usr/bin/env bash
set -u -o pipefail

table=$1
here=$(dirname "$0")
scripts=$here/../../scripts
threads=${CHECK_THREADS:-2}
mkdir -p "$CASE_DIR"

passed=0
failed=0
skipped=0
while read -r name check level source options expected; do
    [[ -z $name || $name == \#* ]] && continue
    log=$CASE_DIR/$name.log
    out=$CASE_DIR/$name.def

    # SOURCE DEF
    case $source in
        missing) def=$CASE_DIR/missing.def; rm -f "$def" ;;
        top) def=${LPHY_TOP_DEF:-} ;;
        *) def=$LANE_PAIR_DIR/$source.def ;;
    esac
    if [[ $source != missing && ( -z $def || ! -f $def ) ]]; then
        if [[ $level == lphy_top ]]; then
            echo "case $name: not run, no lphy_top DEF"
            skipped=$((skipped + 1))
            continue
        fi
        echo "case $name: FAILED, no source DEF $def"
        failed=$((failed + 1))
        continue
    fi

    # BAD INPUT
    flow_dir=${CHECK_FLOW_DIR:-flow}
    if [[ $source == missing ]]; then
        out=$def
    else
        if [[ $name == routing_layers ]]; then
            flow_dir=$CASE_DIR/${name}_flow
        fi
        if ! CASE=$name CASE_SOURCE=$def CASE_OUT=$out CASE_FLOW_DIR=$flow_dir CHECK_FLOW_DIR=${CHECK_FLOW_DIR:-flow} \
            openroad -exit -no_splash -threads "$threads" "$here/make_bad_defs.tcl" >"$CASE_DIR/$name.make.log" 2>&1; then
            echo "case $name: FAILED, the bad input was not made (see $CASE_DIR/$name.make.log)"
            failed=$((failed + 1))
            continue
        fi
    fi

    # CHECK
    settings=()
    [[ $options != - ]] && IFS=, read -r -a settings <<<"$options"
    env "${settings[@]}" CHECK_LEVEL=$level CHECK_DEF=$out CHECK_FLOW_DIR=$flow_dir \
        openroad -exit -no_splash -threads "$threads" "$scripts/check_$check.tcl" >"$log" 2>&1
    status=$?
    if [[ $status -eq 1 ]] && grep -qF -- "$expected" "$log" && [[ $(tail -1 "$log") == "CHECK FAIL" ]]; then
        echo "case $name: failed as expected"
        passed=$((passed + 1))
        [[ $out != "$def" ]] && rm -f "$out"
    else
        echo "case $name: FAILED, exit status $status, expected line '$expected' (see $log)"
        failed=$((failed + 1))
    fi
done <"$table"

echo "selftest: $passed cases failed as expected, $failed did not, $skipped not run"
[[ $failed -eq 0 && $passed -gt 0 ]]
