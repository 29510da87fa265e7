# =============================================================================
# eco_route.tcl
# Cell locks and incremental routing for the ECO passes
# =============================================================================

# -----------------------------------------------------------------------------
# Cell locks
# -----------------------------------------------------------------------------
# Only new and resized cells move when a pass legalizes. Without the locks
# the first loop pass of run top-eco-14 moved cells that it had not
# changed, and every net of a moved cell lost its wires (482 nets for 51
# changes). A pass takes a snapshot of every cell's outline before its
# edits. Each cell that still has that outline is LOCKED around the
# legalizer and PLACED again after it. A cell that pin_access.tcl pads is
# left free, since it must move.
proc lock_snapshot {} {
    set ::eco_outlines [dict create]
    set ::eco_free_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        dict set ::eco_outlines [$inst getName] [list [$master getWidth] [$master getHeight]]
    }
}

if {[info commands ::eco_unlocked_detailed_placement] eq ""} {
    rename ::detailed_placement ::eco_unlocked_detailed_placement
    proc ::detailed_placement {args} {
        if {![info exists ::eco_outlines]} {
            error "detailed_placement in an ECO pass without a snapshot of the outlines"
        }
        set block [ord::get_db_block]
        set locked {}
        set free 0
        set places [dict create]
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            set name [$inst getName]
            set master [$inst getMaster]
            dict set places $name [$inst getLocation]
            if {$name ni $::eco_free_cells && [dict exists $::eco_outlines $name] &&
                [dict get $::eco_outlines $name] eq [list [$master getWidth] [$master getHeight]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            } else {
                incr free
            }
        }
        set failed [catch {::eco_unlocked_detailed_placement {*}$args} result options]
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set moved 0
        dict for {name location} $places {
            if {[[$block findInst $name] getLocation] ne $location} { incr moved }
        }
        puts "ECO legalization: [llength $locked] cells locked, $free new, resized or padded, $moved moved"
        return -options $options $result
    }
}

# -----------------------------------------------------------------------------
# Routing afresh
# -----------------------------------------------------------------------------
# A database that a pass handed on (hand_off_placed in eco_rounds.tcl) is
# routed from its guides by the router of a new session. Every signal wire
# comes off first, so that each net is routed from its guide. A route that
# leaves a violation or an unrouted net stops the stage.
proc route_afresh {drc_report} {
    set taken 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr taken
        }
    }
    puts "Wires taken off before routing again: $taken nets"
    set route_args {}
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1 {*}$route_args
    if {![design_is_routed]} {
        error "detailed routing left unrouted nets"
    }
    if {[detailed_route_num_drvs] > 0} {
        error "detailed routing left [detailed_route_num_drvs] violations"
    }
    check_antennas -report_file [file rootname $drc_report]_antennas.log
}

