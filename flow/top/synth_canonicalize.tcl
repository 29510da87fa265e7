# =============================================================================
# synth_canonicalize.tcl
# Yosys hook: clock gates and a bare tile black box
# =============================================================================

source flow/common/clock_gate.tcl

# slang leaves the black-boxed tile's parameters and loop variables on each
# instance, and OpenROAD's Verilog reader rejects parameters on a cell that
# has no module. The top never overrides them, so they are dropped.
set cells [tee -q -s result.string dump t:tva_tile]
set names {}
foreach {match name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $cells] {
    lappend names $name
}
foreach name [lsort -unique $names] {
    setparam -unset $name t:tva_tile
}
select -assert-none t:tva_tile r:* %i

# Segment node and local reset registers
# The four segment nodes take the same hub signals, and every module's
# local reset register the same port register, so register merging would
# fold them into one set that drives all sixteen tiles from one node. Each
# node keeps its own forward, normalizer and tile reset registers, so that
# every tile input starts about 100 um away.
select -set node_registers tva_segment*/w:tile_* */w:rst_local %u %ci1 */t:\$*dff* %i
select -assert-min 1 @node_registers
setattr -set keep 1 @node_registers
