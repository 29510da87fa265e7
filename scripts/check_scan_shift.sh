#!/usr/bin/env bash
# ============================================================================
# check_scan_shift.sh
# Shift simulation through every scan chain of the tile
# ============================================================================
# Run with: scripts/check_scan_shift.sh [PLACED.odb | NETLIST.v] [WORK_FOLDER]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
input=$(realpath -m "${1:-$root/build/top/tile_l3/3_place.odb}")
work=$(realpath -m "${2:-$root/build/owncheck/scan_shift}")

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in python3 iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$input" ] || fail "no input $input"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$models" ] || fail "no cell models in $models"

mkdir -p "$work"
cd "$work" || fail "cannot enter $work"
rm -f placed.odb tile.v cells.v chains.svh chains.txt shift.vvp ./*.log

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
case "$input" in
    *.odb)
        command -v openroad > /dev/null || fail "openroad is not installed"
        cp "$input" placed.odb
        cat > write_netlist.tcl <<'EOF'
read_db placed.odb
write_verilog tile.v
EOF
        openroad -no_splash -exit write_netlist.tcl > write_netlist.log 2>&1 \
            || fail "openroad could not write the netlist (see $work/write_netlist.log)"
        ;;
    *.v)
        cp "$input" tile.v
        ;;
    *)
        fail "input must be a placed .odb or a Verilog netlist"
        ;;
esac
[ -s tile.v ] || fail "empty netlist"

python3 "$root/scripts/gate_sim_cells.py" cells.v tile.v --models "$models" || fail "cell models"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# A broken trace does not stop the run, so that the simulation shows the
# same chain failing.
python3 "$root/scripts/scan_chains.py" tile.v --bench chains.svh --table chains.txt | tee trace.log
traced=${PIPESTATUS[0]}
[ -s chains.svh ] || fail "no chains traced"
chains=$(sed -n 's/^chain_count = \([0-9]*\);/\1/p' chains.svh)
longest=$(sed -n 's/.*chain_length\[[0-9]*\] = \([0-9]*\);.*/\1/p' chains.svh | sort -n | tail -1)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
iverilog -g2012 -s scan_shift_tb -I . \
    -Pscan_shift_tb.CHAINS="$chains" -Pscan_shift_tb.MAX_LENGTH="$longest" \
    -o shift.vvp cells.v tile.v "$root/tests/cases/scan_shift_tb.sv" > compile.log 2>&1 \
    || fail "iverilog could not build the testbench (see $work/compile.log)"
vvp -n shift.vvp > shift.log 2>&1
grep -E '^(PASS|FAIL)' shift.log

passed=$(grep -c '^PASS chain' shift.log)
grep -q '^SCAN PASS' shift.log || fail "simulation: $passed of $chains chains returned the pattern (see $work/shift.log)"
[ "$passed" -eq "$chains" ] || fail "simulation: $passed of $chains chains passed"
[ "$traced" -eq 0 ] || fail "the trace found faults (see $work/trace.log)"
echo "SCAN PASS: $chains chains, longest $longest flops"