# -----------------------------------------------------------------------------
# Incremental routing
# -----------------------------------------------------------------------------
# The detailed router rips up and routes again every net that has a route
# guide. global_route -end_incremental leaves guides on every net, so each
# ECO pass of runs top-eco-13 and -14 routed the whole die again from its
# guides (track assignment of 105,008 vertical wires for 8 changed nets,
# 15,274 violations after the first iteration, 53 minutes), and the
# extracted wires of unchanged nets did not hold. Here the nets that keep
# their wires lose their guides, so the router keeps their wires and routes
# only the nets without wires.
#
# The router's own schedule sweeps the whole die three times before it
# turns to the violations, 9 to 13 minutes a sweep on the top. It is
# therefore stepped: one sweep that routes the nets without wires, then the
# schedule's repair steps, which work where violations are, until none is
# left or four steps in a row bring no fewer. The steps' arguments are
# those of the router's own schedule (route shape cost 8, marker cost 32).
# A pass that changed no net routes nothing. This needs the router's state
# from an earlier call in the same session: a router that reads a routed
# database afresh finds 263 violations on nets that nothing changed (small
# notches and end-of-line spacing within one net, on the release database
# of run top-eco-14), and the repair steps then sweep the die for them.
proc route_unwired {drc_report {attempt 1}} {
    set kept 0
    set unwired 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unwired }
            continue
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        incr kept
    }
    puts "Incremental routing: $unwired nets to route, $kept keep their wires"
    if {$unwired == 0} return

    set route_args {}
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    detailed_route -single_step_dr -output_drc $drc_report -verbose 1 {*}$route_args

    # Sweep in incremental mode (ripup mode 3)
    drt::step_dr 7 0 3 8 0 8 0.95 3 1

    # Rows 3 to 64 of the router's schedule: window, offset, maze
    # iterations, route shape, marker and fixed shape costs, marker decay
    # and ripup mode (0 violations, 1 all, 2 near violations)
    set steps {
        {7  0  8    8   32   16 0.95 0}
        {7 -1  8    8   32   16 0.95 0}
        {7 -2  8    8   32   16 0.95 0}
        {7 -3  8    8   32   16 0.95 0}
        {7 -4  8    8   32   16 0.95 0}
        {7 -5  8    8   32   16 0.95 0}
        {7 -6  8    8   32   16 0.95 0}
        {7  0  8   16   32   24 0.95 0}
        {7 -1  8   16   32   24 0.95 0}
        {7 -2  8   16   32   24 0.95 0}
        {7 -3  8   16   32   24 0.95 0}
        {7 -4  8   16   32   24 0.95 0}
        {7 -5  8   16   32   32 0.95 0}
        {7 -6  8   16   32   32 0.95 0}
        {7 -3  8    8   32   32 0.95 1}
        {7  0  8   32   32   32 0.95 0}
        {7 -1  8   32   32   32 0.95 0}
        {7 -2  8   32   32   80 0.95 0}
        {7 -3  8   32   32   80 0.95 0}
        {7 -4  8   32   32   80 0.95 0}
        {7 -5  8    8   32   80 0.95 2}
        {7 -6  8   32   32   80 0.95 0}
        {5 -2  8    8   32   80 0.95 1}
        {7  0  8   64   64   80 0.95 0}
        {7 -1  8   64   64   80 0.95 0}
        {7 -2  8   64   64   80 0.95 0}
        {7 -3  8   64   64   80 0.95 0}
        {7 -4  8    8   32  400 0.95 2}
        {7 -5  8   64   64  400 0.95 0}
        {7 -6  8   64   64  400 0.95 0}
        {3 -1  8    8   32  400 0.95 1}
        {7  0  8  128  128  400 0.95 0}
        {7 -1  8  128  128  400 0.95 0}
        {7 -2  8  128  128  400 0.95 0}
        {7 -3  8    8   32  400 0.95 2}
        {7 -4  8  128  128  400 0.95 0}
        {7 -5  8  128  128  400 0.95 0}
        {7 -6  8  128  128  800 0.99 0}
        {3 -2  8    8   32  800 0.99 1}
        {7  0 16  128  128  800 0.99 0}
        {7 -1 16  128  128  800 0.99 0}
        {7 -2 16    8   32  800 0.99 2}
        {7 -3 16  128  128  800 0.99 0}
        {7 -4 16  128  128  800 0.99 0}
        {7 -5 16  128  128  800 0.99 0}
        {7 -6 16  128  128  800 0.99 0}
        {3  0  8    8   32  800 0.99 1}
        {7  0 32  256  256  800 0.999 0}
        {7 -1 32    8   32  800 0.999 2}
        {7 -2 32  256  256  800 0.999 0}
        {7 -3 32  256  256  800 0.999 0}
        {7 -4 32  256  256  800 0.999 0}
        {7 -5 32  256  256  800 0.999 0}
        {7 -6 32  256  256  800 0.999 0}
        {3 -1  8    8   32  800 0.999 1}
        {7  0 64    8   32  800 0.999 2}
        {7 -1 64  512  512  800 0.999 0}
        {7 -2 64  512  512  800 0.999 0}
        {7 -3 64  512  512  800 0.999 0}
        {7 -4 64  512  512  800 0.999 0}
        {7 -5 64  512  512  800 0.999 0}
        {7 -6 64  512  512  800 0.999 0}
    }
    set step 0
    set best [detailed_route_num_drvs]
    set since_best 0
    foreach arguments $steps {
        set violations [detailed_route_num_drvs]
        puts "Incremental routing: $violations violations after step $step"
        if {$violations == 0 || $since_best >= 4} break
        incr step
        lassign $arguments size offset maze route_cost marker_cost fixed_cost decay mode
        drt::step_dr $size $offset $maze $route_cost $marker_cost $fixed_cost $decay $mode 0
        if {[detailed_route_num_drvs] < $best} {
            set best [detailed_route_num_drvs]
            set since_best 0
        } else {
            incr since_best
        }
    }
    drt::step_end
    set violations [detailed_route_num_drvs]
    puts "Incremental routing: $violations violations after $step repair steps"
    if {$violations == 0} return

    # Violations that the steps cannot remove lie on nets that kept their
    # wires and so have no guide: in run top-eco-16, 86 shorts and spacing
    # violations on M1 and M2 where the structure pass's 1,488 new cells
    # stand under such wires. The tries below take the wires off the nets
    # named in the violations (first try), move the cells within 1 um and
    # mirror those at the violations (second), and take the wires off every
    # net of the cells within 5 and 10 um (third and fourth). None of them
    # works on the top: in runs top-eco-25 to top-eco-27 two shorts on M2
    # stayed at the same boxes through all four tries, and the database
    # written after the fourth held 664 signal nets with neither wire nor
    # guide, among them net9948 of one of the two shorts. These nets lost
    # their guides when this procedure was first called. The likely cause
    # is that the router does not route a net without a guide, while its
    # own copy of the old wires, which taking the wires off in the database
    # does not reach, still carries the shorts; this is not yet shown. A
    # route of every guide after taking off all signal wires
    # did not start afresh either (run top-eco-19: the router kept its own
    # wires and stayed at 44 violations).
    if {$attempt > 4} {
        write_db $::env(RESULTS_DIR)/5_5_eco_unrouted.odb
        error "detailed routing left $violations violations (database in 5_5_eco_unrouted.odb)"
    }
    # The global router follows the moved cells' nets from here on.
    global_route -start_incremental
    set names [marker_nets $drc_report]
    if {$attempt == 2} {
        set names [lsort -unique [concat $names [move_cells_near [marker_windows $drc_report 1.0] \
            [marker_windows $drc_report 0.2]]]]
    } elseif {$attempt > 2} {
        set margin [expr {$attempt == 3 ? 5.0 : 10.0}]
        set near [nets_near [marker_windows $drc_report $margin]]
        puts "Incremental routing: [llength $near] nets of the cells within [format %.0f $margin] um of the violations"
        set names [lsort -unique [concat $names $near]]
    }
    set block [ord::get_db_block]
    set unwired 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unwired
        }
    }
    puts "Incremental routing: $violations violations left, $unwired nets routed again (try $attempt)"
    global_route -end_incremental
    route_unwired $drc_report [expr {$attempt + 1}]
}

