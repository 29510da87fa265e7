#!/usr/bin/env bash
# ============================================================================
# check_reset_x.sh
# Four-state reset simulation of the top netlist
# ============================================================================
# Run with: scripts/check_reset_x.sh [TOP.odb | TOP_NETLIST.v] [TILE.odb | TILE.v] [WORK_FOLDER]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
top=$(realpath -m "${1:-$root/build/top/results/asap7/tva/base/6_final.odb}")
tile=$(realpath -m "${2:-$root/build/tile/results/asap7/tva_tile/base/6_final.odb}")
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
rm -f top.v tile.v top.odb tile.odb cells.v reset.vvp ./*.log

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# A database gives the netlist that it holds. An instance named like a net
# (the top's clock trunk buffer) is renamed, since Verilog forbids it.
netlist() {
    local input=$1 name=$2
    case "$input" in
        *.odb)
            command -v openroad > /dev/null || fail "openroad is not installed"
            cp "$input" $name.odb
            cat > write_$name.tcl <<EOF
read_db $name.odb
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
    if {[\$block findNet [\$inst getName]] ne "NULL"} {
        \$inst rename [\$inst getName]_cell
    }
}
write_verilog $name.v
EOF
            openroad -no_splash -exit write_$name.tcl > write_$name.log 2>&1 \
                || fail "openroad could not write the $name netlist (see $work/write_$name.log)"
            ;;
        *.v)
            cp "$input" $name.v
            ;;
        *)
            fail "$name input must be an .odb or a Verilog netlist"
            ;;
    esac
    [ -s $name.v ] || fail "empty $name netlist"
}

netlist "$top" top
netlist "$tile" tile
grep -Eq '^module tva( |\()' top.v || fail "the top netlist has no module tva"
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
