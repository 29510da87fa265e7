#!/usr/bin/env bash
# ============================================================================
# path_excerpt.sh
# Worst sign-off paths of one run for runs/
# ============================================================================
# Run with: scripts/path_excerpt.sh SIGNOFF_DIR RUN_NAME OUTPUT
set -u

fail() {
    echo "EXCERPT FAIL: $*" >&2
    exit 1
}

[ $# -eq 3 ] || fail "usage: path_excerpt.sh SIGNOFF_DIR RUN_NAME OUTPUT"
signoff_dir=$1
run=$2
output=$3

# First path of a report, up to and including its slack line
first_path() {
    local report=$1
    [ -s "$report" ] || fail "no report $report"
    awk '{ print } /slack \((MET|VIOLATED)\)/ { found = 1; exit } END { exit !found }' "$report" \
        || fail "no slack line in $report"
}

trap 'rm -f "$output.tmp"' EXIT
{
    echo "Worst paths of run $run, written by scripts/path_excerpt.sh from"
    echo "the sign-off timing reports (times in ns, capacitance in fF)."
    for item in "func SS setup" "func FF hold" "shift SS setup" "shift FF hold"; do
        set -- $item
        echo
        echo "==== $1 mode, $2, $3 ===="
        echo
        first_path "$signoff_dir/timing/$1/$2/$3.rpt" || exit 1
    done
} > "$output.tmp" || fail "excerpt not written"
mv "$output.tmp" "$output"
echo "EXCERPT PASS: $output"
