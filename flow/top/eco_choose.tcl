# =============================================================================
# eco_choose.tcl
# Threshold swaps and FF hold buffers chosen apart
# =============================================================================

# Runs in a session of its own on a saved database of eco.tcl, which makes
# the changes. ECO_SWAP_ROUND names the database (without .odb) whose
# threshold swaps repair_timing chooses. ECO_HOLD_ROUND names the database
# whose hold at FF alone is judged (CORNERS = fast).
source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(ECO_SWAP_ROUND)]} {
    set database $::env(ECO_SWAP_ROUND)
} elseif {[info exists ::env(ECO_HOLD_ROUND)]} {
    set database $::env(ECO_HOLD_ROUND)
} else {
    error "eco_choose.tcl needs ECO_SWAP_ROUND or ECO_HOLD_ROUND"
}
load_design [file tail $database].odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Threshold swaps chosen by repair_timing, written as a list
if {[info exists ::env(ECO_SWAP_ROUND)]} {
    set ::clock_tree_built 1
    source $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner $database.spef
    }
    set_clock_uncertainty -setup 54 [get_pins {g_segment[*].g_tile[*].u_tile/clk}]
    set_clock_uncertainty -hold  15 [get_pins {g_segment[*].g_tile[*].u_tile/clk}]
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    report_worst_slack -max -digits 1
    if {[grt::have_routes]} {
        global_route -start_incremental
    }
    repair_timing -setup -setup_margin 5 -sequence vt_swap
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} { error "threshold round added $name" }
        set master [[$inst getMaster] getName]
        if {$master ne [dict get $masters $name]} { lappend lines [list $name $master] }
    }
    set stream [open $database.swaps w]
    puts $stream [join $lines \n]
    close $stream
    puts "Threshold round: [llength $lines] swaps"
    exit
}

# Hold at the fast corner alone
# The SDC's port delays count from the mean clock arrival, which a session
# takes from one corner, so with both corners loaded hold from and to the
# ports is judged against the slow corner's arrivals: the final report of
# run top-eco-6 missed hold by 17.8 ps at FF on three scan inputs into tiles
# that such a session had seen as met. Each endpoint under 4 ps of hold
# slack here gets a chain of RVT BUFx2 at its pin, one for each 10 ps short
# (11 to 12 ps each at FF on short wires). repair_timing -hold found the
# three scan inputs of run top-eco-6 and put in no buffer. The slow
# corner's setup is not loaded here: those three paths had 294 ps of setup
# slack at SS. The list goes to DATABASE.hold, one endpoint and its buffer
# count a line.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 15 [get_pins {g_segment[*].g_tile[*].u_tile/clk}]
read_spef $database.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

set margin 4.0
set per_buffer 10.0
set lines {}
set short_paths [find_timing_paths -path_delay min -slack_max $margin \
                     -group_path_count 1000 -endpoint_path_count 1]
foreach path $short_paths {
    set pin   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set count [expr {int(ceil(($margin - $slack) / $per_buffer))}]
    puts [format "Hold at FF: %s %.1f ps, %d buffers" $pin $slack $count]
    lappend lines [list $pin $count]
}
set stream [open $database.hold w]
puts $stream [join $lines \n]
close $stream
puts "Hold at FF: [llength $lines] endpoints under [format %.0f $margin] ps"
