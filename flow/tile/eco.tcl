# =============================================================================
# eco.tcl
# Threshold swaps on the routed tile's last setup misses
# =============================================================================

# Runs between fill and the final report, on 6_1_fill.odb at SS with the
# parasitics that extract.tcl wrote. Each cell on a failing path that has
# an SLVT twin of the same footprint is swapped to it. The wires stay as
# they are, so the database needs no new routing.
source flow/common/liberty.tcl
read_corner_libraries SS $::env(ASAP7_USE_VT)

set results [file dirname $::env(TILE_FINAL)]
read_db $results/6_1_fill.odb
read_spef $results/6_eco.spef

set ::clock_tree_built 1
read_sdc flow/tile/tva_tile_func.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_eco.spef

# Target slack in ps, with room for the difference to sign-off's extraction
set target 10.0

report_worst_slack -max -digits 1
report_tns -max -digits 1

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------
set database [ord::get_db]
set swapped {}
for {set round 1} {$round <= 5} {incr round} {
    set changed 0
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max [sta::time_ui_sta $target]]
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavor]} continue
            set twin [$database findMaster ${stem}SL]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            lappend swapped "[$inst getName] $name"
            incr changed
        }
    }
    puts [format "Round %d: %d cells swapped, worst slack %.1f ps" \
        $round $changed [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {$changed == 0} break
}

puts "Swapped to SLVT: [llength $swapped]"
foreach line $swapped { puts "  $line" }

report_worst_slack -max -digits 1
report_tns -max -digits 1
write_db $results/6_1_fill.odb
