# =============================================================================
# eco_repair.tcl
# Detailed routing of the structure pass's result and post-route repair
# =============================================================================

# The placed result of the structure pass (eco.tcl) is routed here from
# its guides by a router that reads it afresh, and then repaired on
# extracted wires in the same session, so that the router keeps its own
# view of the routed die and each repair routes only the nets that it
# changed (eco_route.tcl). Extraction, the choice of threshold swaps and
# the hold check at FF alone run in sessions of their own on databases
# saved on the way, and the result is 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_structure.odb 5_1_grt.sdc
source [file join [file dirname [info script]] legalizer.tcl]
source [file join [file dirname [info script]] pin_access.tcl]
source [file join [file dirname [info script]] eco_rounds.tcl]

# As in eco.tcl
set_dont_use $::env(DONT_USE_CELLS)

# =============================================================================
# Detailed routing
# =============================================================================
# Every signal wire of the first route comes off, so that the router
# routes each net from its guide. Nets that the structure pass left
# unchanged keep the guides that they were first routed from.
set taken 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
    }
}
puts "Wires taken off before routing again: $taken nets"
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_structure_drc.rpt \
    -drc_report_iter_step 5 -verbose 1 {*}$route_args
if {![design_is_routed]} {
    error "detailed routing of the structure pass left unrouted nets"
}
if {[detailed_route_num_drvs] > 0} {
    error "detailed routing of the structure pass left [detailed_route_num_drvs] violations"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_eco_antennas.log

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
save_extracted $::env(RESULTS_DIR)/5_5_eco_structure
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
report_edges

# =============================================================================
# Pass 2: repair
# =============================================================================
lock_snapshot
set before [net_footprints]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# Tile inputs keep the view's measured error as margin, in this session
# only. The tile's views carry no on-chip variation and see the tile's pins
# with sharp edges, so flat timing over both levels reads every tile input
# worse than the top does through the views. At SS the error is at most
# 25.3 ps on the inputs with less than 60 ps of setup slack through the view,
# and at FF at most 6.5 ps of hold on those with less than 80 ps (run
# top-view-error-1). A pin's uncertainty replaces the clock's 28 ps and 8 ps
# rather than adding to them, so the tile clock pins get 54 ps and 15 ps.
set_clock_uncertainty -setup 54 [get_pins {g_segment[*].g_tile[*].u_tile/clk}]
set_clock_uncertainty -hold  15 [get_pins {g_segment[*].g_tile[*].u_tile/clk}]

# Setup by sizing and threshold swaps only, so that no new net is made
repair_timing -setup -setup_margin 5 -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin 8 -max_buffer_percent 2
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
route_changed repair $before

# =============================================================================
# Pass 3: timing
# =============================================================================
set round $::env(RESULTS_DIR)/5_7_eco_loop
save_extracted $round
# Passes with slew repair while the extracted result misses
# Run top-signoff-8 ended with 6 slew violations and -21.9 ps of setup at
# SS after its second round, which nothing had extracted and judged again.
# A pass with slew misses buffers them and repairs setup by threshold
# swaps, so that only the new buffers' nets and their neighbours' are
# routed again. A pass without slew misses swaps thresholds and routes
# nothing, and its extracted figure is the repair's own. Only when such a
# pass leaves setup missing does the next one size cells too, and since
# its reroute moves setup again, a threshold pass follows it: in the loop
# test on run top-eco-11's database, sizing predicted 20 ps of margin and
# its check read -7.1 ps. Six passes at most.
set ::footprint_by_geometry 1
set pass 0
set moves vt
set last ""
while {1} {
    if {$pass > 0} {
        save_extracted $round
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $round.spef
    }
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set slews [sta::max_slew_violation_count]
    puts [format "Timing pass check %d: setup %.1f ps, %d slew violations" $pass $setup $slews]
    if {($setup >= 0 && $slews == 0) || $pass >= 6} break
    report_check_types -max_slew -violators
    report_checks -path_delay max -group_path_count 5 -format end -digits 1
    incr pass
    if {$slews == 0 && $last ne "swap"} {
        threshold_round $pass $round
        set last swap
    } else {
        if {$last eq "swap"} { set moves all }
        repair_round $pass slew 20 $moves
        set last route
    }
}
if {$setup < 0 || $slews > 0} {
    puts [format "Timing pass ends after %d passes with setup %.1f ps and %d slew violations" $pass $setup $slews]
}


# =============================================================================
# Pass 4: hold at FF alone
# =============================================================================
# The endpoints and their buffer counts come from a session with the fast
# corner alone (eco_choose.tcl), on the saved result of the timing pass.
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
route_changed hold $before

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
