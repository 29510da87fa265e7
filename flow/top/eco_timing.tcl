# =============================================================================
# eco_timing.tcl
# Setup, hold and slew repair on the extracted ECO
# =============================================================================

# Reads the ECO stage's result, kept as 5_5_eco.odb, and writes 5_route.odb
# again. The ECO's own repair saw the nets that it made without wires, so
# its buffers and its setup figure were judged on ideal wires (run
# top-eco-3). This pass sees every net extracted and repairs by sizing,
# threshold swaps and hold buffers.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco.odb 5_route.sdc
source [file join [file dirname [info script]] legalizer.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# Extraction in a session of its own, as in eco.tcl
set eco $::env(RESULTS_DIR)/5_5_eco
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
exec env ECO_EXTRACT_DB=$eco.odb ECO_EXTRACT_SPEF=$eco.spef \
    $openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $eco.spef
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

# Setup by sizing and threshold swaps only, so that no new net is judged
# without wires. The tile clock pins keep the ECO's 15 ps of setup
# uncertainty.
repair_design -slew_margin 10 -cap_margin 10
set_clock_uncertainty -setup 15 [get_pins {g_segment[*].g_tile[*].u_tile/clk}]
repair_timing -setup -setup_margin 5 -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin 8 -max_buffer_percent 2
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
detailed_placement

# Changed nets routed again
set rerouted 0
dict for {name pins} [net_footprints] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "Timing pass, nets to route again: $rerouted"
global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_timing_drc.rpt -verbose 1 {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
