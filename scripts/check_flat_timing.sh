#!/usr/bin/env bash
# ============================================================================
# check_flat_timing.sh
# Flat timing of both levels at one corner and mode
# ============================================================================
# Run with: scripts/check_flat_timing.sh [--corner SS|FF] [--mode func|shift]
#           [--top-netlist V] [--top-spef SPEF|none] [--tile-netlist V]
#           [--tile-spef SPEF|none] [--insertion PS] [--skew PS]
#           [--port-spread PS] [--tile-pin PS] [--work DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
corner=SS
mode=func
top_out=$root/build/signoff/tva
tile_out=$root/build/signoff/tva_tile
top_netlist=""
tile_netlist=""
top_spef=""
tile_spef=""
insertion=595
skew=100
port_spread=25
tile_pin=360
work=$root/build/flat/run

fail() {
    echo "FLAT FAIL: $*"
    exit 1
}

while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || fail "$1 needs a value"
    case "$1" in
        --corner)       corner=$2 ;;
        --mode)         mode=$2 ;;
        --top-netlist)  top_netlist=$2 ;;
        --top-spef)     top_spef=$2 ;;
        --tile-netlist) tile_netlist=$2 ;;
        --tile-spef)    tile_spef=$2 ;;
        --insertion)    insertion=$2 ;;
        --skew)         skew=$2 ;;
        --port-spread)  port_spread=$2 ;;
        --tile-pin)     tile_pin=$2 ;;
        --work)         work=$2 ;;
        *)              fail "unknown option $1" ;;
    esac
    shift 2
done

case "$corner" in SS|FF) ;; *) fail "corner must be SS or FF, not $corner" ;; esac
case "$mode" in func|shift) ;; *) fail "mode must be func or shift, not $mode" ;; esac

# Routed defaults: each level's whole sign-off run
top_netlist=${top_netlist:-$top_out/layout/final.v}
tile_netlist=${tile_netlist:-$tile_out/layout/final.v}
top_spef=${top_spef:-$top_out/parasitics/$corner.spef}
tile_spef=${tile_spef:-$tile_out/parasitics/$corner.spef}
[ "$top_spef" = none ] && top_spef=""
[ "$tile_spef" = none ] && tile_spef=""

command -v sta > /dev/null || fail "sta is not installed"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work" || fail "cannot make $work"

export FLAT_ROOT=$root
export FLAT_CORNER=$corner
export FLAT_MODE=$mode
export FLAT_TOP_NETLIST=$(realpath -m "$top_netlist")
export FLAT_TILE_NETLIST=$(realpath -m "$tile_netlist")
export FLAT_TOP_SPEF=${top_spef:+$(realpath -m "$top_spef")}
export FLAT_TILE_SPEF=${tile_spef:+$(realpath -m "$tile_spef")}
export FLAT_INSERTION_PS=$insertion
export FLAT_SKEW_PS=$skew
export FLAT_PORT_SPREAD_PS=$port_spread
export FLAT_TILE_PIN_PS=$tile_pin
export FLAT_WORK=$(realpath -m "$work")

log=$FLAT_WORK/flat_${mode}_${corner}.log
echo "flat timing, $mode at $corner: top $FLAT_TOP_NETLIST, tile $FLAT_TILE_NETLIST"
echo "parasitics: top ${FLAT_TOP_SPEF:-none}, tile ${FLAT_TILE_SPEF:-none}; log in $log"

sta -no_splash -threads 4 -exit "$root/scripts/flat_timing.tcl" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|NOTE|FLAT) ' "$log"
if [ $status -ne 0 ]; then
    grep -q '^FLAT ' "$log" || fail "sta stopped early (see $log)"
    exit 1
fi
grep -q '^FLAT PASS' "$log" || fail "no verdict from sta (see $log)"
exit 0
