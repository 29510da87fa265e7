# =============================================================================
# clock_leaves.tcl
# Long clock leaves cut into groups
# =============================================================================

# The specification's clock slew limit is 60 ps at the registers' clock pins.
# The gated leaves of the loader's descriptor registers, and a few leaves of
# the register tree, stretch along the band, so their clock pins see up to
# 130 ps of slew against the specification's 60 ps. The slew there is the
# wire's, so it is nearly the same at SS and TT. Each such leaf is cut into
# groups of sinks no wider and no taller than 25 um, and each group beyond
# the first gets a copy of the leaf buffer, fed from the same net. The
# registers keep their depth in the tree.
#
# Each caller gives the slew from which leaves are cut: the tree stage from
# 30 ps on estimated wires (post_cts.tcl), and the ECO's structure pass from
# 50 ps on extracted wires (eco.tcl). When only the ECO cut, from 55 ps, run
# top-eco-14 left 65.1 ps at a register, and the signed-off top had 59.1 ps
# at g_segment[0].u_segment.segment_busy, 18.6 ps of wire away from the
# other loads of its leaf.

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cut_clock_leaves {limit prefix} {
    set span [expr {25 * [[ord::get_db_block] getDefUnits]}]

    set long_leaves [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict set long_leaves [$net getName] $net
    }

    set clones 0
    dict for {name net} $long_leaves {
        set driver ""
        set sinks {}
        set macros {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[[$iterm getInst] getMaster] isBlock]} {
                lappend macros $iterm
            } else {
                lassign [inst_center [$iterm getInst]] x y
                lappend sinks [list $x $y $iterm]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            puts "Clock leaf $name: driver is no buffer, left as it is"
            continue
        }
        # Groups along x, each no wider and no taller than the span
        set groups {}
        set group {}
        set start_x 0
        set start_y 0
        foreach sink [lsort -integer -index 0 $sinks] {
            lassign $sink x y iterm
            if {[llength $group] > 0 &&
                ($x - $start_x > $span || abs($y - $start_y) > $span)} {
                lappend groups $group
                set group {}
            }
            if {[llength $group] == 0} {
                set start_x $x
                set start_y $y
            }
            lappend group $iterm
        }
        if {[llength $group] > 0} {
            lappend groups $group
        }
        # A memory's clock pin, hung on the nearest leaf in post_cts.tcl, has a
        # copy of its own: its load at the edge of the macro slowed the leaf.
        foreach iterm $macros {
            lappend groups [list $iterm]
        }
        puts "Clock leaf $name: [llength $sinks] cells and [llength $macros] memories in [llength $groups] groups"

        set feed [[$driver findITerm A] getNet]
        set index 0
        foreach group $groups {
            set sx 0
            set sy 0
            foreach iterm $group {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    set box [$iterm getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                } else {
                    lassign [inst_center [$iterm getInst]] x y
                }
                incr sx $x
                incr sy $y
            }
            set cx [expr {$sx / [llength $group]}]
            set cy [expr {$sy / [llength $group]}]
            if {$index == 0} {
                set buffer $driver
            } else {
                incr clones
                set buffer [odb::dbInst_create [ord::get_db_block] [$driver getMaster] ${prefix}_clone_$clones]
                set leaf [odb::dbNet_create [ord::get_db_block] ${prefix}_leaf_$clones]
                $leaf setSigType CLOCK
                [$buffer findITerm A] connect $feed
                [$buffer findITerm Y] connect $leaf
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $leaf
                }
            }
            $buffer setLocation $cx $cy
            $buffer setPlacementStatus PLACED
            incr index
        }
    }
    puts "Clock leaves cut: [dict size $long_leaves], leaf buffer copies: $clones"
    return $clones
}
