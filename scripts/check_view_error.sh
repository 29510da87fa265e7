#!/usr/bin/env bash
# =============================================================================
# check_view_error.sh
# Tile view slack at every tile pin against flat timing
# =============================================================================
# Usage: check_view_error.sh CORNER SIGNOFF_DIR TILE_VIEWS
# Reads the flat run's tile pin table of the func mode at CORNER, so it runs
# after check_flat_timing.sh.
set -u -o pipefail

fail() {
    echo "VIEW ERROR FAIL: $*"
    exit 1
}

[ $# -eq 3 ] || fail "usage: check_view_error.sh CORNER SIGNOFF_DIR TILE_VIEWS"
corner=$1
signoff=$2
views=$3
lower=${corner,,}
flat=build/flat/func-$corner/tile_pins_func_$corner.tsv
[ -f "$flat" ] || fail "no flat tile pin table $flat"

VIEW_CORNER=$corner VIEW_MODE=func VIEW_DB=$signoff/layout/final.odb \
VIEW_SPEF=$signoff/parasitics/$corner.spef VIEW_TILE_LIB=$views/tva_tile_$lower.lib \
VIEW_OUT=build/flat/view_func_$corner.tsv \
    openroad -no_init -no_splash -threads 4 -exit scripts/tile_view_slack.tcl \
    > build/flat/view_func_$corner.log 2>&1 || fail "tile_view_slack.tcl failed (see build/flat/view_func_$corner.log)"
python3 scripts/view_error.py "$flat" build/flat/view_func_$corner.tsv | tee build/flat/view_error_func_$corner.txt
