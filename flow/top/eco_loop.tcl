# =============================================================================
# eco_loop.tcl
# Timing pass on the extracted ECO after round 2, then hold at FF alone
# =============================================================================

# Reads eco_timing.tcl's result, 5_6_eco_timing_2.odb with its parasitics,
# repairs it on 5_7_eco_loop.odb until setup and slew are met at SS on
# extracted wires, and writes 5_route.odb. The same script runs in two more
# sessions of its own: ECO_SWAP_ROUND chooses threshold swaps on a saved
# database, and ECO_HOLD_ROUND (CORNERS = fast) buffers the endpoints that
# still miss hold at FF, then fills and writes the result.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(RESULTS_DIR)/5_7_eco_loop
if {[info exists ::env(ECO_SWAP_ROUND)]} {
    load_design [file tail $::env(ECO_SWAP_ROUND)].odb 5_route.sdc
} elseif {[info exists ::env(ECO_HOLD_ROUND)]} {
    load_design 5_7_eco_loop.odb 5_route.sdc
} else {
    load_design 5_6_eco_timing_2.odb 5_route.sdc
}
source [file join [file dirname [info script]] legalizer.tcl]
source [file join [file dirname [info script]] pin_access.tcl]
source [file join [file dirname [info script]] eco_rounds.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# A buffer halfway to the loads over the slew limit
# After two rounds, the slew misses of run top-eco-10 lay at the far ends
# of routed nets of 140 to 190 um across the band, each driven by one
# buffer with three loads; a BUFx12f driver still left 376 ps at the far
# load, since the wire's own delay grows with the square of its length.
# repair_design, run again on such a database, stopped on RSZ-0074
# (a net whose global route reached 1 of its 9 pins). Each net with a
# load over the limit therefore gets one buffer halfway between its driver
# and the farthest of those loads, driving those loads alone, so that each
# of the two nets is about half as long. Each pass of that run left one new
# miss on another such net, which its rerouting had moved over the limit,
# so loads within 10% of the kit's 320 ps are taken as well.
proc pin_centre {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} { error "no database pin for [get_full_name $pin]" }
    set box [$iterm getBBox]
    list [$box xCenter] [$box yCenter]
}

proc repair_slew_pins {} {
    # The misses at the limit, as the report lists them
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set misses {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
            lappend misses $pin
        }
    }
    set count [sta::max_slew_violation_count]
    if {[llength $misses] != $count} {
        error "slew repair read [llength $misses] pins from the report, the timer counts $count"
    }

    # Input pins of signal nets within 10% of the limit; every input pin
    # that the report lists must be among them.
    set groups [dict create]
    set near {}
    foreach pin [get_pins -hierarchical -filter "direction == input" *] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= 288.0} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        dict lappend groups [get_full_name $net] $pin
        lappend near $pin
    }
    foreach name $misses {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && $pin in $near} continue
        if {[llength $pin] == 1 && [get_property $pin direction] eq "input"} {
            error "slew miss at $name is not among the pins near the limit"
        }
        puts "Slew repair: $name is no input pin of a signal net, left as it is"
    }
    set block [ord::get_db_block]
    set added 0
    dict for {net_name pins} $groups {
        set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
        if {[llength $driver] != 1} {
            puts "Slew repair: net $net_name has [llength $driver] driver pins, left as it is"
            continue
        }
        lassign [pin_centre $driver] x0 y0
        set far 0
        set x1 $x0
        set y1 $y0
        foreach pin $pins {
            lassign [pin_centre $pin] x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$distance > $far} {
                set far $distance
                set x1 $x
                set y1 $y
            }
        }
        set n [llength $pins]
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {($x0 + $x1) / 2.0 / $dbu}]
        set y [expr {($y0 + $y1) / 2.0 / $dbu}]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
            -buffer_name eco_slew -net_name eco_slew_net
        puts [format "Slew repair: %s, %d loads, buffer at (%.1f, %.1f)" $net_name $n $x $y]
        incr added
    }
    puts "Slew repair: $added buffers for [llength $near] pins near the limit, $count over it"
    repair_port_slews
}

