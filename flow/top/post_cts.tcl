# =============================================================================
# post_cts.tcl
# Memories on the register tree, port budgets, repair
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

# Tile clock pins
# A tile's registers sit its own latency (the view's clock tree path) behind
# its clock pin, so the pin must see the clock that much before the top's
# registers do. Each tile gets a BUFx12 beside its pin, fed from the ungated
# tree net whose arrival, plus the new buffer and its wire, comes nearest to
# the registers' mean less the tile's latency.
# The placement's SDC is still loaded, so the clock exists here.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

proc slow_arrival_ps {iterm} {
    set cell [get_cells [[$iterm getInst] getName]]
    set pin  [get_pins -of_objects $cell -filter "name == [[$iterm getMTerm] getName]"]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk]} { return "" }
    set times [dict values [dict get $found clk]]
    return [expr {[tcl::mathfunc::max {*}$times] * 1e12}]
}

set register_times {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set time [slow_arrival_ps [$inst findITerm CLK]]
    if {$time ne ""} { lappend register_times $time }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]

# Tree nets that no clock gate drives, from the trunk down
set feeds {}
set frontier [list [[[$block findInst clk_trunk] findITerm Y] getNet]]
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        set driver [$net getFirstOutput]
        lassign [$driver getAvgXY] found driver_x driver_y
        lappend feeds [list $net [slow_arrival_ps $driver] $driver_x $driver_y]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                # The tree builder's dummy loads drive nothing.
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend next $output }
            }
        }
    }
    set frontier $next
}

# Tile latency from its SS view, midway between the early and late rise
set view [open $::env(TOP_TILE_SLOW_LIB)]
set text [read $view]
close $view
set paths [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
if {[llength $paths] != 4} {
    error "Expected the clock tree paths of one clock pin in $::env(TOP_TILE_SLOW_LIB)"
}
set tile_latency [expr {([lindex $paths 1] + [lindex $paths 3]) / 2.0}]
set target [expr {$register_mean - $tile_latency}]
puts [format "Register mean %.1f ps at SS, tile latency %.1f ps, tile pin target %.1f ps" \
    $register_mean $tile_latency $target]

# The new buffer takes about 30 ps, and its input wire about 0.25 ps a
# micron on M5 at these loads.
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
foreach tile $::top_tile_clock_pins {
    set pin [$tile findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best {}
    set best_error 1e18
    foreach feed $feeds {
        lassign $feed net time feed_x feed_y
        if {$time eq ""} continue
        set distance [expr {(abs($feed_x - $x) + abs($feed_y - $y)) / double($dbu)}]
        set error [expr {abs($time + 30.0 + 0.25 * $distance - $target) + 0.05 * $distance}]
        if {$error < $best_error} {
            set best [list $net $time $distance]
            set best_error $error
        }
    }
    lassign $best net time distance

    set name   "tile_clkbuf_[regsub -all {[^0-9]+} [$tile getName] _]"
    set driver [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $output
    $pin connect $output
    $driver setLocation [expr {int($x)}] [expr {int($y)}]
    $driver setPlacementStatus PLACED
    puts [format "Tile %s on %s (%.1f ps, %.1f um away) through %s" \
        [$tile getName] [$net getName] $time $distance $name]
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach tile $::top_tile_clock_pins {
    puts [format "Tile %s clock pin at %.1f ps" [$tile getName] [slow_arrival_ps [$tile findITerm clk]]]
}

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
