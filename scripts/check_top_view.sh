#!/usr/bin/env bash
# ============================================================================
# check_top_view.sh
# Top hand-off views against flat timing and the layout
# ============================================================================
# Run with: scripts/check_top_view.sh [--views DIR] [--flat DIR] [--odb ODB]
#           [--tolerance PS] [--work DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
views=$root/build/handoff
flat=$root/build/flat
odb=$root/build/top/results/asap7/tva/base/6_final.odb
tolerance=5
work=$root/build/handoff-work/check-view

fail() {
    echo "VIEW FAIL: $*"
    exit 1
}

while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || fail "$1 needs a value"
    case "$1" in
        --views)     views=$2 ;;
        --flat)      flat=$2 ;;
        --odb)       odb=$2 ;;
        --tolerance) tolerance=$2 ;;
        --work)      work=$2 ;;
        *)           fail "unknown option $1" ;;
    esac
    shift 2
done

command -v openroad > /dev/null || fail "openroad is not installed"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work" || fail "cannot make $work"
cd "$root"

# One session for each corner, and one for the LEF
failed=""
for corner in SS FF; do
    lower=${corner,,}
    log=$work/view_$corner.log
    VIEW_CORNER=$corner VIEW_LIB=$views/tva_$lower.lib VIEW_LEF=$views/tva.lef \
    VIEW_FLAT=$flat/func-$corner/ports_func_$corner.tsv VIEW_WORK=$work \
    VIEW_TOLERANCE_PS=$tolerance \
        openroad -no_init -no_splash -threads 4 -exit scripts/check_top_view.tcl > "$log" 2>&1
    status=$?
    grep -E '^(Flat figures|Difference|No path|Over)' "$log"
    grep -E '^  ' "$log" | head -20
    grep -E '^VIEW' "$log"
    grep -q '^VIEW PASS' "$log" && [ $status -eq 0 ] || failed="$failed $corner"
done

log=$work/lef.log
LEF_VIEW=$views/tva.lef LEF_ODB=$odb LEF_WORK=$work \
    openroad -no_init -no_splash -exit scripts/check_top_lef.tcl > "$log" 2>&1
status=$?
grep -E '^(LEF|  |VIEW)' "$log"
grep -q '^VIEW PASS' "$log" && [ $status -eq 0 ] || failed="$failed LEF"

if [ -n "$failed" ]; then
    echo "VIEW FAIL:$failed (logs in $work)"
    exit 1
fi
echo "VIEW PASS: timing at SS and FF, LEF (logs in $work)"
exit 0
