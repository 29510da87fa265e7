# =============================================================================
# report_timing.tcl
# Top timing and clock tree at one corner
# =============================================================================

# One session for each corner (TOP_REPORT_CORNER is SS or FF), so that no
# figure mixes corners. The final database is read with its extracted
# parasitics, the tree's database with estimates from placement.
source flow/common/liberty.tcl
set corner $::env(TOP_REPORT_CORNER)
read_corner_libraries $corner $::env(ASAP7_USE_VT)
foreach name {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$name.lib
}
read_liberty [expr {$corner eq "SS" ? $::env(TOP_TILE_SLOW_LIB) : $::env(TOP_TILE_FAST_LIB)}]

# The SDC picks its reference pin from the arrivals that it sees, so the
# parasitics are in place before it is read, and read again for its loads.
read_db $::env(TOP_REPORT_DB)
set spef [file rootname $::env(TOP_REPORT_DB)].spef
set extracted [file exists $spef]
if {$extracted} {
    read_spef $spef
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc flow/top/tva_func.sdc
set_propagated_clock [all_clocks]

if {$extracted} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
puts "Corner $corner, parasitics [expr {$extracted ? "extracted" : "from placement"}]"
report_units
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
set cells 0
set buffers 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[string match hold* [$inst getName]]} { incr buffers }
}
puts [format "Cells %d, hold buffers %d, SLVT %d (%.1f%%)" $cells $buffers $slvt [expr {100.0 * $slvt / $cells}]]

# -----------------------------------------------------------------------------
# Clock arrivals
# -----------------------------------------------------------------------------
# Midway between early and late arrival of the rising edge, as the port
# budgets count it
proc arrival_ps {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $found clk]} { return "" }
    return [expr {[lindex [dict get $found clk] 1] * 1e12}]
}

proc spread {name pins} {
    set times {}
    foreach pin $pins {
        set time [arrival_ps $pin]
        if {$time ne ""} { lappend times $time }
    }
    if {[llength $times] == 0} {
        puts [format "  %-28s none clocked" $name]
        return
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "  %-28s %5d  mean %6.1f  min %6.1f  max %6.1f  spread %5.1f  off mean %5.1f ps" \
        $name [llength $times] $mean $low $high [expr {$high - $low}] \
        [expr {max($high - $mean, $mean - $low)}]]
}

set tile_pins {}
set memory_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "tva_tile"} {
        lappend tile_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
    } elseif {[string match fakeram* $master]} {
        lappend memory_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
    }
}
set register_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]

# Registers that take or give the track and result streams and the reset
proc port_register_pins {} {
    set inputs  [get_ports {trk_valid trk_type[*] trk_last trk_data[*] res_ready rst_n}]
    set outputs [get_ports {trk_ready res_valid res_type[*] res_last res_data[*]}]
    set pins {}
    foreach path [find_timing_paths -from $inputs -group_path_count 5000 -endpoint_path_count 1] {
        lappend pins [get_property $path endpoint]
    }
    foreach path [find_timing_paths -to $outputs -group_path_count 5000 -endpoint_path_count 1] {
        lappend pins [get_property $path startpoint]
    }
    set clock_pins {}
    foreach cell [lsort -unique [lmap pin $pins {get_full_name [get_cells -of_objects $pin]}]] {
        set cell [get_cells $cell]
        if {[string match SDFH* [get_property $cell ref_name]]} {
            lappend clock_pins [get_pins -of_objects $cell -filter "name == CLK"]
        }
    }
    return $clock_pins
}

sta::worst_slack_cmd max
puts "Clock arrivals at $corner:"
spread "tile clock pins" $tile_pins
spread "memory clock pins" $memory_pins
spread "registers" $register_pins
spread "port registers" [port_register_pins]
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format end -digits 1
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
