# =============================================================================
# drivers.tcl
# Delay of the specification's driving cells into the pins of a view
# =============================================================================
# Run by flow/handoff/liberty.tcl in a session of its own (sta). A Liberty
# pin holds its net as one capacitance, so the chip's timer drives the view's
# pins with no wire behind them, and its driving cell's delay differs from
# the one that the flat run reads into the port's net. This session reads
# that delay at each input pin of the view, with the driving cell and the
# derates of the functional constraints, so that the view's arcs can leave
# it out. DRIVERS_* variables:
#   DRIVERS_CORNER   SS or FF
#   DRIVERS_LIB      the view (its pins' capacitances are what is used)
#   DRIVERS_WRAPPER  one-instance wrapper netlist (characterize.tcl)
#   DRIVERS_SDC      constraints whose clock, derate and driving cell
#                    commands are applied here
#   DRIVERS_TABLE    table written here: pin, then the earliest and latest
#                    arrival of each edge at the view's pin, in ps

source flow/common/liberty.tcl
read_corner_libraries $::env(DRIVERS_CORNER) RVT
read_liberty $::env(DRIVERS_LIB)
read_verilog $::env(DRIVERS_WRAPPER)
link_design tva_view_wrapper

# Only the commands that shape a port's own delay are taken from the
# constraints: the clock, the derates that apply to every cell and net, and
# the driving cells.
set stream [open $::env(DRIVERS_SDC)]
set lines [split [read $stream] \n]
close $stream
set taken 0
foreach line $lines {
    set line [string trim $line]
    set command [lindex [split $line] 0]
    set global_derate [expr {$command eq "set_timing_derate" && [string first {$} $line] < 0}]
    if {$command in {create_clock set_driving_cell} || $global_derate} {
        if {[catch {uplevel #0 $line} message]} {
            puts "Drivers: '$line' failed: $message"
            exit 1
        }
        incr taken
    }
}
if {[llength [get_clocks -quiet clk]] != 1} {
    puts "Drivers: the constraints create no clock clk"
    exit 1
}
puts "Drivers: $taken commands taken from $::env(DRIVERS_SDC)"
set_propagated_clock [get_clocks clk]

set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ne "clk"} { lappend data_inputs $port }
}
set_input_delay 0 -clock clk $data_inputs

report_worst_slack -max > /dev/null

set stream [open $::env(DRIVERS_TABLE) w]
puts $stream [join {pin early_rise early_fall late_rise late_fall} \t]
set count 0
foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    set pin [get_pins u_tva/$name]
    set row [list $name]
    foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            puts "Drivers: $property at u_tva/$name is '$value'"
            exit 1
        }
        lappend row [format %.4f $value]
    }
    puts $stream [join $row \t]
    incr count
}
close $stream
puts "Drivers: arrivals at $count input pins of the view"
exit 0
