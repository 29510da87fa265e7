# =============================================================================
# eco.tcl
# Hold and slew repair on the routed top
# =============================================================================

# Runs through the flow's run target between routing and the final stage.
# It reads the routed and filled database with extracted parasitics at
# both corners, repairs slew and hold there, and routes only what changed.
# The result replaces 5_route.odb, and 5_3_fillcell.odb stays as the router
# left it, so the stage can run again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source [file join [file dirname [info script]] legalizer.tcl]

set spef $::env(RESULTS_DIR)/5_eco.spef
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Footprint of every net before the repair
proc net_footprints {} {
    set footprints [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set footprints [$net getName] [lsort $pins]
    }
    return $footprints
}

# Repair
remove_fillers
set before [net_footprints]
global_route -start_incremental

# repair_clock_nets is left out. On the routed top it put 79 buffers on 45
# clock wires of every level of the tree, and the registers then spread
# over 345 ps (run top-eco-1).
repair_design -slew_margin 10 -cap_margin 10

# Setup by sizing and threshold swaps only, so that no new net is made
repair_timing -setup -setup_margin 5 -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin 8 -max_buffer_percent 2
detailed_placement

# Nets whose pins were added, removed, resized or moved lose their wires,
# so that detailed routing takes them up again from the new guides.
set after [net_footprints]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "Nets to route again: $rerouted"
global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
