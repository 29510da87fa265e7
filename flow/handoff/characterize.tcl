# =============================================================================
# characterize.tcl
# Port timing of the top, read flat over both levels, for its Liberty view
# =============================================================================
# Run by flow/handoff/liberty.tcl in a session of its own (sta), one corner a
# session. The top's netlist and the tiles' netlists are read flat with the
# parasitics of both levels and the functional constraints of sign-off, so
# that every path through a tile is timed on the tile's cells, not through
# its view. CHARACTERIZE_* variables name the inputs and the outputs:
#   CHARACTERIZE_CORNER   SS or FF
#   CHARACTERIZE_TOP_NETLIST, CHARACTERIZE_TILE_NETLIST
#   CHARACTERIZE_TOP_SPEF, CHARACTERIZE_TILE_SPEF
#   CHARACTERIZE_WORK     folder of the session's files
#   CHARACTERIZE_TABLE    port table written here
#   CHARACTERIZE_WRAPPER  one-instance wrapper netlist written here
#
# The table holds, for each port, with every input delay at zero from the
# clock and no clock uncertainty, the worst setup and hold slack of each
# input edge (slack of the earliest and latest edge at the port's pin), the
# latest and earliest arrival of each output edge, and each output's load.
# Times are in ps and loads in fF.

proc verdict {name ok text} {
    if {!$ok} { puts "Characterize: $name: $text" }
}

proc give_up {name text} {
    puts "Characterize: $name: $text"
    exit 1
}

set corner       $::env(CHARACTERIZE_CORNER)
set mode         func
set top_netlist  $::env(CHARACTERIZE_TOP_NETLIST)
set tile_netlist $::env(CHARACTERIZE_TILE_NETLIST)
set top_spef     $::env(CHARACTERIZE_TOP_SPEF)
set tile_spef    $::env(CHARACTERIZE_TILE_SPEF)
set work         $::env(CHARACTERIZE_WORK)
set root         [pwd]
file mkdir $work

source $root/scripts/flat_design.tcl

# -----------------------------------------------------------------------------
# Port delays from zero
# -----------------------------------------------------------------------------
# The view's check arcs count from the clock edge at the view's clk pin, and
# the chip adds its own clock uncertainty, so none is left in.
set clock [get_clocks clk]
set period [get_property $clock period]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold  0 $clock

set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] eq "clk"} continue
    lappend data_inputs $port
}
unset_input_delay $data_inputs
set_input_delay 0 -clock clk $data_inputs

# -----------------------------------------------------------------------------
# Port table
# -----------------------------------------------------------------------------
proc figure {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || [string match -nocase *inf* $value] || ![string is double -strict $value]} {
        return nan
    }
    return [format %.4f $value]
}

# The pin properties need the timing graph.
report_worst_slack -max > /dev/null

set stream [open $::env(CHARACTERIZE_TABLE) w]
puts $stream "# period $period"
puts $stream [join {port direction constant load_ff setup_rise setup_fall hold_rise hold_fall \
    late_rise late_fall early_rise early_fall} \t]
set counts {input 0 output 0 constant 0}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    set direction [get_property $port direction]
    set pin [sta::get_port_pin $port]
    set constant [expr {[sta::pin_case_logic_value $pin] in {0 1}}]
    set row [list $name $direction $constant]
    if {$direction eq "input"} {
        lappend row nan [figure $pin slack_max_rise] [figure $pin slack_max_fall] \
            [figure $pin slack_min_rise] [figure $pin slack_min_fall] nan nan nan nan
    } elseif {$direction eq "output"} {
        lappend row [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]] nan nan nan nan \
            [figure $pin arrival_max_rise] [figure $pin arrival_max_fall] \
            [figure $pin arrival_min_rise] [figure $pin arrival_min_fall]
    } else {
        give_up ports "$name is neither an input nor an output"
    }
    puts $stream [join $row \t]
    dict incr counts [expr {$constant ? "constant" : $direction}]
}
close $stream
puts "Characterize $corner: [dict get $counts input] inputs, [dict get $counts output] outputs,\
 [dict get $counts constant] held by case analysis, period $period ps"

# -----------------------------------------------------------------------------
# Wrapper
# -----------------------------------------------------------------------------
# One instance of the view with a port for each of its ports, for the session
# that reads the driving cells' delays into the view's pins.
source $root/scripts/view_wrapper.tcl
set pins [lmap port [get_ports *] { list [get_full_name $port] [get_property $port direction] }]
write_view_wrapper $::env(CHARACTERIZE_WRAPPER) tva_view_wrapper $pins \
    "// tva_view_wrapper.v: written by make handoff (flow/handoff/characterize.tcl)"
exit 0
