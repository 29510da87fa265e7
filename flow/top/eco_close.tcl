# =============================================================================
# eco_close.tcl
# Detailed routing of the timing pass's result, setup by threshold swaps
# and the last hold check
# =============================================================================

# The placed result of the timing pass (eco_timing.tcl) is routed here
# afresh, and its setup is repaired on the extracted wires by threshold
# swaps, which change no net. A slew miss or an endpoint short of hold at
# FF after that route gets its buffers in the same session, so that the
# router keeps its own view of the routed die and only their nets are
# routed again (eco_route.tcl). Extraction, the choice of threshold swaps
# and the hold check at FF alone run in sessions of their own on
# databases saved on the way, and the result is 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_8_eco_timing.odb 5_1_grt.sdc
source [file join [file dirname [info script]] legalizer.tcl]
source [file join [file dirname [info script]] pin_access.tcl]
source [file join [file dirname [info script]] eco_rounds.tcl]

# As in eco.tcl
set_dont_use $::env(DONT_USE_CELLS)

route_afresh $::env(REPORTS_DIR)/5_eco_timing_drc.rpt

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The repair pass's margins on the tile inputs hold in this session too
# (eco_repair.tcl).
set_clock_uncertainty -setup 54 [get_pins {g_segment[*].g_tile[*].u_tile/clk}]
set_clock_uncertainty -hold  15 [get_pins {g_segment[*].g_tile[*].u_tile/clk}]

# =============================================================================
# Pass 3: timing
# =============================================================================
set round $::env(RESULTS_DIR)/5_9_eco_loop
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
