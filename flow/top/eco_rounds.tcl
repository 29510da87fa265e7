# =============================================================================
# eco_rounds.tcl
# Repair rounds of the timing pass on the extracted ECO
# =============================================================================

set ::eco_script_dir [file dirname [info script]]
source [file join $::eco_script_dir eco_route.tcl]

# Extraction in a session of its own, as in eco.tcl
proc extract_to {database spef} {
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    exec env ECO_EXTRACT_DB=$database ECO_EXTRACT_SPEF=$spef \
        $openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
        [file join $::eco_script_dir extract.tcl] >@ stdout 2>@ stderr
}

# Saved database, its extraction read back
proc save_extracted {database} {
    write_db $database.odb
    extract_to $database.odb $database.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $database.spef
    }
}

# Worst slew at the registers' clock pins and at the tiles' inputs
proc report_edges {} {
    set clock_worst 0.0
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $clock_worst} { set clock_worst $slew }
    }
    set tile_worst 0.0
    foreach inst [get_cells -hierarchical *] {
        if {[get_property $inst ref_name] ne "tva_tile"} continue
        foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $tile_worst} { set tile_worst $slew }
        }
    }
    puts [format "Worst slew: %.1f ps at a register clock pin, %.1f ps at a tile input" $clock_worst $tile_worst]
}

# Footprint of every net before the repair
# The kit's L, R and SL flavours of a cell have the same outline and pin
# shapes and differ only in their threshold layers. With
# ::footprint_by_geometry set, a threshold swap therefore leaves a net's
# footprint as it was, and route_changed takes no wires off for it; rounds
# 1 and 2 name the master.
proc net_footprints {} {
    set by_geometry [expr {[info exists ::footprint_by_geometry] && $::footprint_by_geometry}]
    set footprints [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$by_geometry} {
                regsub {_ASAP7_75t_(SL|L|R)$} $master {} master
            }
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                $master [$inst getLocation] [$inst getOrient]]
        }
        dict set footprints [$net getName] [lsort $pins]
    }
    return $footprints
}

# One round of repair on extracted wires
# Sizing, threshold swaps and hold buffers, then the changed nets are
# routed again. The tile clock pins keep the ECO stage's uncertainty, the
# clock's own and the views' measured error (eco.tcl). Rounds after the
# first size to 20 ps of setup margin: in run top-eco-10, rerouting the
# changed nets moved the worst setup slack by 16 and 26 ps from the
# sizing's own figure in two of three rounds, and by 2 ps in the third.
#
# With moves = vt, setup is repaired by threshold swaps alone, which keep
# every cell's outline, so that no neighbour moves: run top-eco-11, after
# its second round, read -24.8 ps where the sizing had predicted +20.2 ps,
# once the 215 nets that it had changed were routed again. repair_timing's swaps still take the wires off their nets, which
# detailed_route then routes again.
proc repair_round {name with_design {setup_margin 5} {moves all}} {
    lock_snapshot
    set before [net_footprints]
    global_route -start_incremental
    if {$with_design eq "slew"} {
        repair_slew_pins
    } elseif {$with_design} {
        repair_design -slew_margin 10 -cap_margin 10
    }
    set_clock_uncertainty -setup 54 [get_pins {g_segment[*].g_tile[*].u_tile/clk}]
    set_clock_uncertainty -hold  15 [get_pins {g_segment[*].g_tile[*].u_tile/clk}]
    if {$moves eq "vt"} {
        repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
    } else {
        repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal \
            -skip_gate_cloning -skip_pin_swap
    }
    repair_timing -hold -hold_margin 8 -max_buffer_percent 2
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    route_changed $name $before
}

# Tile inputs over a slew at SS, each given a BUFx4 beside its pin
# The buffer stands 2 um outside the tile, in front of the pin, and takes
# every pin of its tile on the net; the names start with the prefix.
proc buffer_tile_inputs {tile_input_slew prefix} {
    set tile_groups [dict create]
    foreach inst [get_cells -hierarchical *] {
        if {[get_property $inst ref_name] ne "tva_tile"} continue
        foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
            if {[get_property $pin lib_pin_name] eq "clk"} continue
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= $tile_input_slew} continue
            set net [get_nets -of_objects $pin]
            dict lappend tile_groups [list [get_full_name $inst] [get_full_name $net]] $pin
        }
    }
    set tile_buffers 0
    set units [[ord::get_db_block] getDefUnits]
    dict for {key pins} $tile_groups {
        set iterm [sta::sta_to_db_pin [lindex $pins 0]]
        set tile_box [[$iterm getInst] getBBox]
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
        # The tiles' pins face the band: step 2 um out of the tile
        if {abs([$pin_box yMin] - [$tile_box yMin]) < abs([$pin_box yMax] - [$tile_box yMax])} {
            set y [expr {[$tile_box yMin] / double($units) - 2.0}]
        } else {
            set y [expr {[$tile_box yMax] / double($units) + 2.0}]
        }
        incr tile_buffers
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
            -buffer_name ${prefix}_$tile_buffers -net_name ${prefix}_net_$tile_buffers
    }
    puts "Tile inputs over [format %.0f $tile_input_slew] ps: buffers $tile_buffers"
    return $tile_buffers
}

# A pass's placed result for a fresh router
# The pass's cells are legalized and their pins checked as in
# route_changed, every net is given a guide, and the database is written
# for the next session's route_afresh (eco_route.tcl). The router of this
# session keeps its own copy of the routed die: a net that keeps its wires
# loses its guide in route_unwired and is not moved again, so a short
# between such a wire and a new pin or cell stays (runs top-eco-25 to
# top-eco-28).
proc hand_off_placed {before database} {
    detailed_placement
    ensure_pin_access
    set changed 0
    dict for {net_name pins} [net_footprints] {
        if {[dict exists $before $net_name] && [dict get $before $net_name] eq $pins} continue
        incr changed
    }
    puts "Nets changed by the pass: $changed, handed to a fresh router in [file tail $database]"
    global_route -end_incremental
    write_db $database
}

# The changed nets lose their wires and are routed again
proc route_changed {name before} {
    detailed_placement
    ensure_pin_access
    set rerouted 0
    dict for {net_name pins} [net_footprints] {
        if {[dict exists $before $net_name] && [dict get $before $net_name] eq $pins} continue
        set wire [[[ord::get_db_block] findNet $net_name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "Timing round $name, nets to route again: $rerouted"
    global_route -end_incremental
    route_unwired $::env(REPORTS_DIR)/5_eco_timing_${name}_drc.rpt
}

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
    # that the report lists must be among them. The limit is 320 ps, and
    # 110 ps at the tiles' inputs (the top's copy of the tile's views).
    set groups [dict create]
    set near {}
    foreach pin [get_pins -hierarchical -filter "direction == input" *] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= 99.0} continue
        if {$slew <= 288.0 && [get_property [get_cells -of_objects $pin] ref_name] ne "tva_tile"} continue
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
        [file join $::eco_script_dir eco_choose.tcl] >@ stdout 2>@ stderr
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
