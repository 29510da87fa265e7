# =============================================================================
# memory_clock.tcl
# Clock arrival at the memories' clock pins of the final top
# =============================================================================
# Run from the project's root, one corner a session, as the hand-off's
# sessions are (flow/handoff/load.tcl):
#   HANDOFF_LEVEL=tva HANDOFF_DB=build/top/results/asap7/tva/base/6_final.odb \
#   ASAP7_USE_VT='LVT RVT SLVT' HANDOFF_TILE_VIEWS=build/tile/views \
#   HANDOFF_CORNER=SS HANDOFF_SPEF=build/handoff/tva_ss.spef \
#   HANDOFF_SDC=flow/top/tva_func.sdc \
#   openroad -no_init -no_splash -exit scripts/memory_clock.tcl
# Prints each memory's early and late arrival and the range of their
# midpoints, the figure that the integration notes give.
source flow/handoff/load.tcl
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max > /dev/null

set midpoints {}
foreach instance [get_cells -hierarchical *] {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL" || ![string match fakeram* [$cell name]]} continue
    set pin [get_pins -of_objects $instance -filter "name == clk"]
    if {[llength $pin] != 1} {
        puts "MEMORY FAIL: [get_full_name $instance] has no clk pin"
        exit 1
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    lappend midpoints [expr {($early + $late) / 2.0}]
    puts [format "memory %-28s early %.1f late %.1f ps" [get_full_name $instance] $early $late]
}
if {[llength $midpoints] != 8} {
    puts "MEMORY FAIL: [llength $midpoints] memories found, 8 expected"
    exit 1
}
puts [format "memory clock at %s: 8 pins, midpoints %.1f to %.1f ps" $::env(HANDOFF_CORNER) \
    [tcl::mathfunc::min {*}$midpoints] [tcl::mathfunc::max {*}$midpoints]]
exit 0
