# =============================================================================
# post_cts.tcl
# Memories on the register tree, tiles on their H-tree, port budgets, repair
# =============================================================================

# Memory clock pins
# Each memory joins the leaf net whose registers lie nearest its clock pin,
# so that it sees the registers' own insertion delay.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count > 0} {
        lappend leaves [list $net [$driver getInst] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
}

foreach memory $::top_memory_clock_pins {
    set pin [$memory findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best {}
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf net buffer leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
    puts [format "Memory %s on %s, %.1f um from its registers" [$memory getName] [$best getName] [expr {$best_distance / $dbu}]]
}

# Tiles on their H-tree, register tree delayed to match
source [file join [file dirname [info script]] tile_clock.tcl]

# Port budgets
# Runs as POST_CTS_TCL with SKIP_CTS_REPAIR_TIMING set. The port delays of
# the SDC count from the mean arrival at the registers, which only exists
# once the tree is built, so the SDC is read again before timing repair.
# SDC_FILE is unset by this stage, so the path comes in as TOP_SDC.
# The SDC picks its reference register from the arrivals that it sees, so
# the memories' new wires are estimated before it is read.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Long clock leaves are cut here, so that the first detailed route carries
# the new leaves (clock_leaves.tcl), and the SDC is read again for the
# registers' new arrivals. Cut after detailed routing alone, the new leaves
# and their feeds left 44 router violations on clock wires that neither the
# incremental steps nor a route of every net removed (run top-eco-19). At
# global route the cut's edits stopped the setup repair (EST-0104, run
# top-eco-21).
# The estimate reads leaves lower than extraction: at 45 ps it found 11 of
# the 18 leaves that extraction read over 45 ps after routing (runs
# top-eco-22 and -19), so leaves from 30 ps are cut here. Only a leaf whose
# sinks span more than 25 um gets copies.
source [file join [file dirname [info script]] clock_leaves.tcl]
cut_clock_leaves 30.0 cts_clock
detailed_placement
estimate_parasitics -placement
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree as built
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