# Output ports near the slew limit get a BUFx12f driver
# A port has no slew limit of its own, so the timer's count leaves it out.
# On the database of run top-eco-11's first loop check, 40 scan_out ports
# read over 288 ps at SS with the specification's 10 fF load (worst
# scan_out[12], 424.4 ps). Each lies on the die's edge about 100 um from
# its BUFx2 driver in the band, and no row lies between the tiles, so no
# buffer can stand nearer the port. A BUFx12f driver took scan_out[42]
# from 375.2 to 268.6 ps and scan_out[12] to 317.6 ps, whose driver's own
# input then read 207.9 ps; the wire's own delay sets the rest.
proc repair_port_slews {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set upsized 0
    set near 0
    foreach port [get_ports -filter "direction == output" *] {
        set slew [get_property [sta::get_port_pin $port] slew_max]
        if {$slew eq "" || $slew <= 288.0} continue
        incr near
        set name [get_full_name $port]
        set driver ""
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            puts "Port slew: $name has no driving cell, left as it is"
            continue
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {![regexp {^BUFx(2|3|4|4f|5f|6f)_ASAP7_75t_(L|R|SL)$} $cell]} {
            puts "Port slew: $name is driven by $cell, left as it is"
            continue
        }
        if {![$inst swapMaster $master]} { error "port slew: swap of [$inst getName] failed" }
        puts [format "Port slew: %s %.1f ps, %s %s to BUFx12f" $name $slew [$inst getName] $cell]
        incr upsized
    }
    puts "Port slew: $upsized drivers upsized for $near ports over 288 ps"
}