# Nets named in the router's violation report
proc marker_nets {drc_report} {
    set names {}
    set stream [open $drc_report]
    foreach line [split [read $stream] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [split [string trim $sources]] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend names [string map {\\ {}} $name]
            }
        }
    }
    close $stream
    return [lsort -unique $names]
}

# Each violation's box, grown by a margin in um, in database units. A
# report with no box while violations remain stops the pass.
proc marker_windows {drc_report margin} {
    set units [[ord::get_db_block] getDefUnits]
    set windows {}
    set stream [open $drc_report]
    foreach line [split [read $stream] \n] {
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend windows [list [expr {round(($x1 - $margin) * $units)}] [expr {round(($y1 - $margin) * $units)}] \
                                  [expr {round(($x2 + $margin) * $units)}] [expr {round(($y2 + $margin) * $units)}]]
        }
    }
    close $stream
    if {[llength $windows] == 0} {
        error "no violation box in $drc_report"
    }
    return $windows
}

# Signal nets of the standard cells that overlap any of the windows. Tiles
# and memories are left out, since each would bring all its nets.
proc nets_near {windows} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach window $windows {
            lassign $window x1 y1 x2 y2
            if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                lappend names [$net getName]
            }
            break
        }
    }
    return [lsort -unique $names]
}


# The placed standard cells that overlap any of the windows get a site of
# padding on either side and are placed again, and the pin access check
# follows as after any ECO placement. A cell at the end of a row has no
# room to move, so each cell that touches a violation (the inner windows)
# is also mirrored about its vertical axis where it then stands, which
# moves its pins within its own outline. Returns the signal nets of every cell that moved
# or was mirrored.
proc move_cells_near {windows inner} {
    set block [ord::get_db_block]
    set cells {}
    set touching {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        set box [$inst getBBox]
        foreach window $windows {
            lassign $window x1 y1 x2 y2
            if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
            lappend cells $inst
            break
        }
        foreach window $inner {
            lassign $window x1 y1 x2 y2
            if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
            lappend touching $inst
            break
        }
    }
    if {[llength $cells] == 0} {
        error "no placed standard cell beside the violations"
    }
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    }
    foreach inst $cells {
        lappend ::eco_free_cells [$inst getName]
        set_placement_padding -instances [list [sta::find_instance [$inst getName]]] -left 1 -right 1
    }
    detailed_placement
    # The legalizer gives each cell it places its row's orientation, so
    # the mirror follows it.
    set mirror {R0 MY MY R0 MX R180 R180 MX}
    foreach inst $touching {
        set location [$inst getLocation]
        $inst setOrient [dict get $mirror [$inst getOrient]]
        $inst setLocation {*}$location
    }
    ensure_pin_access
    set names {}
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] &&
            [dict get $places $name] eq [list [$inst getLocation] [$inst getOrient]]} continue
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend names [$net getName]
        }
    }
    puts "Incremental routing: [llength $cells] cells beside the violations placed again, [llength $touching] of them mirrored, $moved moved or mirrored"
    if {$moved == 0} {
        error "no cell moved beside the violations"
    }
    return [lsort -unique $names]
}
