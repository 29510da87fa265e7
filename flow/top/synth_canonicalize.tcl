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
