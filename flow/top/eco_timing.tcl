# =============================================================================
# eco_timing.tcl
# Buffers of the timing pass, placed on the routed repair pass
# =============================================================================

# On the extracted wires of the routed repair pass (eco_repair_route.tcl),
# the tile inputs near their slew limit get a buffer beside the pin, other
# slew misses a buffer on their net, and the endpoints short of hold at
# FF their hold buffers. The pass hands its placed result to a fresh
# router (eco_close.tcl), as the structure and repair passes do: in run
# top-eco-28 the routed repair pass read 3 tile inputs over their limit of
# 110 ps (worst 120.7 ps), where the structure pass's extraction had read
# them at 100 ps or less, and buffers routed incrementally stop at shorts
# with the wires of unchanged nets (runs top-eco-25 to top-eco-28). Setup
# is repaired after that route, by threshold swaps alone (eco_close.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_7_eco_repair_routed.odb 5_1_grt.sdc
source [file join [file dirname [info script]] legalizer.tcl]
source [file join [file dirname [info script]] pin_access.tcl]
source [file join [file dirname [info script]] eco_rounds.tcl]

# As in eco.tcl
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The repair pass's margins on the tile inputs hold in this session too
# (eco_repair.tcl).
set_clock_uncertainty -setup 54 [get_pins {g_segment[*].g_tile[*].u_tile/clk}]
set_clock_uncertainty -hold  15 [get_pins {g_segment[*].g_tile[*].u_tile/clk}]

set round $::env(RESULTS_DIR)/5_7_eco_repair_routed
foreach corner {slow fast} {
    read_spef -corner $corner $round.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Hold at FF alone, chosen first on the extracted wires
# -----------------------------------------------------------------------------
# As in eco_close.tcl's hold pass: the endpoints and their buffer counts
# come from a session with the fast corner alone (eco_choose.tcl).
file delete $round.hold
exec env ECO_HOLD_ROUND=$round CORNERS=fast \
    [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}] \
    -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    [file join $::eco_script_dir eco_choose.tcl] >@ stdout 2>@ stderr
if {![file exists $round.hold]} {
    error "the hold check at FF wrote no list"
}

lock_snapshot
set before [net_footprints]
global_route -start_incremental

# -----------------------------------------------------------------------------
# Tile inputs and other slew misses
# -----------------------------------------------------------------------------
# A route afresh moves a tile input's slew by a fifth or more, so each tile
# input over 85 ps at SS, 77% of its limit, gets its buffer here.
buffer_tile_inputs 85.0 eco_timing_input
set slews [sta::max_slew_violation_count]
puts "Slew misses after the tile input buffers: $slews"
if {$slews > 0} {
    report_check_types -max_slew -violators
    repair_slew_pins
}

# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------
set inserted 0
set stream [open $round.hold]
foreach line [split [read $stream] \n] {
    if {[string trim $line] eq ""} continue
    lassign $line name count
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        set pin [sta::get_port_pin [get_ports $name]]
    }
    for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
            -buffer_name eco_hold_fast -net_name eco_hold_fast_net
        incr inserted
    }
}
close $stream
puts "Hold buffers at FF: $inserted"
hand_off_placed $before $::env(RESULTS_DIR)/5_8_eco_timing.odb
