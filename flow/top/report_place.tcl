# =============================================================================
# report_place.tcl
# Placed top timing at the slow corner
# =============================================================================

source flow/common/liberty.tcl
read_corner_libraries SS $::env(ASAP7_USE_VT)
foreach name {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$name.lib
}
if {$::env(TOP_TILE_SLOW_LIB) ne ""} {
    read_liberty $::env(TOP_TILE_SLOW_LIB)
}

read_db $::env(TOP_PLACED)
read_sdc flow/top/tva_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Leading part of an instance name: the band module or segment node
proc owner {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(g_segment\[\d+\]\.g_tile\[\d+\])} $name -> head]} { return $head }
    if {[regexp {^((?:g_\w+\[\d+\]\.)?u_\w+|g_\w+\[\d+\])} $name -> head]} { return $head }
    return top
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
report_units
report_design_area
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set cells 0
set flops 0
set gates 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    incr cells
    if {[string match SDFH* $name] || [string match DFF* $name]} { incr flops }
    if {[string match ICG* $name]} { incr gates }
    if {[string match *_SL $name]} { incr slvt }
}
puts [format "Cells %d, flops %d, clock gates %d, SLVT %d (%.1f%%)" \
    $cells $flops $gates $slvt [expr {100.0 * $slvt / $cells}]]

# -----------------------------------------------------------------------------
# Segment nodes
# -----------------------------------------------------------------------------
# Where each node's registers ended up, against 1/8, 3/8, 5/8 and 7/8 of the
# die width
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
foreach node {0 1 2 3} {
    set sum   0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {![string match "g_segment?$node?.u_segment.*" [string map {\\ {}} [$inst getName]]]} continue
        set sum [expr {$sum + [ord::dbu_to_microns [lindex [$inst getLocation] 0]]}]
        incr count
    }
    if {$count > 0} {
        puts [format "Segment node %d: %d flops, mean x %.1f um, target %.1f um" \
            $node $count [expr {$sum / $count}] [expr {(2 * $node + 1) * $width / 8.0}]]
    }
}

# -----------------------------------------------------------------------------
# Result output stage
# -----------------------------------------------------------------------------
set sum   0.0
set count 0
foreach inst [$block getInsts] {
    if {![string match {u_streamer.res_[dtl]*} [string map {\\ {}} [$inst getName]]]} continue
    set sum [expr {$sum + [ord::dbu_to_microns [lindex [$inst getLocation] 0]]}]
    incr count
}
puts [format "Result output register: %d flops, mean x %.1f um, %.1f um from the east edge" \
    $count [expr {$sum / $count}] [expr {$width - $sum / $count}]]
report_checks -path_delay max -from [get_ports res_ready] -digits 1

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
# Failing endpoints grouped by the modules at both ends
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    set from [owner [get_full_name [get_property $path startpoint]]]
    set to   [owner [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    set key "$from -> $to"
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack]
    }
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
}
puts "Failing endpoints by start and end module (count, worst slack):"
foreach {key value} [lsort -stride 2 -index {1 1} -real $groups] {
    puts [format "  %-50s %5d %8.1f" $key {*}$value]
}

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------
# A global route of the placed band with the platform's layer settings, as
# an estimate only: the clock tree and timing repair are still to come. Three
# rip-up rounds take half a minute and rank floorplans by their overflow.
# Thirty took ten minutes and once stopped on GRT-0228 (an edge usage of
# 65535).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 3 \
    -congestion_report_file $::env(TOP_REPORTS)/3_place_congestion.rpt -verbose