# Setup by threshold swaps alone, with no net routed again
# On the database of run top-eco-11's first check after round 2, five swaps
# took setup from -24.8 to +6.3 ps (tile clock pins at 54 ps), with no
# cell's outline changed. repair_timing's own swaps take the wires off the
# swapped cells' nets, however (9 nets for those 5 swaps, read in a session
# of its own), whereas dbInst swapMaster keeps them. The swaps are
# therefore chosen by repair_timing in a session of its own on the saved
# database (ECO_SWAP_ROUND, below), and made here by swapMaster between
# flavours of one cell, so that the extracted parasitics still hold. The
# next check extracts the unchanged wires again to show it.
proc threshold_round {name database} {
    set swaps $database.swaps
    file delete $swaps
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    exec env ECO_SWAP_ROUND=$database \
        $openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
        [file join $::eco_script_dir eco_loop.tcl] >@ stdout 2>@ stderr
    if {![file exists $swaps]} { error "threshold round $name wrote no swap list" }
    set before [net_footprints]
    set db [ord::get_db]
    set block [ord::get_db_block]
    set count 0
    set stream [open $swaps]
    foreach line [split [read $stream] \n] {
        if {[string trim $line] eq ""} continue
        lassign $line inst_name master_name
        set inst [$block findInst $inst_name]
        set master [$db findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} { error "threshold round $name: no $inst_name or $master_name" }
        set old [$inst getMaster]
        regsub {_ASAP7_75t_(SL|L|R)$} [$old getName] {} old_cell
        regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} new_cell
        if {$old_cell ne $new_cell || [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
            error "threshold round $name: $inst_name [$old getName] to $master_name is no threshold swap"
        }
        if {![$inst swapMaster $master]} { error "threshold round $name: swap of $inst_name failed" }
        incr count
    }
    close $stream
    set changed 0
    dict for {net_name pins} [net_footprints] {
        if {![dict exists $before $net_name] || [dict get $before $net_name] ne $pins} {
            incr changed
        }
    }
    if {$changed} {
        error "threshold round $name changed the footprint of $changed nets"
    }
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    if {$unrouted} {
        error "threshold round $name left $unrouted nets without wires"
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    puts "Timing round $name, $count threshold swaps, no net routed again"
}

# Threshold swaps chosen by repair_timing, written as a list
if {[info exists ::env(ECO_SWAP_ROUND)]} {
    set database $::env(ECO_SWAP_ROUND)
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
    global_route -start_incremental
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

# Third round: hold at the fast corner alone, then fill and write
if {[info exists ::env(ECO_HOLD_ROUND)]} {
    read_spef $round.spef
    set ::clock_tree_built 1
    source $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -hold 15 [get_pins {g_segment[*].g_tile[*].u_tile/clk}]
    read_spef $round.spef
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_checks -path_delay min -group_path_count 5 -format end -digits 1

    # Each endpoint under 4 ps of hold slack gets a chain of RVT BUFx2 at
    # its pin, one for each 10 ps short (11 to 12 ps each at FF on short
    # wires). repair_timing -hold found the three scan inputs of run
    # top-eco-6 and put in no buffer. The slow corner's setup is not loaded
    # here: those three paths had 294 ps of setup slack at SS.
    set before [net_footprints]
    global_route -start_incremental
    set margin 4.0
    set per_buffer 10.0
    set inserted 0
    set short_paths [find_timing_paths -path_delay min -slack_max $margin \
                         -group_path_count 1000 -endpoint_path_count 1]
    foreach path $short_paths {
        set pin   [get_property $path endpoint]
        set slack [get_property $path slack]
        set count [expr {int(ceil(($margin - $slack) / $per_buffer))}]
        puts [format "Hold at FF: %s %.1f ps, %d buffers" [get_full_name $pin] $slack $count]
        for {set k 0} {$k < $count} {incr k} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
                -buffer_name eco_hold_fast -net_name eco_hold_fast_net
            incr inserted
        }
    }
    puts "Hold buffers at FF: $inserted"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    route_changed 3 $before

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

# The loop starts on a copy, so that the stage can run again
file copy -force $::env(RESULTS_DIR)/5_6_eco_timing_2.odb $round.odb
file copy -force $::env(RESULTS_DIR)/5_6_eco_timing_2.spef $round.spef
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
remove_fillers
set_clock_uncertainty -setup 54 [get_pins {g_segment[*].g_tile[*].u_tile/clk}]
set_clock_uncertainty -hold  15 [get_pins {g_segment[*].g_tile[*].u_tile/clk}]

# Round 2 again, with slew repair, while the extracted result misses
# Run top-signoff-8 ended with 6 slew violations and -21.9 ps of setup at
# SS after its second round, which nothing had extracted and judged again.
# A pass with slew misses buffers them and repairs setup by threshold
# swaps, so that only the new buffers' nets and their neighbours' are
# routed again. A pass without slew misses swaps thresholds and routes
# nothing, and its extracted figure is the repair's own. Only when such a
# pass leaves setup missing does the next one size cells too, and since
# its reroute moves setup again, a threshold pass follows it: in the loop
# test on run top-eco-11's database, sizing predicted 20 ps of margin and
# its check read -7.1 ps. A pass that routes again took about 50 minutes
# in run top-eco-13, most of it in the router's first pass; six at most.
set ::footprint_by_geometry 1
set pass 0
set moves vt
set last ""
while {1} {
    if {$pass > 0} {
        write_db $round.odb
        extract_to $round.odb $round.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $round.spef
    }
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set slews [sta::max_slew_violation_count]
    puts [format "Timing round 2 check %d: setup %.1f ps, %d slew violations" $pass $setup $slews]
    if {($setup >= 0 && $slews == 0) || $pass >= 6} break
    report_check_types -max_slew -violators
    report_checks -path_delay max -group_path_count 5 -format end -digits 1
    incr pass
    if {$slews == 0 && $last ne "swap"} {
        threshold_round 2.$pass $round
        set last swap
    } else {
        if {$last eq "swap"} { set moves all }
        repair_round 2.$pass slew 20 $moves
        set last route
    }
}
if {$setup < 0 || $slews > 0} {
    puts [format "Timing round 2 loop ends after %d passes with setup %.1f ps and %d slew violations" $pass $setup $slews]
}

# Third round in a session of its own at the fast corner
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
exec env ECO_HOLD_ROUND=1 CORNERS=fast \
    $openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    [file join $::eco_script_dir eco_loop.tcl] >@ stdout 2>@ stderr
