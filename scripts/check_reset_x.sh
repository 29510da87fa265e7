#!/usr/bin/env bash
# ============================================================================
# check_reset_x.sh
# Four-state reset simulation of the top netlist
# ============================================================================
# Run with: scripts/check_reset_x.sh [TOP_NETLIST.v] [TILE.odb | TILE.v] [WORK_FOLDER]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
top=$(realpath -m "${1:-$root/build/top/results/asap7/tva/base/1_2_yosys.v}")
tile=$(realpath -m "${2:-$root/build/top/tile_l3/3_place.odb}")
work=$(realpath -m "${3:-$root/build/owncheck/reset_x}")

fail() {
    echo "RESET FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in python3 iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$top" ] || fail "no top netlist $top"
[ -f "$tile" ] || fail "no tile input $tile"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$models" ] || fail "no cell models in $models"
memories=("$root"/rtl/macro_models/*.sv)
[ -f "${memories[0]}" ] || fail "no memory models in rtl/macro_models"

mkdir -p "$work"
cd "$work" || fail "cannot enter $work"
rm -f top.v tile.v placed.odb cells.v reset.vvp ./*.log

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
cp "$top" top.v
case "$tile" in
    *.odb)
        command -v openroad > /dev/null || fail "openroad is not installed"
        cp "$tile" placed.odb
        cat > write_netlist.tcl <<'EOF'
read_db placed.odb
write_verilog tile.v
EOF
        openroad -no_splash -exit write_netlist.tcl > write_netlist.log 2>&1 \
            || fail "openroad could not write the tile netlist (see $work/write_netlist.log)"
        ;;
    *.v)
        cp "$tile" tile.v
        ;;
    *)
        fail "tile input must be a placed .odb or a Verilog netlist"
        ;;
esac
[ -s tile.v ] || fail "empty tile netlist"
grep -q '^module tva_tile' tile.v || fail "the tile netlist has no module tva_tile"

python3 "$root/scripts/gate_sim_cells.py" cells.v top.v tile.v --models "$models" || fail "cell models"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
iverilog -g2012 -s reset_x_tb -o reset.vvp \
    cells.v top.v tile.v "${memories[@]}" "$root/tests/cases/reset_x_tb.sv" > compile.log 2>&1 \
    || fail "iverilog could not build the testbench (see $work/compile.log)"
vvp -n reset.vvp > reset.log 2>&1
grep -E '^(PASS|FAIL)' reset.log

passed=$(grep -c '^PASS ' reset.log)
grep -q '^RESET PASS' reset.log || fail "$passed of 4 control outputs known after reset (see $work/reset.log)"
echo "RESET PASS: trk_ready, res_valid, res_type and res_last known after reset"
